# every bench run on a copy of the RTL without the reset term in the shadow gate enable:
# make bench-reset-terms (from the repository root); rtl/ is not changed

TERMS_BUILD ?= build/reset_terms
TERMS_PATCH := tests/reset_terms.patch
TERMS_RTL = $(addprefix $(TERMS_BUILD)/,$(BENCH_RTL))

.PHONY: reset-terms-copy bench-reset-terms

reset-terms-copy:
	rm -rf $(TERMS_BUILD)/rtl
	mkdir -p $(TERMS_BUILD)
	cp -r rtl $(TERMS_BUILD)/rtl
	patch -p1 -d $(TERMS_BUILD) --no-backup-if-mismatch < $(TERMS_PATCH)
	! grep -n '|| !rst_fast_n\||| !rst_hclk_n' $(TERMS_BUILD)/rtl/*.sv

bench-reset-terms: reset-terms-copy
	$(MAKE) -f sim/bench.mk bench BENCH_BUILD=$(TERMS_BUILD)/bench BENCH_RTL="$(TERMS_RTL)" \
	  > $(TERMS_BUILD)/summary.txt 2>&1; status=$$?; cat $(TERMS_BUILD)/summary.txt; exit $$status
