# ----------------------------------------------------------------------------
# eco.mk  patched sources, synthesis and checks of the top ECO
# ----------------------------------------------------------------------------

ECO_BUILD     := $(BUILD)/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_RTL_PATCH := eco/crossing.patch
ECO_SOURCE    := $(ECO_SRC)/.patched
ECO_CONFIG    := signoff/$(TOP)_eco.toml
ECO_SYNTH_DIR := $(ECO_BUILD)/synth/$(TOP)
ECO_SYNTH     := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_TOP_DIR   := $(ECO_BUILD)/top
ECO_SIGNOFF   := $(BUILD)/signoff/$(TOP)_eco

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen RTL, bench and design descriptions are copied and patched, and
# the copied descriptions are pointed at the copy's RTL and bench. Macros,
# models and documents are read from the root.
ECO_SOURCE_INPUTS := $(ECO_RTL_PATCH) rtl tb designs $(wildcard rtl/* tb/* designs/*)
ECO_DESIGNS       := $(ECO_SRC)/designs/$(PARTITION).json $(ECO_SRC)/designs/$(TOP).json

.PHONY: eco-source
eco-source: $(ECO_SOURCE)

# Fuzz is refused, so a hunk that no longer fits the frozen sources fails.
$(ECO_SOURCE): $(ECO_SOURCE_INPUTS)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -a rtl tb designs $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' $(ECO_DESIGNS)
	touch $@

# The partition's sign-off configuration names the copy's description.
early-partition: $(ECO_SOURCE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Read when the recipe runs, after the copy is made
ECO_TOP_FILES = $(call design_files,$(ECO_SRC)/designs/$(TOP).json)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SOURCE) $(KIT_STAMP) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,$(TOP),$(ECO_TOP_FILES),$(TOP_SDC),$(ECO_SYNTH_DIR),$(TOP_MACROS),$(PARTITION),)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

include eco/layout.mk

# Routed database, netlist and GDS of the ECO, unless the layout names its own
ECO_TOP_DB      ?= $(ECO_TOP_DIR)/2_fill.odb
ECO_TOP_NETLIST ?= $(ECO_TOP_DIR)/final.v
ECO_TOP_GDS     ?= $(ECO_TOP_DIR)/final.gds

# ----------------------------------------------------------------------------
# Project checks on the ECO top
# ----------------------------------------------------------------------------

# Each check of checks.mk runs in a make of its own, with the top's inputs
# taken from the ECO: its routed database and netlist, synthesized netlist,
# RTL, configuration and sign-off extraction. The partition's inputs and
# abstract stay as they are, and a check that covers both levels still
# does (XTALK_LEVELS=mfc_top on the command line narrows the screen).
ECO_CHECK_SETTINGS := \
  CHECK_TOP_DB=$(ECO_TOP_DB) \
  CHECK_TOP_SYNTH=$(ECO_SYNTH) \
  CHECK_TOP_CONFIG=$(ECO_CONFIG) \
  CHECK_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/@CORNER@.spef \
  FOUR_STATE_RTL='$$(ECO_TOP_FILES)' \
  XTALK_TOP_DB=$(ECO_TOP_DB) \
  XTALK_TOP_SIGNOFF=$(ECO_SIGNOFF) \
  COUNT_TOP_PLACED=$(ECO_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/@CORNER@.spef \
  FLAT_PARTITION_SPEF=$(BUILD)/signoff/$(PARTITION)/parasitics/@CORNER@.spef \
  HANDOFF_CHECK_TOP_GDS=$(ECO_TOP_GDS)

# Checks of make signoff, the cell count and the hand-off check
ECO_CHECKS        := check-targets scan-shift four-state port-cells pin-loads macro-clocks spare-reach crosstalk flat-timing
ECO_CHECK_TARGETS := $(addsuffix -eco,$(ECO_CHECKS) cell-count handoff-check)

.PHONY: $(ECO_CHECK_TARGETS)
$(ECO_CHECK_TARGETS):
	$(MAKE) $(@:-eco=) $(ECO_CHECK_SETTINGS)

four-state-eco: $(ECO_SOURCE)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The partition's views as make handoff gives them, and the top's from the
# ECO's database, netlist and GDS, with its LEF, Liberty and parasitics
# written in a views folder of the ECO's own.
ECO_TOP_VIEWS := $(ECO_TOP_DIR)/views

ECO_HANDOFF_SETTINGS := \
  TOP_FINAL_DB=$(ECO_TOP_DB) \
  TOP_FINAL_NETLIST=$(ECO_TOP_NETLIST) \
  TOP_FINAL_GDS=$(ECO_TOP_GDS) \
  TOP_VIEWS_DIR=$(ECO_TOP_VIEWS) \
  HANDOFF_LOGS=$(ECO_TOP_VIEWS)/handoff

.PHONY: handoff-eco
handoff-eco:
	$(MAKE) handoff $(ECO_HANDOFF_SETTINGS)

# ----------------------------------------------------------------------------
# Picture of the delivered top
# ----------------------------------------------------------------------------

.PHONY: layout-picture-eco
layout-picture-eco: $(ECO_TOP_DIR)/final.gds flow/layout_picture.py
	mkdir -p doc/images
	klayout -zz -r flow/layout_picture.py -rd gds=$< -rd out=doc/images/layout.png -rd width=1200 \
	  -rd lefs="$(PICTURE_LEFS)"
