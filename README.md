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

The figures below come from one clean run, `make -j3 signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit ca75c07 with an empty
build folder, placed beside the locked limits so that the lock check
compared them (84 minutes; `runs/signoff_runs.rst`, section 1, and
`runs/signoff.csv`). Slacks are at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner (FF) for hold, with scan flip-flops, clock gates,
5% on-chip variation and 33 ps of setup uncertainty, on extracted
parasitics. Figures that rest on the SRAMs' typical-only views (timing
through the macros, power and IR drop) are estimates.

The top's RTL changed after the freeze (commit 6e8f680, `runs/rtl_freeze.rst`):
a lane stage splits every lane between an engine and the table access into
two cycles, the core reset's second stage is one flip-flop beside each top
unit, and a copy of the pin gate stands beside each group of handshake pins
with the scan bypass after it. The engine, the table access and the ECO
patch are unchanged. The floorplan has the port rows: every partition eight
rows lower, a buffer under each table port below the notch floor and under
each north port along the north edge of the west half, and each lane stage
in a box of its own in the band halfway along its lanes
(`runs/cluster_ports.rst`, section Lane stages).

The top's RTL changed once more after commit 7173c98 (`runs/rtl_freeze.rst`,
section Second change after the freeze). The done queue is one FIFO for each
engine, read in round-robin order, since under sustained input the single
queue let the cluster settle at 8.5 cycles per header (design review R15). A
core-register write is raised only once the fabric reset of its address and
data edges is known, so a write cut by a fabric reset is performed with the
master's data or not at all, and a core-register write has seven wait
states. The engine's RTL changed only in a check that synthesis removes.

| Target | Specification | Base | ECO revision | Met |
|---|---|---|---|---|
| Throughput, cycles per header, steady state | at most 6.0 at each latency | 5.70 (worst of six latencies from 8 to 64 cycles) | 5.74 | yes |
| Reply to fetch address | at most 5 cycles | 5, with no cycle to spare | 5 | yes |
| Reply to the woken slot's next issue, mean | reduced by the ECO | 8.43 cycles | 5.13 cycles | yes |
| Four lookups a header, cycles per header, steady state | not worse than the frozen design | 5.50 to 6.63 at latencies 8 to 64 (testbench); the model loses 0.01 to 0.05 against the frozen design at 48 to 64 (`runs/model_throughput.rst`, Fourth run) | 5.50 to 6.62 | partly |
| Core clock 900 MHz, setup at SS | slack at least 0 | engine +15.2 ps, table access +8.6 ps, cluster +30.8 ps | engine +12.0 ps, cluster +30.8 ps | yes |
| Hold at FF | slack at least 0 | engine +8.6 ps, table access +6.4 ps, cluster +8.8 ps | engine +7.7 ps, cluster +8.8 ps | yes |
| Flat timing across the levels | slack at least 0 | setup +21.1 ps at SS, hold +8.4 ps at FF | setup +18.4 ps at SS, hold +8.4 ps at FF | yes |
| ECO size | at most 300 cells added or moved | not applicable | 125 added, 0 moved, 129 resized to their LVT twins on the ECO's paths; top 0 changed | yes |
| Engine utilization | 52% | 52.4% placed, 61.8% routed | 62.4% routed | placed |
| Table-access utilization | 54% | 54.3% placed, 61.9% routed | the base's | placed |
| Channels between partitions | at most 12 um | 0, 11.88 and 1.15 um | the base's | yes |
| Cluster outline | 3:2 L, northeast quarter notched | 286.74 x 191.16 um, notch 143.37 x 95.58 um | the base's | yes |
| SLVT share | at most 32% of cells | 0% at every level | 0% | yes |
| Static IR drop, each level's share | 1.5% per rail | engine 0.42%, table access 0.64%, cluster 0.88% | engine 0.42%, cluster 0.88% | yes |
| Scan chains | 8 at the pins, at most 3,000 flip-flops | 8, longest 2,819, shift simulation passes with the handshake pins low | 8, longest 2,820, passes | yes |
| Clock skew (own check) | at most 60 ps | engine 43.9 ps, table access 55.7 ps, cluster 27.5 ps | engine 47.3 ps (same build, run by hand) | yes |
| Port buffers | a buffer at every switching port | sign-off's electrical check passes at the cluster | passes | yes |
| Top cells | at most 20,000 | 18,655 | the base's | yes |
| Cells, about 113,000 | engine 21,000, table access 19,000, top 10,000 | 5,955, 14,000 and 18,655 synthesized (56,407 in all) | engine 5,989 (56,543 in all) | reported, not padded |
| Coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | 100%, 98.9% | yes |
| DRC and LVS | clean | clean at every level (DRC on sampled windows, LVS by tracing) | clean | yes |
| Sign-off | SIGNOFF PASS at every level | engine, table access and cluster PASS | ECO engine and ECO cluster PASS | yes |

The frozen top's last clean run (commit 6a31791) is kept in
`runs/signoff_runs.rst`, section 3.

## Status

Every configuration ended SIGNOFF PASS in the clean run of commit ca75c07:
`ppe_engine`, `ppe_table_access`, `ppe_engine_eco`, `ppe_cluster` and
`ppe_cluster_eco`, with the lock check compared and nothing on the pending
list. The project's own checks of the routed layouts passed in the same
run, each failing on its planted fault. The release runs (`--release`) of
this design have not been made; release 1.1 predates the second change of
the top's RTL (section Releases).

Sign-off's DRC runs the kit's deck on a sample of windows (116 of the
cluster's 580), and LVS traces the GDS's metal and vias to the cells' pins,
since ASAP7 has no LVS deck; the partitions are traced to their pins at the
cluster and checked inside in their own runs. Sign-off times the cluster by
the partitions' Liberty views, and the project's flat timing across the
levels stands beside it.

The ECO cluster's frozen check starts from the base top's final netlist and
keeps its ports, netlist, clock tree and logic; the top's places, pins and
outline are compared by `make eco-cluster`. With the lane stage no woken
slot can issue earlier than the 5-cycle bound, so the ECO's goal on the
mean latency from reply to fetch address is within half a cycle of the
bound (5.5 cycles, 5.13 measured).

The testbench's twelve runs pass at both pick policies, with the issue
trace and every output compared with the cycle-exact model in every cycle.
The workload and four-table runs measure over the steady state: the second
half of 12,000 headers at each of six fixed lookup latencies from 8 to 64
cycles, with input offered in every cycle. They also include writes to
`RUN` and `PROG_HI` cut by a fabric reset, core resets of two to four edges
at a reply handshake, the reply bound counted from the handshake with back-to-back
replies on one table and four coincident replies to one engine, core
resets timed to find request beats, credits and wake-ups in the lane
stages, an access in the first cycle after each reset, and a run with four
lookups a header. Checks bound into the RTL (`make enable-checks`) add that
reply data is written before the woken slot's first header access, and
the four-state reset check covers the new flip-flops. The mutant check
passes (28 of 30 and 19 of 20 caught), and `runs/mutants.rst` lists the
survivors and the planted faults that answer them. The findings of the
changes' reviews are R11 to R15 in `doc/design_review.rst`.

Weaknesses that are listed and not fixed:

- The lane stage adds a cycle on the request and a cycle on the wake-up,
  so a lookup's round trip is two cycles longer. At lookup latencies of 48
  to 64 cycles, where the slots set the rate, the model loses 0.01 to 0.05
  cycles per header against the frozen design in the steady state on the
  program of the testbench's `four_tables` run, so the aim of no loss on
  four lookups a header is missed there (`runs/model_throughput.rst`,
  section Fourth run). That program has no limit of its own; the
  testbench reads 6.63 at latency 64.
- The workload meets one header every six cycles with little margin: four
  more instructions a header take it to 6.1 to 6.5 in the model.
- The core-register crossing signals a core reset to the AHB-Lite slave by
  a core-ready flag held low for five `clk` cycles, so `hclk` must run at
  200 MHz or more (it is rated at 250 MHz). The testbench's writes cut by a
  fabric reset all end discarded, so the branch in which such a write is
  performed is reached only by the plain fabric reset test.
- The testbench's twelve runs take about 65 s together, past the 40 s that
  sign-off advises, which lengthens its gate-level and mutant runs.
- The far engine's lanes run 164 um from its lane stage to its pins and
  138 um from the table access to the stage (median of the global route
  after the tree), so the first half is past the 150 um aimed at
  (`runs/cluster_ports.rst`, section Lane stages).
- The hold margins at the cluster are thin: +8.8 ps at its worst paths
  inside the top, and flat timing reads +8.4 ps.
- The paths from `hdr_in_tuser[8]` into the dispatcher, the cluster's worst
  setup, moved by up to 250 ps between tries that did not touch them, so a
  single layout run tells little there; this run is the repeated one.

Every level's hand-off constraints pick the budgets' reference register on
the final stage's extracted wires at both corners, within 1.0 ps of the
mean arrival (`runs/signoff_runs.rst`, section 1, Hand-off constraints).
The table access delays seven of its request gates' clocks. The
functional constraints give the scan inputs no setup check, with the
equivalence check as the proof. In shift mode the reset pins are bounded by
one shift cycle through the pin gates' test bypass, which stands beside the
handshake pins (`constraints/ppe_cluster.shift.sdc`).

## Releases

| Release | Commit | Records from | Signed off |
|---|---|---|---|
| 1.0 | fb9d5dc | the clean run of commit f5df3d5, whose ECO engine had 281 LVT twins | no: both clusters open |
| 1.1 | ae332e3 | the clean run of commit 5e50219 | yes: every configuration SIGNOFF PASS with `--release` |

Release 1.1 is commit ae332e3: the sources of commit 5e50219 with the
records of its clean run. It holds the single done queue, which falls to
8.5 cycles per header under sustained input, and the AHB-Lite slave that
performs a write cut by a fabric reset with the wrong data; the present
sources mend both and have not had release runs. `signoff run signoff/CONFIG.toml --release` (signoff
1.6d) ended SIGNOFF PASS at each of the five configurations, on a second
clean build of that commit, with the `record` check comparing every figure
with `runs/signoff.csv` (`runs/signoff_runs.rst`, section 2, Release
runs). The partitions' release runs go first and the clusters' after
them, since a cluster's `levels` check and its power take the partitions'
runs under `build/signoff`.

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
