CLOCK := build/clock
CLOCK_CORNERS := slow typ fast
CLOCK_TARGETS := flow/clock_targets.tsv
$(CLOCK)/% clock-tree clock-tree-selftest: THREADS := 4

# sign-off's output folders that hold each level's power check
CLOCK_POWER_SECTOR ?= build/signoff/sector
CLOCK_POWER_TOP ?= build/signoff/soest_tex

CLOCK_RESULTS_sector = $(SECTOR)
CLOCK_NAMES_sector := clk
CLOCK_SDC_sector = $(SECTOR_SDC)
CLOCK_LEFS_sector = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(SECTOR_MACROS))
CLOCK_LIBS_sector_slow = $(CELL_LIB_SLOW) $(call macro_libs_slow,$(SECTOR_MACROS))
CLOCK_LIBS_sector_typ = $(CELL_LIB_TYP) $(call macro_libs_typ,$(SECTOR_MACROS))
CLOCK_LIBS_sector_fast = $(CELL_LIB_FAST) $(call macro_libs_fast,$(SECTOR_MACROS))

CLOCK_RESULTS_soest_tex = $(TOP)
CLOCK_NAMES_soest_tex := clk trk_clk jtag_tck
CLOCK_SDC_soest_tex = $(TOP_SDC)
CLOCK_LEFS_soest_tex = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(SECTOR_VIEWS)/sector.lef
CLOCK_LIBS_soest_tex_slow = $(CELL_LIB_SLOW) $(call macro_libs_slow,$(TOP_MACROS)) $(SECTOR_VIEWS)/sector_slow.lib
CLOCK_LIBS_soest_tex_typ = $(CELL_LIB_TYP) $(call macro_libs_typ,$(TOP_MACROS)) $(SECTOR_VIEWS)/sector_typ.lib
CLOCK_LIBS_soest_tex_fast = $(CELL_LIB_FAST) $(call macro_libs_fast,$(TOP_MACROS)) $(SECTOR_VIEWS)/sector_fast.lib

# $(call clock_tree,level,def,spef folder,measurement,log)
clock_tree = CLOCK_NAMES="$(CLOCK_NAMES_$1)" CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_LEFS="$(CLOCK_LEFS_$1)" \
  CLOCK_SDC=$(CLOCK_SDC_$1) CLOCK_DEF=$2 CLOCK_LIBS_SLOW="$(CLOCK_LIBS_$1_slow)" CLOCK_LIBS_TYP="$(CLOCK_LIBS_$1_typ)" \
  CLOCK_LIBS_FAST="$(CLOCK_LIBS_$1_fast)" CLOCK_SPEF_SLOW=$3/final_slow.spef CLOCK_SPEF_TYP=$3/final_typ.spef \
  CLOCK_SPEF_FAST=$3/final_fast.spef CLOCK_OUT=$4 $(call layout,scripts/clock_tree.tcl,$5)

# $(call clock_table,folder of the measurements and the table,sector power,top power,bars)
clock_table = python3 scripts/clock_tree.py --level sector=$1/sector.tsv --level soest_tex=$1/soest_tex.tsv \
  --power sector=$2 --power soest_tex=$3 --targets $4 --out $1/clock_tree.txt --groups $1/clock_groups.txt

# the layouts are read as they stand and never made from here, because another run may be rebuilding them;
# the script refuses an extraction older than its layout, and the table power figures of another layout
$(CLOCK)/sector.tsv $(CLOCK)/soest_tex.tsv: $(CLOCK)/%.tsv: scripts/clock_tree.tcl FORCE
	mkdir -p $(CLOCK)/logs
	$(call clock_tree,$*,$(CLOCK_RESULTS_$*)/final.def,$(CLOCK_RESULTS_$*),$@,$(CLOCK)/logs/$*.log)
	tail -n 1 $(CLOCK)/logs/$*.log

# the table is written here rather than by a rule of its own, because make deletes the target of a failed
# rule and a missed bar must leave the whole table in place
clock-tree: $(CLOCK)/sector.tsv $(CLOCK)/soest_tex.tsv scripts/clock_tree.py $(CLOCK_TARGETS)
	rm -f $(CLOCK)/clock_tree.txt
	$(call clock_table,$(CLOCK),$(CLOCK_POWER_SECTOR),$(CLOCK_POWER_TOP),$(CLOCK_TARGETS)) > /dev/null \
	  || status=$$?; cat $(CLOCK)/clock_tree.txt; exit $${status:-0}

# bad inputs that must fail, each on the sector: the clock port unhooked from the tree, the root buffer left
# without loads, an extraction missing, a measurement with a line that the table does not know, power
# figures of another layout, register skew over its bar, and a bar file that lacks a figure and names another
CLOCK_SELFTEST := $(CLOCK)/selftest

clock-tree-selftest: $(CLOCK)/sector.tsv $(CLOCK)/soest_tex.tsv scripts/clock_tree.py $(CLOCK_TARGETS)
	rm -rf $(CLOCK_SELFTEST) && mkdir -p $(CLOCK_SELFTEST)
	sed -E 's/^( +- clk \( PIN clk \)) \( [^)]* \)/\1/' $(SECTOR)/final.def > $(CLOCK_SELFTEST)/unhooked.def
	! cmp -s $(SECTOR)/final.def $(CLOCK_SELFTEST)/unhooked.def
	touch -r $(SECTOR)/final.def $(CLOCK_SELFTEST)/unhooked.def
	! $(call clock_tree,sector,$(CLOCK_SELFTEST)/unhooked.def,$(SECTOR),$(CLOCK_SELFTEST)/unhooked.tsv,$\
	  $(CLOCK_SELFTEST)/unhooked.log) > /dev/null
	grep "^FAIL sector: port clk drives no cell" $(CLOCK_SELFTEST)/unhooked.log
	sed -E 's/^( +- clknet_0_clk \( clkbuf_0_clk X \)) .*( \+ USE CLOCK)/\1\2/' $(SECTOR)/final.def \
	  > $(CLOCK_SELFTEST)/unloaded.def
	! cmp -s $(SECTOR)/final.def $(CLOCK_SELFTEST)/unloaded.def
	touch -r $(SECTOR)/final.def $(CLOCK_SELFTEST)/unloaded.def
	! $(call clock_tree,sector,$(CLOCK_SELFTEST)/unloaded.def,$(SECTOR),$(CLOCK_SELFTEST)/unloaded.tsv,$\
	  $(CLOCK_SELFTEST)/unloaded.log) > /dev/null
	grep "^FAIL sector: clk reaches no register" $(CLOCK_SELFTEST)/unloaded.log
	mkdir -p $(CLOCK_SELFTEST)/extraction
	cp -p $(SECTOR)/final_slow.spef $(SECTOR)/final_fast.spef $(CLOCK_SELFTEST)/extraction
	! $(call clock_tree,sector,$(SECTOR)/final.def,$(CLOCK_SELFTEST)/extraction,$(CLOCK_SELFTEST)/extraction.tsv,$\
	  $(CLOCK_SELFTEST)/extraction.log) > /dev/null
	grep "^FAIL missing input $(CLOCK_SELFTEST)/extraction/final_typ.spef" $(CLOCK_SELFTEST)/extraction.log
	mkdir -p $(CLOCK_SELFTEST)/unparsed
	cp $(CLOCK)/sector.tsv $(CLOCK_SELFTEST)/unparsed/sector.tsv
	sed 's/^sinks\tclk\ttyp\tregister\t/sinks\tclk\ttyp\tregister /' $(CLOCK)/sector.tsv \
	  > $(CLOCK_SELFTEST)/unparsed/soest_tex.tsv
	! $(call clock_table,$(CLOCK_SELFTEST)/unparsed,$(CLOCK_POWER_SECTOR),$(CLOCK_POWER_SECTOR),$(CLOCK_TARGETS)) \
	  > /dev/null
	grep "^FAIL .*unparsed/soest_tex.tsv:[0-9]*: unparsed line: sinks" $(CLOCK_SELFTEST)/unparsed/clock_tree.txt
	mkdir -p $(CLOCK_SELFTEST)/stale/power $(CLOCK_SELFTEST)/stale/table
	cp $(CLOCK_POWER_SECTOR)/power/instances.tsv $(CLOCK_SELFTEST)/stale/power
	sed -E 's|("$(SECTOR)/final.def": ")[0-9a-f]+|\10000|' $(CLOCK_POWER_SECTOR)/report.json \
	  > $(CLOCK_SELFTEST)/stale/report.json
	! cmp -s $(CLOCK_POWER_SECTOR)/report.json $(CLOCK_SELFTEST)/stale/report.json
	! python3 scripts/clock_tree.py --level sector=$(CLOCK)/sector.tsv --power sector=$(CLOCK_SELFTEST)/stale \
	  --targets $(CLOCK_TARGETS) --out $(CLOCK_SELFTEST)/stale/table/clock_tree.txt \
	  --groups $(CLOCK_SELFTEST)/stale/table/clock_groups.txt > /dev/null
	grep "^FAIL .*the power figures are of another $(SECTOR)/final.def" $(CLOCK_SELFTEST)/stale/table/clock_tree.txt
	mkdir -p $(CLOCK_SELFTEST)/skew
	awk -F '\t' -v OFS='\t' '$$1 == "sinks" && $$3 == "slow" && $$4 == "register" \
	  { $$5 = sprintf("%.3f", $$6 - 0.2); $$7 = sprintf("%.3f", $$6 + 0.2) } 1' $(CLOCK)/sector.tsv \
	  > $(CLOCK_SELFTEST)/skew/sector.tsv
	! cmp -s $(CLOCK)/sector.tsv $(CLOCK_SELFTEST)/skew/sector.tsv
	cp $(CLOCK)/soest_tex.tsv $(CLOCK_SELFTEST)/skew/soest_tex.tsv
	! $(call clock_table,$(CLOCK_SELFTEST)/skew,$(CLOCK_POWER_SECTOR),$(CLOCK_POWER_TOP),$(CLOCK_TARGETS)) > /dev/null
	grep -E "^sector +skew +0.400 ns +[0-9.]+ ns +FAIL" $(CLOCK_SELFTEST)/skew/clock_tree.txt
	grep "^FAIL sector skew: 0.400 ns, bar [0-9.]* ns$$" $(CLOCK_SELFTEST)/skew/clock_tree.txt
	mkdir -p $(CLOCK_SELFTEST)/bars
	sed 's/^skew\tsector\t/jitter\tsector\t/' $(CLOCK_TARGETS) > $(CLOCK_SELFTEST)/bars/clock_targets.tsv
	! cmp -s $(CLOCK_TARGETS) $(CLOCK_SELFTEST)/bars/clock_targets.tsv
	cp $(CLOCK)/sector.tsv $(CLOCK)/soest_tex.tsv $(CLOCK_SELFTEST)/bars
	! $(call clock_table,$(CLOCK_SELFTEST)/bars,$(CLOCK_POWER_SECTOR),$(CLOCK_POWER_TOP),$\
	  $(CLOCK_SELFTEST)/bars/clock_targets.tsv) > /dev/null
	grep "^FAIL sector skew: [0-9.]* ns has no bar in $(CLOCK_SELFTEST)/bars/clock_targets.tsv" \
	  $(CLOCK_SELFTEST)/bars/clock_tree.txt
	grep "^FAIL $(CLOCK_SELFTEST)/bars/clock_targets.tsv:[0-9]*: sector jitter has a bar of .* that the table cannot" \
	  $(CLOCK_SELFTEST)/bars/clock_tree.txt

# one row of the partition's clock tree trials, built on its placement and judged right after the tree; a setting
# left empty is the flow's own, and the placement is read as it stands, never made from here
CLOCK_TRIAL := build/clock-trial
CLOCK_TRIAL_NAME ?= flow
CLOCK_TRIAL_PLACEMENT ?= $(SECTOR)/3_place.odb
CLOCK_TRIAL_BUFFERS ?=
CLOCK_TRIAL_ROOT ?=
CLOCK_TRIAL_LEAF ?=
CLOCK_TRIAL_CLUSTER ?=
CLOCK_TRIAL_DISTANCE ?=
CLOCK_TRIAL_SLEW ?=
clock-trial-sector clock-trial-selftest: THREADS := 4

# $(call clock_trial,placed database,figures,log)
clock_trial = DESIGN=sector SDC=$(SECTOR_SDC) MACRO_LEFS="$(call macro_lefs,$(SECTOR_MACROS))" \
  LIBS_SLOW="$(CLOCK_LIBS_sector_slow)" LIBS_TYP="$(CLOCK_LIBS_sector_typ)" CLOCK_TRIAL_DB=$1 CLOCK_TRIAL_OUT=$2 \
  CLOCK_TRIAL_BUFFERS="$(CLOCK_TRIAL_BUFFERS)" CLOCK_TRIAL_ROOT=$(CLOCK_TRIAL_ROOT) CLOCK_TRIAL_LEAF=$(CLOCK_TRIAL_LEAF) \
  CLOCK_TRIAL_CLUSTER=$(CLOCK_TRIAL_CLUSTER) CLOCK_TRIAL_DISTANCE=$(CLOCK_TRIAL_DISTANCE) \
  CLOCK_TRIAL_SLEW=$(CLOCK_TRIAL_SLEW) $(call layout,scripts/clock_trial.tcl,$3)

clock-trial-sector: scripts/clock_trial.tcl tools/layout.tcl flow/sector/settings.tcl
	mkdir -p $(CLOCK_TRIAL)/logs
	rm -f $(CLOCK_TRIAL)/$(CLOCK_TRIAL_NAME).txt
	$(call clock_trial,$(CLOCK_TRIAL_PLACEMENT),$(CLOCK_TRIAL)/$(CLOCK_TRIAL_NAME).txt,$\
	  $(CLOCK_TRIAL)/logs/$(CLOCK_TRIAL_NAME).log)
	cat $(CLOCK_TRIAL)/$(CLOCK_TRIAL_NAME).txt

# the floorplan's database, whose cells have no place yet, must be refused
clock-trial-selftest: scripts/clock_trial.tcl
	rm -rf $(CLOCK_TRIAL)/selftest && mkdir -p $(CLOCK_TRIAL)/selftest
	! $(call clock_trial,$(SECTOR)/2_pdn.odb,$(CLOCK_TRIAL)/selftest/unplaced.txt,$(CLOCK_TRIAL)/selftest/unplaced.log) \
	  > /dev/null
	grep "^FAIL $(SECTOR)/2_pdn.odb: [0-9]* cells are not placed" $(CLOCK_TRIAL)/selftest/unplaced.log
	test ! -e $(CLOCK_TRIAL)/selftest/unplaced.txt

.PHONY: clock-tree clock-tree-selftest clock-trial-sector clock-trial-selftest
