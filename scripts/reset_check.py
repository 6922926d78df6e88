#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_check.py
# Four-state reset testbench of a netlist
# ----------------------------------------------------------------------------
import os
import sys

from netlist import Netlist

CONTROLS = ["rp_req_ready", "rp_rej_valid", "fab_req_valid", "snp_req_ready", "snp_rsp_valid", "ring_out_valid"]

# The specification's least reset is 40 ns: 32 clk and 8 ring_clk cycles.
# The testbench holds both resets for twice that and then watches the
# outputs for 400 clk cycles with every input quiet.
RESET_CYCLES = 64
WATCH_CYCLES = 400


def testbench(netlist):
    lines = ["`timescale 1ns/1ps", "", "module reset_tb;", ""]
    for direction, name, size in netlist.ports:
        width = f"[{size - 1}:0] " if size > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    lines += [
        "",
        f"  {netlist.top} dut (.*);",
        "",
        "  initial clk = 0;",
        "  always #0.625 clk = ~clk;",
        "  initial ring_clk = 0;",
        "  always #2.5 ring_clk = ~ring_clk;",
        "",
        "  int unknown = 0;",
        "  bit watching = 0;",
        "",
        "  always @(negedge clk) begin",
        "    if (watching) begin",
    ]
    for name in CONTROLS:
        lines += [
            f"      if ($isunknown({name})) begin",
            "        unknown++;",
            f"        if (unknown < 20) $display(\"%0t: {name} is %b\", $time, {name});",
            "      end",
        ]
    lines += ["    end", "  end", "", "  initial begin"]
    for direction, name, size in netlist.ports:
        if direction == "input" and name not in ("clk", "ring_clk"):
            lines.append(f"    {name} = '0;")
    lines += [
        f"    repeat ({RESET_CYCLES}) @(posedge clk);",
        "    @(negedge clk);",
        "    watching = 1;",
        "    @(negedge ring_clk);",
        "    rst_n = 1;",
        "    ring_rst_n = 1;",
        f"    repeat ({WATCH_CYCLES}) @(posedge clk);",
        "    if (unknown != 0) begin",
        "      $error(\"RESET FAIL: %0d unknown control outputs\", unknown);",
        "      $finish;",
        "    end",
        f"    $display(\"{', '.join(CONTROLS)} known from the end of reset\");",
        "    $display(\"RESET PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        print("usage: reset_check.py NETLIST.v OUTPUT_DIR")
        return 2
    netlist_path, output = sys.argv[1:]
    try:
        netlist = Netlist(netlist_path)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    outputs = {name for direction, name, size in netlist.ports if direction == "output"}
    missing = [name for name in CONTROLS if name not in outputs]
    if missing:
        print("FAIL  no output " + " ".join(missing))
        return 1
    os.makedirs(output, exist_ok=True)
    with open(os.path.join(output, "reset_tb.sv"), "w") as handle:
        handle.write(testbench(netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
