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

Not checked
===========

Wider M7 straps or a closer pitch over the engines were not tried, and no
drop was run with the partitions' loads before the final layout.
