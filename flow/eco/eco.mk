# metal-only ECO: the change as patches on the locked sources, applied to a copy under $(ECO_DIR)/src, and its bench
# (included after scripts/checks/checks.mk; uses the stamp macro of flow/flow.mk)

ECO_DIR ?= build/$(BLOCK)_eco
ECO_SRC = $(ECO_DIR)/src
ECO_OUT ?= build/signoff_eco_bench
ECO_SOURCES := design.json $(shell find rtl tb model -type f | LC_ALL=C sort)

.PHONY: eco-settings eco-src eco-bench

# ECO_PATCHES, ECO_CONFIG and ECO_EXPECT describe one change and have no default
eco-settings:
	@missing=""; \
	[ -n "$(strip $(ECO_PATCHES))" ] || missing="$$missing ECO_PATCHES"; \
	[ -n "$(strip $(ECO_CONFIG))" ] || missing="$$missing ECO_CONFIG"; \
	[ -n "$(strip $(ECO_EXPECT))" ] || missing="$$missing ECO_EXPECT"; \
	if [ -n "$$missing" ]; then \
		echo "eco: set$$missing for the change (Jhansi-MWT implementation flow, Metal-only ECO)"; exit 1; fi
	@for file in $(ECO_PATCHES) $(ECO_CONFIG); do \
		test -s $$file || { echo "eco: $$file does not exist"; exit 1; }; done

$(ECO_DIR)/stamps/src.hash: private BUILD_DIR = $(ECO_DIR)
$(ECO_DIR)/stamps/src.hash: flow-force | eco-settings
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) flow/eco/relocate.py,$(ECO_PATCHES))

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
	@$(PYTHON) flow/eco/relocate.py $(ECO_SRC).new/design.json $(ECO_SRC) || { rm -rf $(ECO_SRC).new; exit 1; }
	@mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-src: $(ECO_SRC) patched with $(ECO_PATCHES)"

eco-src: eco-settings $(ECO_SRC)/design.json

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_OUT)
