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
PARTITION_VIEWS   := $(PARTITION)/views/meter_partition.lef \
                     $(foreach corner,slow fast typical,$(PARTITION)/views/meter_partition_$(corner).lib)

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
# The top places the partitions from the routed partition's views.
TOP         := $(BUILD)/meter_top
TOP_NETLIST ?= $(TOP)/synth/synth.v
TOP_SDC     := constraints/meter_top.func.sdc
TOP_SDCS    := $(TOP_SDC) constraints/meter_top.ports.sdc constraints/derates.sdc
TOP_VIEWS   := $(PARTITION_VIEWS)

meter_top_global_place_ENV := PLACE_DENSITY=0.60 SCAN_CHAINS="clk:32-37 reg_clk:38-39"
meter_top_detail_place_ENV := SPARE_SHARE=0.02 SPARE_REACH=20 SPARE_LIMIT=25 SPARE_CLOCK=clk

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_top \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  PARTITION_LEF=$(PARTITION)/views/meter_partition.lef \
  EXTRA_LIBERTY=$(PARTITION)/views/meter_partition_CORNER.lib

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
	env PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEF=$(PARTITION)/views/meter_partition.lef \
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

# -----------------------------------------------------------------------------
# Partition settings from the clock tree on
# -----------------------------------------------------------------------------
# Fill of every threshold, since the filler placer matches each gap's implant
FILL_CELLS  := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FINAL_CELLS := FILL_CELLS="$(FILL_CELLS)" NETLIST_SKIP_CELLS="TAPCELL_ASAP7_75t_R $(FILL_CELLS)"

# Both corners are loaded from here on, so that hold is repaired at the fast
# one while setup is repaired at the slow one.
meter_partition_cts_ENV   := CORNERS="slow fast" \
  CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_BUFFERS="BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L" \
  CTS_MEMORY_BUFFER=BUFx12f_ASAP7_75t_L CTS_MAX_SKEW=40 CTS_MAX_SLEW=60 \
  CTS_CLUSTER_SIZE=24 CTS_CLUSTER_DIAMETER=25 SETUP_MARGIN=10 HOLD_MARGIN=15
meter_partition_route_ENV := CORNERS="slow fast" ROUTE_ADJUSTMENT=0.25 SETUP_MARGIN=5 HOLD_MARGIN=12
meter_partition_final_ENV := CORNERS="slow fast typical" $(FINAL_CELLS)

# -----------------------------------------------------------------------------
# Partition stages from the clock tree on
# -----------------------------------------------------------------------------
# Each stage also depends on a stamp of its settings, so that a changed
# setting in this file reruns it.
.PHONY: partition-cts partition-route partition-final
partition-cts:   $(PARTITION)/cts/cts.odb
partition-route: $(PARTITION)/route/route.odb
partition-final: $(PARTITION)/final/final.odb

$(PARTITION)/cts/settings.sha: FORCE
	$(call content_stamp,flow/cts.tcl flow/memory_clocks.tcl flow/clock_report.tcl,$(PARTITION_ENV) $(meter_partition_cts_ENV))

$(PARTITION)/cts/cts.odb: $(PARTITION)/detail_place/detail_place.odb $(PARTITION)/cts/settings.sha $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,cts,.,$(PARTITION_ENV))

$(PARTITION)/route/settings.sha: FORCE
	$(call content_stamp,flow/route.tcl,$(PARTITION_ENV) $(meter_partition_route_ENV))

$(PARTITION)/route/route.odb: $(PARTITION)/cts/cts.odb $(PARTITION)/route/settings.sha $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,route,.,$(PARTITION_ENV))

$(PARTITION)/final/settings.sha: FORCE
	$(call content_stamp,flow/final.tcl flow/clock_report.tcl,$(PARTITION_ENV) $(meter_partition_final_ENV))

$(PARTITION)/final/final.odb: $(PARTITION)/route/route.odb $(PARTITION)/final/settings.sha $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,final,.,$(PARTITION_ENV))

# -----------------------------------------------------------------------------
# Layout streams
# -----------------------------------------------------------------------------
# The memories' models ship without a layout and are streamed as empty cells.
# The DEF reader finds a relative LEF path from the DEF's folder, so every
# path it gets is absolute.
PYTHON_EXE      ?= python3
GDS_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_* fakeregfile_*

# $(1) level, $(2) extra LEF, $(3) extra GDS
define stream_layout
	env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(1) GDS_DEF=$(BUILD)/$(1)/final/final.def GDS_FILE=$@ \
	  GDS_LEF="$(GDS_LEF) $(abspath $(2))" GDS_CELLS="$(GDS_CELLS) $(abspath $(3))" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON_EXE) flow/gds.py > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/final/gds.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Partition stream and views for the top
# -----------------------------------------------------------------------------
# Each corner's view is written in a session of its own, from the routed
# layout's parasitics and the SDC without its driving cells.
.PHONY: partition-gds partition-views
partition-gds:   $(PARTITION)/final/final.gds
partition-views: $(PARTITION_VIEWS)

$(PARTITION)/final/final.gds: $(PARTITION)/final/final.odb flow/gds.py
	$(call stream_layout,meter_partition)

$(PARTITION)/views/meter_partition.lef $(PARTITION)/views/meter_partition_slow.lib: \
    $(PARTITION)/final/final.odb flow/partition/views.tcl $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_partition,views,partition,$(PARTITION_ENV) CORNERS=slow,views_slow)

$(PARTITION)/views/meter_partition_fast.lib: $(PARTITION)/views/meter_partition_slow.lib
	$(call run_layout_stage,meter_partition,views,partition,$(PARTITION_ENV) CORNERS=fast,views_fast)

$(PARTITION)/views/meter_partition_typical.lib: $(PARTITION)/views/meter_partition_slow.lib
	$(call run_layout_stage,meter_partition,views,partition,$(PARTITION_ENV) CORNERS=typical,views_typical)

# -----------------------------------------------------------------------------
# Top settings from the clock tree on
# -----------------------------------------------------------------------------
# The trunk reads the partition's own mean insertion from its routed layout.
meter_top_cts_ENV   := CORNERS="slow fast" \
  TRUNK_BUFFER=BUFx16f_ASAP7_75t_L TRUNK_TAP_BUFFER=BUFx12f_ASAP7_75t_L TRUNK_DELAY_BUFFER=BUFx4f_ASAP7_75t_L \
  CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_BUFFERS="BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L" \
  CTS_MEMORY_BUFFER=BUFx12f_ASAP7_75t_L CTS_MAX_SKEW=40 CTS_MAX_SLEW=60 \
  CTS_CLUSTER_SIZE=24 CTS_CLUSTER_DIAMETER=25 SETUP_MARGIN=10 HOLD_MARGIN=15 \
  PARTITION_CLOCK_REPORT=$(PARTITION)/final/clock.rpt
meter_top_route_ENV := CORNERS="slow fast" ROUTE_ADJUSTMENT=0.25 SETUP_MARGIN=5 HOLD_MARGIN=12
meter_top_final_ENV := CORNERS="slow fast typical" $(FINAL_CELLS)

# -----------------------------------------------------------------------------
# Top stages from the clock tree on
# -----------------------------------------------------------------------------
.PHONY: top-cts top-route top-final top-gds
top-cts:   $(TOP)/cts/cts.odb
top-route: $(TOP)/route/route.odb
top-final: $(TOP)/final/final.odb
top-gds:   $(TOP)/final/final.gds

$(TOP)/cts/settings.sha: FORCE
	$(call content_stamp,flow/top/cts.tcl flow/memory_clocks.tcl flow/clock_report.tcl,$(TOP_ENV) $(meter_top_cts_ENV))

$(TOP)/cts/cts.odb: $(TOP)/detail_place/detail_place.odb $(TOP)/cts/settings.sha $(PARTITION)/final/clock.rpt $(TOP_VIEWS) $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_top,cts,top,$(TOP_ENV))

$(TOP)/route/settings.sha: FORCE
	$(call content_stamp,flow/route.tcl,$(TOP_ENV) $(meter_top_route_ENV))

$(TOP)/route/route.odb: $(TOP)/cts/cts.odb $(TOP)/route/settings.sha $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_top,route,.,$(TOP_ENV))

$(TOP)/final/settings.sha: FORCE
	$(call content_stamp,flow/final.tcl flow/clock_report.tcl,$(TOP_ENV) $(meter_top_final_ENV))

$(TOP)/final/final.odb: $(TOP)/route/route.odb $(TOP)/final/settings.sha $(LAYOUT_COMMON)
	$(call run_layout_stage,meter_top,final,.,$(TOP_ENV))

# The partitions' own stream is merged in as their layout
$(TOP)/final/final.gds: $(TOP)/final/final.odb $(PARTITION)/final/final.gds $(PARTITION)/views/meter_partition.lef flow/gds.py
	$(call stream_layout,meter_top,$(PARTITION)/views/meter_partition.lef,$(PARTITION)/final/final.gds)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Netlist, parasitics and the constraints as timed come with each final
# database.
LEVEL_VIEWS := $(foreach level,$(PARTITION) $(TOP),$(addprefix $(level)/final/final.,v spef sdc gds))

$(PARTITION)/final/final.v $(PARTITION)/final/final.spef $(PARTITION)/final/final.sdc: $(PARTITION)/final/final.odb
$(TOP)/final/final.v $(TOP)/final/final.spef $(TOP)/final/final.sdc: $(TOP)/final/final.odb

.PHONY: views
views: $(PARTITION_VIEWS) $(LEVEL_VIEWS)
	@ls -l $^

ALL_TARGETS += views
