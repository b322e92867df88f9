==============
Engine Outline
==============

.. sectnum::

Run
===

The first floorplan of the engine kept the planned outline of 84 by 103 um.
Its five macros stood in two columns along the side edges, and the west
column of three register files set the core height. The floorplan check
accepted a utilization under the target wherever the core height was that
of the tallest column.

The engine synthesizes to about 5,900 cells instead of the estimated
21,000, so its logic fills far less than the outline planned for it. Counted
as the specification counts it, standard-cell area over the core less the
macros at detailed placement, the engine stood at 18.7% and the table access
at 40.7%, against targets of 52% and 54%.

.. table:: Detailed placement of the first floorplan

   ================== ================= =========== =========== =================
   Level              Die               Cells       Macros      Utilization
   ================== ================= =========== =========== =================
   ppe_engine         84.00 x 103.41 um 1,211 um2   1,826 um2   18.7%
   ppe_table_access   180.00 x 44.28 um 2,284 um2   1,873 um2   40.7%
   ================== ================= =========== =========== =================

Diagnosis
=========

Two columns cannot give a 52% engine. Each column of two register files is
67.2 um tall, the least that five macros allow, and a core that short and
that wide still holds three times the area that the cells need. The
exception in the check hid the shortfall instead of failing it.

Fix
===

The exception is gone from the floorplan check, which now fails any level
below its target or more than three points above it. The outline is sized from
the measured area: the synthesized cells, each flip-flop at the size of its
scan twin, grown by the 5% that taps and repair added at the last detailed
placement, take the level's share of the core less the macros. The width is
fixed and the height is rounded down to whole rows, so that the share is met.

The engine's macros now stand in one row along the north edge, in facing
pairs: the two header-vector banks face each other across a pin channel, the
two register-file copies do the same, and the program SRAM faces the back of
the second copy across a third channel. The three channels share the width
that the macros leave, 6.07 um each. Every pin is on the south edge, spread
over the whole width, and the issue-select box stands over the wake pins and
under the program SRAM's channel. The table access keeps its lanes, with its
request stores halfway up the core, and takes the width of the cluster's
southeast quarter.

.. table:: Outlines before and after

   ================== ================= ================= ============ ============
   Level              Die before        Die after         Util. before Util. after
   ================== ================= ================= ============ ============
   ppe_engine         84.00 x 103.41 um 70.56 x 62.64 um  18.7%        52.4%
   ppe_table_access   180.00 x 44.28 um 142.24 x 45.63 um 40.7%        54.0%
   ================== ================= ================= ============ ============

Both partitions still meet timing after detailed placement and route
globally without overflow. The clock tree and its repair will add several
points of utilization, which the engine's row of macros leaves room for
below it. The select loop, from the wake register and slot state to the
fetch address register, keeps 167 ps of slack at detailed placement.

A first run put the issue-select box to no use: the scan swap destroyed each
flip-flop and made its twin outside the placement group, so that the box held
only its clock gates. The swap now keeps every twin in its predecessor's
group.

The outline changes the engine's pin edge from 60 to 68 um and the cluster's
outline with it, which is recorded in ``cluster_floorplan.rst``. Nothing here
was routed in detail, so no DRC count exists.
