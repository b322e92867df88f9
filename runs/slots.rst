======================
Slots per Engine
======================

.. sectnum::

Run
===

Every level was synthesized from the RTL at ``SLOTS`` = 16, with the
synthesis settings of the flow (slow corner, RVT and LVT cells, registers
kept by name, the functional constraints). The counts below come from
``make cells``. For comparison, copies of the RTL with ``SLOTS`` set to 12
and to 14 in ``rtl/ppe_pkg.sv`` were synthesized the same way. Those copies
were not simulated, so they count cells and say nothing of function.

Cell counts
===========

The count of each level at ``SLOTS`` = 16 is set against the estimate of the
statement of work below. The cluster's total counts four engines, the table
access and the top's own cells.

.. table:: Synthesized cells at SLOTS = 16

   ================== ========= ========= ===========
   Level              Cells     Estimate  Difference
   ================== ========= ========= ===========
   ppe_engine         5,877     21,000    -15,123
   ppe_table_access   14,128    19,000    -4,872
   ppe_cluster (own)  15,366    10,000    +5,366
   cluster, all       53,002    113,000   -59,998
   ================== ========= ========= ===========

The counts move little with the number of slots, as the table below shows.

.. table:: Synthesized cells by SLOTS

   ====== ========= ============= ======== ========
   SLOTS  Engine    Table access  Top      Total
   ====== ========= ============= ======== ========
   12     5,717     12,845        14,697   50,410
   14     5,835     13,627        14,719   51,686
   16     5,877     14,128        15,366   53,002
   ====== ========= ============= ======== ========

Decision
========

``SLOTS`` stays at 16. Every accepted value from 12 to 16 leaves the cluster
far below 113,000 cells, and 16 comes nearest. Going from 16 to 12 slots
saves 2,592 cells, 2.3% of the estimate, and only cuts the time that each
header has in an engine.

The rule asks for the value nearest 113,000 among those that keep 6.0 cycles
per header. With three readout channels the reference model gives 5.57 to
5.83 cycles per header at 16 slots over lookup latencies of 8 to 64 cycles
(Reference Model Throughput, section "Second run: three readout channels"),
and the testbench's workload run gives 5.59 on the RTL. Sixteen slots keep
6.0 and give the largest count, so no smaller value needs a throughput run.

The remaining difference of about 60,000 cells is reported and not padded.
The engine holds its slot state in macros and in some 2,200 flip-flops, and
its pipeline has no wide arithmetic beyond one 32-bit adder and shifter, so
its estimate of 21,000 cells was about three times too high. The top's own
logic is about half again its estimate. Most of it is the header buffers of
the two load channels and the two readout channels, which hold some 6,300 of
its 6,900 flip-flops in the dispatcher and the output assembler.
