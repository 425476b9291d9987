# ----------------------------------------------------------------------------
# layout.mk  functional ECO on the frozen top's clock stage
# ----------------------------------------------------------------------------

# The patch goes into the frozen top's database after its clock tree, and
# the top flow's own route, ECO and fill stages then run on it unchanged in
# the ECO's folder. Placement and tree of the frozen top stay as they are.
ECO_FROM        := 10_clock
ECO_TOP_DB      := $(ECO_TOP_DIR)/15_fill.odb
ECO_PATCH       := $(ECO_TOP_DIR)/patch.tcl
ECO_LOGS        := $(ECO_TOP_DIR)/logs
ECO_FROZEN      := $(ECO_TOP_DIR)/frozen.v $(ECO_TOP_DIR)/frozen.def
ECO_PATCHED     := $(ECO_TOP_DIR)/$(ECO_FROM).odb
ECO_LATER       := 11_route_global 12_route_detail 13_eco 14_eco_shift 15_fill
ECO_LATER_DBS   := $(foreach stage,$(ECO_LATER),$(ECO_TOP_DIR)/$(stage).odb)

# Liberty of every cell that either netlist holds, for their functions
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(ABSTRACT_DIR)/mfc_partition_SS.lib

$(ECO_FROZEN) $(ECO_PATCHED) $(ECO_LATER_DBS): export ABSTRACT_DIR  := $(ABSTRACT_DIR)
$(ECO_FROZEN) $(ECO_PATCHED) $(ECO_LATER_DBS): export TOP_SDC       := $(TOP_SDC)
$(ECO_FROZEN) $(ECO_PATCHED) $(ECO_LATER_DBS): export TOP_SHIFT_SDC := $(TOP_SHIFT_SDC)
$(ECO_FROZEN) $(ECO_PATCHED) $(ECO_LATER_DBS): export ECO_DIR       := $(ECO_TOP_DIR)
$(ECO_FROZEN) $(ECO_PATCHED) $(ECO_LATER_DBS): export ECO_PATCH     := $(ECO_PATCH)
$(ECO_FROZEN) $(ECO_PATCHED) $(ECO_LATER_DBS): export ECO_FROM      := $(ECO_FROM)
$(ECO_FROZEN): export RESULTS_DIR := $(TOP_BUILD)
$(ECO_FROZEN): export REPORTS_DIR := $(ECO_TOP_DIR)/reports

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

$(ECO_FROZEN) &: $(TOP_BUILD)/$(ECO_FROM).odb eco/frozen_netlist.tcl
	mkdir -p $(ECO_LOGS)
	$(call layout,eco/frozen_netlist.tcl,$(ECO_LOGS)/frozen_netlist.log)
	test -s $(ECO_TOP_DIR)/frozen.v

$(ECO_PATCH): $(ECO_FROZEN) $(ECO_SYNTH) $(ABSTRACT_LIBS) eco/netlist_patch.py checks/netlist.py
	python3 eco/netlist_patch.py --routed $(ECO_TOP_DIR)/frozen.v --def $(ECO_TOP_DIR)/frozen.def \
	  --new $(ECO_SYNTH) --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_TOP_DIR)/patch.txt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The patched stage, from the frozen top's
$(ECO_PATCHED): export RESULTS_DIR := $(TOP_BUILD)
$(ECO_PATCHED): export REPORTS_DIR := $(ECO_TOP_DIR)/reports
$(ECO_PATCHED): $(ECO_PATCH) $(TOP_BUILD)/$(ECO_FROM).odb eco/functional.tcl $(TOP_FLOW) $(LAYOUT_SETTINGS)
	mkdir -p $(ECO_LOGS)
	$(call layout,eco/functional.tcl,$(ECO_LOGS)/$(ECO_FROM).log)
	test -s $@

# The top flow's stages after it, as the frozen top runs them

$(ECO_LATER_DBS): export RESULTS_DIR  := $(ECO_TOP_DIR)
$(ECO_LATER_DBS): export REPORTS_DIR  := $(ECO_TOP_DIR)/reports
$(ECO_LATER_DBS): export TOP_NETLIST  := $(ECO_SYNTH)
$(ECO_TOP_DIR)/11_route_global.odb: $(ECO_PATCHED) flow/crosstalk_rules.tcl flow/drive_floor.tcl
$(ECO_TOP_DIR)/12_route_detail.odb: $(ECO_TOP_DIR)/11_route_global.odb
$(ECO_TOP_DIR)/13_eco.odb:          $(ECO_TOP_DIR)/12_route_detail.odb
$(ECO_TOP_DIR)/14_eco_shift.odb:    $(ECO_TOP_DIR)/13_eco.odb $(TOP_SHIFT_SDC)
$(ECO_TOP_DIR)/13_eco.odb $(ECO_TOP_DIR)/14_eco_shift.odb: flow/hold_trim.tcl
$(ECO_TOP_DIR)/15_fill.odb:         $(ECO_TOP_DIR)/14_eco_shift.odb
$(ECO_TOP_DIR)/13_eco.odb:       export ECO_MODE := func
$(ECO_TOP_DIR)/14_eco_shift.odb: export ECO_MODE := shift
$(foreach stage,$(ECO_LATER),\
  $(eval $(ECO_TOP_DIR)/$(stage).odb: flow/top/$($(stage)_top).tcl $(TOP_FLOW) $(LAYOUT_SETTINGS)))

$(ECO_LATER_DBS):
	mkdir -p $(ECO_LOGS)
	$(call layout,flow/top/$($(basename $(notdir $@))_top).tcl,$(ECO_LOGS)/$(basename $(notdir $@)).log)
	test -s $@

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v: $(ECO_TOP_DIR)/15_fill.odb
	test -s $@

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def flow/gds.py $(PARTITION_GDS)
	klayout -zz -r flow/gds.py -rd design=$< -rd out=$@ -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd blocks="$(PARTITION_GDS)" -rd gds="$(TOP_CELL_GDS)" \
	  -rd allow_empty="$(TOP_EMPTY_CELLS)" \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	grep '^gds:' $(ECO_LOGS)/gds.log

.PHONY: eco-top
eco-top: $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.gds
