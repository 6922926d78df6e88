# dap: coherent I/O device-assignment partitioner

`dap` splits the root ports and memory of a partitioned server I/O hub among up
to 16 domains. Each root-port request is looked up in a device table and a
domain address map, forwarded to the coherent fabric tagged with its domain, and
held in a conflict tracker until its completion returns; failing requests get a
32-bit reject. A 4-way, 256-set snoop filter answers the home agent's snoops, a
move engine reassigns one device to another domain while traffic runs, and a
32-bit register ring on its own clock loads the tables. The block is one flat
level in ASAP7 at an 800 MHz core clock, with seven SRAM macros and RVT and LVT
cells only.

![Placed layout: table macros on the south edge, snoop-filter ways on the north edge](doc/images/dap_layout.png)

The design is **not signed off**. The RTL, testbench, protocol models and the
flow through legal placement are in place; clock trees, routing, GDS and the
whole sign-off run are open (see Status).

## Targets and measured results

Each figure names the run that made it and the commit it was made from.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Lookups per 1,000 cycles, workload | at least 1,000 | 1,000 (0 retries, 0 victims) | bench workload, `signoff --only bench` (e9cf37b) |
| Snoop response latency, uncontended | at most 6 cycles | 5 | bench snoop_latency (e9cf37b) |
| Core clock at SS, setup after placement | 800 MHz, WNS no worse than -62 ps at this stage | +111.2 ps, TNS 0 (ideal clocks) | place (57a87cf) |
| Hold at SS after placement | 0 ps | +20.6 ps (ideal clocks) | place (57a87cf) |
| Scan shift clock | 100 MHz | +7,361 ps setup in shift | place (57a87cf) |
| Outline and utilization | 2:1 at 54% | 228.5 x 112.3 um core, 53.9% | floorplan (57a87cf) |
| RVT share of instances | at least 30% | 92.5% of placed cells | vt-report (57a87cf) |
| SLVT instances | none | 0 in the netlist and placed DEF | vt-report (57a87cf) |
| Instances | about 50,000 | 52,058 placed logic cells at TRACKER_ENTRIES = 64 | place (57a87cf) |
| Timing at SS, TT and FF with extracted parasitics | met in both modes | not run yet | |
| Static IR drop per rail at SS | at most 3% | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Status

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), plan review
  table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Message and pipeline models of the coherence protocol: `make model` passes,
  each model in under five minutes (`models/README.rst`).
- RTL of every unit, and a testbench of twelve runs written from the
  specification, passing on the RTL in both simulators.
- Synthesis, floorplan, power grid, scan swap and stitching, and legal placement
  with the constraints of both modes, the placed-design checks and equivalence
  of the placed netlist to the RTL.

Open:
- Clock trees, timing repair at the slow and fast corners, routing, GDS and the
  whole sign-off run.
- Coverage and mutant bars are being measured.
- TRACKER_ENTRIES is set from the first synthesis (runs/).

## Tools

The project needs the sign-off command `signoff` (installed on the machine; the
project never edits or wraps it), OpenROAD and KLayout for pictures and the GDS
merge, Verilator, rumur for `make model`, and the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` lists with their versions and
steps. Everything that names those four tools lives in `tools/`.

## Use

| Command | What it does |
|---|---|
| `signoff run signoff/dap.toml --only lock,design,bench,mutants` | The test command: lock, design, bench and mutants on the RTL |
| `bash .ci/run` | Continuous integration: the test command, the flow through placement with its checks, equivalence and the early sign-off, and the documents |
| `make place` | Library set, synthesis, floorplan, power grid, scan, placement and placed timing in both modes |
| `make ci-flow` | `make place` plus the floorplan and threshold checks, their bad cases, the early sign-off and equivalence |
| `make model` | The protocol models (outside CI) |
| `make signoff` | The whole sign-off run |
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
| `tools/` | Tool-specific recipes, synthesis script and tool notes |
| `scripts/` | Own checks of the placed design and the threshold mix |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that each own check must reject |
