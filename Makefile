# =============================================================================
# Makefile : build targets of the ingress byte meter
# =============================================================================

.DEFAULT_GOAL := all
BUILD         := build
ALL_TARGETS   := synth-partition synth-top equiv-partition equiv-top

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
COMMON_RTL          := rtl/meter_pkg.sv $(sort $(wildcard rtl/common/*.sv))
PARTITION_MODULES   := $(sort $(wildcard rtl/partition/*.sv))

meter_partition_RTL      := $(COMMON_RTL) $(PARTITION_MODULES)
meter_partition_RESETS   := rst_n
meter_partition_BLACKBOX :=

# Synthesis aims 3% beyond the derates in the partition, where 5% grew the
# cells past the outline of release 1.1 at 0.769 ns.
meter_partition_SYNTH_DERATE := 0.03

# The top is built with the partition as a black box of its port list.
meter_top_RTL      := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/partition/meter_partition.sv
meter_top_RESETS   := rst_n reg_rst_n
meter_top_BLACKBOX := meter_partition

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, which is rewritten only when
# the hash of their content or of the stage's settings changes, so that a
# new date alone reruns nothing. The stamp is written even under make -q and
# make -n (the leading +), because without it both would report every stage
# as due. A file that a dry run has not built is listed as missing there,
# and fails the stamp in a real run. $(1) files, $(2) settings.
dry_run       = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
content_stamp = +@mkdir -p $(@D) && { sha256sum $(1) $(if $(dry_run),2>&1 || true); } > $@.list && \
  echo '$(2)' >> $@.list && sha256sum < $@.list > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Tools and layout
# -----------------------------------------------------------------------------
include tools/tools.mk
-include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include eco/a2.mk
include derivative/derivative.mk
-include flow/flow_1024.mk
include checks/checks_1024.mk
include flow/handoff.mk

# -----------------------------------------------------------------------------
# Synthesis and equivalence
# -----------------------------------------------------------------------------
.PHONY: synth-partition synth-top equiv-partition equiv-top
synth-partition: $(BUILD)/meter_partition/synth/synth.v
synth-top:       $(BUILD)/meter_top/synth/synth.v
equiv-partition: $(BUILD)/meter_partition/equiv/synth/equivalent
equiv-top:       $(BUILD)/meter_top/equiv/synth/equivalent

# The last netlist of the placement flow that CI runs
PARTITION_PLACED_NETLIST := $(BUILD)/meter_partition/global_place/global_place.v
ifdef PARTITION_PLACED_NETLIST
$(eval $(call equivalence_rules,meter_partition,place,$(PARTITION_PLACED_NETLIST)))
.PHONY: equiv-partition-place
equiv-partition-place: $(BUILD)/meter_partition/equiv/place/equivalent
ALL_TARGETS += equiv-partition-place
endif

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Release 1.4's revision A0 and the derivative side by side: function
# checks of both levels of each, each partition's flow through global
# placement, equivalence of its last netlist, early sign-off of every level
# and the floorplan and scan settings. Each sign-off run has its own folder.
# Revision A1's function runs and the derivative's mutants, whose bench
# alone takes most of the 20 minutes that CI aims at, run in make signoff.
SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
CI_JOBS      ?= 4
CI_FUNCTION  := lock,design,bench,mutants,coverage
CI_1024      := lock,design,bench,coverage
CI_STREAMS   := ci-function-partition ci-function-top ci-function-1024-partition ci-function-1024-top ci-flow-early

.PHONY: ci $(CI_STREAMS) ci-flow ci-early
ci:
	$(MAKE) -j $(words $(CI_STREAMS)) $(CI_STREAMS) SIGNOFF_JOBS=$(CI_JOBS)

ci-function-partition:
	$(SIGNOFF) run signoff/meter_partition.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_partition

ci-function-top:
	$(SIGNOFF) run signoff/meter_top.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top

ci-function-1024-partition: d1024-sources
	$(SIGNOFF) run signoff/meter_partition_1024.toml --only $(CI_1024) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_partition_1024

ci-function-1024-top: d1024-sources
	$(SIGNOFF) run signoff/meter_top_1024.toml --only $(CI_1024) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_1024

ci-flow-early: ci-flow ci-early

ci-flow:
	$(MAKE) partition-check equiv-partition-place d1024-partition-check equiv-d1024-place

# The tops are not placed in CI, so they are judged early on their
# synthesized netlists.
ci-early: ci-flow synth-top d1024-synth
	$(SIGNOFF) run signoff/meter_partition.toml --early $(BUILD)/meter_partition/global_place/global_place.def \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_partition_early
	$(SIGNOFF) run signoff/meter_top.toml --early $(BUILD)/meter_top/synth/synth.v \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_early
	$(SIGNOFF) run signoff/meter_partition_1024.toml --early $(BUILD)/meter_partition_1024/global_place/global_place.def \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_partition_1024_early
	$(SIGNOFF) run signoff/meter_top_1024.toml --early $(BUILD)/meter_top_1024/synth/synth.v \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_1024_early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels and every revision from the committed files to GDS and views,
# the equivalence checker on the patched partitions, the whole sign-off run
# of each, then the project's own checks of each
# revision. Every step runs, and the target fails at the end if any one
# failed.
SIGNOFF_CONFIGS_1_4  := meter_partition meter_top meter_partition_a1 meter_top_a1 meter_partition_a2 meter_top_a2
SIGNOFF_CONFIGS_1024 := meter_partition_1024 meter_top_1024
SIGNOFF_CONFIGS      := $(SIGNOFF_CONFIGS_1_4) $(SIGNOFF_CONFIGS_1024)

# Release 1.4's configurations and the derivative's run in two lanes side by
# side, each level's partition ahead of its tops. Each planted bench fault
# of the derivative's partition compiles the bench in about 9 GB, so that
# run takes three jobs: at six, beside another sign-off run, a compile ran
# out of memory.
SIGNOFF_JOBS_meter_partition_1024 ?= 3
signoff_jobs = $(or $(SIGNOFF_JOBS_$(1)),$(SIGNOFF_JOBS))

# $(1) configurations, run in turn; the lane fails at its end if any failed
signoff_lane = status=0; \
  $(foreach config,$(1),$(SIGNOFF) run signoff/$(config).toml -j $(call signoff_jobs,$(config)) $(SIGNOFF_FLAGS) || status=1;) \
  exit $$status

.PHONY: signoff signoff-1-4 signoff-1024
signoff-1-4:
	@$(call signoff_lane,$(SIGNOFF_CONFIGS_1_4))

signoff-1024:
	@$(call signoff_lane,$(SIGNOFF_CONFIGS_1024))

signoff: views a1 a2 equiv-partition-a1 equiv-partition-a2 d1024 d1024-views equiv-d1024
	@status=0; \
	$(MAKE) -k -j 2 signoff-1-4 signoff-1024 || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-a1 || status=1; \
	$(MAKE) -k checks-a2 || status=1; \
	$(MAKE) -k checks-1024 || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Everything built so far
# -----------------------------------------------------------------------------
.PHONY: all clean
all: $(ALL_TARGETS)

clean:
	rm -rf $(BUILD)/meter_partition $(BUILD)/meter_top
