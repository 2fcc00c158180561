# =============================================================================
# checks_1024.mk : project checks of the 1,024-meter derivative
# =============================================================================
# Release 1.4's checks on the derivative's layouts, with its own sign-off
# reports and extraction, bench and bump sites. The checks of a metal-only
# revision and check-rebuilt do not apply. The free-clock flops of the
# partition are those of release 1.4 with a third bank select flop and the
# two LENGTH flops (specification section 15.3).
CHECKS_1024 := check-insertion check-clock-slew check-scan-enable check-bump-sites check-vt check-utilization \
               check-channels check-spares check-flat-timing check-scan check-ir check-idle-power power-partial \
               check-gated-share check-sweep-bound check-four-state
D1024_CHECK_VARS := CHECKS=$(BUILD)/checks_1024 POWER_WORK=$(BUILD)/power_activity_1024 \
  POWER_BENCH='$(D1024)/model/meter_model_pkg.sv $(D1024)/tb/meter_check_pkg.sv $(D1024)/tb/meter_tb.sv' \
  PARTITION=$(PARTITION_1024) TOP=$(TOP_1024) \
  PARTITION_CHECK_DB=$(PARTITION_1024)/final/final.odb TOP_CHECK_DB=$(TOP_1024)/final/final.odb \
  PARTITION_CHECK_NETLIST=$(PARTITION_1024)/final/final.v TOP_CHECK_NETLIST=$(TOP_1024)/final/final.v \
  PARTITION_CHECK_VIEWS=$(PARTITION_1024)/views/meter_partition_CORNER.lib \
  PARTITION_FLOORPLAN_LOG=$(PARTITION_1024)/floorplan/floorplan.log \
  PARTITION_SIGNOFF=$(BUILD)/signoff/meter_partition_1024 TOP_SIGNOFF=$(BUILD)/signoff/meter_top_1024 \
  BUMP_SITES=$(BUMP_SITES_1024) BUMP_TARGET=d1024-bump-sites \
  FOUR_STATE_RTL=$(D1024)/rtl GATED_UNGATED_PARTITION=54

.PHONY: checks-1024
checks-1024: d1024-partition-check d1024-top-check
	$(MAKE) -k $(CHECKS_1024) $(D1024_CHECK_VARS)

# One check of the derivative on the layouts already built, as a planted
# fault runs it: make check-1024-insertion-partition runs
# check-insertion-partition.
check-1024-%:
	$(MAKE) check-$* $(D1024_CHECK_VARS)
