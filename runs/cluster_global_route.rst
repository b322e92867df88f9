====================
Cluster Global Route
====================

.. sectnum::

Run
===

The cluster was routed globally on M2 to M7 after detailed placement, with
the partitions as blocks that close M1 to M6, and timed at the slow corner on
the routed wires' parasitics. The partitions are timed by their placed slow
views, and all clocks are ideal. The router's final report follows.

.. table:: Global route of the cluster by layer

   ===== ============ ========= ======= ======================
   Layer Resource     Demand    Usage   Overflow (gcell edges)
   ===== ============ ========= ======= ======================
   M2    572,441      132,526   23.2%   0
   M3    777,906      131,978   17.0%   0
   M4    591,271      197,983   33.5%   0
   M5    556,032      61,607    11.1%   2
   M6    389,233      119,722   30.8%   2
   M7    970,870      191,389   19.7%   2
   Total 3,864,307    839,853   21.7%   6
   ===== ============ ========= ======= ======================

No setup path fails on the routed wires. The worst ones are the scan input
of chain 4 into the table access (+61.5 ps), the core reset synchronizer's
output to ``tbl_rsp_ready`` through the table access (+92.6 ps), and the
header output pins (+93.5 ps). The top's longest register path, the 32-bit
header counter in the core registers, keeps +101.4 ps through 24 levels.

.. table:: Cluster timing at the slow corner, ideal clocks

   ============================ ============ ============ ===========
   Stage                        WNS          TNS          Hold
   ============================ ============ ============ ===========
   global placement             0 (+71.7 ps) 0            -7.4 ps
   detailed placement           0 (+86.7 ps) 0            -7.4 ps
   global route                 0 (+61.5 ps) 0            -7.4 ps
   ============================ ============ ============ ===========

Hold is read before any hold repair and meets no target yet.

Congestion
==========

``cluster_congestion.png`` shows, for each gcell of 0.57 um, the wires
that cross it on its fullest layer over that layer's free tracks, from dark
blue through green and yellow to red at full. The map is drawn by
``scripts/congestion_map.py`` from the router's own segments, with the
tracks that the supply stripes and the partitions take away. It counts
capacity more simply than the router, so it shows 740 gcell edges over their
tracks where the router counts 6, and it serves to see where, not how much.

.. figure:: cluster_congestion.png

   Routing demand over free tracks, fullest layer of each gcell.

M7 over the lower engines carries the upper engines' wires south and runs
up to 85% full over the east engine. The band is fullest along the lower
engines' south edges and under the table access, where the engines' and
the table access's pins meet the top's wires. The router warns that 13% of
the die asks for more than detailed routing can fill, up to 192% at
(43.3, 53.6) um, on the lower west engine's pin edge, and that detailed
routing is unlikely to close there as placed.

Not checked
===========

No detailed route, clock tree or hold repair has been run. Overflow and
slack rest on the global route and on the partitions' placed views, so both
are estimates. Whether the pin edges of the lower engines route in detail is
open, and a lower density in the band along them is the first thing to try.
