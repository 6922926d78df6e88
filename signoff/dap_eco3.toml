# ----------------------------------------------------------------------------
# dap_eco3.toml
# Sign-off configuration of release 1.3, laid out afresh
# ----------------------------------------------------------------------------

include = "signoff/dap.limits.toml"
design  = "eco3/design.json"

[files]
synth = "build/eco3/dap/synth/dap.v"
def   = "build/eco3/dap/final.def"
gds   = "build/eco3/dap/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dap_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The specification gives no budget for the scan ports, nor for the
# functional ports in shift, where they are quiet. These bounds are the
# constraints' own.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "rp_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "snp_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Benches beside the testbench
# ----------------------------------------------------------------------------

# A way write that waits for the filter's initialization keeps the words that
# the core took, while a ring reset and the next frame refill the ring node's
# staging. The testbench has no run that reaches this case.
[[extra_bench]]
top       = "ring_copy_tb"
files     = ["tests/bench/ring_copy_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2"]

# A snoop every cycle with one allocation, a move and a second read of the
# allocated line. The walk must start, and the second read must be
# forwarded, while the snoops go on.
[[extra_bench]]
top       = "write_wait_tb"
files     = ["tests/bench/write_wait_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Reserved fields of the completion and snoop request words
[[allow]]
what   = "unread_input"
names  = ["fab_cpl_data[1]", "fab_cpl_data[2]", "fab_cpl_data[3]", "fab_cpl_data[4]",
          "fab_cpl_data[5]", "fab_cpl_data[6]", "fab_cpl_data[7]", "fab_cpl_data[8]",
          "snp_req_data[40]", "snp_req_data[41]", "snp_req_data[42]", "snp_req_data[43]",
          "snp_req_data[44]", "snp_req_data[45]", "snp_req_data[46]", "snp_req_data[47]",
          "snp_req_data[48]", "snp_req_data[49]"]
reason = "reserved bits, ignored by the block (interface, completion and snoop request words)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each raw reset reaches only the first stage of its own domain's synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

# Request, acknowledge and overrun toggles of the ring handshake, and each
# domain's synchronized reset carried into the other domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_cdc.request_toggle*", "u_ring_cdc.overrun_toggle*", "u_ring_cdc.ack_toggle*",
          "u_reset_sync_core.stage2*", "u_reset_sync_ring.stage2*"]
reason = "toggle handshake between clk and ring_clk, and the reset of each domain seen in the other"

# The ring staging holds the command from its request toggle until the
# answer, and the core holds the answer until the acknowledge toggle.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.staging_header*", "u_ring_node.g_staging*", "u_ring_cdc.g_copy*.hold_q*",
          "u_ring_cdc.answer_status*"]
reason = "command and answer words held stable while their toggle is synchronized"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis and hold their functional values with scan_en low"

# ----------------------------------------------------------------------------
# Frozen against release 1.2
# ----------------------------------------------------------------------------

# Release 1.3 is laid out afresh from its own synthesis, so only its ports,
# pins, pin order and outline are held to release 1.2, whose slot in the hub
# it takes.
[frozen]
start  = "build/eco2/dap/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "functional change of the filter's slot arbiter, a due queued write, laid out afresh in the die and pins of release 1.2"

# ----------------------------------------------------------------------------
# Goals of release 1.3
# ----------------------------------------------------------------------------

# The flush walk takes one slot in four under a snoop every cycle, with the
# update queues competing and with snoops alone, from the snoop storm run
[[goal]]
figure = "bench_walk_slots_per_kslot_updates"
min    = 250

[[goal]]
figure = "bench_walk_slots_per_kslot"
min    = 250

# The update queues keep one slot in eight in the same run
[[goal]]
figure = "bench_update_slots_per_kslot_updates"
min    = 125

# A ring access to a filter way is answered within the bound of the
# interface document, section 7, in the same run
[[goal]]
figure = "bench_ring_filter_wait_cycles"
max    = 48

# Throughput and snoop latency of the release
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_snoop_latency_cycles"
max    = 5
