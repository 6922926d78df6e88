# ----------------------------------------------------------------------------
# dap_1g_func.sdc
# Functional mode constraints of the 1 GHz grade
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock-path slew at every pin of the trees, at every corner
set_max_transition 60 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and test bypasses are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views are typical only, so their own delays get 10 percent.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets are the specification's in ps, as at 800 MHz, so the snoop
# ports keep 190 ps of the cycle inside the block and the fabric ports 500.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Root-port request and reject, west edge
set rp_inputs  [get_ports {rp_req_valid rp_req_hdr[*]}]
set rp_outputs [get_ports {rp_req_ready rp_rej_valid rp_rej_data[*]}]
set_input_delay  {*}$core -max 560 $rp_inputs
set_input_delay  {*}$core -min 0   $rp_inputs
set_output_delay {*}$core -max 560 $rp_outputs
set_output_delay {*}$core -min 0   $rp_outputs

# Fabric request and completion, east edge
set fab_inputs  [get_ports {fab_req_credit fab_cpl_valid fab_cpl_data[*]}]
set fab_outputs [get_ports {fab_req_valid fab_req_hdr[*] fab_req_domain[*] fab_req_tid[*]}]
set_input_delay  {*}$core -max 500 $fab_inputs
set_input_delay  {*}$core -min 0   $fab_inputs
set_output_delay {*}$core -max 500 $fab_outputs
set_output_delay {*}$core -min 0   $fab_outputs

# Snoop interface, north edge
set snp_inputs  [get_ports {snp_req_valid snp_req_data[*]}]
set snp_outputs [get_ports {snp_req_ready snp_rsp_valid snp_rsp_data[*]}]
set_input_delay  {*}$core -max 810 $snp_inputs
set_input_delay  {*}$core -min 0   $snp_inputs
set_output_delay {*}$core -max 810 $snp_outputs
set_output_delay {*}$core -min 0   $snp_outputs

# Register ring, south edge
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 2000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Scan ports, south edge
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 500 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to every clock and enters a two-flop synchronizer, so
# its path is bounded to one core period (1000 ps) and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise enters its own synchronizer on ring_clk.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Toggles and synchronized resets enter
# two-flop synchronizers, and the command and answer words are held stable
# until the far side has seen the toggle, so each path is bounded and its
# hold check is dropped. The answer word and acknowledge from the core are
# read two ring edges (10 ns) after the toggle is caught, so one core period
# (1000 ps) leaves ample room.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The command word from the ring is copied at the second core edge after its
# toggle is caught. A bound of one core period (1000 ps) on word and toggle
# alike settles the word a full period before that copy.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
