CHANNELS ?= 5
SYNTH_THREADS ?= 8
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SYNTH_DIR ?= build/synth
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the netlist is made again when CHANNELS changes
SYNTH_CHANNELS := $(SYNTH_DIR)/channels
$(shell mkdir -p $(SYNTH_DIR); test "$$(cat $(SYNTH_CHANNELS) 2>/dev/null)" = "$(CHANNELS)" || echo $(CHANNELS) > $(SYNTH_CHANNELS))

.PHONY: synth
synth: $(SYNTH_DIR)/event_builder.v

$(SYNTH_DIR)/event_builder.v: tools/synthesis.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_CHANNELS)
	rm -rf $(SYNTH_DIR)/stages $@
	gatesyn tools/synthesis.tcl $(CHANNELS) $(SYNTH_THREADS) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synthesis.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synthesis.log; exit 1; }
	grep -E '^(Note|Warning): \[FLOW-04' $(SYNTH_DIR)/synthesis.log || true
	test -s $@

# the tools that this folder names must be installed
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
