# ----------------------------------------------------------------------------
# top.mk  partition abstract, floorplan and placement of the top
# ----------------------------------------------------------------------------

TOP_BUILD := $(BUILD)/top

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

ABSTRACT_DIR   := $(TOP_BUILD)/abstract
ABSTRACT_DB    ?= $(PARTITION_DIR)/3_3_detailed.odb
ABSTRACT_LIBS  := $(foreach corner,SS TT FF,$(ABSTRACT_DIR)/mfc_partition_$(corner).lib)
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/mfc_partition.lef $(ABSTRACT_LIBS)

.PHONY: abstract-partition
abstract-partition: $(ABSTRACT_VIEWS)

$(ABSTRACT_VIEWS): export ABSTRACT_DIR  := $(ABSTRACT_DIR)
$(ABSTRACT_VIEWS): export PARTITION_DB  := $(ABSTRACT_DB)
$(ABSTRACT_VIEWS): export PARTITION_SDC := $(PARTITION_SDC)

$(ABSTRACT_DIR)/mfc_partition.lef: export VIEW   := lef
$(ABSTRACT_DIR)/mfc_partition.lef: export CORNER := SS
$(ABSTRACT_DIR)/mfc_partition.lef: $(ABSTRACT_DB) flow/partition/abstract.tcl
	mkdir -p $(ABSTRACT_DIR)
	$(call layout,flow/partition/abstract.tcl,$(ABSTRACT_DIR)/lef.log)
	test -s $@

# One session for each corner, so that no view takes another corner's delays.
$(ABSTRACT_DIR)/mfc_partition_%.lib: export VIEW   := liberty
$(ABSTRACT_DIR)/mfc_partition_%.lib: export CORNER  = $*
$(ABSTRACT_DIR)/mfc_partition_%.lib: $(ABSTRACT_DB) $(PARTITION_SDC) flow/partition/abstract.tcl
	mkdir -p $(ABSTRACT_DIR)
	$(call layout,flow/partition/abstract.tcl,$(ABSTRACT_DIR)/liberty_$*.log)
	test -s $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS    := $(TOP_BUILD)/logs

TOP_FLOORPLAN_STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_power
TOP_PLACE_STAGES     := 6_global 7_detail
1_floorplan_top := floorplan
2_macros_top    := macros
3_pins_top      := pins
4_taps_top      := taps
5_power_top     := power
6_global_top    := global_place
7_detail_top    := detail_place

TOP_STAGE_DBS := $(foreach stage,$(TOP_FLOORPLAN_STAGES) $(TOP_PLACE_STAGES),$(TOP_BUILD)/$(stage).odb)

$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_BUILD)/mfc_top.bumps.toml: export ABSTRACT_DIR := $(ABSTRACT_DIR)
$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_BUILD)/mfc_top.bumps.toml: export TOP_NETLIST  := $(TOP_SYNTH)
$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_BUILD)/mfc_top.bumps.toml: export TOP_SDC      := $(TOP_SDC)
$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_BUILD)/mfc_top.bumps.toml: export RESULTS_DIR  := $(TOP_BUILD)
$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_BUILD)/mfc_top.bumps.toml: export REPORTS_DIR  := $(TOP_REPORTS)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_SYNTH) $(TOP_SDC) $(ABSTRACT_VIEWS)
$(TOP_BUILD)/2_macros.odb:    $(TOP_BUILD)/1_floorplan.odb
$(TOP_BUILD)/3_pins.odb:      $(TOP_BUILD)/2_macros.odb
$(TOP_BUILD)/4_taps.odb:      $(TOP_BUILD)/3_pins.odb
$(TOP_BUILD)/5_power.odb:     $(TOP_BUILD)/4_taps.odb
$(TOP_BUILD)/6_global.odb:    $(TOP_BUILD)/5_power.odb
$(TOP_BUILD)/7_detail.odb:    $(TOP_BUILD)/6_global.odb

# Every stage script is a prerequisite of its own database only.
$(foreach stage,$(TOP_FLOORPLAN_STAGES) $(TOP_PLACE_STAGES),\
  $(eval $(TOP_BUILD)/$(stage).odb: flow/top/$($(stage)_top).tcl flow/top/load.tcl))

$(TOP_STAGE_DBS):
	mkdir -p $(TOP_LOGS)
	$(call layout,flow/top/$($(basename $(notdir $@))_top).tcl,$(TOP_LOGS)/$(basename $(notdir $@)).log)
	test -s $@

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# The committed feed points must match the grid that the flow builds.
$(TOP_BUILD)/mfc_top.bumps.toml: export BUMPS_FILE := $(TOP_BUILD)/mfc_top.bumps.toml
$(TOP_BUILD)/mfc_top.bumps.toml: $(TOP_BUILD)/5_power.odb flow/top/bumps.tcl flow/top/load.tcl
	mkdir -p $(TOP_LOGS)
	$(call layout,flow/top/bumps.tcl,$(TOP_LOGS)/bumps.log)
	test -s $@

.PHONY: bumps-top check-bumps-top
bumps-top: $(TOP_BUILD)/mfc_top.bumps.toml
	cp $< signoff/mfc_top.bumps.toml

check-bumps-top: $(TOP_BUILD)/mfc_top.bumps.toml
	cmp $< signoff/mfc_top.bumps.toml \
	  || { echo "signoff/mfc_top.bumps.toml is stale: run make bumps-top"; exit 1; }

# Static drop of the placed top at 2.8 W/mm2 over the die, the design point of
# the grid. The partition and top logic powers are estimates until the
# workload gives the real ones.
PARTITION_LOGIC_MW ?= 46
TOP_LOGIC_MW       ?= 18

.PHONY: grid-drop-top
grid-drop-top: export BUMPS_FILE         := signoff/mfc_top.bumps.toml
grid-drop-top: export PARTITION_LOGIC_MW := $(PARTITION_LOGIC_MW)
grid-drop-top: export TOP_LOGIC_MW       := $(TOP_LOGIC_MW)
grid-drop-top: export ABSTRACT_DIR       := $(ABSTRACT_DIR)
grid-drop-top: export TOP_SDC            := $(TOP_SDC)
grid-drop-top: export RESULTS_DIR        := $(TOP_BUILD)
grid-drop-top: export REPORTS_DIR        := $(TOP_REPORTS)
grid-drop-top: $(TOP_BUILD)/7_detail.odb flow/top/grid_drop.tcl check-bumps-top
	mkdir -p $(TOP_LOGS)
	$(call layout,flow/top/grid_drop.tcl,$(TOP_LOGS)/grid_drop.log)
	grep -E '^grid_drop:|^Net |^Worstcase IR drop|^Percentage drop' $(TOP_LOGS)/grid_drop.log

# ----------------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------------

$(TOP_REPORTS)/summary.txt: $(TOP_BUILD)/7_detail.odb flow/top/report.tcl flow/top/load.tcl
	mkdir -p $(TOP_LOGS)
	$(call layout,flow/top/report.tcl,$(TOP_LOGS)/report.log)
	cat $@

$(TOP_BUILD)/pictures/placement.png: export KIT_DIR      := $(KIT)
$(TOP_BUILD)/pictures/placement.png: export ABSTRACT_DIR := $(ABSTRACT_DIR)
$(TOP_BUILD)/pictures/placement.png: export PICTURE_DEF  := $(TOP_BUILD)/placed.def
$(TOP_BUILD)/pictures/placement.png: export PICTURE_DIR  := $(TOP_BUILD)/pictures
$(TOP_BUILD)/pictures/placement.png: $(TOP_BUILD)/7_detail.odb flow/top/picture.tcl
	mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/top/picture.tcl \
	  > $(TOP_LOGS)/picture.log 2>&1 || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	test -s $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-top place-top early-top clean-top
floorplan-top: $(TOP_BUILD)/5_power.odb

place-top: $(TOP_BUILD)/7_detail.odb $(TOP_REPORTS)/summary.txt $(TOP_BUILD)/pictures/placement.png check-bumps-top

# Constraints and taps against the sign-off limits, on the placed DEF or,
# with EARLY_TOP_INPUT=$(TOP_SYNTH), on the synthesized netlist.
EARLY_TOP_INPUT ?= $(TOP_BUILD)/placed.def
early-top: $(EARLY_TOP_INPUT) $(ABSTRACT_VIEWS)
	signoff run signoff/$(TOP).toml --early $(EARLY_TOP_INPUT)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/7_detail.odb
	test -s $@

clean-top:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/placed.def $(TOP_REPORTS) $(TOP_LOGS) $(TOP_BUILD)/pictures
