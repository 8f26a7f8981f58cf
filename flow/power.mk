# power, supply drop and flat timing of the whole chip on its final netlists
POWER := build/power
POWER_INPUTS := $(POWER)/inputs
POWER_STA := sta
$(POWER)/% power-selftest ir-selftest flat-timing-selftest: THREADS := 4

# the top's routed layout once it exists, else its placed one with the wire estimate
POWER_TOP_ROUTED := $(if $(wildcard $(TOP)/final.def),1,0)
POWER_TOP_STAGE := $(if $(filter 1,$(POWER_TOP_ROUTED)),final,3_place)
POWER_TOP_DB := $(if $(filter 1,$(POWER_TOP_ROUTED)),6_final,3_place)
POWER_SOURCES := $(TOP)/$(POWER_TOP_STAGE).v:soest_tex.v $(TOP)/$(POWER_TOP_STAGE).def:soest_tex.def \
  $(TOP)/$(POWER_TOP_DB).odb:soest_tex.odb $(SECTOR)/final.v:sector.v $(SECTOR)/final.def:sector.def \
  $(SECTOR)/6_final.odb:sector.odb $(SECTOR)/final_typ.spef:sector.spef $(SECTOR_VIEWS)/sector.lef:sector.lef \
  $(SECTOR_VIEWS)/sector_typ.lib:sector_typ.lib $(if $(filter 1,$(POWER_TOP_ROUTED)),$(TOP)/final_typ.spef:soest_tex_extracted.spef)
POWER_COPIES := $(addprefix $(POWER_INPUTS)/,$(foreach source,$(POWER_SOURCES),$(lastword $(subst :, ,$(source)))))

# the design's own description: packages, bench files and the core clock
design_field = $(shell python3 -c "import json; design = json.load(open('designs/soest_tex.json')); print($1)")
POWER_PACKAGES := $(filter %_pkg.sv,$(call design_field,' '.join(design['files'])))
POWER_BENCH := $(call design_field,' '.join(design['bench']['files']))
POWER_BENCH_TOP := $(call design_field,design['bench']['top'])
POWER_PERIOD := $(call design_field,design['clocks'][0]['period_ns'])

# kit views at each corner
POWER_MACROS := $(sort $(SECTOR_MACROS) $(TOP_MACROS))
POWER_LIBS_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(POWER_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_LIBS_SLOW := $(CELL_LIB_SLOW) $(foreach macro,$(POWER_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
POWER_LIBS_FAST := $(CELL_LIB_FAST) $(foreach macro,$(POWER_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

POWER_NETLISTS := $(POWER_INPUTS)/sector.v $(POWER_INPUTS)/soest_tex.v
POWER_SECTORS := u_sector0 u_sector1 u_sector2 u_sector3
POWER_SPEF := . $(POWER)/soest_tex.spef $(foreach sector,$(POWER_SECTORS),$(sector) $(POWER)/sector.spef)

# the layouts as this run sees them, copied only when their content changes, so that the other stages can go on
# writing theirs meanwhile
$(POWER_COPIES) $(POWER_INPUTS)/top_routed &: FORCE
	@mkdir -p $(POWER_INPUTS) $(POWER)/logs
	@for pair in $(POWER_SOURCES); do \
	  test -s $${pair%%:*} || { echo "missing $${pair%%:*}"; exit 1; }; \
	  cmp -s $${pair%%:*} $(POWER_INPUTS)/$${pair##*:} || cp $${pair%%:*} $(POWER_INPUTS)/$${pair##*:}; \
	done
	@echo $(POWER_TOP_ROUTED) | cmp -s - $(POWER_INPUTS)/top_routed || echo $(POWER_TOP_ROUTED) > $(POWER_INPUTS)/top_routed
	@echo "power inputs: top $(POWER_TOP_STAGE), sector final"

# parasitics at typical: each routed level's final extraction, the top's wire estimate before it is routed
$(POWER)/sector.spef: $(POWER_INPUTS)/sector.spef
	cp $< $@

$(POWER)/soest_tex.spef: $(POWER_INPUTS)/soest_tex.odb $(POWER_INPUTS)/top_routed \
  $(filter %/soest_tex_extracted.spef,$(POWER_COPIES)) scripts/parasitics.tcl
ifeq ($(POWER_TOP_ROUTED),1)
	cp $(POWER_INPUTS)/soest_tex_extracted.spef $@
else
	PARASITICS_DB=$< PARASITICS_SPEF=$@ PARASITICS_LIBS="$(POWER_LIBS_TYP) $(POWER_INPUTS)/sector_typ.lib" \
	  $(call layout,scripts/parasitics.tcl,$(POWER)/logs/soest_tex_parasitics.log)
endif

# The bench's runs on the flat netlist, every signal dumped, then cut down to a steady window of four trigger
# intervals that starts after the first event has left. The full run is the paced test, because the workload
# test sends its last six events back to back.
POWER_RUNS := full idle quarter
POWER_WINDOW_INTERVALS := 4
power_test = $(if $(filter full,$1),paced,$1)
power_kind = $(if $(filter idle,$1),quiet,events)
power_interval = $$(sed -n 's/^FIGURE event_spacing_cycles //p' $1/sim.log)
power_window = python3 scripts/vcd_window.py --vcd $1 --bench $(POWER_BENCH_TOP) --name soest_tex --kind $2 \
  --interval $(call power_interval,$3) --intervals $4 --out $5/window.vcd --summary $5/window.json $6

$(POWER)/%/window.vcd $(POWER)/%/window.json $(POWER)/%/ports.vcd $(POWER)/%/sim.log: $(POWER_NETLISTS) $(POWER_BENCH) \
  scripts/vcd_window.py
	mkdir -p $(@D) && rm -f $(@D)/dump.vcd
	printf '%s\n' $(TOP_MODELS) $(POWER_NETLISTS) $(POWER_PACKAGES) $(POWER_BENCH) > $(@D)/files.f
	$(call simulate_dump,$(@D)/files.f,$(POWER_BENCH_TOP),$(@D)/sim.log,+test=$(call power_test,$*),$(@D)/dump.vcd) \
	  || { tail -n 30 $(@D)/sim.log; exit 1; }
	grep -q "^BENCH PASS" $(@D)/sim.log || { tail -n 30 $(@D)/sim.log; exit 1; }
	$(call power_window,$(@D)/dump.vcd,$(call power_kind,$*),$(@D),$(POWER_WINDOW_INTERVALS),$(@D),--ports $(@D)/ports.vcd)
	rm $(@D)/dump.vcd

# power of each run at the typical corner, and of every instance
power_report = POWER_LIBS="$(POWER_LIBS_TYP)" POWER_NETLISTS="$(POWER_NETLISTS)" POWER_TOP=soest_tex POWER_SDC=$(TOP_SDC) \
  POWER_PROPAGATED=$(POWER_TOP_ROUTED) POWER_SPEF="$(POWER_SPEF)" POWER_SCOPE=$1 POWER_VCD=$2 POWER_INSTANCES=$3 \
  $(POWER_STA) -no_init -no_splash -threads 4 -exit scripts/power_report.tcl > $4 2>&1

$(POWER)/%/instances.tsv $(POWER)/%/power.log: $(POWER)/%/window.vcd $(POWER)/sector.spef $(POWER)/soest_tex.spef \
  $(POWER_INPUTS)/top_routed scripts/power_report.tcl $(TOP_SDC)
	$(call power_report,soest_tex,$<,$(@D)/instances.tsv,$(@D)/power.log) \
	  || { tail -n 30 $(@D)/power.log; exit 1; }

POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/instances.tsv)
POWER_IDLE_PCT := 15
POWER_QUARTER_PCT := 40
power_figures = python3 scripts/power_figures.py --full $1 --idle $2 --quarter $3 --period $(POWER_PERIOD) \
  --idle-limit $(POWER_IDLE_PCT) --quarter-limit $(POWER_QUARTER_PCT) --least-intervals $(POWER_WINDOW_INTERVALS) \
  --out $4

$(POWER)/figures.ok: $(POWER_REPORTS) scripts/power_figures.py
	rm -f $@
	$(call power_figures,$(POWER)/full,$(POWER)/idle,$(POWER)/quarter,$(POWER)/figures.txt)
	touch $@

# Wrong inputs that the figures must refuse: the full run's activity in place of the idle run's, a report left
# out, activity read at the wrong level of the bench, and a window of two intervals. Wrong windows cut from the
# runs' port copies must fail too: one that starts with the first paced event, one over the run's start, and a
# quiet one before the idle run's event.
POWER_SELFTEST := $(POWER)/selftest/power
power_keep = mkdir -p $2 && cp $(addprefix $1/,$3) $2
power_json = $$(python3 -c "import json; window = json.load(open('$1/window.json')); print($2)")

power-selftest: $(POWER_REPORTS) scripts/power_figures.py scripts/power_report.tcl scripts/vcd_window.py
	rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	$(call power_keep,$(POWER)/full,$(POWER_SELFTEST)/full_as_idle,sim.log window.json power.log instances.tsv)
	! $(call power_figures,$(POWER)/full,$(POWER_SELFTEST)/full_as_idle,$(POWER)/quarter,$(POWER_SELFTEST)/full_as_idle.txt) \
	  > /dev/null
	grep "^FAIL idle: the window holds events" $(POWER_SELFTEST)/full_as_idle.txt
	grep "^FAIL idle / full, cells 100.0% over" $(POWER_SELFTEST)/full_as_idle.txt
	$(call power_keep,$(POWER)/quarter,$(POWER_SELFTEST)/quarter_missing,sim.log window.json power.log)
	! $(call power_figures,$(POWER)/full,$(POWER)/idle,$(POWER_SELFTEST)/quarter_missing,$(POWER_SELFTEST)/missing.txt) \
	  > /dev/null
	grep "^FAIL quarter: missing .*instances.tsv" $(POWER_SELFTEST)/missing.txt
	$(call power_keep,$(POWER)/idle,$(POWER_SELFTEST)/wrong_scope,sim.log window.json)
	$(call power_report,$(POWER_BENCH_TOP)/soest_tex,$(POWER)/idle/window.vcd,$(POWER_SELFTEST)/wrong_scope/instances.tsv, \
	  $(POWER_SELFTEST)/wrong_scope/power.log) || true
	! $(call power_figures,$(POWER)/full,$(POWER_SELFTEST)/wrong_scope,$(POWER)/quarter,$(POWER_SELFTEST)/wrong_scope.txt) \
	  > /dev/null
	grep "^FAIL idle: 0.0% of the pins annotated" $(POWER_SELFTEST)/wrong_scope.txt
	$(call power_keep,$(POWER)/full,$(POWER_SELFTEST)/short,sim.log power.log instances.tsv)
	$(call power_window,$(POWER)/full/ports.vcd,events,$(POWER)/full,2,$(POWER_SELFTEST)/short)
	! $(call power_figures,$(POWER_SELFTEST)/short,$(POWER)/idle,$(POWER)/quarter,$(POWER_SELFTEST)/short.txt) > /dev/null
	grep "^FAIL full: window of [0-9]* cycles, under $(POWER_WINDOW_INTERVALS) trigger intervals" $(POWER_SELFTEST)/short.txt
	mkdir -p $(POWER_SELFTEST)/first_in_flight
	! $(call power_window,$(POWER)/full/ports.vcd,events,$(POWER)/full,$(POWER_WINDOW_INTERVALS),$\
	  $(POWER_SELFTEST)/first_in_flight,--start $(call power_json,$(POWER)/full,window['first_event']['header'])) \
	  > $(POWER_SELFTEST)/first_in_flight/log
	grep "^FAIL the first event of the train, .* has not left by the window's start" $(POWER_SELFTEST)/first_in_flight/log
	mkdir -p $(POWER_SELFTEST)/run_start
	! $(call power_window,$(POWER)/full/ports.vcd,events,$(POWER)/full,$(POWER_WINDOW_INTERVALS),$\
	  $(POWER_SELFTEST)/run_start,--start $(call power_json,$(POWER)/full,window['events'][0]['header'])) \
	  > $(POWER_SELFTEST)/run_start/log
	grep "^FAIL event headers at cycles .* not every [0-9]* cycles through the window" $(POWER_SELFTEST)/run_start/log
	mkdir -p $(POWER_SELFTEST)/quiet_early
	! $(call power_window,$(POWER)/idle/ports.vcd,quiet,$(POWER)/idle,$(POWER_WINDOW_INTERVALS),$\
	  $(POWER_SELFTEST)/quiet_early,--start $(call power_json,$(POWER)/idle,window['events'][0]['header'])) \
	  > $(POWER_SELFTEST)/quiet_early/log
	grep "^FAIL [0-9]* busy cycles in the quiet window" $(POWER_SELFTEST)/quiet_early/log

# static drop at 1.25 times full power (the paced run): the top fed at its taps with each sector as one block current,
# and the hottest sector alone fed over its pins
POWER_IR := $(POWER)/ir
POWER_IR_SCALE := 1.25
ir_run = IR_LEFS="$1" IR_LIBS="$2" IR_DEF=$3 IR_OUT=$4 IR_SCALE=$5 IR_POWER=$(POWER)/full/instances.tsv \
  IR_MAP_LAYERS="Metal1 TopMetal1" IR_MAP_RESOLUTION=$6 IR_MAP_PREFIX=$7 QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/ir_check.tcl > $4/log 2>&1 || { tail -n 30 $4/log; exit 1; }
IR_TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(POWER_INPUTS)/sector.lef
IR_SECTOR_LEFS = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(SECTOR_MACROS))
ir_top = mkdir -p $1 && IR_TAPS=$4 $(call ir_run,$(IR_TOP_LEFS),$(POWER_LIBS_TYP) $(POWER_INPUTS)/sector_typ.lib,$\
  $(POWER_INPUTS)/soest_tex.def,$1,$2,4.0,$3)
ir_sector = mkdir -p $1 && IR_INSTANCES="$(POWER_SECTORS)" $(call ir_run,$(IR_SECTOR_LEFS),$(POWER_LIBS_TYP),$\
  $(POWER_INPUTS)/sector.def,$1,$2,1.5,$3)
# each level's share of the drop at full power is its sign-off limit, and the two add up
ir_drop_pct = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/$1.limits.toml', 'rb'))['limits']['ir_drop_pct'])")
POWER_IR_TOP_PCT := $(call ir_drop_pct,soest_tex)
POWER_IR_SECTOR_PCT := $(call ir_drop_pct,sector)
ir_check = python3 scripts/ir_check.py --top $1 --sector $2 --scale $3 --top-share $(POWER_IR_TOP_PCT) \
  --sector-share $(POWER_IR_SECTOR_PCT) --out $4

$(POWER_IR)/top/log: $(POWER_INPUTS)/soest_tex.def $(POWER_INPUTS)/sector.lef $(POWER)/full/instances.tsv \
  flow/soest_tex/settings.tcl scripts/ir_check.tcl
	$(call ir_top,$(@D),$(POWER_IR_SCALE),$(POWER)/ir_top,flow/soest_tex/settings.tcl)

$(POWER_IR)/sector/log: $(POWER_INPUTS)/sector.def $(POWER)/full/instances.tsv scripts/ir_check.tcl
	$(call ir_sector,$(@D),$(POWER_IR_SCALE),$(POWER)/ir_sector)

$(POWER)/ir.ok: $(POWER_IR)/top/log $(POWER_IR)/sector/log scripts/ir_check.py
	rm -f $@
	$(call ir_check,$(POWER_IR)/top,$(POWER_IR)/sector,$(POWER_IR_SCALE),$(POWER)/ir.txt)
	touch $@

# the top fed at its north-west taps alone must fail
IR_SELFTEST := $(POWER)/selftest/ir

ir-selftest: $(POWER_INPUTS)/soest_tex.def $(POWER)/full/instances.tsv $(POWER_IR)/sector/log scripts/ir_check.py \
  scripts/ir_check.tcl
	rm -rf $(IR_SELFTEST) && mkdir -p $(IR_SELFTEST)
	awk '/^set power_taps_(vdd|vss) \{/ {print; getline; match($$0, /\{[^}]*\}/); print "  " substr($$0, RSTART, RLENGTH); \
	  skip = 1; next} skip && /^\}/ {skip = 0} !skip' flow/soest_tex/settings.tcl > $(IR_SELFTEST)/settings.tcl
	! cmp -s flow/soest_tex/settings.tcl $(IR_SELFTEST)/settings.tcl
	$(call ir_top,$(IR_SELFTEST)/top,$(POWER_IR_SCALE),$(IR_SELFTEST)/map,$(IR_SELFTEST)/settings.tcl)
	! $(call ir_check,$(IR_SELFTEST)/top,$(POWER_IR)/sector,$(POWER_IR_SCALE),$(IR_SELFTEST)/ir.txt) > /dev/null
	grep "^FAIL VDD top .* over" $(IR_SELFTEST)/ir.txt

# flat timing of the top with the four sectors, in each mode at the slow and fast corners, one corner a session
# as in sign-off: with both loaded, the port budgets' reference at the fast corner takes the slow one's arrivals
POWER_TIMING := $(POWER)/timing
POWER_MODES := func shift bist
POWER_TIMING_CORNERS := slow fast
flat_timing = TIMING_MODE=$1 TIMING_CORNERS=$2 TIMING_LIBS_SLOW="$(POWER_LIBS_SLOW)" \
  TIMING_LIBS_FAST="$(POWER_LIBS_FAST)" TIMING_NETLISTS="$(POWER_NETLISTS)" TIMING_TOP=soest_tex TIMING_SDC=$(TOP_SDC) \
  TIMING_PROPAGATED=$(POWER_TOP_ROUTED) TIMING_SPEF="$(POWER_SPEF)" TIMING_SETTINGS=flow/soest_tex/settings.tcl \
  TIMING_OUT=$3 TIMING_REPORTS=$(dir $3) \
  $(call layout,scripts/flat_timing.tcl,$4)
POWER_TIMING_RESULTS := $(foreach mode,$(POWER_MODES),$(foreach corner,$(POWER_TIMING_CORNERS),\
  $(POWER_TIMING)/$(mode)_$(corner).tsv))

$(POWER_TIMING_RESULTS): $(POWER_TIMING)/%.tsv: $(POWER_NETLISTS) $(POWER)/sector.spef $(POWER)/soest_tex.spef \
  $(POWER_INPUTS)/top_routed scripts/flat_timing.tcl $(TOP_SDC) flow/soest_tex/settings.tcl
	mkdir -p $(@D)
	$(call flat_timing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@,$(POWER_TIMING)/$*.log)

$(POWER)/flat_timing.ok: $(POWER_TIMING_RESULTS) scripts/timing_table.py
	rm -f $@
	python3 scripts/timing_table.py --out $(POWER)/flat_timing.txt $(filter %.tsv,$^)
	touch $@

# ten nanoseconds of setup uncertainty, which no path in func mode meets
flat-timing-selftest: $(POWER_NETLISTS) $(POWER)/sector.spef $(POWER)/soest_tex.spef scripts/flat_timing.tcl \
  scripts/timing_table.py
	rm -rf $(POWER)/selftest/timing && mkdir -p $(POWER)/selftest/timing
	TIMING_SETUP_UNCERTAINTY=10.0 $(call flat_timing,func,slow,$(POWER)/selftest/timing/func.tsv,$\
	  $(POWER)/selftest/timing/func.log)
	! python3 scripts/timing_table.py --out $(POWER)/selftest/timing/table.txt $(POWER)/selftest/timing/func.tsv > /dev/null
	grep "^FAIL func slow setup" $(POWER)/selftest/timing/table.txt

# targets
power-figures: $(POWER)/figures.ok
ir-maps: $(POWER)/ir.ok
flat-timing: $(POWER)/flat_timing.ok

clean-power:
	rm -rf $(POWER)

.PHONY: power-figures power-selftest ir-maps ir-selftest flat-timing flat-timing-selftest clean-power
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/window.vcd $(POWER)/$(run)/window.json $(POWER)/$(run)/sim.log \
  $(POWER)/$(run)/ports.vcd $(POWER)/$(run)/power.log)
