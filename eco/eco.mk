# release 1.2's change as patches on the locked sources: a patched copy under build/mwt_eco/src and its bench
# (included after scripts/checks/checks.mk; uses the stamp macro of flow/flow.mk)

ECO_DIR = build/mwt_eco
ECO_SRC = $(ECO_DIR)/src
ECO_CONFIG = signoff/mwt_eco.toml
ECO_OUT ?= build/signoff_eco_bench
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/model.patch eco/design.patch
ECO_SOURCES := design.json $(shell find rtl tb model -type f | LC_ALL=C sort)

.PHONY: eco-src eco-bench

$(ECO_DIR)/stamps/src.hash: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/stamps/src.hash: flow-force
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/relocate.py,$(ECO_PATCHES))

# a hunk applied with an offset or fuzz fails too, so that every patch matches the locked file exactly
$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.hash
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model design.json $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
		out=$$(patch -d $(ECO_SRC).new -p1 --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$patch 2>&1); \
		status=$$?; echo "$$out" | sed "s|^|$$patch: |"; \
		if [ $$status -ne 0 ] || echo "$$out" | grep -q '^Hunk'; then \
			echo "eco-src: $$patch does not apply cleanly"; rm -rf $(ECO_SRC).new; exit 1; fi; \
	done
	@$(PYTHON) eco/relocate.py $(ECO_SRC).new/design.json $(ECO_SRC) || { rm -rf $(ECO_SRC).new; exit 1; }
	@mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-src: $(ECO_SRC) patched with $(ECO_PATCHES)"

eco-src: $(ECO_SRC)/design.json

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_OUT)
