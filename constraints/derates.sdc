# =============================================================================
# derates.sdc : on-chip variation derates for every level and mode
# =============================================================================

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Memory macros
# -----------------------------------------------------------------------------
# The register file and RAM models have a typical view only, so their own
# delays get twice the cells' derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fake*]
