==========
Layout ECO
==========

.. sectnum::

Patch
=====

The woken-first pick was patched into the routed base engine
(``build/flow/ppe_engine/final``) by ``flow/eco_engine.tcl``, and the patched
engine then ran the usual final stage and views (``make eco-engine``). No
tool computed the patch. ``scripts/select_nets.py`` simulates the base
netlist on 4,096 random states of its registers and finds the nets whose
values equal each slot's ready term, the wake decode's halves and the slot
state. Every slot has one ready net that no other ready net drives. Ten of
them carry ready inverted. ``woken`` itself had been merged away by
synthesis and was rebuilt from the lanes' decoded halves, seven of which
had to be decoded again.

The loads of each ready net, which are the search's, moved to a new
candidate net of the same polarity. The priority tree does not read the
ready nets, whose arrival is late in the cycle, and uses occupied and not
in flight in their place, which gives the same function. The cells added
are listed below by function.

.. table:: Cells added by the ECO

   ================================== ===== =====================================
   Function                           Count Cells
   ================================== ===== =====================================
   upper slot halves decoded again    7     NOR2x2
   woken and its complement           58    AOI22x1, NAND2x1, AND2x2
   occupied and not in flight, woken  32    OR2x2, AOI21x1
   any woken ready slot, pick         10    NOR3x1, NOR2x1, NAND3x1, OAI21x1, OA21x2
   candidates                         16    OA21x2, AO21x2
   ``priority_last`` and its input    2     NOR2x1, SDFHx1
   total                              125
   ================================== ===== =====================================

The new cells are LVT and joined the select group. The legalizer keeps
other cells out of the select box and kept the spare box west of it fully
empty, so on a first try it put the cells 20 um away on either side. In
the group they stand in the select box's free sites, between x = 55.9 and
61.7 um and y = 2.2 and 14.3 um. Only they were legalized, with every base
cell locked, and no base cell moved. The fillers under them went, and
filler placement closed the gaps after routing.

``priority_last`` is a scan twin on ``clknet_leaf_23_clk``, the leaf of its
nearest select register, with that register's scan enable. It stands in
the chain ahead of ``u_issue_select.inflight[4]``, whose scan input came
straight from its predecessor, so the chain has 2,170 flip-flops
(``build/flow/ppe_engine_eco/droute/chain.txt``). The nets whose pins
changed lost their wires, and the incremental global route and detailed
route wired them again.

Select loop
===========

The patch puts the priority pick between the wake register and the search,
in a loop that had 124.6 ps in hand. The tries that led to the patch above
are given in the table below, each as the worst slack from the wake
register and slot state to the fetch address register, ``last`` and
``inflight``, at SS.

.. table:: Select loop slack of the tries

   ====================================================== ============== ============
   Try                                                    Slack at SS    Timed on
   ====================================================== ============== ============
   RVT cells left outside the select box, tree on ready   -890.6 ps      global route
   RVT cells in the select group, tree on ready           -285.7 ps      global route
   RVT, tree on occupied and not in flight                -251.4 ps      extraction
   LVT cells, the pick in both polarities                 -73.4 ps       extraction
   each slot's term in one AOI21, one level less          -90.0 ps       extraction
   the same with LVT twins on paths under 15 ps           +18.4 ps       extraction
   ====================================================== ============== ============

The fifth try is one level shorter but read worse than the fourth, since
its worst path ran through a base gate of the wake decode (``_06867_``),
which the ECO gave four more loads, and took 98 ps there. The last step
came from the threshold voltage. RVT gates on paths under 15 ps of slack
took their LVT twins, of the same layout, after detailed routing. Section
3 gives the rule and its results.

The table below compares each endpoint group's worst path before and after
the ECO, on each final stage's extracted parasitics at SS.

.. table:: Select loop slack by endpoint

   ============== ============ ============ ======================================
   Endpoints      Base         ECO          Worst endpoint after the ECO
   ============== ============ ============ ======================================
   ``fetch_slot`` +124.6 ps    +29.0 ps     ``fetch_slot[3]``
   ``fetch_pc``   +136.3 ps    +18.4 ps     ``fetch_pc[6]``
   ``last``       +141.9 ps    +83.5 ps     ``last[9]``
   ``inflight``   +207.8 ps    +79.1 ps     ``inflight[6]``
   ============== ============ ============ ======================================

These are the figures of the run at commit fb9d5dc. The run at 7eb43eb,
with the swaps confined to the ECO's paths, reads +29.1, +18.4, +83.4 and
+79.0 ps on the same endpoints.

The worst path after the ECO, from ``report_checks`` on the final stage's
parasitics, runs through the new cells as follows::

   Fanout  Delay   Time   Description
        9  155.9  367.2 ^ u_issue_select.wake_slot_q[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        9   81.6  448.9 v _06840_/Y (INVx1_ASAP7_75t_L)
        4   49.7  498.5 ^ u_issue_select.eco_wake_upper_1_1/Y (NOR2x2_ASAP7_75t_L)
        3   47.5  546.0 v u_issue_select.eco_woken_none_01_5/Y (AOI22x1_ASAP7_75t_L)
        1   37.1  583.1 ^ u_issue_select.eco_counts_5/Y (AOI21x1_ASAP7_75t_L)
        1   33.9  617.0 v u_issue_select.eco_priority_none_1/Y (NOR3x1_ASAP7_75t_L)
        2   43.4  660.4 ^ u_issue_select.eco_priority_any_0/Y (NAND3x1_ASAP7_75t_L)
       10   62.1  722.6 ^ u_issue_select.eco_priority_pick/Y (OA21x2_ASAP7_75t_L)
       12   60.2  782.8 ^ u_issue_select.eco_candidate_0_0/Y (AO21x2_ASAP7_75t_L)
      ...
                18.4   slack (MET)

The wake register keeps its RVT flip-flops, and the path leaves the one
above 156 ps after its clock edge.

Threshold swaps
===============

A swap gives an RVT gate its LVT twin, whose layout is the same, so no
cell moves and no wire changes. The swaps run after detailed routing, on
extracted parasitics, in up to 12 rounds. In each round every RVT gate on a
path under 15 ps of setup slack at SS takes its twin. Registers and clock
gates keep their cells. A twin is taken back where hold at its output keeps
less than 12 ps, since sign-off reads hold at the inputs up to 5 ps worse
than the flow's 6 ps margin. A first run that let hold go to 6 ps read
+3.7 ps of hold at FF in sign-off.

Up to commit fb9d5dc every path of the engine under the margin counted, and
132 of the 281 twins went to the engine's input port paths, which the ECO
does not change: 127 hold cells (HB1xp67, HB2xp67) and five buffers on the
``data_word`` (51), ``prog_data`` (49) and ``load_data`` (32) inputs. Those
paths belong to the signed-off base, so the late change would have needed
a new review of them. Since commit 7eb43eb a path counts only if it passes
through the output of a cell that the ECO added. That covers the loop from
the wake register and slot state through the pick and the candidate gates
to ``fetch_pc``, ``fetch_slot``, ``last`` and ``inflight``, the ready nets
whose loads moved to the candidate gates, and the paths into and out of
``priority_last``.

``make eco-swaps`` checks the result on the routed ECO netlist with
``scripts/check_eco_swaps.py``. The script collects every gate on a path
through an added cell, from the cell's fan-in and fan-out up to registers,
ports and macros, and fails on a swapped cell outside that set. At 7eb43eb
it passed with all 129 twins inside. It failed on the listing of the
fb9d5dc run with 132 cells outside, all of them fed from input ports, and
``make eco-swaps-bad``, which adds a swap of ``input593`` (the port buffer
of ``prog_data[0]``) to the listing, failed as it must.

The two runs are compared in the table below with the base engine. All
three were built in one build folder from the same base layout. The flow's
figures come from each final stage, and the sign-off figures from
``signoff run signoff/ppe_engine_eco.toml --only slack,electrical``
(``build/signoff/swap_before.slack`` and ``build/signoff/swap.slack``) and,
for the base, from its whole run. Flat timing ran as ``make
flat-timing-eco`` runs it, in the functional mode.

.. table:: Threshold swaps before and after confining them

   ====================================== ============ ============ ============
   Figure                                 Base         fb9d5dc      7eb43eb
   ====================================== ============ ============ ============
   LVT twins                                           281          129
   on paths through the ECO's cells                    149          129
   elsewhere, on input port paths                      132          0
   twins taken back for hold                           not counted  0
   select loop slack at SS, flow          +124.6 ps    +18.4 ps     +18.4 ps
   worst setup slack at SS, flow          +11.4 ps     +12.7 ps     +5.1 ps
   worst hold slack at FF, flow           +9.3 ps      +7.8 ps      +9.0 ps
   setup slack at SS, sign-off            +15.2 ps     +15.2 ps     +12.0 ps
   hold slack at FF, sign-off             +8.6 ps      +6.1 ps      +7.7 ps
   electrical, sign-off                   passed       passed       passed
   flat setup slack at SS                 +12.1 ps     +18.4 ps     +18.4 ps
   flat hold slack at FF                  +10.1 ps     +10.1 ps     +10.1 ps
   ====================================== ============ ============ ============

The select loop reads +18.4 ps in both runs, on the same path through the
same cells, so confining the swaps cost it nothing. Of the 149 twins that
the fb9d5dc run put on the ECO's paths, 22 are base gates that the 7eb43eb
run leaves RVT, and two gates took twins only in the later run. The routing
of both runs is the same, and their DEFs differ only in the cells' masters.

No path outside the change needed a swap, but two of them lost slack to
the ECO's routing, which the fb9d5dc twins had hidden. The router rewired
570 base nets, 483 of them with no pin changed and 12 of them clock nets.
The wire from ``input593`` runs on M3 at x = 62.5 um, beside the select
box. It kept its shape, but the tracks next to it now carry rerouted wires,
so its load rose by 0.64 fF. ``prog_data[0]`` became the engine's worst
setup path at sign-off, +12.0 ps against +18.1 ps on the base
(``prog_data[11]`` follows at +13.7 ps)::

   base      1  2.9723  0.0719  0.0540  1.1212 ^ input593/Y (HB1xp67_ASAP7_75t_R)
   7eb43eb   1  3.6083  0.0863  0.0602  1.1275 ^ input593/Y (HB1xp67_ASAP7_75t_R)
   7eb43eb                                0.0120   slack (MET)

The worst hold path at FF is ``wake_valid[1]`` to its register, at +7.7 ps
against +9.1 ps on the base. Its capture clock comes 1.5 ps later, since the
rewired leaf ``clkbuf_leaf_16_clk`` drives 15.52 fF in place of 14.88 fF.
At fb9d5dc the worst hold path had been ``prog_data[45]`` at +6.1 ps,
through three twins (``input632``, ``hold2643``, ``hold2887``).

Flat setup at SS is the select loop of the four engines in both ECO runs.
The base's worst flat path, from the dispatcher to ``scan_out[3]``, does not
depend on the swaps. Its output budget is taken at the register nearest the
mean clock arrival, which is ``u_engine0/u_memory_stage.wb_value[24]`` with
the base engine and a register of the output assembler with the ECO
engine. The second shares more of the launch clock's path, and the path
reads +21.5 ps with 20.1 ps of reconvergence credit in place of 10.7 ps.

Results
=======

The ECO engine's figures are set beside the base's in the table below. The
middle column is the run with 281 twins. Its sign-off figures come from
``signoff run signoff/ppe_engine_eco.toml --only slack,electrical,logic``
(``build/signoff/eco.slack``) and ``--only frozen,bench,placement,goals``
(``build/signoff/eco.goals``), the base's from its whole run in
``runs/signoff.csv``. The base's reply to issue comes from ``signoff run
signoff/ppe_engine.toml --only bench`` on the same bench. The last column
is the run at commit 7eb43eb with the swaps confined (section 3), where
only the figures shown were measured. Its flow figures come from the newer
final stage, which reads +11.4 ps and +9.3 ps on the base. The flow's
figures come from each final stage.

.. table:: Base and ECO engine

   ===================================== ============== ============== ==============
   Figure                                Base           ECO, 281 twins ECO, 7eb43eb
   ===================================== ============== ============== ==============
   setup slack at SS, sign-off           +15.2 ps       +15.2 ps       +12.0 ps
   hold slack at FF, sign-off            +8.6 ps        +6.1 ps        +7.7 ps
   worst setup slack, flow               +6.2 ps        +5.2 ps        +5.1 ps
   worst hold slack, flow                +10.1 ps       +10.1 ps       +9.0 ps
   select loop slack at SS, flow         +124.6 ps      +18.4 ps       +18.4 ps
   cells added                                          125            125
   cells moved                                          0              0
   cells resized (LVT twins)                            281            129
   nets rerouted                                        685            the same
   cell area                             1,427.0 um2    1,441.7 um2    1,441.7 um2
   utilization, routed                   61.8%          62.4%          62.4%
   clock skew at SS (own check)          43.9 ps        47.3 ps        not run
   latest clock arrival at SS            240.1 ps       244.1 ps       not run
   scan chain                            2,169          2,170          2,170
   router violations                     4              4              4
   cycles per header                     5.59           5.62           not run
   reply to fetch address, cycles        4              4              not run
   reply to issue, cycles                6.64           4.13           not run
   power, workload run                   38.12 mW       38.15 mW       not run
   static IR drop                        0.41%          0.41%          not run
   ===================================== ============== ============== ==============

The four router violations are the base's, on M1 to M4 between the abutted
register file and header bank, where the pins are hemmed in by the macros'
obstructions.

Sign-off passed size, structure, frozen, equiv, rtl, crossings, electrical
and slack on the ECO engine, and bench with its 13 items. The frozen check
against the routed base found the ports, pins, outline and placement
unchanged and the clock tree changed only by the listed flip-flop. The
equivalence check proved the ECO's final netlist equal to a reference from
the patched RTL (``make eco-equiv``, exit 0), and the same netlist against
the base RTL ended with a difference at ``trace_pc[0]``
(``make eco-equiv-bad``, exit 1), as it must. Placement and the five goals
passed, the outline's among them.

A third run, ``--only routing,antenna,clocks,parasitics,drc,lvs``
(``build/signoff/eco.layout``), passed routing, clocks, parasitics, LVS and
DRC. The DRC deck ran on 36 of the die's 56 windows, and antennas are not
applicable, since the kit has no antenna rules. The gate-level runs
(``--only gatesim``, ``build/signoff/eco.gatesim``) passed all 20 items,
the bench on the synthesized and the final ECO netlists from random starts
and from all ones. A fourth run, ``--only
grid,power,ir,macros,corners,sdc,constrained,exceptions``
(``build/signoff/eco.power``), passed all eight. The workload's power
rose by 0.03 mW to 38.15 mW, of which the macros take 35.5 mW. Lock and
design pass for both ECO configurations (``build/signoff/eco.lock``,
``build/signoff/cluster_eco.lock``).

The ECO ran again after main moved to commit 0371527, whose final stage
picks the port budgets' reference register on extracted wires, in a build
of its own (``make BUILD=build/main/flow eco-engine eco-equiv``). The base
engine's DEF and the ECO engine's DEF and GDS came out byte for byte as
above, with the same 125 cells, 281 twins and +18.4 ps on the select loop,
and the equivalence check passed again. That final stage reads worst setup
+12.7 ps and hold +7.8 ps for the ECO engine, against +11.4 ps and +9.3 ps
for the base.

At 7eb43eb, ``--only slack,electrical`` (``build/signoff/swap.slack``)
passed all 36 slack items and 13 electrical items, and ``--only
frozen,equiv`` (``build/signoff/swap.frozen``) passed both checks, with the
clock tree changed only by the listed flip-flop.

Cluster
=======

The cluster keeps its routed top, since the ECO engine keeps its outline
and pins. The base cluster came from the build of main at commit 12d62a9:
its stages ran again from synthesis in this worktree, and the detailed
route and final stage were found up to date, since the stages before them
gave the same databases. At 0371527, whose cluster flow and constraints
changed, the make targets below ran again in their own build, and the
sign-off runs did not.

Final stage of the ECO cluster
------------------------------

The ECO cluster has a final stage of its own, ``flow/eco_cluster.tcl``
(``make eco-cluster``, 28 s). It reads the technology and standard-cell
LEFs, the table access's abstract and the ECO engine's abstract
(``build/flow/ppe_engine_eco/views_slow/ppe_engine.lef``), then the base
top's routed DEF, and writes the ECO cluster's own database and DEF in
``build/flow/ppe_cluster_eco/final``. The base database is not read,
because it was built with the base engine's abstract. The GDS is merged
around the ECO engine as before. Sign-off is given the DEF
(``files.def``), not the database, because the OpenROAD that sign-off runs
refuses the router's database with "incompatible database schema revision
0.139 > 0.129".

The new DEF is the base's byte for byte (SHA-256 ``cbc93bc5...`` for
both). A DEF names each engine's master, ``ppe_engine``, and not its
abstract, and the ECO engine's abstract equals the base's byte for byte
too, since the ECO keeps the engine's outline, pins and obstructions. The
merged GDS holds the same 201 structures and 2,134,262 elements as the
GDS of the previous stage, which read the base database, in another order.

The rule's byte comparison gave way to ``scripts/compare_def.py``, which
compares the two DEFs statement by statement in every section outside the
header (version, divider and bus characters) and names the first changed
statements. It fails when a file cannot be read or lacks the outline,
components, pins, nets or special nets. The stage's report
(``build/flow/ppe_cluster_eco/final/frozen.txt``, commit 3795d4c, from an
empty ECO cluster folder with the base cluster and ECO engine built) reads
as follows::

   pass  components: 360154 equal
   pass  diearea: 1 equal
   pass  nets: 47443 equal
   pass  pins: 1422 equal
   pass  specialnets: 2 equal
   ...
   13 passed, 0 failed

``make eco-cluster-bad`` moves ``u_engine1`` by 48 nm in a copy of the new
DEF (``tests/cases/eco_cluster_bad.sed``) and passes only when the
comparison fails on it, which it did::

   FAIL  components/u_engine1: was '+ FIXED ( 71712 127440 ) N', is '+ FIXED ( 71760 127440 ) N'

Sign-off's frozen check compares the start and the final layout as files
before it reads either, and stops when they are equal. It stopped again on
the new DEF (``signoff run signoff/ppe_cluster_eco.toml --only
frozen,goals``, ``build/signoff/ecoc.frozen``)::

   OPEN  frozen       0 of 1 items passed, 13 s
           error run: frozen.start is the final layout itself
   ERROR goals        0 of 5 items passed, 0 s
           error eco_cells_added_moved: this run measured no figure cells_added; it has none

The other four goals failed in that run only because it measured no bench
or placement figure. With bench and placement added (``--only
frozen,bench,placement,goals``, ``build/signoff/ecoc.goals``), the bench
passed its 16 items, placement its 4, and four goals passed at 5.62 cycles
per header, 4 cycles from reply to fetch address, 4.13 cycles from reply
to issue and a die area of 54,813 um2. The goal on cells added and moved
still had no figure. Both ``tool:`` rows in ``signoff/pending`` stay, with
the messages above and the section comparison as the stand-in. The stage
before and after the change is compared in the table below.

.. table:: ECO cluster stage before and after

   =============================== ============================= ==================================
   Item                            Before (dacbda8)              After (3795d4c)
   =============================== ============================= ==================================
   input of the top                base database                 base DEF, ECO engine's abstract
   written                         DEF, GDS                      database, DEF, GDS
   DEF against the base            equal byte for byte           equal byte for byte
   own check                       ``cmp`` of the two DEFs       13 sections compared, 0 differ
   failing case                    run by hand                   ``make eco-cluster-bad``
   sign-off frozen check           stops, equal files            stops, equal files
   goal on cells added and moved   no figure                     no figure
   =============================== ============================= ==================================

Earlier, the cluster's own slack run (``build/signoff/ppe_cluster_eco.slack``,
``--only slack,frozen``) passed slack on the ECO engine's views, with the
frozen check open.

The scan shift and flat timing ran with the ECO engine at all four places.
The results are given in the table below, with the base's from
``runs/README.rst``.

.. table:: Cluster with the ECO engines

   ====================================== ============== ==============
   Figure                                 Base           ECO
   ====================================== ============== ==============
   top's setup slack at SS, sign-off      +22.4 ps       +24.7 ps
   top's hold slack at FF, sign-off       +3.2 ps        +3.2 ps
   flat setup slack at SS, functional     +7.1 ps        +8.4 ps
   flat hold slack at FF, functional      +1.5 ps        +1.7 ps
   chains 0 to 3 (through the engines)    2,697          2,698
   scan shift, chains passed              8 of 8         8 of 8
   ====================================== ============== ==============

``make scan-shift-eco`` takes each engine chain's length from the ECO
engine's chain record, one more than the base's. ``make scan-shift-eco-bad``
runs the same netlists with the base lengths and fails on exactly chains 0
to 3, with 120 to 135 of 256 bits wrong on each. ``make flat-timing-eco``
passed all five of its items against the ECO cluster's slack run.

At 0371527 (``make BUILD=build/main/flow eco-cluster scan-shift-eco
scan-shift-eco-bad flat-timing-eco``, 13 minutes with the table access and
the cluster built again) the top's DEF again equalled the base's, the
shift passed on all eight chains, its bad case failed on chains 0 to 3,
and flat timing read +7.6 ps of setup at SS and +7.1 ps of hold at FF in
the functional mode. Its top columns there still came from the slack run
on the 12d62a9 cluster.

Frozen check from the base netlist
==================================

The frozen check now starts from the base top's final netlist
(``build/flow/ppe_cluster/final/ppe_cluster.v``) and keeps the four kinds
that a netlist can judge: ports, netlist, clock tree and logic. The top's
places, pins and outline stay with ``scripts/compare_def.py`` in ``make
eco-cluster``. The goal on the top's cells is now the sum of cells added,
removed and resized, at most 0, since the top keeps the base netlist. The
engine's own run keeps the goal on cells added and moved.

Run on the clean run's layouts of commit 6a31791 (``signoff run
signoff/ppe_cluster_eco.toml --only frozen,goals``, 85 s), the check ran
and passed::

   PASS  frozen       4 of 4 items passed, 82 s
   figures: eco_top_cells_changed=0

The goals of that run that need the bench or the placement had no figure,
since those checks were left out. Both ``tool:`` rows are taken out of
``signoff/pending``.

Not run
=======

Neither ECO configuration has had a whole sign-off run. Of the engine's
checks, coverage, mutants, rebuilt, levels, faults and record were not run,
and DRC covered 36 of 56 windows. Of the cluster's, only lock, design,
slack, bench, placement, goals and the open frozen check ran. Its levels
check needs a whole passing run of the ECO engine. Its electrical check
would meet the 725 unbuffered ports that ``signoff/pending`` lists for the
base cluster, under a key that does not cover the ECO configuration.

With the ECO cluster's final stage (commit 3795d4c), only ``make
eco-cluster``, ``make eco-cluster-bad`` and the two sign-off runs above
ran. ``make signoff`` and ``make handoff`` did not. The ECO revision's
hand-off still copies the top's DEF from the base's final stage, which
equals the new one byte for byte.

At commit 7eb43eb only the engine's slack, electrical, frozen and equiv
checks ran, with ``make eco-swaps`` and ``make eco-swaps-bad``. The engine's
other checks, the equivalence with the patched RTL, the own clock checks,
power and IR drop were not run again, nor was the ECO cluster (``make
eco-cluster``, its scan shift and its sign-off). ``make flat-timing-eco``
was not run, since it compares against the ECO cluster's whole sign-off
report (``build/signoff/ppe_cluster_eco.full/report.json``), which this
build folder does not hold. Flat timing ran instead with the rule's own
commands, each mode and corner in a session of its own
(``scripts/flat_timing.tcl`` with ``ENGINE_FINAL`` set to the ECO engine),
for the base, the fb9d5dc engine and the 7eb43eb engine, and its figures
were read from the result files. The shift mode read +57.0 ps of setup at
SS and +10.1 ps of hold at FF in all three.
