# protocol models, run outside CI
MODEL_DIR ?= build/model
MODELS = $(wildcard model/*.m)

.PHONY: model

model:
	@mkdir -p $(MODEL_DIR)
	@for m in $(MODELS); do \
		name=$$(basename $$m .m); \
		echo "model $$name"; \
		rumur --output $(MODEL_DIR)/$$name.c $$m || exit 1; \
		cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
		timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
		tail -5 $(MODEL_DIR)/$$name.log; \
		test $$status -eq 0 || { echo "model $$name failed ($$status)"; exit 1; }; \
	done
