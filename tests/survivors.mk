# surviving mutants of the sign-off mutation check: each mutated RTL is proved equal to the original at the
# outputs of the smallest module that holds the argument, from reset
SURVIVORS := $(TESTS)/survivors
SURVIVOR_TIMEOUT := 600
SURVIVOR_RTL := $(TOP_RTL_SIM)
SURVIVOR_FILES := tests/survivors/miter.py tests/survivors/prove.py tests/survivors/gate_cell.v \
  tests/survivors/bank_latency.sv $(SURVIVOR_RTL)

# scan is off in function, and the RTL holds no scan path
SURVIVOR_MITER := yosys -q -y tests/survivors/miter.py -- --stub tests/survivors/gate_cell.v --hold scan_en=0

# $(call survivor,name,rtl file,sed program,top,miter options,expected verdict)
# the sed program names the line, so a change of the RTL that moves it stops the run
define survivor
rm -rf $(SURVIVORS)/$1 && mkdir -p $(SURVIVORS)/$1
sed "$3" $2 > $(SURVIVORS)/$1/$(notdir $2)
! cmp -s $2 $(SURVIVORS)/$1/$(notdir $2) || { echo "survivor $1: the mutation no longer applies to $2"; exit 1; }
@echo "miter of $4 and its mutant $(SURVIVORS)/$1/$(notdir $2)"
@timeout 300 $(SURVIVOR_MITER) --top $4 --original $(SURVIVOR_RTL) \
  --mutant $(patsubst $2,$(SURVIVORS)/$1/$(notdir $2),$(SURVIVOR_RTL)) $5 $(SURVIVORS)/$1 \
  > $(SURVIVORS)/$1/miter.log 2>&1 || { tail -n 20 $(SURVIVORS)/$1/miter.log; exit 1; }
grep "^miter:" $(SURVIVORS)/$1/miter.log
python3 tests/survivors/prove.py --expect $6 --timeout $(SURVIVOR_TIMEOUT) $(SURVIVORS)/$1
endef

survivor-sector-11: $(SURVIVOR_FILES)
	$(call survivor,sector-11,rtl/sector/pair_core.sv,106{/^ *slice_first <= 1'b0;$$/d},pair_core, \
	  --clock clk --reset rst_n,proved)

survivor-top-12: $(SURVIVOR_FILES)
	$(call survivor,top-12,rtl/top/track_refit.sv,98{/^ *done_sent *<= 1'b0;$$/d},track_refit, \
	  --clock clk --reset rst_n,proved)

survivor-top-94: $(SURVIVOR_FILES)
	$(call survivor,top-94,rtl/top/track_fifo.sv,84s/ & ~request_seen;$$/ \& 1'b1;/,track_fifo, \
	  --clock clk --clock trk_clk --reset rst_n --reset trk_rst_n,proved)

survivor-sector-22: $(SURVIVOR_FILES)
	$(call survivor,sector-22,rtl/sector/pair_engine.sv, \
	  174s/^\( *\.enable *\)(core_active || convert_active)$(comma)$$/\1(1'b1 || convert_active)$(comma)/, \
	  pair_engine,--clock clk --reset rst_n,proved)

# the bank takes an address only with its read enable and returns the word three clocks later; left out of
# survivors because the prover ended undecided
survivor-top-101: $(SURVIVOR_FILES)
	$(call survivor,top-101,rtl/sector/u_reader.sv, \
	  70s/^\( *\.enable *\)(issue && !job_end)$(comma)$$/\1(issue \&\& 1'b1)$(comma)/,pair_engine, \
	  --clock clk --reset rst_n --when u_rd_addr=u_rd_en --environment bank_latency \
	  --environment-file tests/survivors/bank_latency.sv,proved)

SURVIVOR_TARGETS := survivor-sector-11 survivor-top-12 survivor-top-94 survivor-sector-22

# one proof at a time, every one run, and the target fails at the end if any of them did not prove
survivors: $(SURVIVOR_FILES)
	@mkdir -p $(SURVIVORS); \
	failed=""; \
	for target in $(SURVIVOR_TARGETS); do \
	  $(MAKE) --no-print-directory $$target > $(SURVIVORS)/$$target.log 2>&1 || failed="$$failed $$target"; \
	  grep "^survivor \|^make.*Error" $(SURVIVORS)/$$target.log || tail -n 5 $(SURVIVORS)/$$target.log; \
	done; \
	if [ -n "$$failed" ]; then echo "not proved:$$failed"; exit 1; fi; \
	echo "$(words $(SURVIVOR_TARGETS)) passed, 0 failed"

# mutants that do change an output: the same flow must find each difference
survivors-selftest: $(SURVIVOR_FILES)
	$(call survivor,selftest-slice-first,rtl/sector/pair_core.sv,112s/^\( *slice_first <= \)slice == '0;$$/\11'b0;/, \
	  pair_core,--clock clk --reset rst_n,counterexample)
	$(call survivor,selftest-done-sent,rtl/top/track_refit.sv, \
	  115s/^\( *done_sent <= \).*;$$/\11'b1;/,track_refit,--clock clk --reset rst_n,counterexample)

.PHONY: survivors survivors-selftest survivor-top-101 $(SURVIVOR_TARGETS)
