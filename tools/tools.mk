# =============================================================================
# tools.mk : synthesis and equivalence rules for gatesyn and eqcheck
# =============================================================================

GATESYN  := gatesyn
EQCHECK  := eqcheck
LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Slow-corner Liberty, standard cells first, macros last
# -----------------------------------------------------------------------------
SLOW_CELL_LIBS  := $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
MACRO_LIBS      := $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
SLOW_LIBS       := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
TOOL_VERSIONS    = $(shell $(GATESYN) --version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(1) build name; $(1)_TOP and $(1)_LEVEL default to it, the level naming
# the constraints
define synthesis_rules
$(1)_TOP   ?= $(1)
$(1)_LEVEL ?= $(1)

$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call content_stamp,$$($(1)_RTL) $$(wildcard constraints/$$($(1)_LEVEL).*.sdc) constraints/derates.sdc \
	  tools/synth.tcl /opt/signoff/sdc.tcl $(SLOW_LIBS),$$(TOOL_VERSIONS) $$($(1)_BLACKBOX) $$($(1)_RESETS) \
	  $$($(1)_SYNTH_DERATE))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha
	@test -n "$(strip $(SLOW_CELL_LIBS))" || { echo "no slow-corner Liberty under $(LIB_DIR)"; exit 1; }
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/synth/stages $$@
	@SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=constraints/$$($(1)_LEVEL).func.sdc \
	  SYNTH_RTL="$$($(1)_RTL)" SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" SYNTH_RESETS="$$($(1)_RESETS)" \
	  $$(if $$($(1)_SYNTH_DERATE),SYNTH_DERATE=$$($(1)_SYNTH_DERATE)) \
	  $(GATESYN) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@sed -n 's/^Note: \[FLOW-040\] /estimate         /p' $(BUILD)/$(1)/synth/synth.log >> $(BUILD)/$(1)/synth/figures.rpt
	@cat $(BUILD)/$(1)/synth/figures.rpt
endef

$(eval $(call synthesis_rules,meter_partition))
$(eval $(call synthesis_rules,meter_top))

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The job runs in the real folder, not through the build link, with its
# inputs one folder below, since eqcheck refuses both a link in the path and
# inputs in its working folder. The scan outputs leave reference and netlist
# because the RTL ties them off and the stitched netlist drives them.
# $(1) build name, $(2) job name, $(3) netlist; the job file is the level's
# unless $(1)_JOB names another
define equivalence_rules
$(1)_TOP   ?= $(1)
$(1)_LEVEL ?= $(1)
$(1)_JOB   ?= $$($(1)_LEVEL)

$(BUILD)/$(1)/equiv/$(2)/inputs.sha: FORCE | $(3)
	$$(call content_stamp,$(3) $$($(1)_RTL) tools/eqcheck/$$($(1)_JOB).yaml tools/eqcheck/remove_ports.tcl \
	  $(SLOW_LIBS) $(BUILD)/$(1)/synth/synth.v,$$(TOOL_VERSIONS) $$($(1)_BLACKBOX))

$(BUILD)/$(1)/equiv/$(2)/equivalent: $(BUILD)/$(1)/equiv/$(2)/inputs.sha
	@echo "equivalence of $(3) with the RTL of $(1)"
	@rm -rf $(BUILD)/$(1)/equiv/$(2)/in $$@
	@mkdir -p $(BUILD)/$(1)/equiv/$(2)/in
	@$(GATESYN) ref --top $$($(1)_TOP) $(addprefix --lib ,$(SLOW_LIBS)) $$(addprefix --blackbox ,$$($(1)_BLACKBOX)) \
	  --remove-port scan_out --findings $(BUILD)/$(1)/equiv/$(2)/in/ref.findings \
	  -o $(BUILD)/$(1)/equiv/$(2)/in/ref.v $$($(1)_RTL) > $(BUILD)/$(1)/equiv/$(2)/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equiv/$(2)/ref.log; exit 1; }
	@tclsh tools/eqcheck/remove_ports.tcl $(3) $(BUILD)/$(1)/equiv/$(2)/in/netlist.v $$($(1)_TOP) scan_out
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/$(2)/in/stages
	@sed 's|@LIBERTY@|$(subst $(space),$(comma),$(patsubst %,"%",$(SLOW_LIBS)))|' tools/eqcheck/$$($(1)_JOB).yaml \
	  > $(BUILD)/$(1)/equiv/$(2)/job.yaml
	@cd "$$$$(realpath $(BUILD)/$(1)/equiv/$(2))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; tail -1 eqcheck.out; test $$$$status -eq 0
	@touch $$@
endef

comma := ,
empty :=
space := $(empty) $(empty)

$(eval $(call equivalence_rules,meter_partition,synth,$(BUILD)/meter_partition/synth/synth.v))
$(eval $(call equivalence_rules,meter_top,synth,$(BUILD)/meter_top/synth/synth.v))

# -----------------------------------------------------------------------------
# Layout tool, for the stages in flow/flow.mk
# -----------------------------------------------------------------------------
PNR := laypnr
