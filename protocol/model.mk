MODEL_DIR := build/model
MODEL_NAMES := messages slice_pipeline
RUMUR ?= rumur

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -v "further liveness" $(MODEL_DIR)/$$name.log | tail -n 4; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name failed (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_DIR)/%.c: protocol/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads 4 --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -pthread -o $@ $<
