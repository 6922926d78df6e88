# ----------------------------------------------------------------------------
# sdc_sourced.sdc
# Hand-off constraints that lean on a helper file
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1250 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 560 [get_ports {rp_req_valid rp_req_hdr[*]}]
