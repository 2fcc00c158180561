# =============================================================================
# flow.mk : layout stages of the partition and the top
# =============================================================================
# The router is $(PNR) from tools/tools.mk. Placed layouts are drawn by
# OpenROAD from their DEF, since it can't read the router's databases, and
# the routed top is drawn by KLayout from its stream.

LAYOUT_THREADS ?= 4
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
OPENROAD       ?= openroad
PYTHON_EXE     ?= python3
PICTURE_WIDTH  ?= 600

LAYOUT_COMMON := flow/lef.tcl flow/liberty.tcl flow/read_constraints.tcl flow/design_checks.tcl

# -----------------------------------------------------------------------------
# Stamps and stage recipe
# -----------------------------------------------------------------------------
# A step's product is dated against its own stamp alone. The stamp hashes
# the step's scripts and settings, the files that it takes from synthesis or
# from the partition, and the stamp of the step whose database it reads, so
# that a step reruns when anything upstream changed in content and never for
# a date. The database is not hashed itself, because make -n and -q rewrite
# stamps but build no database.

# Stamp and database of a step given as level/stage
stage_sha = $(addprefix $(BUILD)/,$(addsuffix /settings.sha,$(1)))
stage_odb = $(foreach step,$(1),$(BUILD)/$(step)/$(notdir $(step)).odb)

# $(1) stamp, $(2) files hashed, $(3) step read, $(4) settings
define stage_stamp
$(1): FORCE | $(2) $(call stage_odb,$(3))
	$$(call content_stamp,$(2) $(call stage_sha,$(3)),$(4))
endef

# $(1) level, $(2) stage, $(3) script, $(4) more settings, $(5) log name
define run_layout_stage
	env $($(1)_ENV) $($(1)_$(2)_ENV) $(4) RESULTS_DIR=$(BUILD)/$(1)/$(2) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit $(3) \
	  > $(BUILD)/$(1)/$(2)/$(or $(5),$(2)).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/$(or $(5),$(2)).log; exit 1; }
endef

# $(1) level, $(2) stage, $(3) script, $(4) more files hashed, $(5) step read
define layout_stage
$(call stage_stamp,$(BUILD)/$(1)/$(2)/settings.sha,$(3) $(4) $(LAYOUT_COMMON),$(5),$$($(1)_ENV) $$($(1)_$(2)_ENV))

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/settings.sha
	$$(call run_layout_stage,$(1),$(2),$(3))
endef

# -----------------------------------------------------------------------------
# Steps that both levels share
# -----------------------------------------------------------------------------
# The placed picture takes the partition's view at the top, and the
# floorplan check reads the global placement.
check_settings = $($(1)_ENV) $($(1)_floorplan_ENV) $($(1)_global_place_ENV)

SCAN_ENABLE_STEP := flow/scan_enable.tcl flow/scan_enable_tree.tcl

# $(1) level
define shared_stages
$(call layout_stage,$(1),scan,flow/scan.tcl,flow/scan_swap.tcl,$(1)/pdn)
$(call layout_stage,$(1),global_place,flow/global_place.tcl,flow/scan_stitch.tcl flow/clock_gate_clones.tcl flow/memory_clocks.tcl,$(1)/scan)
$(call layout_stage,$(1),detail_place,flow/detail_place.tcl,flow/spare_cells.tcl flow/spare_check.tcl $(SCAN_ENABLE_STEP),$(1)/global_place)
$(call layout_stage,$(1),route,flow/route.tcl,flow/detail_route.tcl $(SCAN_ENABLE_STEP) $($(1)_MARGINS),$(1)/cts)
$(call layout_stage,$(1),final,flow/final.tcl,flow/clock_report.tcl,$(1)/route)

$(call stage_stamp,$(BUILD)/$(1)/place/settings.sha,flow/picture.tcl flow/lef.tcl,$(1)/detail_place,PICTURE_WIDTH=$(PICTURE_WIDTH) $$($(1)_PICTURE_LEF))

$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/place/settings.sha
	env PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEF="$$($(1)_PICTURE_LEF)" PICTURE_DEF=$(BUILD)/$(1)/detail_place/detail_place.def \
	  PICTURE_FILE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $$(@D)/picture.log 2>&1 \
	  || { tail -20 $$(@D)/picture.log; exit 1; }
	@test -s $$@

$(call stage_stamp,$(BUILD)/$(1)/check/settings.sha,flow/check_floorplan.tcl $(LAYOUT_COMMON),$(1)/global_place,$$(call check_settings,$(1)))

$(BUILD)/$(1)/check/floorplan.pass: $(BUILD)/$(1)/check/settings.sha
	env $$(call check_settings,$(1)) CHECK_DB=$(call stage_odb,$(1)/global_place) CHECK_LEVEL=$(1) \
	  $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit flow/check_floorplan.tcl \
	  > $$(@D)/floorplan.log 2>&1; status=$$$$?; grep -E '^(PASS|FAIL|FLOORPLAN|Error)' $$(@D)/floorplan.log; \
	  test $$$$status -eq 0 && grep -q '^FLOORPLAN PASS' $$(@D)/floorplan.log
	touch $$@
endef

# -----------------------------------------------------------------------------
# Layout streams
# -----------------------------------------------------------------------------
# The memories' models ship without a layout and are streamed as empty cells.
# The DEF reader finds a relative LEF path from the DEF's folder, so every
# path it gets is absolute.
GDS_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_* fakeregfile_*

# $(1) build name, $(2) extra LEF, $(3) extra GDS, $(4) design if not $(1)
define stream_layout
$(call stage_stamp,$(BUILD)/$(1)/final/gds.sha,flow/gds.py $(2) $(3),$(1)/final,GDS_LEF="$(GDS_LEF)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)")

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/gds.sha
	env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(or $(4),$(1)) GDS_DEF=$(BUILD)/$(1)/final/final.def GDS_FILE=$$@ \
	  GDS_LEF="$(GDS_LEF) $(abspath $(2))" GDS_CELLS="$(GDS_CELLS) $(abspath $(3))" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	  $(PYTHON_EXE) flow/gds.py > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/final/gds.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Partition settings by stage
# -----------------------------------------------------------------------------
PARTITION         := $(BUILD)/meter_partition
PARTITION_NETLIST ?= $(PARTITION)/synth/synth.v
PARTITION_SDC     := constraints/meter_partition.func.sdc
PARTITION_SDCS    := $(PARTITION_SDC) constraints/meter_partition.ports.sdc constraints/derates.sdc /opt/signoff/sdc.tcl
PARTITION_VIEWS   := $(PARTITION)/views/meter_partition.lef \
                     $(foreach corner,slow fast typical,$(PARTITION)/views/meter_partition_$(corner).lib)
PARTITION_ABSTRACT := $(PARTITION)/abstract/meter_partition.lef \
                      $(foreach corner,slow fast,$(PARTITION)/abstract/meter_partition_$(corner).lib)

meter_partition_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_partition \
  SYNTH_NETLIST_FILES=$(PARTITION_NETLIST) SDC_FILE=$(PARTITION_SDC) \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6

# Clock gates are split after global placement into copies that each drive
# one of the tree's leaf clusters.
meter_partition_CLUSTERS := CTS_CLUSTER_SIZE=24 CTS_CLUSTER_DIAMETER=25

# The outline of release 1.1 (350 rows of 1,456 sites) is kept, since the
# pins and views were handed off with it.
meter_partition_floorplan_ENV    := CORE_UTILIZATION=53 CORE_ASPECT_RATIO=1.2 CORE_MARGIN=1.08 \
  CORE_ROWS=350 CORE_SITES=1456
meter_partition_global_place_ENV := PLACE_DENSITY=0.60 SCAN_CHAINS=clk:0-7 SPLIT_CLOCK_GATES=1 $(meter_partition_CLUSTERS)
# Revision A1's patch takes its gates from these groups (specification
# section 10). One of each pair, and the OR, are SLVT, since the
# patch lands on the ends of path S and of the length adjustment.
meter_partition_detail_place_ENV := SPARE_SHARE=0.02 SPARE_REACH=20 SPARE_LIMIT=25 SPARE_CLOCK=clk \
  SPARE_GROUP="NAND2x1 NAND2x1/SL NOR2x1 NOR2x1/SL AND2x2 OR2x2/SL XOR2x1 AO22x1 AO22x1/SL AOI22x1 OAI22x1 INVx2 INVx2/SL BUFx2 SDFHx1 SDFHx1 TIEHIx1"

# Fill of every threshold, since the filler placer matches each gap's implant
FILL_CELLS  := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FINAL_CELLS := FILL_CELLS="$(FILL_CELLS)" NETLIST_SKIP_CELLS="TAPCELL_ASAP7_75t_R $(FILL_CELLS)"

# Revision A1's patch lengthens the paths into the registers that it
# touches. Repair keeps A0 that loss plus 15 ps at each of them, from the
# losses of release 1.1 (eco/a1_margins.tsv, written by eco/a1_margins.py).
A1_MARGINS             := eco/a1_margins.tsv
meter_partition_MARGINS := flow/endpoint_margins.tcl $(A1_MARGINS)

# Both corners are loaded from the clock tree on, so that hold is repaired
# at the fast one while setup is repaired at the slow one.
# With BUFx12f in the tree, leaf buffer inputs reached 90 ps at the slow
# corner against the 60 ps clock-path limit; BUFx24 and BUFx16f keep them
# under it.
#
# The clock gates are the leaves of the tree. Under a skew bound of 40 ps
# the builder left the ungated port registers a gate's delay early, 25 ps
# from the mean, and 25 ps keeps them level with the gated leaves. A path
# between two gates' leaves shares only the top of the tree and loses 18 to
# 26 ps to skew and derates, so setup is repaired to 30 ps behind the tree.
# Hold buffers at global route then took 25 ps of setup back on shared
# drivers, so setup is repaired to 20 ps once more there.
meter_partition_cts_ENV   := CORNERS="slow fast" ENDPOINT_MARGINS=$(A1_MARGINS) SKIP_PIN_SWAP=1 \
  CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_BUFFERS="BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
  CTS_MAX_SKEW=25 CTS_MAX_SLEW=60 \
  $(meter_partition_CLUSTERS) SETUP_MARGIN=30 HOLD_MARGIN=15
meter_partition_route_ENV := CORNERS="slow fast" ENDPOINT_MARGINS=$(A1_MARGINS) SKIP_PIN_SWAP=1 ROUTE_ADJUSTMENT=0.25 \
  SETUP_MARGIN=20 HOLD_MARGIN=12
meter_partition_final_ENV := CORNERS="slow fast typical" $(FINAL_CELLS)

# -----------------------------------------------------------------------------
# Partition stages
# -----------------------------------------------------------------------------
.PHONY: partition-floorplan partition-pdn partition-scan partition-global-place \
        partition-place partition-picture partition-abstract partition-check \
        partition-cts partition-route partition-final partition-gds partition-views
partition-floorplan:    $(PARTITION)/floorplan/floorplan.odb
partition-pdn:          $(PARTITION)/pdn/pdn.odb
partition-scan:         $(PARTITION)/scan/scan.odb
partition-global-place: $(PARTITION)/global_place/global_place.odb
partition-place:        $(PARTITION)/detail_place/detail_place.odb
partition-picture:      $(PARTITION)/place/meter_partition.png
partition-abstract:     $(PARTITION_ABSTRACT)
partition-check:        $(PARTITION)/check/floorplan.pass
partition-cts:          $(PARTITION)/cts/cts.odb
partition-route:        $(PARTITION)/route/route.odb
partition-final:        $(PARTITION)/final/final.odb
partition-gds:          $(PARTITION)/final/final.gds
partition-views:        $(PARTITION_VIEWS)

$(eval $(call layout_stage,meter_partition,floorplan,flow/partition/floorplan.tcl,$(PARTITION_NETLIST) $(PARTITION_SDCS)))
$(eval $(call layout_stage,meter_partition,pdn,flow/partition/pdn.tcl,,meter_partition/floorplan))
$(eval $(call layout_stage,meter_partition,cts,flow/cts.tcl,flow/memory_clocks.tcl flow/clock_report.tcl $(meter_partition_MARGINS),meter_partition/detail_place))
$(eval $(call shared_stages,meter_partition))
$(eval $(call stream_layout,meter_partition))

# Each corner's view is written in a session of its own, from the SDC
# without its driving cells. The placed views are the early ones, and the
# top is built from the routed ones.
$(eval $(call stage_stamp,$(PARTITION)/abstract/settings.sha,flow/partition/abstract.tcl $(LAYOUT_COMMON), \
  meter_partition/detail_place,$$(meter_partition_ENV)))

$(PARTITION_ABSTRACT) &: $(PARTITION)/abstract/settings.sha
	$(call run_layout_stage,meter_partition,abstract,flow/partition/abstract.tcl,CORNERS=slow,abstract_slow)
	$(call run_layout_stage,meter_partition,abstract,flow/partition/abstract.tcl,CORNERS=fast,abstract_fast)

# $(1) build name of a routed partition
define partition_views
$(call stage_stamp,$(BUILD)/$(1)/views/settings.sha,flow/partition/views.tcl $(LAYOUT_COMMON),$(1)/final,$$($(1)_ENV))

$(BUILD)/$(1)/views/meter_partition.lef $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/meter_partition_$(corner).lib) &: \
    $(BUILD)/$(1)/views/settings.sha
	$$(call run_layout_stage,$(1),views,flow/partition/views.tcl,CORNERS=slow,views_slow)
	$$(call run_layout_stage,$(1),views,flow/partition/views.tcl,CORNERS=fast,views_fast)
	$$(call run_layout_stage,$(1),views,flow/partition/views.tcl,CORNERS=typical,views_typical)
endef

$(eval $(call partition_views,meter_partition))

# -----------------------------------------------------------------------------
# Top settings by stage
# -----------------------------------------------------------------------------
# The top places the partitions from the routed partition's views.
TOP         := $(BUILD)/meter_top
TOP_NETLIST ?= $(TOP)/synth/synth.v
TOP_SDC     := constraints/meter_top.func.sdc
TOP_SDCS    := $(TOP_SDC) constraints/meter_top.ports.sdc constraints/derates.sdc /opt/signoff/sdc.tcl
TOP_VIEWS   := $(PARTITION_VIEWS)

meter_top_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_top \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  PARTITION_LEF=$(PARTITION)/views/meter_partition.lef \
  EXTRA_LIBERTY=$(PARTITION)/views/meter_partition_CORNER.lib
meter_top_PICTURE_LEF := $(PARTITION)/views/meter_partition.lef

meter_top_CLUSTERS := CTS_CLUSTER_SIZE=24 CTS_CLUSTER_DIAMETER=25

meter_top_global_place_ENV := PLACE_DENSITY=0.60 SCAN_CHAINS="clk:32-37 reg_clk:38-39" SPLIT_CLOCK_GATES=1 \
  $(meter_top_CLUSTERS)
# The reach sets the count of the top's groups in its thin strips, so its
# groups are smaller: one gate of each kind for read-back, counter and
# fan-out fixes, two flops and a tie.
# scan_en is buffered to 240 ps at the slow corner, 80 ps inside the kit's
# 320 ps, ahead of the tree and again after repair on global routes. The
# setup repair of the tree stage takes out buffers that time nothing, about
# a third of the scan_en tree's among them, so only the second pass holds.
SCAN_ENABLE_SLEW ?= 240
meter_top_detail_place_ENV := SPARE_SHARE=0.02 SPARE_REACH=20 SPARE_LIMIT=25 SPARE_CLOCK=clk \
  SPARE_GROUP="NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 AO22x1 AOI22x1 INVx2 INVx2 BUFx2 SDFHx1 SDFHx1 TIEHIx1" \
  SCAN_ENABLE_SLEW=$(SCAN_ENABLE_SLEW)

# The trunk reads the partition's own mean insertion from its routed layout.
# Under a skew bound of 40 ps the counter banks, on their gates at the
# leaves, were clocked 27 to 34 ps ahead of the top's registers; 25 ps keeps
# them within 6 ps.
meter_top_cts_ENV   := CORNERS="slow fast" \
  TRUNK_BUFFER=BUFx16f_ASAP7_75t_L TRUNK_TAP_BUFFER=BUFx12f_ASAP7_75t_L TRUNK_DELAY_BUFFER=BUFx4f_ASAP7_75t_L \
  CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_BUFFERS="BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
  CTS_MAX_SKEW=25 CTS_MAX_SLEW=60 \
  $(meter_top_CLUSTERS) SETUP_MARGIN=10 HOLD_MARGIN=15 \
  PARTITION_CLOCK_REPORT=$(PARTITION)/final/clock.rpt
meter_top_route_ENV := CORNERS="slow fast" ROUTE_ADJUSTMENT=0.25 SETUP_MARGIN=5 HOLD_MARGIN=12 SCAN_ENABLE_SLEW=$(SCAN_ENABLE_SLEW)
meter_top_final_ENV := CORNERS="slow fast typical" $(FINAL_CELLS)

# The routed top is turned a quarter to the left, north to the left of the
# picture, so that the tall die lies across the page.
TOP_PICTURE_ENV := PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_ROTATION=90 PICTURE_BLOCKS=meter_partition

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------
.PHONY: top-floorplan top-pdn top-scan top-global-place top-place top-picture top-check \
        top-cts top-route top-final top-gds top-final-picture
top-floorplan:     $(TOP)/floorplan/floorplan.odb
top-pdn:           $(TOP)/pdn/pdn.odb
top-scan:          $(TOP)/scan/scan.odb
top-global-place:  $(TOP)/global_place/global_place.odb
top-place:         $(TOP)/detail_place/detail_place.odb
top-picture:       $(TOP)/place/meter_top.png
top-check:         $(TOP)/check/floorplan.pass
top-cts:           $(TOP)/cts/cts.odb
top-route:         $(TOP)/route/route.odb
top-final:         $(TOP)/final/final.odb
top-gds:           $(TOP)/final/final.gds
top-final-picture: $(TOP)/final/meter_top.png

$(eval $(call layout_stage,meter_top,floorplan,flow/top/floorplan.tcl,$(TOP_NETLIST) $(TOP_SDCS) $(TOP_VIEWS)))
$(eval $(call layout_stage,meter_top,pdn,flow/top/pdn.tcl,,meter_top/floorplan))
$(eval $(call layout_stage,meter_top,cts,flow/top/cts.tcl,flow/memory_clocks.tcl flow/clock_report.tcl \
  $(PARTITION)/final/clock.rpt,meter_top/detail_place))
$(eval $(call shared_stages,meter_top))

# The three top configurations take their supply sources from the bump
# sites on the top's M9 straps, and check-bump-sites holds the committed
# file to the grid.
BUMP_SITES := signoff/meter_top.bumps.toml

.PHONY: bump-sites
bump-sites: $(TOP)/pdn/pdn.odb
	env BUMP_DB=$< BUMP_FILE=$(BUMP_SITES) $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit flow/top/bump_sites.tcl \
	  > $(TOP)/pdn/bump_sites.log 2>&1 || { tail -20 $(TOP)/pdn/bump_sites.log; exit 1; }

# The partitions' own stream is merged in as their layout
$(eval $(call stream_layout,meter_top,$(PARTITION)/views/meter_partition.lef,$(PARTITION)/final/final.gds))

$(eval $(call stage_stamp,$(TOP)/final/picture.sha,flow/layout_picture.py $(TOP)/final/gds.sha,,$(TOP_PICTURE_ENV)))

$(TOP)/final/meter_top.png: $(TOP)/final/picture.sha | $(TOP)/final/final.gds
	env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_top PICTURE_GDS=$(TOP)/final/final.gds PICTURE_FILE=$@ \
	  $(TOP_PICTURE_ENV) $(PYTHON_EXE) flow/layout_picture.py > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

# -----------------------------------------------------------------------------
# Hand-off views and pictures
# -----------------------------------------------------------------------------
# Netlist, parasitics, constraints as timed and the clock report come with
# each final database, and the netlist with the global placement.
LEVEL_VIEWS := $(foreach level,$(PARTITION) $(TOP),$(addprefix $(level)/final/final.,v spef sdc gds))

$(addprefix $(PARTITION)/final/,final.v final.spef final.tie.sha256 final.sdc final.def clock.rpt): $(PARTITION)/final/final.odb
$(addprefix $(TOP)/final/,final.v final.spef final.tie.sha256 final.sdc final.def clock.rpt): $(TOP)/final/final.odb
$(PARTITION)/global_place/global_place.v: $(PARTITION)/global_place/global_place.odb

.PHONY: views
views: $(PARTITION_VIEWS) $(LEVEL_VIEWS)
	@ls -l $^

# The pictures in doc/ are copies of those that partition-picture and
# top-final-picture draw.
.PHONY: doc-pictures
doc-pictures: $(PARTITION)/place/meter_partition.png $(TOP)/final/meter_top.png
	cp $(PARTITION)/place/meter_partition.png doc/meter_partition_placed.png
	cp $(TOP)/final/meter_top.png doc/meter_top_routed.png

ALL_TARGETS += partition-place partition-picture partition-abstract partition-check \
               top-place top-picture top-check top-final-picture views
