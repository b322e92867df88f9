==========
RTL Freeze
==========

.. sectnum::

Freeze
======

The RTL is frozen at commit 865b987. The last changes before the freeze came
from the second review of the plan (``doc/design_review.rst``, cases C1 to C4)
and from a random-start run of the testbench:

* the reset synchronizers sample both reset pins on the clock, with no clear,
  so every pin gate, clock-gate enable and reset is driven from a register
  and timed (C2);
* bit 8 of ``tuser`` marks beat 0 on both header streams, and the dispatcher
  discards beats until it sees one (C1);
* the run bits gate dispatch only, an engine finishes the headers it holds,
  ``STATUS`` shows the halted engines and program writes reach only halted
  engines (C4);
* assertions on the header-load queue (C3), on dispatch to stopped engines,
  on program writes and on the first table beats after a reset;
* the assertion enable waits for five reset cycles in a row, since a random
  start of the reset pipeline looked like a short reset.

From here on an RTL change needs a reason from a report, a review finding or
a failing test.

Sizes at freeze
===============

Each partition's outline follows from its measured cell area. The area below
is that of the synthesized netlist with every flip-flop at the size of its
scan twin, grown by the share that taps and repair added at detailed
placement. The core width is fixed by the cluster's floorplan, and the height
is rounded down to whole rows, so that the utilization target is met at
placement. The cluster's outline follows from the partitions' (``doc/physical.rst``).

.. table:: Cell area and outline of each level at freeze (synthesis and floorplan of commit 865b987)

   ================ ====== ========= =========== =========== ====== =========== ================== ========
   Level            Cells  Registers Cell area   Grown area  Target Macro area  Die                Placed
   ================ ====== ========= =========== =========== ====== =========== ================== ========
   ppe_engine       5,960  2,169     1,152.8 um2 1,210.4 um2 52%    1,825.8 um2 70.56 x 62.64 um   52.4%
   ppe_table_access 14,008 2,436     2,152.3 um2 2,270.6 um2 54%    1,872.6 um2 142.24 x 45.36 um  54.3%
   ppe_cluster      17,364 7,940     not sized   not sized   none   partitions  286.74 x 191.16 um L-shaped
   ================ ====== ========= =========== =========== ====== =========== ================== ========

The cluster is the L-shaped outline of 286.74 by 191.16 um with its
northeast quarter of 143.37 by 95.58 um notched out. Four engines and the
table access take 4 x 4,419.9 and 6,451.8 um2 of it. The whole design
synthesizes to 5,960 x 4 + 14,008 + 17,364 = 55,212 cells, against the
estimate of 113,000. The difference is reported, not padded.

Change after the freeze
=======================

The top's RTL changed after the freeze at commit 6e8f680. The engine's and
the table access's RTL are unchanged, and so is the ECO patch. The reason is
recorded in ``runs/cluster_ports.rst`` (sections Strip diagnosis and Port
rows). Every layout of the frozen RTL with a buffer at each table port missed
setup at SS on the lanes between the far engine and the table access (best
-124.1 ps at sign-off), since those lanes cross ``u_engine2`` on M7 and then
about 150 um of the band in one cycle from one partition's port register to
the other's. The same layouts missed by 77 ps on the top's logic reset to the
dispatcher.

The change is confined to the top, as follows.

.. table:: Top RTL changes after the freeze

   ================================ ======================================================== =======
   Change                           Reason                                                   Finding
   ================================ ======================================================== =======
   lane stage, one per engine       two cycles between each engine and the table access      R12
   reset stage beside each unit     no reset wire crosses the band in the cycle it is used   R11
   pin gate copy beside pin group   no gate wire across the band, no chain data in shift     R14
   ================================ ======================================================== =======

The request side of the lane stage is a buffer of one request with a credit
on each side, so that neither credit loop is longer than five cycles. The
reply wake path grows from four cycles to five, the bound, counted from the
handshake at the pins. The pin gates close the handshakes one cycle later
than before, a cycle ahead of the logic reset, whose latency is unchanged.

.. table:: Top synthesis before and after the change

   ========================= ========= ========= ============ =======
   Commit                    Cells     Registers Cell area    Ceiling
   ========================= ========= ========= ============ =======
   6a31791 (before)          17,007    7,940     20,437.6 um2 20,000
   6e8f680 (after)           18,768    8,858     20,778.9 um2 20,000
   ========================= ========= ========= ============ =======

The lane stage's request buffer loads through two clock gates per stage.
With enable multiplexers in their place, the top synthesized to 19,757 cells.

Second change after the freeze
==============================

Three faults reported against the delivered top changed its RTL once more,
after commit 7173c98. The engine changed only in a check that synthesis
removes, and the table access and the ECO patch are unchanged.

.. table:: Top RTL changes of the second round

   ================================ ======================================================== =======
   Change                           Reason                                                   Finding
   ================================ ======================================================== =======
   one done FIFO per engine, taken  under sustained input the cluster settled at 8.5 cycles  R15
   in round-robin order             per header (``runs/model_throughput.rst``, Fourth run)
   write raised three edges after   a core-register write whose data phase met a fabric      none
   its data is captured, and        reset was performed with the bits on ``ahb_hwdata`` at
   core-ready low for five cycles   the reset, and an address phase taken at one of the
   at least                         first two edges in reset was performed
   ``a_reply_before_access`` leaves a core reset of two to four edges just after a reply     none
   out a window holding a reset     made the engine's check fire on a legal input
   ================================ ======================================================== =======

A write is raised only when the fabric reset pipeline shows ``hresetn``
high at both its address and its data edge, so a write that a master in
reset may have dropped never crosses. Holding the write that long would let
a write that was waiting when a short core reset came be performed after
it, so the core-ready flag now stays low for at least five ``clk`` cycles,
longer than an ``hclk`` cycle at 200 MHz or more, and the core takes no
request while it is low. A core-register write now has seven wait states
(Interfaces, section Register map), and a read has as many as before.

.. table:: Top synthesis before and after the second change

   ========================= ========= ========= ============ =======
   Commit                    Cells     Registers Cell area    Ceiling
   ========================= ========= ========= ============ =======
   7173c98 (before)          18,768    8,858     20,778.9 um2 20,000
   this change (after)       18,660    8,793     20,748.6 um2 20,000
   ========================= ========= ========= ============ =======

Both were synthesized against the same partition views. The per-engine
FIFOs hold 64 entries of four bits in place of 64 of six, so the top has 65
fewer registers.
