SPARE_TIMEOUT := 900
SPARE_LEFS_sector = $(SECTOR_LEFS)
SPARE_LEFS_soest_tex = $(TOP_LEFS)
SPARE_SETTINGS_sector := flow/sector/settings.tcl
SPARE_SETTINGS_soest_tex := flow/soest_tex/settings.tcl

# $(call check_spares,level,def,map)
check_spares = timeout $(SPARE_TIMEOUT) python3 scripts/check_spares.py --settings $(SPARE_SETTINGS_$1) \
  --map $3 --def $2 $(addprefix --lef ,$(SPARE_LEFS_$1)) $(if $(filter soest_tex,$1),--top-level)

# the final layouts and spare maps are read as they stand and never made from here, because another run may be
# rebuilding them, and a missing one fails the check
check-spares-sector:
	mkdir -p $(SECTOR)/reports
	$(call check_spares,sector,$(SECTOR)/final.def,$(SECTOR)/spares.tsv) > $(SECTOR)/reports/check_spares.txt \
	  || { status=$$?; cat $(SECTOR)/reports/check_spares.txt; exit $$status; }
	tail -n 1 $(SECTOR)/reports/check_spares.txt

check-spares-top:
	mkdir -p $(TOP)/reports
	$(call check_spares,soest_tex,$(TOP)/final.def,$(TOP)/spares.tsv) > $(TOP)/reports/check_spares.txt \
	  || { status=$$?; cat $(TOP)/reports/check_spares.txt; exit $$status; }
	tail -n 1 $(TOP)/reports/check_spares.txt

check-spares: check-spares-sector check-spares-top

# bad inputs made from the sector's final layout and map, each of which the check must refuse with its own
# FAIL line: a spare taken out, a spare output driving a signal net, every cluster drawn towards the die's
# origin to a fifth of its distance (in whole database units, so that map and DEF still agree), which leaves
# the far side of the die with no cluster near, and a line of the DEF that the check cannot read
SPARES_SELFTEST := $(SECTOR)/selftest-spares
SPARES_MAP := $(SECTOR)/spares.tsv

# $(call refused,input,exit status,FAIL line)
refused = status=0; $(call check_spares,sector,$(SPARES_SELFTEST)/$1.def,$(SPARES_SELFTEST)/$1.tsv) \
  > $(SPARES_SELFTEST)/$1.txt || status=$$?; \
  test $$status -eq $2 || { cat $(SPARES_SELFTEST)/$1.txt; echo "$1: exit status $$status, not $2"; exit 1; }; \
  grep -m 3 "$3" $(SPARES_SELFTEST)/$1.txt

check-spares-selftest:
	rm -rf $(SPARES_SELFTEST) && mkdir -p $(SPARES_SELFTEST)
	$(call check_spares,sector,$(SECTOR)/final.def,$(SPARES_MAP)) > $(SPARES_SELFTEST)/good.txt \
	  || { cat $(SPARES_SELFTEST)/good.txt; echo "the good inputs fail"; exit 1; }
	tail -n 1 $(SPARES_SELFTEST)/good.txt

	name=$$(awk -F'\t' '$$7 == "spare" {print $$1; exit}' $(SPARES_MAP)) && test -n "$$name" && \
	name="$$name" awk '/^COMPONENTS [0-9]+ ;/ {$$2 -= 1} \
	  $$1 == "-" && $$2 == ENVIRON["name"] && $$3 != "(" {next} \
	  {while ((at = index($$0, "( " ENVIRON["name"] " ")) > 0) { \
	    tail = substr($$0, at); $$0 = substr($$0, 1, at - 1) substr(tail, index(tail, ")") + 2)} print}' \
	  $(SECTOR)/final.def > $(SPARES_SELFTEST)/removed.def
	cp $(SPARES_MAP) $(SPARES_SELFTEST)/removed.tsv
	! cmp -s $(SECTOR)/final.def $(SPARES_SELFTEST)/removed.def
	$(call refused,removed,1,^FAIL placement: spare .* is not in the DEF)

	awk '$$1 == "MACRO" {macro = $$2} $$1 == "PIN" {pin = $$2} $$1 == "PIN" && $$2 == "CLK" {print macro, "CLK"} \
	  $$1 == "DIRECTION" && $$2 == "OUTPUT" {print macro, pin}' $(CELL_LEF) > $(SPARES_SELFTEST)/outputs.txt
	read -r spare pin <<< "$$(awk -F'\t' 'FNR == NR {split($$0, field, " "); \
	  if (field[2] == "CLK") flop[field[1]] = 1; else if (!(field[1] in output)) output[field[1]] = field[2]; next} \
	  $$7 == "spare" && !($$2 in flop) && ($$2 in output) {print $$1, output[$$2]; exit}' \
	  $(SPARES_SELFTEST)/outputs.txt $(SPARES_MAP))" && test -n "$$pin" && \
	spare="$$spare" pin="$$pin" awk '/^NETS [0-9]+ ;/ {nets = 1} \
	  nets && !done && $$1 == "-" && / \+ USE SIGNAL/ && !index($$0, "( " ENVIRON["spare"] " ") { \
	    head = "    - " $$2 " "; \
	    if (substr($$0, 1, length(head)) == head) { \
	      $$0 = head "( " ENVIRON["spare"] " " ENVIRON["pin"] " ) " substr($$0, length(head) + 1); done = 1}} \
	  {print}' $(SECTOR)/final.def > $(SPARES_SELFTEST)/driven.def
	cp $(SPARES_MAP) $(SPARES_SELFTEST)/driven.tsv
	! cmp -s $(SECTOR)/final.def $(SPARES_SELFTEST)/driven.def
	$(call refused,driven,1,^FAIL outputs: .* drives net )

	units=$$(awk '/^UNITS DISTANCE MICRONS/ {print $$4; exit}' $(SECTOR)/final.def) && \
	awk -F'\t' -v OFS='\t' -v units=$$units '$$7 == "spare" || $$7 == "tie" \
	  {$$3 = sprintf("%.3f", int(int($$3 * units + 0.5) / 5) / units); \
	   $$4 = sprintf("%.3f", int(int($$4 * units + 0.5) / 5) / units)} {print}' \
	  $(SPARES_MAP) > $(SPARES_SELFTEST)/moved.tsv && \
	awk -F'\t' '$$7 == "spare" || $$7 == "tie" {print $$1}' $(SPARES_MAP) > $(SPARES_SELFTEST)/moved.names && \
	awk 'FNR == NR {moved[$$0] = 1; next} \
	  /^COMPONENTS / {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && ($$2 in moved) {for (i = 4; i < NF; i++) if ($$i == "FIXED") { \
	    $$(i + 2) = int($$(i + 2) / 5); $$(i + 3) = int($$(i + 3) / 5)}} \
	  {print}' $(SPARES_SELFTEST)/moved.names $(SECTOR)/final.def > $(SPARES_SELFTEST)/moved.def
	! cmp -s $(SECTOR)/final.def $(SPARES_SELFTEST)/moved.def
	$(call refused,moved,1,^FAIL distance: )

	awk '{print} /^NETS [0-9]+ ;/ {print "    garbled"}' $(SECTOR)/final.def > $(SPARES_SELFTEST)/garbled.def
	cp $(SPARES_MAP) $(SPARES_SELFTEST)/garbled.tsv
	$(call refused,garbled,2,^FAIL input: .*unparsed line in NETS)
	@echo "check-spares-selftest: 4 bad inputs refused"

# nearest spares for a metal change at two registers: the ROI former's count of reserved queue places at the top,
# and the pair core's running flag in the sector
SPARE_CASE_NEEDS := sg13g2_sdfrbp_1:1 sg13g2_mux2_1:1 gate:4
SPARE_CASE_sector := u_engine.u_core.running$$_DFFE_PN0P_
SPARE_CASE_soest_tex := u_roi_former.reserved[0]$$_DFF_PP0_

# $(call spare_case,level,results)
spare_case = mkdir -p $2/reports && timeout $(SPARE_TIMEOUT) python3 scripts/spare_nearest.py --map $2/spares.tsv \
  --def $2/final.def $(addprefix --lef ,$(SPARE_LEFS_$1)) --liberty $(CELL_LIB_SLOW) --instance '$(SPARE_CASE_$1)' \
  $(addprefix --need ,$(SPARE_CASE_NEEDS)) > $2/reports/spare_case.txt || { cat $2/reports/spare_case.txt; exit 1; }; \
  cat $2/reports/spare_case.txt

spare-case:
	$(call spare_case,soest_tex,$(TOP))
	$(call spare_case,sector,$(SECTOR))

.PHONY: check-spares check-spares-sector check-spares-top check-spares-selftest spare-case
