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

![Routed layout of release 1.1: table macros on the south edge, snoop-filter ways on the north edge](doc/images/dap_layout.png)

This is release 1.1 (`doc/release.rst`), a functional ECO of release 1.0 in
chip integration. It changes the snoop filter's slot arbitration so that the
flush walk takes one slot in four under a snoop every cycle, where release 1.0
gave it one in eight, lets an earned slot take a snoop's slot only while
snoops contend, which closes a case in which a lone snoop was answered after
7 cycles, and starts the RTL's assertion enables low. The RTL and testbench
of release 1.0 stay frozen at commit 4811baa, the change is the patch in
`eco/`, and the layout is the routed database of release 1.0 with the
gate-level change applied (run record `runs/eco_function.rst`).

Release 1.1 is signed off. In a fresh clone of commit 250a267 with an empty
build folder, `make signoff` rebuilt release 1.0 from RTL to GDS and its ECO
of release 1.1, and gave `SIGNOFF PASS dap_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`
for release 1.1 and `SIGNOFF PASS dap: 28 passed` for release 1.0, whose lock
check had nothing to compare in that clone and was not applicable (the
`--release` run passed it), every own check passed
on both, `signoff run --release` passed on both configurations, and
`make handoff` built the views of release 1.1 (after the fix of commit
743ede0, see the run record). The record of that run is
`runs/release_1_1.rst`. The frozen check compares the ECO with the routed
database of release 1.0: ports, pins, pin order, outline, clock tree and the
place of every cell are kept, except the 1,590 gates that the patch removed;
the ECO added 2,328 cells, resized 1, moved none and rerouted 7,196 nets.
Nothing is pending in `signoff/pending`.

## Targets and measured results

Every figure below comes from the release run of commit 250a267 (run record
`runs/release_1_1.rst`) unless the row names another source. The last column
gives release 1.0 (commit 2c311e3, `runs/release.rst`).

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Walk slots in 1,000 under a snoop every cycle | one in four (goal: at least 250) | 250 | 125 (bench patch on the released RTL, run record walk_share) |
| Lookups per 1,000 cycles, workload | at least 1,000 | 1,000 (0 retries, 0 victims) | 1,000 |
| Snoop response latency, uncontended | at most 6 cycles (goal of 1.1: 5, as in 1.0) | 5 bench run, at most 6 in the filter bench | 5 bench run, 7 for 8 of 25,226 lone snoops in the filter bench |
| Move under the workload | derived in the specification | 1,056 cycles | 1,120 cycles |
| Setup, every mode and corner | 800 MHz core, 200 MHz ring, 100 MHz shift | worst +68.5 ps (func, SS, snoop input) | +57.3 ps |
| Hold, every mode and corner | met, also at FF | worst +5.6 ps (FF, into the read-mask table's write data: estimate) | +4.9 ps |
| Uncertainty, OCV | 40 ps setup, 8 ps hold, 5% | as specified in both SDC files | same |
| Port budgets | snoop 810, root port 560, fabric 500, ring 2,000 ps | met (sdc, slack checks) | met |
| Port registers against the mean clock arrival | within 30 ps | 14.9 ps (clk, SS) | 14.4 ps |
| Clock-path slew, every pin of the trees | at most 60 ps at every corner and mode | 57.4 ps at SS, 42.6 ps at TT (own check); 30.4 ps at register pins (sign-off) | 58.5 ps at SS |
| Static IR drop per rail at SS | at most 3% | 2.23% VDD, 1.71% VSS | 2.23%, 1.71% |
| Outline | 233.712 by 120.960 um die (goal at most 28,270 um2) | 28,269.8 um2, 229.4 x 116.6 um core, 58.2% routed | same outline, 58.0% routed |
| Layers | signals M1 to M7, M8 and M9 power | met (routing check) | met |
| SLVT instances | none | 0 in every netlist and the routed database | 0 |
| RVT share of instances | at least 30% | 95.0% synthesized, 92.9% routed | 94.6%, 95.6% |
| Instances | about 50,000 | 50,372 synthesized standard cells | 50,491 |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS 7 of 7 | same |
| Equivalence | layout equal to the synthesis of its RTL | the ECO equal to the synthesis of the patched RTL (sign-off equiv) | equal to its synthesis |
| Frozen against release 1.0 | ports, pins, outline, placement, clock tree kept | pass, 1,590 removed gates listed as exceptions | not applicable |
| Coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | 99.5%, 99.0% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equivalent | 29 of 30, 20 of 20 |
| Scan shift through every chain | all 9 chains | pass (own check on the final netlist) | pass |
| Control outputs known after reset | no X | pass (own four-state check) | pass |
| Protocol models | pass, each under five minutes | not run again (run of commit 4811baa) | pass |

Flat timing across a hierarchy does not apply, because the block is flat.
Power at SS on the workload is 59.1 mW, 50.2 mW of it in the macros (58.9 mW
in release 1.0).

The size of the block is the synthesized count. The cells that the layout adds
are implementation cells, counted beside it in the table below (release run,
routed database).

| Cells | Release 1.1 | Release 1.0 |
|---|---|---|
| Synthesized standard cells | 50,372 (11,523 flops), and 7 macros | 50,491, and 7 macros |
| Routed logic instances | 59,638 | 58,900 |
| Gates added by the functional patch | 1,443 (1,590 removed) | — |
| Cells added by the repair of the new logic | 882 | — |
| Hold buffers | 587 (3 of them from the ECO stage of 1.1) | 583 |
| Clock tree buffers and clock gate copies | 1,286 (unchanged) | 1,286 |
| Port buffers | 479 (the nine scan_in buffers, which drove nothing, were swept) | 488 |
| Taps, fill and decaps | 83,337 | 83,469 |

## Closed and open

Closed in release 1.1: the walk's share of filter slots under a snoop every
cycle (250 slots in 1,000 by the bench figure, 125 on the released RTL), the
lone snoop answered after 7 cycles (RV-9, filter bench), the update slot lost
at a grant (RV-13), the assertion enable without reset (simulator seeds 3, 4,
5, 6, 17, 18, 23 and 24 of 24 failed on release 1.0 and pass now, run record
walk_share), and the surviving mutant 30, proved equivalent (run record
mutant_proof). The review of the new rule is RV-9 to RV-20 in the design
review. Open are the weaknesses below. No target is missed.

## Known weaknesses

These were found by probes, by the tests' authors, by review or by reasoning,
and are not hidden by any figure above.

- The fakeram macros have typical timing views only, so slacks that end at a
  macro, macro power, leakage and IR drop are estimates.
- Sign-off's extraction reads hold a few ps below the flow's own. Two hold
  ends at FF stay under the ECO stage's 8 ps aim, and the worst hold at
  sign-off is +5.6 ps (FF, into a table macro's write data).
- The ECO is large for a change of a few lines: 1,443 gates added and 1,590
  removed, because the new gates follow the synthesis of the patched RTL,
  whose slot muxes differ from the routed netlist's. The patch is proved
  equal to that synthesis, not minimal.
- The walk's age saturates at 7, so with updates competing under a snoop
  every cycle the walk took 243 slots in 1,000 in a review probe (RV-15). The
  bench figure, with snoops alone, reads 250.
- A ring read of a filter way waits for a gap in the snoops, which a snoop
  every cycle never leaves (RV-18, also in release 1.0).
- The lone-snoop case of RV-9 shows only in the filter bench, with about one
  lone snoop in 3,000 late on the released filter. The block-level bench
  never reproduced it through the ports.
- The Liberty views' clock-to-output arcs carry no OCV derate, while their
  setup and hold arcs do (integration notes, Hand-off views).
- Eight hold-buffer headers cover a little under half of a typical move of
  about 1,100 cycles, so about ten of the moving device's requests per move
  are retried. The bench's move phases are seen through 64-cycle polls.
- The move's drain waits for every RD, WR, RDS and RDO entry busy at its start,
  of any device, so a fabric that holds one completion holds the move.
- The tree builder's 788 copies of clock gates are LVT and give most of the
  LVT leakage at SS (threshold voltage report). Copies in RVT were not tried.
- The snoop compare against a back-invalidate allocated at the previous edge
  is tested by a sweep of snoop arrivals around an eviction. The DR-16 check
  was never seen to fail.
- The protocol models are cut down (`models/README.rst`) and were not run
  again for release 1.1.
- The sign-off mutant run still counts mutant 30 as a survivor, since the
  proof is the project's own (run record mutant_proof).

## Tools

The project needs the sign-off command `signoff`, which judges the block and
which the project never edits or wraps, OpenROAD and KLayout for pictures and
the GDS merge, Verilator, rumur for `make model`, Yosys and its ABC for the
ECO's equivalence check and the mutant proof, `patch` for the sources of
release 1.1, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps. Everything that names those four tools lives in `tools/`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage and mutants on the RTL of release 1.0, then lock, design and bench on the patched sources of release 1.1 |
| `bash .ci/run` | Continuous integration: the test command, the filter bench and its bad case, the flow through placement with its own checks, equivalence and the early sign-off, and the documents |
| `make place` | Library set, synthesis, floorplan, power grid, scan, placement and placed timing in both modes |
| `make ci-flow` | `make place` plus the floorplan and threshold checks, their bad cases, the early sign-off and equivalence |
| `make signoff` | Rebuilds release 1.0 and the ECO of release 1.1 to GDS, runs the sign-off command and the own checks on both |
| `make final` | Release 1.0: layout through detailed routing, the ECO stage, fill and the GDS |
| `make eco-sources`, `make eco-synth` | The patched sources of release 1.1 in `build/eco/src/`, and their synthesis |
| `make eco-patch` | The gate-level change, proved equal to the synthesis of the patched RTL |
| `make eco-final` | The functional patch on the routed database of release 1.0, the ECO stage, fill and the GDS of release 1.1 |
| `make eco-own-checks` | The own checks of the final layout on the ECO, and the frozen exceptions against the ECO's reports |
| `make eco-frozen` | Writes `signoff/dap_eco.frozen.toml` from the ECO's reports |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC per mode of release 1.1 in `build/eco/dap/handoff/`, with the LEF and SDC checks and the port timing table |
| `make filter-harness`, `make filter-harness-case` | The snoop filter alone under random traffic: patched (must pass) and released (must fail) |
| `make mutant-proof`, `make mutant-proof-eco`, `make mutant-proof-case` | Proof that mutant 30 is equivalent in the filter of release 1.0 and of release 1.1, and the same proof failing on a live mutant |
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
| `eco/` | Release 1.1: the RTL and testbench patches, its design description and the registers behind the change |
| `flow/` | Set-up and one script per layout stage, settings by stage |
| `tools/` | Tool-specific recipes, hooks, synthesis script and tool notes |
| `scripts/` | Own checks: floorplan, threshold mix, clock slew and skew, scan shift, reset, hand-off LEF and SDC, frozen exceptions; port timing table, threshold voltage report tables, the ECO's gate-level change and the mutant proof |
| `signoff/` | Sign-off configurations of release 1.0 (`dap.toml`) and 1.1 (`dap_eco.toml`, with its frozen exceptions) and the locked limits |
| `doc/` | Specification, interface, review table, integration notes, threshold voltage report |
| `runs/` | Table of runs, a record of each run that decided something, recorded figures |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tests/filter/` | Bench of the snoop filter alone |
