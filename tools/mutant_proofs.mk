CHANNELS ?= 5
PDK_ROOT ?= /opt/pdk
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

MUTANT_DIR ?= build/mutant_proofs
MUTANT_WALL_S ?= 1800
MUTANT_THREADS ?= 4
MUTANTS ?= 0 5 9 12 97 98 102 105 109 111
MUTANT_CONTROLS ?= 8 94
MUTANT_ENV := tests/mutants/reset_env.sv tests/mutants/assembly_env.sv

# test_mode is a static input, low in operation; MUTANT_TEST_MODE=free lets it toggle as well
MUTANT_TEST_MODE ?= 0
MUTANT_SUFFIX := $(if $(filter free,$(MUTANT_TEST_MODE)),-test-mode)

MUTANT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_LIBS := $(MUTANT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(MUTANT_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(MUTANT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Level of each proof: the wrapper that is the top, and the unmutated modules left as boxes. A box's
# outputs are free and its inputs are compared in every frame, so a pass holds for any behaviour of the
# boxes, while a difference at a box pin need not reach a port. Never box the mutated module's original,
# which the reference has in place of the copy.
MUTANT_ASSEMBLY := 8 97 98 105
mutant_top = $(if $(filter $(1),$(MUTANT_ASSEMBLY)),event_assembly_env,event_builder_env)
MUTANT_BOXES_8 := merge_unit coincidence_unit
MUTANT_BOXES_97 := merge_unit coincidence_unit
MUTANT_BOXES_98 := merge_unit event_buffer link_formatter
MUTANT_BOXES_105 := event_buffer link_formatter
MUTANT_BOXES_9 := channel ahb_regs config_sync status_sync coincidence_unit event_buffer link_formatter
MUTANT_BOXES_12 := channel status_sync event_assembly
MUTANT_BOXES_94 := channel status_sync event_assembly
MUTANT_BOXES_0 := channel config_sync event_assembly
MUTANT_CHANNEL_BOXES := fast_trigger pileup_inspector decimator energy_filter cfd_timing
MUTANT_BOXES_5 := ahb_regs status_sync event_assembly channel_fifo $(MUTANT_CHANNEL_BOXES)
MUTANT_BOXES_102 := ahb_regs config_sync status_sync coincidence_unit event_buffer link_formatter hit_assembler baseline_restorer $(MUTANT_CHANNEL_BOXES)
MUTANT_BOXES_109 := $(MUTANT_BOXES_102)
MUTANT_BOXES_111 := ahb_regs config_sync status_sync event_assembly channel_fifo baseline_restorer $(MUTANT_CHANNEL_BOXES)

# job lines by level; kept in variables because their commas would split the arguments of if
MUTANT_CLOCKS_BLOCK := [clk_smp, clk_link, hclk, scan_clk]
MUTANT_CLOCKS_ASSEMBLY := [clk_link]
MUTANT_RESET_BLOCK := {hresetn: 0, rst_link_n: 0, rst_smp_n: 0}
MUTANT_RESET_ASSEMBLY := {rst_link_n: 0}
MUTANT_HOLD := {scan_en: 0}
MUTANT_HOLD_FUNCTIONAL := {scan_en: 0, test_mode: 0}
mutant_level = $(if $(filter event_assembly_env,$(call mutant_top,$(1))),ASSEMBLY,BLOCK)
mutant_constants = $(if $(and $(filter-out free,$(MUTANT_TEST_MODE)),$(filter BLOCK,$(call mutant_level,$(1)))),$(MUTANT_HOLD_FUNCTIONAL),$(MUTANT_HOLD))

# verdict from the exit code and the report, and the witness's input ports frame by frame; a missing
# report, a refusal or a crash fails
define MUTANT_VERDICT
import json, pathlib, re, sys
folder, number, level = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
code = int((folder / 'exit').read_text())
words = {0: 'equivalent', 1: 'not-equivalent', 2: 'undecided'}
if code not in words:
    sys.exit(f'mutant {number}: the checker ended with exit {code}, see {folder}/run.log')
report = json.loads((folder / 'report.json').read_text())
if report.get('exit_code') != code:
    sys.exit(f'mutant {number}: exit {code} but the report gives {report.get("exit_code")}')
wall = report['resources']['wall_s']
line = f'{number} {words[code]} {wall:.0f} s {level}'
if code == 1:
    differences = report['comparison']['differences']
    if not differences:
        sys.exit(f'mutant {number}: not equivalent without a difference in the report')
    first = differences[0]
    line += f' | {first["golden"]} in frame {first["frames"]}'
    top = report['designs'][0]['top']
    text = (folder / 'in' / 'ref.v').read_text()
    header = re.search(r'module ' + re.escape(top) + r'\b(.*?)endmodule', text, re.S).group(1)
    ports = re.findall(r'^\s*input\s+(?:\[(\d+):0\]\s+)?(\S+);', header, re.M)
    names = {}
    scope = None
    frame = None
    changes = []
    for raw in (folder / 'diff.vcd').read_text().splitlines():
        text_line = raw.strip()
        if text_line.startswith('$$scope'):
            scope = text_line.split()[2]
        elif text_line.startswith('$$var') and scope == 'golden':
            parts = text_line.split()
            names.setdefault(parts[3], parts[4])
        elif text_line.startswith('#'):
            frame = int(text_line[1:])
        elif text_line[:1] in ('0', '1') and text_line[1:] in names:
            changes.append((frame, names[text_line[1:]], text_line[0]))
    with open(folder / 'witness.txt', 'w') as out:
        out.write(f'{first["golden"]} differs in frame {first["frames"]}\n')
        widths = {name: int(high) + 1 if high else 1 for high, name in ports}
        values = {name: ['x'] * widths[name] for name in widths}
        last = None
        by_frame = {}
        for when, bit, value in changes:
            by_frame.setdefault(when, []).append((bit, value))
        for step in sorted(by_frame):
            for bit, value in by_frame[step]:
                name, _, index = bit.partition('[')
                if name in values:
                    values[name][int(index[:-1]) if index else 0] = value
            shown = {}
            for name, bits in values.items():
                word = ''.join(reversed(bits))
                shown[name] = f"{len(word)}'h{int(word, 2):x}" if len(word) > 1 and 'x' not in word else word
            if shown != last:
                moved = ' '.join(f'{name}={bits}' for name, bits in shown.items()
                                 if last is None or last[name] != bits)
                out.write(f'frame {step}: {moved}\n')
                last = shown
print(line)
endef
export MUTANT_VERDICT

.PHONY: mutant-proofs mutant-proofs-fault $(addprefix mutant-proof-,$(MUTANTS) $(MUTANT_CONTROLS))

$(MUTANT_DIR)/%$(MUTANT_SUFFIX)/verdict: tests/mutants/%.patch $(MUTANT_ENV) $(RTL_FILES) design.json scripts/mutant_copy.py tools/mutant_proofs.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	python3 scripts/mutant_copy.py $< $(@D)/copy
	gatesyn -e "set_thread_count $(MUTANT_THREADS)" \
	  $(foreach lib,$(MUTANT_LIBS),"read_liberty $(lib)") \
	  "read_lef $(MUTANT_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef" "read_lef $(MUTANT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef" \
	  "set_dont_use -quiet {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_IOPad*}" \
	  "set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}" \
	  "read_rtl -top $(call mutant_top,$*) -parameter CHANNELS=$(CHANNELS) -boxes_by_parameters $(addprefix -blackbox ,$(MUTANT_BOXES_$*)) $(addprefix $(@D)/copy/,$(RTL_FILES)) $(MUTANT_ENV)" \
	  "set_register_policy keep" "set_keep_registers" "set_design_rules -same_polarity" \
	  "set_dont_touch [get_cells *.u_cell]" \
	  "synthesize -provable -stages $(@D)/in/stages" "write_netlist $(@D)/in/net.v" > $(@D)/synthesis.log 2>&1 \
	  || { tail -n 20 $(@D)/synthesis.log; exit 1; }
	gatesyn ref --top $(call mutant_top,$*) -G CHANNELS=$(CHANNELS) --boxes-by-parameters $(addprefix --blackbox ,$(MUTANT_BOXES_$*)) \
	  $(addprefix --lib ,$(MUTANT_LIBS)) --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(RTL_FILES) $(MUTANT_ENV) \
	  > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call mutant_top,$*)'"; \
	  echo "verilog_design2_top: '$(call mutant_top,$*)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(MUTANT_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "unset_registers: fixed"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.found; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(MUTANT_CLOCKS_$(call mutant_level,$*))"; \
	  echo "control_rule: off"; \
	  echo "constants: $(call mutant_constants,$*)"; \
	  echo "reset: $(MUTANT_RESET_$(call mutant_level,$*))"; \
	  echo "reset_cycles: $(if $(filter ASSEMBLY,$(call mutant_level,$*)),4,1)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "trace_vcd: 'diff.vcd'"; \
	} > $(@D)/job.yaml
	cd $$(realpath $(@D)) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit; }
	grep -h 'Verdict' $(@D)/run.log | tail -n 1
	python3 -c "$$MUTANT_VERDICT" $(@D) $* "$(call mutant_top,$*)$(if $(MUTANT_BOXES_$*), with boxes $(MUTANT_BOXES_$*))" > $@.new
	mv $@.new $@
	cat $@

# a proof passes only when the checker ends with exit 0
$(addprefix mutant-proof-,$(MUTANTS) $(MUTANT_CONTROLS)): mutant-proof-%: $(MUTANT_DIR)/%$(MUTANT_SUFFIX)/verdict
	grep -q '^$* equivalent ' $<

# every listed proof runs, with make -j2 two at a time; the target fails unless all are equivalent
mutant-proofs: $(foreach number,$(MUTANTS),$(MUTANT_DIR)/$(number)$(MUTANT_SUFFIX)/verdict)
	cat $^ | tee $(MUTANT_DIR)/verdicts$(MUTANT_SUFFIX).txt
	! grep -v '^[0-9]* equivalent ' $(MUTANT_DIR)/verdicts$(MUTANT_SUFFIX).txt

# the bench catches these two, so each has to end not equivalent, with a witness
mutant-proofs-fault: $(foreach number,$(MUTANT_CONTROLS),$(MUTANT_DIR)/$(number)$(MUTANT_SUFFIX)/verdict)
	cat $^
	for number in $(MUTANT_CONTROLS); do \
	  grep -q "^$$number not-equivalent " $(MUTANT_DIR)/$$number$(MUTANT_SUFFIX)/verdict || { echo "control $$number was not refuted"; exit 1; }; \
	  test -s $(MUTANT_DIR)/$$number$(MUTANT_SUFFIX)/witness.txt || { echo "control $$number has no witness"; exit 1; }; \
	  head -n 1 $(MUTANT_DIR)/$$number$(MUTANT_SUFFIX)/witness.txt; \
	done
