# =============================================================================
# checks.mk : project checks of targets beyond the sign-off command
# =============================================================================
# Each check prints its figure, its limit and PASS or FAIL, and fails make
# on FAIL or on anything that it can't read. A check that runs past its
# time-out fails too. Paths can be given on make's command line.

CHECKS         := $(BUILD)/checks
CHECK_TIMEOUT  ?= 900
CHECK_PLATFORM := PLATFORM_DIR=$(PLATFORM_DIR)
CHECK_CORNERS  := slow fast
signoff_corner  = $(if $(filter slow,$(1)),SS,FF)

# -----------------------------------------------------------------------------
# Inputs: the latest layout of each level
# -----------------------------------------------------------------------------
latest = $(or $(firstword $(wildcard $(1))),$(lastword $(1)))

PARTITION_CHECK_DB      ?= $(call latest,$(foreach stage,final route cts detail_place global_place,$(BUILD)/meter_partition/$(stage)/$(stage).odb))
TOP_CHECK_DB            ?= $(call latest,$(foreach stage,final route cts detail_place global_place,$(BUILD)/meter_top/$(stage)/$(stage).odb))
PARTITION_CHECK_NETLIST ?= $(call latest,$(BUILD)/signoff/meter_partition/layout/final.v \
                             $(foreach stage,final route cts detail_place global_place,$(BUILD)/meter_partition/$(stage)/$(stage).v))
TOP_CHECK_NETLIST       ?= $(call latest,$(BUILD)/signoff/meter_top/layout/final.v \
                             $(foreach stage,final route cts detail_place global_place,$(BUILD)/meter_top/$(stage)/$(stage).v))
PARTITION_CHECK_VIEWS   ?= $(if $(wildcard $(PARTITION)/views/*.lib),$(PARTITION)/views,$(PARTITION)/abstract)/meter_partition_CORNER.lib
PARTITION_FLOORPLAN_LOG ?= $(PARTITION)/floorplan/floorplan.log
PARTITION_SIGNOFF       ?= $(BUILD)/signoff/meter_partition
TOP_SIGNOFF             ?= $(BUILD)/signoff/meter_top

# Extracted parasitics of sign-off where it has written them, else the
# flow's own of the final layout, else the placement estimate. Flat timing
# takes only extracted ones.
check_spef = $(firstword $(wildcard $(2)/parasitics/$(call signoff_corner,$(1)).spef $(3)/final/final.spef))
PARTITION_CHECK_SPEF ?=
TOP_CHECK_SPEF       ?=

# Every extraction and netlist that a check reads must be of the layout
# that it judges, or the check fails before it starts: a sign-off folder
# left from an older layout otherwise goes on being read. A check of a
# database takes the DEF written with it, and a check of netlists the
# level's final DEF.
PARTITION_CHECK_DEF ?= $(PARTITION)/final/final.def
TOP_CHECK_DEF       ?= $(TOP)/final/final.def

# $(1) DEF, $(2) files read with it
layout_tie = $(PYTHON_EXE) checks/layout_tie.py $(1) $(2)

PARTITION_CHECK_ENV = $(CHECK_PLATFORM) CHECK_LEVEL=meter_partition SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6
TOP_CHECK_ENV       = $(CHECK_PLATFORM) CHECK_LEVEL=meter_top SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
                      EXTRA_LIBERTY=$(PARTITION_CHECK_VIEWS)

# $(1) log, $(2) command, $(3) optional command that must pass first; a
# shell command line that fails with the check
run_check = mkdir -p $(dir $(1)) && { { $(if $(strip $(3)),$(3) &&) timeout $(CHECK_TIMEOUT) $(2); } > $(1) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|NOTE|[A-Z ]+ (PASS|FAIL)|Vt mix|Starting|Spare reach|clock |scan flops|parasitics:)|^  [^ ]' $(1); \
  if [ $$status -eq 124 ]; then echo "FAIL time-out after $(CHECK_TIMEOUT) s, see $(1)"; fi; \
  if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(1) | head -5; \
    grep -qE '^(FAIL|[A-Z ]+ FAIL)' $(1) || echo "FAIL $(1) ended with status $$status"; false; fi; }

# -----------------------------------------------------------------------------
# Clock insertion, skew and port registers
# -----------------------------------------------------------------------------
# The partition is timed alone from its layout. The top is linked flat from
# both netlists with every partition copy, from the same netlists and
# parasitics as the flat timing below, so another layout is measured by
# naming its files (TOP_CHECK_NETLIST, PARTITION_FLAT_SPEF and so on).
.PHONY: check-insertion check-insertion-partition check-insertion-top
check-insertion: check-insertion-partition check-insertion-top

# $(1) corner
partition_spef = $(or $(PARTITION_CHECK_SPEF),$(call check_spef,$(1),$(PARTITION_SIGNOFF),$(PARTITION)))

insertion_partition = $(call run_check,$(CHECKS)/insertion/meter_partition_$(1).log, \
  env $(PARTITION_CHECK_ENV) CORNERS=$(1) CHECK_DB=$(PARTITION_CHECK_DB) CHECK_SDC=constraints/meter_partition.func.sdc \
  CHECK_SPEF=$(call partition_spef,$(1)) \
  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/clock_insertion.tcl, \
  $(if $(call partition_spef,$(1)),$(call layout_tie,$(basename $(PARTITION_CHECK_DB)).def,$(call partition_spef,$(1)))))

insertion_top = $(call run_check,$(CHECKS)/insertion/meter_top_$(1).log, \
  env $(CHECK_PLATFORM) CHECK_LEVEL=meter_top CORNERS=$(1) CHECK_SDC=constraints/meter_top.func.sdc \
  CHECK_TOP_NETLIST=$(TOP_CHECK_NETLIST) CHECK_PARTITION_NETLIST=$(PARTITION_CHECK_NETLIST) \
  CHECK_TOP_SPEF=$(call flat_spef,TOP,$(1),$(TOP)) CHECK_PARTITION_SPEF=$(call flat_spef,PARTITION,$(1),$(PARTITION)) \
  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/clock_insertion.tcl, \
  $(call flat_tie,$(1)))

check-insertion-partition:
	@failed=""; \
	$(foreach corner,$(CHECK_CORNERS),$(call insertion_partition,$(corner)) || failed=1;) \
	test -z "$$failed"

check-insertion-top:
	@failed=""; \
	$(foreach corner,$(CHECK_CORNERS),$(call insertion_top,$(corner)) || failed=1;) \
	test -z "$$failed"

# -----------------------------------------------------------------------------
# Clock tree slew against the constraints' clock path limit
# -----------------------------------------------------------------------------
# Every mode's constraints must set the limit. The top's tree is measured up
# to the partitions' clk pins, and the partition's check covers the rest.
PARTITION_CLOCK_SDC ?= constraints/meter_partition.func.sdc constraints/meter_partition.shift.sdc
TOP_CLOCK_SDC       ?= constraints/meter_top.func.sdc constraints/meter_top.shift.sdc

.PHONY: check-clock-slew check-clock-slew-partition check-clock-slew-top
check-clock-slew: check-clock-slew-partition check-clock-slew-top

# $(1) level, $(2) SDC, $(3) corner, $(4) environment, $(5) database, $(6) sign-off folder,
# $(7) parasitics given on the command line
slew_spef  = $(or $(4),$(call check_spef,$(2),$(3),$(BUILD)/$(1)))
slew_check = $(call run_check,$(CHECKS)/clock_slew/$(notdir $(basename $(2)))_$(3).log, \
  env $(4) CORNERS=$(3) CHECK_DB=$(5) CHECK_SDC=$(2) CHECK_MODE=$(subst $(1).,,$(notdir $(basename $(2)))) \
  CHECK_SPEF=$(call slew_spef,$(1),$(3),$(6),$(7)) \
  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/clock_slew.tcl, \
  $(if $(call slew_spef,$(1),$(3),$(6),$(7)),$(call layout_tie,$(basename $(5)).def,$(call slew_spef,$(1),$(3),$(6),$(7)))))

check-clock-slew-partition:
	@failed=""; \
	$(foreach sdc,$(PARTITION_CLOCK_SDC),$(foreach corner,$(CHECK_CORNERS),$(call slew_check,meter_partition,$(sdc),$(corner),$(PARTITION_CHECK_ENV),$(PARTITION_CHECK_DB),$(PARTITION_SIGNOFF),$(PARTITION_CHECK_SPEF)) || failed=1;)) \
	test -z "$$failed"

check-clock-slew-top:
	@failed=""; \
	$(foreach sdc,$(TOP_CLOCK_SDC),$(foreach corner,$(CHECK_CORNERS),$(call slew_check,meter_top,$(sdc),$(corner),$(TOP_CHECK_ENV),$(TOP_CHECK_DB),$(TOP_SIGNOFF),$(TOP_CHECK_SPEF)) || failed=1;)) \
	test -z "$$failed"

# -----------------------------------------------------------------------------
# Scan enable slew
# -----------------------------------------------------------------------------
# The top's scan_en tree at the slow corner against the flow's own target,
# which leaves margin below the kit's limit that sign-off checks.
SCAN_ENABLE_SPEF = $(or $(TOP_CHECK_SPEF),$(call check_spef,slow,$(TOP_SIGNOFF),$(TOP)))

.PHONY: check-scan-enable
check-scan-enable:
	@$(call run_check,$(CHECKS)/scan_enable/meter_top.log, \
	  env $(TOP_CHECK_ENV) CORNERS=slow CHECK_DB=$(TOP_CHECK_DB) CHECK_SDC=$(TOP_SDC) SCAN_ENABLE_SLEW=$(SCAN_ENABLE_SLEW) \
	  CHECK_SPEF=$(SCAN_ENABLE_SPEF) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/scan_enable_slew.tcl, \
	  $(call layout_tie,$(basename $(TOP_CHECK_DB)).def,$(SCAN_ENABLE_SPEF)))

# -----------------------------------------------------------------------------
# Bump sites
# -----------------------------------------------------------------------------
# The committed supply sources must be those that the top's grid gives now.
BUMP_TARGET ?= bump-sites

.PHONY: check-bump-sites
check-bump-sites:
	@$(call run_check,$(CHECKS)/bumps/bump_sites.log, \
	  sh -c 'env BUMP_DB=$(TOP)/pdn/pdn.odb BUMP_FILE=$(CHECKS)/bumps/$(notdir $(BUMP_SITES)) BUMP_TARGET=$(BUMP_TARGET) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init \
	  -exit flow/top/bump_sites.tcl && if cmp -s $(CHECKS)/bumps/$(notdir $(BUMP_SITES)) $(BUMP_SITES); \
	  then echo "BUMP SITES PASS: $(BUMP_SITES) matches the grid"; \
	  else diff $(BUMP_SITES) $(CHECKS)/bumps/$(notdir $(BUMP_SITES)) | head -5; echo "BUMP SITES FAIL: $(BUMP_SITES) differs from the grid"; exit 1; fi')

# The top routed again from its clock tree without the scan enable step
# after repair, and finished, for check-scan-enable to read. Sign-off's
# copy of the project lays it out in place (FAULT_TOP=build/meter_top).
FAULT_TOP ?= $(CHECKS)/faults/scan_enable

.PHONY: fault-scan-enable
fault-scan-enable:
	mkdir -p $(FAULT_TOP)/route $(FAULT_TOP)/final
	test -e $(FAULT_TOP)/cts || ln -s $(abspath $(TOP)/cts) $(FAULT_TOP)/cts
	env $(meter_top_ENV) $(filter-out SCAN_ENABLE_SLEW=%,$(meter_top_route_ENV)) RESULTS_DIR=$(FAULT_TOP)/route \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit flow/route.tcl > $(FAULT_TOP)/route/route.log 2>&1
	env $(meter_top_ENV) $(meter_top_final_ENV) RESULTS_DIR=$(FAULT_TOP)/final \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit flow/final.tcl > $(FAULT_TOP)/final/final.log 2>&1

# -----------------------------------------------------------------------------
# Threshold voltage mix
# -----------------------------------------------------------------------------
.PHONY: check-vt check-vt-partition check-vt-top
check-vt: check-vt-partition check-vt-top

check-vt-partition:
	@$(call run_check,$(CHECKS)/vt/meter_partition.log,tclsh checks/vt_mix.tcl meter_partition $(PARTITION_CHECK_NETLIST))

check-vt-top:
	@$(call run_check,$(CHECKS)/vt/meter_top.log,tclsh checks/vt_mix.tcl meter_top $(TOP_CHECK_NETLIST))

# -----------------------------------------------------------------------------
# Floorplan figures
# -----------------------------------------------------------------------------
# Pin edges and order are held by the flow's floorplan check (partition-check
# and top-check), so only the starting utilization and channels are here.
.PHONY: check-utilization check-channels
check-utilization:
	@$(call run_check,$(CHECKS)/floorplan/utilization.log,tclsh checks/utilization.tcl $(PARTITION_FLOORPLAN_LOG))

check-channels:
	@$(call run_check,$(CHECKS)/floorplan/channels.log, \
	  env CHECK_DB=$(TOP_CHECK_DB) $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/channels.tcl)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
.PHONY: check-spares check-spares-partition check-spares-top
check-spares: check-spares-partition check-spares-top

check-spares-partition:
	@$(call run_check,$(CHECKS)/spares/meter_partition.log, \
	  env CHECK_LEVEL=meter_partition CHECK_DB=$(PARTITION_CHECK_DB) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/spare_share.tcl)

check-spares-top:
	@$(call run_check,$(CHECKS)/spares/meter_top.log, \
	  env CHECK_LEVEL=meter_top CHECK_DB=$(TOP_CHECK_DB) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/spare_share.tcl)

# -----------------------------------------------------------------------------
# Refresh bound of the paced sweep
# -----------------------------------------------------------------------------
# An exhaustive search of the slot rules at small sizes must find the
# specification's formula as the worst case. Paced from the last refresh,
# the rule that the specification rejects, it must find a longer one.
.PHONY: check-sweep-bound fault-sweep-from-last
check-sweep-bound:
	@$(call run_check,$(CHECKS)/sweep/bound.log,$(PYTHON_EXE) checks/sweep_bound.py)

# Revision A1's margins: A0 keeps each patched endpoint's loss plus 15 ps in
# sign-off, and A1 keeps 10 ps of setup and hold in the flow's extraction.
.PHONY: check-a1-margins
check-a1-margins:
	@$(call run_check,$(CHECKS)/a1_margins.log,$(PYTHON_EXE) eco/a1_margins.py --check $(A1_MARGINS) \
	  $(BUILD)/signoff/meter_partition/timing/func/SS/sta.tsv $(BUILD)/signoff/meter_partition_a1/timing/func/SS/sta.tsv \
	  $(BUILD)/meter_partition_a1/final/timing.rpt)

fault-sweep-from-last:
	@if $(call run_check,$(CHECKS)/sweep/from_last.log,$(PYTHON_EXE) checks/sweep_bound.py --from-last); then \
	  echo "FAIL $@: the search passed a pacing from the last refresh"; false; \
	else echo "PASS $@: the search failed as planted"; fi

# -----------------------------------------------------------------------------
# Layouts of release 1.4 rebuilt
# -----------------------------------------------------------------------------
# The final DEFs of both levels in revisions A0, A1 and A2 must have run
# S33's SHA-256, and their streams its digest but for the writer's dates.
# The partitions' rows are those of release 1.3 (run S31), whose partitions
# release 1.4 keeps. The derivative's two final layouts are held by release
# 1.5's own table. Every table is compared, and the check fails if any
# layout differs. make rebuilt-digests REBUILT_RUN=... writes a table
# (REBUILT_TABLE, of REBUILT_LAYOUTS) from a run's build folder.
REBUILT_DIGESTS ?= checks/release_1_4.digests checks/release_1_6.digests
REBUILT_TABLE   ?= checks/release_1_4.digests
REBUILT_LAYOUTS ?= meter_partition meter_partition_a1 meter_partition_a2 meter_top meter_top_a1 meter_top_a2
REBUILT_RUN     ?=

.PHONY: check-rebuilt rebuilt-digests
check-rebuilt:
	@$(call run_check,$(CHECKS)/rebuilt.log, \
	  sh -c 'status=0; for table in $(REBUILT_DIGESTS); do \
	    $(PYTHON_EXE) checks/stream_digest.py --check $$table $(BUILD) || status=1; done; exit $$status')

rebuilt-digests:
	@test -n "$(REBUILT_RUN)" || { echo "FAIL $@: REBUILT_RUN names no release run"; false; }
	$(PYTHON_EXE) checks/stream_digest.py --write $(REBUILT_TABLE) $(BUILD) $(REBUILT_RUN) $(REBUILT_LAYOUTS)

# -----------------------------------------------------------------------------
# Four-state run
# -----------------------------------------------------------------------------
# The RTL of a revision from power-up, every variable unknown, through both
# resets and the memory initialization.
FOUR_STATE_RTL ?= rtl

.PHONY: check-four-state
check-four-state:
	@$(call run_check,$(CHECKS)/four_state/xcheck.log, \
	  sh -c 'sh tools/xcheck.sh $(abspath $(FOUR_STATE_RTL)) $(abspath $(CHECKS)/four_state/work) \
	  && echo "PASS four-state run of $(FOUR_STATE_RTL)"')

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------
# Share of flops behind a clock gate on the final layout, unused spares
# aside. The free-clock limits are the flops that the specification lists
# by name as left ungated (section 8.2), and a metal-only revision adds the
# spare flops that it connects.
GATED_SHARE_MIN        ?= 95.0
GATED_UNGATED_PARTITION ?= 51
GATED_UNGATED_TOP       ?= 67

.PHONY: check-gated-share check-gated-share-partition check-gated-share-top
check-gated-share: check-gated-share-partition check-gated-share-top

check-gated-share-partition:
	@$(call run_check,$(CHECKS)/gating/meter_partition.log, \
	  env CHECK_LEVEL=meter_partition CHECK_DB=$(PARTITION_CHECK_DB) GATED_SHARE_MIN=$(GATED_SHARE_MIN) \
	  GATED_UNGATED_MAX=$(GATED_UNGATED_PARTITION) $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/gated_share.tcl)

check-gated-share-top:
	@$(call run_check,$(CHECKS)/gating/meter_top.log, \
	  env CHECK_LEVEL=meter_top CHECK_DB=$(TOP_CHECK_DB) GATED_SHARE_MIN=$(GATED_SHARE_MIN) \
	  GATED_UNGATED_MAX=$(GATED_UNGATED_TOP) $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/gated_share.tcl)

# -----------------------------------------------------------------------------
# Flat timing across the hierarchy
# -----------------------------------------------------------------------------
FLAT_MODES ?= func shift

flat_spef = $(or $($(1)_FLAT_SPEF),$(call check_spef,$(2),$($(1)_SIGNOFF),$(3)),$($(1)_SIGNOFF)/parasitics/$(call signoff_corner,$(2)).spef)

# $(1) corner; both levels' netlists and parasitics against their DEFs
flat_tie = $(call layout_tie,$(TOP_CHECK_DEF),$(TOP_CHECK_NETLIST) $(call flat_spef,TOP,$(1),$(TOP))) && \
  $(call layout_tie,$(PARTITION_CHECK_DEF),$(PARTITION_CHECK_NETLIST) $(call flat_spef,PARTITION,$(1),$(PARTITION)))

# $(1) mode, $(2) corner
flat_check = $(call run_check,$(CHECKS)/flat_timing/$(1)_$(2).log, \
  env $(CHECK_PLATFORM) CORNERS=$(2) CHECK_MODE=$(1) CHECK_SDC=constraints/meter_top.$(1).sdc \
  CHECK_TOP_NETLIST=$(TOP_CHECK_NETLIST) CHECK_PARTITION_NETLIST=$(PARTITION_CHECK_NETLIST) \
  CHECK_TOP_SPEF=$(call flat_spef,TOP,$(2),$(TOP)) CHECK_PARTITION_SPEF=$(call flat_spef,PARTITION,$(2),$(PARTITION)) \
  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/flat_timing.tcl, \
  $(call flat_tie,$(2)))

.PHONY: check-flat-timing
check-flat-timing:
	@failed=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_check,$(mode),$(corner)) || failed=1;)) \
	test -z "$$failed"

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
SCAN_PARTITION_NETLIST ?= $(PARTITION_CHECK_NETLIST)
SCAN_TOP_NETLIST       ?= $(TOP_CHECK_NETLIST)

.PHONY: check-scan check-scan-partition check-scan-top
check-scan: check-scan-partition check-scan-top

check-scan-partition:
	@$(call run_check,$(CHECKS)/scan/meter_partition.log, \
	  env SCAN_CELL_LIBS="$(SLOW_CELL_LIBS)" sh tools/scan_shift.sh meter_partition \
	  $(CHECKS)/scan/meter_partition $(SCAN_PARTITION_NETLIST))

check-scan-top:
	@$(call run_check,$(CHECKS)/scan/meter_top.log, \
	  env SCAN_CELL_LIBS="$(SLOW_CELL_LIBS)" sh tools/scan_shift.sh meter_top \
	  $(CHECKS)/scan/meter_top $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST))

# -----------------------------------------------------------------------------
# Static drop of both levels
# -----------------------------------------------------------------------------
.PHONY: check-ir
check-ir:
	@$(call run_check,$(CHECKS)/ir/sum.log, \
	  tclsh checks/ir_sum.tcl $(PARTITION_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json)

# -----------------------------------------------------------------------------
# Base layers of the metal-only revision
# -----------------------------------------------------------------------------
# A1 must keep every layer below M1 of A0. Its streams are missing until it
# is laid out, and the check fails without them.
PARTITION_BASE_A0_GDS ?= $(BUILD)/meter_partition/final/final.gds
PARTITION_BASE_A1_GDS ?= $(BUILD)/meter_partition_a1/final/final.gds
PARTITION_BASE_TOP    ?= meter_partition
TOP_BASE_A0_GDS       ?= $(BUILD)/meter_top/final/final.gds
TOP_BASE_A1_GDS       ?= $(BUILD)/meter_top_a1/final/final.gds
TOP_BASE_TOP          ?= meter_top

.PHONY: check-base-layers check-base-layers-partition check-base-layers-top
check-base-layers: check-base-layers-partition check-base-layers-top

# $(1) level, $(2) variable prefix
base_layers_check = $(call run_check,$(CHECKS)/base_layers/$(1).log, \
  env $(CHECK_PLATFORM) BASE_THREADS=$(LAYOUT_THREADS) $(PYTHON_EXE) checks/base_layers.py \
  $($(2)_BASE_A0_GDS) $($(2)_BASE_A1_GDS) $($(2)_BASE_TOP))

check-base-layers-partition:
	@$(call base_layers_check,meter_partition,PARTITION)

check-base-layers-top:
	@$(call base_layers_check,meter_top,TOP)

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# make -k checks runs every check and lists each failure. The cheap ones
# need no layout beyond the partition's floorplan and placement.
CHECKS_CHEAP := check-utilization check-vt-partition check-scan-partition
CHECKS_ALL   := check-insertion check-clock-slew check-scan-enable check-bump-sites check-vt check-utilization check-channels \
                check-spares check-flat-timing check-scan check-ir check-idle-power power-partial \
                check-gated-share check-sweep-bound check-four-state check-rebuilt

.PHONY: checks checks-cheap checks-a1 checks-a2
checks:       $(CHECKS_ALL)
checks-cheap: $(CHECKS_CHEAP)

# Revision A1: the same checks on A1's layouts, with its own sign-off
# reports, the flow's extraction for the clock trees and sign-off's for
# flat timing, and the base layers against A0.
CHECKS_A1     := check-insertion check-clock-slew check-scan-enable check-spares check-flat-timing check-scan check-ir \
                 check-base-layers check-idle-power power-partial check-gated-share check-a1-margins \
                 check-four-state
A1_CHECK_VARS := CHECKS=$(BUILD)/checks_a1 POWER_WORK=$(BUILD)/power_activity_a1 \
  POWER_BENCH='$(BUILD)/a1/model/meter_model_pkg.sv $(BUILD)/a1/tb/meter_check_pkg.sv $(BUILD)/a1/tb/meter_tb.sv' \
  PARTITION_CHECK_DB=$(BUILD)/meter_partition_a1/final/final.odb TOP_CHECK_DB=$(BUILD)/meter_top_a1/final/final.odb \
  PARTITION_CHECK_NETLIST=$(BUILD)/meter_partition_a1/final/final.v TOP_CHECK_NETLIST=$(BUILD)/meter_top_a1/final/final.v \
  PARTITION_CHECK_VIEWS=$(BUILD)/meter_partition_a1/views/meter_partition_CORNER.lib \
  PARTITION_CHECK_SPEF=$(BUILD)/meter_partition_a1/final/final.spef TOP_CHECK_SPEF=$(BUILD)/meter_top_a1/final/final.spef \
  PARTITION=$(BUILD)/meter_partition_a1 TOP=$(BUILD)/meter_top_a1 \
  PARTITION_SIGNOFF=$(BUILD)/signoff/meter_partition_a1 TOP_SIGNOFF=$(BUILD)/signoff/meter_top_a1 \
  FOUR_STATE_RTL=$(BUILD)/a1/rtl GATED_UNGATED_PARTITION=52

checks-a1:
	$(MAKE) -k $(CHECKS_A1) $(A1_CHECK_VARS)

# Revision A2: A1's checks on A2's layouts, with the base layers against A0
# and no margin table of its own.
CHECKS_A2     := check-insertion check-clock-slew check-scan-enable check-spares check-flat-timing check-scan check-ir \
                 check-base-layers check-idle-power power-partial check-gated-share check-four-state
A2_CHECK_VARS := CHECKS=$(BUILD)/checks_a2 POWER_WORK=$(BUILD)/power_activity_a2 \
  POWER_BENCH='$(BUILD)/a2/model/meter_model_pkg.sv $(BUILD)/a2/tb/meter_check_pkg.sv $(BUILD)/a2/tb/meter_tb.sv' \
  PARTITION_CHECK_DB=$(BUILD)/meter_partition_a2/final/final.odb TOP_CHECK_DB=$(BUILD)/meter_top_a2/final/final.odb \
  PARTITION_CHECK_NETLIST=$(BUILD)/meter_partition_a2/final/final.v TOP_CHECK_NETLIST=$(BUILD)/meter_top_a2/final/final.v \
  PARTITION_CHECK_VIEWS=$(BUILD)/meter_partition_a2/views/meter_partition_CORNER.lib \
  PARTITION_CHECK_SPEF=$(BUILD)/meter_partition_a2/final/final.spef TOP_CHECK_SPEF=$(BUILD)/meter_top_a2/final/final.spef \
  PARTITION=$(BUILD)/meter_partition_a2 TOP=$(BUILD)/meter_top_a2 \
  PARTITION_SIGNOFF=$(BUILD)/signoff/meter_partition_a2 TOP_SIGNOFF=$(BUILD)/signoff/meter_top_a2 \
  PARTITION_BASE_A1_GDS=$(BUILD)/meter_partition_a2/final/final.gds TOP_BASE_A1_GDS=$(BUILD)/meter_top_a2/final/final.gds \
  FOUR_STATE_RTL=$(BUILD)/a2/rtl GATED_UNGATED_PARTITION=53

checks-a2:
	$(MAKE) -k $(CHECKS_A2) $(A2_CHECK_VARS)

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# These overwrite the layout named by FAULT_DB, so they are meant for a
# throwaway copy of the build. FAULT_DB has no default to avoid damaging the
# flow's own results by accident.
.PHONY: fault-moved-partition fault-lost-spares fault-ungated-stage fault-logic-in-scan-enable
fault-moved-partition fault-lost-spares fault-ungated-stage fault-logic-in-scan-enable:
	@test -n "$(FAULT_DB)" || { echo "FAIL $@: FAULT_DB names no layout to damage"; false; }
	@mkdir -p $(CHECKS)/faults
	env FAULT_DB=$(FAULT_DB) $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit \
	  tests/faults/$(subst -,_,$(patsubst fault-%,%,$@)).tcl > $(CHECKS)/faults/$@.log 2>&1

# -----------------------------------------------------------------------------
# Idle and partial-load power
# -----------------------------------------------------------------------------
# Power of the final netlists at the typical corner in mode func, from the
# simulator's activity, without the fixed macro figures that sign-off adds.
# Idle runs the idle benches through both resets and the memory
# initialization, then 20,480 clk cycles with no descriptor and no access.
# The window is 160 periods of 128 cycles, so that a refresh paced once in
# 128 cycles falls the same number of times wherever the window starts.
# Partial load is the testbench's run test=idle (descriptors in 30% of the
# cycles) on the flat top. The partition's share of it is the activity of
# u_partition0 put on the partition alone, with its own constraints and
# parasitics, as the partition's sign-off runs it in place of that instance.
POWER_PARTITION_NETLIST ?= $(PARTITION)/final/final.v
POWER_TOP_NETLIST       ?= $(TOP)/final/final.v
POWER_PARTITION_SPEF    ?= $(PARTITION)/final/final.spef
POWER_TOP_SPEF          ?= $(TOP)/final/final.spef
POWER_WORK              ?= $(BUILD)/power_activity
POWER_BENCH             ?= model/meter_model_pkg.sv tb/meter_check_pkg.sv tb/meter_tb.sv
POWER_PARTIAL_TEST      ?= +test=idle +period_ns=0.769
POWER_IDLE_CYCLES       ?= 20480

# One fifth of release 1.0's idle power at each level: 38.2723 mW for the
# partition and 183.1613 mW for the top, measured by check-idle-power-partition
# and check-idle-power-top on a build of commit 48a4dad
IDLE_POWER_PARTITION_LIMIT_MW ?= 7.6545
IDLE_POWER_TOP_LIMIT_MW       ?= 36.6323

# $(1) work folder, $(2) bench top, $(3) bench files, $(4) plusargs, $(5) netlists
power_activity = $(call run_check,$(1).log, \
  env POWER_CELL_LIBS="$(SLOW_CELL_LIBS)" sh tools/power_activity.sh $(1) $(2) "$(strip $(3))" "$(strip $(4))" $(5))

# $(1) run, $(2) level, $(3) netlists, $(4) level SPEF, $(5) activity folder, $(6) scope, $(7) limit
power_report = $(call run_check,$(CHECKS)/power/$(1)_$(2).log, \
  env $(CHECK_PLATFORM) POWER_RUN=$(1) POWER_LEVEL=$(2) POWER_NETLISTS="$(strip $(3))" \
  POWER_SDC=constraints/$(2).func.sdc POWER_SPEF=$(strip $(4)) POWER_PARTITION_SPEF=$(POWER_PARTITION_SPEF) \
  POWER_ACTIVITY=$(strip $(5))/activity.saif POWER_SCOPE=$(strip $(6)) POWER_LIMIT_MW=$(strip $(7)) \
  POWER_REPORT=$(CHECKS)/power/$(1)_$(2).rpt \
  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit checks/power.tcl)

POWER_FLAT_NETLISTS := $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)

.PHONY: check-idle-power check-idle-power-partition check-idle-power-top \
        power-partial power-partial-partition power-partial-top power-partial-activity
check-idle-power: check-idle-power-partition check-idle-power-top
power-partial:    power-partial-partition power-partial-top

check-idle-power-partition:
	@$(call power_activity,$(POWER_WORK)/idle_partition,power_idle_partition_tb, \
	  checks/power_idle_partition_tb.sv,+window_cycles=$(POWER_IDLE_CYCLES),$(POWER_PARTITION_NETLIST))
	@$(call power_report,idle,meter_partition,$(POWER_PARTITION_NETLIST),$(POWER_PARTITION_SPEF), \
	  $(POWER_WORK)/idle_partition,power_idle_partition_tb/u_dut,$(IDLE_POWER_PARTITION_LIMIT_MW))

check-idle-power-top:
	@$(call power_activity,$(POWER_WORK)/idle_top,power_idle_top_tb, \
	  checks/power_idle_top_tb.sv,+window_cycles=$(POWER_IDLE_CYCLES),$(POWER_FLAT_NETLISTS))
	@$(call power_report,idle,meter_top,$(POWER_FLAT_NETLISTS),$(POWER_TOP_SPEF), \
	  $(POWER_WORK)/idle_top,power_idle_top_tb/u_dut,$(IDLE_POWER_TOP_LIMIT_MW))

# Both figures come from one run of the testbench.
power-partial-activity:
	@$(call power_activity,$(POWER_WORK)/partial,power_partial_tb, \
	  $(POWER_BENCH) checks/power_partial_tb.sv,$(POWER_PARTIAL_TEST),$(POWER_FLAT_NETLISTS))

power-partial-partition: power-partial-activity
	@$(call power_report,partial,meter_partition,$(POWER_PARTITION_NETLIST),$(POWER_PARTITION_SPEF), \
	  $(POWER_WORK)/partial,power_partial_tb/bench/dut/u_partition0,)

power-partial-top: power-partial-activity
	@$(call power_report,partial,meter_top,$(POWER_FLAT_NETLISTS),$(POWER_TOP_SPEF), \
	  $(POWER_WORK)/partial,power_partial_tb/bench/dut,)

# Planted fault: the partition's idle activity read one level too high, at
# the bench's own scope, where none of the partition's pins are found. The
# check must fail on the pin share.
.PHONY: fault-power-scope
fault-power-scope:
	@$(call power_activity,$(POWER_WORK)/idle_partition,power_idle_partition_tb, \
	  checks/power_idle_partition_tb.sv,+window_cycles=$(POWER_IDLE_CYCLES),$(POWER_PARTITION_NETLIST))
	@if $(call power_report,fault_scope,meter_partition,$(POWER_PARTITION_NETLIST),$(POWER_PARTITION_SPEF), \
	  $(POWER_WORK)/idle_partition,power_idle_partition_tb,$(IDLE_POWER_PARTITION_LIMIT_MW)); then \
	  echo "FAIL $@: the check passed on activity of the wrong scope"; false; \
	else echo "PASS $@: the check failed as planted"; fi
