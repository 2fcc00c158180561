# =============================================================================
# eco.mk : revision A1 by metal-only patch on revision A0
# =============================================================================
# The patches in this folder apply to copies of rtl/, model/ and tb/ under
# $(A1), so that revision A0's sources and scripts stay as they are and make
# still rebuilds A0. A1's partition is A0's final layout with the net patch;
# A1's top is A0's top layout with A1's partition.

A1           := $(BUILD)/a1
A1_PATCHES   := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
A1_ORIGINALS := $(sort $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv tb/*.f))
PARTITION_A1 := $(BUILD)/meter_partition_a1
TOP_A1       := $(BUILD)/meter_top_a1

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
.PHONY: a1-sources
a1-sources: $(A1)/applied

$(A1)/sources.sha: FORCE
	$(call content_stamp,$(A1_ORIGINALS) $(A1_PATCHES),)

$(A1)/applied: $(A1)/sources.sha
	rm -rf $(A1)/rtl $(A1)/model $(A1)/tb
	mkdir -p $(A1)
	cp -r rtl model tb $(A1)/
	for patch in $(A1_PATCHES); do patch -s -p1 -d $(A1) < $$patch || exit 1; done
	touch $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL and its net patch
# -----------------------------------------------------------------------------
meter_partition_a1_TOP    := meter_partition
meter_partition_a1_LEVEL  := meter_partition
meter_partition_a1_JOB    := meter_partition_a1
meter_partition_a1_RTL    := $(patsubst rtl/%,$(A1)/rtl/%,$(meter_partition_RTL))
meter_partition_a1_RESETS := $(meter_partition_RESETS)
meter_partition_a1_SYNTH_DERATE := $(meter_partition_SYNTH_DERATE)
meter_partition_a1_ENV     = $(meter_partition_ENV)

$(eval $(call synthesis_rules,meter_partition_a1))
$(PARTITION_A1)/synth/inputs.sha: | $(A1)/applied

# The patch is simulated against the synthesized patched RTL before it is
# written, and fails if any register or memory input differs.
$(eval $(call stage_stamp,$(PARTITION_A1)/patch/settings.sha, \
  eco/partition_patch.py $(PARTITION_A1)/synth/synth.v $(PARTITION)/final/final.v $(PARTITION)/final/final.def, \
  meter_partition/final,LIB_DIR=$(LIB_DIR)))

$(PARTITION_A1)/patch/patch.tcl: $(PARTITION_A1)/patch/settings.sha
	$(PYTHON_EXE) eco/partition_patch.py $(PARTITION)/final/final.v $(PARTITION)/final/final.def \
	  $(PARTITION_A1)/synth/synth.v $(LIB_DIR) $@ $(@D)/patch.rpt > $(@D)/patch.log 2>&1 \
	  || { tail -20 $(@D)/patch.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Partition layout of A1
# -----------------------------------------------------------------------------
# The ECO step reconnects spare cells on A0's final database and reroutes
# the touched nets; the final step then extracts it as for A0, and finds
# every gap already filled.
meter_partition_a1_route_ENV = $(meter_partition_route_ENV) \
  ECO_START_DB=$(PARTITION)/final/final.odb ECO_PATCH=$(PARTITION_A1)/patch/patch.tcl
meter_partition_a1_final_ENV = $(meter_partition_final_ENV)

$(eval $(call stage_stamp,$(PARTITION_A1)/route/settings.sha,flow/eco.tcl flow/detail_route.tcl $(LAYOUT_COMMON) \
  $(PARTITION_A1)/patch/patch.tcl,meter_partition/final,$$(meter_partition_a1_ENV) $$(meter_partition_a1_route_ENV)))

$(PARTITION_A1)/route/route.odb: $(PARTITION_A1)/route/settings.sha
	$(call run_layout_stage,meter_partition_a1,route,flow/eco.tcl,,eco)

$(eval $(call layout_stage,meter_partition_a1,final,flow/final.tcl,flow/clock_report.tcl,meter_partition_a1/route))
$(eval $(call stream_layout,meter_partition_a1,,,meter_partition))
$(eval $(call partition_views,meter_partition_a1))

$(addprefix $(PARTITION_A1)/final/,final.v final.spef final.tie.sha256 final.sdc final.def clock.rpt): $(PARTITION_A1)/final/final.odb

# Equivalence of A1's final netlist with the patched RTL
$(eval $(call equivalence_rules,meter_partition_a1,final,$(PARTITION_A1)/final/final.v))

# -----------------------------------------------------------------------------
# Top of A1
# -----------------------------------------------------------------------------
# The top needs no change of its own: its A1 is A0's final top database,
# with A1's partition views and stream merged in.
TOP_A1_FILES := final.odb final.def final.v final.spef final.tie.sha256 final.sdc clock.rpt

$(eval $(call stage_stamp,$(TOP_A1)/final/settings.sha,,meter_top/final,))

$(addprefix $(TOP_A1)/final/,$(TOP_A1_FILES)) &: $(TOP_A1)/final/settings.sha
	cp $(addprefix $(TOP)/final/,$(TOP_A1_FILES)) $(TOP_A1)/final/

$(eval $(call stream_layout,meter_top_a1,$(PARTITION_A1)/views/meter_partition.lef,$(PARTITION_A1)/final/final.gds,meter_top))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: a1 a1-partition a1-top equiv-partition-a1
a1-partition: $(PARTITION_A1)/final/final.gds $(PARTITION_A1)/views/meter_partition.lef
a1-top:       $(TOP_A1)/final/final.gds
a1:           a1-partition a1-top
equiv-partition-a1: $(PARTITION_A1)/equiv/final/equivalent

ALL_TARGETS += a1 equiv-partition-a1
