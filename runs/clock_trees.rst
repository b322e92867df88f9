===========
Clock Trees
===========

.. sectnum::

Run
===

The clock tree stage builds each level's trees from its detailed placement,
reads the constraints again with the tree in place, so that the port budgets
count from the registers' mean arrival, and repairs setup and hold with the
slow and fast libraries loaded together. Hold is repaired in the functional
mode and again with ``scan_en`` high. The first runs on the engine decided
the handling of the SRAM clock pins, the hold cells and the clock gates, and
the first runs on the cluster decided how the partitions are clocked.

Diagnosis
=========

In the first engine run the SRAMs' nine clock pins had been taken off the
net for the build and were hung on the nearest leaf of the register tree
afterwards. All nine landed on one leaf, whose edge at the far pin slowed to
616 ps, and every SRAM was clocked 290 ps after its registers. Hold repair
then added 2,228 buffers and left 1,401 ends at up to -283 ps.

::

   10  239.14   54.58   15.93  100.57 ^ clkbuf_leaf_19_clk/Y (BUFx12f_ASAP7_75t_R)
              615.88  274.21  374.77 ^ u_header_vector.u_bank_even.u_regfile/wclk (fakeregfile_128x64)
                                -278.90   slack (VIOLATED)

With a buffer of its own before each SRAM clock pin, hold closed but still
took 2,686 buffers, most of them at the scan inputs and at the input ports,
whose minimum delay of 0 counts from the mean arrival. The kit's delay cells
(HB1xp67 to HB4xp67) are barred from synthesis and placement, and freeing
them for hold repair alone, with a hold margin of 6 ps in place of 10,
brought the count to 943.

The remaining setup misses ran from input ports into clock gate enables
(``load_valid`` in the engine, ``eng_req_valid`` in the table access). A gate
stands near the root and sees its clock about 100 ps before the registers'
mean, against which the port budget counts, and the enable's setup time is
large (88 ps for ICGx8DC). A buffer before such a gate's clock pin delays the
gate and its registers by about 20 ps. Two buffers closed the enables but put
port registers of the table access 60 ps from the mean, over sign-off's port
skew limit of 55 ps, so one buffer a gate is allowed.

In the cluster, the tree builder starts each partition by the latency that
its view gives, the latest of the partition's registers. The mean of those
registers then came about 80 ps before the top's own mean, against which the
table ports count on both sides, and the table access's outputs to the notch
pins missed hold by 46 ps, on wires that must stay unbuffered. Buffers before
each partition's clock pin now bring the partition's mean, read from its own
final clock report, to the top's mean within 12 ps.

Results
=======

.. table:: Clock tree stage before and after

   ================== ============================== =========== =========== ============
   Level              Run                            WNS         Hold        Hold cells
   ================== ============================== =========== =========== ============
   ppe_engine         SRAM pins on one leaf          -39.5 ps    -283.4 ps   2,228
   ppe_engine         buffer a SRAM pin              -22.0 ps    +10.0 ps    2,686
   ppe_engine         delay cells, margin 6 ps       -18.7 ps    +6.3 ps     943
   ppe_engine         gate clock delayed             0 (+0.7 ps) +6.0 ps     943
   ppe_cluster        partitions by their views      -113.1 ps   -46.5 ps
   ppe_cluster        partitions at the top's mean   -17.5 ps    -0.5 ps
   ================== ============================== =========== =========== ============

The cluster figures are those of the global route stage that follows, where
the table ports are timed on routed wires.

Not checked
===========

The partitions' registers are timed at the top by their views, so the
cluster's balance rests on each partition's own clock report at the slow
corner. Flat timing (``make flat-timing``) checks it across the hierarchy.
