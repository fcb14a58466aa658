# protocol models, run outside CI
MODEL_DIR ?= build/model
MODELS = $(wildcard model/*.m)
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS = --threads $(MODEL_THREADS)

# broken variants: model name and BUG value, each must report an error
MODEL_BUGS = mwt_pipeline:1 mwt_pipeline:2 mwt_messages:2 mwt_messages:3 mwt_messages:4 mwt_messages:5 mwt_messages:6

.PHONY: model model-selftest

model:
	@mkdir -p $(MODEL_DIR)
	@for m in $(MODELS); do \
		name=$$(basename $$m .m); \
		echo "model $$name"; \
		rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$name.c $$m || exit 1; \
		cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
		start=$$(date +%s); \
		timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
		echo "  $$(( $$(date +%s) - start )) s"; \
		grep -v 'states explored' $(MODEL_DIR)/$$name.log | tail -4; \
		test $$status -eq 0 || { echo "model $$name failed ($$status)"; exit 1; }; \
		grep -q 'No error found' $(MODEL_DIR)/$$name.log || { echo "model $$name gave no verdict"; exit 1; }; \
	done

# the verifier exits 1 on an error it found; a time-out (124) or a build failure is not a detection
model-selftest:
	@mkdir -p $(MODEL_DIR)
	@for bug in $(MODEL_BUGS); do \
		name=$${bug%%:*}; value=$${bug##*:}; variant=$${name}_bug$$value; \
		echo "model $$name with BUG $$value"; \
		sed 's/^  BUG: 0;$$/  BUG: '$$value';/' model/$$name.m > $(MODEL_DIR)/$$variant.m; \
		grep -q '^  BUG: '$$value';$$' $(MODEL_DIR)/$$variant.m || { echo "no BUG constant in $$name"; exit 1; }; \
		rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$variant.c $(MODEL_DIR)/$$variant.m || exit 1; \
		cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$variant $(MODEL_DIR)/$$variant.c -lpthread || exit 1; \
		timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$variant > $(MODEL_DIR)/$$variant.log 2>&1; status=$$?; \
		test $$status -eq 1 || { echo "variant $$variant not detected ($$status)"; exit 1; }; \
		grep -A2 'error trace for the error' $(MODEL_DIR)/$$variant.log | tail -1 || { echo "variant $$variant: no trace"; exit 1; }; \
	done
