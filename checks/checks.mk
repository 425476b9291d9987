# ----------------------------------------------------------------------------
# checks.mk  targets, scan, four-state, timing, crosstalk and hand-off checks
# ----------------------------------------------------------------------------

CHECKS := $(BUILD)/checks

# Inputs: the routed databases of both levels
CHECK_PARTITION_DB     ?= $(BUILD)/partition/6_final.odb
CHECK_TOP_DB           ?= $(BUILD)/top/15_fill.odb
CHECK_ABSTRACT_DIR     ?= $(BUILD)/top/abstract
CHECK_PARTITION_SYNTH  ?= $(BUILD)/partition/synth/mfc_partition.v
CHECK_TOP_SYNTH        ?= $(BUILD)/synth/mfc_top/mfc_top.v
CHECK_PARTITION_CONFIG ?= signoff/mfc_partition.toml
CHECK_TOP_CONFIG       ?= signoff/mfc_top.toml

# Netlists and estimated parasitics written from the databases
PARTITION_VIEWS := $(CHECKS)/views/mfc_partition
TOP_VIEWS       := $(CHECKS)/views/mfc_top
CHECK_PARTITION_NETLIST ?= $(PARTITION_VIEWS)/mfc_partition.v
CHECK_TOP_NETLIST       ?= $(TOP_VIEWS)/mfc_top.v

CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := macros/fakeram_256x64.v macros/fakeram7_128x64.v macros/fakeregfile_128x64.v

# A failed session is counted and the next one still runs, so every item
# is reported.
check_step = ( $(1) ) > /dev/null || status=1

.PHONY: check-targets scan-shift four-state flat-timing
.PHONY: check-targets-bad scan-shift-bad four-state-bad flat-timing-bad

check-targets scan-shift four-state flat-timing check-views: THREADS := 4
check-targets scan-shift four-state flat-timing check-views: export ABSTRACT_DIR := $(CHECK_ABSTRACT_DIR)
check-targets scan-shift four-state flat-timing check-views: export TOP_SDC := constraints/mfc_top.func.sdc

# ----------------------------------------------------------------------------
# Level views
# ----------------------------------------------------------------------------

# The views are written afresh by every check, because the databases belong
# to the flow, whose rules a prerequisite here would run.
.PHONY: check-views
check-views:
	mkdir -p $(PARTITION_VIEWS) $(TOP_VIEWS)
	CHECK_LEVEL=mfc_partition CHECK_DB=$(CHECK_PARTITION_DB) CHECK_OUT=$(PARTITION_VIEWS) \
	  $(call layout,checks/level_views.tcl,$(PARTITION_VIEWS)/views.log)
	CHECK_LEVEL=mfc_top CHECK_DB=$(CHECK_TOP_DB) CHECK_OUT=$(TOP_VIEWS) \
	  $(call layout,checks/level_views.tcl,$(TOP_VIEWS)/views.log)
	python3 checks/cell_models.py $(KIT)/verilog/stdcell $(CELL_MODELS)

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

TARGETS_DIR := $(CHECKS)/targets

check-targets: check-views
	rm -rf $(TARGETS_DIR) && mkdir -p $(TARGETS_DIR)
	status=0; \
	$(call check_step,CHECK_STAGE=$(basename $(notdir $(CHECK_PARTITION_DB))) PARTITION_DIR=$(dir $(CHECK_PARTITION_DB)) \
	  $(call layout,flow/check_floorplan.tcl,$(TARGETS_DIR)/floorplan.log)); \
	$(call check_step,python3 checks/targets.py floorplan --log $(TARGETS_DIR)/floorplan.log > $(TARGETS_DIR)/floorplan.txt); \
	$(call check_step,CHECK_LEVEL=mfc_partition CHECK_DB=$(CHECK_PARTITION_DB) CHECK_PART=layout \
	  $(call layout,checks/targets.tcl,$(TARGETS_DIR)/partition.log)); \
	$(call check_step,CHECK_LEVEL=mfc_top CHECK_DB=$(CHECK_TOP_DB) CHECK_PART=layout CHECK_LOG=$(TARGETS_DIR)/top.log \
	  $(call layout,checks/targets.tcl,$(TARGETS_DIR)/top.log)); \
	for mode in func shift; do \
	  budget=$$(python3 checks/targets.py budget --mode $$mode \
	    --partition-config $(CHECK_PARTITION_CONFIG) --top-config $(CHECK_TOP_CONFIG)) || { status=1; continue; }; \
	  $(call check_step,env $$budget CHECK_SHARE=0.6 CHECK_MODE=$$mode CHECK_LEVEL=mfc_top CHECK_DB=$(CHECK_TOP_DB) \
	    CHECK_PART=budget CHECK_LOG=$(TARGETS_DIR)/budget_$$mode.log \
	    $(call layout,checks/targets.tcl,$(TARGETS_DIR)/budget_$$mode.log)); \
	done; \
	$(call check_step,python3 checks/targets.py netlists \
	  --partition-synth $(CHECK_PARTITION_SYNTH) --partition-placed $(CHECK_PARTITION_NETLIST) \
	  --top-synth $(CHECK_TOP_SYNTH) --top-placed $(CHECK_TOP_NETLIST) > $(TARGETS_DIR)/netlists.txt); \
	cat $(TARGETS_DIR)/floorplan.txt $(TARGETS_DIR)/netlists.txt; \
	grep -h -E '^check_targets: (PASS|FAIL|NOTE|COUNT) ' $(TARGETS_DIR)/*.log | grep -v -E '^check_targets: (PASS|FAIL) \S+ (layout|budget)' ; \
	if [ $$status -ne 0 ]; then echo "check_targets: FAIL"; exit 1; fi; \
	echo "check_targets: PASS"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_DIR    := $(CHECKS)/scan
SCAN_LEVELS ?= mfc_partition mfc_top
SCAN_LIMIT  := 1200
scan_netlists_mfc_partition = $(CHECK_PARTITION_NETLIST)
scan_netlists_mfc_top       = $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)

scan-shift: check-views
	status=0; \
	for level in $(SCAN_LEVELS); do \
	  case $$level in \
	    mfc_partition) netlists="$(scan_netlists_mfc_partition)" ;; \
	    mfc_top)       netlists="$(scan_netlists_mfc_top)" ;; \
	    *)             echo "scan_shift: FAIL unknown level $$level"; status=1; continue ;; \
	  esac; \
	  directory=$(SCAN_DIR)/$$level; \
	  rm -rf $$directory && mkdir -p $$directory; \
	  python3 checks/scan_chains.py --top $$level --limit $(SCAN_LIMIT) --out $$directory $$netlists \
	    | sed "s/^scan_chains: /scan_chains: $$level /" || status=1; \
	  [ -s $$directory/scan_setup.svh ] || { echo "scan_shift: FAIL $$level no bench set-up"; status=1; continue; }; \
	  { echo "+incdir+$$directory"; \
	    for model in $(CELL_MODELS) $(MACRO_MODELS); do echo "-v $$model"; done; \
	    for netlist in $$netlists; do echo $$netlist; done; \
	    echo checks/scan_shift_tb.sv; } > $$directory/files.f; \
	  $(call check_step,$(call check_simulation,$$directory/files.f,scan_shift_tb,$$directory/simulation.log)); \
	  grep -E '^(scan_shift:|ERROR|BENCH)' $$directory/simulation.log | sed "s/^scan_shift: /scan_shift: $$level /" \
	    || { echo "scan_shift: FAIL $$level simulation gave no result"; tail -5 $$directory/simulation.log; status=1; }; \
	  grep -q '^BENCH PASS' $$directory/simulation.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "scan_shift: FAIL"; exit 1; fi; \
	echo "scan_shift: PASS"

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------

FOUR_STATE_DIR  := $(CHECKS)/four_state
FOUR_STATE_RUNS ?= rtl netlist
FOUR_STATE_RTL  ?= $(call design_files,designs/mfc_top.json)
four_state_files_rtl     = $(FOUR_STATE_RTL)
four_state_files_netlist = $(CHECK_PARTITION_SYNTH) $(CHECK_TOP_SYNTH)

four-state: check-views
	status=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  case $$run in \
	    rtl)     files="$(four_state_files_rtl)" ;; \
	    netlist) files="$(four_state_files_netlist)" ;; \
	    *)       echo "four_state: FAIL unknown run $$run"; status=1; continue ;; \
	  esac; \
	  directory=$(FOUR_STATE_DIR)/$$run; \
	  rm -rf $$directory && mkdir -p $$directory; \
	  { for model in $(CELL_MODELS) $(MACRO_MODELS); do echo "-v $$model"; done; \
	    for file in $$files; do echo $$file; done; \
	    echo checks/four_state_tb.sv; } > $$directory/files.f; \
	  $(call check_step,$(call check_simulation,$$directory/files.f,four_state_tb,$$directory/simulation.log)); \
	  grep -E '^(four_state:|ERROR|BENCH)' $$directory/simulation.log | sed "s/^four_state: /four_state: $$run /" \
	    || { echo "four_state: FAIL $$run simulation gave no result"; tail -5 $$directory/simulation.log; status=1; }; \
	  grep -q '^BENCH PASS' $$directory/simulation.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "four_state: FAIL"; exit 1; fi; \
	echo "four_state: PASS"

# ----------------------------------------------------------------------------
# Flat timing of the top with its partitions
# ----------------------------------------------------------------------------

# Without extracted SPEF the run takes the placement estimates and says so.
FLAT_DIR               := $(CHECKS)/flat_timing
FLAT_CORNERS           ?= SS FF
FLAT_MODES             ?= func shift
FLAT_TOP_SPEF          ?=
FLAT_PARTITION_SPEF    ?=
FLAT_PARASITICS        := $(if $(FLAT_TOP_SPEF)$(FLAT_PARTITION_SPEF),extracted,estimated)
FLAT_CLOCKS            ?= $(if $(filter extracted,$(FLAT_PARASITICS)),propagated,ideal)
flat_top_spef           = $(or $(FLAT_TOP_SPEF),$(TOP_VIEWS)/mfc_top.estimated.spef)
flat_partition_spef     = $(or $(FLAT_PARTITION_SPEF),$(PARTITION_VIEWS)/mfc_partition.estimated.spef)

flat-timing: export FLAT_TOP_NETLIST       = $(CHECK_TOP_NETLIST)
flat-timing: export FLAT_PARTITION_NETLIST = $(CHECK_PARTITION_NETLIST)
flat-timing: export FLAT_TOP_SPEF_FILE     = $(flat_top_spef)
flat-timing: export FLAT_PARTITION_SPEF_FILE = $(flat_partition_spef)
flat-timing: export FLAT_PARASITICS := $(FLAT_PARASITICS)
flat-timing: export FLAT_CLOCKS := $(FLAT_CLOCKS)
flat-timing: check-views
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT_DIR)/$$corner.$$mode.log; \
	    $(call check_step,FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP_SPEF=$$FLAT_TOP_SPEF_FILE \
	      FLAT_PARTITION_SPEF=$$FLAT_PARTITION_SPEF_FILE $(call layout,checks/flat_timing.tcl,$$log)); \
	    grep -h -E '^flat_timing: (PASS|FAIL|NOTE) ' $$log \
	      || { echo "flat_timing: FAIL $$corner $$mode gave no result"; tail -5 $$log; status=1; }; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat_timing: FAIL"; exit 1; fi; \
	echo "flat_timing: PASS"

# ----------------------------------------------------------------------------
# Port cells, pin loads and macro clocks
# ----------------------------------------------------------------------------

# Every port cell of both levels stands within 10 um of its pin.
PORT_CELLS_DIR    := $(CHECKS)/port_cells
PORT_REACH_PARTITION ?= 10
PORT_REACH_TOP    ?= 10
# The APB address is word aligned, so its two low bits are not read
PORT_UNUSED_TOP   := apb_paddr[0] apb_paddr[1]
CHECK_PARTITION_SPEF ?= $(BUILD)/signoff/mfc_partition/parasitics/@CORNER@.spef
CHECK_TOP_SPEF       ?= $(BUILD)/signoff/mfc_top/parasitics/@CORNER@.spef
MACRO_CLOCKS_DIR  := $(CHECKS)/macro_clocks
MACRO_CLOCKS_WINDOW ?=

.PHONY: port-cells port-cells-bad macro-clocks macro-clocks-bad
port-cells:
	mkdir -p $(PORT_CELLS_DIR)
	status=0; \
	$(call check_step,CHECK_LEVEL=mfc_partition CHECK_DB=$(CHECK_PARTITION_DB) CHECK_REACH=$(PORT_REACH_PARTITION) \
	  $(call layout,checks/port_cells.tcl,$(PORT_CELLS_DIR)/partition.log)); \
	$(call check_step,CHECK_LEVEL=mfc_top CHECK_DB=$(CHECK_TOP_DB) CHECK_REACH=$(PORT_REACH_TOP) \
	  CHECK_UNUSED='$(PORT_UNUSED_TOP)' \
	  $(call layout,checks/port_cells.tcl,$(PORT_CELLS_DIR)/top.log)); \
	grep -h '^port_cells: ' $(PORT_CELLS_DIR)/partition.log $(PORT_CELLS_DIR)/top.log | grep -v 'FAIL mfc_top \S* \S* [0-9]'; \
	if [ $$status -ne 0 ]; then echo "port_cells: FAIL"; exit 1; fi; \
	echo "port_cells: PASS"

# Every input pin of the partition's timing views, the clock included,
# loads at most 10 fF at each corner.
PIN_LOADS_DIR      := $(CHECKS)/pin_loads
PIN_LOAD_PARTITION ?= 10
PIN_LOADS_LIBS     ?= $(foreach corner,SS TT FF,$(CHECK_ABSTRACT_DIR)/mfc_partition_$(corner).lib)

.PHONY: pin-loads pin-loads-bad
pin-loads:
	rm -rf $(PIN_LOADS_DIR) && mkdir -p $(PIN_LOADS_DIR)
	status=0; \
	for lib in $(PIN_LOADS_LIBS); do \
	  log=$(PIN_LOADS_DIR)/$$(basename $$lib .lib).log; \
	  python3 checks/pin_loads.py $$lib --limit $(PIN_LOAD_PARTITION) > $$log 2>&1 || status=1; \
	  cat $$log; \
	done; \
	if [ $$status -ne 0 ]; then echo "pin_loads: FAIL"; exit 1; fi; \
	echo "pin_loads: PASS"

# Each level and corner in a session of its own, on that corner's sign-off
# extraction.
macro-clocks: export ABSTRACT_DIR := $(CHECK_ABSTRACT_DIR)
macro-clocks: export TOP_SDC := constraints/mfc_top.func.sdc
macro-clocks:
	mkdir -p $(MACRO_CLOCKS_DIR)
	status=0; \
	for corner in SS FF; do \
	  $(call check_step,CHECK_WINDOW='$(MACRO_CLOCKS_WINDOW)' CHECK_LEVEL=mfc_partition CHECK_DB=$(CHECK_PARTITION_DB) CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(subst @CORNER@,$$corner,$(CHECK_PARTITION_SPEF)) PARTITION_DIR=$(dir $(CHECK_PARTITION_DB)) \
	    $(call layout,checks/macro_clocks.tcl,$(MACRO_CLOCKS_DIR)/partition_$$corner.log)); \
	  $(call check_step,CHECK_WINDOW='$(MACRO_CLOCKS_WINDOW)' CHECK_LEVEL=mfc_top CHECK_DB=$(CHECK_TOP_DB) CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(subst @CORNER@,$$corner,$(CHECK_TOP_SPEF)) CHECK_LOG=$(MACRO_CLOCKS_DIR)/top_$$corner.log \
	    $(call layout,checks/macro_clocks.tcl,$(MACRO_CLOCKS_DIR)/top_$$corner.log)); \
	done; \
	grep -h '^macro_clocks: ' $(MACRO_CLOCKS_DIR)/*.log; \
	if [ $$status -ne 0 ]; then echo "macro_clocks: FAIL"; exit 1; fi; \
	echo "macro_clocks: PASS"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare counts and the distance from every logic cell to its nearest spare,
# on the routed database of each level
SPARE_DIR    := $(CHECKS)/spares
SPARE_LEVELS ?= mfc_partition mfc_top
spare_db_mfc_partition = $(CHECK_PARTITION_DB)
spare_db_mfc_top       = $(CHECK_TOP_DB)

.PHONY: spare-reach spare-reach-bad
spare-reach: THREADS := 4
spare-reach:
	rm -rf $(SPARE_DIR) && mkdir -p $(SPARE_DIR)
	status=0; \
	for level in $(SPARE_LEVELS); do \
	  case $$level in \
	    mfc_partition) database=$(spare_db_mfc_partition) ;; \
	    mfc_top)       database=$(spare_db_mfc_top) ;; \
	    *)             echo "spare_reach: FAIL unknown level $$level"; status=1; continue ;; \
	  esac; \
	  log=$(SPARE_DIR)/$$level.log; \
	  $(call check_step,CHECK_LEVEL=$$level CHECK_DB=$$database CHECK_OUT=$(SPARE_DIR) \
	    $(call layout,checks/spare_reach.tcl,$$log)); \
	  grep -h '^spare_reach: ' $$log || { echo "spare_reach: FAIL $$level gave no result"; tail -5 $$log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "spare_reach: FAIL"; exit 1; fi; \
	echo "spare_reach: PASS"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check runs on its case under tests/cases/ and must fail, with the
# items that the case breaks among its failures.
BAD_DIR := $(CHECKS)/bad

# $(call expect_failure,LOG,COMMAND,PATTERN...)
define expect_failure
	mkdir -p $(BAD_DIR)
	if $(2) > $(1) 2>&1; then cat $(1); echo "the check passed a bad input"; exit 1; fi
	$(foreach pattern,$(3),grep -E '$(pattern)' $(1) || { cat $(1); echo "no line matching $(pattern) in $(1)"; exit 1; };)
	echo "the check failed as it must"
endef

check-targets-bad:
	$(call expect_failure,$(BAD_DIR)/check_targets.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets \
	    CHECK_PARTITION_SYNTH=tests/cases/check_targets_bad.v CHECK_TOP_SYNTH=tests/cases/check_targets_bad.v \
	    CHECK_PARTITION_CONFIG=tests/cases/check_targets_bad.toml,\
	  FAIL.mfc_partition[[:space:]]+slvt_synthesized FAIL.mfc_top[[:space:]]+slvt_synthesized \
	  FAIL.mfc_top[[:space:]]+budget_in_func)

scan-shift-bad:
	$(call expect_failure,$(BAD_DIR)/scan_shift.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_LEVELS=mfc_partition \
	    CHECK_PARTITION_NETLIST=tests/cases/scan_shift_bad.v,\
	  PASS.chain.0\b FAIL.chain.1\b FAIL.chain.2\b)

four-state-bad:
	$(call expect_failure,$(BAD_DIR)/four_state.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) four-state FOUR_STATE_RUNS=rtl FOUR_STATE_RTL=tests/cases/four_state_bad.sv,\
	  rtl.PASS.lkp_ready rtl.FAIL.res_valid rtl.FAIL.apb_pslverr)

flat-timing-bad:
	$(call expect_failure,$(BAD_DIR)/flat_timing.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_CORNERS=SS FLAT_MODES=func \
	    FLAT_PARTITION_SPEF=tests/cases/flat_timing_bad.spef FLAT_TOP_SPEF=$(TOP_VIEWS)/mfc_top.estimated.spef,\
	  spef.fault flat_timing:.FAIL$$)

# The top is held to 1 um, and the partition is read from a scratch copy of
# its routed database in which two port cells stand 20 um from their places
# and a third has become a delay cell.
PORT_CELLS_BAD_DB := $(BAD_DIR)/port_cells_bad.odb

port-cells-bad:
	mkdir -p $(BAD_DIR)
	CHECK_DB=$(CHECK_PARTITION_DB) CHECK_OUT=$(PORT_CELLS_BAD_DB) \
	  $(call layout,tests/cases/port_cells_bad.tcl,$(BAD_DIR)/port_cells_bad.log)
	grep '^port cells bad case: ' $(BAD_DIR)/port_cells_bad.log
	$(call expect_failure,$(BAD_DIR)/port_cells.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-cells PORT_REACH_TOP=1 \
	    CHECK_PARTITION_DB=$(PORT_CELLS_BAD_DB),\
	  FAIL.mfc_partition.scan_en.\S+.2[0-9.]+.um FAIL.mfc_partition.rsp_valid.\S+.2[0-9.]+.um \
	  FAIL.mfc_partition.cmd_valid.meets.the.delay.cell FAIL.mfc_partition..3.cells.of \
	  FAIL.mfc_top.*farther.than.1.um.or.behind port_cells:.FAIL$$)
	rm -f $(PORT_CELLS_BAD_DB)

macro-clocks-bad:
	$(call expect_failure,$(BAD_DIR)/macro_clocks.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) macro-clocks \
	    MACRO_CLOCKS_WINDOW="200 300",\
	  FAIL.mfc_partition.SS FAIL.mfc_top.FF macro_clocks:.FAIL$$)

# The partition's cluster whose loss leaves a cell farthest from the rest is
# removed from a scratch copy of the routed database.
SPARE_BAD_DB := $(BAD_DIR)/spare_reach_bad.odb

spare-reach-bad: THREADS := 4
spare-reach-bad:
	mkdir -p $(BAD_DIR)
	CHECK_LEVEL=mfc_partition CHECK_DB=$(CHECK_PARTITION_DB) CHECK_OUT=$(BAD_DIR) CHECK_REMOVE_OUT=$(SPARE_BAD_DB) \
	  $(call layout,checks/spare_reach.tcl,$(BAD_DIR)/spare_reach_remove.log)
	grep '^spare_reach: ' $(BAD_DIR)/spare_reach_remove.log
	$(call expect_failure,$(BAD_DIR)/spare_reach.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-reach SPARE_LEVELS=mfc_partition \
	    CHECK_PARTITION_DB=$(SPARE_BAD_DB) SPARE_DIR=$(BAD_DIR)/spares,\
	  FAIL.mfc_partition[[:space:]]+reach spare_reach:.FAIL$$)
	rm -f $(SPARE_BAD_DB)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each hand-off SDC is read alone into a fresh timing session with its
# level's hand-off netlist, Liberty and parasitics. The manifest must list
# every file with its checksum, and every text view must name its commit.
# The hand-off GDS of each level must carry the checksum that the manifest
# gives it and that the built GDS has now.
HANDOFF_CHECK_DIR    ?= $(BUILD)/handoff
HANDOFF_CHECK_PARTITION_GDS ?= $(BUILD)/partition/6_final.gds
HANDOFF_CHECK_TOP_GDS       ?= $(BUILD)/top/final.gds
HANDOFF_CHECK_LEVELS ?= mfc_partition mfc_top
HANDOFF_CHECK_MODES  ?= func shift
HANDOFF_CHECK_SDC    ?=
HANDOFF_CHECK_LOGS   := $(CHECKS)/handoff
HANDOFF_TEXT_VIEWS   := v lef lib spef sdc
# The top's input pins load at most this much at SS (fF)
HANDOFF_PIN_LOAD     ?= 10

.PHONY: handoff-check handoff-check-bad handoff-pin-loads-bad
handoff-check: THREADS := 4
handoff-check:
	rm -rf $(HANDOFF_CHECK_LOGS) && mkdir -p $(HANDOFF_CHECK_LOGS)
	status=0; \
	manifest=$(HANDOFF_CHECK_DIR)/MANIFEST; \
	if [ ! -s $$manifest ]; then \
	  echo "handoff_check: FAIL manifest no file $$manifest"; status=1; \
	else \
	  grep -v '^#' $$manifest | sed 's/^[0-9a-f]*  //' | sort > $(HANDOFF_CHECK_LOGS)/listed.txt; \
	  (cd $(HANDOFF_CHECK_DIR) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort) > $(HANDOFF_CHECK_LOGS)/present.txt; \
	  comm -3 $(HANDOFF_CHECK_LOGS)/listed.txt $(HANDOFF_CHECK_LOGS)/present.txt > $(HANDOFF_CHECK_LOGS)/unlisted.txt; \
	  if [ -s $(HANDOFF_CHECK_LOGS)/unlisted.txt ]; then \
	    sed 's/^\s*/handoff_check: FAIL manifest listed or present alone: /' $(HANDOFF_CHECK_LOGS)/unlisted.txt; status=1; \
	  fi; \
	  if (cd $(HANDOFF_CHECK_DIR) && grep -v '^#' MANIFEST | sha256sum --check --strict --quiet) > $(HANDOFF_CHECK_LOGS)/sums.txt 2>&1; then \
	    echo "handoff_check: PASS manifest $$(wc -l < $(HANDOFF_CHECK_LOGS)/listed.txt) checksums"; \
	  else \
	    sed 's/^/handoff_check: FAIL manifest /' $(HANDOFF_CHECK_LOGS)/sums.txt; status=1; \
	  fi; \
	  grep -E '^# commit  [0-9a-f]{40}$$' $$manifest > /dev/null \
	    || { echo "handoff_check: FAIL manifest names no commit"; status=1; }; \
	fi; \
	for level in $(HANDOFF_CHECK_LEVELS); do \
	  case $$level in \
	    mfc_partition) built=$(HANDOFF_CHECK_PARTITION_GDS) ;; \
	    mfc_top)       built=$(HANDOFF_CHECK_TOP_GDS) ;; \
	    *)             echo "handoff_check: FAIL gds unknown level $$level"; status=1; continue ;; \
	  esac; \
	  handed=$(HANDOFF_CHECK_DIR)/$$level/$$level.gds; \
	  if [ ! -s $$handed ] || [ ! -s $$built ] || [ ! -s $$manifest ]; then \
	    echo "handoff_check: FAIL $$level gds no file $$handed, $$built or $$manifest"; status=1; continue; \
	  fi; \
	  listed=$$(sed -n "s/^# gds  *$$level  *\([0-9a-f]\{64\}\) .*/\1/p" $$manifest); \
	  handed_sum=$$(sha256sum < $$handed | cut -c1-64); \
	  built_sum=$$(sha256sum < $$built | cut -c1-64); \
	  if [ -z "$$listed" ]; then \
	    echo "handoff_check: FAIL $$level gds the manifest gives no checksum"; status=1; \
	  elif [ "$$handed_sum" != "$$listed" ]; then \
	    echo "handoff_check: FAIL $$level gds hand-off $$handed_sum, manifest $$listed"; status=1; \
	  elif [ "$$built_sum" != "$$listed" ]; then \
	    echo "handoff_check: FAIL $$level gds built $$built_sum in $$built, manifest $$listed"; status=1; \
	  else \
	    echo "handoff_check: PASS $$level gds $$listed, hand-off and built $$built"; \
	  fi; \
	done; \
	for file in $(foreach view,$(HANDOFF_TEXT_VIEWS),$(HANDOFF_CHECK_DIR)/*/*.$(view)); do \
	  head -n 12 $$file | grep -E '^\S+ commit  [0-9a-f]{40}, tree ' > /dev/null \
	    || { echo "handoff_check: FAIL header $$file names no commit"; status=1; }; \
	done; \
	for level in $(HANDOFF_CHECK_LEVELS); do \
	  for mode in $(HANDOFF_CHECK_MODES); do \
	    log=$(HANDOFF_CHECK_LOGS)/$$level.$$mode.log; \
	    sdc=$(or $(HANDOFF_CHECK_SDC),$(HANDOFF_CHECK_DIR)/$$level/$$level.$$mode.sdc); \
	    $(call check_step,HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_CHECK_LEVEL=$$level \
	      HANDOFF_CHECK_MODE=$$mode HANDOFF_CHECK_SDC=$$sdc $(call layout,checks/handoff.tcl,$$log)); \
	    grep -h -E '^handoff_check: (PASS|FAIL|NOTE) ' $$log \
	      || { echo "handoff_check: FAIL $$level $$mode gave no result"; tail -5 $$log; status=1; }; \
	  done; \
	done; \
	if echo " $(HANDOFF_CHECK_LEVELS) " | grep -q ' mfc_top '; then \
	  $(call check_step,python3 checks/pin_loads.py $(HANDOFF_CHECK_DIR)/mfc_top/mfc_top_SS.lib \
	    --limit $(HANDOFF_PIN_LOAD) > $(HANDOFF_CHECK_LOGS)/pin_loads.log); \
	  sed 's/^pin_loads: /handoff_check: pin loads /' $(HANDOFF_CHECK_LOGS)/pin_loads.log; \
	fi; \
	if [ $$status -ne 0 ]; then echo "handoff_check: FAIL"; exit 1; fi; \
	echo "handoff_check: PASS"

# The built GDS is stood in for by a copy one byte longer, as a rebuild
# that no longer matches the hand-off would be.
HANDOFF_BAD_GDS := $(BAD_DIR)/handoff_changed.gds

handoff-check-bad:
	mkdir -p $(BAD_DIR)
	cp $(HANDOFF_CHECK_PARTITION_GDS) $(HANDOFF_BAD_GDS) && printf '\0' >> $(HANDOFF_BAD_GDS)
	$(call expect_failure,$(BAD_DIR)/handoff_check.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check HANDOFF_CHECK_LEVELS=mfc_partition \
	    HANDOFF_CHECK_MODES=func HANDOFF_CHECK_SDC=tests/cases/handoff_bad.sdc HANDOFF_CHECK_PARTITION_GDS=$(HANDOFF_BAD_GDS),\
	  FAIL.mfc_partition.func.sdc.*CKL.*not.found FAIL.mfc_partition.func.reference.*CKL \
	  FAIL.mfc_partition.gds.built handoff_check:.FAIL$$)
	rm -f $(HANDOFF_BAD_GDS)

# ----------------------------------------------------------------------------
# Base netlists
# ----------------------------------------------------------------------------

# The synthesized netlist of each level is not committed. Its checksum is,
# in the record below, and the check synthesizes both levels afresh at the
# recorded thread count and compares. The synthesis SDCs are committed
# constraints, not outputs, so the record holds the netlists alone.
BASE_NETLIST_RECORD  ?= designs/base_netlists.sha256
BASE_NETLIST_DIR     ?= $(BUILD)/base_netlist
BASE_NETLIST_THREADS := 4
BASE_NETLIST_LEVELS  := $(PARTITION) $(TOP)

# $(call base_netlist_compare,RECORD,DIR)
define base_netlist_compare
	status=0; \
	if [ ! -s $(1) ]; then echo "base_netlist: FAIL no record $(1)"; exit 1; fi; \
	grep -q -x '# threads $(BASE_NETLIST_THREADS)' $(1) \
	  || { echo "base_netlist: FAIL $(1) names no synthesis at $(BASE_NETLIST_THREADS) threads"; status=1; }; \
	unparsed=$$(grep -v '^#' $(1) | grep -v -E '^[0-9a-f]{64}  ($(subst $(space),|,$(BASE_NETLIST_LEVELS)))/[a-z_]+\.v$$' || true); \
	if [ -n "$$unparsed" ]; then echo "$$unparsed" | sed 's/^/base_netlist: FAIL unparsed line: /'; status=1; fi; \
	for level in $(BASE_NETLIST_LEVELS); do \
	  recorded=$$(sed -n "s|^\([0-9a-f]\{64\}\)  $$level/$$level\.v$$|\1|p" $(1)); \
	  netlist=$(2)/$$level/$$level.v; \
	  if [ -z "$$recorded" ]; then echo "base_netlist: FAIL $$level no checksum in $(1)"; status=1; continue; fi; \
	  if [ ! -s $$netlist ]; then echo "base_netlist: FAIL $$level no netlist $$netlist"; status=1; continue; fi; \
	  found=$$(sha256sum < $$netlist | cut -c1-64); \
	  if [ "$$found" = "$$recorded" ]; then \
	    echo "base_netlist: PASS $$level $$found"; \
	  else \
	    echo "base_netlist: FAIL $$level synthesized $$found, recorded $$recorded"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "base_netlist: FAIL"; exit 1; fi; \
	echo "base_netlist: PASS"
endef

.PHONY: base-netlist-synth base-netlist-check base-netlist-record base-netlist-check-bad
base-netlist-synth base-netlist-check base-netlist-record: THREADS := $(BASE_NETLIST_THREADS)

base-netlist-synth: $(KIT_STAMP)
	$(call synthesize,$(PARTITION),$(PARTITION_FILES),$(PARTITION_SDC),$(BASE_NETLIST_DIR)/$(PARTITION),$(PARTITION_MACROS),,)
	$(call synthesize,$(TOP),$(TOP_FILES),$(TOP_SDC),$(BASE_NETLIST_DIR)/$(TOP),$(TOP_MACROS),$(PARTITION),)

base-netlist-check: base-netlist-synth
	$(call base_netlist_compare,$(BASE_NETLIST_RECORD),$(BASE_NETLIST_DIR))

# Generator of the committed record
base-netlist-record: base-netlist-synth
	{ echo "# Maipo-MFC synthesized netlists of the base layers, written by make base-netlist-record"; \
	  echo "# threads $(BASE_NETLIST_THREADS)"; \
	  cd $(BASE_NETLIST_DIR) && sha256sum $(foreach level,$(BASE_NETLIST_LEVELS),$(level)/$(level).v); } > $(BASE_NETLIST_RECORD)
	cat $(BASE_NETLIST_RECORD)

# The check must fail on a record whose partition checksum is changed, and
# on netlists of which one partition cell has turned from RVT to LVT. Both
# cases read the netlists that base-netlist-check synthesized.
BASE_BAD_DIR := $(BAD_DIR)/base_netlist

base-netlist-check-bad:
	rm -rf $(BASE_BAD_DIR) && mkdir -p $(BASE_BAD_DIR)
	cp -a $(BASE_NETLIST_DIR)/$(PARTITION) $(BASE_NETLIST_DIR)/$(TOP) $(BASE_BAD_DIR)/
	sed -i '0,/_ASAP7_75t_R /s//_ASAP7_75t_L /' $(BASE_BAD_DIR)/$(PARTITION)/$(PARTITION).v
	cmp -s $(BASE_NETLIST_DIR)/$(PARTITION)/$(PARTITION).v $(BASE_BAD_DIR)/$(PARTITION)/$(PARTITION).v \
	  && { echo "the bad netlist is no different"; exit 1; } || true
	$(call expect_failure,$(BAD_DIR)/base_netlist_record.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) base-netlist-compare \
	    BASE_NETLIST_RECORD=tests/cases/base_netlists_bad.sha256,\
	  FAIL.$(PARTITION).synthesized.*recorded PASS.$(TOP) base_netlist:.FAIL$$)
	$(call expect_failure,$(BAD_DIR)/base_netlist_netlist.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) base-netlist-compare \
	    BASE_NETLIST_DIR=$(BASE_BAD_DIR),\
	  FAIL.$(PARTITION).synthesized.*recorded PASS.$(TOP) base_netlist:.FAIL$$)
	rm -rf $(BASE_BAD_DIR)

# Comparison alone, on netlists that are already synthesized
.PHONY: base-netlist-compare
base-netlist-compare:
	$(call base_netlist_compare,$(BASE_NETLIST_RECORD),$(BASE_NETLIST_DIR))

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# The routed DEF and GDS of both levels against the checksums of the
# release whose base layers they are, recorded from its make signoff run.
# The frozen top is held to its release's layers too, which the ECO reads.
BASE_LAYERS_RECORD ?= designs/base_layers.sha256
BASE_LAYERS_FILES  := partition/6_final.def partition/6_final.gds top/final.def top/final.gds \
                      eco/top/final.def eco/top/final.gds

.PHONY: base-layers-check base-layers-record base-layers-check-bad
base-layers-check:
	@test -s $(BASE_LAYERS_RECORD) || { echo "base_layers: FAIL no record $(BASE_LAYERS_RECORD)"; exit 1; }
	status=0; \
	for file in $(BASE_LAYERS_FILES); do \
	  recorded=$$(awk -v f=$$file '$$2 == f { print $$1 }' $(BASE_LAYERS_RECORD)); \
	  if [ -z "$$recorded" ]; then echo "base_layers: FAIL $$file has no recorded checksum"; status=1; continue; fi; \
	  if [ ! -s $(BUILD)/$$file ]; then echo "base_layers: FAIL no file $(BUILD)/$$file"; status=1; continue; fi; \
	  built=$$(sha256sum $(BUILD)/$$file | cut -d' ' -f1); \
	  if [ "$$built" = "$$recorded" ]; then echo "base_layers: PASS $$file $$built"; \
	  else echo "base_layers: FAIL $$file built $$built, recorded $$recorded"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "base_layers: FAIL"; exit 1; fi; \
	echo "base_layers: PASS"

base-layers-record:
	{ echo "# Maipo-MFC routed base layers, written by make base-layers-record from the release build"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  cd $(BUILD) && sha256sum $(BASE_LAYERS_FILES); } > $(BASE_LAYERS_RECORD)
	cat $(BASE_LAYERS_RECORD)

base-layers-check-bad:
	$(call expect_failure,$(BAD_DIR)/base_layers.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) base-layers-check \
	    BASE_LAYERS_RECORD=tests/cases/base_layers_bad.sha256,\
	  FAIL.partition/6_final.gds.built base_layers:.FAIL$$)

pin-loads-bad:
	$(call expect_failure,$(BAD_DIR)/pin_loads.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-loads PIN_LOADS_LIBS=tests/cases/pin_loads_bad.lib,\
	  FAIL.mfc_partition_SS.scan_en.32.80.fF pin_loads:.FAIL$$)

handoff-pin-loads-bad:
	$(call expect_failure,$(BAD_DIR)/handoff_pin_loads.log,\
	  python3 checks/pin_loads.py $(HANDOFF_CHECK_DIR)/mfc_top/mfc_top_SS.lib --limit 0.5,\
	  pin_loads:.FAIL)

# ----------------------------------------------------------------------------
# Crosstalk screen
# ----------------------------------------------------------------------------

# Each corner and mode is timed in a session of its own on the sign-off
# extraction, with the router's crosstalk terms off and on. The net table
# and the wire lengths by layer come from the first mode of each corner. The
# bound is the coupling that a quiet net's driver does not restore, as a
# share of the net's total capacitance (specification, Crosstalk).
XTALK_DIR           := $(CHECKS)/crosstalk
XTALK_LEVELS        ?= mfc_partition mfc_top
XTALK_CORNERS       ?= SS FF
XTALK_MODES         ?= func shift
XTALK_BOUND         := 0.30
XTALK_PARTITION_DB  ?= $(BUILD)/partition/6_final.odb
XTALK_TOP_DB        ?= $(BUILD)/top/15_fill.odb
XTALK_ABSTRACT_DIR  ?= $(BUILD)/top/abstract
XTALK_SIGNOFF_DIR   ?= $(BUILD)/signoff
XTALK_PARTITION_SIGNOFF ?= $(XTALK_SIGNOFF_DIR)/mfc_partition
XTALK_TOP_SIGNOFF       ?= $(XTALK_SIGNOFF_DIR)/mfc_top
xtalk_db_mfc_partition      = $(XTALK_PARTITION_DB)
xtalk_db_mfc_top            = $(XTALK_TOP_DB)
xtalk_signoff_mfc_partition = $(XTALK_PARTITION_SIGNOFF)
xtalk_signoff_mfc_top       = $(XTALK_TOP_SIGNOFF)
xtalk_spef                  = $(xtalk_signoff_$(1))/parasitics/$(2).spef

.PHONY: crosstalk crosstalk-bad
crosstalk: THREADS := 4
crosstalk:
	status=0; \
	for level in $(XTALK_LEVELS); do \
	  case $$level in \
	    mfc_partition) database=$(xtalk_db_mfc_partition); signoff=$(xtalk_signoff_mfc_partition) ;; \
	    mfc_top)       database=$(xtalk_db_mfc_top);       signoff=$(xtalk_signoff_mfc_top) ;; \
	    *)             echo "crosstalk: FAIL unknown level $$level"; status=1; continue ;; \
	  esac; \
	  directory=$(XTALK_DIR)/$$level; \
	  rm -rf $$directory && mkdir -p $$directory; \
	  spefs=""; \
	  for corner in $(XTALK_CORNERS); do \
	    spef=$$signoff/parasitics/$$corner.spef; \
	    spefs="$$spefs --spef $$corner=$$spef"; \
	    parts="timing nets"; \
	    for mode in $(XTALK_MODES); do \
	      log=$$directory/$$corner.$$mode.log; \
	      $(call check_step,XTALK_LEVEL=$$level XTALK_DB=$$database XTALK_CORNER=$$corner XTALK_MODE=$$mode \
	        XTALK_SPEF=$$spef XTALK_OUT=$$directory XTALK_PARTS="$$parts" XTALK_ABSTRACT_DIR=$(XTALK_ABSTRACT_DIR) \
	        $(call layout,$(CROSSTALK_SCREEN),$$log)); \
	      grep -h -E '^crosstalk: ' $$log | grep -v '^crosstalk: path ' \
	        || { echo "crosstalk: FAIL $$level $$corner $$mode gave no result"; status=1; }; \
	      parts=timing; \
	    done; \
	  done; \
	  python3 checks/crosstalk.py screen --level $$level --dir $$directory $$spefs --modes "$(XTALK_MODES)" \
	    --signoff $$signoff/report.json --bound $(XTALK_BOUND) \
	    > $$directory/screen.log 2>&1 || status=1; \
	  grep -h -E '^crosstalk: (FAIL|NOTE|PASS)' $$directory/screen.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "crosstalk: FAIL, reports in $(XTALK_DIR)/*/report.txt"; exit 1; fi; \
	echo "crosstalk: PASS, reports in $(XTALK_DIR)/*/report.txt"

# The partition's SS extraction with one clock leaf's couplings scaled up
# must fail the bound, and the same file with a broken line must fail to
# read. Timing is left out there, as the router's crosstalk terms come from
# the routed wires and not from the file. The cause tables must fail on a
# net whose wire lengths by layer miss a segment, and on a missing end
# whose stages no longer add up to its arrival.
XTALK_BAD_NET    := clknet_leaf_3_clk
XTALK_BAD_FACTOR := 300
XTALK_BAD_DIR    := $(BAD_DIR)/crosstalk
XTALK_BAD_CAUSES := $(XTALK_BAD_DIR)/causes

crosstalk-bad: THREADS := 4
crosstalk-bad:
	rm -rf $(XTALK_BAD_DIR) && mkdir -p $(XTALK_BAD_DIR)
	python3 checks/crosstalk.py scale --spef $(call xtalk_spef,mfc_partition,SS) --net $(XTALK_BAD_NET) \
	  --factor $(XTALK_BAD_FACTOR) --out $(XTALK_BAD_DIR)/scaled.spef
	XTALK_LEVEL=mfc_partition XTALK_DB=$(XTALK_PARTITION_DB) XTALK_CORNER=SS XTALK_MODE=func \
	  XTALK_SPEF=$(XTALK_BAD_DIR)/scaled.spef XTALK_OUT=$(XTALK_BAD_DIR) XTALK_PARTS=nets \
	  $(call layout,$(CROSSTALK_SCREEN),$(XTALK_BAD_DIR)/nets.log)
	$(call expect_failure,$(XTALK_BAD_DIR)/scaled.log,\
	  python3 checks/crosstalk.py screen --level mfc_partition --dir $(XTALK_BAD_DIR) \
	    --spef SS=$(XTALK_BAD_DIR)/scaled.spef --modes "" --bound $(XTALK_BOUND),\
	  FAIL.mfc_partition.bound.SS.clock:.1.nets $(XTALK_BAD_NET).+clock)
	sed '0,/^\*CAP$$/s//*CAP\nbroken line/' $(XTALK_BAD_DIR)/scaled.spef > $(XTALK_BAD_DIR)/broken.spef
	$(call expect_failure,$(XTALK_BAD_DIR)/broken.log,\
	  python3 checks/crosstalk.py screen --level mfc_partition --dir $(XTALK_BAD_DIR) \
	    --spef SS=$(XTALK_BAD_DIR)/broken.spef --modes "" --bound $(XTALK_BOUND),\
	  FAIL.*broken.spef:[0-9]+:.capacitance.line.not.understood)
	XTALK_LEVEL=mfc_partition XTALK_DB=$(XTALK_PARTITION_DB) XTALK_CORNER=SS XTALK_MODE=func \
	  XTALK_SPEF=$(call xtalk_spef,mfc_partition,SS) XTALK_OUT=$(XTALK_BAD_CAUSES) XTALK_PARTS="timing nets" \
	  $(call layout,$(CROSSTALK_SCREEN),$(XTALK_BAD_DIR)/causes.log)
	rm -rf $(XTALK_BAD_CAUSES)_wires $(XTALK_BAD_CAUSES)_stages
	cp -a $(XTALK_BAD_CAUSES) $(XTALK_BAD_CAUSES)_wires
	sed -i '2d' $(XTALK_BAD_CAUSES)_wires/wires.tsv
	$(call expect_failure,$(XTALK_BAD_DIR)/wires.log,\
	  python3 checks/crosstalk.py screen --level mfc_partition --dir $(XTALK_BAD_CAUSES)_wires \
	    --spef SS=$(call xtalk_spef,mfc_partition,SS) --modes func --bound $(XTALK_BOUND),\
	  FAIL.*wires.tsv:.net.\S+.has.[0-9.]+.um.by.layer.against)
	cp -a $(XTALK_BAD_CAUSES) $(XTALK_BAD_CAUSES)_stages
	sed -i '3d' $(XTALK_BAD_CAUSES)_stages/stages.SS.func.tsv
	$(call expect_failure,$(XTALK_BAD_DIR)/stages.log,\
	  python3 checks/crosstalk.py screen --level mfc_partition --dir $(XTALK_BAD_CAUSES)_stages \
	    --spef SS=$(call xtalk_spef,mfc_partition,SS) --modes func --bound $(XTALK_BOUND),\
	  FAIL.*stages.SS.func.tsv:.stages.of.(setup|hold).end.\S+.add.up.to)

# DC noise margins of the kit's small gates, from which the bound is chosen.
# Each corner runs at its library's supply and temperature.
NOISE_DIR     := $(CHECKS)/noise_margin
NOISE_MODELS  ?= $(PDK_ROOT)/asap7/models
noise_corner_SS := 0.63 100
noise_corner_FF := 0.77 0

.PHONY: noise-margin
noise-margin:
	rm -rf $(NOISE_DIR) && mkdir -p $(NOISE_DIR)
	echo "osdi $(NOISE_MODELS)/osdi/bsimcmg.osdi" > $(NOISE_DIR)/.spiceinit
	status=0; \
	for corner in SS FF; do \
	  case $$corner in SS) set -- $(noise_corner_SS) ;; FF) set -- $(noise_corner_FF) ;; esac; \
	  for vt in rvt lvt slvt; do \
	    deck=$(NOISE_DIR)/$$corner.$$vt.sp; \
	    sed -e "s|@MODELS@|$(NOISE_MODELS)/ngspice/7nm_$$corner.pm|" -e "s|@VDD@|$$1|g" -e "s|@TEMP@|$$2|" \
	      -e "s|@VT@|$$vt|g" checks/noise_margin.sp > $$deck; \
	    (cd $(NOISE_DIR) && ngspice -b $$(basename $$deck)) > $$deck.log 2>&1 || status=1; \
	    for gate in inv nand nand3 nor; do \
	      low=$$(sed -n "s/^$${gate}_vil *= *\(\S*\).*/\1/p" $$deck.log); \
	      high=$$(sed -n "s/^$${gate}_vih *= *\(\S*\).*/\1/p" $$deck.log); \
	      if [ -z "$$low" ] || [ -z "$$high" ]; then echo "noise_margin: FAIL $$corner $$vt $$gate no result in $$deck.log"; status=1; continue; fi; \
	      awk -v c=$$corner -v t=$$vt -v g=$$gate -v v=$$1 -v l=$$low -v h=$$high 'BEGIN { \
	        printf "noise_margin: %s %s %-4s low %3.0f mV (%2.0f%%)  high %3.0f mV (%2.0f%%)\n", \
	          c, t, g, l * 1e3, 100 * l / v, (v - h) * 1e3, 100 * (v - h) / v }'; \
	    done; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Crosstalk calibration
# ----------------------------------------------------------------------------

# The screen's glitch estimate against circuit simulation of the worst nets
# of each class at SS and FF, and the router's crosstalk delay against
# simulation of the stage that changes most on the worst setup paths at SS
# and hold paths at FF. Each level reads its sign-off extraction, its routed
# database and the net and endpoint tables of make crosstalk. The check fails
# where a simulated peak exceeds the estimate or a case cannot be simulated.
# The delay comparison is reported and judges no bound, but a stage whose
# worst change lies at an end of its aggressor sweep fails as undecided.
CALIBRATE_DIR        := $(CHECKS)/crosstalk_calibrate
CALIBRATE_LEVELS     ?= mfc_partition mfc_top
CALIBRATE_SCREEN_DIR ?= $(XTALK_DIR)
CALIBRATE_COUNT      ?= 3
CALIBRATE_PATHS      ?= 2
CALIBRATE_DELAY      ?= 1
CALIBRATE_ESTIMATE   ?= glitch
CALIBRATE_CASES      ?=
CALIBRATE_SWEEP_END  ?= 300
CELL_NETLISTS        ?= $(PDK_ROOT)/asap7/netlist
calibrate_liberty_mfc_partition = --liberty $(KIT)/lib/NLDM/fakeram_256x64.lib --liberty $(KIT)/lib/NLDM/fakeram7_128x64.lib
calibrate_liberty_mfc_top       = --liberty $(KIT)/lib/NLDM/fakeregfile_128x64.lib \
                                  --liberty $(XTALK_ABSTRACT_DIR)/mfc_partition_@CORNER@.lib \
                                  --partition-nets $(CALIBRATE_SCREEN_DIR)/mfc_partition/nets.@CORNER@.tsv

.PHONY: crosstalk-calibrate crosstalk-calibrate-bad crosstalk-calibrate-sweep-bad
crosstalk-calibrate: THREADS := 4
crosstalk-calibrate:
	status=0; \
	for level in $(CALIBRATE_LEVELS); do \
	  case $$level in \
	    mfc_partition) database=$(xtalk_db_mfc_partition); signoff=$(xtalk_signoff_mfc_partition); \
	                   extra="$(calibrate_liberty_mfc_partition)" ;; \
	    mfc_top)       database=$(xtalk_db_mfc_top);       signoff=$(xtalk_signoff_mfc_top); \
	                   extra="$(calibrate_liberty_mfc_top)" ;; \
	    *)             echo "crosstalk_spice: FAIL unknown level $$level"; status=1; continue ;; \
	  esac; \
	  directory=$(CALIBRATE_DIR)/$$level; \
	  rm -rf $$directory && mkdir -p $$directory; \
	  common="--level $$level --spef SS=$$signoff/parasitics/SS.spef --spef FF=$$signoff/parasitics/FF.spef \
	    --screen-dir $(CALIBRATE_SCREEN_DIR)/$$level --sdc constraints/$$level.func.sdc --kit $(KIT) \
	    --cell-netlists $(CELL_NETLISTS) --models $(NOISE_MODELS) $$extra --jobs $(THREADS)"; \
	  python3 checks/crosstalk_spice.py glitch $$common --out $$directory/glitch --count $(CALIBRATE_COUNT) \
	    --bound $(XTALK_BOUND) --estimate $(CALIBRATE_ESTIMATE) $(CALIBRATE_CASES) \
	    > $$directory/glitch.log 2>&1 || status=1; \
	  grep -h -E '^crosstalk_spice: ' $$directory/glitch.log \
	    || { echo "crosstalk_spice: FAIL $$level glitch gave no result"; tail -5 $$directory/glitch.log; status=1; }; \
	  [ "$(CALIBRATE_DELAY)" = 1 ] || continue; \
	  python3 checks/crosstalk_spice.py ends --level $$level --screen-dir $(CALIBRATE_SCREEN_DIR)/$$level \
	    --count $(CALIBRATE_PATHS) --out $$directory/paths > $$directory/ends.log 2>&1 || status=1; \
	  cat $$directory/ends.log; \
	  logs=""; \
	  for list in $$directory/paths/ends.*.txt; do \
	    [ -s $$list ] || { echo "crosstalk_spice: FAIL $$level no endpoints listed"; status=1; continue; }; \
	    name=$$(basename $$list .txt); corner=$$(echo $$name | cut -d. -f2); mode=$$(echo $$name | cut -d. -f3); \
	    log=$$directory/paths/$$corner.$$mode.log; \
	    $(call check_step,XTALK_LEVEL=$$level XTALK_DB=$$database XTALK_CORNER=$$corner XTALK_MODE=$$mode \
	      XTALK_SPEF=$$signoff/parasitics/$$corner.spef XTALK_OUT=$$directory/paths XTALK_PARTS=paths \
	      XTALK_PATH_ENDS=$$list XTALK_ABSTRACT_DIR=$(XTALK_ABSTRACT_DIR) $(call layout,$(CROSSTALK_SCREEN),$$log)); \
	    logs="$$logs --log $$log"; \
	  done; \
	  python3 checks/crosstalk_spice.py delay $$common $$logs --out $$directory/delay --sweep-end $(CALIBRATE_SWEEP_END) \
	    > $$directory/delay.log 2>&1 || status=1; \
	  grep -h -E '^crosstalk_spice: ' $$directory/delay.log \
	    || { echo "crosstalk_spice: FAIL $$level delay gave no result"; tail -5 $$directory/delay.log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "crosstalk_spice: FAIL, tables in $(CALIBRATE_DIR)/*/*/*.tsv"; exit 1; fi; \
	echo "crosstalk_spice: PASS, tables in $(CALIBRATE_DIR)/*/*/*.tsv"

# The partition's _05760_ at FF, whose far end the driver-only estimate
# falls short of (185 mV against 273 mV simulated in release 1.3.1), judged
# by that estimate must fail. Release 1.3 put the scan_en port cell at its
# pin, so scan_en, the net of earlier releases, no longer does.
crosstalk-calibrate-bad:
	$(call expect_failure,$(BAD_DIR)/crosstalk_calibrate.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) crosstalk-calibrate \
	    CALIBRATE_LEVELS=mfc_partition CALIBRATE_DELAY=0 CALIBRATE_ESTIMATE=plain \
	    CALIBRATE_CASES="--net _05760_ --corner FF" CALIBRATE_DIR=$(BAD_DIR)/crosstalk_calibrate,\
	  FAIL.mfc_partition.FF.other._05760_:.simulated crosstalk_spice:.FAIL..tables)

# The delay sweep held to +20 ps ends at the partition's worst setup stage
# (its change peaks at +50 ps in release 1.3.1) while the change still
# grows, and must fail as undecided.
crosstalk-calibrate-sweep-bad:
	$(call expect_failure,$(BAD_DIR)/crosstalk_calibrate_sweep.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) crosstalk-calibrate \
	    CALIBRATE_LEVELS=mfc_partition CALIBRATE_SWEEP_END=20 \
	    CALIBRATE_CASES="--net _05760_ --corner FF" CALIBRATE_DIR=$(BAD_DIR)/crosstalk_calibrate_sweep,\
	  ^crosstalk_spice:.FAIL.mfc_partition.*the.worst.change.lies.at.the.late.end.of.the.sweep \
	  ^crosstalk_spice:.FAIL..tables)

# ----------------------------------------------------------------------------
# Nets left over the glitch bound
# ----------------------------------------------------------------------------

# Every net of the screen's over.CORNER.tsv, and every net under the bound
# whose estimate exceeds the margin of one of its receivers, is simulated by
# the decks of the calibration and its peak at each receiver pin is held
# against that receiver's DC noise margin. Finished decks are kept and not run again, so
# an interrupted run resumes. LEFTOVERS_SAMPLE takes the first nets of each
# class instead, and fails for the nets it leaves out.
LEFTOVERS_DIR        := $(CHECKS)/crosstalk_leftovers
LEFTOVERS_LEVELS     ?= mfc_partition mfc_top
LEFTOVERS_SCREEN_DIR ?= $(XTALK_DIR)
LEFTOVERS_SAMPLE     ?= 0
LEFTOVERS_CASES      ?=
LEFTOVERS_SPEF        = $(foreach corner,$(XTALK_CORNERS),--spef $(corner)=$(call xtalk_spef,$(1),$(corner)))
leftovers_liberty_mfc_partition = --liberty $(KIT)/lib/NLDM/fakeram_256x64.lib --liberty $(KIT)/lib/NLDM/fakeram7_128x64.lib
leftovers_liberty_mfc_top       = --liberty $(KIT)/lib/NLDM/fakeregfile_128x64.lib \
                                  --liberty $(XTALK_ABSTRACT_DIR)/mfc_partition_@CORNER@.lib \
                                  --partition-nets $(LEFTOVERS_SCREEN_DIR)/mfc_partition/nets.@CORNER@.tsv

.PHONY: crosstalk-leftovers crosstalk-leftovers-bad
crosstalk-leftovers: THREADS := 4
crosstalk-leftovers:
	status=0; \
	for level in $(LEFTOVERS_LEVELS); do \
	  case $$level in \
	    mfc_partition) spefs="$(call LEFTOVERS_SPEF,mfc_partition)"; extra="$(leftovers_liberty_mfc_partition)" ;; \
	    mfc_top)       spefs="$(call LEFTOVERS_SPEF,mfc_top)";       extra="$(leftovers_liberty_mfc_top)" ;; \
	    *)             echo "crosstalk_leftovers: FAIL unknown level $$level"; status=1; continue ;; \
	  esac; \
	  directory=$(LEFTOVERS_DIR)/$$level; \
	  mkdir -p $$directory; \
	  python3 checks/crosstalk_spice.py leftovers --level $$level $$spefs \
	    --screen-dir $(LEFTOVERS_SCREEN_DIR)/$$level --sdc constraints/$$level.func.sdc --kit $(KIT) \
	    --cell-netlists $(CELL_NETLISTS) --models $(NOISE_MODELS) $$extra --jobs $(THREADS) \
	    --margins $(LEFTOVERS_DIR)/margins --noise-deck checks/noise_margin.sp --out $$directory \
	    --sample $(LEFTOVERS_SAMPLE) $(LEFTOVERS_CASES) > $$directory/leftovers.log 2>&1 || status=1; \
	  grep -h -E '^crosstalk_leftovers: (FAIL|PASS)' $$directory/leftovers.log \
	    || { echo "crosstalk_leftovers: FAIL $$level gave no result"; tail -5 $$directory/leftovers.log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "crosstalk_leftovers: FAIL, tables in $(LEFTOVERS_DIR)/*/leftovers.tsv"; exit 1; fi; \
	echo "crosstalk_leftovers: PASS, tables in $(LEFTOVERS_DIR)/*/leftovers.tsv"

# The partition's net1496 at SS, 52 mV under its receiver's margin, must
# read over it with its couplings scaled up in a copy of the extraction.
LEFTOVERS_BAD_NET    := net1496
LEFTOVERS_BAD_FACTOR := 3
LEFTOVERS_BAD_DIR    := $(BAD_DIR)/crosstalk_leftovers

crosstalk-leftovers-bad:
	rm -rf $(LEFTOVERS_BAD_DIR) && mkdir -p $(LEFTOVERS_BAD_DIR)
	python3 checks/crosstalk.py scale --spef $(call xtalk_spef,mfc_partition,SS) --net $(LEFTOVERS_BAD_NET) \
	  --factor $(LEFTOVERS_BAD_FACTOR) --out $(LEFTOVERS_BAD_DIR)/signoff/parasitics/SS.spef
	$(call expect_failure,$(BAD_DIR)/crosstalk_leftovers.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) crosstalk-leftovers \
	    LEFTOVERS_LEVELS=mfc_partition XTALK_CORNERS=SS LEFTOVERS_DIR=$(LEFTOVERS_BAD_DIR) \
	    XTALK_PARTITION_SIGNOFF=$(LEFTOVERS_BAD_DIR)/signoff \
	    LEFTOVERS_CASES="--net $(LEFTOVERS_BAD_NET) --corner SS",\
	  ^crosstalk_leftovers:.FAIL.mfc_partition.SS.key.broadcast.$(LEFTOVERS_BAD_NET):.[0-9]+.mV.at ^crosstalk_leftovers:.FAIL..tables)

# The deck of the partition's _16677_ at SS needs a third run before its
# aggressors cross within 10 ps of one another. Held to one run, the check
# must fail on their spread.
LEFTOVERS_SPREAD_NET := _16677_
LEFTOVERS_SPREAD_DIR := $(BAD_DIR)/crosstalk_leftovers_spread

.PHONY: crosstalk-leftovers-spread-bad
crosstalk-leftovers-spread-bad:
	rm -rf $(LEFTOVERS_SPREAD_DIR) && mkdir -p $(LEFTOVERS_SPREAD_DIR)
	$(call expect_failure,$(BAD_DIR)/crosstalk_leftovers_spread.log,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) crosstalk-leftovers \
	    LEFTOVERS_LEVELS=mfc_partition LEFTOVERS_DIR=$(LEFTOVERS_SPREAD_DIR) \
	    LEFTOVERS_CASES="--net $(LEFTOVERS_SPREAD_NET) --corner SS --passes 1",\
	  ^crosstalk_leftovers:.FAIL.mfc_partition.SS.$(LEFTOVERS_SPREAD_NET):.held.(low|high)..the.aggressors.cross.up.to \
	  ^crosstalk_leftovers:.FAIL..tables)

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# The routed netlists of the flow, read as they stand, with no timer.
COUNT_PARTITION_PLACED ?= $(BUILD)/partition/6_final.v
COUNT_TOP_PLACED       ?= $(BUILD)/top/final.v

.PHONY: cell-count
cell-count:
	python3 checks/cell_count.py \
	  --partition-synth $(CHECK_PARTITION_SYNTH) --partition-placed $(COUNT_PARTITION_PLACED) \
	  --top-synth $(CHECK_TOP_SYNTH) --top-placed $(COUNT_TOP_PLACED)

# ----------------------------------------------------------------------------
# Buffer census
# ----------------------------------------------------------------------------

# Each stage database is read in a session of its own for its instance
# names, and each corner and mode is timed alone on its sign-off
# parasitics. A hold buffer that no functional path constrains, such as
# one on a scan input's first hop, is classed by the shift mode.
CENSUS_DIR            := $(CHECKS)/census
CENSUS_KIT            ?= $(KIT)
CENSUS_PARTITION_DIR  ?= $(BUILD)/partition
CENSUS_TOP_DIR        ?= $(BUILD)/top
CENSUS_ABSTRACT_DIR   ?= $(CENSUS_TOP_DIR)/abstract
CENSUS_SIGNOFF_DIR    ?= $(BUILD)/signoff
CENSUS_CORNERS        ?= SS FF
census_stages_mfc_partition := 3_1_global 3_2_stitch 3_3_detailed 3_4_spares 4_1_cts 5_1_global_route 5_3_eco 6_final
census_stages_mfc_top       := 7_global 8_stitch 9_detail 9_1_spares 10_clock 11_route_global 13_eco 14_eco_shift 15_fill
census_logs_mfc_partition    = $(foreach stage,3_1_global 3_3_detailed 4_1_cts 5_1_global_route 5_3_eco,$(CENSUS_PARTITION_DIR)/$(stage).log)
census_logs_mfc_top          = $(foreach stage,7_global 9_detail 10_clock 11_route_global 13_eco 14_eco_shift,$(CENSUS_TOP_DIR)/logs/$(stage).log)

.PHONY: buffer-census
buffer-census: THREADS := 4
buffer-census:
	rm -rf $(CENSUS_DIR) && mkdir -p $(CENSUS_DIR)
	status=0; \
	for level in mfc_partition mfc_top; do \
	  case $$level in \
	    mfc_partition) databases=$(CENSUS_PARTITION_DIR); stages="$(census_stages_mfc_partition)"; logs="$(census_logs_mfc_partition)" ;; \
	    mfc_top)       databases=$(CENSUS_TOP_DIR);       stages="$(census_stages_mfc_top)";       logs="$(census_logs_mfc_top)" ;; \
	  esac; \
	  directory=$(CENSUS_DIR)/$$level; \
	  mkdir -p $$directory/names; \
	  for stage in $$stages; do \
	    log=$$directory/names/$$stage.log; \
	    $(call check_step,KIT_DIR=$(CENSUS_KIT) CENSUS_PART=names CENSUS_LEVEL=$$level CENSUS_DB=$$databases/$$stage.odb \
	      CENSUS_OUT=$$directory/names/$$stage.tsv $(call layout,checks/buffer_census.tcl,$$log)); \
	    grep -h -E '^(buffer_census:|Error)' $$log || { echo "buffer_census: FAIL $$level $$stage gave no result"; status=1; }; \
	  done; \
	  final=$$databases/$${stages##* }.odb; \
	  for corner in $(CENSUS_CORNERS); do \
	    for mode in func shift; do \
	      log=$$directory/$$corner.$$mode.log; \
	      $(call check_step,KIT_DIR=$(CENSUS_KIT) CENSUS_PART=timing CENSUS_LEVEL=$$level CENSUS_DB=$$final \
	        CENSUS_CORNER=$$corner CENSUS_MODE=$$mode CENSUS_SPEF=$(CENSUS_SIGNOFF_DIR)/$$level/parasitics/$$corner.spef \
	        CENSUS_ABSTRACT_DIR=$(CENSUS_ABSTRACT_DIR) CENSUS_OUT=$$directory $(call layout,checks/buffer_census.tcl,$$log)); \
	      grep -h -E '^(buffer_census:|Error)' $$log || { echo "buffer_census: FAIL $$level $$corner $$mode gave no result"; status=1; }; \
	    done; \
	  done; \
	  python3 checks/buffer_census.py --dir $$directory --level $$level --stages "$$stages" \
	    --corners "$(CENSUS_CORNERS)" $$(for file in $$logs; do echo "--log $$(basename $$file .log)=$$file"; done) \
	    > $$directory/summary.log || status=1; \
	  grep -h '^buffer_census: ' $$directory/summary.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "buffer_census: FAIL"; exit 1; fi; \
	echo "buffer_census: PASS, tables in $(CENSUS_DIR)/*/census.txt"
