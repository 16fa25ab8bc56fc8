# flow's extracted parasitics against the sign-off's, net by net: make parasitics-compare

PARASITICS_DIR ?= $(BUILD)/parasitics
PARASITICS_THREADS ?= 4
GEOMETRY_DEF ?= $(BUILD)/flow/final.def
GEOMETRY_ODB ?=
FLOW_SPEF_SLOW ?= $(FLOW_RESULTS)/5_eco_slow.spef
FLOW_SPEF_FAST ?= $(FLOW_RESULTS)/5_eco_fast.spef
FLOW_SPEF_TYPICAL ?= $(FLOW_RESULTS)/5_eco.spef
SIGNOFF_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
SIGNOFF_SPEF_TYPICAL ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
PARASITICS_NETS ?=

.PHONY: net-geometry parasitics-compare parasitics-compare-fault

net-geometry:
	mkdir -p $(PARASITICS_DIR)
	GEOMETRY_DEF=$(GEOMETRY_DEF) GEOMETRY_ODB=$(GEOMETRY_ODB) GEOMETRY_TSV=$(PARASITICS_DIR)/geometry.tsv \
	  $(LAYPNR) -threads $(PARASITICS_THREADS) -exit -no_init scripts/net_geometry.tcl > $(PARASITICS_DIR)/geometry.log 2>&1 \
	  || { tail -5 $(PARASITICS_DIR)/geometry.log; exit 1; }
	grep '^net_geometry: [0-9]' $(PARASITICS_DIR)/geometry.log || { tail -5 $(PARASITICS_DIR)/geometry.log; exit 1; }

parasitics-compare: net-geometry
	python3 scripts/spef_compare.py --geometry $(PARASITICS_DIR)/geometry.tsv \
	  --corner slow $(FLOW_SPEF_SLOW) $(SIGNOFF_SPEF_SLOW) \
	  --corner fast $(FLOW_SPEF_FAST) $(SIGNOFF_SPEF_FAST) \
	  $(if $(FLOW_SPEF_TYPICAL),--corner typical $(FLOW_SPEF_TYPICAL) $(SIGNOFF_SPEF_TYPICAL)) \
	  $(if $(PARASITICS_NETS),--nets $(PARASITICS_NETS)) --out $(PARASITICS_DIR)

# negative run: the sign-off's slow SPEF cut in half must stop the comparison
parasitics-compare-fault: net-geometry
	@mkdir -p $(PARASITICS_DIR)/fault; \
	copy=$(PARASITICS_DIR)/fault/truncated.spef; \
	test -s $(SIGNOFF_SPEF_SLOW) || { echo "$@: FAIL, missing $(SIGNOFF_SPEF_SLOW)"; exit 1; }; \
	head -c $$(( $$(stat -c %s $(SIGNOFF_SPEF_SLOW)) / 2 )) $(SIGNOFF_SPEF_SLOW) > $$copy; \
	python3 scripts/spef_compare.py --geometry $(PARASITICS_DIR)/geometry.tsv \
	  --corner slow $(FLOW_SPEF_SLOW) $$copy --out $(PARASITICS_DIR)/fault > $(PARASITICS_DIR)/fault/compare.log 2>&1; \
	status=$$?; \
	rm -f $$copy; \
	if [ $$status -eq 1 ] && grep -q "^spef_compare: FAIL: .*$$copy" $(PARASITICS_DIR)/fault/compare.log; then \
	  echo "$@: pass, fault caught: $$(grep '^spef_compare: FAIL' $(PARASITICS_DIR)/fault/compare.log)"; \
	else \
	  echo "$@: FAIL, fault not caught, exit $$status: $$(tail -1 $(PARASITICS_DIR)/fault/compare.log)"; exit 1; \
	fi

# worst slack by mode and corner on the routed layout, against the sign-off's: make mode-slack
MODE_SLACK_DIR ?= $(BUILD)/mode_slack
MODE_SLACK_SPEF_SLOW ?= $(FLOW_RESULTS)/5_eco_slow.spef
MODE_SLACK_SPEF_FAST ?= $(FLOW_RESULTS)/5_eco_fast.spef
MODE_SLACK_THREADS ?= 2
MODE_SLACK_LOGS = $(foreach mode,func shift capture,$(foreach corner,slow fast,$(MODE_SLACK_DIR)/$(mode)_$(corner).log))

.PHONY: mode-slack mode-slack-compare-fault

# One session holds one mode and one corner, because a mode's constraints cannot be taken out again and
# corners loaded together mix their delays. The two corners of a mode run side by side, at two threads each.
mode-slack: DEF ?= $(BUILD)/flow/final.def
mode-slack:
	@mkdir -p $(MODE_SLACK_DIR); rm -f $(MODE_SLACK_LOGS) $(MODE_SLACK_DIR)/compare.txt
	@for mode in func shift capture; do \
	  pids=; \
	  for corner in slow fast; do \
	    spef=$$(case $$corner in slow) echo $(MODE_SLACK_SPEF_SLOW);; fast) echo $(MODE_SLACK_SPEF_FAST);; esac); \
	    echo "mode-slack: $$mode $$corner, $(DEF), $$spef"; \
	    MODE=$$mode CORNER=$$corner SPEF=$$spef DEF=$(DEF) \
	      $(LAYPNR) -threads $(MODE_SLACK_THREADS) -exit -no_init scripts/mode_slack.tcl \
	      > $(MODE_SLACK_DIR)/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in slow fast; do \
	    grep '^mode_slack\|ERROR\|Error' $(MODE_SLACK_DIR)/$${mode}_$$corner.log | tail -3; \
	  done; \
	  test $$status -eq 0 || { echo "mode-slack: FAIL, a $$mode session ended with an error"; exit 1; }; \
	done
	@python3 scripts/slack_compare.py --report $(SIGNOFF_OUT)/report.json $(MODE_SLACK_LOGS) > $(MODE_SLACK_DIR)/compare.txt; \
	status=$$?; cat $(MODE_SLACK_DIR)/compare.txt; exit $$status

# negative run: a sign-off report without the shift mode's fast hold slack must stop the comparison
mode-slack-compare-fault: mode-slack
	@mkdir -p $(MODE_SLACK_DIR)/fault; \
	copy=$(MODE_SLACK_DIR)/fault/report.json; \
	key=hold_slack_shift_fast_1p32V_m40C_ns; \
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["figures"][sys.argv[3]]; json.dump(r, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_OUT)/report.json $$copy $$key || { echo "$@: FAIL, cannot write $$copy"; exit 1; }; \
	python3 scripts/slack_compare.py --report $$copy $(MODE_SLACK_LOGS) > $(MODE_SLACK_DIR)/fault/compare.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^slack_compare: FAIL: .*$$key" $(MODE_SLACK_DIR)/fault/compare.log; then \
	  echo "$@: pass, fault caught: $$(grep '^slack_compare: FAIL' $(MODE_SLACK_DIR)/fault/compare.log)"; \
	else \
	  echo "$@: FAIL, fault not caught, exit $$status: $$(tail -1 $(MODE_SLACK_DIR)/fault/compare.log)"; exit 1; \
	fi
