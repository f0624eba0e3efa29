# ==============================================================================
# shift.sdc : ring stop scan shift constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Both clocks come from the tester in shift, in phase, so they are timed as
# one synchronous pair and chains may pass between them.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have only a typical view, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan shift on, every clock gate open
set_case_analysis 1 [get_ports scan_en]
# synchronized resets forced inactive
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive during shift.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the APB reset inactive during shift.
set_case_analysis 1 [get_ports presetn]

# ------------------------------------------------------------------------------
# Port groups, drive and load
# ------------------------------------------------------------------------------
set core_inputs  [get_ports {ring_cw_in_* ring_ccw_in_* tile_inject_*_valid tile_inject_*_flit* tile_eject_*_ready scan_in* scan_en test_mode rst_n}]
set core_outputs [get_ports {ring_cw_out_* ring_ccw_out_* tile_inject_*_ready tile_eject_*_valid tile_eject_*_flit* tile_eject_dat_poison* scan_out*}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The tester loads every output alike, ring outputs included.
set_load 8 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ------------------------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------------------------
set apb [at_mean_arrival pclk]

set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Functional crossings between clk and pclk
# ------------------------------------------------------------------------------
# In shift every flop loads its scan input, so the functional crossings carry
# no data. They keep the functional mode bound of one core period and drop the
# hold check, which would otherwise compare the two clock trees.
set core_synchronizers [get_pins {*u_req_sync*stage_1_q*/D}]
set apb_synchronizers  [get_pins {*u_ack_sync*stage_1_q*/D *u_core_in_reset_sync*stage_1_q*/D}]
set request_registers  [get_cells {*u_apb_bridge*req_write* *u_apb_bridge*req_addr* *u_apb_bridge*req_wdata*}]
set response_registers [get_cells {*u_regs*ack_rdata* *u_regs*ack_error*}]

# request level into its synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
# request level: no data in shift
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers

# acknowledge and core reset status into their synchronizers
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
# acknowledge and reset status: no data in shift
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# held request word into the core
set_max_delay 909 -ignore_clock_latency -from $request_registers -to [get_clocks clk]
# held request word: no data in shift
set_false_path -hold -from $request_registers -to [get_clocks clk]

# held response word into the bridge
set_max_delay 909 -ignore_clock_latency -from $response_registers -to [get_clocks pclk]
# held response word: no data in shift
set_false_path -hold -from $response_registers -to [get_clocks pclk]
