# ----------------------------------------------------------------------------
# tools.mk  tool commands of the build
# ----------------------------------------------------------------------------

# Tools
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

comma := ,
empty :=
space := $(empty) $(empty)
open  := (
close := )

# Threads are pinned so that runs repeat exactly.
THREADS     ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,FILES,SDC,OUT,MACROS,BLACKBOXES,EXTRA_LIBS)
define synthesize
	rm -rf $(4) && mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_MACROS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_EXTRA_LIBS='$(7)' \
	KIT_DIR='$(KIT)' SYNTH_VT='$(VT)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH_TOOL) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Settings of the place and route tool beyond OpenROAD's commands, which
# the stages of both levels source on load
export LAYOUT_SETTINGS := tools/layout_settings.tcl

# Crosstalk timing and net table of a routed level, for the crosstalk screen
export CROSSTALK_SCREEN := tools/crosstalk_screen.tcl

# $(call layout,SCRIPT,LOG)
define layout
	$(PNR_TOOL) -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equivalence,TOP,FILES,NETLIST,STAGES,OUT,MACROS,REMOVED_OUTPUTS)
# The reference and the netlist lie one folder below the job, as the checker
# refuses inputs in its working folder and paths through links. Scan enable
# is held low, so the check covers functional mode only, and the scan
# outputs, which the RTL ties low until the chains are stitched, are taken
# off both designs.
EQUIV_GROUPS = AO INVBUF OA SEQ SIMPLE
EQUIV_LIBS = $(realpath $(foreach vt,$(VT),$(foreach group,$(EQUIV_GROUPS),\
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
EQUIV_MACRO_LIBS = $(foreach macro,$(1),$(realpath $(KIT))/lib/NLDM/$(macro).lib)

define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	perl -0pe '$(foreach port,$(7),s/$(comma)\s*$(port)\$(close);/$(close);/; s/$(comma)$(open)\s*$(close)$(port)$(comma)/$(comma)$$1/; s/\boutput $(open)\[\d+:\d+\] $(close)?$(port);/wire $$1$(port);/;)' \
	  $(3) > $(5)/in/netlist.v
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(EQUIV_LIBS) $(call EQUIV_MACRO_LIBS,$(6)),--lib $(lib)) \
	  $(foreach macro,$(6),--blackbox $(macro)) $(foreach port,$(7),--remove-port $(port)) \
	  --findings $(5)/in/findings.txt -o $(5)/in/reference.v $(2) > $(5)/ref.log 2>&1 \
	  || { tail -20 $(5)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(1)|' -e "s|@STAGES@|$$(realpath $(4))|" -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(call EQUIV_MACRO_LIBS,$(6)),'$(lib)'))|" \
	  tools/equivalence.yaml > $(5)/job.yaml
	cd "$$(realpath $(5))" && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1 \
	  || { tail -5 check.log; exit 1; }
	grep -E 'Verdict' $(5)/check.log
endef

# Target named after the tool, as CI calls it
.PHONY: eqcheck-partition
eqcheck-partition: equivalence-partition

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,FILELIST,TOP,SEED,LOG,PLUSARGS)
define simulate
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
	grep -q 'BENCH PASS' $(4) || { tail -30 $(4); echo "no BENCH PASS in $(4)"; exit 1; }
endef

# $(call check_simulation,FILELIST,TOP,LOG)
# One shell command for the project's check benches, which read their own
# logs. Timing checks of the cell models are off, as the benches run without
# delays.
check_simulation = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed 1 > $(3) 2>&1
