# ============================================================================
# tdec_port_shift.sdc : port partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift puts scan_clk on every tree through the root clock muxes and takes
# each domain's reset straight from its pin
set_case_analysis 1 [get_ports scan_mode]
# Shift selects SI on every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Every port against scan_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The functional clock pins are left out, since the clock muxes block them.
# The resets are ordinary inputs here, because the bypass muxes take them
# past the synchronizers.
set shift_inputs [get_ports {
    rst_n lane_rst_n*
    lane0_* lane1_*
    map_ready
    ctx_rd_data* ctx_rd_map* cnt_sel cnt_chan* pcfg_*
    scan_in*
}]
set shift_outputs [all_outputs]

set_input_delay  {*}$scan -min    0 $shift_inputs
set_input_delay  {*}$scan -max 3000 $shift_inputs
set_output_delay {*}$scan -min    0 $shift_outputs
set_output_delay {*}$scan -max 3000 $shift_outputs
