# dap: coherent I/O device-assignment partitioner

`dap` splits the root ports and memory of a partitioned server I/O hub among up
to 16 domains. Each root-port request is looked up in a device table and a
domain address map, forwarded to the coherent fabric tagged with its domain,
and held in an 80-entry conflict tracker until its completion returns.
Failing requests get a 32-bit reject. A 4-way, 256-set snoop filter answers
the home agent's snoops, a move engine reassigns one device to another domain
while traffic runs, and a 32-bit register ring on its own clock loads the
tables. The block is one flat level in ASAP7 at an 800 MHz core clock, with
seven SRAM macros and RVT and LVT cells only.

![Routed layout: table macros on the south edge, snoop-filter ways on the north edge](doc/images/dap_layout.png)

This is release 1.0 (`doc/release.rst`). The block is signed off: in a fresh
clone of commit 2c311e3 with an empty build folder, `make signoff`
rebuilt it from RTL to GDS with the ECO stage in and gave `SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
every own check passed, `signoff run signoff/dap.toml --release` gave
`SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and `make handoff` built every view. The record of that run
is `runs/release.rst`. The RTL is frozen at commit 4811baa. Nothing is
pending in `signoff/pending`.

## Targets and measured results

Every figure below comes from the release run of commit 2c311e3,
unless the row names another source.

| Target | Specification | Measured |
|---|---|---|
| Lookups per 1,000 cycles, workload | at least 1,000 | 1,000 (0 retries, 0 victims) |
| Snoop response latency, uncontended | at most 6 cycles | 5 |
| Setup, every mode and corner | 800 MHz core, 200 MHz ring, 100 MHz shift | worst +57.3 ps (func, SS, snoop input) |
| Hold, every mode and corner | met, also at FF | worst +4.9 ps (FF, into the read-mask table's write data: estimate) |
| Uncertainty, OCV | 40 ps setup, 8 ps hold, 5% | as specified in both SDC files |
| Port budgets | snoop 810, root port 560, fabric 500, ring 2,000 ps | met (sdc, slack checks) |
| Port registers against the mean clock arrival | within 30 ps | 14.4 ps (clk, SS) |
| Clock-path slew, every pin of the trees | at most 60 ps at every corner and mode | 58.5 ps at SS, 44.1 ps at TT (own check); 29.5 ps at register pins at TT (sign-off) |
| Static IR drop per rail at SS | at most 3% | 2.23% VDD, 1.71% VSS |
| Outline | 2:1 at 54% starting utilization | 229.4 x 116.6 um core, 54.0% at the floorplan, 58.0% routed |
| Layers | signals M1 to M7, M8 and M9 power | met (routing check, floorplan check) |
| SLVT instances | none | 0 in every netlist and the routed database |
| RVT share of instances | at least 30% | 94.6% synthesized, 95.6% routed |
| Instances | about 50,000 | 50,491 synthesized standard cells at TRACKER_ENTRIES = 80 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS 7 of 7 |
| Coverage | 90% of lines and branches | 99.5% lines, 99.0% branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 |
| Scan shift through every chain | all 9 chains | pass (own check on the final netlist) |
| Control outputs known after reset | no X | pass (own four-state check) |
| Protocol models | pass, each under five minutes | pass (`make model`, run of commit 4811baa) |

Flat timing across a hierarchy does not apply, because the block is flat.
Power at SS on the workload is 58.9 mW, 50.2 mW of it in the macros.

The size of the block is the synthesized count. The cells that the layout adds
are implementation cells, counted beside it in the table below (release run,
routed database).

| Cells | Count |
|---|---|
| Synthesized standard cells | 50,491 (11,523 flops), and 7 macros |
| Routed logic instances | 58,900 |
| Hold buffers among them | 583 (36 of them from the ECO stage) |
| Clock tree buffers and clock gate copies | 1,286 |
| Repair buffers and resized logic (placement, repair, routing) | 6,635 |
| Port buffers | 488 |
| Taps, fill and decaps | 83,469 |

## Closed and open

Closed in this release: the tracker at 80 entries from the synthesized count,
the hold buffers cut at their cause (from 4,667 to 547 in the flow at 80
entries, run record hold_buffers, and 36 that the ECO stage adds to keep 8 ps
in hand), the clock-path slew limit in both SDC files and the own
check that fails at any corner, the ECO stage, the hand-off views with their
checks, the threshold voltage report, the move-length analysis, and a review of
the resized specification (RV-1 to RV-8 in the review table). Open are the
weaknesses below. No target is missed.

## Known weaknesses

These were found by probes, by the tests' authors, by review or by reasoning,
and are not hidden by any figure above.

- The fakeram macros have typical timing views only, so slacks that end at a
  macro (the worst hold path, +4.9 ps) are estimates with a 10% derate, and
  macro power, leakage and IR drop are estimates.
- Sign-off's extraction reads hold up to 3.5 ps below the flow's own. The ECO
  stage pads every hold end under 8 ps on the flow's extraction, which left
  +4.9 ps at sign-off for the chip's flat timing.
- Clock-path slew at SS reaches 58.5 ps at a macro clock buffer's input, 1.5 ps
  under the limit.
- One mutant survives, the filter's release-slot constant
  (`dap_snoop_filter.sv:642`), which marks a snoop's slot as a release. Every
  reader of that flag is gated by an update slot, and a dump of every output
  of every bench run was identical with and without it, so it is taken to be
  equivalent, but no proof finished.
- The Liberty views' clock-to-output arcs carry no OCV derate, while their
  setup and hold arcs do (integration notes, Hand-off views).
- Eight hold-buffer headers cover a little under half of a typical move of
  about 1,100 cycles, so about ten of the moving device's requests per move
  are retried. The bench's move phases are seen through 64-cycle polls.
- Under a snoop every cycle the walk wins about one slot in eight, not four,
  because an earned slot waits four slots and no second one is earned meanwhile.
- The move's drain waits for every RD, WR, RDS and RDO entry busy at its start,
  of any device, so a fabric that holds one completion holds the move.
- The RTL's assertions are enabled by a register without reset, so a random
  start with some simulator seeds turns them on before reset; the bench's
  random-start run uses a seed that passes.
- The tree builder's 788 copies of clock gates are LVT and give 31.8 of the
  44.9 uW of LVT leakage at SS (threshold voltage report). Copies in RVT were
  not tried.
- The snoop compare against a back-invalidate allocated at the previous edge
  is tested by a sweep of snoop arrivals around an eviction. The DR-16 check
  was never seen to fail.
- The protocol models are cut down (`models/README.rst`).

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
| `make vt-split` | Tables of the threshold voltage report from the netlists, the routed layout and the sign-off power |
| `make readme-picture` | Redraws `doc/images/dap_layout.png` from the final DEF |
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
| `scripts/` | Own checks: floorplan, threshold mix, clock slew and skew, scan shift, reset, hand-off LEF and SDC; port timing table and threshold voltage report tables |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, review table, integration notes, threshold voltage report |
| `runs/` | Table of runs, a record of each run that decided something, recorded figures |
| `tests/cases/` | Bad inputs that each own check must reject |
