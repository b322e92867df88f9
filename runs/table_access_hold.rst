==================================
Table Access Hold and Clock Spread
==================================

.. sectnum::

Runs
====

The table access was built again from the layouts of commit cda890e, which
reproduced the whole sign-off run's hold miss of -0.6 ps at FF from
``eng_req_key[122]`` to ``g_engine[1].u_request.g_half[1].half_key[58]``, in
both modes, and the project's clock check's spread of 73.2 ps and insertion
of 308.8 ps at SS. The layout after the fix of the input hold and the final
layout were judged by sign-off's slack and electrical checks (``signoff run
--only``), the final one also by its clocks, routing and placement checks,
and by ``scripts/check_clock.py`` and ``scripts/check_routed.py``. The other
trials were judged by the flow's reports and the clock check alone.

Input hold
==========

Cause
-----

The failing path was timed in the flow's own timer in several ways and set
beside sign-off's report of it. The input's driving cell (BUFx4_ASAP7_75t_R),
its minimum input delay of 0, the derates and the library hold time of
about 2.5 ps were the same in every reading. What differed was the register that
the input delay counts from. The constraints take the register nearest the
mean clock arrival as the reference, and pick it when they are read. The
final stage read them before its parasitics, so the pick was made on
unloaded wires, and the register it took,
``g_lane[3].u_data_lane.data_slot[0]``, came 7 ps after the mean at FF once
the extracted wires were read. Every input's hold then read 7 ps better
than sign-off's, which picks the reference after reading its parasitics.
The routed repair had the same fault, since it also read the constraints
before any wire was timed.

The table gives the path's hold at FF on the same layout.

.. table:: Readings of the failing path at FF

   =========================================== ====================================== ======== =======
   Reading                                     Reference register                     Arrival  Slack
   =========================================== ====================================== ======== =======
   sign-off                                    ``g_table[2].u_issue.above[27]``       113.4 ps -0.6 ps
   flow report, constraints before parasitics  ``g_lane[3].u_data_lane.data_slot[0]`` 120.3 ps +7.6 ps
   flow, constraints after its own parasitics  ``g_table[2].u_issue.request_key[9]``  112.1 ps -0.5 ps
   the same, parasitics read for each corner   ``g_table[2].u_issue.request_key[9]``  112.1 ps -0.5 ps
   the same, FF alone                          ``g_table[0].u_issue.request_key[35]`` 113.2 ps +0.5 ps
   flow timer, sign-off's parasitics, FF alone ``g_table[2].u_issue.pending[27]``     113.5 ps -0.5 ps
   =========================================== ====================================== ======== =======

The flow's worst hold at FF in its report was +4.1 ps. Reading the SPEF for
each corner changed nothing, because the flow's timer already reads one file
for every corner. The two extractions differ by about 1 ps on this path
(166.0 ps against 166.7 ps of clock at the capturing register), and with
both corners loaded the reference is picked against both, which moved it by
up to 1 ps more.

Fix
---

The routed repair now extracts the wires and reads the constraints again
before its rounds, and the final stage reads them again after its SPEF.
On the same placement and tree the routed wires then read -9.8 ps of hold
before repair, and repair left +4.6 ps in the flow's report. Sign-off read
+3.1 ps at FF and +7.0 ps of setup at SS. The repair kept only 3.5 ps at
some request inputs, where more hold would have cost setup, because the
registers behind the delayed request gates take the clock late.

Clock spread
============

Cause
-----

All eight request gates got a delay buffer, seven at the tree and the
eighth, ``g_engine[1].u_request.g_half[1]``, on the second look after
repair. Each buffer put the gate's 71 registers about 25 ps after the rest
of the tree at SS, and the eighth gate's clock net, 96 um long against 36
to 54 um at the other gates, put its registers another 15 ps later. The
earliest registers, in the issue and reply units of tables 0 and 3, stood
at 213 ps, and the latest, the eighth gate's, at 286 ps (309 ps late
edge).

At the tree, before any delay, the request gates' enables kept -5.7 to
+21.1 ps at SS, and with the buffers +17 to +39 ps. From the tree to the
routed layout they lost 1 to 12 ps.

Choice of gates
---------------

Each run went from the clock tree stage to the final stage, with the
reference fix above in place.

.. table:: Choice of delayed gates, final stage at SS

   ================================== ======== =========== ============ ============ ============
   Run                                Delayed  Spread      Insertion    Setup, flow  Hold, flow
   ================================== ======== =========== ============ ============ ============
   under 30 ps, again after repair    8, 0     72.4 ps     306.5 ps     +3.8 ps      +4.6 ps
   under 15 ps, again after repair    7, 1     67.1 ps     299.6 ps     +2.2 ps      +2.6 ps
   under 15 ps, after repair misses   7, 0     55.7 ps     289.1 ps     +4.9 ps      +6.3 ps
   ================================== ======== =========== ============ ============ ============

The delayed count gives the gates delayed at the tree and after repair.
The second run also tried a tree skew limit of 15 ps in place of 25, which
gave the same tree, since the tree builder's own skew was 16.3 ps under
either limit.

The table access now delays a gate whose enable keeps under 15 ps at the
tree, and after repair only a gate that misses. The eighth gate's enable
keeps +4.9 ps at the routed layout in the flow's report, and sign-off's
worst setup of +8.6 ps bounds it there. The engine and the cluster keep
their margin for both looks.

Results
=======

The before column gives the whole run of the layouts of commit ce4256c,
which the rebuild from cda890e reproduced, and the flow's figures of that
rebuild. The after column gives the final layout of this record, built at
commit 51b63d3 and again, to the same files, at 1658d4d, with sign-off's
figures from its run of slack, electrical, clocks, routing and placement.
Delay cells are the HB1xp67 and HB2xp67 cells of the final netlist.

.. table:: Table access before and after

   ================================= ================ ================
   Figure                            Before           After
   ================================= ================ ================
   setup slack, func, SS             +7.4 ps          +8.6 ps
   hold slack, func, SS              +7.1 ps          +14.6 ps
   hold slack, func and shift, FF    -0.6 ps          +6.4 ps
   clock latency (sign-off)          233 ps           231 ps
   clock skew (sign-off)             73 ps            56 ps
   port skew (sign-off)              53 ps            37.6 ps
   spread at SS (own check)          73.2 ps          55.7 ps
   insertion at SS (own check)       308.8 ps         289.1 ps
   spread at FF (own check)          46.0 ps          34.5 ps
   hold at FF (flow's report)        +4.1 ps          +6.3 ps
   cell area (flow)                  2,577 um2        2,587 um2
   delay cells                       3,632            3,900
   utilization (own check)           61.7%            61.9%
   cell area (sign-off)              2,545 um2        2,555 um2
   ================================= ================ ================

Other levels
============

Every level runs the changed stage scripts, so every level's stages from
the clock tree on are built again. The engine was built again from its tree
with them. Its tree stage gave the same database as before, since its
second look keeps its first margin. On extracted wires with the reference
picked on them, its routed layout read +11.4 ps of setup and +9.3 ps of
hold at FF, where the old reading gave +6.2 ps and +10.1 ps. Both lie
above the repair's margins, so the repair changed nothing and the final DEF
is the same file. Sign-off's slack run of it reads +15.2 ps and +8.6 ps, as
the whole run did. The cluster's routed repair will read its budgets from a
register picked on extracted wires too, and may repair more or less than
before.

Not checked
===========

The cluster was not built with the new table access or the new stage
scripts, so flat timing, the top's hold on the reply pins and the
cluster's balance of partition clocks are not checked against this layout.
No whole sign-off run was made, and ``make check-routed`` was not run as a
whole: its two scripts were run on the table access's final stage alone.
No ECO stage was needed, since the routed repair closed hold, and none was
written. The final layout passes the clock check by 4.3 ps of spread and
10.9 ps of insertion, and the undelayed gate's enable by a few
picoseconds, so a change of placement can take either back over.
