# ----------------------------------------------------------------------------
# dap_1g_shift.sdc
# Scan shift mode constraints of the 1 GHz grade
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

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

# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held on for the whole scan session.
set_case_analysis 1 [get_ports test_mode]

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
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Chains 0 to 7 on clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 2000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# Chain 8 on ring_clk
set_input_delay  {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# These are quiet while the chains shift. They keep a fifth of the shift
# period so that no path is left unconstrained.
set core_inputs  [get_ports {rp_req_valid rp_req_hdr[*] fab_req_credit fab_cpl_valid fab_cpl_data[*]
                             snp_req_valid snp_req_data[*]}]
set core_outputs [get_ports {rp_req_ready rp_rej_valid rp_rej_data[*] fab_req_valid fab_req_hdr[*]
                             fab_req_domain[*] fab_req_tid[*] snp_req_ready snp_rsp_valid snp_rsp_data[*]}]
set_input_delay  {*}$core -max 2000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 2000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to every clock and enters a two-flop synchronizer, so
# its path is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise enters its own synchronizer on ring_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# No chain mixes the clocks, and the functional crossings stay asynchronous in
# shift, so each direction is bounded to one shift period without hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The ring-to-core paths carry the same bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
