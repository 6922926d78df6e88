#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py
# Simulation models of the library set from Liberty
# ----------------------------------------------------------------------------
import glob
import os
import re
import subprocess
import sys
import tempfile

# Yosys reads each cell's function from Liberty. The clock gates have a state
# table instead, so their model is written here: a latch open while CLK is
# low, evaluated in the active region so that no register races its clock.
GATE_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def main():
    if len(sys.argv) != 3:
        print("usage: cell_models.py LIBERTY_DIR OUTPUT.v")
        return 2
    folder, output = sys.argv[1:]
    libraries = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.lib")))
    if not libraries:
        print(f"FAIL  no Liberty in {folder}")
        return 1

    parts = []
    gates = set()
    with tempfile.TemporaryDirectory() as scratch:
        for library in libraries:
            with open(library) as handle:
                gates.update(re.findall(r"\bcell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read()))
            target = os.path.join(scratch, os.path.basename(library) + ".v")
            command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {target}"]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(target):
                print(f"FAIL  {library}: {result.stderr.strip()[-400:]}")
                return 1
            with open(target) as handle:
                parts.append(handle.read())

    text = "\n".join(parts)
    for gate in sorted(gates):
        if re.search(rf"\bmodule\s+{gate}\b", text):
            print(f"FAIL  {gate} already has a model")
            return 1
        text += GATE_MODEL.format(name=gate)

    # Physical cells hold no logic
    physical = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")
    for cell in (f"{name}_ASAP7_75t_{vt}" for name in physical for vt in "RL"):
        if not re.search(rf"\bmodule\s+{cell}\b", text):
            text += f"\nmodule {cell};\nendmodule\n"

    with open(output, "w") as handle:
        handle.write(text)
    print(f"cell_models: {len(libraries)} libraries, {len(gates)} clock gates, {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
