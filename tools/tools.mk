SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

comma := ,
space := $(subst x,,x x)

# $(call synthesize,top,results,sdc,sources,source folders)
define synthesize
$(SYNTHESIS) tools/synth.tcl threads=$(THREADS) top=$1 out_dir=$2 sdc=$3 sdc_dir=$(SIGNOFF_HOME) \
  "rtl_files=$4" "rtl_dirs=$5" "libs=$(LIBS_SLOW)" tech_lef=$(TECH_LEF) "lefs=$(CELL_LEF) $(MACRO_LEFS)" \
  "dont_use=$(DONT_USE)" > $2/logs/synth.log 2>&1 || { tail -n 40 $2/logs/synth.log; exit 1; }
! grep "SDC-00[0-9]" $2/logs/synth.log
endef

# $(call layout,script,log)
define layout
$(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit $1 > $2 2>&1 || { tail -n 40 $2; exit 1; }
endef

# $(call equivalence,top,netlist,stages,work folder,sources,source folders)
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with
# the inputs one below. Scan is held off, and the scan outputs leave both designs.
define equivalence
rm -rf $4 && mkdir -p $4/in
$(SYNTHESIS) ref --top $1 $(addprefix --lib ,$(LIBS_SLOW)) --remove-port scan_out --findings $4/in/ref.findings \
  $(addprefix -y ,$6) -o $4/in/ref.v $5 > $4/ref.log 2>&1 || { tail -n 40 $4/ref.log; exit 1; }
python3 tools/drop_ports.py $2 $4/in/net.v scan_out
cp -r $3 $4/in/stages
sed -e 's|@TOP@|$1|' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(LIBS_SLOW)))|" \
  -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $4/job.yaml
cd $$(realpath $4) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -n 40 run.log; exit 1; }
grep -h "Verdict" $4/run.log
endef

SIMULATOR := poppy

# $(call simulate,file list,bench top,log,run arguments)
# four states from X, the kit's cell models without delays, its memory models functional
define simulate
$(SIMULATOR) sim -nospecify +define+FUNCTIONAL -f $1 --top $2 --seed 1 --threads 4 --build-threads 4 $4 > $3 2>&1
endef

# $(call simulate_dump,file list,bench top,log,run arguments,vcd): the same run with every signal dumped
define simulate_dump
$(SIMULATOR) sim -nospecify +define+FUNCTIONAL -f $1 --top $2 --seed 1 --threads 4 --build-threads 4 -vcd $5 $4 > $3 2>&1
endef
