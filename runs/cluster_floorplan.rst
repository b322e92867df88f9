=================
Cluster Floorplan
=================

.. sectnum::

Run
===

The first cluster floorplans kept a 12 um channel wherever two partitions
faced each other: between the engine columns, between the engine rows and
between the lower east engine and the table access. Each run went through
synthesis against the partitions' slow views, floorplan, grid, scan swap,
global placement, stitching, detailed placement and a global route. The
global route's overflow and its slack on routed wires decided each change.

.. table:: Cluster floorplans in order

   === =============================================================== ========= ==========
   Run Floorplan                                                       Overflow  WNS routed
   === =============================================================== ========= ==========
   1   12 um channels everywhere, table pins buffered                  6         -229.9 ps
   2   table pins unbuffered, table stores halfway up their lanes      298       -157.4 ps
   3   run 2 with the engine columns abutting                          1,110     -263.2 ps
   4   run 3 with soft blockages between the rows and beside the table 2,243     -431.9 ps
   5   run 3 with the engine's macro row and pin groups mirrored       11,341    -67.7 ps
   6   run 5 with the notch closed to the router                       11,252    -129.7 ps
   7   run 6 with every top cell held in the band                      91,292    -140.3 ps
   8   run 4 with the notch closed, scan twins kept in their groups    906       -55.2 ps
   9   run 8 with the table access beside the engine block             6         0
   === =============================================================== ========= ==========

Runs 1 to 5 left the notch open to the router, which routed through it, so
their overflow is no measure. The mirrored engine of runs 5 to 7 moved the
congestion without reducing it and was undone for run 8.

Diagnosis
=========

Run 1 buffered the table ports. A buffer on a wire from a table access pin
to the notch floor could only stand south of the partition, so each such
wire crossed it twice on M7 and missed its budget by 230 ps. The table pins
now stand straight above their partition pins, 1.08 um away, and repair
leaves these wires alone.

In run 2 the channel between the lower engines carried 190% of what detailed
routing can fill. The upper engines' wires took it in place of M7 over the
lower engines, which had room. The engine columns then abutted. Run 3 showed
a second funnel at the northeast corner of the lower east engine, where the
row channel meets the channel beside the table access. In runs 3 to 8 the
top's logic, pulled towards all four engines, stood in the channel between
the rows and beside the table access, and its wires to the band crossed the
lower engines a second time.

The router works on the die's bounding box, and runs 1 to 5 had wires in the
notch. Closing the notch on every layer (run 6) showed the true overflow. A
placement region that held all the top's cells in the band (run 7) failed,
because the placer takes a region as a fence. Repair buffers, which join no
group, were driven into the channels.

Fix
===

A soft placement blockage keeps the top's logic out of the channel between
the engine rows, so that only the upper engines' pins and their repeaters
stand there (run 8). The table access moved up to the engine block, one core
margin inside the southeast quarter, so that no channel beside it draws in
logic (run 9). It takes the freed width, 142.24 um, and is 45.63 um high at
54%. The only wide channel is now the one between the rows, 11.88 um.

.. table:: Cluster before and after

   ================================= ======================= =======================
   Figure                            Run 1                   Run 9
   ================================= ======================= =======================
   die                               310.39 x 206.82 um      286.74 x 191.16 um
   channels                          11.81, 11.88, 11.81 um  0, 11.88, 1.15 um
   table access die                  143.28 x 45.09 um       142.24 x 45.63 um
   global route overflow             6 (notch open)          6 gcell edges
   WNS at detailed placement         0 (+51.9 ps)            0 (+86.7 ps)
   WNS on global routes              -229.9 ps               0 (+61.5 ps)
   ================================= ======================= =======================

The run also found that the scan swap took every flip-flop out of its
placement group, so that the engine's issue-select box held only its clock
gates. The swap now keeps each twin in its group.

Not checked
===========

Nothing was routed in detail and no clock tree was built, so there is no DRC
count and the clocks are ideal. The partitions are timed by their placed
views, which have ideal clocks too, so every cluster slack here is an
estimate.
