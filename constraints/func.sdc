# ==============================================================================
# func.sdc : ring stop functional mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 909   [get_ports clk]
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
# scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# synchronized resets live
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are held low outside scan test, so they start no path here.
set_case_analysis 0 [get_ports scan_in*]

# ------------------------------------------------------------------------------
# Port groups, drive and load
# ------------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_cw_in_* ring_ccw_in_*}]
set ring_outputs [get_ports {ring_cw_out_* ring_ccw_out_*}]
set tile_inputs  [get_ports {tile_inject_*_valid tile_inject_*_flit* tile_eject_*_ready}]
set tile_outputs [get_ports {tile_inject_*_ready tile_eject_*_valid tile_eject_*_flit* tile_eject_dat_poison*}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr}]
set scan_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 $ring_outputs
set_load 8 $tile_outputs
set_load 8 $apb_outputs
set_load 8 $scan_outputs

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The neighbour stop is this same block and allows 320 ps for each ring path
# inside it. 562 ps (909 - 27 - 320) holds both ring paths here to 320 ps, so
# two abutted stops meet the 909 ps cycle between exit and entry register.
set_input_delay  {*}$core -max 562 $ring_inputs
set_input_delay  {*}$core -min 0   $ring_inputs
set_output_delay {*}$core -max 562 $ring_outputs
set_output_delay {*}$core -min 0   $ring_outputs

set_input_delay  {*}$core -max 410 $tile_inputs
set_input_delay  {*}$core -min 0   $tile_inputs
set_output_delay {*}$core -max 410 $tile_outputs
set_output_delay {*}$core -min 0   $tile_outputs

# The chain ends carry no functional data. They sit among the tile ports on
# the south edge and take the tile ports' budget.
set_output_delay {*}$core -max 410 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ------------------------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------------------------
set apb [at_mean_arrival pclk]

set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n may change at any time and feeds only the first flop of the core reset
# synchronizer. One core period bounds that wire.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# No clock launches rst_n, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# presetn likewise feeds only the first flop of the APB reset synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn]
# No clock launches presetn, so it has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------
# Every crossing is bounded by one core period, so a level or held word settles
# at least a core cycle before the two-flop synchronizer on its qualifier can
# pass it on. The clocks are unrelated, so the crossings have no hold check.
set core_synchronizers [get_pins {*u_req_sync*stage_1_q*/D}]
set apb_synchronizers  [get_pins {*u_ack_sync*stage_1_q*/D *u_core_in_reset_sync*stage_1_q*/D}]
set request_registers  [get_cells {*u_apb_bridge*req_write* *u_apb_bridge*req_addr* *u_apb_bridge*req_wdata*}]
set response_registers [get_cells {*u_regs*ack_rdata* *u_regs*ack_error*}]

# The request level enters the core through its synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
# request level: no hold relation between the clocks
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers

# The acknowledge level and the core reset status enter the APB side through
# their synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
# acknowledge and reset status: no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# Direction, address and write data are held by the bridge from before the
# request rises until the acknowledge has fallen. The core reads them only in
# the cycle after the synchronized request rises.
set_max_delay 909 -ignore_clock_latency -from $request_registers -to [get_clocks clk]
# held request word: no hold relation between the clocks
set_false_path -hold -from $request_registers -to [get_clocks clk]

# Read data and error are loaded once per access and held by the core while the
# acknowledge is high. The bridge samples them only after the synchronized
# acknowledge rises.
set_max_delay 909 -ignore_clock_latency -from $response_registers -to [get_clocks pclk]
# held response word: no hold relation between the clocks
set_false_path -hold -from $response_registers -to [get_clocks pclk]
