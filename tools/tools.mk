THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# synthesis: the script takes SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_MACROS, SYNTH_RESETS and SYNTH_OUT from the environment
SYNTH = $(GATESYN) tools/synth.tcl
# the same for a level with hardened partitions, which also takes SYNTH_BLOCK_LIBS and SYNTH_BLACKBOX
TOP_SYNTH = $(GATESYN) tools/synth_top.tcl
ELABORATE = $(GATESYN) elab

# placement and routing: one stage script a run, reading LEVEL and BUILD_DIR from the environment
PNR = $(LAYPNR) -exit -no_splash -no_init -threads $(THREADS)

# Equivalence of a gate netlist with its RTL, in folder $(1), from the synthesis folder $(2)
# that holds the stages, the netlist $(3), the top $(4), Liberty files $(5), RTL files $(6),
# clocks $(7) and the scan outputs $(8). The checker refuses inputs behind a symbolic link
# or in its working folder, so it runs in the real folder with its inputs one level down.
define EQUIVALENCE
rm -rf $(1)
mkdir -p $(1)/in
cp -r $(2)/stages $(1)/in/stages
python3 tools/eqcheck_netlist.py $(3) $(1)/in/net.v $(foreach port,$(8),--remove-port $(port))
$(GATESYN) ref --top $(4) $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(6) > $(1)/ref.log 2>&1
sed -e 's|@TOP@|$(4)|g' -e "s|@LIBS@|$(foreach lib,$(5),'$(lib)',)|" -e "s|@CLOCKS@|$(foreach clock,$(7),'$(clock)',)|" \
	-e 's|,\]|]|g' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_job.yaml > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -3 eqcheck.out; exit $$status
endef
