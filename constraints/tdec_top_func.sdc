# ============================================================================
# tdec_top_func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period 941
set lanes  16

create_clock -name core_clk -period $period [get_ports core_clk]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name lane_fclk$lane -period $period [get_ports "lane_fclk\[$lane\]"]
}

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

# Functional mode keeps the clock muxes on the functional clocks and the
# reset bypass muxes on the synchronizer outputs
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds every scan flop on D and every clock gate on ENA
set_case_analysis 0 [get_ports scan_en]
# The partition views' scan_clk arcs belong to shift, so scan_clk is held low
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Lane inputs, west edge
# ----------------------------------------------------------------------------

# Each input and output delay below is given with both -min and -max, after
# "I/O timing constraints in SDC syntax", section "Always use min and max
# together".

# The lanes are source synchronous. Data and sideband change 0 to 350 ps
# after the rising edge of their own lane clock at the pin.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set pins [get_ports "lane${lane}_data* lane${lane}_valid lane${lane}_cws lane${lane}_uncorr lane${lane}_chan*"]
    set_input_delay -clock lane_fclk$lane -min   0 $pins
    set_input_delay -clock lane_fclk$lane -max 350 $pins
}

# ----------------------------------------------------------------------------
# Mapper interface, east edge
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set map_inputs  [get_ports map*_ready]
set map_outputs [get_ports {map*_data* map*_keep* map*_tag* map*_valid}]

set_input_delay  {*}$core -min   0 $map_inputs
set_input_delay  {*}$core -max 420 $map_inputs
set_output_delay {*}$core -min   0 $map_outputs
set_output_delay {*}$core -max 420 $map_outputs

# ----------------------------------------------------------------------------
# Configuration stream, south edge
# ----------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid cfg_out_last}]

# The chip's 380 ps count from the mean clock arrival at all of the block's
# registers, partitions' included, with the chip's capture edge taken early
# (specification, section "Reference of the port budgets"). Here a top
# register near the mean stands for it, and sign-off's timer takes that
# register's late arrival as the capture edge of an output's setup check:
# on R27's cfg_out_valid that read +54.8 ps where flat timing, which takes
# the early arrival, read +1.0 ps. The late and early arrivals of a register
# of the top's tree lie about a tenth of its latency apart, 63 ps at SS on
# R27, so the stream's output budgets are 60 ps harder at the top. Inputs
# count from the reference's late arrival in both analyses and agree
# (cfg_out_ready: +56.9 ps at the top, +55.3 ps flat), so they keep 380 ps.
set output_reference_spread 60

set_input_delay  {*}$core -min   0 $cfg_inputs
set_input_delay  {*}$core -max 380 $cfg_inputs
set_output_delay {*}$core -min   0 $cfg_outputs
set_output_delay {*}$core -max [expr {380 + $output_reference_spread}] $cfg_outputs

# ----------------------------------------------------------------------------
# Scan pins, south edge
# ----------------------------------------------------------------------------

# The chains carry no data in this mode. The pins are timed against core_clk
# only so that nothing is left unconstrained, and 100 ps leaves the long
# return from the northern partitions the rest of the period.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core -min   0 $scan_inputs
set_input_delay  {*}$core -max 100 $scan_inputs
set_output_delay {*}$core -min   0 $scan_outputs
set_output_delay {*}$core -max 100 $scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n only clears reset synchronizers (the top's and one in each
# partition), so it is bounded to one core_clk period from the pin
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# Each lane reset only clears synchronizers of its partition, in its lane
# clock and in core_clk, so it is bounded to one period of either clock
set_max_delay $period -ignore_clock_latency -from [get_ports lane_rst_n*]
# An asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports lane_rst_n*]
