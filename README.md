# dap: coherent I/O device-assignment partitioner

`dap` splits the root ports and memory of a partitioned server I/O hub among up
to 16 domains. Each root-port request is looked up in a device table and a
domain address map, forwarded to the coherent fabric tagged with its domain,
and held in a conflict tracker until its completion returns. Failing requests
get a 32-bit reject. A 4-way, 256-set snoop filter answers the home agent's
snoops, a move engine reassigns one device to another domain while traffic
runs, and a 32-bit register ring on its own clock loads the tables. The block
is one flat level in ASAP7 at an 800 MHz core clock, with seven SRAM macros and
RVT and LVT cells only.

![Routed layout: table macros on the south edge, snoop-filter ways on the north edge](doc/images/dap_layout.png)

The block is signed off: `make signoff` in a fresh clone of commit e982768,
with an empty build folder, rebuilt it from RTL to GDS and gave
`SIGNOFF PASS dap: 29 passed` (not applicable: frozen, antenna, rebuilt,
levels, faults), and every own check passed. The record of that run is
`runs/final_signoff.rst`. The RTL is frozen at commit 7194b3c.

## Targets and measured results

Every figure below comes from the sign-off run of commit e982768 named above,
unless the row names another run.

| Target | Specification | Measured |
|---|---|---|
| Lookups per 1,000 cycles, workload | at least 1,000 | 1,000 (0 retries, 0 victims) |
| Snoop response latency, uncontended | at most 6 cycles | 5 |
| Setup, every mode and corner | 800 MHz core, 200 MHz ring, 100 MHz shift | worst +77.8 ps (func, SS) |
| Hold, every mode and corner | met, also at FF | worst +7.6 ps (FF, into a fakeram: estimate) |
| Uncertainty, OCV | 40 ps setup, 8 ps hold, 5% | as specified in both SDC files |
| Port budgets | snoop 810, root port 560, fabric 500, ring 2,000 ps | met (sdc, slack checks) |
| Port registers against the mean clock arrival | within 30 ps | 15.3 ps (clk, SS) |
| Clock-pin slew at TT | at most 60 ps | 45.9 ps (own check), 25.8 ps at register pins (sign-off) |
| Static IR drop per rail at SS | at most 3% | 2.38% VSS, 1.72% VDD |
| Outline | 2:1 at 54% starting utilization | 223.8 x 110.2 um core, 54.1% at the floorplan, 58.8% routed |
| Layers | signals M1 to M7, M8 and M9 power | met (routing check, floorplan check) |
| SLVT instances | none | 0 in the netlists and the routed DEF |
| RVT share of instances | at least 30% | 95.5% synthesized, 94.4% routed |
| Instances | about 50,000 | 42,384 synthesized, 54,302 placed cells routed, at TRACKER_ENTRIES = 48 |
| DRC, LVS | no class beyond a stock block's | 0 markers, LVS 7 of 7 |
| Coverage | 90% of lines and branches | 99.5% lines, 98.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 |
| Scan shift through every chain | all 9 chains | pass (own check on the final netlist) |
| Control outputs known after reset | no X | pass (own four-state check) |
| Protocol models | pass, each under five minutes | pass (`make model`, `models/README.rst`) |

Flat timing across a hierarchy does not apply, because the block is flat.

## Known weaknesses

These were found by probes, by the tests' authors or by reasoning, and are not
hidden by any figure above.

- The fakeram macros have typical timing views only, so slacks that end at a
  macro (the worst hold path) are estimates with a 10% derate.
- The SDC sets no `set_max_transition -clock_path`. One clock buffer input
  reads 60.3 ps at SS, which no limit judges (the 60 ps limit binds at TT).
- Two mutants survive: the filter's release-slot constant and the R0
  device-present flag of the ingress.
- The snoop compare against a back-invalidate allocated at the previous edge
  is tested by a sweep of snoop arrivals around an eviction, since the exact
  cycle cannot be placed from the ports. The DR-16 check was never seen to
  fail.
- The measured move length (1,349 cycles) is about twice the typical figure
  derived in the specification; the difference is not analysed.
- The move's drain waits for every RD, WR, RDS and RDO entry busy at its start,
  of any device, so a fabric that holds one completion holds the move.
- The ECO stage has repaired only a scratch copy of the routed layout against
  tightened constraints (run record eco_trial). On the signed-off layout it
  finds nothing to mend and passes the database through unchanged.
- The Liberty views' clock-to-output arcs carry no OCV derate, while their
  setup and hold arcs do (integration notes, Hand-off views).

## Tools

The project needs the sign-off command `signoff`, which judges the block and
which the project never edits or wraps, OpenROAD and KLayout for pictures and
the GDS merge, Verilator, rumur for `make model`, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps. Everything that names those four tools lives in `tools/`.

## Use

| Command | What it does |
|---|---|
| `signoff run signoff/dap.toml --only lock,design,bench,coverage,mutants` | The test command: lock, design, bench, coverage and mutants on the RTL |
| `bash .ci/run` | Continuous integration: the test command, the flow through placement with its own checks, equivalence and the early sign-off, and the documents |
| `make place` | Library set, synthesis, floorplan, power grid, scan, placement and placed timing in both modes |
| `make ci-flow` | `make place` plus the floorplan and threshold checks, their bad cases, the early sign-off and equivalence |
| `make signoff` | Rebuilds to GDS, runs the sign-off command and the own checks |
| `make final` | Layout through detailed routing, the ECO stage, fill and the GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC per mode in `build/dap/handoff/`, with the LEF and SDC checks and the port timing table |
| `make model` | The protocol models (outside CI) |
| `make docs` | Builds every document |

Results go to `build/`, which a checkout may link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, reference model and macro models |
| `models/` | Protocol models |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Set-up and one script per layout stage, settings by stage |
| `tools/` | Tool-specific recipes, hooks, synthesis script and tool notes |
| `scripts/` | Own checks: floorplan, threshold mix, clock slew and skew, scan shift, reset, hand-off LEF and SDC; port timing table |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, review table, integration notes |
| `runs/` | Table of runs, a record of each run that decided something, recorded figures |
| `tests/cases/` | Bad inputs that each own check must reject |
