==============
Cluster Supply
==============

.. sectnum::

Run
===

The cluster's whole sign-off run read a static drop of 5.0% on VDD and
4.6% on VSS at the table access, against the top's share of 1.5%
(``signoff_runs.rst``).

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.0251 % (at most 1.5), 35.2 mV at u_table_access (214.542, 69.734)

Sign-off feeds a block's supply over its pins on their highest layer, and
the cluster's supply pins were the M7 strap pieces that the grid generator
had made pins of.

Diagnosis
=========

The grid of that run had 27 M7 straps of each net, all of them between the
south edge and the notch floor. The core grid's straps ended there, and the
grid of the partitions only joined the M6 pins of a partition to M7 straps
that crossed them. Nothing crossed the upper engines, whose supply pins
were joined to nothing, and the lower engines were joined only below the
notch floor. The grid's connectivity check counts wires, not a block's
pins, so it passed.

The table access is fed from M7 through its M6 straps, which meet an M7
strap of each net every 10.8 um.

Change
======

Each upper engine has a grid of its own with M7 straps in line with the core
grid's, and short pieces of M7 join each of them to the core grid's strap
below, which now runs up to the upper engines. The table access's grid has
M7 straps at 5.4 um, every other one on top of a core grid strap, so that
its M6 straps meet a join of each net twice as often. Every M7 strap is a
supply pin along its whole length, as a chip grid drops its vias onto it
wherever the two cross.

.. table:: Cluster supply grid before and after

   ================================= ============ ============
   Figure                            Before       After
   ================================= ============ ============
   M7 supply pins, both nets         54           184
   partitions joined on M6 and M7    lower three  all five
   static drop on VDD                5.0%         2.24%
   static drop on VSS                4.6%         2.48%
   worst place on VDD                table access u_engine1
   worst place on VSS                table access table access
   ================================= ============ ============

Sign-off takes a partition's power from the partition's own whole run. This
build had none, so the run after was made twice: once as configured, which
read 0.22% with the partitions drawing nothing, and once from a scratch copy
of the configuration that gave each engine 38.2 mW and the table access
55.1 mW, their figures from the whole runs (``signoff_runs.rst``). The
table gives the second.

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.238 % (at most 1.5), 15.7 mV at u_engine1 (106.974, 159.104)
           fail drop/VSS: 2.4796 % (at most 1.5), 17.4 mV at u_table_access (214.542, 69.35)
           note: static, with ideal supplies: VDD over its 92 pin shapes on M7; VSS over its 92 pin shapes on M7

The drop halved, and is still over the top's share. The run before could
not see the upper engines' load at all, since nothing joined them, and the
upper east engine is now the worst place on VDD.

Partition loads
===============

The grid above, in a cluster run from the frozen RTL, read 2.23% on VDD at
the upper east engine and 2.47% on VSS at the table access. The power notes
of that run say that each engine counts with the 38.12 mW of its own whole
run and the table access with its 54.94 mW, so the figure holds without a
scratch configuration.

::

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.2334 % (at most 1.5), 15.6 mV at u_engine1 (106.974, 159.104)
           fail drop/VSS: 2.4726 % (at most 1.5), 17.3 mV at u_table_access (214.542, 69.62)

Diagnosis
---------

Sign-off ties each partition's supply pin to the middle of each of its M6
pin shapes and draws the partition's current there, a twelfth of an
engine's and an eighth of the table access's on each strap. The current
files show all of it coming along M6 from the nearest V6 vias on either
side, and the voltage files put nearly all of the drop on that run. The M7
straps carry none, since each is fed along its whole length. At the table
access, 7.7 mA of each VDD strap's 9.8 mA came over the 1.06 um from the
nearest VDD strap, where 1 um of a 0.288 um strap comes to 1.3 ohm.

.. table:: Drop at each partition's middle before the change

   ============== ======== ======== ================= =================
   Partition      VDD      VSS      Nearest VDD strap Nearest VSS strap
   ============== ======== ======== ================= =================
   west engines   7.1 mV   10.4 mV  1.13 um           1.93 um
   east engines   15.6 mV  14.0 mV  3.91 um           3.11 um
   table access   12.9 mV  17.3 mV  1.06 um           1.86 um
   ============== ======== ======== ================= =================

Change
------

Each partition's grid got one more pair of M7 straps astride the middle of
its pins, VSS 0.4 um to the west and VDD 0.4 um to the east, moved away
from an in-line pair where the spacing asked for it. The lower engines got
grids of their own for this, with straps in line with the core grid's as
the upper engines have. A second run instead moved the in-line pair nearest
each middle onto it, so that the count of straps over the partitions stayed
the same, and left unjoined the straps that this cut short. Three more runs
went as far as the global route after detailed placement. One kept the
added pair but did not join it across the channel, one made it 0.288 um
wide, and one rebuilt the old straps as partition grids with no pair.

.. table:: Cluster supply grid before and after the pair over the middles

   ============================================ ============= ============= =============
   Figure                                       Before        Added pair    Moved pair
   ============================================ ============= ============= =============
   static drop on VDD                           2.23%         0.87%         not run
   static drop on VSS                           2.47%         0.45%         not run
   worst place on VDD                           u_engine1     table access  not run
   worst place on VSS                           table access  u_engine1     not run
   M7 supply pins, VDD and VSS                  92, 92        151, 153      not run
   V6 via arrays, VDD and VSS                   802, 805      858, 861      802, 805
   overflow after detailed placement            188           231           203
   of it in the band                            170           205           182
   share over capacity after the tree           16%           19%           18%
   router's markers off the notch floor         0             0             17
   router's markers in all                      2,034         2,034         2,051
   ============================================ ============= ============= =============

Overflow is that of the global route after detailed placement (the route
stage) in gcell edges, and the band is the part of the congestion report
below the lower partitions' floor at 52.92 um. The share over capacity is
the global route's after the clock tree and its repair. The markers on the
notch floor are the 2,034 between the table ports and the notch, which no
run moves.

The added pair's layout was built twice, the second time after the moved
pair's run, and with the pending row removed it read the same.

::

   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.87357 % (at most 1.5), 6.11 mV at u_table_access (214.542, 70.004)
           pass drop/VSS: 0.445 % (at most 1.5), 3.12 mV at u_engine1 (106.974, 158.72)
           note: static, with ideal supplies: VDD over its 151 pin shapes on M7; VSS over its 153 pin shapes on M7

With the added pair each partition's drop fell to between 2.5 and 6.1 mV.
The worst is the table access's VDD, whose strap of the pair stands 0.54 um
from the middle. The global route reads more overflow, and the runs beside
it show how far that moves with the grid alone. The old straps rebuilt as
partition grids read 169 edges in all and 158 in the band, the added pair
not joined across the channel 199 and 190, and the pair at 0.288 um 249
and 196. Every run with straps over the middles read more in the band than
the two without, by 12 to 47 edges. The moved pair left 17 markers in the strip at
the table access's southwest corner, (129, 40) to (134, 42) um, where the
added pair's detailed route closed as before, so the added pair stays.

Not checked
===========

Wider M7 straps were not tried, since the straps carry none of the drop.
The drop with each partition's current spread along its M6 straps, as its
own grid draws it, was not run. The moved pair's drop was not run, since
its detailed route decided against it.
