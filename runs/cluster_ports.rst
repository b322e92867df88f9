=============
Cluster Ports
=============

.. sectnum::

Run
===

Sign-off's electrical check of the routed cluster found 725 ports that meet
logic with no buffer: the 724 table ports, which run straight to the table
access's pins across the notch floor, and ``hdr_in_tvalid``. The earlier
tries at a row of table port buffers (``cluster_route.rst``) had each moved
the global placement, after which setup repair stalled on two port paths,
``u_table_access/scan_in`` and ``trace_pc[16]``. The runs below first took
those two paths apart, then traced the lost buffer, then tried the strip
again with the placement fixed by script. Every run went from the
floorplan with the partitions' final views, four threads each, and was
judged at the global route after the clock tree.

Scan and trace paths
====================

The scan inputs and the trace outputs stand on the north edge of the west
half, as the plan puts them. The upper engines are flush with that edge, so
no cell of the top can stand near those pins, and each of their wires
crosses one or both engines on M7 with no buffer on the way.

``scan_in[4]`` starts chain 4 at the table access's ``scan_in`` pin, about
250 um of wire away. The functional mode held ``scan_en`` low, yet timed the
path through each scan flip-flop's SI pin against the full 555 ps budget,
since the timer does not follow the scan enable into the flip-flop. In
that mode no register takes its scan input, which sign-off's equivalence
check proves with ``scan_en`` at 0 against the RTL, which has no scan path.
The functional constraints now give the scan inputs no setup check, with
that reason beside the exception. The shift mode still times every chain,
and the hold check stays in both modes.

``trace_pc[16]`` leaves ``u_trace_register``, which global placement put
anywhere between the engines' trace pins in the band and the north edge.
In the routed layout before this change, ``trace_pc[15]`` kept 5.7 ps,
through nine buffers and 388 ps of wire, from a register in the band whose
clock came 74 ps after the mean. The trace register and the inverters on
its outputs now stand in a fence of six rows in the channel between the
engine rows, under the trace pins, so that each output crosses the upper
engine alone. The paths from the engines to the register take a whole
cycle less the engines' own 255 ps. At global placement the trace outputs
then kept 81 ps, where the same run without the fence missed by 113 ps.

Lost port buffer
================

The synthesized netlist has no port buffers at the cluster. The timing-driven
global placement added one to every port that it found on a late path, and
the repairs of later stages the rest, except where a port has a single load.
``hdr_in_tvalid`` drives one AND gate of the dispatcher. Global placement gave
it ``rebuffer1360``, and the setup repair of detailed placement took that
buffer out again, since removing buffers is one of its moves, and nothing
put one back. The stitching stage now gives every switching port that has
none a buffer beside the cells of its net, and holds the wire between port
and buffer, so that no repair can take the buffer out. The first version
took the supply ports for switching ports and buffered ``VDD`` and ``VSS``,
which the router refused, and now skips every net that is not a signal.

The reset gate
==============

With the trace fence and the port buffers in place and no strip, the global
route after the tree missed by 249.5 ps on the path from the core
synchronizer's last flip-flop to ``tbl_rsp_ready[0]`` through the table
access's ``rst_n_sync`` pin. The flip-flop was fixed under that pin, but the
inverter and the test bypass (``OA222x2``) between them were not, and
repair strung six buffers to them. They now follow the flip-flop in the
same row.

Strip of table port buffers
===========================

Each table port got its buffer in a strip of rows between the table access
and the notch floor, placed by script in the free site nearest its port,
fixed, and with both of its wires held. Reply inputs took ``HB1xp67`` for
hold, the rest ``BUFx2``. The table access stood that many rows lower, and
hard blockages closed the strip's free sites to every other cell. The 724
buffers stood on average 0.18 um and at most 1.0 um from their ports.

.. table:: Global route after the clock tree

   ================================= ============= =========== ========== ============ ==========
   Run                               First routes  Long wires  Buffers    Overflow     Setup
                                     over, edges   repaired    inserted   after, edges at SS
   ================================= ============= =========== ========== ============ ==========
   before (commit cda890e)           12,108        2,769       7,227      0            +11.0 ps
   scan exception alone              14,344        3,710       not kept   0            -31.8 ps
   strip, 8 rows, alone              not kept      5,003       not kept   2            -429.8 ps
   strip, 8 rows, fence, buffers     21,555        4,197       10,853     6            -1,086.5 ps
   strip, 9 rows, fence, buffers     17,872        4,170       11,440     7            -624.1 ps
   strip, 8 rows, spread guides      40,467        5,458       17,298     287          -2,696.8 ps
   no strip, fence, buffers          11,796        3,056       7,322      0            -249.5 ps
   ================================= ============= =========== ========== ============ ==========

The first three columns come from the repair of slew and load that follows
the route. With the strip, the first route overflowed half as many gcell
edges again, all in the band under the lower engines and the table access,
and the repair answered the detours with up to 17,000 buffers. The clock
nets' routes grew with them, so that one top register's clock came 711 ps
after the edge, against 360 ps at an engine's pin. The nine-row strip put
the table access's south edge on a boundary of the router's cells, which
left the whole row of cells under it free, and did not help. The spread
guides of the detailed route, given to this route as well, made it far
worse.

The cause is not found. The strip moves the table access 2.16 um down and
adds 724 fixed cells and 724 nets in a part of the die that carries no other
wire, and every run with it crowded the band under the partitions. The
strip is out of the flow again. Its scripts are kept in commit 2fd7dd8.

Not checked
===========

Each setting ran once. The scan exception alone moved the route after the
tree from +11.0 to -31.8 ps, so a single run tells a change of about 50 ps
from chance. The table ports stay unbuffered, and the item stays in the
pending list with these tries.
