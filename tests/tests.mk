# netlists under test, the placed ones unless others are named
TEST_NETLIST_SECTOR ?= $(SECTOR)/3_place.v
TEST_NETLIST_TOP ?= $(TOP)/3_place.v
TESTS := build/tests

# kit models for the simulator, and Liberty for the chain tracer
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
memory_models = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$1,$(KIT)/sg13g2_sram/verilog/$(macro).v)
SECTOR_MODELS := $(CELL_MODELS) $(call memory_models,$(SECTOR_MACROS))
TOP_MODELS := $(CELL_MODELS) $(call memory_models,$(sort $(SECTOR_MACROS) $(TOP_MACROS)))
SCAN_CHAINS = python3 scripts/scan_chains.py $(addprefix --liberty ,$(CELL_LIB_SLOW) \
  $(call macro_libs_slow,$(sort $(SECTOR_MACROS) $(TOP_MACROS))))

# packages first, then the rest of the RTL
rtl_order = $(filter %_pkg.sv,$1) $(filter-out %_pkg.sv,$1)
SECTOR_RTL_SIM := $(call rtl_order,$(SECTOR_RTL_ALL))
TOP_RTL_SIM := $(call rtl_order,$(sort $(SECTOR_RTL_ALL) $(TOP_RTL_ALL)))

# $(call bench,folder,name,bench top,files,run arguments): a run that must end in BENCH PASS
define bench
mkdir -p $1
printf '%s\n' $4 > $1/$2.f
$(call simulate,$1/$2.f,$3,$1/$2.log,$5) || { tail -n 30 $1/$2.log; exit 1; }
grep -q "^BENCH PASS" $1/$2.log || { tail -n 30 $1/$2.log; exit 1; }
grep -h "^scan: .*flushed\|^xprop: .*known\|^snapshot: .*changes\|^MBIST_STAT .* stuck at\|^bist_fail .* stuck at" $1/$2.log | sed 's|^|$2: |'
endef

# $(call bench_fails,folder,name,bench top,files,run arguments,expected line): a run that must fail as stated
define bench_fails
mkdir -p $1
printf '%s\n' $4 > $1/$2.f
! $(call simulate,$1/$2.f,$3,$1/$2.log,$5)
grep -m 3 -E "$6" $1/$2.log || { tail -n 30 $1/$2.log; exit 1; }
endef

# scan shift through every chain, with chain lengths traced in the netlist
SCAN_BENCH := tests/scan/scan_flush.sv

scan-flush-sector: $(TEST_NETLIST_SECTOR) $(SCAN_BENCH) tests/scan/sector_scan_tb.sv scripts/scan_chains.py
	mkdir -p $(TESTS)/scan/sector
	$(SCAN_CHAINS) --top sector --plusargs $(TESTS)/scan/sector/chains.txt $(TEST_NETLIST_SECTOR)
	$(call bench,$(TESTS)/scan/sector,netlist,sector_scan_tb,$(SECTOR_MODELS) $(TEST_NETLIST_SECTOR) $(SCAN_BENCH) \
	  tests/scan/sector_scan_tb.sv,$$(cat $(TESTS)/scan/sector/chains.txt))

# the sectors' chains are traced and shifted through the sector netlist inside the top
scan-flush-top: $(TEST_NETLIST_TOP) $(TEST_NETLIST_SECTOR) $(SCAN_BENCH) tests/scan/soest_tex_scan_tb.sv \
  scripts/scan_chains.py
	mkdir -p $(TESTS)/scan/top
	$(SCAN_CHAINS) --top soest_tex --plusargs $(TESTS)/scan/top/chains.txt $(TEST_NETLIST_TOP) $(TEST_NETLIST_SECTOR)
	$(call bench,$(TESTS)/scan/top,netlist,soest_tex_scan_tb,$(TOP_MODELS) $(TEST_NETLIST_TOP) $(TEST_NETLIST_SECTOR) \
	  $(SCAN_BENCH) tests/scan/soest_tex_scan_tb.sv,$$(cat $(TESTS)/scan/top/chains.txt))

# two chains crossed, and one cut, in copies of the sector netlist: the tracer and the bench must refuse both
SCAN_SELFTEST := $(TESTS)/scan/selftest
SCAN_SELFTEST_FILES = $(SECTOR_MODELS) $(SCAN_SELFTEST)/$1.v $(SCAN_BENCH) tests/scan/sector_scan_tb.sv

scan-flush-selftest: $(TEST_NETLIST_SECTOR) $(SCAN_BENCH) tests/scan/sector_scan_tb.sv scripts/scan_chains.py \
  tests/scan/break_chain.py
	mkdir -p $(SCAN_SELFTEST)
	$(SCAN_CHAINS) --top sector --plusargs $(SCAN_SELFTEST)/chains.txt --order $(SCAN_SELFTEST)/order.txt \
	  $(TEST_NETLIST_SECTOR) | tail -n 1
	python3 tests/scan/break_chain.py --order $(SCAN_SELFTEST)/order.txt --swap 0:100 1:600 \
	  $(TEST_NETLIST_SECTOR) $(SCAN_SELFTEST)/crossed.v
	! $(SCAN_CHAINS) --top sector $(SCAN_SELFTEST)/crossed.v > $(SCAN_SELFTEST)/crossed.txt
	grep "^FAIL chain 0 starts at scan_in\[1\]" $(SCAN_SELFTEST)/crossed.txt
	$(call bench_fails,$(SCAN_SELFTEST),crossed,sector_scan_tb,$(call SCAN_SELFTEST_FILES,crossed), \
	  $$(cat $(SCAN_SELFTEST)/chains.txt),^scan: chain 0 shows the pattern of chain 1)
	python3 tests/scan/break_chain.py --order $(SCAN_SELFTEST)/order.txt --cut 2:500 \
	  $(TEST_NETLIST_SECTOR) $(SCAN_SELFTEST)/cut.v
	! $(SCAN_CHAINS) --top sector $(SCAN_SELFTEST)/cut.v > $(SCAN_SELFTEST)/cut.txt
	grep "^FAIL chain 2 is broken" $(SCAN_SELFTEST)/cut.txt
	$(call bench_fails,$(SCAN_SELFTEST),cut,sector_scan_tb,$(call SCAN_SELFTEST_FILES,cut), \
	  $$(cat $(SCAN_SELFTEST)/chains.txt),^scan: chain 2 never shows the pattern)

# control outputs known a few cycles after reset, on the RTL and on a netlist
xprop-sector: $(TEST_NETLIST_SECTOR) $(SECTOR_RTL_ALL) tests/xprop/sector_xprop_tb.sv
	$(call bench,$(TESTS)/xprop/sector,rtl,sector_xprop_tb,$(SECTOR_MODELS) $(SECTOR_RTL_SIM) \
	  tests/xprop/sector_xprop_tb.sv)
	$(call bench,$(TESTS)/xprop/sector,netlist,sector_xprop_tb,$(SECTOR_MODELS) $(TEST_NETLIST_SECTOR) \
	  tests/xprop/sector_xprop_tb.sv)

xprop-top: $(TEST_NETLIST_TOP) $(TEST_NETLIST_SECTOR) $(TOP_RTL_ALL) $(SECTOR_RTL_ALL) tests/xprop/soest_tex_xprop_tb.sv
	$(call bench,$(TESTS)/xprop/top,rtl,soest_tex_xprop_tb,$(TOP_MODELS) $(TOP_RTL_SIM) tests/xprop/soest_tex_xprop_tb.sv)
	$(call bench,$(TESTS)/xprop/top,netlist,soest_tex_xprop_tb,$(TOP_MODELS) $(TEST_NETLIST_TOP) \
	  $(TEST_NETLIST_SECTOR) tests/xprop/soest_tex_xprop_tb.sv)

# one control register without reset, in copies of the RTL and of the sector netlist: each run must fail.
# In the netlist it is the point valid itself, since the partition clock stays off after reset and an
# unknown further in would never reach a port.
XPROP_SELFTEST := $(TESTS)/xprop/selftest
UNRESET_FLOP := u_engine.u_points.pt_valid

xprop-selftest: $(TEST_NETLIST_SECTOR) $(SECTOR_RTL_ALL) $(TOP_RTL_ALL) tests/xprop/sector_xprop_tb.sv \
  tests/xprop/soest_tex_xprop_tb.sv tests/xprop/drop_reset.py
	mkdir -p $(XPROP_SELFTEST)
	sed "/if (!rst_n) begin/,/end else/{/^ *count <= '0;$$/d}" rtl/sector/engine_fifo.sv \
	  > $(XPROP_SELFTEST)/engine_fifo.sv
	! cmp -s rtl/sector/engine_fifo.sv $(XPROP_SELFTEST)/engine_fifo.sv
	$(call bench_fails,$(XPROP_SELFTEST),sector_rtl,sector_xprop_tb,$(SECTOR_MODELS) \
	  $(patsubst rtl/sector/engine_fifo.sv,$(XPROP_SELFTEST)/engine_fifo.sv,$(SECTOR_RTL_SIM)) \
	  tests/xprop/sector_xprop_tb.sv,,^xprop: pt_valid is x)
	sed "/if (!rst_n) begin/,/end else/{/^ *queued *<= 3'd0;$$/d}" rtl/top/roi_former.sv \
	  > $(XPROP_SELFTEST)/roi_former.sv
	! cmp -s rtl/top/roi_former.sv $(XPROP_SELFTEST)/roi_former.sv
	$(call bench_fails,$(XPROP_SELFTEST),top_rtl,soest_tex_xprop_tb,$(TOP_MODELS) \
	  $(patsubst rtl/top/roi_former.sv,$(XPROP_SELFTEST)/roi_former.sv,$(TOP_RTL_SIM)) \
	  tests/xprop/soest_tex_xprop_tb.sv,,^xprop: roi_valid is x)
	python3 tests/xprop/drop_reset.py --flop '$(UNRESET_FLOP)' $(TEST_NETLIST_SECTOR) $(XPROP_SELFTEST)/sector.v
	$(call bench_fails,$(XPROP_SELFTEST),sector_netlist,sector_xprop_tb,$(SECTOR_MODELS) $(XPROP_SELFTEST)/sector.v \
	  tests/xprop/sector_xprop_tb.sv,,^xprop: pt_valid is x)

# the bench's bist test at eight starting phases of trk_clk over one of its periods
BIST_PHASES := 0 1000 2000 3000 4000 5000 6000 7000
TOP_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/soest_tex.json'))['bench']['files']))")
TOP_BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('designs/soest_tex.json'))['bench']['top'])")
BIST_PHASE_TESTS := $(TESTS)/bist_phase

bist-phase-%: $(TOP_RTL_ALL) $(SECTOR_RTL_ALL) $(TOP_BENCH) FORCE
	mkdir -p $(BIST_PHASE_TESTS)
	printf '%s\n' $(TOP_MODELS) $(TOP_RTL_SIM) $(TOP_BENCH) > $(BIST_PHASE_TESTS)/$*.f
	$(call simulate,$(BIST_PHASE_TESTS)/$*.f,$(TOP_BENCH_TOP),$(BIST_PHASE_TESTS)/$*.log,+test=bist +trk_phase_ps=$*) \
	  || { tail -n 30 $(BIST_PHASE_TESTS)/$*.log; exit 1; }
	grep -q "^BENCH PASS" $(BIST_PHASE_TESTS)/$*.log || { tail -n 30 $(BIST_PHASE_TESTS)/$*.log; exit 1; }
	grep -h "^third memory BIST: \(trk_clk phase\|tracks taken\)" $(BIST_PHASE_TESTS)/$*.log | tr '\n' ' ' | sed 's/third memory BIST: //g; s/$$/\n/'

bist-phases: $(addprefix bist-phase-,$(BIST_PHASES))

# the track receiver without its store clearing the write stage: the test must refuse it at two phases
BIST_SELFTEST := $(TESTS)/bist_phase/selftest

bist-phases-selftest: $(TOP_RTL_ALL) $(SECTOR_RTL_ALL) $(TOP_BENCH)
	mkdir -p $(BIST_SELFTEST)
	perl -0pe 's/if \(store_clear\) begin\s*stage_valid <= 1.b0;\s*end else if \(accept\)/if (accept)/' \
	  rtl/top/track_rx.sv > $(BIST_SELFTEST)/track_rx.sv
	! cmp -s rtl/top/track_rx.sv $(BIST_SELFTEST)/track_rx.sv
	$(call bench_fails,$(BIST_SELFTEST),phase_1313,$(TOP_BENCH_TOP),$(TOP_MODELS) \
	  $(patsubst rtl/top/track_rx.sv,$(BIST_SELFTEST)/track_rx.sv,$(TOP_RTL_SIM)) $(TOP_BENCH),\
	  +test=bist +trk_phase_ps=1313,BENCH FAIL 4 tracks stored after the third memory BIST)
	$(call bench_fails,$(BIST_SELFTEST),phase_5000,$(TOP_BENCH_TOP),$(TOP_MODELS) \
	  $(patsubst rtl/top/track_rx.sv,$(BIST_SELFTEST)/track_rx.sv,$(TOP_RTL_SIM)) $(TOP_BENCH),\
	  +test=bist +trk_phase_ps=5000,BENCH FAIL 4 tracks stored after the third memory BIST)

# rst_n falling and rising within a clk cycle of a STATUS capture, with the snapshot registers watched from inside the
# TAP, so the run needs the RTL
SNAPSHOT_BENCH := tests/snapshot/soest_tex_snapshot_tb.sv tests/snapshot/snapshot_hold.sv

snapshot-hold: $(TOP_RTL_ALL) $(SECTOR_RTL_ALL) $(SNAPSHOT_BENCH)
	$(call bench,$(TESTS)/snapshot,rtl,soest_tex_snapshot_tb,$(TOP_MODELS) $(TOP_RTL_SIM) $(SNAPSHOT_BENCH))

# memory BIST with one read data bit stuck in a memory of each macro in turn; the binds that force the bit sit
# in benches of their own around the design's benches
SECTOR_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sector.json'))['bench']['files']))")
FAULT_BENCH_SECTOR := $(SECTOR_BENCH) tb/stuck_bit.sv tb/sector_fault_tb.sv
FAULT_BENCH_TOP := $(TOP_BENCH) tb/stuck_bit.sv tb/soest_tex_fault_tb.sv
RTL_PACKAGES := $(filter %_pkg.sv,$(TOP_RTL_SIM))
BIST_FAULT := $(TESTS)/bist_fault

bist-fault-rtl: $(SECTOR_RTL_ALL) $(TOP_RTL_ALL) $(FAULT_BENCH_SECTOR) $(FAULT_BENCH_TOP)
	$(call bench,$(BIST_FAULT)/sector,rtl,sector_fault_tb,$(SECTOR_MODELS) $(SECTOR_RTL_SIM) $(FAULT_BENCH_SECTOR), \
	  +test=bist_fault)
	$(call bench,$(BIST_FAULT)/top,rtl,soest_tex_fault_tb,$(TOP_MODELS) $(TOP_RTL_SIM) $(FAULT_BENCH_TOP),+test=bist_fault)

bist-fault-sector: $(TEST_NETLIST_SECTOR) $(FAULT_BENCH_SECTOR)
	$(call bench,$(BIST_FAULT)/sector,netlist,sector_fault_tb,$(SECTOR_MODELS) $(TEST_NETLIST_SECTOR) \
	  $(RTL_PACKAGES) $(FAULT_BENCH_SECTOR),+test=bist_fault)

bist-fault-top: $(TEST_NETLIST_TOP) $(TEST_NETLIST_SECTOR) $(FAULT_BENCH_TOP)
	$(call bench,$(BIST_FAULT)/top,netlist,soest_tex_fault_tb,$(TOP_MODELS) $(TEST_NETLIST_TOP) $(TEST_NETLIST_SECTOR) \
	  $(RTL_PACKAGES) $(FAULT_BENCH_TOP),+test=bist_fault)

# the engines' compare cut off in a copy of the RTL: both runs must report the first stuck bit unseen
bist-fault-selftest: $(SECTOR_RTL_ALL) $(TOP_RTL_ALL) $(FAULT_BENCH_SECTOR) $(FAULT_BENCH_TOP)
	mkdir -p $(BIST_FAULT)/selftest
	sed "s/^\( *assign mismatch *= \)compare_valid\[/\11'b0 \& compare_valid[/" rtl/common/march_engine.sv \
	  > $(BIST_FAULT)/selftest/march_engine.sv
	! cmp -s rtl/common/march_engine.sv $(BIST_FAULT)/selftest/march_engine.sv
	$(call bench_fails,$(BIST_FAULT)/selftest,sector,sector_fault_tb,$(SECTOR_MODELS) \
	  $(patsubst rtl/common/march_engine.sv,$(BIST_FAULT)/selftest/march_engine.sv,$(SECTOR_RTL_SIM)) \
	  $(FAULT_BENCH_SECTOR),+test=bist_fault,^BENCH FAIL bist_fail 000 with u_bank_u.u_macro faulty)
	$(call bench_fails,$(BIST_FAULT)/selftest,top,soest_tex_fault_tb,$(TOP_MODELS) \
	  $(patsubst rtl/common/march_engine.sv,$(BIST_FAULT)/selftest/march_engine.sv,$(TOP_RTL_SIM)) \
	  $(FAULT_BENCH_TOP),+test=bist_fault,^BENCH FAIL MBIST_STAT 00002 with u_sector0.u_bank_u.u_macro faulty)

.PHONY: snapshot-hold bist-phases bist-phases-selftest scan-flush-sector scan-flush-top scan-flush-selftest xprop-sector xprop-top xprop-selftest bist-fault-rtl bist-fault-sector bist-fault-top bist-fault-selftest
