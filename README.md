# Greenfinch-PPE

Greenfinch-PPE is the packet-processing cluster of one 100G port of a
top-of-rack switch, implemented RTL to GDS in ASAP7 at 900 MHz. It accepts
128-byte headers on a 256-bit AXI4-Stream, runs a short RV32E program on each
header in one of 64 packet slots of four barrel-scheduled engines, sends keys
to four external lookup engines, writes their replies into the headers and
returns the finished headers on a second stream. A 32-bit AHB-Lite slave on
its own 250 MHz clock loads programs. The cluster has three levels: the top
(`ppe_cluster`), the engine partition (`ppe_engine`, placed four times) and
the table-access partition (`ppe_table_access`).

![Routed cluster](doc/images/ppe_cluster.png)

The routed L-shaped cluster, 286.74 by 191.16 um with its northeast quarter
notched out for the lookup engines: four engines in the west half, the table
access against the notch floor and the top logic along the south edge.

## Targets and results

The top's RTL changed after the freeze (commit 6e8f680, `runs/rtl_freeze.rst`).
A lane stage of the top now splits every lane between an engine and the
table access into two cycles, the core reset's second stage is one
flip-flop beside each top unit, and a copy of the pin gate stands beside
each group of handshake pins with the scan bypass after it. The engine,
the table access and the ECO patch are unchanged. The cluster's floorplan
now has the port rows: every partition eight rows lower, a buffer under
each table port below the notch floor and under each north port along the
north edge of the west half, and each lane stage in a box of its own in the
band halfway along its lanes (`runs/cluster_ports.rst`, section Lane
stages).

The changed design has not yet had a whole clean sign-off run. The table
below gives what was run on it, with the commit and run of each figure.

| Target | Specification | Changed design | Met |
|---|---|---|---|
| Throughput, cycles per header | at most 6.0 | base 5.66, ECO 5.62 (sign-off bench on the RTL, commit d5690e8) | yes |
| Reply to fetch address | at most 5 cycles | 5, with no cycle to spare (same runs) | yes |
| Reply to the woken slot's next issue, mean | reduced by the ECO | base 7.57, ECO 5.13 cycles (same runs) | yes |
| Four lookups a header, cycles per header | not worse than the frozen design | 5.79 and 5.83 against 5.85 before, testbench; the model loses up to 0.17 at latencies 32 and 64 (`runs/model_throughput.rst`) | partly |
| Top cells | at most 20,000 | 18,768 synthesized (commit 6e8f680) | yes |
| Scan chains | 8, at most 3,000 flip-flops | 8, longest 2,828 (stitched netlist) | yes |
| Port buffers | a buffer at every switching port | sign-off's electrical check passes on the routed port rows (commit 463df76) | yes |
| Setup at SS, cluster | slack at least 0 | +7.4 ps in sign-off's slack check of the commit 463df76 layout with the constraints of commit 7d199ee | yes |
| Hold at FF, cluster | slack at least 0 | -3.4 ps on `tbl_req_ready[2]` in that run; with the delay cell of commit 7d199ee, +6.6 ps in the flow's own timing of the clean build of commit 8461d36 | yes, flow's timing |
| Routing, cluster | clean | 22 router markers and 4 wiring faults left in the commit 463df76 layout; 0 and 0 in the clean build of commit 8461d36 | yes, in the later build |
| Setup at SS, cluster, clean build | slack at least 0 | -175.2 ps in the flow's own timing of the clean build of commit 8461d36 (repair rounds undone); +26.7 ps on the commit 6665f56 layout, sign-off's timing group passing | yes, at 6665f56 |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.8% of branches (commit d5690e8) | yes |

The last whole clean run is of commit 6a31791, with the frozen top:
`make signoff SIGNOFF_FLAGS=--record` in a fresh checkout with an empty
build folder, placed beside the locked limits so that the lock check
compared them, 121 minutes (`runs/signoff_runs.rst`, section 1). Its
figures are given below for the frozen design. Slacks are at the slow
corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold,
with scan flip-flops, clock gates, 5% on-chip variation and 33 ps of setup
uncertainty, on extracted parasitics. Figures that rest on the SRAMs'
typical-only views (timing through the macros, power and IR drop) are
estimates.

| Target | Specification | Base, frozen top | ECO revision | Met |
|---|---|---|---|---|
| Throughput, cycles per header | at most 6.0 | 5.59 | 5.62 | yes |
| Reply to fetch address | at most 5 cycles | 4 | 4 | yes |
| Reply to the woken slot's next issue, mean | reduced by the ECO | 6.64 cycles | 4.13 cycles | yes |
| Core clock 900 MHz, setup at SS | slack at least 0 | engine +15.2 ps, table access +8.6 ps, cluster +31.8 ps | engine +12.0 ps, cluster +31.8 ps | yes |
| Hold at FF | slack at least 0 | engine +8.6 ps, table access +6.4 ps, cluster +10.2 ps | engine +7.7 ps, cluster +10.2 ps | yes |
| Flat timing across the levels | slack at least 0 | setup +12.1 ps at SS, hold +10.1 ps at FF | setup +18.4 ps at SS, hold +10.1 ps at FF | yes |
| ECO size | at most 300 cells added or moved | not applicable | 125 added, 0 moved, 129 resized to their LVT twins, all on the ECO's paths | yes |
| Engine utilization | 52% | 52.4% placed, 61.8% routed | 62.4% routed | placed |
| Table-access utilization | 54% | 54.3% placed, 61.9% routed | the base's | placed |
| Channels between partitions | at most 12 um | 0, 11.88 and 1.15 um | the base's | yes |
| Cluster outline | 3:2 L, northeast quarter notched | 286.74 x 191.16 um, notch 143.37 x 95.58 um | the base's | yes |
| SLVT share | at most 32% of cells | 0% at every level | 0% | yes |
| Static IR drop, each level's share | 1.5% per rail | engine 0.41%, table access 0.64%, cluster 0.88% with each partition at its own run's power | engine 0.41%, cluster 0.88% | yes |
| Scan chains | 8 at the pins, at most 3,000 flip-flops | 8, longest 2,697, shift simulation passes | 8, longest 2,698, passes | yes |
| Clock skew (own check) | at most 60 ps | engine 43.9 ps, table access 55.7 ps, cluster 46.3 ps | engine 47.3 ps (run of commit f5df3d5) | yes |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | 99.6%, 99.0% | yes |
| Cells, about 113,000 | engine 21,000, table access 19,000, top 10,000 | 5,955, 14,000 and 17,002 (54,754 in all) | engine 5,989 | reported, not padded |
| DRC and LVS | clean | clean at every level (DRC on sampled windows) | clean | yes |
| Port buffers | a buffer at every switching port | 724 table ports unbuffered in the top | the same | no |
| Sign-off | SIGNOFF PASS at every level | engine PASS, table access PASS, cluster OPEN (port buffers) | engine PASS, cluster OPEN (port buffers, frozen, one goal) | no |

## Status

The design is not signed off. In the clean build of commit 8461d36, a
fresh checkout beside the locked limits with an empty build folder, the
engine, the ECO engine and the table access ended SIGNOFF PASS, the lock
check and the testbench with the changed top included, at +15.2 / +8.6 ps,
+12.0 / +7.7 ps and +8.6 / +6.4 ps of setup at SS and hold at FF, as in the
clean run of commit 6a31791. The clusters' whole runs of that build had not
finished when this was written. The changed top has
no whole sign-off run yet. Its layout with the port rows passes the port
buffer item and setup, but in the last routed try (commit 463df76) hold at
FF missed by 3.4 ps on two table ready inputs, and the detailed route left
22 markers and 4 wiring faults around the lane stages' boxes
(`runs/cluster_ports.rst`, section Lane stages). The clean build of
commit 8461d36 routed the cluster with no marker and met hold, but read
-175.2 ps of setup at SS in the flow's own timing, since every round of
the repair on extracted wires was undone at its fill step while the port
rows held filler cells. The flow of commit 6665f56 holds those rows by
hard blockages until the detailed route's fillers and keeps all three
rounds. Its routed cluster has no marker and no wiring fault, setup +26.7 ps
at SS and hold +5.0 ps at FF, and sign-off's electrical and timing groups
pass on both clusters; the other sign-off groups and a clean run have not
been run on it. The pending list is empty.

The ECO cluster's frozen check now starts from the base top's final
netlist and keeps its ports, netlist, clock tree and logic. It ran and
passed on the layouts of commit 6a31791, so its two `tool:` rows left the
pending list (`runs/eco_layout.rst`, section Frozen check from the base
netlist). The top's places, pins and outline are compared by `make
eco-cluster`. With the lane stage no woken slot can issue earlier than the
5-cycle bound, so the ECO's goal on the mean latency from reply to fetch
address is now within half a cycle of the bound (5.5 cycles, 5.13 on the
RTL).

The testbench's twelve runs pass on the changed RTL at both pick policies,
with the issue trace and every output compared with the cycle-exact model
in every cycle. They include the reply bound counted from the handshake
with back-to-back replies on one table and four coincident replies to one
engine, core resets timed to find request beats, credits and wake-ups in
the lane stages, an access in the first cycle after each reset, and a run
with four lookups a header. Checks bound into the RTL (`make
enable-checks`) add that reply data is written before the woken slot's
first header access, and the four-state reset check covers the new
flip-flops. The mutant check passes (27 of 30 and 19 of 20 caught), and
`runs/mutants.rst` lists the survivors and the planted faults that answer
them. The scan shift simulation holds `rst_n` low and checks the handshake
pins low through the shift, and it has run on the stitched netlist only.
The findings of the change's review are R11 to R14 in
`doc/design_review.rst`.

One weakness is listed and not fixed. The lane stage adds a cycle on the
request and a cycle on the wake-up, so a lookup's round trip is two cycles
longer. At lookup latencies of 32 and 64 cycles, where the slots set the
rate, the model's four-table program loses 0.02 to 0.17 cycles per header
against the frozen design (`runs/model_throughput.rst`, section Third run).

The table access picks its budgets' reference register on extracted wires,
as sign-off does, and delays seven of its request gates' clocks. The
functional constraints give the scan inputs no setup check, with the
equivalence check as the proof. In shift mode the reset pins are bounded by
one shift cycle through the pin gates' test bypass, which stands beside the
handshake pins (`constraints/ppe_cluster.shift.sdc`).

## Releases

| Release | Commit | Records from | Signed off |
|---|---|---|---|
| 1.0 | fb9d5dc | the clean run of commit f5df3d5, whose ECO engine had 281 LVT twins | no: both clusters open |

No release followed, since no clean run has passed at every level, and
`signoff run --release` was not run.

## Building and testing

The required tools are the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named with their versions in `tools/README.rst`, which also
says which tool runs each step. The test command is

    make ci

It runs the RTL checks and the testbench of every level through `signoff`,
with coverage at the cluster, the partition flows through placement, the
cluster through global route, the equivalence check of each placed partition
against its RTL, the early sign-off of every level, the floorplan check and
its failing case, the flow-stop cases, the four-state reset check, the
enable checks and their planted faults, the mutants and the partition power
check's failing case.

`make signoff` builds both revisions of every level to GDS and hand-off
views, runs the whole sign-off of each configuration, the partitions side by
side and then both clusters, and then the project's own checks of the routed
layouts (clock skew and insertion, utilization, channels and SLVT share, the
scan shift simulation and flat timing of both revisions, the ECO netlist's
equivalence with the patched RTL, the ECO cluster's DEF against the base's,
each with its failing case).
`SIGNOFF_FLAGS=--record` writes the runs' figures into `runs/signoff.csv`.
`make handoff` builds and collects the views alone, under
`build/handoff/REVISION/LEVEL`, and `make images` draws the layout
pictures.

The woken-first revision is patched into the routed engine by
`make eco-engine`, which writes the ECO engine's layout, final stage and
views to `build/flow/ppe_engine_eco`. `make eco-swaps` checks that every
cell swapped to its LVT twin lies on a path through the ECO's cells, and
`make eco-swaps-bad` shows it failing on one swap outside. `make eco-equiv`
proves its netlist equal to the patched RTL, and `make eco-equiv-bad` shows
the same check failing against the base RTL. `make eco-cluster` runs the
cluster's own final stage around it, which writes the top's database and DEF
and merges the GDS, and `make scan-shift-eco` and `make flat-timing-eco` run the
cluster's scan shift and flat timing with it, the first with its failing
case `make scan-shift-eco-bad`. Their sign-off configurations are
`signoff/ppe_engine_eco.toml` and `signoff/ppe_cluster_eco.toml`, and
`runs/eco_layout.rst` records the runs.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interfaces and registers (`interface.rst`), physical design (`physical.rst`), design review (`design_review.rst`), integration notes |
| `rtl/` | SystemVerilog of the three levels and the wrappers for SRAMs, clock gates and synchronizers |
| `model/` | cycle-exact reference model and its throughput bench |
| `tb/` | top-level testbench, behavioural SRAM models, four-state reset bench, checks bound into the RTL |
| `tests/` | test programs and their assembler, faulty inputs for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks of placed and routed layouts |
| `tools/` | tool command lines, synthesis scripts and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and records of the runs that decided something |
