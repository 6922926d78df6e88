#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_check.py
# Scan chains traced and a shift testbench written
# ----------------------------------------------------------------------------
import os
import random
import re
import sys

from netlist import Netlist

CHAINS = 9
REPEATERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")

# Chain 8 shifts on ring_clk, the others on clk.
CHAIN_CLOCK = {index: "clk" for index in range(8)}
CHAIN_CLOCK[8] = "ring_clk"


def trace(netlist, index):
    """Flops and inversions from scan_out back to scan_in."""
    net = f"scan_out[{index}]"
    flops = 0
    inversions = 0
    for _ in range(100000):
        if net == f"scan_in[{index}]":
            return flops, inversions
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise ValueError(f"chain {index} starts at {net}")
        net, found = netlist.driver(net)
        if net == f"scan_in[{index}]":
            return flops, inversions
        if found is None:
            raise ValueError(f"chain {index}: net {net} has no driver")
        name, pin = found
        cell = netlist.cells[name]
        if SCAN_FLOP.match(cell):
            flops += 1
            inversions += 1
            net = netlist.pins[name].get("SI")
        elif REPEATERS.match(cell):
            net = netlist.pins[name].get("A")
        elif INVERTERS.match(cell):
            inversions += 1
            net = netlist.pins[name].get("A")
        else:
            raise ValueError(f"chain {index}: {name} ({cell}) lies on the chain")
        if not net:
            raise ValueError(f"chain {index}: {name} has an open input")
    raise ValueError(f"chain {index} does not end")


def testbench(netlist, chains, seed):
    rng = random.Random(seed)
    longest = max(length for length, _ in chains.values())
    cycles = longest + 64
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for direction, name, size in netlist.ports:
        width = f"[{size - 1}:0] " if size > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    lines += ["", f"  {netlist.top} dut (.*);", ""]

    # Patterns, one bit a cycle for each chain
    for index, (length, inversions) in sorted(chains.items()):
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits[::-1]};")
    lines.append("")

    lines += [
        "  int errors = 0;",
        "",
        "  initial begin",
    ]
    for direction, name, size in netlist.ports:
        if direction == "input" and name not in ("clk", "ring_clk"):
            lines.append(f"    {name} = '0;")
    lines += [
        "    clk = 0;",
        "    ring_clk = 0;",
        "    scan_en = 1;",
        "    test_mode = 1;",
        "    rst_n = 1;",
        "    ring_rst_n = 1;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
    ]
    for index in sorted(chains):
        lines.append(f"      scan_in[{index}] = PATTERN_{index}[cycle];")
    lines += [
        "      #5;",
        "      clk = 1;",
        "      ring_clk = 1;",
        "      #5;",
        "      clk = 0;",
        "      ring_clk = 0;",
    ]
    # After cycle+1 edges the last flop holds the bit shifted in length edges before.
    for index, (length, inversions) in sorted(chains.items()):
        flip = inversions % 2
        lines += [
            f"      if (cycle + 1 >= {length}) begin",
            f"        if (scan_out[{index}] !== (PATTERN_{index}[cycle + 1 - {length}] ^ 1'b{flip})) begin",
            "          errors++;",
            f"          if (errors < 20) $display(\"chain {index}: cycle %0d scan_out %b, expected %b\", cycle, scan_out[{index}], PATTERN_{index}[cycle + 1 - {length}] ^ 1'b{flip});",
            "        end",
            "      end",
        ]
    lines += [
        "    end",
        "    if (errors != 0) begin",
        "      $error(\"SCAN FAIL: %0d mismatches\", errors);",
        "      $finish;",
        "    end",
    ]
    for index, (length, inversions) in sorted(chains.items()):
        lines.append(f"    $display(\"chain {index}: {length} flops on {CHAIN_CLOCK[index]}, {cycles - length + 1} bits out as shifted in\");")
    lines += ["    $display(\"SCAN PASS\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        print("usage: scan_check.py NETLIST.v OUTPUT_DIR")
        return 2
    netlist_path, output = sys.argv[1:]
    try:
        netlist = Netlist(netlist_path)
        chains = {index: trace(netlist, index) for index in range(CHAINS)}
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    total = sum(length for length, _ in chains.values())
    flops = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
    for index, (length, inversions) in sorted(chains.items()):
        print(f"chain {index}  {CHAIN_CLOCK[index]:9s} {length:5d} flops  {inversions:5d} inversions")
    print(f"chained {total} of {flops} scan flops")
    if total != flops or min(length for length, _ in chains.values()) == 0:
        print("FAIL  not every scan flop is on a chain")
        return 1

    os.makedirs(output, exist_ok=True)
    with open(os.path.join(output, "scan_tb.sv"), "w") as handle:
        handle.write(testbench(netlist, chains, seed=7))
    return 0


if __name__ == "__main__":
    sys.exit(main())
