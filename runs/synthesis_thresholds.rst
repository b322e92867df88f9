=============================
Synthesis Threshold Flavours
=============================

.. sectnum::

Run
===

The first synthesis of the table access used RVT cells alone at the slow
corner, with the functional constraints. Synthesis missed the clock by its
own estimate of the layout, and the timing of the netlist with ideal clocks
showed the paths below.

::

   Endpoint g_table[0].u_issue.pointer[1]$_SDFFE_PP1P_/D, slack -81.8882
   Startpoint g_table[0].u_issue.pointer[3]$_SDFFE_PP1P_/CLK, rising edge of clk
   ...
   Endpoint g_table[1].u_issue.pointer[4]$_SDFFE_PP1P_/D, slack -79.3778

Diagnosis
=========

The worst paths are the issue pointer of each table. The pointer selects the
rows above it, the rotating pick finds the first pending row among them, and
the row is encoded back into the pointer in the same cycle, through 21
levels of logic. The specification fixes this loop (Greenfinch-PPE Cluster
Specification, section Issue to the lookup engines), so it is closed in the
cells.

A second term came from the port paths. The estimate counted port delays
from the clock source and took the clock tree's latency off every output
path. The constraints count them from the mean clock arrival at the
registers, so that estimate was too strict by the latency of the tree.

Fix
===

LVT cells were added beside RVT, and the estimate was told that the clock
tree adds no latency to port paths. No SLVT cell is used, which keeps the
design far inside the limit of 32% of SLVT cells.

.. table:: Table access synthesis before and after

   ================================ ========== ========== ==============
   Figure                           RVT        RVT, LVT   RVT, LVT, no
                                                          tree latency
   ================================ ========== ========== ==============
   cells                            13,062     12,514     12,872
   area                             3,647 um2  3,629 um2  3,647 um2
   estimated slack at 1111 ps       -121 ps    -65 ps     0 ps
   worst slack, ideal clocks        -82 ps     -56 ps     -64 ps
   ================================ ========== ========== ==============

The ideal-clock slack leaves out the repair of layout, which the estimate
counts. After placement and repair the table access met the clock with
58.8 ps to spare, and its pointer paths are no longer among the worst.
