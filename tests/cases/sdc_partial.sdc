# ----------------------------------------------------------------------------
# sdc_partial.sdc
# Hand-off constraints without port delays
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1250 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
