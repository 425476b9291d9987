# ----------------------------------------------------------------------------
# top.mk  partition abstract, floorplan and placement of the top
# ----------------------------------------------------------------------------

TOP_BUILD := $(BUILD)/top
TOP_FLOW  := flow/top/load.tcl flow/stages.tcl flow/port_cells.tcl

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

ABSTRACT_DIR   := $(TOP_BUILD)/abstract
# The routed partition once it exists, else the placed one
ABSTRACT_DB    ?= $(firstword $(wildcard $(PARTITION_DIR)/6_final.odb) $(PARTITION_DIR)/3_3_detailed.odb)
ABSTRACT_LIBS  := $(foreach corner,SS TT FF,$(ABSTRACT_DIR)/mfc_partition_$(corner).lib)
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/mfc_partition.lef $(ABSTRACT_LIBS)

.PHONY: abstract-partition
abstract-partition: $(ABSTRACT_VIEWS)

$(ABSTRACT_VIEWS): export ABSTRACT_DIR  := $(ABSTRACT_DIR)
$(ABSTRACT_VIEWS): export PARTITION_DB  := $(ABSTRACT_DB)
$(ABSTRACT_VIEWS): export PARTITION_SDC := $(PARTITION_SDC)

$(ABSTRACT_DIR)/mfc_partition.lef: export VIEW   := lef
$(ABSTRACT_DIR)/mfc_partition.lef: export CORNER := SS
$(ABSTRACT_DIR)/mfc_partition.lef: $(ABSTRACT_DB) flow/partition/abstract.tcl flow/stages.tcl
	mkdir -p $(ABSTRACT_DIR)
	$(call layout,flow/partition/abstract.tcl,$(ABSTRACT_DIR)/lef.log)
	test -s $@

# One session for each corner, so that no view takes another corner's delays.
$(ABSTRACT_DIR)/mfc_partition_%.lib: export VIEW   := liberty
$(ABSTRACT_DIR)/mfc_partition_%.lib: export CORNER  = $*
$(ABSTRACT_DIR)/mfc_partition_%.lib: $(ABSTRACT_DB) $(PARTITION_SDC) flow/partition/abstract.tcl flow/stages.tcl
	mkdir -p $(ABSTRACT_DIR)
	$(call layout,flow/partition/abstract.tcl,$(ABSTRACT_DIR)/liberty_$*.log)
	test -s $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS    := $(TOP_BUILD)/logs

TOP_FLOORPLAN_STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_power 6_scan
TOP_PLACE_STAGES     := 7_global 8_stitch 9_detail 9_1_spares
TOP_ROUTE_STAGES     := 10_clock 11_route_global 12_route_detail 13_eco 14_eco_shift 15_fill
1_floorplan_top     := floorplan
2_macros_top        := macros
3_pins_top          := pins
4_taps_top          := taps
5_power_top         := power
6_scan_top          := scan_swap
7_global_top        := global_place
8_stitch_top        := scan_stitch
9_detail_top        := detail_place
9_1_spares_top      := spares
10_clock_top        := clock
11_route_global_top := route_global
12_route_detail_top := route_detail
13_eco_top          := eco
14_eco_shift_top    := eco
15_fill_top         := fill

TOP_STAGES    := $(TOP_FLOORPLAN_STAGES) $(TOP_PLACE_STAGES) $(TOP_ROUTE_STAGES)
TOP_STAGE_DBS := $(foreach stage,$(TOP_STAGES),$(TOP_BUILD)/$(stage).odb)

$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_REPORTS)/clock.txt $(TOP_BUILD)/mfc_top.bumps.toml: export ABSTRACT_DIR := $(ABSTRACT_DIR)
$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_REPORTS)/clock.txt $(TOP_BUILD)/mfc_top.bumps.toml: export TOP_NETLIST  := $(TOP_SYNTH)
$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_REPORTS)/clock.txt $(TOP_BUILD)/mfc_top.bumps.toml: export TOP_SDC      := $(TOP_SDC)
$(TOP_STAGE_DBS): export TOP_SHIFT_SDC := $(TOP_SHIFT_SDC)
$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_REPORTS)/clock.txt $(TOP_BUILD)/mfc_top.bumps.toml: export RESULTS_DIR  := $(TOP_BUILD)
$(TOP_STAGE_DBS) $(TOP_REPORTS)/summary.txt $(TOP_REPORTS)/clock.txt $(TOP_BUILD)/mfc_top.bumps.toml: export REPORTS_DIR  := $(TOP_REPORTS)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_SYNTH) $(TOP_SDC) $(ABSTRACT_VIEWS)
$(TOP_BUILD)/2_macros.odb:    $(TOP_BUILD)/1_floorplan.odb
$(TOP_BUILD)/3_pins.odb:      $(TOP_BUILD)/2_macros.odb
$(TOP_BUILD)/4_taps.odb:      $(TOP_BUILD)/3_pins.odb
$(TOP_BUILD)/5_power.odb:     $(TOP_BUILD)/4_taps.odb
$(TOP_BUILD)/6_scan.odb:      $(TOP_BUILD)/5_power.odb
$(TOP_BUILD)/7_global.odb:    $(TOP_BUILD)/6_scan.odb
$(TOP_BUILD)/8_stitch.odb:    $(TOP_BUILD)/7_global.odb
$(TOP_BUILD)/9_detail.odb:    $(TOP_BUILD)/8_stitch.odb
$(TOP_BUILD)/9_1_spares.odb:  $(TOP_BUILD)/9_detail.odb flow/spare_cells.tcl
$(TOP_BUILD)/10_clock.odb:    $(TOP_BUILD)/9_1_spares.odb
$(TOP_BUILD)/11_route_global.odb: $(TOP_BUILD)/10_clock.odb flow/crosstalk_rules.tcl flow/drive_floor.tcl
$(TOP_BUILD)/12_route_detail.odb: $(TOP_BUILD)/11_route_global.odb
$(TOP_BUILD)/13_eco.odb:      $(TOP_BUILD)/12_route_detail.odb
$(TOP_BUILD)/14_eco_shift.odb: $(TOP_BUILD)/13_eco.odb $(TOP_SHIFT_SDC)
$(TOP_BUILD)/13_eco.odb $(TOP_BUILD)/14_eco_shift.odb: flow/hold_trim.tcl
$(TOP_BUILD)/15_fill.odb:     $(TOP_BUILD)/14_eco_shift.odb

# The ECO runs once for each mode.
$(TOP_BUILD)/13_eco.odb:       export ECO_MODE := func
$(TOP_BUILD)/14_eco_shift.odb: export ECO_MODE := shift

# Every stage script is a prerequisite of its own database only.
$(foreach stage,$(TOP_STAGES),\
  $(eval $(TOP_BUILD)/$(stage).odb: flow/top/$($(stage)_top).tcl $(TOP_FLOW) $(LAYOUT_SETTINGS)))
$(TOP_BUILD)/6_scan.odb $(TOP_BUILD)/8_stitch.odb $(TOP_BUILD)/10_clock.odb: flow/scan.tcl

$(TOP_STAGE_DBS):
	mkdir -p $(TOP_LOGS)
	$(call layout,flow/top/$($(basename $(notdir $@))_top).tcl,$(TOP_LOGS)/$(basename $(notdir $@)).log)
	test -s $@

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# The committed feed points must match the grid that the flow builds.
$(TOP_BUILD)/mfc_top.bumps.toml: export BUMPS_FILE := $(TOP_BUILD)/mfc_top.bumps.toml
$(TOP_BUILD)/mfc_top.bumps.toml: $(TOP_BUILD)/5_power.odb flow/top/bumps.tcl $(TOP_FLOW)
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
# The partition's whole power from its own sign-off run, where given
PARTITION_MW       ?=
TOP_LOGIC_MW       ?= 18

.PHONY: grid-drop-top
grid-drop-top: export BUMPS_FILE         := signoff/mfc_top.bumps.toml
grid-drop-top: export PARTITION_LOGIC_MW := $(PARTITION_LOGIC_MW)
grid-drop-top: export PARTITION_MW       := $(PARTITION_MW)
grid-drop-top: export TOP_LOGIC_MW       := $(TOP_LOGIC_MW)
grid-drop-top: export ABSTRACT_DIR       := $(ABSTRACT_DIR)
grid-drop-top: export TOP_SDC            := $(TOP_SDC)
grid-drop-top: export RESULTS_DIR        := $(TOP_BUILD)
grid-drop-top: export REPORTS_DIR        := $(TOP_REPORTS)
grid-drop-top: $(TOP_BUILD)/9_detail.odb flow/top/grid_drop.tcl check-bumps-top
	mkdir -p $(TOP_LOGS)
	$(call layout,flow/top/grid_drop.tcl,$(TOP_LOGS)/grid_drop.log)
	grep -E '^grid_drop:|^Net |^Worstcase IR drop|^Percentage drop' $(TOP_LOGS)/grid_drop.log

# ----------------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------------

$(TOP_REPORTS)/summary.txt: $(TOP_BUILD)/9_detail.odb flow/top/report.tcl $(TOP_FLOW)
	mkdir -p $(TOP_LOGS)
	$(call layout,flow/top/report.tcl,$(TOP_LOGS)/report.log)
	cat $@

$(TOP_BUILD)/pictures/placement.png: export KIT_DIR      := $(KIT)
$(TOP_BUILD)/pictures/placement.png: export ABSTRACT_DIR := $(ABSTRACT_DIR)
$(TOP_BUILD)/pictures/placement.png: export PICTURE_DEF  := $(TOP_BUILD)/placed.def
$(TOP_BUILD)/pictures/placement.png: export PICTURE_DIR  := $(TOP_BUILD)/pictures
$(TOP_BUILD)/pictures/placement.png: $(TOP_BUILD)/9_detail.odb flow/top/picture.tcl
	mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/top/picture.tcl \
	  > $(TOP_LOGS)/picture.log 2>&1 || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	test -s $@

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Insertion delay and skew at the port registers and the partition pins
$(TOP_REPORTS)/clock.txt: $(TOP_BUILD)/14_eco_shift.odb flow/top/clock_report.tcl $(TOP_FLOW)
	mkdir -p $(TOP_LOGS)
	CLOCK_CORNER=SS $(call layout,flow/top/clock_report.tcl,$(TOP_LOGS)/clock_report_SS.log)
	CLOCK_CORNER=FF $(call layout,flow/top/clock_report.tcl,$(TOP_LOGS)/clock_report_FF.log)
	cat $(TOP_REPORTS)/clock_SS.txt $(TOP_REPORTS)/clock_FF.txt > $@
	cat $@

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/15_fill.odb
	test -s $@

# The partition's GDS is merged once its routed layout exists. Until then its
# cell stays empty in the top's GDS, and the log says so. The register files
# have no layout in the kit, nor do the SRAMs inside the partition.
PARTITION_GDS   := $(wildcard $(PARTITION_DIR)/6_final.gds)
TOP_CELL_GDS     = $(wildcard $(KIT)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)
TOP_LEFS         = $(KIT)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(KIT)/lef/fakeregfile_128x64.lef $(ABSTRACT_DIR)/mfc_partition.lef
TOP_EMPTY_CELLS := fakeregfile_128x64 $(if $(PARTITION_GDS),fakeram_256x64 fakeram7_128x64,mfc_partition)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def flow/gds.py $(PARTITION_GDS)
	mkdir -p $(TOP_LOGS)
	klayout -zz -r flow/gds.py -rd design=$< -rd out=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd blocks="$(PARTITION_GDS)" -rd gds="$(TOP_CELL_GDS)" \
	  -rd allow_empty="$(TOP_EMPTY_CELLS)" \
	  > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	grep '^gds:' $(TOP_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-top place-top route-top slack-top early-top clean-top
floorplan-top: $(TOP_BUILD)/5_power.odb

place-top: $(TOP_BUILD)/9_detail.odb $(TOP_REPORTS)/summary.txt $(TOP_BUILD)/pictures/placement.png check-bumps-top

route-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_REPORTS)/clock.txt

# Slack and electrical checks of the routed top, in a folder of their own
slack-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(ABSTRACT_VIEWS)
	signoff run signoff/$(TOP).toml --only slack,electrical --out $(BUILD)/signoff_top_slack

# Constraints and taps against the sign-off limits, on the placed DEF or,
# with EARLY_TOP_INPUT=$(TOP_SYNTH), on the synthesized netlist.
EARLY_TOP_INPUT ?= $(TOP_BUILD)/placed.def
early-top: $(EARLY_TOP_INPUT) $(ABSTRACT_VIEWS)
	signoff run signoff/$(TOP).toml --early $(EARLY_TOP_INPUT)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/9_detail.odb
	test -s $@

clean-top:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.spef $(TOP_BUILD)/placed.def $(TOP_BUILD)/final.* $(TOP_REPORTS) $(TOP_LOGS) $(TOP_BUILD)/pictures

# ----------------------------------------------------------------------------
# Pictures of the routed levels for the README
# ----------------------------------------------------------------------------

# SRAM colours follow the order of the LEF files, so both pictures list the
# partition's masters first.
PICTURE_LEFS := $(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(KIT)/lef/$(macro).lef)

.PHONY: layout-picture layout-picture-partition
layout-picture: $(TOP_BUILD)/final.gds flow/layout_picture.py
	mkdir -p doc/images
	klayout -zz -r flow/layout_picture.py -rd gds=$< -rd out=doc/images/layout.png -rd width=1200 \
	  -rd lefs="$(PICTURE_LEFS)"

layout-picture-partition: $(PARTITION_DIR)/6_final.gds flow/layout_picture.py
	mkdir -p doc/images
	klayout -zz -r flow/layout_picture.py -rd gds=$< -rd out=doc/images/partition.png -rd width=1200 \
	  -rd lefs="$(PICTURE_LEFS)" -rd groups='g_subtable\[(\d+)\]'

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF abstract, Liberty and extracted parasitics at SS, TT and FF, final
# netlist and the SDC of each mode, for each level. Each Liberty view is
# written in a session of its own corner. The top's final layout defaults to
# the frozen top's, and the ECO's make points it at the ECO top.
HANDOFF_DIR       := $(BUILD)/handoff
TOP_FINAL_DB      ?= $(TOP_BUILD)/15_fill.odb
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/final.v
TOP_FINAL_GDS     ?= $(TOP_BUILD)/final.gds
TOP_VIEWS_DIR     ?= $(TOP_BUILD)/views
TOP_VIEW_LIBS     := $(foreach corner,SS TT FF,$(TOP_VIEWS_DIR)/mfc_top_$(corner).lib)

$(TOP_VIEWS_DIR)/mfc_top.lef $(TOP_VIEW_LIBS): export ABSTRACT_DIR := $(ABSTRACT_DIR)
$(TOP_VIEWS_DIR)/mfc_top.lef $(TOP_VIEW_LIBS): export TOP_NETLIST  := $(TOP_SYNTH)
$(TOP_VIEWS_DIR)/mfc_top.lef $(TOP_VIEW_LIBS): export TOP_SDC      := $(TOP_SDC)
$(TOP_VIEWS_DIR)/mfc_top.lef $(TOP_VIEW_LIBS): export RESULTS_DIR  := $(TOP_BUILD)
$(TOP_VIEWS_DIR)/mfc_top.lef $(TOP_VIEW_LIBS): export REPORTS_DIR  := $(TOP_REPORTS)
$(TOP_VIEWS_DIR)/mfc_top.lef $(TOP_VIEW_LIBS): export VIEWS_DIR    := $(TOP_VIEWS_DIR)
$(TOP_VIEWS_DIR)/mfc_top.lef $(TOP_VIEW_LIBS): export VIEWS_DB     := $(TOP_FINAL_DB)

$(TOP_VIEWS_DIR)/mfc_top.lef: export VIEW   := lef
$(TOP_VIEWS_DIR)/mfc_top.lef: export CORNER := SS
$(TOP_VIEWS_DIR)/mfc_top.lef: $(TOP_FINAL_DB) flow/top/views.tcl $(TOP_FLOW)
	mkdir -p $(TOP_VIEWS_DIR)
	$(call layout,flow/top/views.tcl,$(TOP_VIEWS_DIR)/lef.log)
	test -s $@

$(TOP_VIEWS_DIR)/mfc_top_%.lib: export VIEW   := liberty
$(TOP_VIEWS_DIR)/mfc_top_%.lib: export CORNER  = $*
$(TOP_VIEWS_DIR)/mfc_top_%.lib: $(TOP_FINAL_DB) $(TOP_SDC) flow/top/views.tcl $(TOP_FLOW)
	mkdir -p $(TOP_VIEWS_DIR)
	$(call layout,flow/top/views.tcl,$(TOP_VIEWS_DIR)/liberty_$*.log)
	test -s $@

# Every text view opens with the commit and the layout run that it came
# from, in a comment of its own format. The GDS has no room for one, so the
# manifest holds the checksum of every file. It also names the built GDS of
# each level with its checksum. The GDS carries no write time, so a GDS
# written again from the same DEF matches it.
HANDOFF_LOGS    ?= $(TOP_LOGS)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
handoff_header   = $(HANDOFF_LOGS)/$(1).header

liberty_comment := s|.*|/* & */|
slash_comment   := s|^|// |
hash_comment    := s|^|\# |

# $(call handoff_copy,LEVEL,SOURCE,TARGET,COMMENT)
handoff_copy = { sed -e '$(4)' $(call handoff_header,$(1)) && cat $(2); } > $(3)

# $(call handoff_run,LEVEL,DATABASE)
define handoff_run
	{ echo "Maipo-MFC $(1) hand-off view, written by make handoff"; \
	  echo "commit  $$(cat $(HANDOFF_LOGS)/commit), tree $$(cat $(HANDOFF_LOGS)/tree)"; \
	  echo "run     layout $(2) of $$(date -u -r $(2) '+%Y-%m-%d %H:%M:%S UTC')"; } > $(call handoff_header,$(1))
endef

# The SDC of each mode is written on the final layout with its clock
# reference resolved, then read alone on that layout and held to the
# constraints that the project's SDC gives.
# $(call handoff_sdc,LEVEL,MODE,DATABASE,SPEF)
handoff_sdc_env = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_DB=$(3) HANDOFF_SPEF='$(4)' \
  HANDOFF_HEADER=$(call handoff_header,$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc \
  HANDOFF_AS_READ=$(HANDOFF_LOGS)/$(1).$(2).as_read.sdc ABSTRACT_DIR=$(ABSTRACT_DIR)

define handoff_sdc
	HANDOFF_STEP=write $(call handoff_sdc_env,$(1),$(2),$(3),$(4)) \
	  $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1).$(2).log)
	HANDOFF_STEP=compare $(call handoff_sdc_env,$(1),$(2),$(3),$(4)) \
	  $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1).$(2).compare.log)
	grep -h '^handoff_sdc:' $(HANDOFF_LOGS)/$(1).$(2).log $(HANDOFF_LOGS)/$(1).$(2).compare.log

endef

PARTITION_FINAL := $(PARTITION_DIR)/6_final

.PHONY: handoff
handoff: $(TOP_FINAL_NETLIST) $(TOP_FINAL_GDS) $(PARTITION_FINAL).gds $(ABSTRACT_VIEWS) $(TOP_VIEWS_DIR)/mfc_top.lef $(TOP_VIEW_LIBS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR)/$(PARTITION) $(HANDOFF_DIR)/$(TOP) $(HANDOFF_LOGS)
	git rev-parse HEAD > $(HANDOFF_LOGS)/commit
	if [ -z "$$(git status --porcelain)" ]; then echo clean; else echo "with local changes"; fi > $(HANDOFF_LOGS)/tree
	$(call handoff_run,$(PARTITION),$(PARTITION_FINAL).odb)
	$(call handoff_run,$(TOP),$(TOP_FINAL_DB))

# Partition
	cp $(PARTITION_FINAL).gds $(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).gds
	$(call handoff_copy,$(PARTITION),$(PARTITION_FINAL).v,$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).v,$(slash_comment))
	$(call handoff_copy,$(PARTITION),$(ABSTRACT_DIR)/$(PARTITION).lef,$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).lef,$(hash_comment))
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,$(PARTITION),$(ABSTRACT_DIR)/$(PARTITION)_$$corner.lib,$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION)_$$corner.lib,$(liberty_comment)) || exit 1; \
	  $(call handoff_copy,$(PARTITION),$(ABSTRACT_DIR)/$(PARTITION)_$$corner.spef,$(HANDOFF_DIR)/$(PARTITION)/$(PARTITION)_$$corner.spef,$(slash_comment)) || exit 1; \
	done
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(PARTITION),$(mode),$(PARTITION_FINAL).odb,$(ABSTRACT_DIR)/$(PARTITION)_@CORNER@.spef))

# Top
	cp $(TOP_FINAL_GDS) $(HANDOFF_DIR)/$(TOP)/$(TOP).gds
	$(call handoff_copy,$(TOP),$(TOP_FINAL_NETLIST),$(HANDOFF_DIR)/$(TOP)/$(TOP).v,$(slash_comment))
	$(call handoff_copy,$(TOP),$(TOP_VIEWS_DIR)/$(TOP).lef,$(HANDOFF_DIR)/$(TOP)/$(TOP).lef,$(hash_comment))
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,$(TOP),$(TOP_VIEWS_DIR)/$(TOP)_$$corner.lib,$(HANDOFF_DIR)/$(TOP)/$(TOP)_$$corner.lib,$(liberty_comment)) || exit 1; \
	  $(call handoff_copy,$(TOP),$(TOP_VIEWS_DIR)/$(TOP)_$$corner.spef,$(HANDOFF_DIR)/$(TOP)/$(TOP)_$$corner.spef,$(slash_comment)) || exit 1; \
	done
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(TOP),$(mode),$(TOP_FINAL_DB),$(TOP_VIEWS_DIR)/$(TOP)_@CORNER@.spef))

# Manifest
	{ echo "# Maipo-MFC hand-off views, written by make handoff"; \
	  echo "# commit  $$(cat $(HANDOFF_LOGS)/commit)"; \
	  echo "# tree    $$(cat $(HANDOFF_LOGS)/tree)"; \
	  sed -n 's|^run  *|# run     |p' $(call handoff_header,$(PARTITION)) $(call handoff_header,$(TOP)); \
	  echo "# gds     $(PARTITION) $$(sha256sum < $(PARTITION_FINAL).gds | cut -c1-64) $(PARTITION_FINAL).gds"; \
	  echo "# gds     $(TOP) $$(sha256sum < $(TOP_FINAL_GDS) | cut -c1-64) $(TOP_FINAL_GDS)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(PARTITION)/* $(TOP)/*; } > $(HANDOFF_DIR)/MANIFEST.part
	mv $(HANDOFF_DIR)/MANIFEST.part $(HANDOFF_DIR)/MANIFEST
	ls -l $(HANDOFF_DIR)/$(PARTITION) $(HANDOFF_DIR)/$(TOP)
	grep '^#' $(HANDOFF_DIR)/MANIFEST
