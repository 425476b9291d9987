# ----------------------------------------------------------------------------
# Makefile  build of Maipo-MFC from RTL to placed partition
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place-partition

BUILD       := build
KIT         := $(BUILD)/kit/asap7
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3

# Threshold voltages of the standard cells
VT          := LVT RVT

include tools/tools.mk

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_STAMP   := $(KIT)/.ready

.PHONY: kit
kit: $(KIT_STAMP)

$(KIT_STAMP): flow/kit_setup.tcl
	tclsh flow/kit_setup.tcl $(FLOW_HOME)/platforms/asap7 $(KIT)
	touch $@

# The script's own check must fail on a copy that holds a withdrawn view
# again, here the installed platform's LEF of the 256x128 shape.
KIT_BAD = $(BAD_DIR)/kit

.PHONY: kit-setup-bad
kit-setup-bad: $(KIT_STAMP)
	rm -rf $(KIT_BAD) && mkdir -p $(dir $(KIT_BAD))
	cp -a $(KIT) $(KIT_BAD)
	cp $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(KIT_BAD)/lef/
	$(call expect_failure,$(BAD_DIR)/kit_setup.log,tclsh flow/kit_setup.tcl -check $(KIT_BAD),\
	  still.present.in.*lef/fakeram_256x128.lef files.in.*still.name.the.withdrawn.shape)
	rm -rf $(KIT_BAD)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

PARTITION         := mfc_partition
PARTITION_DIR     := $(BUILD)/partition
PARTITION_FILES   := $(call design_files,designs/$(PARTITION).json)
PARTITION_MACROS  := fakeram_256x64 fakeram7_128x64
PARTITION_SDC     := constraints/$(PARTITION).func.sdc
PARTITION_SYNTH   := $(PARTITION_DIR)/synth/$(PARTITION).v
PARTITION_FLOW    := flow/partition/settings.tcl flow/stages.tcl flow/port_cells.tcl

export KIT_DIR       := $(KIT)
export PARTITION_DIR
export FLOW_VT       := $(VT)

.PHONY: synth-partition floorplan-partition global-place-partition place-partition
.PHONY: check-floorplan-partition equivalence-partition early-partition

synth-partition: $(PARTITION_SYNTH)

$(PARTITION_SYNTH): $(KIT_STAMP) $(PARTITION_FILES) $(PARTITION_SDC) tools/synth.tcl designs/$(PARTITION).json
	$(call synthesize,$(PARTITION),$(PARTITION_FILES),$(PARTITION_SDC),$(PARTITION_DIR)/synth,$(PARTITION_MACROS),,)

# Floorplan stages, each from the database of the one before
FLOORPLAN_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_power 2_6_scan
2_1_floorplan_script := floorplan
2_2_macros_script    := macros
2_3_pins_script      := pins
2_4_taps_script      := taps
2_5_power_script     := power
2_6_scan_script      := scan_swap

PLACE_STAGES := 3_1_global 3_2_stitch 3_3_detailed 3_4_spares
3_1_global_script   := global_place
3_2_stitch_script   := scan_stitch
3_3_detailed_script := detailed_place
3_4_spares_script   := spares

# Clock tree, routing, ECO and filler stages
ROUTE_STAGES := 4_1_cts 5_1_global_route 5_2_detailed_route 5_3_eco 6_final
4_1_cts_script            := clock_tree
5_1_global_route_script   := global_route
5_2_detailed_route_script := detailed_route
5_3_eco_script            := eco
6_final_script            := final

$(PARTITION_DIR)/2_1_floorplan.odb: $(PARTITION_SYNTH) $(PARTITION_SDC)
$(PARTITION_DIR)/2_2_macros.odb:    $(PARTITION_DIR)/2_1_floorplan.odb
$(PARTITION_DIR)/2_3_pins.odb:      $(PARTITION_DIR)/2_2_macros.odb
$(PARTITION_DIR)/2_4_taps.odb:      $(PARTITION_DIR)/2_3_pins.odb
$(PARTITION_DIR)/2_5_power.odb:     $(PARTITION_DIR)/2_4_taps.odb
$(PARTITION_DIR)/2_6_scan.odb:      $(PARTITION_DIR)/2_5_power.odb
$(PARTITION_DIR)/3_1_global.odb:    $(PARTITION_DIR)/2_6_scan.odb
$(PARTITION_DIR)/3_2_stitch.odb:    $(PARTITION_DIR)/3_1_global.odb
$(PARTITION_DIR)/3_3_detailed.odb:  $(PARTITION_DIR)/3_2_stitch.odb
$(PARTITION_DIR)/3_4_spares.odb:    $(PARTITION_DIR)/3_3_detailed.odb flow/spare_cells.tcl
$(PARTITION_DIR)/4_1_cts.odb:            $(PARTITION_DIR)/3_4_spares.odb
$(PARTITION_DIR)/5_1_global_route.odb:   $(PARTITION_DIR)/4_1_cts.odb flow/crosstalk_rules.tcl flow/drive_floor.tcl
$(PARTITION_DIR)/5_2_detailed_route.odb: $(PARTITION_DIR)/5_1_global_route.odb
$(PARTITION_DIR)/5_3_eco.odb:            $(PARTITION_DIR)/5_2_detailed_route.odb
$(PARTITION_DIR)/6_final.odb:            $(PARTITION_DIR)/5_3_eco.odb

$(PARTITION_DIR)/%.odb: $(PARTITION_FLOW) $(LAYOUT_SETTINGS)
	$(call layout,flow/partition/$($*_script).tcl,$(PARTITION_DIR)/$*.log)
	test -s $@

# Every stage script is a prerequisite of its own database only.
$(foreach stage,$(FLOORPLAN_STAGES) $(PLACE_STAGES) $(ROUTE_STAGES),\
  $(eval $(PARTITION_DIR)/$(stage).odb: flow/partition/$($(stage)_script).tcl))
$(PARTITION_DIR)/2_6_scan.odb $(PARTITION_DIR)/3_2_stitch.odb $(PARTITION_DIR)/4_1_cts.odb: flow/scan.tcl

floorplan-partition: $(PARTITION_DIR)/2_6_scan.odb

global-place-partition: $(PARTITION_DIR)/3_1_global.odb

place-partition: $(PARTITION_DIR)/3_3_detailed.odb $(PARTITION_DIR)/reports/timing.txt $(PARTITION_DIR)/placed.png

$(PARTITION_DIR)/reports/timing.txt: $(PARTITION_DIR)/3_3_detailed.odb flow/partition/reports.tcl
	$(call layout,flow/partition/reports.tcl,$(PARTITION_DIR)/reports.log)
	grep -E '^(wns|tns)' $@

$(PARTITION_DIR)/placed.png: $(PARTITION_DIR)/3_3_detailed.odb flow/partition/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/partition/picture.tcl \
	  > $(PARTITION_DIR)/picture.log 2>&1 || { tail -20 $(PARTITION_DIR)/picture.log; exit 1; }
	test -s $@

.PHONY: cts-partition route-partition final-partition
cts-partition: $(PARTITION_DIR)/4_1_cts.odb

route-partition: $(PARTITION_DIR)/5_2_detailed_route.odb

final-partition: $(PARTITION_DIR)/6_final.gds

# GDS merge of the routed DEF with the kit's cell layouts. The SRAMs have LEF
# views only, so their cells stay empty in the GDS.
PARTITION_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(VT),$(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
                  $(foreach macro,$(PARTITION_MACROS),$(KIT)/lef/$(macro).lef)
PARTITION_CELL_GDS := $(foreach vt,$(VT),$(KIT)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(PARTITION_DIR)/6_final.gds: $(PARTITION_DIR)/6_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(PARTITION_DIR)/6_final.def -rd out=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(PARTITION_LEFS)" -rd blocks="" -rd gds="$(PARTITION_CELL_GDS)" \
	  -rd allow_empty="$(PARTITION_MACROS)" \
	  > $(PARTITION_DIR)/gds.log 2>&1 || { tail -20 $(PARTITION_DIR)/gds.log; exit 1; }
	grep '^gds:' $(PARTITION_DIR)/gds.log

check-floorplan-partition: export CHECK_STAGE := 3_3_detailed
check-floorplan-partition: $(PARTITION_DIR)/3_3_detailed.odb flow/check_floorplan.tcl
	$(call layout,flow/check_floorplan.tcl,$(PARTITION_DIR)/check_floorplan.log)
	grep -E '^check_floorplan' $(PARTITION_DIR)/check_floorplan.log

# Equivalence of the last netlist of the CI flow with the RTL
equivalence-partition: $(PARTITION_DIR)/3_3_detailed.odb
	$(call equivalence,$(PARTITION),$(PARTITION_FILES),$(PARTITION_DIR)/3_3_detailed.v,$(PARTITION_DIR)/synth/stages,$(PARTITION_DIR)/equivalence,$(PARTITION_MACROS),scan_out)

# Constraints and taps of the placed partition against the sign-off limits
early-partition: $(PARTITION_DIR)/3_3_detailed.odb
	signoff run signoff/$(PARTITION).toml --early $(PARTITION_DIR)/3_3_detailed.def

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP         := mfc_top
TOP_DIR     := $(BUILD)/synth/$(TOP)
TOP_FILES   := $(call design_files,designs/$(TOP).json)
TOP_SDC     := constraints/$(TOP).func.sdc
TOP_SYNTH   := $(TOP_DIR)/$(TOP).v
TOP_MACROS  := fakeregfile_128x64

.PHONY: synth-top
synth-top: $(TOP_SYNTH)

# The partition is hardened apart and stays a black box here.
$(TOP_SYNTH): $(KIT_STAMP) $(TOP_FILES) $(TOP_SDC) tools/synth.tcl designs/$(TOP).json
	$(call synthesize,$(TOP),$(TOP_FILES),$(TOP_SDC),$(TOP_DIR),$(TOP_MACROS),$(PARTITION),)

-include flow/top/top.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

BENCH_LIST  := $(BUILD)/bench/files.f

.PHONY: bench
bench: $(KIT_STAMP) $(TOP_FILES)
	mkdir -p $(BUILD)/bench
	python3 -c "import json; d = json.load(open('designs/$(TOP).json')); print('\n'.join(d['files'] + d['bench']['files']))" > $(BENCH_LIST)
	echo "-v $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(BENCH_LIST)
	$(call simulate,$(BENCH_LIST),mfc_tb,1,$(BUILD)/bench/workload.log,+test=workload)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis, floorplan and placement of the partition with the flow's own
# checks, then the floorplan check, equivalence and early sign-off.
.PHONY: ci-flow
ci-flow: $(PARTITION_DIR)/reports/timing.txt
	$(MAKE) check-floorplan-partition
	$(MAKE) equivalence-partition
	$(MAKE) early-partition

.PHONY: clean-partition
clean-partition:
	rm -rf $(PARTITION_DIR)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include checks/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration, the README's test command
# ----------------------------------------------------------------------------

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early-top
ci-function: $(ECO_SOURCE)
	signoff run signoff/$(PARTITION).toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_$(PARTITION)
	signoff run $(ECO_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci_$(TOP)_eco

# The ECO top is not placed in CI, so its early run reads the synthesized
# netlist.
ci-early-top: $(ECO_SYNTH)
	signoff run $(ECO_CONFIG) --early $(ECO_SYNTH) --out $(BUILD)/signoff/ci_$(TOP)_eco.early

ci:
	$(MAKE) ci-flow
	$(MAKE) ci-early-top
	$(MAKE) ci-function

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------

# The partition and the ECO of the frozen top to GDS, the sign-off command
# on each, and the project's own checks with the ECO top in place of the
# frozen one, flat timing on the sign-off extraction of each corner. Every
# step runs and the target fails at the end if any step failed.
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-partition signoff-top-eco
signoff:
	$(MAKE) final-partition
	$(MAKE) route-top
	$(MAKE) eco-synth
	$(MAKE) eco-top
	status=0; \
	$(MAKE) signoff-partition || status=1; \
	$(MAKE) signoff-top-eco || status=1; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) $$check-eco || status=1; \
	done; \
	exit $$status

signoff-partition: $(ECO_SOURCE)
	signoff run signoff/$(PARTITION).toml --out $(SIGNOFF_DIR)/$(PARTITION)

signoff-top-eco: $(ECO_SOURCE)
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF)
