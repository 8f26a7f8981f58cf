# kit views at the typical and fast corners
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
macro_libs_typ = $(foreach macro,$1,$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
macro_libs_fast = $(foreach macro,$1,$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# sector views for the top: an abstract, and a timing model for each corner written in a session of its own
SECTOR_VIEWS := $(SECTOR)/views
SECTOR_VIEW_SOURCE := 6_final

SECTOR_LIBS_TYP := $(CELL_LIB_TYP) $(call macro_libs_typ,$(SECTOR_MACROS))

$(SECTOR_VIEWS)/% $(SECTOR_STAMPS)/views: export LIBS_TYP := $(SECTOR_LIBS_TYP)
$(SECTOR_VIEWS)/% $(SECTOR_STAMPS)/views: export LIBS_FAST := $(CELL_LIB_FAST) $(call macro_libs_fast,$(SECTOR_MACROS))
$(SECTOR_VIEWS)/% $(SECTOR_STAMPS)/views: export VIEWS := $(SECTOR_VIEWS)
$(SECTOR_VIEWS)/% $(SECTOR_STAMPS)/views: export VIEW_SDC := $(SECTOR_VIEWS)/sector.sdc
$(SECTOR_VIEWS)/% $(SECTOR_STAMPS)/views: export VIEW_SOURCE := $(SECTOR_VIEW_SOURCE)

$(SECTOR_STAMPS)/views: $(SECTOR)/$(SECTOR_VIEW_SOURCE).odb $(foreach corner,$(SPEF_CORNERS),$(SECTOR)/final_$(corner).spef) \
  $(SECTOR_SDC) flow/common/abstract.tcl flow/sector/settings.tcl \
  flow/common/libs.tcl flow/common/checks.tcl $(SECTOR_LIBS_TYP) $(SECTOR_LIBS_FAST) FORCE
	$(stamp)

# the driving cell is left out, because the model would count it into every arc
$(SECTOR_VIEWS)/sector.lef $(SECTOR_VIEWS)/sector_slow.lib $(SECTOR_VIEWS)/sector_typ.lib $(SECTOR_VIEWS)/sector_fast.lib &: \
  $(SECTOR_STAMPS)/views
	mkdir -p $(SECTOR_VIEWS) $(SECTOR)/logs
	grep -v '^\s*set_driving_cell' $(SECTOR_SDC) > $(SECTOR_VIEWS)/sector.sdc
	VIEW_CORNER=slow VIEW_LEF=1 $(call layout,flow/common/abstract.tcl,$(SECTOR)/logs/views_slow.log)
	VIEW_CORNER=typ $(call layout,flow/common/abstract.tcl,$(SECTOR)/logs/views_typ.log)
	VIEW_CORNER=fast $(call layout,flow/common/abstract.tcl,$(SECTOR)/logs/views_fast.log)

# soest_tex top level, with the four sectors as blocks
TOP := build/soest_tex
TOP_STAMPS := $(TOP)/stamps
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_SDC := flow/sdc/soest_tex.sdc
TOP_RTL_DIRS := rtl/top rtl/common
TOP_RTL := $(wildcard rtl/common/*_pkg.sv rtl/top/*_pkg.sv) rtl/top/soest_tex.sv
TOP_RTL_ALL := $(sort $(wildcard $(addsuffix /*.sv,$(TOP_RTL_DIRS))))
TOP_VIEWS := $(SECTOR_VIEWS)/sector.lef $(SECTOR_VIEWS)/sector_slow.lib
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(SECTOR_VIEWS)/sector.lef

$(TOP)/% $(TOP_STAMPS)/%: export DESIGN := soest_tex
$(TOP)/% $(TOP_STAMPS)/%: export RESULTS := $(TOP)
$(TOP)/% $(TOP_STAMPS)/%: export SDC := $(TOP_SDC)
$(TOP)/% $(TOP_STAMPS)/%: export NETLIST := $(TOP)/synth.v
$(TOP)/% $(TOP_STAMPS)/%: export MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS)) $(SECTOR_VIEWS)/sector.lef
$(TOP)/% $(TOP_STAMPS)/%: export LIBS_SLOW := $(CELL_LIB_SLOW) $(call macro_libs_slow,$(TOP_MACROS)) \
  $(SECTOR_VIEWS)/sector_slow.lib
TOP_LIBS_FAST := $(CELL_LIB_FAST) $(call macro_libs_fast,$(TOP_MACROS)) $(SECTOR_VIEWS)/sector_fast.lib
$(TOP)/% $(TOP_STAMPS)/%: export LIBS_FAST := $(TOP_LIBS_FAST)

# top synthesis
$(TOP_STAMPS)/synth: $(TOP_RTL_ALL) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(TOP)/synth.v $(TOP)/synth.sdc &: $(TOP_STAMPS)/synth
	rm -rf $(TOP)/stages && mkdir -p $(TOP)/logs $(TOP)/reports
	$(call synthesize,soest_tex,$(TOP),$(TOP_SDC),$(TOP_RTL),$(TOP_RTL_DIRS))
	cp $(TOP_SDC) $(TOP)/synth.sdc
	grep -h "FLOW-040" $(TOP)/logs/synth.log

# top floorplan, with the scan flops swapped in
$(TOP_STAMPS)/floorplan: $(TOP)/synth.v $(TOP_SDC) $(TOP_VIEWS) flow/soest_tex/floorplan.tcl flow/soest_tex/settings.tcl \
  flow/soest_tex/scan_swap.tcl flow/common/libs.tcl flow/common/checks.tcl flow/common/reports.tcl FORCE
	$(stamp)

$(TOP)/1_floorplan.odb $(TOP)/1_floorplan.def &: $(TOP_STAMPS)/floorplan
	$(call layout,flow/soest_tex/floorplan.tcl,$(TOP)/logs/1_floorplan.log)
	grep -h "^outline:\|^band:" $(TOP)/logs/1_floorplan.log

# top power grid
$(TOP_STAMPS)/pdn: $(TOP)/1_floorplan.odb flow/soest_tex/pdn.tcl flow/soest_tex/settings.tcl flow/common/libs.tcl \
  flow/common/checks.tcl FORCE
	$(stamp)

$(TOP)/2_pdn.odb $(TOP)/2_pdn.def &: $(TOP_STAMPS)/pdn
	$(call layout,flow/soest_tex/pdn.tcl,$(TOP)/logs/2_pdn.log)

# top placement, with the spare cells fixed and the scan chains stitched
$(TOP_STAMPS)/place: $(TOP)/2_pdn.odb $(TOP_SDC) flow/soest_tex/place.tcl flow/soest_tex/settings.tcl \
  flow/common/spares.tcl flow/soest_tex/scan_stitch.tcl flow/common/libs.tcl flow/common/checks.tcl flow/common/reports.tcl FORCE
	$(stamp)

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.v $(TOP)/spares.tsv &: $(TOP_STAMPS)/place
	$(call layout,flow/soest_tex/place.tcl,$(TOP)/logs/3_place.log)
	cat $(TOP)/reports/3_place.slack.txt
	grep -h "^spares:" $(TOP)/logs/3_place.log

# top clock tree, with setup and hold repaired at the slow and fast corners
$(TOP_STAMPS)/cts: $(TOP)/3_place.odb $(TOP_SDC) $(TOP_LIBS_FAST) flow/soest_tex/cts.tcl tools/layout.tcl flow/common/memory_clock.tcl flow/soest_tex/settings.tcl \
  flow/soest_tex/reports.tcl flow/common/libs.tcl flow/common/checks.tcl flow/common/reports.tcl FORCE
	$(stamp)

$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(TOP_STAMPS)/cts
	$(call layout,flow/soest_tex/cts.tcl,$(TOP)/logs/4_cts.log)
	cat $(TOP)/reports/4_cts.corners.txt $(TOP)/reports/4_cts_shift.corners.txt $(TOP)/reports/4_cts.sectors.txt

# top routing, detailed only after a global route without overflow and with timing nearly met
$(TOP_STAMPS)/route: $(TOP)/4_cts.odb $(TOP_SDC) $(TOP_LIBS_FAST) flow/soest_tex/route.tcl tools/layout.tcl flow/soest_tex/settings.tcl \
  flow/soest_tex/reports.tcl flow/common/libs.tcl flow/common/checks.tcl flow/common/reports.tcl FORCE
	$(stamp)

$(TOP)/5_route.odb $(TOP)/5_route.def &: $(TOP_STAMPS)/route
	$(call layout,flow/soest_tex/route.tcl,$(TOP)/logs/5_route.log)
	cat $(TOP)/reports/5_route.corners.txt $(TOP)/reports/5_route_shift.corners.txt $(TOP)/reports/5_route.sectors.txt
	grep -h "GRT-9010\|^route:" $(TOP)/logs/5_route.log || true

# top final database and netlist
$(TOP_STAMPS)/final: $(TOP)/5_route.odb $(TOP_SDC) $(TOP_LIBS_FAST) flow/soest_tex/finish.tcl tools/layout.tcl flow/soest_tex/settings.tcl \
  flow/soest_tex/rc.tcl flow/common/libs.tcl flow/common/checks.tcl FORCE
	$(stamp)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/final.def $(TOP)/final.v &: $(TOP_STAMPS)/final
	$(call layout,flow/soest_tex/finish.tcl,$(TOP)/logs/6_final.log)
	cp $(TOP)/6_final.def $(TOP)/final.def
	cp $(TOP)/6_final.v $(TOP)/final.v
	grep -h "^final:" $(TOP)/logs/6_final.log

# top parasitics at each corner, extracted from its DEF as sign-off extracts them
$(TOP_STAMPS)/extract: $(TOP)/final.def $(SECTOR_VIEWS)/sector.lef $(EXTRACT_INPUTS) flow/soest_tex/settings.tcl FORCE
	$(stamp)

$(TOP)/final.spef $(foreach corner,$(SPEF_CORNERS),$(TOP)/final_$(corner).spef) &: $(TOP_STAMPS)/extract
	$(call extract,$(TOP)/logs/extract.log)
	grep -h "^extract:" $(TOP)/logs/extract.log

# top timing on the extracted wires, with the sector's views
$(TOP_STAMPS)/final_timing: $(TOP)/6_final.odb $(TOP)/final_slow.spef $(TOP)/final_fast.spef $(TOP_SDC) $(TOP_LIBS_FAST) \
  flow/soest_tex/final_timing.tcl flow/soest_tex/settings.tcl flow/soest_tex/reports.tcl flow/common/libs.tcl \
  flow/common/checks.tcl flow/common/reports.tcl FORCE
	$(stamp)

$(TOP)/reports/6_final.corners.txt: $(TOP_STAMPS)/final_timing
	$(call layout,flow/soest_tex/final_timing.tcl,$(TOP)/logs/6_final_timing.log)
	cat $@ $(TOP)/reports/6_final_shift.corners.txt $(TOP)/reports/6_final.sectors.txt

# top GDS: the routed DEF merged with the cells', memories' and sectors' layouts
TOP_GDS_INPUTS := $(CELL_GDS) $(call macro_gds,$(TOP_MACROS)) $(SECTOR)/final.gds

$(TOP_STAMPS)/gds: $(TOP)/final.def flow/common/gds.py $(TOP_GDS_INPUTS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map FORCE
	$(stamp)

$(TOP)/final.gds: $(TOP_STAMPS)/gds
	klayout -zz -r flow/common/gds.py -rd def_file=$(TOP)/final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd "lef_files=$(TOP_LEFS)" -rd "gds_files=$(TOP_GDS_INPUTS)" \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -n 40 $(TOP)/logs/gds.log; exit 1; }
	tail -n 3 $(TOP)/logs/gds.log

# top picture
$(TOP_STAMPS)/picture: $(TOP)/3_place.def flow/common/picture.tcl FORCE
	$(stamp)

$(TOP)/reports/3_place.png: $(TOP_STAMPS)/picture
	PICTURE_DEF=$(TOP)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1
	test -s $@

# picture of the routed top, with its signal wires
$(TOP_STAMPS)/picture_final: $(TOP)/final.def flow/common/picture.tcl FORCE
	$(stamp)

$(TOP)/reports/final.png: $(TOP_STAMPS)/picture_final
	PICTURE_DEF=$(TOP)/final.def PICTURE=$@ PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/picture_final.log 2>&1
	test -s $@

# the small picture of the routed top that the README shows, its cells and memories without the wires and the
# partitions' memories drawn in from the sector's layout, 3.5 microns a pixel
doc/soest_tex_layout.png: export MACRO_LEFS := $(call macro_lefs,$(sort $(TOP_MACROS) $(SECTOR_MACROS))) \
  $(SECTOR_VIEWS)/sector.lef
doc/soest_tex_layout.png: $(TOP_STAMPS)/picture_final $(SECTOR)/final.def
	PICTURE_DEF=$(TOP)/final.def PICTURE_PARTITION_DEF=$(SECTOR)/final.def PICTURE=$@ PICTURE_SCALE=3.5 \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/logs/picture_small.log 2>&1
	test -s $@

# top floorplan rules, and a sector moved into the band and a strip buffer moved out of the port rows, which they
# must refuse
CHECK_FLOORPLAN_TOP = python3 scripts/check_floorplan_top.py --settings flow/soest_tex/settings.tcl \
  $(addprefix --lef ,$(TOP_LEFS))

check-floorplan-top: $(TOP)/3_place.def
	$(CHECK_FLOORPLAN_TOP) $< > $(TOP)/reports/check_floorplan.txt || { cat $(TOP)/reports/check_floorplan.txt; exit 1; }
	tail -n 1 $(TOP)/reports/check_floorplan.txt

check-floorplan-top-selftest: $(TOP)/3_place.def
	mkdir -p $(TOP)/selftest
	sed -E '0,/^( +- u_sector2 sector \+ FIXED \( [0-9]+ )[0-9]+( \) [A-Z]+ ;)/s//\1900000\2/' $< > $(TOP)/selftest/lifted.def
	! cmp -s $< $(TOP)/selftest/lifted.def
	! $(CHECK_FLOORPLAN_TOP) $(TOP)/selftest/lifted.def > $(TOP)/selftest/lifted.txt
	grep "FAIL .*sectors in a row along the south edge" $(TOP)/selftest/lifted.txt
	buffer=$$(sed -n 's/^ *- strip0_u_valid ( PIN strip0_u_valid ) ( \([^ ]*\) A ) .*/\1/p' $<) && test -n "$$buffer" && \
	  sed -E "s/^( +- $$buffer sg13g2_buf_[0-9]+ .*\( [0-9]+ )[0-9]+( \) [A-Z]+ ;)/\11500000\2/" $< \
	  > $(TOP)/selftest/unbuffered.def
	! cmp -s $< $(TOP)/selftest/unbuffered.def
	! $(CHECK_FLOORPLAN_TOP) $(TOP)/selftest/unbuffered.def > $(TOP)/selftest/unbuffered.txt
	grep "FAIL .*strip pins meet only buffers in the rows under their own sector (strip0_u_valid)" \
	  $(TOP)/selftest/unbuffered.txt

# the keep-out empty on every layer of the merged GDS, and a copy with one Metal3 shape inside it, which it must refuse
CHECK_KEEPOUT = $(PYTHON_EXE) scripts/check_keepout.py --top soest_tex --def $(TOP)/final.def

check-keepout: $(TOP)/final.gds $(TOP)/final.def scripts/check_keepout.py
	$(CHECK_KEEPOUT) --gds $(TOP)/final.gds > $(TOP)/reports/check_keepout.txt || { cat $(TOP)/reports/check_keepout.txt; exit 1; }
	tail -n 1 $(TOP)/reports/check_keepout.txt

check-keepout-selftest: $(TOP)/final.gds $(TOP)/final.def scripts/check_keepout.py
	mkdir -p $(TOP)/selftest
	$(PYTHON_EXE) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(30, 0)).insert(db.DBox(4000, 2000, 4001, 2001)); layout.write(sys.argv[2])" \
	  $(TOP)/final.gds $(TOP)/selftest/keepout.gds
	! $(CHECK_KEEPOUT) --gds $(TOP)/selftest/keepout.gds > $(TOP)/selftest/keepout.txt
	grep "^  30/0: 1 shapes in (4000.00 2000.00) (4001.00 2001.00)" $(TOP)/selftest/keepout.txt

# TopMetal2 space beside wide lines (the kit's recommended rule TM2.bR, which its deck does not report between
# two wide lines), and a copy with two wide lines 3 um apart, which it must refuse
CHECK_TOPMETAL2 = $(PYTHON_EXE) scripts/check_topmetal2.py --top soest_tex --gds $(TOP)/final.gds \
  --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

check-topmetal2: $(TOP)/final.gds scripts/check_topmetal2.py
	$(CHECK_TOPMETAL2) > $(TOP)/reports/check_topmetal2.txt || { cat $(TOP)/reports/check_topmetal2.txt; exit 1; }
	tail -n 1 $(TOP)/reports/check_topmetal2.txt

check-topmetal2-selftest: $(TOP)/final.gds scripts/check_topmetal2.py
	mkdir -p $(TOP)/selftest
	! $(CHECK_TOPMETAL2) --bad > $(TOP)/selftest/topmetal2.txt
	grep "^  marker at (130.00, -28.50)" $(TOP)/selftest/topmetal2.txt

# targets
views-sector: $(SECTOR_VIEWS)/sector.lef
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/1_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb
picture-top: $(TOP)/reports/3_place.png
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/final.def $(TOP)/final.gds $(TOP)/reports/final.png $(TOP)/reports/6_final.corners.txt
readme-picture: doc/soest_tex_layout.png

ci-top: place-top check-floorplan-top check-floorplan-top-selftest

clean-top:
	rm -rf $(TOP) $(SECTOR_VIEWS)

.PHONY: readme-picture views-sector synth-top floorplan-top pdn-top place-top cts-top route-top final-top picture-top ci-top clean-top check-floorplan-top \
  check-floorplan-top-selftest check-keepout check-keepout-selftest
