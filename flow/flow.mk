# =============================================================================
# flow.mk : layout stages of the partition and the top
# =============================================================================
# The router is $(PNR) from tools/tools.mk. Pictures are drawn by OpenROAD,
# which reads the stages' DEF, since it can't read the router's databases.

LAYOUT_THREADS ?= 4
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
OPENROAD       ?= openroad
PICTURE_WIDTH  ?= 600

LAYOUT_COMMON := flow/lef.tcl flow/liberty.tcl flow/read_constraints.tcl flow/design_checks.tcl

# -----------------------------------------------------------------------------
# Partition settings by stage
# -----------------------------------------------------------------------------
PARTITION         := $(BUILD)/meter_partition
PARTITION_NETLIST ?= $(PARTITION)/synth/synth.v
PARTITION_SDC     := constraints/meter_partition.func.sdc
PARTITION_SDCS    := $(PARTITION_SDC) constraints/meter_partition.ports.sdc constraints/derates.sdc

meter_partition_floorplan_ENV    := CORE_UTILIZATION=53 CORE_ASPECT_RATIO=1.2 CORE_MARGIN=1.08
meter_partition_global_place_ENV := PLACE_DENSITY=0.60 SCAN_CHAINS=clk:0-7
meter_partition_detail_place_ENV := SPARE_SHARE=0.02 SPARE_REACH=20 SPARE_LIMIT=25 SPARE_CLOCK=clk

PARTITION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_partition \
  SYNTH_NETLIST_FILES=$(PARTITION_NETLIST) SDC_FILE=$(PARTITION_SDC) \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6

# -----------------------------------------------------------------------------
# Stage recipe
# -----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) script folder, $(4) environment, $(5) log name
define run_layout_stage
	@mkdir -p $(BUILD)/$(1)/$(2)
	env $(4) $($(1)_$(2)_ENV) RESULTS_DIR=$(BUILD)/$(1)/$(2) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit flow/$(3)/$(2).tcl \
	  > $(BUILD)/$(1)/$(2)/$(or $(5),$(2)).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/$(or $(5),$(2)).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Partition stages
# -----------------------------------------------------------------------------
.PHONY: partition-floorplan partition-pdn partition-scan partition-global-place \
        partition-place partition-picture partition-abstract partition-check
partition-floorplan:    $(PARTITION)/floorplan/floorplan.odb
partition-pdn:          $(PARTITION)/pdn/pdn.odb
partition-scan:         $(PARTITION)/scan/scan.odb
partition-global-place: $(PARTITION)/global_place/global_place.odb
partition-place:        $(PARTITION)/detail_place/detail_place.odb
partition-picture:      $(PARTITION)/place/meter_partition.png
partition-abstract:     $(PARTITION)/abstract/meter_partition.lef \
                        $(PARTITION)/abstract/meter_partition_slow.lib \
                        $(PARTITION)/abstract/meter_partition_fast.lib
partition-check:        $(PARTITION)/check/floorplan.pass

$(PARTITION)/floorplan/floorplan.odb: $(PARTITION_NETLIST) $(PARTITION_SDCS) flow/partition/floorplan.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,floorplan,partition,$(PARTITION_ENV))

$(PARTITION)/pdn/pdn.odb: $(PARTITION)/floorplan/floorplan.odb flow/partition/pdn.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,pdn,partition,$(PARTITION_ENV))

$(PARTITION)/scan/scan.odb: $(PARTITION)/pdn/pdn.odb flow/scan.tcl flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,scan,.,$(PARTITION_ENV))

$(PARTITION)/global_place/global_place.odb: $(PARTITION)/scan/scan.odb flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,global_place,.,$(PARTITION_ENV))

$(PARTITION)/detail_place/detail_place.odb: $(PARTITION)/global_place/global_place.odb flow/detail_place.tcl flow/spare_cells.tcl flow/spare_check.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,detail_place,.,$(PARTITION_ENV))

$(PARTITION)/place/meter_partition.png: $(PARTITION)/detail_place/detail_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PARTITION)/detail_place/detail_place.def \
	  PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# Each corner's view is written in a session of its own, from the SDC
# without its driving cells.
$(PARTITION)/abstract/meter_partition.lef $(PARTITION)/abstract/meter_partition_slow.lib: \
    $(PARTITION)/detail_place/detail_place.odb flow/partition/abstract.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,abstract,partition,$(PARTITION_ENV) CORNERS=slow,abstract_slow)

$(PARTITION)/abstract/meter_partition_fast.lib: $(PARTITION)/abstract/meter_partition_slow.lib
	$(call run_layout_stage,meter_partition,abstract,partition,$(PARTITION_ENV) CORNERS=fast,abstract_fast)

$(PARTITION)/check/floorplan.pass: $(PARTITION)/global_place/global_place.odb flow/check_floorplan.tcl flow/flow.mk
	@mkdir -p $(@D)
	env $(PARTITION_ENV) $(meter_partition_floorplan_ENV) $(meter_partition_global_place_ENV) \
	  CHECK_DB=$< CHECK_LEVEL=meter_partition \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit flow/check_floorplan.tcl \
	  > $(@D)/floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN|Error)' $(@D)/floorplan.log; \
	  test $$status -eq 0 && grep -q '^FLOORPLAN PASS' $(@D)/floorplan.log
	touch $@

# -----------------------------------------------------------------------------
# Top settings by stage
# -----------------------------------------------------------------------------
# The top places the partitions from their placed abstracts.
TOP         := $(BUILD)/meter_top
TOP_NETLIST ?= $(TOP)/synth/synth.v
TOP_SDC     := constraints/meter_top.func.sdc
TOP_SDCS    := $(TOP_SDC) constraints/meter_top.ports.sdc constraints/derates.sdc
TOP_VIEWS   := $(PARTITION)/abstract/meter_partition.lef \
               $(PARTITION)/abstract/meter_partition_slow.lib $(PARTITION)/abstract/meter_partition_fast.lib

meter_top_global_place_ENV := PLACE_DENSITY=0.60 SCAN_CHAINS="clk:32-37 reg_clk:38-39"
meter_top_detail_place_ENV := SPARE_SHARE=0.02 SPARE_REACH=20 SPARE_LIMIT=25 SPARE_CLOCK=clk

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_top \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  PARTITION_LEF=$(PARTITION)/abstract/meter_partition.lef \
  EXTRA_LIBERTY=$(PARTITION)/abstract/meter_partition_CORNER.lib

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------
.PHONY: top-floorplan top-pdn top-scan top-global-place top-place top-picture top-check
top-floorplan:    $(TOP)/floorplan/floorplan.odb
top-pdn:          $(TOP)/pdn/pdn.odb
top-scan:         $(TOP)/scan/scan.odb
top-global-place: $(TOP)/global_place/global_place.odb
top-place:        $(TOP)/detail_place/detail_place.odb
top-picture:      $(TOP)/place/meter_top.png
top-check:        $(TOP)/check/floorplan.pass

$(TOP)/floorplan/floorplan.odb: $(TOP_NETLIST) $(TOP_SDCS) $(TOP_VIEWS) flow/top/floorplan.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_top,floorplan,top,$(TOP_ENV))

$(TOP)/pdn/pdn.odb: $(TOP)/floorplan/floorplan.odb flow/top/pdn.tcl
	$(call run_layout_stage,meter_top,pdn,top,$(TOP_ENV))

$(TOP)/scan/scan.odb: $(TOP)/pdn/pdn.odb flow/scan.tcl flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_top,scan,.,$(TOP_ENV))

$(TOP)/global_place/global_place.odb: $(TOP)/scan/scan.odb flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_top,global_place,.,$(TOP_ENV))

$(TOP)/detail_place/detail_place.odb: $(TOP)/global_place/global_place.odb flow/detail_place.tcl flow/spare_cells.tcl flow/spare_check.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_top,detail_place,.,$(TOP_ENV))

$(TOP)/place/meter_top.png: $(TOP)/detail_place/detail_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEF=$(PARTITION)/abstract/meter_partition.lef \
	  PICTURE_DEF=$(TOP)/detail_place/detail_place.def PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

$(TOP)/check/floorplan.pass: $(TOP)/global_place/global_place.odb flow/check_floorplan.tcl flow/flow.mk
	@mkdir -p $(@D)
	env $(TOP_ENV) $(meter_top_global_place_ENV) CHECK_DB=$< CHECK_LEVEL=meter_top \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit flow/check_floorplan.tcl \
	  > $(@D)/floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN|Error)' $(@D)/floorplan.log; \
	  test $$status -eq 0 && grep -q '^FLOORPLAN PASS' $(@D)/floorplan.log
	touch $@

ALL_TARGETS += partition-place partition-picture partition-abstract partition-check \
               top-place top-picture top-check
