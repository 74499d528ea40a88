# ============================================================================
# tdec_port_func.sdc : port partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period 941

create_clock -name core_clk   -period $period [get_ports core_clk]
create_clock -name lane_fclk0 -period $period [get_ports {lane_fclk[0]}]
create_clock -name lane_fclk1 -period $period [get_ports {lane_fclk[1]}]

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

# Functional mode keeps the clock muxes on the functional clocks and the
# reset bypass muxes on the synchronizer outputs
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds every scan flop on D and every clock gate on ENA
set_case_analysis 0 [get_ports scan_en]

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

# The lane pins abut the top's pins, so the top's window holds here
# unchanged, counted from the lane clock edge at the pin
set lane_a [get_ports {lane0_data* lane0_valid lane0_cws lane0_uncorr lane0_chan*}]
set lane_b [get_ports {lane1_data* lane1_valid lane1_cws lane1_uncorr lane1_chan*}]

set_input_delay -clock lane_fclk0 -min   0 $lane_a
set_input_delay -clock lane_fclk0 -max 350 $lane_a
set_input_delay -clock lane_fclk1 -min   0 $lane_b
set_input_delay -clock lane_fclk1 -max 350 $lane_b

# ----------------------------------------------------------------------------
# Mapper interface, east edge
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The top's 420 ps at its east pins plus 40 ps for the top's port buffer
# and the 24 um of spine between the two edges
set map_inputs  [get_ports map_ready]
set map_outputs [get_ports {map_data* map_keep* map_tag* map_valid}]

set_input_delay  {*}$core -min   0 $map_inputs
set_input_delay  {*}$core -max 460 $map_inputs
set_output_delay {*}$core -min   0 $map_outputs
set_output_delay {*}$core -max 460 $map_outputs

# ----------------------------------------------------------------------------
# Spine interface, south edge
# ----------------------------------------------------------------------------

# These pins meet a register of the top. Of the 913 ps left after setup
# uncertainty the top takes 620 ps, because its side carries the settings
# broadcast and the counter sweep up to 370 um along the spine. The
# partition keeps 293 ps for a register beside its pins. The scan pins join
# the top's chain flops, so they take the same split.
set spine_inputs  [get_ports {ctx_rd_data* ctx_rd_map* cnt_sel cnt_chan* pcfg_* scan_in*}]
set spine_outputs [get_ports {ctx_rd_valid ctx_rd_chan* ctx_wr_* cnt_corr* cnt_uncorr* cnt_hdr* cnt_loss* pstat_* scan_out*}]

set_input_delay  {*}$core -min   0 $spine_inputs
set_input_delay  {*}$core -max 620 $spine_inputs
set_output_delay {*}$core -min   0 $spine_outputs
set_output_delay {*}$core -max 620 $spine_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n only clears the core reset synchronizer, so it is bounded to one
# core_clk period from the pin instead of being timed against a clock
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# Each lane reset only clears its lane synchronizer and its copy in
# core_clk, so it is bounded to one period of either clock
set_max_delay $period -ignore_clock_latency -from [get_ports lane_rst_n*]
# An asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports lane_rst_n*]

# ----------------------------------------------------------------------------
# Lane crossings
# ----------------------------------------------------------------------------

# Every path between a lane clock and core_clk goes through a Gray pointer
# and a two-flop synchronizer, or is a FIFO word that is read only after
# its pointer has crossed. Each is bounded to one destination period with
# the clock trees left out, and has no hold check.
foreach lane {lane_fclk0 lane_fclk1} {
    # Read pointer and core reset into the lane domain
    set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane]
    # Write pointer, drop count and FIFO words into core_clk
    set_max_delay $period -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks core_clk]
    # Asynchronous clocks have no hold relation
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks core_clk]
}
