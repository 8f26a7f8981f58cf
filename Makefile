SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

export THREADS := 8
export TMPDIR := /tmp
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
OPENROAD := openroad
KLAYOUT := klayout

include tools/tools.mk

# cells as the platform gives them, memories from the kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate* \
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
macro_lefs = $(foreach macro,$1,$(KIT)/sg13g2_sram/lef/$(macro).lef)
# the platform's copy of a memory's Liberty can carry a capacitance limit in farads where pF are meant
macro_libs_slow = $(foreach macro,$1,$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
memory_libs_fast = $(foreach macro,$1,$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
macro_gds = $(foreach macro,$1,$(KIT)/sg13g2_sram/gds/$(macro).gds)

# content stamps: a stage runs again only when the content of an input or a setting changes
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "$(THREADS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LIBS_SLOW) $(DONT_USE)" >> $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef
FORCE:
.PHONY: FORCE

# sector partition
SECTOR := build/sector
SECTOR_STAMPS := $(SECTOR)/stamps
SECTOR_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SECTOR_SDC := flow/sdc/sector.sdc
SECTOR_RTL_DIRS := rtl/sector rtl/common
SECTOR_RTL := $(wildcard rtl/common/*_pkg.sv rtl/sector/*_pkg.sv) rtl/sector/sector.sv
SECTOR_RTL_ALL := $(sort $(wildcard $(addsuffix /*.sv,$(SECTOR_RTL_DIRS))))
SECTOR_LEFS := $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(SECTOR_MACROS))
SECTOR_LIBS_FAST := $(CELL_LIB_FAST) $(call memory_libs_fast,$(SECTOR_MACROS))

$(SECTOR)/% $(SECTOR_STAMPS)/%: export DESIGN := sector
$(SECTOR)/% $(SECTOR_STAMPS)/%: export RESULTS := $(SECTOR)
$(SECTOR)/% $(SECTOR_STAMPS)/%: export SDC := $(SECTOR_SDC)
$(SECTOR)/% $(SECTOR_STAMPS)/%: export NETLIST := $(SECTOR)/synth.v
$(SECTOR)/% $(SECTOR_STAMPS)/%: export MACRO_LEFS := $(call macro_lefs,$(SECTOR_MACROS))
$(SECTOR)/% $(SECTOR_STAMPS)/%: export LIBS_SLOW := $(CELL_LIB_SLOW) $(call macro_libs_slow,$(SECTOR_MACROS))
$(SECTOR)/% $(SECTOR_STAMPS)/%: export LIBS_FAST := $(SECTOR_LIBS_FAST)

# sector synthesis
$(SECTOR_STAMPS)/synth: $(SECTOR_RTL_ALL) $(SECTOR_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(SECTOR)/synth.v $(SECTOR)/synth.sdc &: $(SECTOR_STAMPS)/synth
	rm -rf $(SECTOR)/stages && mkdir -p $(SECTOR)/logs $(SECTOR)/reports
	$(call synthesize,sector,$(SECTOR),$(SECTOR_SDC),$(SECTOR_RTL),$(SECTOR_RTL_DIRS))
	cp $(SECTOR_SDC) $(SECTOR)/synth.sdc
	grep -h "FLOW-040" $(SECTOR)/logs/synth.log

# sector floorplan, with the scan flops swapped in
$(SECTOR_STAMPS)/floorplan: $(SECTOR)/synth.v $(SECTOR_SDC) flow/sector/floorplan.tcl flow/sector/settings.tcl \
  flow/common/libs.tcl flow/common/checks.tcl flow/common/reports.tcl flow/common/scan_swap.tcl FORCE
	$(stamp)

$(SECTOR)/1_floorplan.odb $(SECTOR)/1_floorplan.def &: $(SECTOR_STAMPS)/floorplan
	$(call layout,flow/sector/floorplan.tcl,$(SECTOR)/logs/1_floorplan.log)

# sector power grid
$(SECTOR_STAMPS)/pdn: $(SECTOR)/1_floorplan.odb flow/sector/pdn.tcl flow/sector/settings.tcl \
  flow/common/libs.tcl flow/common/checks.tcl FORCE
	$(stamp)

$(SECTOR)/2_pdn.odb $(SECTOR)/2_pdn.def &: $(SECTOR_STAMPS)/pdn
	$(call layout,flow/sector/pdn.tcl,$(SECTOR)/logs/2_pdn.log)

# sector placement, with the spare cells fixed and the scan chains stitched
$(SECTOR_STAMPS)/place: $(SECTOR)/2_pdn.odb $(SECTOR_SDC) flow/common/place.tcl flow/sector/settings.tcl \
  flow/common/libs.tcl flow/common/checks.tcl flow/common/reports.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl FORCE
	$(stamp)

$(SECTOR)/3_place.odb $(SECTOR)/3_place.def $(SECTOR)/3_place.v $(SECTOR)/spares.tsv &: $(SECTOR_STAMPS)/place
	$(call layout,flow/common/place.tcl,$(SECTOR)/logs/3_place.log)
	cat $(SECTOR)/reports/3_place.slack.txt
	grep -h "^spares:" $(SECTOR)/logs/3_place.log

# sector clock tree, with setup and hold repaired at the slow and fast corners
$(SECTOR_STAMPS)/cts: $(SECTOR)/3_place.odb $(SECTOR_SDC) flow/common/cts.tcl flow/common/gate_split.tcl tools/layout.tcl flow/common/memory_clock.tcl flow/sector/settings.tcl \
  flow/common/libs.tcl flow/common/checks.tcl flow/common/reports.tcl $(SECTOR_LIBS_FAST) FORCE
	$(stamp)

$(SECTOR)/4_cts.odb $(SECTOR)/4_cts.def &: $(SECTOR_STAMPS)/cts
	$(call layout,flow/common/cts.tcl,$(SECTOR)/logs/4_cts.log)
	cat $(SECTOR)/reports/4_cts.corners.txt

# sector routing, detailed only after a global route without overflow and with timing nearly met
$(SECTOR_STAMPS)/route: $(SECTOR)/4_cts.odb $(SECTOR_SDC) flow/common/route.tcl tools/layout.tcl flow/sector/settings.tcl \
  flow/common/libs.tcl flow/common/checks.tcl flow/common/reports.tcl $(SECTOR_LIBS_FAST) FORCE
	$(stamp)

$(SECTOR)/5_route.odb $(SECTOR)/5_route.def &: $(SECTOR_STAMPS)/route
	$(call layout,flow/common/route.tcl,$(SECTOR)/logs/5_route.log)
	cat $(SECTOR)/reports/5_route.corners.txt
	grep -h "GRT-9010\|^route:" $(SECTOR)/logs/5_route.log || true

# sector final database and netlist
$(SECTOR_STAMPS)/final: $(SECTOR)/5_route.odb $(SECTOR_SDC) flow/common/finish.tcl tools/layout.tcl flow/sector/settings.tcl \
  flow/common/libs.tcl flow/common/checks.tcl $(SECTOR_LIBS_FAST) FORCE
	$(stamp)

$(SECTOR)/6_final.odb $(SECTOR)/6_final.def $(SECTOR)/final.def $(SECTOR)/final.v &: $(SECTOR_STAMPS)/final
	$(call layout,flow/common/finish.tcl,$(SECTOR)/logs/6_final.log)
	cp $(SECTOR)/6_final.def $(SECTOR)/final.def
	cp $(SECTOR)/6_final.v $(SECTOR)/final.v
	grep -h "^final:" $(SECTOR)/logs/6_final.log

# parasitics of the final layout at each corner, extracted from its DEF as sign-off extracts them
EXTRACT_INPUTS := flow/common/extract.tcl flow/common/lef_resistance.tcl $(PLATFORM_DIR)/rcx_patterns.rules
SPEF_CORNERS := slow typ fast
extract = $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/common/extract.tcl > $1 2>&1 || { tail -n 40 $1; exit 1; }
# $(call timer,script,log): a timing session in the open timer that sign-off runs
timer = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $1 > $2 2>&1 || { tail -n 40 $2; exit 1; }

$(SECTOR_STAMPS)/extract: $(SECTOR)/final.def $(EXTRACT_INPUTS) flow/sector/settings.tcl FORCE
	$(stamp)

$(SECTOR)/final.spef $(foreach corner,$(SPEF_CORNERS),$(SECTOR)/final_$(corner).spef) &: $(SECTOR_STAMPS)/extract
	$(call extract,$(SECTOR)/logs/extract.log)
	grep -h "^extract:" $(SECTOR)/logs/extract.log

# sector timing on the extracted wires
$(SECTOR_STAMPS)/final_timing: $(SECTOR)/6_final.odb $(SECTOR)/final_slow.spef $(SECTOR)/final_fast.spef $(SECTOR_SDC) \
  flow/common/final_timing.tcl flow/sector/settings.tcl flow/common/libs.tcl flow/common/checks.tcl \
  flow/common/reports.tcl $(SECTOR_LIBS_FAST) FORCE
	$(stamp)

$(SECTOR)/reports/6_final.corners.txt: $(SECTOR_STAMPS)/final_timing
	$(call layout,flow/common/final_timing.tcl,$(SECTOR)/logs/6_final_timing.log)
	cat $@

# sector GDS: the routed DEF merged with the cells' and memories' layouts
SECTOR_GDS_INPUTS := $(CELL_GDS) $(call macro_gds,$(SECTOR_MACROS))

$(SECTOR_STAMPS)/gds: $(SECTOR)/final.def flow/common/gds.py $(SECTOR_GDS_INPUTS) $(PLATFORM_DIR)/sg13g2.lyt \
  $(PLATFORM_DIR)/sg13g2.map FORCE
	$(stamp)

$(SECTOR)/final.gds: $(SECTOR_STAMPS)/gds
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(SECTOR)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd "lef_files=$(SECTOR_LEFS)" -rd "gds_files=$(SECTOR_GDS_INPUTS)" \
	  > $(SECTOR)/logs/gds.log 2>&1 || { tail -n 40 $(SECTOR)/logs/gds.log; exit 1; }
	tail -n 3 $(SECTOR)/logs/gds.log

# sector picture
$(SECTOR_STAMPS)/picture: $(SECTOR)/3_place.def flow/common/picture.tcl FORCE
	$(stamp)

$(SECTOR)/reports/3_place.png: $(SECTOR_STAMPS)/picture
	PICTURE_DEF=$(SECTOR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(SECTOR)/logs/picture.log 2>&1
	test -s $@

# picture of the routed sector, with its signal wires
$(SECTOR_STAMPS)/picture_final: $(SECTOR)/final.def flow/common/picture.tcl FORCE
	$(stamp)

$(SECTOR)/reports/final.png: $(SECTOR_STAMPS)/picture_final
	PICTURE_DEF=$(SECTOR)/final.def PICTURE=$@ PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(SECTOR)/logs/picture_final.log 2>&1
	test -s $@

# the small picture of the routed sector that the documents show, its cells and memories without the wires, two
# microns a pixel
doc/sector_layout.png: export MACRO_LEFS := $(call macro_lefs,$(SECTOR_MACROS))
doc/sector_layout.png: $(SECTOR_STAMPS)/picture_final
	PICTURE_DEF=$(SECTOR)/final.def PICTURE=$@ PICTURE_SCALE=2.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(SECTOR)/logs/picture_small.log 2>&1
	test -s $@

# sector equivalence of the placed netlist and the RTL
$(SECTOR_STAMPS)/equiv: $(SECTOR)/3_place.v $(SECTOR)/synth.v $(SECTOR_RTL_ALL) tools/equiv.yaml tools/drop_ports.py \
  tools/tools.mk FORCE
	$(stamp)

$(SECTOR)/equiv/report.json: $(SECTOR_STAMPS)/equiv
	$(call equivalence,sector,$(SECTOR)/3_place.v,$(SECTOR)/stages,$(SECTOR)/equiv,$(SECTOR_RTL),$(SECTOR_RTL_DIRS))

# sector floorplan rules, and a rotated macro that they must refuse
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/sector/settings.tcl $(addprefix --lef ,$(SECTOR_LEFS))

check-floorplan: $(SECTOR)/3_place.def
	$(CHECK_FLOORPLAN) $< > $(SECTOR)/reports/check_floorplan.txt || { cat $(SECTOR)/reports/check_floorplan.txt; exit 1; }
	tail -n 1 $(SECTOR)/reports/check_floorplan.txt

check-floorplan-selftest: $(SECTOR)/3_place.def
	mkdir -p $(SECTOR)/selftest
	sed -E '0,/(RM_IHPSG13_2P_256x32_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) [A-Z]+ ;/s//\1 W ;/' $< > $(SECTOR)/selftest/rotated.def
	! cmp -s $< $(SECTOR)/selftest/rotated.def
	! $(CHECK_FLOORPLAN) $(SECTOR)/selftest/rotated.def > $(SECTOR)/selftest/rotated.txt
	grep "FAIL .*not rotated (W)" $(SECTOR)/selftest/rotated.txt

# soest_tex top level
include flow/soest_tex.mk

# own checks: scan chains flushed and outputs known after reset
include tests/tests.mk

# formal proofs that the surviving mutants change no output
include tests/survivors.mk

# own checks: power figures of the idle, quarter and full runs, supply drop, flat timing
include flow/power.mk
include flow/handoff.mk
include flow/clock.mk
include flow/spares.mk

# share of flops behind clock gates, and a netlist without gates that it must refuse
check-gating-sector: $(SECTOR)/synth.v
	python3 scripts/gating_share.py $< | tail -n 3

check-gating-selftest: $(SECTOR)/synth.v
	mkdir -p $(SECTOR)/selftest
	sed 's/sg13g2_slgcp_1/sg13g2_dlhq_1/' $< > $(SECTOR)/selftest/ungated.v
	! python3 scripts/gating_share.py $(SECTOR)/selftest/ungated.v > $(SECTOR)/selftest/ungated.txt
	grep "^FAIL .* 0 of [0-9]* flops behind a clock gate" $(SECTOR)/selftest/ungated.txt

# sign-off checks that CI runs: sources and benches, and constraints on the placed or synthesized design
SIGNOFF := signoff
signoff_checks = $(SIGNOFF) run signoff/$1.toml -j 12 --only $2 --out build/signoff/$1-$3 > build/logs/signoff-$1-$3.log 2>&1; \
  status=$$?; tail -n 25 build/logs/signoff-$1-$3.log; exit $$status

ci-function-sector:
	@mkdir -p build/logs
	@$(call signoff_checks,sector,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,function)

ci-function-top:
	@mkdir -p build/logs
	@$(call signoff_checks,soest_tex,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,function)

ci-early-sector: $(SECTOR)/3_place.def
	@mkdir -p build/logs
	@$(SIGNOFF) run signoff/sector.toml -j 4 --early $< --out build/signoff/sector-early > build/logs/signoff-sector-early.log 2>&1; \
	  status=$$?; tail -n 25 build/logs/signoff-sector-early.log; exit $$status

ci-early-top: $(TOP)/synth.v
	@mkdir -p build/logs
	@$(SIGNOFF) run signoff/soest_tex.toml -j 4 --early $< --out build/signoff/soest_tex-early > build/logs/signoff-soest_tex-early.log 2>&1; \
	  status=$$?; tail -n 25 build/logs/signoff-soest_tex-early.log; exit $$status

# whole sign-off: both levels to GDS, the command at each level with its figures recorded in runs/signoff.csv,
# then the own checks on the final netlists. Every step runs, and the target fails at the end if any of them failed.
FINAL_NETLISTS := TEST_NETLIST_SECTOR=$(SECTOR)/final.v TEST_NETLIST_TOP=$(TOP)/final.v
OWN_CHECKS := check-floorplan check-floorplan-top check-keepout check-topmetal2 check-topmetal2-selftest check-gating-sector scan-flush-sector scan-flush-top \
  xprop-sector xprop-top bist-fault-sector bist-fault-top power-figures ir-maps flat-timing clock-tree \
  check-spares-sector check-spares-top

# RELEASE=1 judges by the release bars, under which nothing may stay open, against the figures that an earlier
# run recorded in runs/signoff.csv; without it the run records its figures there
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)

signoff: $(SECTOR)/final.gds $(TOP)/final.gds $(SECTOR)/reports/6_final.corners.txt $(TOP)/reports/6_final.corners.txt \
  $(foreach corner,$(SPEF_CORNERS),$(SECTOR)/final_$(corner).spef $(TOP)/final_$(corner).spef)
	@mkdir -p build/logs
	@failed=""; \
	for level in sector soest_tex; do \
	  $(SIGNOFF) run signoff/$$level.toml -j 12 $(SIGNOFF_FLAGS) > build/logs/signoff-$$level.log 2>&1 || failed="$$failed $$level"; \
	  tail -n 40 build/logs/signoff-$$level.log; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FINAL_NETLISTS) > build/logs/own-$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -n 1 build/logs/own-$$check.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# targets
synth-sector: $(SECTOR)/synth.v
floorplan-sector: $(SECTOR)/1_floorplan.odb
pdn-sector: $(SECTOR)/2_pdn.odb
place-sector: $(SECTOR)/3_place.odb
cts-sector: $(SECTOR)/4_cts.odb
route-sector: $(SECTOR)/5_route.odb
final-sector: $(SECTOR)/final.def $(SECTOR)/final.gds $(SECTOR)/reports/final.png $(SECTOR)/reports/6_final.corners.txt
picture-sector: $(SECTOR)/reports/3_place.png
document-pictures: doc/sector_layout.png doc/soest_tex_layout.png
equiv-sector: $(SECTOR)/equiv/report.json

ci-flow: synth-sector place-sector equiv-sector check-floorplan check-floorplan-selftest

# the spare check and its self-test on the routed partition, which the checks themselves never build
ci-spares: $(SECTOR)/final.def
	$(MAKE) --no-print-directory check-spares-sector check-spares-selftest
CI_CHECKS := ci-flow check-gating-sector check-gating-selftest scan-flush-sector scan-flush-selftest xprop-sector \
  bist-phases bist-phases-selftest snapshot-hold bist-fault-rtl bist-fault-sector bist-fault-selftest \
  xprop-selftest ci-early-sector ci-early-top ci-function-sector ci-function-top survivors-selftest survivors ci-spares
ci: $(CI_CHECKS)
	@echo "$(words $(CI_CHECKS)) passed, 0 failed"
all: ci-flow picture-sector picture-top

clean: clean-top
	rm -rf $(SECTOR)

.PHONY: signoff all ci ci-flow ci-spares check-gating-sector check-gating-selftest ci-early-sector ci-early-top ci-early-top ci-function-sector ci-function-top clean check-floorplan check-floorplan-selftest synth-sector floorplan-sector pdn-sector \
  place-sector cts-sector route-sector final-sector picture-sector equiv-sector
