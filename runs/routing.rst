=======
Routing
=======

.. sectnum::

Run
===

Each level was routed globally after its clock tree, repaired on the routed
wires and routed in detail, then filled and written as GDS. The global route
decided whether detailed routing was started, by its overflow, by the share
of the die that the router rates over what detailed routing can fill, and by
the slack.

Engine macro pins
=================

The first detailed route of the engine stopped before routing with
DRT-0073: 840 pins of the four register files had no access point. Their M4
pins lay between the M4 tracks, because each macro stood flush with the
highest row boundary that cleared it, at 27.81 um.

::

   [ERROR DRT-0073] No access point for u_register_file.u_copy_b.u_regfile/rdata_out[0] (fakeregfile_128x64).
   840 pins have none ... 840 pins of blocks lie on no track of their layer

The M4 tracks repeat every eight rows (2.16 um), so each macro now goes down
from flush until its pins lie on them, which put the register files at
25.92 um. The route then ran, but left 281 markers at the register files'
pin edges. The access stubs ended on the vertical tracks just inside the
pins, next to the ends of the macros' supply bars, so each macro now moves
east until a vertical track passes through its pin edge, and the channels
keep 60 nm for that. The markers fell to 211 after routing and repair, all
within a few tenths of a micrometre of the pin edges of the 128x64 register
files.

.. table:: Engine detailed route

   ================================ ================= ===========================
   Placement of the register files  Router markers    Where
   ================================ ================= ===========================
   flush with the top row           route stopped     840 pins without access
   pins on M4 tracks                281               pin edges of the four files
   pin edges on vertical tracks     211               pin edges of the four files
   ================================ ================= ===========================

The 128x64 register file's supply bars on M4 begin 48 nm from its pin edge
and pass 12 nm from its pins, where the 64x64 file's begin 96 nm in and pass
36 nm away. The table access, with the 64x64 files, routes without a marker.
The engine's markers remained until the register files were given an M4
obstruction over their whole outline (``partition_misses.rst``).

Cluster congestion
==================

The cluster's global route after the tree had no overflow, but the router
rated 18% of the die over what detailed routing can fill, up to 157% on M7
at the top edge of the lower west engine. The congestion map of the
route's segments showed M6 full in the strip of the band just below the
lower engines and the table access, where the partitions' pins, the upper
engines' wires coming down on M7 and the east-west wires between the engines
and the table access's engine pins all meet.

A detailed route of that layout went from 47,245 to 100,547 markers in its
first iterations, most of them shorts on M6, and was stopped. Three changes
were tried at the global route, each from the floorplan on.

.. table:: Cluster global route after the tree

   ======================================== ========== =========== ============= ========
   Change                                   WNS        Hold        Over routable Overflow
   ======================================== ========== =========== ============= ========
   none (top density 0.50)                  -17.5 ps   -0.5 ps     18.3%         0
   band strip below partitions at 35%       not placed
   top density 0.42                         -171.1 ps  +4.0 ps     19.1%         0
   rows 5.4 um short of the partitions      -2,509 ps  -109.2 ps   15.1%         1
   ======================================== ========== =========== ============= ========

A 12 um strip of the band below the partitions, held to 35% density by a
placement blockage, did not pass detailed placement, because the blockage
covered the strip's fixed tap cells. A lower density spread the top's logic without relieving the strip, and
lengthened its paths. Rows kept 5.4 um from the partitions relieved the
strip, but repair then buffered 14,696 nets that run into or over the
partitions and took the top's cell area from 6,520 to 9,855 um2. The
present flow keeps a density of 0.50 and rows 1.08 um from the partitions,
and the cluster's detailed route stops after 25 minutes with its markers
left. The congestion is a miss: the east-west wires between the engines and
the table access's engine pins need room in the band that the floorplan does
not give them.

Not checked
===========

Moving the table access's engine pins, or the order of its lanes, so that
the east-west wires cross fewer of the engines' pins, was tried later with
the other changes in ``cluster_band.rst``.
