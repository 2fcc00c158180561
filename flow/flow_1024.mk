# =============================================================================
# flow_1024.mk : layout stages of the 1,024-meter partition and top
# =============================================================================

PARTITION_1024_NETLIST ?= $(PARTITION_1024)/synth/synth.v
PARTITION_1024_VIEWS   := $(PARTITION_1024)/views/meter_partition.lef \
                          $(foreach corner,slow fast typical,$(PARTITION_1024)/views/meter_partition_$(corner).lib)

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
meter_partition_1024_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_partition \
  SYNTH_NETLIST_FILES=$(PARTITION_1024_NETLIST) SDC_FILE=$(PARTITION_SDC) \
  SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6

# The outline is derived here, with no release to keep it from, and the
# aspect follows from the macros' fit and the west pins. The northern
# memories are mirrored about the x axis, so the floorplan check takes
# their orientations too.
meter_partition_1024_floorplan_ENV    := CORE_UTILIZATION=53 CORE_MARGIN=1.08 \
  CHECK_TARGETS="orientation {fakeram_256x64 {MY R180} fakeregfile_128x64 {R0 MX}}"
meter_partition_1024_pdn_ENV          := MEMORY_ORIENTATIONS="R0 MX MY R180"
meter_partition_1024_global_place_ENV := $(meter_partition_global_place_ENV)

# Left to the general repair, the scan_en tree kept one inverter whose
# eleven loads saw up to 352 ps in sign-off's extraction at the slow
# corner, over the kit's 320 ps. The tree is buffered to the top's target
# here and again on global routes.
meter_partition_1024_detail_place_ENV := $(meter_partition_detail_place_ENV) SCAN_ENABLE_SLEW=$(SCAN_ENABLE_SLEW)

# Revision A1's function is in the derivative's RTL, so its registers take
# no endpoint margins for a metal-only patch.
meter_partition_1024_cts_ENV   := CORNERS="slow fast" SKIP_PIN_SWAP=1 \
  CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L CTS_BUFFERS="BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
  CTS_MAX_SKEW=25 CTS_MAX_SLEW=60 \
  $(meter_partition_CLUSTERS) SETUP_MARGIN=30 HOLD_MARGIN=15
meter_partition_1024_route_ENV := CORNERS="slow fast" SKIP_PIN_SWAP=1 ROUTE_ADJUSTMENT=0.25 \
  SETUP_MARGIN=20 HOLD_MARGIN=12 SCAN_ENABLE_SLEW=$(SCAN_ENABLE_SLEW)
meter_partition_1024_final_ENV := $(meter_partition_final_ENV)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
.PHONY: d1024-partition-floorplan d1024-partition-pdn d1024-partition-scan d1024-partition-global-place \
        d1024-partition-place d1024-partition-picture d1024-partition-check \
        d1024-partition-cts d1024-partition-route d1024-partition-final d1024-partition-gds d1024-partition-views
d1024-partition-floorplan:    $(PARTITION_1024)/floorplan/floorplan.odb
d1024-partition-pdn:          $(PARTITION_1024)/pdn/pdn.odb
d1024-partition-scan:         $(PARTITION_1024)/scan/scan.odb
d1024-partition-global-place: $(PARTITION_1024)/global_place/global_place.odb
d1024-partition-place:        $(PARTITION_1024)/detail_place/detail_place.odb
d1024-partition-picture:      $(PARTITION_1024)/place/meter_partition_1024.png
d1024-partition-check:        $(PARTITION_1024)/check/floorplan.pass
d1024-partition-cts:          $(PARTITION_1024)/cts/cts.odb
d1024-partition-route:        $(PARTITION_1024)/route/route.odb
d1024-partition-final:        $(PARTITION_1024)/final/final.odb
d1024-partition-gds:          $(PARTITION_1024)/final/final.gds
d1024-partition-views:        $(PARTITION_1024_VIEWS)

$(eval $(call layout_stage,meter_partition_1024,floorplan,flow/partition_1024/floorplan.tcl, \
  $(PARTITION_1024_NETLIST) $(PARTITION_SDCS)))
$(eval $(call layout_stage,meter_partition_1024,pdn,flow/partition/pdn.tcl,,meter_partition_1024/floorplan))
$(eval $(call layout_stage,meter_partition_1024,cts,flow/cts.tcl,flow/memory_clocks.tcl flow/clock_report.tcl, \
  meter_partition_1024/detail_place))
$(eval $(call shared_stages,meter_partition_1024))
$(eval $(call stream_layout,meter_partition_1024,,,meter_partition))
$(eval $(call partition_views,meter_partition_1024))

$(addprefix $(PARTITION_1024)/final/,final.v final.spef final.tie.sha256 final.sdc final.def clock.rpt): $(PARTITION_1024)/final/final.odb
$(PARTITION_1024)/global_place/global_place.v: $(PARTITION_1024)/global_place/global_place.odb

# -----------------------------------------------------------------------------
# Top settings by stage
# -----------------------------------------------------------------------------
# The top is release 1.4's, derived again around the derivative's
# partition. Its first synthesis holds 2.3 um2 more cells than release
# 1.4's, the tenth bit of each group's result meter and its drivers, all in
# the east bands, so each band is taken 0.6 um2 larger and the north strip
# keeps its figure.
TOP_1024_NETLIST ?= $(TOP_1024)/synth/synth.v

meter_top_1024_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_top \
  SYNTH_NETLIST_FILES=$(TOP_1024_NETLIST) SDC_FILE=$(TOP_SDC) \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  PARTITION_LEF=$(PARTITION_1024)/views/meter_partition.lef \
  EXTRA_LIBERTY=$(PARTITION_1024)/views/meter_partition_CORNER.lib
meter_top_1024_PICTURE_LEF := $(PARTITION_1024)/views/meter_partition.lef

meter_top_1024_floorplan_ENV    := BAND_SYNTH_AREA=237.2
meter_top_1024_pdn_ENV          := EAST_STRIP_STRAP=1
meter_top_1024_global_place_ENV := $(meter_top_global_place_ENV)
meter_top_1024_detail_place_ENV := $(meter_top_detail_place_ENV)
meter_top_1024_cts_ENV          := $(filter-out PARTITION_CLOCK_REPORT=% CTS_MAX_SLEW=%,$(meter_top_cts_ENV)) \
  PARTITION_CLOCK_REPORT=$(PARTITION_1024)/final/clock.rpt CTS_MAX_SLEW=50 CTS_BUF_DISTANCE=80
meter_top_1024_route_ENV        := $(meter_top_route_ENV)
meter_top_1024_final_ENV        := $(meter_top_final_ENV)

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------
.PHONY: d1024-top-floorplan d1024-top-pdn d1024-top-place d1024-top-picture d1024-top-check \
        d1024-top-cts d1024-top-route d1024-top-final d1024-top-gds d1024-top-final-picture d1024-bump-sites
d1024-top-floorplan:     $(TOP_1024)/floorplan/floorplan.odb
d1024-top-pdn:           $(TOP_1024)/pdn/pdn.odb
d1024-top-place:         $(TOP_1024)/detail_place/detail_place.odb
d1024-top-picture:       $(TOP_1024)/place/meter_top_1024.png
d1024-top-check:         $(TOP_1024)/check/floorplan.pass
d1024-top-cts:           $(TOP_1024)/cts/cts.odb
d1024-top-route:         $(TOP_1024)/route/route.odb
d1024-top-final:         $(TOP_1024)/final/final.odb
d1024-top-gds:           $(TOP_1024)/final/final.gds
d1024-top-final-picture: $(TOP_1024)/final/meter_top.png

$(eval $(call layout_stage,meter_top_1024,floorplan,flow/top/floorplan.tcl,$(TOP_1024_NETLIST) $(TOP_SDCS) $(PARTITION_1024_VIEWS)))
$(eval $(call layout_stage,meter_top_1024,pdn,flow/top/pdn.tcl,,meter_top_1024/floorplan))
$(eval $(call layout_stage,meter_top_1024,cts,flow/top/cts.tcl,flow/memory_clocks.tcl flow/clock_report.tcl \
  $(PARTITION_1024)/final/clock.rpt,meter_top_1024/detail_place))
$(eval $(call shared_stages,meter_top_1024))

# The derivative's top configuration takes its supply sources from its own
# grid's bump sites.
BUMP_SITES_1024 := signoff/meter_top_1024.bumps.toml

d1024-bump-sites: $(TOP_1024)/pdn/pdn.odb
	env BUMP_DB=$< BUMP_FILE=$(BUMP_SITES_1024) BUMP_TARGET=$@ $(PNR) -threads $(LAYOUT_THREADS) -no_init -exit flow/top/bump_sites.tcl \
	  > $(TOP_1024)/pdn/bump_sites.log 2>&1 || { tail -20 $(TOP_1024)/pdn/bump_sites.log; exit 1; }

$(eval $(call stream_layout,meter_top_1024,$(PARTITION_1024)/views/meter_partition.lef,$(PARTITION_1024)/final/final.gds,meter_top))

$(eval $(call stage_stamp,$(TOP_1024)/final/picture.sha,flow/layout_picture.py $(TOP_1024)/final/gds.sha,,$(TOP_PICTURE_ENV)))

$(TOP_1024)/final/meter_top.png: $(TOP_1024)/final/picture.sha | $(TOP_1024)/final/final.gds
	env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=meter_top PICTURE_GDS=$(TOP_1024)/final/final.gds PICTURE_FILE=$@ \
	  $(TOP_PICTURE_ENV) $(PYTHON_EXE) flow/layout_picture.py > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }
	@test -s $@

$(addprefix $(TOP_1024)/final/,final.v final.spef final.tie.sha256 final.sdc final.def clock.rpt): $(TOP_1024)/final/final.odb

# -----------------------------------------------------------------------------
# Both levels
# -----------------------------------------------------------------------------
.PHONY: d1024 d1024-views
d1024:       d1024-partition-gds d1024-partition-views d1024-top-gds
d1024-views: $(PARTITION_1024_VIEWS) $(addprefix $(PARTITION_1024)/final/final.,v spef sdc gds) \
             $(addprefix $(TOP_1024)/final/final.,v spef sdc gds)

ALL_TARGETS += d1024-partition-picture d1024-partition-check d1024-top-picture d1024-top-check d1024

# The derivative's pictures in doc/ are copies of those that
# d1024-partition-picture and d1024-top-final-picture draw.
.PHONY: d1024-doc-pictures
d1024-doc-pictures: $(PARTITION_1024)/place/meter_partition_1024.png $(TOP_1024)/final/meter_top.png
	cp $(PARTITION_1024)/place/meter_partition_1024.png doc/meter_partition_1024_placed.png
	cp $(TOP_1024)/final/meter_top.png doc/meter_top_1024_routed.png
