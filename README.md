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

![Cluster floorplan](doc/images/ppe_cluster.png)

The L-shaped cluster, 286.74 by 191.16 um with its northeast quarter notched
out for the lookup engines: four engines in the west half, the table access
against the notch floor and the top logic along the south edge.

## Targets and results

The table sets the specification's targets against the measured results.
Testbench figures come from commit 1aec28f. Layout figures come from the
whole sign-off runs of every level recorded in `runs/signoff_runs.rst`
(engine and table access from commit 204891c, cluster from commit c964365)
and from the project's own checks in `runs/README.rst`. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with scan flip-flops, clock gates, 5% on-chip
variation and 33 ps of setup uncertainty, on extracted parasitics. SRAM
figures rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Throughput, cycles per header | at most 6.0 | 5.59 (testbench `workload` run on the RTL) | yes |
| Reply to fetch address | at most 5 cycles | 4 (testbench `reply_wake` run on the RTL) | yes |
| Core clock 900 MHz, setup at SS | WNS at least 0 | engine -9.5 ps, table access -33.9 ps, cluster -35.8 ps | no |
| Hold at SS and FF | at least 0 | engine +4.6 ps, table access +7.9 ps, cluster -6.4 ps | no |
| Engine utilization | 52% | 52.3% placed, 62.0% routed | placed only |
| Table-access utilization | 54% | 54.0% placed, 61.9% routed | placed only |
| Channels between partitions | at most 12 um | 0, 11.88 and 1.15 um | yes |
| Cluster outline | 3:2 L, northeast quarter notched | 286.74 x 191.16 um, notch 143.37 x 95.58 um | yes |
| SLVT share | at most 32% of cells | 0% | yes |
| Static IR drop, each level's share | 1.5% per rail | engine and table access pass; cluster 5.0% (VDD), 4.6% (VSS) | no |
| Scan chains | 8 at the pins, at most 3,000 flip-flops | 8, longest about 2,700; shift simulation passes | yes |
| Cells, about 113,000 | engine 21,000, table access 19,000, top 10,000 | 5,872, 14,120 and about 17,400 (about 55,000) | reported, not padded |
| DRC and LVS | clean | table access clean; engine 1 DRC marker and 1 LVS short; cluster 237 DRC markers and 163 LVS shorts after a detailed route cut off at its time limit | no |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL at every level | no |

## Status

The design is not signed off. The specification, reference model, RTL and
testbench are complete: all ten testbench runs pass on the RTL with the issue
trace and every output compared with the cycle-exact model in every cycle,
coverage is 98% of lines and branches, and the mutant check passes with three
survivors that no test at the pins can see (`runs/mutants.rst`). The
gate-level runs pass at every level on the synthesized and final netlists,
from three random starts and from all ones (commit 253f2f7). Every level
has been placed, routed, extracted and taken through a whole sign-off run.
The open items, each with its figure and cause, are listed in
`signoff/pending`. The main ones are below.

* Setup misses of 10 to 36 ps at SS on partition port paths and on the data
  lane from the table access to the far upper engine.
* Routing at the pin edges of the engine's register files, whose supply bars
  lie 12 nm from the pins, and the cluster's detailed route, which stopped at
  its time limit in the band below the partitions.
* Static IR drop of the cluster grid at the table access, fed only at the M7
  pin shapes.

RTL freeze has not been declared. The ECO revision has not been started.

## Building and testing

The required tools are the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named with their versions in `tools/README.rst`, which also
says which tool runs each step. The test command is

    make ci

It runs the RTL checks and the testbench of every level through `signoff`,
the partition flows through placement, the cluster through global route, the
equivalence check of each placed partition against its RTL, the early
sign-off of every level, the floorplan check and its failing case, the
flow-stop cases and the four-state reset check. `make mutants` runs the
mutant analysis and `make images` draws the layout pictures.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interfaces and registers (`interface.rst`), physical design (`physical.rst`), design review (`design_review.rst`), integration notes |
| `rtl/` | SystemVerilog of the three levels and the wrappers for SRAMs, clock gates and synchronizers |
| `model/` | cycle-exact reference model and its throughput bench |
| `tb/` | top-level testbench, behavioural SRAM models, four-state reset bench |
| `tests/` | test programs and their assembler, faulty inputs for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool command lines, synthesis scripts and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and records of the runs that decided something |
