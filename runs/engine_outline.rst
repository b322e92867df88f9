=====================
Engine Outline
=====================

.. sectnum::

Run
===

The first floorplan of the engine sized its core from the synthesized cells,
with each flip-flop at the size of its scan twin, and the macros at the
specification's utilization of 52%, on a die 84 um wide. The outline report
of the floorplan stage gave the figures below.

.. table:: Engine area at the first floorplan

   ============================== ============
   Figure                         Value
   ============================== ============
   cells, with scan twins         1,149 um2
   macros                         1,826 um2
   core at 52%, 81.84 um wide     70 um high
   west column, three macros      101.25 um
   ============================== ============

Diagnosis
=========

The engine has five macros: four fakeregfile_128x64 of 8.36 by 33.6 um and
one fakeram_256x64 of 16.72 by 42 um. In two columns along the side edges,
the shortest arrangement puts three register files in one column (100.8 um)
and the fourth with the program SRAM in the other (75.6 um). A core of 70 um
cannot hold either column. The area estimate behind 52% assumed some 21,000
cells, and the engine synthesizes to about 5,900 (Slots per Engine), so its
logic fills a third of what was planned.

Fix
===

The floorplan stage now takes the tallest macro column as the least core
height. The engine keeps its width of 84 um and its height becomes
103.41 um, which is the planned outline, and its utilization is 36%. The
floorplan check accepts a utilization under the target only where the core
height is that of the tallest column.

.. table:: Engine outline before and after

   ================ ================ ================
   Figure           Area alone       Macro columns
   ================ ================ ================
   die              84.00 x 72.36 um 84.00 x 103.41 um
   utilization      52%              36%
   macros placed    no               yes
   ================ ================ ================

Narrowing the engine to 56 um at 52% was not taken. It leaves 30 um between
the columns for 534 pins, 18 pins a micrometre, and it changes the place that
the cluster floorplan keeps for each engine. The area above the east column
and beside the select group stays free for logic that the RTL may still add.
