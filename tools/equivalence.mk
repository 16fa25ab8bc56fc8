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

# a netlist with scan flip-flops holds scan_en at 0 and leaves the scan outputs out of the proof; the
# layout's copies of a clock gate are merged back into their gate once their sources are seen equal,
# since the checker found no partner for them;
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
	python3 tools/merge_gate_copies.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net.v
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

# A release's RTL against the netlist of this RTL, through the clock gates that this RTL adds. The
# checker reads only a netlist as the second design, so the proof goes through this RTL's netlist,
# which equiv proves equal to this RTL.
EQUIV_BASE ?= c67a7fe
EQUIV_BASE_DIR ?= build/equiv_release
BASE_FILES = $(shell git show $(EQUIV_BASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')

.PHONY: equiv-release
equiv-release: $(NETLIST)
	test -s $(NETLIST)
	rm -rf $(EQUIV_BASE_DIR)
	mkdir -p $(EQUIV_BASE_DIR)/in/base
	for file in $(BASE_FILES); do git show $(EQUIV_BASE):$$file > $(EQUIV_BASE_DIR)/in/base/$$(basename $$file) || exit 1; done
	gatesyn ref --top event_builder -G CHANNELS=$(CHANNELS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(EQUIV_BASE_DIR)/in/base.found -o $(EQUIV_BASE_DIR)/in/base.v \
	  $(addprefix $(EQUIV_BASE_DIR)/in/base/,$(notdir $(BASE_FILES))) > $(EQUIV_BASE_DIR)/base.log 2>&1 \
	  || { tail -n 20 $(EQUIV_BASE_DIR)/base.log; exit 1; }
	python3 tools/strip_ports.py $(NETLIST) $(EQUIV_BASE_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/base.v', 'in/base.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/base.v.boxes']"; \
	  echo "verilog_design1_top: 'event_builder'"; \
	  echo "verilog_design2_top: 'event_builder'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_BASE_DIR)/in/base.found; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_smp, clk_link, hclk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "reset: {hresetn: 0, rst_link_n: 0, rst_smp_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQUIV_BASE_DIR)/job.yaml
	cd $$(realpath $(EQUIV_BASE_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 5 run.log; echo "eqcheck exit $$status"; test $$status -eq 0

# The same proof against a form of this RTL in which every clock gate with scan_en on its test enable
# is taken out and the registers below it load on the free clock while the gate's enable is high
# (scripts/enable_form.py). The form is synthesized by the same script as the netlist. scan_en is held
# at 0, because release 1.2's own line gates, which the golden keeps, open on scan_en and the form's
# enable registers do not.
EQUIV_ENABLE_DIR ?= build/equiv_release_enable

.PHONY: equiv-release-enable
equiv-release-enable:
	rm -rf $(EQUIV_ENABLE_DIR)
	mkdir -p $(EQUIV_ENABLE_DIR)/in/base $(EQUIV_ENABLE_DIR)/form $(EQUIV_ENABLE_DIR)/synth
	for file in $(BASE_FILES); do git show $(EQUIV_BASE):$$file > $(EQUIV_ENABLE_DIR)/in/base/$$(basename $$file) || exit 1; done
	python3 scripts/enable_form.py --out $(EQUIV_ENABLE_DIR)/form $(RTL_FILES) > $(EQUIV_ENABLE_DIR)/form.log 2>&1 \
	  || { cat $(EQUIV_ENABLE_DIR)/form.log; exit 1; }
	tail -n 1 $(EQUIV_ENABLE_DIR)/form.log
	gatesyn tools/synthesis.tcl $(CHANNELS) $(EQUIV_THREADS) $(EQUIV_ENABLE_DIR)/synth \
	  $(addprefix $(EQUIV_ENABLE_DIR)/form/,$(notdir $(RTL_FILES))) > $(EQUIV_ENABLE_DIR)/synth/synthesis.log 2>&1 \
	  || { tail -n 30 $(EQUIV_ENABLE_DIR)/synth/synthesis.log; exit 1; }
	test -s $(EQUIV_ENABLE_DIR)/synth/event_builder.v
	! grep -E '^ *sg13g2_slgcp_1 ' $(EQUIV_ENABLE_DIR)/synth/event_builder.v | grep -v 'u_clock_\(smp\|link\)\.u_\(functional\|scan\)_gate\.'
	gatesyn ref --top event_builder -G CHANNELS=$(CHANNELS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(EQUIV_ENABLE_DIR)/in/base.found -o $(EQUIV_ENABLE_DIR)/in/base.v \
	  $(addprefix $(EQUIV_ENABLE_DIR)/in/base/,$(notdir $(BASE_FILES))) > $(EQUIV_ENABLE_DIR)/base.log 2>&1 \
	  || { tail -n 20 $(EQUIV_ENABLE_DIR)/base.log; exit 1; }
	python3 tools/strip_ports.py $(EQUIV_ENABLE_DIR)/synth/event_builder.v $(EQUIV_ENABLE_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/base.v', 'in/base.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/base.v.boxes']"; \
	  echo "verilog_design1_top: 'event_builder'"; \
	  echo "verilog_design2_top: 'event_builder'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_ENABLE_DIR)/in/base.found; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_smp, clk_link, hclk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {hresetn: 0, rst_link_n: 0, rst_smp_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQUIV_ENABLE_DIR)/job.yaml
	cd $$(realpath $(EQUIV_ENABLE_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 5 run.log; echo "eqcheck exit $$status"; test $$status -eq 0
