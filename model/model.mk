MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := watermark_protocol merge_pipeline

.PHONY: model model-tools
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }

# the checker source is written aside first, so a failed run leaves no stale target
$(MODEL_DIR)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --value-type int32_t --deadlock-detection off --output $@.part $<
	@mv $@.part $@

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@.part $< -lpthread
	@mv $@.part $@

# a run passes only when it ends by itself within the limit and its summary reports no error
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.checker
	@rm -f $@
	@echo "model: $* with $(MODEL_THREADS) threads, limit $(MODEL_TIME_LIMIT) s"
	@timeout $(MODEL_TIME_LIMIT) $(abspath $<) > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -A4 'Status:' $(MODEL_DIR)/$*.log; \
	  if [ $$status -eq 124 ]; then echo "model: $* did not finish within $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -gt 128 ]; then echo "model: $* checker crashed (signal $$((status - 128)))"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then grep -m1 -E 'Assertion failed|Error:|error' $(MODEL_DIR)/$*.log; echo "model: $* checker exit $$status"; exit 1; fi
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model: $* has no clean summary"; exit 1; }
	@grep -Eq '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/$*.log || { echo "model: $* has no state count"; exit 1; }
	@grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/$*.log
	@touch $@
