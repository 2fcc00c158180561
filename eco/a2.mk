# =============================================================================
# a2.mk : revision A2 (packet mode) by metal-only patch on revision A1
# =============================================================================
# A2's patches apply after A1's, to copies of rtl/, model/ and tb/ under
# $(A2), so that A0's and A1's sources and scripts stay as they are. A2's
# partition is A1's final layout with A2's net patch; A2's top is A0's top
# layout with A2's partition.

A2           := $(BUILD)/a2
A2_PATCHES   := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch eco/rtl_a2.patch eco/model_a2.patch eco/bench_a2.patch)
PARTITION_A2 := $(BUILD)/meter_partition_a2
TOP_A2       := $(BUILD)/meter_top_a2

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
.PHONY: a2-sources
a2-sources: $(A2)/applied

$(A2)/sources.sha: FORCE
	$(call content_stamp,$(A1_ORIGINALS) $(A2_PATCHES),)

$(A2)/applied: $(A2)/sources.sha
	rm -rf $(A2)/rtl $(A2)/model $(A2)/tb
	mkdir -p $(A2)
	cp -r rtl model tb $(A2)/
	for patch in $(A2_PATCHES); do patch -s -p1 -d $(A2) < $$patch || exit 1; done
	touch $@

# -----------------------------------------------------------------------------
# Synthesis of the doubly patched RTL and its net patch
# -----------------------------------------------------------------------------
meter_partition_a2_TOP    := meter_partition
meter_partition_a2_LEVEL  := meter_partition
meter_partition_a2_JOB    := meter_partition_a2
meter_partition_a2_RTL    := $(patsubst rtl/%,$(A2)/rtl/%,$(meter_partition_RTL))
meter_partition_a2_RESETS := $(meter_partition_RESETS)
meter_partition_a2_SYNTH_DERATE := $(meter_partition_SYNTH_DERATE)
meter_partition_a2_ENV     = $(meter_partition_ENV)

$(eval $(call synthesis_rules,meter_partition_a2))
$(PARTITION_A2)/synth/inputs.sha: | $(A2)/applied

# The patch is simulated against the synthesized A2 RTL before it is
# written, and fails if any register or memory input differs.
$(eval $(call stage_stamp,$(PARTITION_A2)/patch/settings.sha, \
  eco/partition_patch_a2.py eco/partition_patch.py $(PARTITION_A2)/synth/synth.v $(PARTITION_A1)/final/final.v \
  $(PARTITION_A1)/final/final.def,meter_partition_a1/final,LIB_DIR=$(LIB_DIR)))

$(PARTITION_A2)/patch/patch.tcl: $(PARTITION_A2)/patch/settings.sha
	$(PYTHON_EXE) eco/partition_patch_a2.py $(PARTITION_A1)/final/final.v $(PARTITION_A1)/final/final.def \
	  $(PARTITION_A2)/synth/synth.v $(LIB_DIR) $@ $(@D)/patch.rpt > $(@D)/patch.log 2>&1 \
	  || { tail -20 $(@D)/patch.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Partition layout of A2
# -----------------------------------------------------------------------------
# The same ECO step as A1's, started on A1's final database.
meter_partition_a2_route_ENV = $(meter_partition_route_ENV) \
  ECO_START_DB=$(PARTITION_A1)/final/final.odb ECO_PATCH=$(PARTITION_A2)/patch/patch.tcl
meter_partition_a2_final_ENV = $(meter_partition_final_ENV)

$(eval $(call stage_stamp,$(PARTITION_A2)/route/settings.sha,flow/eco.tcl flow/detail_route.tcl $(LAYOUT_COMMON) \
  $(PARTITION_A2)/patch/patch.tcl,meter_partition_a1/final,$$(meter_partition_a2_ENV) $$(meter_partition_a2_route_ENV)))

$(PARTITION_A2)/route/route.odb: $(PARTITION_A2)/route/settings.sha
	$(call run_layout_stage,meter_partition_a2,route,flow/eco.tcl,,eco)

$(eval $(call layout_stage,meter_partition_a2,final,flow/final.tcl,flow/clock_report.tcl,meter_partition_a2/route))
$(eval $(call stream_layout,meter_partition_a2,,,meter_partition))
$(eval $(call partition_views,meter_partition_a2))

$(addprefix $(PARTITION_A2)/final/,final.v final.spef final.tie.sha256 final.sdc final.def clock.rpt): $(PARTITION_A2)/final/final.odb

# Equivalence of A2's final netlist with the doubly patched RTL
$(eval $(call equivalence_rules,meter_partition_a2,final,$(PARTITION_A2)/final/final.v))

# -----------------------------------------------------------------------------
# Top of A2
# -----------------------------------------------------------------------------
# As for A1: A0's final top database, with A2's partition views and stream.
$(eval $(call stage_stamp,$(TOP_A2)/final/settings.sha,,meter_top/final,))

$(addprefix $(TOP_A2)/final/,$(TOP_A1_FILES)) &: $(TOP_A2)/final/settings.sha
	cp $(addprefix $(TOP)/final/,$(TOP_A1_FILES)) $(TOP_A2)/final/

$(eval $(call stream_layout,meter_top_a2,$(PARTITION_A2)/views/meter_partition.lef,$(PARTITION_A2)/final/final.gds,meter_top))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Spares by kind and threshold voltage in each revision of the partition
SPARE_BUDGET := $(BUILD)/reports/spare_budget_partition.rst

$(SPARE_BUDGET): eco/spare_budget.py $(PARTITION)/final/final.v $(PARTITION_A1)/final/final.v $(PARTITION_A2)/final/final.v
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/spare_budget.py $(PARTITION)/final/final.def A0=$(PARTITION)/final/final.v \
	  A1=$(PARTITION_A1)/final/final.v A2=$(PARTITION_A2)/final/final.v > $@

.PHONY: a2 a2-partition a2-top equiv-partition-a2 spare-budget
spare-budget: $(SPARE_BUDGET)
a2-partition: $(PARTITION_A2)/final/final.gds $(PARTITION_A2)/views/meter_partition.lef
a2-top:       $(TOP_A2)/final/final.gds
a2:           a2-partition a2-top
equiv-partition-a2: $(PARTITION_A2)/equiv/final/equivalent

ALL_TARGETS += a2 equiv-partition-a2
