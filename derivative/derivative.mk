# =============================================================================
# derivative.mk : sources and synthesis of the 1,024-meter derivative
# =============================================================================
# The derivative is release 1.4's RTL with revision A1's and A2's patches
# and its own, applied to copies under $(D1024). Release 1.4's sources,
# patches and scripts stay as they are.

D1024          := $(BUILD)/d1024
D1024_PATCHES  := $(A2_PATCHES) $(wildcard derivative/rtl.patch derivative/model.patch derivative/bench.patch)
D1024_SOURCES  := $(sort $(A1_ORIGINALS) $(wildcard tests/bench/*.sv))
PARTITION_1024 := $(BUILD)/meter_partition_1024
TOP_1024       := $(BUILD)/meter_top_1024

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The paced bench is patched with the locked bench, since both must follow
# the derivative's map and pointer.
.PHONY: d1024-sources
d1024-sources: $(D1024)/applied

$(D1024)/sources.sha: FORCE
	$(call content_stamp,$(D1024_SOURCES) $(D1024_PATCHES),)

$(D1024)/applied: $(D1024)/sources.sha
	rm -rf $(D1024)/rtl $(D1024)/model $(D1024)/tb $(D1024)/tests
	mkdir -p $(D1024)/tests
	cp -r rtl model tb $(D1024)/
	cp -r tests/bench $(D1024)/tests/
	for patch in $(D1024_PATCHES); do patch -s -p1 -d $(D1024) < $$patch || exit 1; done
	touch $@

# -----------------------------------------------------------------------------
# Synthesis and equivalence of both levels
# -----------------------------------------------------------------------------
# Both levels keep the module names and constraints of release 1.4.
meter_partition_1024_TOP    := meter_partition
meter_partition_1024_LEVEL  := meter_partition
meter_partition_1024_RTL    := $(patsubst rtl/%,$(D1024)/rtl/%,$(meter_partition_RTL))
meter_partition_1024_RESETS := $(meter_partition_RESETS)
meter_partition_1024_SYNTH_DERATE := $(meter_partition_SYNTH_DERATE)

meter_top_1024_TOP      := meter_top
meter_top_1024_LEVEL    := meter_top
meter_top_1024_RTL      := $(patsubst rtl/%,$(D1024)/rtl/%,$(meter_top_RTL))
meter_top_1024_RESETS   := $(meter_top_RESETS)
meter_top_1024_BLACKBOX := $(meter_top_BLACKBOX)

$(eval $(call synthesis_rules,meter_partition_1024))
$(eval $(call synthesis_rules,meter_top_1024))
$(PARTITION_1024)/synth/inputs.sha: | $(D1024)/applied
$(TOP_1024)/synth/inputs.sha: | $(D1024)/applied

$(eval $(call equivalence_rules,meter_partition_1024,synth,$(PARTITION_1024)/synth/synth.v))
$(eval $(call equivalence_rules,meter_top_1024,synth,$(TOP_1024)/synth/synth.v))

# The last netlist of the partition's flow that CI runs
$(eval $(call equivalence_rules,meter_partition_1024,place,$(PARTITION_1024)/global_place/global_place.v))

.PHONY: d1024-synth equiv-d1024 equiv-d1024-place
d1024-synth:       $(PARTITION_1024)/synth/synth.v $(TOP_1024)/synth/synth.v
equiv-d1024:       $(PARTITION_1024)/equiv/synth/equivalent $(TOP_1024)/equiv/synth/equivalent
equiv-d1024-place: $(PARTITION_1024)/equiv/place/equivalent
