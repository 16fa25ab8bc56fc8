CHANNELS ?= 5
PDK_ROOT ?= /opt/pdk
SYNTH_DIR ?= build/synth
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST ?= $(SYNTH_DIR)/event_builder.v
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 4
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIV_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# a netlist with scan flip-flops holds scan_en at 0 and leaves the scan outputs out of the proof;
# where the reference holds an x (in/ref.found), the netlist may take any value for it
SCAN ?= $(shell grep -q 'sg13g2_sdf' $(NETLIST) 2>/dev/null && echo 1 || echo 0)

.PHONY: equiv
equiv: $(NETLIST)
	test -s $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top event_builder -G CHANNELS=$(CHANNELS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(if $(filter 1,$(SCAN)),--remove-port scan_out) \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/strip_ports.py $(NETLIST) $(EQUIV_DIR)/in/net.v $(if $(filter 1,$(SCAN)),scan_out)
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'event_builder'"; \
	  echo "verilog_design2_top: 'event_builder'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.found; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_smp, clk_link, hclk, scan_clk]"; \
	  echo "control_rule: off"; \
	  $(if $(filter 1,$(SCAN)),echo "constants: {scan_en: 0}";) \
	  if [ -d $(EQUIV_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 5 run.log; echo "eqcheck exit $$status"; test $$status -eq 0
