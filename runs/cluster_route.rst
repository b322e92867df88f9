=============
Cluster Route
=============

.. sectnum::

Run
===

The cluster's routed layout at the frozen RTL missed setup at SS by
161.0 ps, and its detailed route ended with 2,034 router violations. The
router put half of them between the table ports and the notch, where no
wire mends them. With so many left, it called the layout far from closing,
and the flow's repair on extracted wires did nothing.

The runs below started from the floorplan with the partitions' final views,
four threads each.

Notch floor
===========

All 2,034 markers lay on M3 and M5 at y = 95.58 um, the notch floor. Each
table port was placed with its top edge on the floor, and the rounding of its
centre to the grid put it 1 nm into the notch. The router takes the notch as
an obstruction on every layer, so each port was a short with the notch and,
on M5, an end-of-line fault as well. Sign-off's routing check, which has no
such obstruction, passed the same layout with no marker and no LVS short.

The table ports now end 72 nm under the floor (``notch_clearance`` in
``flow/ppe_cluster.tcl``), more than the M5 end-of-line rule of 40 nm. The
next detailed route left one marker near the floor, and none after repair.

Repair chains
=============

The worst path ran from ``u_table_access/eng_wake_valid[7]`` to
``u_engine1/wake_valid[3]`` through 19 cells. Nine of them were ``HB1xp67``
delay cells of 28 to 62 ps each, put in as buffers by the slew and setup
repairs. The flow frees the two small delay cells for hold repair after the
clock tree, and the repairs before it in the same stage took them as the
smallest buffers. For the cluster they are now barred again outside hold
repair in the global route stage (``flow/route_guides.tcl``).

.. table:: The wake path before and after

   ================================ ============ ============
   Figure                           Before       After
   ================================ ============ ============
   cells from pin to pin            19           10
   delay cells among them           9            1
   slack at SS, extracted           -161.0 ps    +233.8 ps
   ================================ ============ ============

The one delay cell left was put in by the repair in the clock tree stage,
which frees them in the same way. That stage left 4,880 of them in the
layout. A run that barred them there as well, from the same placement, left
2,245, but its routed cluster read -195.2 ps before repair and -14.1 ps
after its three rounds, against -131.4 ps and +6.9 ps, with hold at -9.2 ps.
The clock tree stage keeps them.

Result
======

With both changes the global route after the tree read -25.4 ps against
-41.1 ps. The detailed route fell to 1,606 markers at its first call, most
of them in the band under the table access's southwest corner, and the
repair on extracted wires then ran its three rounds, each routed again.

.. table:: Repair on extracted wires

   =========== ============ ============ ==================
   Round       Setup at SS  Hold         Pins at limits
   =========== ============ ============ ==================
   routed      -131.4 ps    -21.1 ps     367
   1           -112.9 ps    -21.1 ps     343
   2           +4.7 ps      -21.1 ps     308
   3           +6.9 ps      -21.1 ps     172
   =========== ============ ============ ==================

Sign-off of the result (``--only slack,electrical,routing,lvs``) read:

::

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 724 ports meet logic with no buffer or pad between
   OPEN  slack        30 of 36 items passed
           fail hold/func/FF: -0.023054 ns (at least 0), tbl_rsp_tag[24] to u_table_access/tbl_rsp_tag[24];
             288 of 17793 endpoints miss, by 4.138 ns in all
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row ppe_cluster:routing: remove the row

.. table:: Routed cluster before and after

   ================================== ============== ==============
   Figure                             Before         After
   ================================== ============== ==============
   router violations, filled layout   2,034          0
   repair on extracted wires          skipped        3 rounds
   setup at SS, flow                  -161.0 ps      +6.9 ps
   setup at SS, sign-off              -125.8 ps      +13.7 ps
   hold at FF, sign-off               -20.5 ps       -23.1 ps
   hold misses, sign-off, FF          253            288
   pins over the slew limit           67             0
   sign-off's router markers          0              0
   LVS shorts                         0              0
   top cell area                      6,566 um2      6,590 um2
   ================================== ============== ==============

Every hold miss lies at the unbuffered reply pins of the table access, the
worst -4.0 ps at SS, -18.2 ps at TT and -23.1 ps at FF, in both modes. The
routing and LVS checks passed, and their pending rows go. The slack and slew
figures before are those of ``cluster_band.rst``. The router markers and
LVS shorts before come from a sign-off run (``--only routing,lvs``) on the
layout before this change, which already passed both checks, since the
markers at the notch floor were the router's alone.

Table port buffers
==================

Each table port was given a buffer in rows of its own between the table
access and the notch floor, fixed and untouchable, with both nets fixed.
Reply inputs took ``HB2xp67`` or ``HB3xp67`` for hold, since their setup
has over 130 ps in hand, and the rest ``BUFx2`` or ``BUFx3``. A hard
placement blockage over the strip stopped the placement check, which refuses
fixed cells under one, so fixed fillers take the strip's free sites
instead.

.. table:: Global route after the tree with the strip

   ======================================= ========== ============= ====================
   Strip                                   Setup      Over routable Crowded after repair
   ======================================= ========== ============= ====================
   none                                    -25.4 ps   18.3%         170%
   4 rows, table access 2 rows lower       -853.9 ps  20.4%         432%, SW corner
   the same, soft blockage at the corner   -290.2 ps  18.2%         200%
   3 rows, table access 1 row lower        -405.8 ps  21.3%         171%
   2 rows, table access in place           -575.8 ps  22.0%         573%, strip
   2 rows of fillers, buffers at routing   -871.8 ps  20.5%         511%, SW corner
   ======================================= ========== ============= ====================

With two rows and the table access in place, each buffer stood up to 12 um
from its pin, and the wires between them overflowed the strip's one row of
gcells, whose lower half the table access covers. Every other try moved the
global placement, and each time the setup repair after the tree stalled on
one port path (``u_table_access/scan_in`` or ``trace_pc[16]``, at -110 to
-218 ps). Hold repair then added about 4,600 delay cells, and the last
repair of slew and load put in up to 7,500 buffers, against 1,013 in the run
without the strip, most of them in the band under the table access's
southwest corner. In the first try the clock tree's mean insertion at SS
also rose from 517 ps to 620 ps, as its trunk from ``clk`` at x = 141.5 um
rises through that corner. The routes of the tries that went on to detailed
routing did not close, and the flow keeps no strip. The table ports stay
unbuffered, and the hold misses at the reply pins remain.

Not checked
===========

Each setting ran once, and the tries above differ from the run without the
strip in their global placement as much as in the strip, so the repair's
stall is not shown to follow from the strip itself.
