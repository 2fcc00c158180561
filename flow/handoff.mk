# =============================================================================
# handoff.mk : hand-off views of both levels, every revision and the derivative
# =============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

# -----------------------------------------------------------------------------
# Timing views and abstract of the top
# -----------------------------------------------------------------------------
# The top is timed on the partition views of its own revision. Each corner
# is written in a session of its own, slow first, since the abstract comes
# with it.
top_view_files = $(BUILD)/$(1)/views/meter_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/meter_top_$(corner).lib)
partition_libs = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/meter_partition_$(corner).lib)

# $(1) build name of a final top, $(2) build name of its partition, $(3)
# build name whose settings it takes (default meter_top)
define top_views
$(1)_views_ENV = $$($(or $(3),meter_top)_ENV) EXTRA_LIBERTY=$(BUILD)/$(2)/views/meter_partition_CORNER.lib

$(call stage_stamp,$(BUILD)/$(1)/views/settings.sha,flow/top_views.tcl $(LAYOUT_COMMON) $(call partition_libs,$(2)), \
  $(1)/final,$$($(1)_views_ENV))

$(call top_view_files,$(1)) &: $(BUILD)/$(1)/views/settings.sha
	for corner in $(HANDOFF_CORNERS); do \
	  $$(call run_layout_stage,$(1),views,flow/top_views.tcl,CORNERS=$$$$corner,views_$$$$corner); \
	done
endef

$(eval $(call top_views,meter_top,meter_partition))
$(eval $(call top_views,meter_top_a1,meter_partition_a1))
$(eval $(call top_views,meter_top_a2,meter_partition_a2))
$(eval $(call top_views,meter_top_1024,meter_partition_1024,meter_top_1024))

# -----------------------------------------------------------------------------
# Hand-off folders
# -----------------------------------------------------------------------------
# One folder for each level and revision, with its stamp beside it. The flow
# extracts once, with one rules file, so the SPEF of every corner is a copy
# of that one extraction.

# $(1) level, $(2) build name of its final layout
handoff_constraints = $(foreach mode,func shift ports,constraints/$(1).$(mode).sdc) constraints/derates.sdc
handoff_views       = $(BUILD)/$(2)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(2)/views/$(1)_$(corner).lib)
handoff_sources     = $(addprefix $(BUILD)/$(2)/final/final.,gds v spef sdc) $(call handoff_views,$(1),$(2)) \
                      $(call handoff_constraints,$(1))
handoff_names       = $(1).gds $(1).v $(1).func.timed.sdc $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
                      $(notdir $(call handoff_views,$(1),$(2)) $(call handoff_constraints,$(1)))

# $(1) level, $(2) revision, $(3) build name of its final layout
define handoff_folder
$(call stage_stamp,$(HANDOFF)/$(1)/$(2).sha,$(call handoff_sources,$(1),$(3)),,$(HANDOFF_CORNERS))

$(addprefix $(HANDOFF)/$(1)/$(2)/,$(call handoff_names,$(1),$(3)) SHA256SUMS) &: $(HANDOFF)/$(1)/$(2).sha
	rm -f $(HANDOFF)/$(1)/$(2)/SHA256SUMS
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(BUILD)/$(3)/final/final.gds $(HANDOFF)/$(1)/$(2)/$(1).gds
	cp $(BUILD)/$(3)/final/final.v   $(HANDOFF)/$(1)/$(2)/$(1).v
	cp $(BUILD)/$(3)/final/final.sdc $(HANDOFF)/$(1)/$(2)/$(1).func.timed.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(BUILD)/$(3)/final/final.spef $(HANDOFF)/$(1)/$(2)/$(1)_$$$$corner.spef || exit 1; \
	done
	cp $(call handoff_views,$(1),$(3)) $(call handoff_constraints,$(1)) $(HANDOFF)/$(1)/$(2)/
	cd $(HANDOFF)/$(1)/$(2) && sha256sum $(call handoff_names,$(1),$(3)) > SHA256SUMS
endef

$(eval $(call handoff_folder,meter_partition,a0,meter_partition))
$(eval $(call handoff_folder,meter_partition,a1,meter_partition_a1))
$(eval $(call handoff_folder,meter_top,a0,meter_top))
$(eval $(call handoff_folder,meter_top,a1,meter_top_a1))
$(eval $(call handoff_folder,meter_partition,a2,meter_partition_a2))
$(eval $(call handoff_folder,meter_top,a2,meter_top_a2))

# The derivative keeps the module names of release 1.4, so its folders are
# those of each level under the name d1024.
$(eval $(call handoff_folder,meter_partition,d1024,meter_partition_1024))
$(eval $(call handoff_folder,meter_top,d1024,meter_top_1024))

HANDOFF_FILES := $(foreach folder,meter_partition/a0 meter_partition/a1 meter_top/a0 meter_top/a1 \
                   meter_partition/a2 meter_top/a2 meter_partition/d1024 meter_top/d1024,$(HANDOFF)/$(folder)/SHA256SUMS)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# views keeps the build folders' own views and adds the hand-off folders.
.PHONY: views-a0 top-views
views-a0: $(HANDOFF)/meter_partition/a0/SHA256SUMS $(HANDOFF)/meter_top/a0/SHA256SUMS
top-views: $(call top_view_files,meter_top) $(call top_view_files,meter_top_a1) $(call top_view_files,meter_top_a2) \
           $(call top_view_files,meter_top_1024)
views: $(HANDOFF_FILES)
