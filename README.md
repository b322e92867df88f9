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

The table sets the specification's targets against the measured results. The
RTL is frozen at commit 865b987. Every figure below comes from the layouts
built at commit ce4256c (later commits change only records, comments and the
pending list; the one comment in a stage script that changed, in
`flow/scan.tcl`, gave byte-identical databases when its stages ran again) and
from the whole sign-off run of each level on them (`runs/signoff_runs.rst`),
or from the project's own checks of the same layouts (`runs/README.rst`).
Slacks are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner (FF) for hold, with scan flip-flops, clock gates, 5% on-chip variation
and 33 ps of setup uncertainty, on extracted parasitics. Figures that rest on
the SRAMs' typical-only views (timing through the macros, power and IR drop)
are estimates.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Throughput, cycles per header | at most 6.0 | 5.59 (testbench `workload` run) | yes |
| Reply to fetch address | at most 5 cycles | 4 (testbench `reply_wake` run) | yes |
| Core clock 900 MHz, setup at SS | slack at least 0 | engine +15.2 ps, table access +7.4 ps, cluster +22.4 ps | yes |
| Hold at SS and FF | slack at least 0 | engine +8.6 ps, table access -0.6 ps (one endpoint), cluster +3.2 ps | no |
| Engine utilization | 52% | 52.4% placed, 61.8% routed | placed |
| Table-access utilization | 54% | 54.3% placed, 61.7% routed | placed |
| Channels between partitions | at most 12 um | 0, 11.88 and 1.15 um | yes |
| Cluster outline | 3:2 L, northeast quarter notched | 286.74 x 191.16 um, notch 143.37 x 95.58 um | yes |
| SLVT share | at most 32% of cells | 0% at every level | yes |
| Static IR drop, each level's share | 1.5% per rail | engine 0.41%, table access 0.64%, cluster 0.88% (VDD) and 0.45% (VSS) with each partition at its own run's power | yes |
| Scan chains | 8 at the pins, at most 3,000 flip-flops | 8, longest 2,697; shift simulation passes on every chain | yes |
| Clock skew (own check) | at most 60 ps | engine 43.9 ps, table access 73.2 ps, cluster 29.5 ps | no |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | yes |
| Cells, about 113,000 | engine 21,000, table access 19,000, top 10,000 | 5,960, 14,008 and 17,364 (55,212 in all) | reported, not padded |
| DRC and LVS | clean | clean at every level (DRC on sampled windows) | yes |
| Sign-off | SIGNOFF PASS at every level | engine PASS, table access FAIL (hold -0.6 ps), cluster FAIL, whose only failing item is a pending row that the run found nothing under (since removed), with two items open | no |

## Status

The design is not signed off. The engine passes its whole sign-off run.
The table access misses hold by 0.6 ps at FF on one endpoint, which an ECO
of one delay cell would mend; that ECO was not run. The cluster's open items
are listed below, each with its figure and cause in `signoff/pending`.

* 725 cluster ports meet logic with no buffer: the 724 table ports reach
  the table access's pins across the notch floor, where no cell can stand,
  and every try at a row of port buffers between the table access and the
  notch floor moved the placement and broke setup by 290 to 870 ps
  (`runs/cluster_route.rst`); `hdr_in_tvalid` drives a gate of the
  dispatcher directly, for a cause not yet traced.
* The table access's own run fails on its 0.6 ps hold miss, so the
  cluster's check of its partitions' runs stays open.
* The table access's clock spread, 73.2 ps against the project's 60 ps, and
  its insertion delay, 309 ps against 300 ps, from the delayed gates of its
  request ports and the hold cells on its reply inputs.

Every other check of every level passes: timing at both corners in both
modes, clocks, routing, DRC and LVS, IR drop, power, equivalence with the
RTL, crossings, the testbench, gate-level runs, coverage and mutants. Flat
timing across the hierarchy passes too, with setup 15 ps worse than the
top's own run (`runs/signoff_runs.rst`).

The RTL is frozen at commit 865b987 (`runs/rtl_freeze.rst`). The last
changes before the freeze answered a second review of the plan
(`doc/design_review.rst`, cases C1 to C5): the resets are synchronized on
both edges so that every pin and gate is timed, bit 8 of `tuser` marks the
first beat of a header on both streams, clearing a run bit drains the
engine before it halts, and the cluster's sign-off waits for the partitions'
own power. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test.

The testbench's twelve runs pass on the RTL with the issue trace and every
output compared with the cycle-exact model in every cycle, and the
gate-level runs pass on the synthesized and final netlists at every level.
The mutant check passes. Of its survivors, engine 22 and table access 90
are now caught by the `isa` and `one_table` runs. The others change nothing
at the pins, and checks bound into the RTL (`make enable-checks`, outside
the sign-off command) catch each of them when it is planted by hand. All are
listed in `runs/mutants.rst`. The ECO revision (woken slots
first) has not been started.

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

`make signoff` builds every level to GDS and hand-off views, runs the whole
sign-off of each level, partitions first, and then the project's own checks
of the routed layouts (clock skew and insertion, utilization, channels and
SLVT share, the scan shift simulation and flat timing, each with its failing
case). `make handoff` builds the views alone and `make images` draws the
layout pictures.

The woken-first revision is patched into the routed engine by
`make eco-engine`, which writes the ECO engine's layout, final stage and
views to `build/flow/ppe_engine_eco`. `make eco-equiv` proves its netlist
equal to the patched RTL, and `make eco-equiv-bad` shows the same check
failing against the base RTL. `make eco-cluster` merges the cluster's GDS
around it, and `make scan-shift-eco` and `make flat-timing-eco` run the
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
