# ============================================================================
# tdec_top_shift.sdc : top level, scan shift mode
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

# The register files have a typical view only, so they take 10% each way
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift puts scan_clk on every tree through the root clock muxes and takes
# each domain's reset straight from its pin
set_case_analysis 1 [get_ports scan_mode]
# Shift selects SI on every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clock pins low during shift. They feed the
# partitions' own clock muxes directly, which the partition views cannot show.
set_case_analysis 0 [get_ports {core_clk lane_fclk*}]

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

# The functional clock pins are held above and take no delay.
# The resets are ordinary inputs here, because the bypass muxes take them
# past the synchronizers.
set shift_inputs [get_ports {
    rst_n lane_rst_n*
    lane*_data* lane*_valid lane*_cws lane*_uncorr lane*_chan*
    map*_ready
    cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready
    scan_in*
}]
set shift_outputs [all_outputs]

set_input_delay  {*}$scan -min    0 $shift_inputs
set_input_delay  {*}$scan -max 3000 $shift_inputs
set_output_delay {*}$scan -min    0 $shift_outputs
set_output_delay {*}$scan -max 3000 $shift_outputs

# ----------------------------------------------------------------------------
# The top's own reference
# ----------------------------------------------------------------------------

# A session that reads the partitions as timing views sees only the top's
# registers, so the reference above is then the top's own. The top's
# scan_clk mean cannot stand at the block's mean at both corners
# (specification, section 9.3): it stands about 25 ps before it at SS and
# 20 ps after it at FF. The ports that the top's registers capture or
# launch would meet hold there and miss against the block's mean, so their
# hold budgets are harder by that much, the inputs for FF and the outputs
# for SS. Flat timing sees every register and takes the budgets as they
# stand.
if {![get_property [get_cells u_port0] is_hierarchical]} {
    set_input_delay  {*}$scan -min -20 [get_ports {scan_in* rst_n cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready}]
    set_output_delay {*}$scan -min -30 [get_ports {cfg_out_data* cfg_out_valid cfg_out_last cfg_in_ready}]
}
