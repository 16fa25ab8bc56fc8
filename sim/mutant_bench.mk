# bench runs on a copy of the RTL with one mutant patch applied (tests/mutants), from the repository
# root: make bench-mutant MUTANT=98 MUTANT_RUNS=test=counter_carry; rtl/ is not changed. The target
# passes when some run fails, which is what kills the mutant, and fails when every run passes.

MUTANT_BENCH_DIR ?= build/mutant_bench
MUTANT ?=
MUTANT_RUNS ?= $(BENCH_RUNS)

# mutants and the runs of the project's own list that kill them beyond the sign-off's twelve
MUTANT_KILLS := 98:test=counter_carry

.PHONY: bench-mutant bench-mutant-kills

bench-mutant:
	test -n "$(MUTANT)" || { echo "bench-mutant: no MUTANT given"; exit 1; }
	rm -rf $(MUTANT_BENCH_DIR)/$(MUTANT)
	python3 scripts/mutant_copy.py tests/mutants/$(MUTANT).patch $(MUTANT_BENCH_DIR)/$(MUTANT)
	$(MAKE) -f sim/bench.mk bench BENCH_BUILD=$(MUTANT_BENCH_DIR)/$(MUTANT)/bench \
	  BENCH_RTL="$(addprefix $(MUTANT_BENCH_DIR)/$(MUTANT)/,$(BENCH_RTL))" BENCH_RUNS="$(MUTANT_RUNS)" \
	  > $(MUTANT_BENCH_DIR)/$(MUTANT)/summary.txt 2>&1; status=$$?; \
	  grep -E ' (pass|FAIL) ' $(MUTANT_BENCH_DIR)/$(MUTANT)/summary.txt; \
	  ran=$$(grep -cE ' (pass|FAIL) ' $(MUTANT_BENCH_DIR)/$(MUTANT)/summary.txt); \
	  failed=$$(grep -c ' FAIL ' $(MUTANT_BENCH_DIR)/$(MUTANT)/summary.txt); \
	  if [ $$ran -eq 0 ]; then echo "mutant $(MUTANT): no run finished"; tail -20 $(MUTANT_BENCH_DIR)/$(MUTANT)/summary.txt; exit 1; fi; \
	  if [ $$status -ne 0 ] && [ $$failed -gt 0 ]; then echo "mutant $(MUTANT): killed by $$failed of $$ran runs"; \
	  else echo "mutant $(MUTANT): survives all $$ran runs"; exit 1; fi

bench-mutant-kills:
	for pair in $(MUTANT_KILLS); do \
	  $(MAKE) bench-mutant MUTANT=$${pair%%:*} MUTANT_RUNS="$$(echo $${pair#*:} | tr '+' ' ')" || exit 1; \
	done
