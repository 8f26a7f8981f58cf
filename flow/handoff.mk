# views of both levels for the chip's integration, made from the final layouts
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_SECTORS := $(addprefix u_sector,0 1 2 3)

# kit views at each corner, and each level's: the sector alone, the top with the sector's views, both flat
HANDOFF_CELL_LIB_slow := $(CELL_LIB_SLOW)
HANDOFF_CELL_LIB_typ := $(CELL_LIB_TYP)
HANDOFF_CELL_LIB_fast := $(CELL_LIB_FAST)
handoff_libs = $(HANDOFF_CELL_LIB_$1) $(call macro_libs_$1,$2)
HANDOFF_MACROS_sector := $(SECTOR_MACROS)
HANDOFF_MACROS_soest_tex := $(TOP_MACROS)
HANDOFF_MACROS_flat := $(sort $(SECTOR_MACROS) $(TOP_MACROS))
handoff_level_libs = $(call handoff_libs,$2,$(HANDOFF_MACROS_$1)) \
  $(if $(filter soest_tex,$1),$(SECTOR_VIEWS)/sector_$2.lib)
handoff_all_libs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_level_libs,$1,$(corner)))

# the specification's layers of each level
handoff_routing = $(shell python3 -c \
  "import tomllib; print(tomllib.load(open('signoff/$1.limits.toml', 'rb'))['routing']['$2'])")

# copies of the final layouts, netlists and sector views
HANDOFF_COPIES := gds/soest_tex.gds:$(TOP)/final.gds gds/sector.gds:$(SECTOR)/final.gds \
  netlist/soest_tex.v:$(TOP)/final.v netlist/sector.v:$(SECTOR)/final.v lef/sector.lef:$(SECTOR_VIEWS)/sector.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/sector_$(corner).lib:$(SECTOR_VIEWS)/sector_$(corner).lib)
handoff_names = $(foreach pair,$1,$(firstword $(subst :, ,$(pair))))
handoff_targets = $(addprefix $(HANDOFF)/,$(call handoff_names,$1))
handoff_sources = $(foreach pair,$1,$(lastword $(subst :, ,$(pair))))
handoff_copy = for pair in $1; do \
  mkdir -p $(HANDOFF)/$$(dirname $${pair%%:*}) && cp $${pair\#\#*:} $(HANDOFF)/$${pair%%:*}; done

$(HANDOFF_STAMPS)/copies: $(call handoff_sources,$(HANDOFF_COPIES)) FORCE
	$(stamp)

$(call handoff_targets,$(HANDOFF_COPIES)) &: $(HANDOFF_STAMPS)/copies
	$(call handoff_copy,$(HANDOFF_COPIES))

# power figures and drop maps of the power flow, which writes them beside its .ok files; the maps are those of
# Metal1, where the cells see the drop
HANDOFF_POWER := power/figures.txt:$(POWER)/figures.txt \
  power/ir_vdd_soest_tex.png:$(POWER)/ir_top_VDD_Metal1.png power/ir_vss_soest_tex.png:$(POWER)/ir_top_VSS_Metal1.png \
  power/ir_vdd_sector.png:$(POWER)/ir_sector_VDD_Metal1.png power/ir_vss_sector.png:$(POWER)/ir_sector_VSS_Metal1.png

$(POWER)/figures.txt: $(POWER)/figures.ok ;
$(filter %.png,$(call handoff_sources,$(HANDOFF_POWER))): $(POWER)/ir.ok ;

$(HANDOFF_STAMPS)/power: $(call handoff_sources,$(HANDOFF_POWER)) FORCE
	$(stamp)

$(call handoff_targets,$(HANDOFF_POWER)) &: $(HANDOFF_STAMPS)/power
	$(call handoff_copy,$(HANDOFF_POWER))

# parasitics of each level, as its final extraction gives them at each corner
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$1_$(corner).spef)
HANDOFF_SPEF := $(foreach level,sector:$(SECTOR) soest_tex:$(TOP),$(foreach corner,$(HANDOFF_CORNERS),\
  spef/$(firstword $(subst :, ,$(level)))_$(corner).spef:$(lastword $(subst :, ,$(level)))/final_$(corner).spef))

$(HANDOFF_STAMPS)/parasitics: $(call handoff_sources,$(HANDOFF_SPEF)) FORCE
	$(stamp)

$(call handoff_targets,$(HANDOFF_SPEF)) &: $(HANDOFF_STAMPS)/parasitics
	$(call handoff_copy,$(HANDOFF_SPEF))

HANDOFF_DB_soest_tex := $(TOP)/6_final.odb

# the top's abstract, with the keep-out clear of obstructions and the supply pins open on their layer
$(HANDOFF_STAMPS)/abstract: $(HANDOFF_DB_soest_tex) scripts/handoff_abstract.tcl signoff/soest_tex.limits.toml FORCE
	$(stamp)

$(HANDOFF)/lef/soest_tex.lef: $(HANDOFF_STAMPS)/abstract
	mkdir -p $(@D) $(HANDOFF_LOGS)
	ABSTRACT_DESIGN=soest_tex ABSTRACT_DB=$(HANDOFF_DB_soest_tex) ABSTRACT_LEF=$@ \
	  ABSTRACT_SUPPLY_LAYER=$(call handoff_routing,soest_tex,top_supply_layer) \
	  $(call layout,scripts/handoff_abstract.tcl,$(HANDOFF_LOGS)/abstract.log)
	grep -h "^abstract:" $(HANDOFF_LOGS)/abstract.log

# the top's timing models, each corner in a session of its own, on its extracted wires and with the sector's
# views of that corner; the driving cells are left out, because the model would count them into every arc. The
# resets, whose only check is a delay bound, keep no arc (scripts/handoff_models.py unclock).
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/soest_tex_$(corner).lib)
handoff_model = SIGNOFF_MODE=func MODEL_DESIGN=soest_tex MODEL_CORNER=$1 \
  MODEL_LIBS="$(call handoff_level_libs,soest_tex,$1)" MODEL_DB=$(HANDOFF_DB_soest_tex) \
  MODEL_SPEF=$(HANDOFF)/spef/soest_tex_$1.spef MODEL_SDC=$(HANDOFF_WORK)/soest_tex_model.sdc \
  MODEL_LIB=$(HANDOFF_WORK)/soest_tex_$1_written.lib \
  $(call layout,scripts/handoff_model.tcl,$(HANDOFF_LOGS)/model_$1.log); \
  python3 scripts/handoff_models.py unclock $(HANDOFF_WORK)/soest_tex_$1_written.lib \
  --sdc $(HANDOFF)/sdc/soest_tex_func.sdc --out $(HANDOFF)/lib/soest_tex_$1.lib

$(HANDOFF_STAMPS)/models: $(HANDOFF_DB_soest_tex) $(call handoff_spef,soest_tex) $(call handoff_all_libs,soest_tex) \
  $(TOP_SDC) $(HANDOFF)/sdc/soest_tex_func.sdc scripts/handoff_model.tcl scripts/handoff_models.py FORCE
	$(stamp)

$(HANDOFF_MODELS) &: $(HANDOFF_STAMPS)/models
	mkdir -p $(HANDOFF)/lib $(HANDOFF_LOGS)
	grep -v '^\s*set_driving_cell' $(TOP_SDC) > $(HANDOFF_WORK)/soest_tex_model.sdc
	$(call handoff_model,slow)
	$(call handoff_model,typ)
	$(call handoff_model,fast)

# timing of the sector alone, the top alone and both levels flat, in each mode at all three corners; each
# level's constraints are written as one file a mode, which must then read back without a warning, leave no
# endpoint unconstrained but those listed with their reasons, and give the same slacks on its own
HANDOFF_TIMING := $(HANDOFF_WORK)/timing
HANDOFF_WRITTEN_TIMING := $(HANDOFF_WORK)/written
HANDOFF_NETLISTS_sector := $(SECTOR)/final.v
HANDOFF_NETLISTS_soest_tex := $(TOP)/final.v
HANDOFF_NETLISTS_flat := $(SECTOR)/final.v $(TOP)/final.v
HANDOFF_TOP_sector := sector
HANDOFF_TOP_soest_tex := soest_tex
HANDOFF_TOP_flat := soest_tex
handoff_level_spef = $(if $(filter flat,$1),. $(HANDOFF)/spef/soest_tex_$2.spef \
  $(foreach sector,$(HANDOFF_SECTORS),$(sector) $(HANDOFF)/spef/sector_$2.spef),. $(HANDOFF)/spef/$1_$2.spef)
handoff_reports = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/timing/$1_$2_$(corner).rpt)
handoff_stamps = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STAMPS)/timing_$1_$(mode))
handoff_outputs = TIMING_REPORTS=$(HANDOFF)/timing $(if $2,TIMING_WRITE_SDC=$(HANDOFF)/sdc/$1_$2.sdc)

# Each level alone is timed by the open timer that sign-off runs, and both levels flat by the layout program.
# Their timers read an output's budget against its reference pin differently: the layout program takes the pin's
# late clock arrival for hold, less the common path's pessimism, and sign-off's timer its early arrival. With
# the trees of release 1.1 the top's fast-corner hold then read 0.087 ns at strip0_v_ready in the layout
# program, and 0.122 ns at its worst endpoint in sign-off (0.199 ns at strip0_v_ready), so the hand-off could
# not reproduce sign-off's slacks. The open timer links a netlist only once it has read the LEF views.
HANDOFF_TIMER_sector := timer
HANDOFF_TIMER_soest_tex := timer
HANDOFF_TIMER_flat := layout
HANDOFF_LEFS_sector := $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(SECTOR_MACROS))
HANDOFF_LEFS_soest_tex := $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(SECTOR_VIEWS)/sector.lef
HANDOFF_LEFS_flat :=

# $(call handoff_timing,level,mode,flow or written,constraints,results,more settings[,corners])
handoff_timing = TIMING_LEVEL=$1 TIMING_MODE=$2 TIMING_CORNERS="$(or $7,$(HANDOFF_CORNERS))" \
  TIMING_LEFS="$(HANDOFF_LEFS_$1)" \
  TIMING_LIBS_SLOW="$(call handoff_level_libs,$1,slow)" TIMING_LIBS_TYP="$(call handoff_level_libs,$1,typ)" \
  TIMING_LIBS_FAST="$(call handoff_level_libs,$1,fast)" TIMING_SPEF_SLOW="$(call handoff_level_spef,$1,slow)" \
  TIMING_SPEF_TYP="$(call handoff_level_spef,$1,typ)" TIMING_SPEF_FAST="$(call handoff_level_spef,$1,fast)" \
  TIMING_NETLISTS="$(HANDOFF_NETLISTS_$1)" TIMING_TOP=$(HANDOFF_TOP_$1) TIMING_SOURCE=$3 TIMING_SDC=$4 \
  TIMING_OUT=$5 $6 $(call $(HANDOFF_TIMER_$1),scripts/handoff_timing.tcl,$(basename $5).log)

# Each level is timed one corner a session, as sign-off times it: with the new clock trees, the top level's
# fast-corner hold read 40 ps low with all three corners loaded. The constraints are written in each session
# and read back in a session of the same corner.
# $(call handoff_level_corner,level,mode,corner,constraints)
handoff_level_corner = $(call handoff_timing,$1,$2,flow,$4,$(HANDOFF_TIMING)/$1_$2_$3.tsv,$\
  $(call handoff_outputs,$1,$2),$3) && $(call handoff_timing,$1,$2,written,$(HANDOFF)/sdc/$1_$2.sdc,$\
  $(HANDOFF_WRITTEN_TIMING)/$1_$2_$3.tsv,,$3)
handoff_level_join = cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)/$1_$2_$(corner).tsv) \
  > $(HANDOFF_TIMING)/$1_$2.tsv && cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WRITTEN_TIMING)/$1_$2_$(corner).tsv) \
  > $(HANDOFF_WRITTEN_TIMING)/$1_$2.tsv && sort -u $(foreach corner,$(HANDOFF_CORNERS),$\
  $(HANDOFF_WRITTEN_TIMING)/$1_$2_$(corner).unconstrained) > $(HANDOFF_WRITTEN_TIMING)/$1_$2.unconstrained

$(call handoff_stamps,sector): $(HANDOFF_STAMPS)/timing_sector_%: $(HANDOFF_NETLISTS_sector) \
  $(call handoff_spef,sector) $(call handoff_all_libs,sector) $(HANDOFF_LEFS_sector) $(SECTOR_SDC) \
  scripts/handoff_timing.tcl FORCE
	$(stamp)

$(HANDOFF_TIMING)/sector_%.tsv $(HANDOFF_WRITTEN_TIMING)/sector_%.tsv $(HANDOFF_WRITTEN_TIMING)/sector_%.unconstrained \
  $(HANDOFF)/sdc/sector_%.sdc $(call handoff_reports,sector,%) &: $(HANDOFF_STAMPS)/timing_sector_%
	mkdir -p $(HANDOFF_TIMING) $(HANDOFF_WRITTEN_TIMING) $(HANDOFF)/timing $(HANDOFF)/sdc
	$(call handoff_level_corner,sector,$*,slow,$(SECTOR_SDC))
	$(call handoff_level_corner,sector,$*,typ,$(SECTOR_SDC))
	$(call handoff_level_corner,sector,$*,fast,$(SECTOR_SDC))
	$(call handoff_level_join,sector,$*)

$(call handoff_stamps,soest_tex): $(HANDOFF_STAMPS)/timing_soest_tex_%: $(HANDOFF_NETLISTS_soest_tex) \
  $(call handoff_spef,soest_tex) $(call handoff_all_libs,soest_tex) $(HANDOFF_LEFS_soest_tex) $(TOP_SDC) \
  scripts/handoff_timing.tcl FORCE
	$(stamp)

$(HANDOFF_TIMING)/soest_tex_%.tsv $(HANDOFF_WRITTEN_TIMING)/soest_tex_%.tsv \
  $(HANDOFF_WRITTEN_TIMING)/soest_tex_%.unconstrained $(HANDOFF)/sdc/soest_tex_%.sdc \
  $(call handoff_reports,soest_tex,%) &: $(HANDOFF_STAMPS)/timing_soest_tex_%
	mkdir -p $(HANDOFF_TIMING) $(HANDOFF_WRITTEN_TIMING) $(HANDOFF)/timing $(HANDOFF)/sdc
	$(call handoff_level_corner,soest_tex,$*,slow,$(TOP_SDC))
	$(call handoff_level_corner,soest_tex,$*,typ,$(TOP_SDC))
	$(call handoff_level_corner,soest_tex,$*,fast,$(TOP_SDC))
	$(call handoff_level_join,soest_tex,$*)

$(call handoff_stamps,flat): $(HANDOFF_STAMPS)/timing_flat_%: $(HANDOFF_NETLISTS_flat) $(call handoff_spef,soest_tex) \
  $(call handoff_spef,sector) $(call handoff_all_libs,flat) $(TOP_SDC) scripts/handoff_timing.tcl FORCE
	$(stamp)

# Flat timing runs one corner a session, as sign-off and the flat check do. With several corners loaded, the
# port budgets count from the register nearest the mean clock arrival at all of them, which need not be the one
# that a single corner takes.
handoff_flat_results = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)/flat_$1_$(corner).tsv)
handoff_flat_corner = $(call handoff_timing,flat,$1,flow,$(TOP_SDC),$(HANDOFF_TIMING)/flat_$1_$2.tsv,$\
  $(call handoff_outputs,flat),$2)

$(HANDOFF_TIMING)/flat_%.tsv $(call handoff_flat_results,%) $(call handoff_reports,flat,%) &: \
  $(HANDOFF_STAMPS)/timing_flat_%
	mkdir -p $(HANDOFF_TIMING) $(HANDOFF)/timing
	$(call handoff_flat_corner,$*,slow)
	$(call handoff_flat_corner,$*,typ)
	$(call handoff_flat_corner,$*,fast)
	cat $(call handoff_flat_results,$*) > $(HANDOFF_TIMING)/flat_$*.tsv

HANDOFF_LEVELS_TIMED := sector soest_tex flat
HANDOFF_RESULTS := $(foreach level,$(HANDOFF_LEVELS_TIMED),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_TIMING)/$(level)_$(mode).tsv))
HANDOFF_WRITTEN := $(foreach level,sector soest_tex,$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_WRITTEN_TIMING)/$(level)_$(mode).tsv))

HANDOFF_UNCONSTRAINED := flow/handoff_unconstrained.txt

$(HANDOFF_STAMPS)/summary: $(HANDOFF_RESULTS) $(HANDOFF_WRITTEN) $(HANDOFF_WRITTEN:.tsv=.unconstrained) \
  $(HANDOFF_UNCONSTRAINED) scripts/handoff_summary.py FORCE
	$(stamp)

$(HANDOFF)/timing/summary.csv: $(HANDOFF_STAMPS)/summary
	python3 scripts/handoff_summary.py --out $@ --levels $(HANDOFF_LEVELS_TIMED) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --results $(HANDOFF_RESULTS) --written $(HANDOFF_WRITTEN) \
	  --reports $(HANDOFF)/timing --unconstrained $(HANDOFF_UNCONSTRAINED)

# each level's models against the block that they stand for, port by port on the same extraction: the sector
# under the constraints that its views were made with, the top under its written func file, which the model's
# wrapper reads without the lines that name objects inside the block
HANDOFF_MODEL_CHECKS := $(HANDOFF_WORK)/models
HANDOFF_MODEL_SDC_sector := $(HANDOFF_WORK)/sector_model.sdc
HANDOFF_MODEL_SDC_soest_tex := $(HANDOFF)/sdc/soest_tex_func.sdc
HANDOFF_MODEL_CHECKED := $(HANDOFF_WORK)/models_sector.ok $(HANDOFF_WORK)/models_soest_tex.ok

# $(call handoff_ports,level,corner,block or model,model,table,parasitics)
handoff_ports = MODELS_SIDE=$3 MODELS_CORNER=$2 MODELS_WORK=$(basename $5) \
  MODELS_LIBS="$(if $(filter model,$3),$4,$(call handoff_level_libs,$1,$2))" MODELS_CELL=$(HANDOFF_TOP_$1) \
  MODELS_NETLISTS="$(HANDOFF_NETLISTS_$1)" MODELS_TOP=$(HANDOFF_TOP_$1) MODELS_SPEF=$6 MODELS_SDC=$(HANDOFF_MODEL_SDC_$1) \
  MODELS_OUT=$5 $(call layout,scripts/handoff_models.tcl,$(basename $5).log)

# $(call handoff_compare,level,corner,block table,model table,result[,constraints that bound inputs])
handoff_compare = python3 scripts/handoff_models.py compare --level $1 --corner $2 --block $3 --model $4 \
  $(if $6,--sdc $6) > $5 || \
  { cat $5; exit 1; }; tail -n 1 $5

handoff_model_check = \
  $(call handoff_ports,$1,$2,block,,$(HANDOFF_MODEL_CHECKS)/$1_$2_block.tsv,$(HANDOFF)/spef/$1_$2.spef); \
  $(call handoff_ports,$1,$2,model,$(HANDOFF)/lib/$1_$2.lib,$(HANDOFF_MODEL_CHECKS)/$1_$2_model.tsv); \
  $(call handoff_compare,$1,$2,$(HANDOFF_MODEL_CHECKS)/$1_$2_block.tsv,$(HANDOFF_MODEL_CHECKS)/$1_$2_model.tsv,$\
  $(HANDOFF_MODEL_CHECKS)/$1_$2.txt,$(HANDOFF)/sdc/$1_func.sdc)

$(HANDOFF_MODEL_SDC_sector): $(SECTOR_SDC)
	mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

$(HANDOFF_STAMPS)/model_check_sector: $(HANDOFF_NETLISTS_sector) $(call handoff_spef,sector) \
  $(call handoff_all_libs,sector) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/sector_$(corner).lib) \
  $(HANDOFF_MODEL_SDC_sector) $(HANDOFF)/sdc/sector_func.sdc scripts/handoff_models.tcl scripts/handoff_models.py FORCE
	$(stamp)

$(HANDOFF_STAMPS)/model_check_soest_tex: $(HANDOFF_NETLISTS_soest_tex) $(call handoff_spef,soest_tex) \
  $(call handoff_all_libs,soest_tex) $(HANDOFF_MODELS) $(HANDOFF_MODEL_SDC_soest_tex) scripts/handoff_models.tcl \
  scripts/handoff_models.py FORCE
	$(stamp)

# every corner is checked before a miss fails the target
$(HANDOFF_MODEL_CHECKED): $(HANDOFF_WORK)/models_%.ok: $(HANDOFF_STAMPS)/model_check_%
	rm -f $@ $(HANDOFF_MODEL_CHECKS)/$*.missed && mkdir -p $(HANDOFF_MODEL_CHECKS)
	( $(call handoff_model_check,$*,slow) ) || echo slow >> $(HANDOFF_MODEL_CHECKS)/$*.missed
	( $(call handoff_model_check,$*,typ) ) || echo typ >> $(HANDOFF_MODEL_CHECKS)/$*.missed
	( $(call handoff_model_check,$*,fast) ) || echo fast >> $(HANDOFF_MODEL_CHECKS)/$*.missed
	test ! -e $(HANDOFF_MODEL_CHECKS)/$*.missed || \
	  { echo "FAIL $* models at $$(paste -sd ' ' $(HANDOFF_MODEL_CHECKS)/$*.missed)"; exit 1; }
	touch $@

# each level's timing reports against sign-off's slack items of its last whole run, mode by mode and corner by
# corner: within 10 ps, on sign-off's worst endpoints
HANDOFF_AGREEMENT := $(HANDOFF_WORK)/checks/agreement.ok
handoff_agreement = python3 scripts/signoff_agreement.py --level $1 --signoff build/signoff/$1/report.json \
  --reports $2 > $3 || { cat $3; exit 1; }; tail -n 1 $3

$(HANDOFF_AGREEMENT): $(foreach level,sector soest_tex,$(foreach mode,$(HANDOFF_MODES),\
  $(call handoff_reports,$(level),$(mode)))) scripts/signoff_agreement.py FORCE
	rm -f $@ && mkdir -p $(@D)
	$(call handoff_agreement,sector,$(HANDOFF)/timing,$(@D)/agreement_sector.txt)
	$(call handoff_agreement,soest_tex,$(HANDOFF)/timing,$(@D)/agreement_soest_tex.txt)
	touch $@

# Flat worst slacks against the flat check's (make flat-timing) in each mode at the corners that it times. Its
# tables are made here when they are out of date, as the power figures are, and their digests join the stamps
# that the end of the run checks, so that a rewrite by another run fails the hand-off.
HANDOFF_FLAT_AGREEMENT := $(HANDOFF_WORK)/checks/flat_agreement.ok
HANDOFF_FLAT_LIMIT_PS := 2
handoff_flat_agreement = python3 scripts/flat_agreement.py --handoff $(HANDOFF)/timing/summary.csv --check $1 \
  --modes $(HANDOFF_MODES) --corners $(POWER_TIMING_CORNERS) --limit-ps $(HANDOFF_FLAT_LIMIT_PS) > $2 || \
  { cat $2; exit 1; }; tail -n 1 $2

$(HANDOFF_STAMPS)/flat_agreement: $(HANDOFF)/timing/summary.csv $(POWER_TIMING_RESULTS) scripts/flat_agreement.py FORCE
	$(stamp)

$(HANDOFF_FLAT_AGREEMENT): $(HANDOFF_STAMPS)/flat_agreement
	rm -f $@ && mkdir -p $(@D)
	$(call handoff_flat_agreement,$(POWER_TIMING_RESULTS),$(@D)/flat_agreement.txt)
	touch $@

# scan chains of both final netlists, the sectors' traced through the sector netlist
HANDOFF_SCAN_LIBERTY := $(addprefix --liberty ,$(call handoff_libs,slow,$(HANDOFF_MACROS_flat)))

$(HANDOFF_STAMPS)/scan: $(HANDOFF_NETLISTS_flat) scripts/scan_chains.py scripts/handoff_scan.py FORCE
	$(stamp)

$(HANDOFF)/scan/sector_chains.csv $(HANDOFF)/scan/soest_tex_chains.csv &: $(HANDOFF_STAMPS)/scan
	mkdir -p $(HANDOFF)/scan
	python3 scripts/handoff_scan.py --top sector $(HANDOFF_SCAN_LIBERTY) --out $(HANDOFF)/scan/sector_chains.csv \
	  $(SECTOR)/final.v
	python3 scripts/handoff_scan.py --top soest_tex $(HANDOFF_SCAN_LIBERTY) --out $(HANDOFF)/scan/soest_tex_chains.csv \
	  $(TOP)/final.v $(SECTOR)/final.v

# spare maps, for the metal changes to come
$(HANDOFF_STAMPS)/spares: $(SECTOR)/spares.tsv $(TOP)/spares.tsv FORCE
	$(stamp)

$(HANDOFF)/spares/sector_spares.tsv $(HANDOFF)/spares/soest_tex_spares.tsv &: $(HANDOFF_STAMPS)/spares
	mkdir -p $(HANDOFF)/spares
	cp $(SECTOR)/spares.tsv $(HANDOFF)/spares/sector_spares.tsv
	cp $(TOP)/spares.tsv $(HANDOFF)/spares/soest_tex_spares.tsv

# every view, as the chip's integration names them
HANDOFF_VIEWS := $(foreach level,soest_tex sector,gds/$(level).gds lef/$(level).lef netlist/$(level).v \
  scan/$(level)_chains.csv spares/$(level)_spares.tsv $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib spef/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc)) \
  $(foreach level,$(HANDOFF_LEVELS_TIMED),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  timing/$(level)_$(mode)_$(corner).rpt))) timing/summary.csv $(call handoff_names,$(HANDOFF_POWER))

# abstracts against their layouts, models ordered by corner, and the merged layouts
handoff_check = python3 scripts/handoff_check.py $2 > $(HANDOFF_WORK)/checks/$1.txt || \
  { cat $(HANDOFF_WORK)/checks/$1.txt; exit 1; }; tail -n 1 $(HANDOFF_WORK)/checks/$1.txt
handoff_check_lef = $(call handoff_check,lef_$1,lef $(HANDOFF)/lef/$1.lef --def $2 --tech-lef $(TECH_LEF) \
  --design $1 --top-layer $(call handoff_routing,$1,top_layer) \
  --supply-layer $(call handoff_routing,$1,top_supply_layer) $3)
handoff_check_lib = $(call handoff_check,lib_$1,liberty $(foreach corner,$(HANDOFF_CORNERS),\
  --$(corner) $(HANDOFF)/lib/$1_$(corner).lib))
handoff_check_gds = $(call handoff_check,gds_$1,gds $(HANDOFF)/gds/$1.gds --design $1 --cells $2)

$(HANDOFF_STAMPS)/checks: $(addprefix $(HANDOFF)/,$(filter lef/% lib/% gds/% spares/%,$(HANDOFF_VIEWS))) $(TOP)/final.def \
  $(SECTOR)/final.def $(TECH_LEF) signoff/soest_tex.limits.toml signoff/sector.limits.toml scripts/handoff_check.py scripts/check_spares.py \
  FORCE
	$(stamp)

$(HANDOFF_WORK)/checks.ok: $(HANDOFF_STAMPS)/checks
	rm -f $@ && mkdir -p $(HANDOFF_WORK)/checks
	$(call handoff_check_lef,soest_tex,$(TOP)/final.def,--keepout)
	$(call handoff_check_lef,sector,$(SECTOR)/final.def)
	$(call handoff_check_lib,soest_tex)
	$(call handoff_check_lib,sector)
	$(call handoff_check_gds,soest_tex,sector $(TOP_MACROS))
	$(call handoff_check_gds,sector,$(SECTOR_MACROS))
	$(call check_spares,sector,$(SECTOR)/final.def,$(HANDOFF)/spares/sector_spares.tsv) \
	  > $(HANDOFF_WORK)/checks/spares_sector.txt || { cat $(HANDOFF_WORK)/checks/spares_sector.txt; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/checks/spares_sector.txt
	$(call check_spares,soest_tex,$(TOP)/final.def,$(HANDOFF)/spares/soest_tex_spares.tsv) \
	  > $(HANDOFF_WORK)/checks/spares_soest_tex.txt || { cat $(HANDOFF_WORK)/checks/spares_soest_tex.txt; exit 1; }
	tail -n 1 $(HANDOFF_WORK)/checks/spares_soest_tex.txt
	touch $@

# the manifest: every view with its size and the commit that built its present content
$(HANDOFF_STAMPS)/manifest: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) scripts/handoff_manifest.py FORCE
	$(stamp)

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_STAMPS)/manifest
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@ --history $(HANDOFF_WORK)/history.tsv $(HANDOFF_VIEWS)

# Other runs may rewrite the layouts while this one reads them, so every input is checked at the end against the
# digest that its step took.
handoff_unchanged = for stamp in $1/*; do sed '$$d' $$stamp | sha256sum --check --quiet --strict || \
  { echo "FAIL $$stamp: an input changed while the views were made"; exit 1; }; done

handoff: $(HANDOFF)/MANIFEST.tsv $(HANDOFF_WORK)/checks.ok $(HANDOFF_MODEL_CHECKED) $(HANDOFF_AGREEMENT) \
  $(HANDOFF_FLAT_AGREEMENT)
	python3 scripts/handoff_check.py manifest $< --root $(HANDOFF) $(HANDOFF_VIEWS)
	$(call handoff_unchanged,$(HANDOFF_STAMPS))
	@echo "inputs unchanged since each step"

# wrong inputs that the checks must refuse: the slow model as the fast one, an obstruction over the keep-out,
# a view missing and another emptied in a linked copy of the views, an input changed after its step, and a copy
# of the flat check's tables with one hold slack moved by 5 ps and then with a table missing
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_SELFTEST_FLAT := $(addprefix $(HANDOFF_SELFTEST)/flat/,$(notdir $(POWER_TIMING_RESULTS)))

handoff-selftest: $(HANDOFF)/MANIFEST.tsv $(HANDOFF_WORK)/checks.ok $(HANDOFF_MODEL_CHECKED) $(HANDOFF_AGREEMENT) \
  $(HANDOFF_FLAT_AGREEMENT)
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	! python3 scripts/handoff_check.py liberty --slow $(HANDOFF)/lib/soest_tex_slow.lib \
	  --typ $(HANDOFF)/lib/soest_tex_typ.lib --fast $(HANDOFF)/lib/soest_tex_slow.lib > $(HANDOFF_SELFTEST)/liberty.txt
	grep -m 1 "^FAIL .* not faster at each faster corner" $(HANDOFF_SELFTEST)/liberty.txt
	size=$$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(HANDOFF)/lef/soest_tex.lef) && test -n "$$size" && \
	  sed "/^  OBS$$/a\    LAYER Metal3 ;\n     RECT  0 0 $$size ;" $(HANDOFF)/lef/soest_tex.lef \
	  > $(HANDOFF_SELFTEST)/blocked.lef
	! cmp -s $(HANDOFF)/lef/soest_tex.lef $(HANDOFF_SELFTEST)/blocked.lef
	! python3 scripts/handoff_check.py lef $(HANDOFF_SELFTEST)/blocked.lef --def $(TOP)/final.def --tech-lef $(TECH_LEF) \
	  --design soest_tex --top-layer $(call handoff_routing,soest_tex,top_layer) \
	  --supply-layer $(call handoff_routing,soest_tex,top_supply_layer) --keepout > $(HANDOFF_SELFTEST)/lef.txt
	grep "^FAIL 1 obstructions in the keep-out, such as Metal3" $(HANDOFF_SELFTEST)/lef.txt
	mkdir -p $(HANDOFF_SELFTEST)/views
	cp -rl $(addprefix $(HANDOFF)/,$(sort $(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst /, ,$(view)))))) \
	  $(HANDOFF_SELFTEST)/views
	rm $(HANDOFF_SELFTEST)/views/lef/soest_tex.lef $(HANDOFF_SELFTEST)/views/sdc/sector_func.sdc
	touch $(HANDOFF_SELFTEST)/views/sdc/sector_func.sdc
	! python3 scripts/handoff_check.py manifest $(HANDOFF)/MANIFEST.tsv --root $(HANDOFF_SELFTEST)/views $(HANDOFF_VIEWS) \
	  > $(HANDOFF_SELFTEST)/manifest.txt
	grep "^FAIL missing lef/soest_tex.lef" $(HANDOFF_SELFTEST)/manifest.txt
	grep "^FAIL empty sdc/sector_func.sdc" $(HANDOFF_SELFTEST)/manifest.txt
	cp -r $(HANDOFF_STAMPS) $(HANDOFF_SELFTEST)/stamps
	sed -i '1{s/^0/1/;t;s/^./0/}' $(HANDOFF_SELFTEST)/stamps/copies
	! ( $(call handoff_unchanged,$(HANDOFF_SELFTEST)/stamps) ) > $(HANDOFF_SELFTEST)/unchanged.txt 2>&1
	grep "^FAIL .*/copies: an input changed while the views were made" $(HANDOFF_SELFTEST)/unchanged.txt
	$(call handoff_ports,soest_tex,slow,model,$(HANDOFF_WORK)/soest_tex_slow_written.lib,$\
	  $(HANDOFF_SELFTEST)/clocked_reset.tsv)
	! ( $(call handoff_compare,soest_tex,slow,$(HANDOFF_MODEL_CHECKS)/soest_tex_slow_block.tsv,$\
	  $(HANDOFF_SELFTEST)/clocked_reset.tsv,$(HANDOFF_SELFTEST)/clocked_reset.txt,$(HANDOFF)/sdc/soest_tex_func.sdc) ) \
	  > /dev/null
	grep "^FAIL soest_tex slow rst_n setup: the model has a clocked arc at rst_n" $(HANDOFF_SELFTEST)/clocked_reset.txt
	cp -r $(HANDOFF)/timing $(HANDOFF_SELFTEST)/timing
	sed -i 's/^worst setup slack \([-0-9.]*\)/worst setup slack 9.999/' $(HANDOFF_SELFTEST)/timing/soest_tex_func_slow.rpt
	sed -i '/^five worst hold paths/,$$s/^Endpoint: .*/Endpoint: elsewhere/' $(HANDOFF_SELFTEST)/timing/sector_bist_fast.rpt
	! ( $(call handoff_agreement,soest_tex,$(HANDOFF_SELFTEST)/timing,$(HANDOFF_SELFTEST)/agreement_soest_tex.txt) ) \
	  > /dev/null
	grep "^func   slow   setup .* 9.999 .*FAIL slack" $(HANDOFF_SELFTEST)/agreement_soest_tex.txt
	! ( $(call handoff_agreement,sector,$(HANDOFF_SELFTEST)/timing,$(HANDOFF_SELFTEST)/agreement_sector.txt) ) > /dev/null
	grep "^bist   fast   hold .*FAIL endpoint not among" $(HANDOFF_SELFTEST)/agreement_sector.txt
	mkdir -p $(HANDOFF_SELFTEST)/flat
	cp $(POWER_TIMING_RESULTS) $(HANDOFF_SELFTEST)/flat
	awk -F '\t' -v OFS='\t' '{$$5 = sprintf("%.3f", $$5 + 0.005)} 1' $(POWER_TIMING)/func_fast.tsv \
	  > $(HANDOFF_SELFTEST)/flat/func_fast.tsv
	! cmp -s $(POWER_TIMING)/func_fast.tsv $(HANDOFF_SELFTEST)/flat/func_fast.tsv
	! ( $(call handoff_flat_agreement,$(HANDOFF_SELFTEST_FLAT),$(HANDOFF_SELFTEST)/flat_moved.txt) ) > /dev/null
	grep "^FAIL func fast hold: hand-off [-0-9.]* ns, flat check [-0-9.]* ns, [0-9]* ps apart" \
	  $(HANDOFF_SELFTEST)/flat_moved.txt
	rm $(HANDOFF_SELFTEST)/flat/shift_slow.tsv
	! ( $(call handoff_flat_agreement,$(HANDOFF_SELFTEST_FLAT),$(HANDOFF_SELFTEST)/flat_missing.txt) ) > /dev/null
	grep "^FAIL no figures in .*/shift_slow.tsv" $(HANDOFF_SELFTEST)/flat_missing.txt
	grep "^FAIL shift slow: no figures in the flat check" $(HANDOFF_SELFTEST)/flat_missing.txt

# wrong inputs that the timing checks must refuse, made from the sector's own views so that no hand-off is
# needed: its slow model with a setup arc taken out or a clock-to-output arc 1.2 times slower, a model table that
# is missing, and its written func constraints with a port misnamed, with an output's budget taken out (which
# the list must then name with a reason) and with a larger setup uncertainty
HANDOFF_TIMING_SELFTEST := $(HANDOFF_WORK)/timing_selftest
HANDOFF_SELFTEST_SPEF := TIMING_SPEF_SLOW=". $(SECTOR)/final_slow.spef" TIMING_SPEF_TYP=". $(SECTOR)/final_typ.spef" \
  TIMING_SPEF_FAST=". $(SECTOR)/final_fast.spef"

# $(call handoff_readback,name of the altered constraints)
handoff_readback = $(call handoff_timing,sector,func,written,$(HANDOFF_TIMING_SELFTEST)/$1.sdc,$\
  $(HANDOFF_TIMING_SELFTEST)/$1.tsv,$(HANDOFF_SELFTEST_SPEF))
# $(call handoff_readback_summary,name of the altered constraints,list)
handoff_readback_summary = python3 scripts/handoff_summary.py --out $(HANDOFF_TIMING_SELFTEST)/$1.csv --levels sector \
  --modes func --corners $(HANDOFF_CORNERS) --results $(HANDOFF_TIMING_SELFTEST)/flow.tsv \
  --written $(HANDOFF_TIMING_SELFTEST)/$1.tsv --reports $(HANDOFF_TIMING_SELFTEST)/reports --unconstrained $2 \
  > $(HANDOFF_TIMING_SELFTEST)/$1.txt

handoff-timing-selftest: $(HANDOFF_NETLISTS_sector) $(foreach corner,$(HANDOFF_CORNERS),$(SECTOR)/final_$(corner).spef) \
  $(SECTOR_VIEWS)/sector_slow.lib $(HANDOFF_MODEL_SDC_sector) $(HANDOFF_UNCONSTRAINED) scripts/handoff_models.tcl \
  scripts/handoff_models.py scripts/handoff_timing.tcl scripts/handoff_summary.py
	rm -rf $(HANDOFF_TIMING_SELFTEST) && mkdir -p $(HANDOFF_TIMING_SELFTEST)/reports
	$(call handoff_ports,sector,slow,block,,$(HANDOFF_TIMING_SELFTEST)/block.tsv,$(SECTOR)/final_slow.spef)
	$(call handoff_ports,sector,slow,model,$(SECTOR_VIEWS)/sector_slow.lib,$(HANDOFF_TIMING_SELFTEST)/model.tsv)
	$(call handoff_compare,sector,slow,$(HANDOFF_TIMING_SELFTEST)/block.tsv,$(HANDOFF_TIMING_SELFTEST)/model.tsv,$\
	  $(HANDOFF_TIMING_SELFTEST)/model.txt)
	python3 scripts/handoff_models.py alter $(SECTOR_VIEWS)/sector_slow.lib --out $(HANDOFF_TIMING_SELFTEST)/removed.lib \
	  --timing-type setup_rising --remove
	$(call handoff_ports,sector,slow,model,$(HANDOFF_TIMING_SELFTEST)/removed.lib,$(HANDOFF_TIMING_SELFTEST)/removed.tsv)
	! ( $(call handoff_compare,sector,slow,$(HANDOFF_TIMING_SELFTEST)/block.tsv,$(HANDOFF_TIMING_SELFTEST)/removed.tsv,$\
	  $(HANDOFF_TIMING_SELFTEST)/removed.txt) ) > /dev/null
	grep "^FAIL sector slow .* setup: model none, block -\?[0-9.]* ns" $(HANDOFF_TIMING_SELFTEST)/removed.txt
	python3 scripts/handoff_models.py alter $(SECTOR_VIEWS)/sector_slow.lib --out $(HANDOFF_TIMING_SELFTEST)/scaled.lib \
	  --timing-type rising_edge --scale 1.2
	$(call handoff_ports,sector,slow,model,$(HANDOFF_TIMING_SELFTEST)/scaled.lib,$(HANDOFF_TIMING_SELFTEST)/scaled.tsv)
	! ( $(call handoff_compare,sector,slow,$(HANDOFF_TIMING_SELFTEST)/block.tsv,$(HANDOFF_TIMING_SELFTEST)/scaled.tsv,$\
	  $(HANDOFF_TIMING_SELFTEST)/scaled.txt) ) > /dev/null
	grep "^FAIL sector slow .* late arrival: model [0-9.]* ns, block [0-9.]* ns" $(HANDOFF_TIMING_SELFTEST)/scaled.txt
	! ( $(call handoff_compare,sector,slow,$(HANDOFF_TIMING_SELFTEST)/block.tsv,$(HANDOFF_TIMING_SELFTEST)/none.tsv,$\
	  $(HANDOFF_TIMING_SELFTEST)/none.txt) ) > /dev/null
	grep "^FAIL no port timing in .*/none.tsv" $(HANDOFF_TIMING_SELFTEST)/none.txt
	$(call handoff_timing,sector,func,flow,$(SECTOR_SDC),$(HANDOFF_TIMING_SELFTEST)/flow.tsv,$\
	  TIMING_WRITE_SDC=$(HANDOFF_TIMING_SELFTEST)/written.sdc TIMING_REPORTS=$(HANDOFF_TIMING_SELFTEST)/reports $\
	  $(HANDOFF_SELFTEST_SPEF))
	$(call handoff_readback,written)
	$(call handoff_readback_summary,written,$(HANDOFF_UNCONSTRAINED))
	tail -n 1 $(HANDOFF_TIMING_SELFTEST)/written.txt
	sed '0,/{bist_done}/s//{bist_done_spare}/' $(HANDOFF_TIMING_SELFTEST)/written.sdc > $(HANDOFF_TIMING_SELFTEST)/misnamed.sdc
	! ( $(call handoff_readback,misnamed) ) > /dev/null
	grep "^FAIL .*/misnamed.sdc: .*not found" $(HANDOFF_TIMING_SELFTEST)/misnamed.log
	grep -v "^set_output_delay .*{bist_done}" $(HANDOFF_TIMING_SELFTEST)/written.sdc > $(HANDOFF_TIMING_SELFTEST)/open.sdc
	$(call handoff_readback,open)
	! $(call handoff_readback_summary,open,$(HANDOFF_UNCONSTRAINED))
	grep "^FAIL sector func: unconstrained endpoint bist_done is not in" $(HANDOFF_TIMING_SELFTEST)/open.txt
	echo "sector func bist_done" > $(HANDOFF_TIMING_SELFTEST)/unreasoned.txt
	! $(call handoff_readback_summary,open,$(HANDOFF_TIMING_SELFTEST)/unreasoned.txt)
	grep "^FAIL .*/unreasoned.txt:1: an entry needs level, mode, endpoint and reason" $(HANDOFF_TIMING_SELFTEST)/open.txt
	echo "sector func bist_done its output budget is taken out by the self-test" > $(HANDOFF_TIMING_SELFTEST)/listed.txt
	$(call handoff_readback_summary,open,$(HANDOFF_TIMING_SELFTEST)/listed.txt)
	sed 's/^set_clock_uncertainty -setup 0.220000 /set_clock_uncertainty -setup 0.320000 /' \
	  $(HANDOFF_TIMING_SELFTEST)/written.sdc > $(HANDOFF_TIMING_SELFTEST)/wider.sdc
	! cmp -s $(HANDOFF_TIMING_SELFTEST)/written.sdc $(HANDOFF_TIMING_SELFTEST)/wider.sdc
	$(call handoff_readback,wider)
	! $(call handoff_readback_summary,wider,$(HANDOFF_UNCONSTRAINED))
	grep "^FAIL sector func slow: the written constraints give" $(HANDOFF_TIMING_SELFTEST)/wider.txt
	@echo "timing checks refuse every wrong input"

clean-handoff:
	rm -rf $(HANDOFF)

.PHONY: handoff handoff-selftest handoff-timing-selftest clean-handoff
