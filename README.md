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

The table sets the specification's targets against the measured results of
one clean run: `make signoff SIGNOFF_FLAGS=--record` in a fresh checkout of
commit 6a31791 with an empty build folder, placed beside the locked limits
so that the lock check compared them, which built both revisions of every
level and ran the whole sign-off of each configuration and the project's
own checks in 121 minutes (`runs/signoff_runs.rst`, section 1). Later
commits change only records and documents. The RTL is frozen at commit
865b987, and the ECO revision is the patch in `eco/` on top of it. Slacks
are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner
(FF) for hold, with scan flip-flops, clock gates, 5% on-chip variation and
33 ps of setup uncertainty, on extracted parasitics. Figures that rest on
the SRAMs' typical-only views (timing through the macros, power and IR
drop) are estimates.

| Target | Specification | Base | ECO revision | Met |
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
| Port buffers | a buffer at every switching port | 724 table ports unbuffered in the top (with buffers, commit 5035705: setup -124.1 ps) | the same | no |
| Sign-off | SIGNOFF PASS at every level | engine PASS, table access PASS, cluster OPEN (port buffers) | engine PASS, cluster OPEN (port buffers, frozen, one goal) | no |

## Status

The design is not signed off. In the clean run the engine, in both
revisions, and the table access end SIGNOFF PASS, and both clusters end
SIGNOFF OPEN, each open item on `signoff/pending` with its figure and cause:

* The 724 table ports reach the table access's pins across the notch floor
  with no buffer in the top. Each pin meets the table access's own port
  buffer inside the partition. The best try (commit 5035705) set every
  partition eight rows lower and put a buffer under each table port in the
  rows below the notch floor, placed after global placement, since fixed
  cells there before it made the placer skip its routability passes. It
  routed with no marker and passed the port buffer check, but missed setup
  by 124.1 ps at sign-off on the far engine's lanes to the table access, so
  the flow went back to the unbuffered ports (`runs/cluster_ports.rst`,
  sections Strip diagnosis and Port rows). Buffers of the north ports at
  their pins, in rows freed along the north edge, slowed the lanes to the
  upper engines by about 150 ps at the global route and were not kept. The
  same item holds the ECO cluster open.
* The ECO cluster's frozen check and the goal on cells added and moved,
  which rests on it, cannot run: sign-off stops because the DEF of the ECO
  cluster's own final stage is the base's byte for byte. `make eco-cluster`
  compares the two DEFs section by section in its place (failing case
  `make eco-cluster-bad`), and the ECO engine's own run holds the goal at
  125 cells. These rows start with `tool:`.

Every other check of every configuration passes, the lock check included:
timing at both corners in both modes, clocks, routing, DRC (on the windows
that the command samples) and LVS (the metal traced to the cells' pins, as
the kit has no LVS deck), IR drop, power, equivalence with the RTL (the ECO
engine with the patched RTL), crossings, the testbench, gate-level runs,
coverage and mutants. The project's own checks pass too: the clock skew and
insertion, utilization, channels and SLVT share of every routed base level,
the scan shift simulation through every chain of both revisions, flat timing
of both revisions, the confinement of the ECO's threshold swaps, the
equivalence of the ECO netlist with the patched RTL and its failing case
against the base RTL, the ECO cluster's DEF against the base's, and every
planted fault of these checks.

The table access picks its budgets' reference register on extracted wires,
as sign-off does, and delays seven of its request gates' clocks. Every
switching port of the cluster but the table ports meets a buffer, the trace
register is fenced under the trace pins, the functional constraints give
the scan inputs no setup check, with the equivalence check as the proof, and
the cluster's scan enable tree is repaired for slew
(`runs/table_access_hold.rst`, `runs/cluster_ports.rst`).

The RTL is frozen at commit 865b987 (`runs/rtl_freeze.rst`). The last
changes before the freeze answered a second review of the plan
(`doc/design_review.rst`, cases C1 to C5). After the freeze an RTL change
needs a reason from a report, a review finding or a failing test.

The testbench's twelve runs pass on the RTL with the issue trace and every
output compared with the cycle-exact model in every cycle, at pick policy 0
for the base and 1 for the ECO revision, and the gate-level runs pass on
the synthesized and final netlists at every level. The mutant check passes.
Of its survivors, engine 22 and table access 90 are now caught by the `isa`
and `one_table` runs. The others change nothing at the pins, and checks
bound into the RTL (`make enable-checks`, outside the sign-off command)
catch each of them when it is planted by hand. All are listed in
`runs/mutants.rst`.

The ECO revision (woken slots first, `runs/eco_revision.rst` and
`runs/eco_layout.rst`) is a script on the routed base engine that adds 125
cells and one flip-flop, which joins an existing clock leaf and scan chain,
and swaps 129 cells to their LVT twins, each on a path through the ECO's
cells with under 15 ps of slack. No base cell moves. The engine's outline,
pins, clock tree and port budgets are unchanged, and so are the table
access and the top.

## Releases

| Release | Commit | Records from | Signed off |
|---|---|---|---|
| 1.0 | fb9d5dc | the clean run of commit f5df3d5, whose ECO engine had 281 LVT twins | no: both clusters open |

No release followed the clean run of commit 6a31791, since both clusters
are still open, and `signoff run --release` was not run.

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
