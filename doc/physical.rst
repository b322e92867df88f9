==================================
Greenfinch-PPE Physical Design
==================================

.. sectnum::

Design
======

The cluster is built in ASAP7 as two hardened partitions and a top level.
The engine partition is one layout placed four times, and the table access
partition is placed once. Both partitions use M1 to M6, and the top uses M1
to M7. Timing is closed at the slow corner (SS, 0.63 V, 100 C) for setup and
at the slow and fast corners for hold, with 5% on-chip variation.

Synthesis maps to RVT and LVT cells of the slow libraries. Flip-flops are
mapped only to DFFHQNx1 and DFFHQNx2, because their scan twins SDFHx1 and
SDFHx2 replace them after the floorplan. The reset synchronizers of the top
use DFFASRHQNx1, the one flip-flop with a clear, and stay off the scan
chains. Registers keep their RTL names and polarity.

Clocking
========

Clocks and modes
----------------

Both clocks enter at pins and are propagated once the trees are built. The
clocks of each mode are listed below.

.. table:: Clocks by mode

   ====== ========= ========= ========================================================
   Clock  func      shift     Reaches
   ====== ========= ========= ========================================================
   clk    1111 ps   10000 ps  engines, table access, dispatcher, assembler, core side
   hclk   4000 ps   10000 ps  AHB-Lite slave and the fabric side of the crossing
   ====== ========= ========= ========================================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks in both
modes. Cells and nets are derated by 5% early and late. The SRAM macros have
a typical timing view only, so their cell delays are derated by 10%.

The functional mode holds ``scan_en`` and ``scan_mode`` at 0 by case analysis
and the shift mode holds both at 1. In the shift mode every clock gate is
open, because ``scan_en`` is its test enable, and the reset pins bypass their
synchronizers.

Clock gates
-----------

Clock gates are the ICGx1 cells that the RTL instantiates behind
``ppe_clock_gate``. Synthesis keeps them as written and infers no others.

Crossings and resets
--------------------

The two clocks are asynchronous. Every path between them is bounded by
``set_max_delay -ignore_clock_latency`` to one core cycle (1111 ps) and has
no hold check, so that data held by the AHB-Lite request and acknowledge
handshake settles before its qualifier is seen. No clock groups and no false
paths for setup are used.

The raw resets have no clock and reach only their synchronizers, whose
outputs fall with them and gate the pin handshakes. Each raw reset, and the
core synchronizer's output where it enters the table access, is bounded to
one cycle of its own domain, counting the external delay of the outputs that
it gates, and has no hold check.

.. table:: Bounds on the raw resets

   ============== ===================== ========= ==========================================
   Port           Level                 Bound     Paths
   ============== ===================== ========= ==========================================
   rst_n          ppe_cluster           1111 ps   core synchronizer, through it the core handshakes
   hresetn        ppe_cluster           4000 ps   fabric synchronizer, through it ``ahb_hreadyout``
   rst_n_async    ppe_table_access      1111 ps   ``tbl_req_valid``, ``tbl_rsp_ready``
   ============== ===================== ========= ==========================================

The partitions' ``rst`` is synchronous. It leaves the top's first reset
pipeline flip-flop and is timed as an ordinary input.

Port budgets
============

Partition ports
---------------

Every partition port is registered on both sides of the boundary, so a hop
between partitions, or between a partition and the top, has a full core
cycle. The cycle is shared as below, against the mean clock arrival at the
registers.

.. table:: Share of one core cycle on a partition hop

   ======================================================== ========
   Part                                                     Time
   ======================================================== ========
   setup uncertainty                                        33 ps
   sending partition: clock to output, port buffer, skew    222 ps
   receiving partition: port buffer, setup, skew            222 ps
   top wiring between the pins                              634 ps
   ======================================================== ========

Each partition's share is a fifth of the period. It covers a clock-to-output
delay of about 95 ps at the slow corner, a buffer that drives the port's
load, and the 30 ps by which a port register may stand from the mean clock
arrival. The top's share carries the far engine's 400 um of wire to the
table access. A BUFx4 every 100 um on M5 takes about 50 ps a segment at the
slow corner, so 400 um take about 210 ps with derate, and the rest is left
for detours and for the skew between partition clock trees.

The port delay of a partition is the cycle less the uncertainty and its own
share, 1111 - 33 - 222 = 856 ps, for inputs and outputs alike. The minimum
delay is 0, which holds each port register's hold check against an
immediate change.

Table ports
-----------

The table access lies against the notch floor, and its table pins face the
cluster's table pins across a few micrometres. Its table ports take the
specification's budgets and a top share of 55 ps (a twentieth of the period)
for the top's port buffer and the short wire.

.. table:: Table port budgets of the table access

   ============== ================== =========== =================
   Ports          Cluster budget     Top share   Partition budget
   ============== ================== =========== =================
   ``tbl_req_*``  500 ps             55 ps       555 ps
   ``tbl_rsp_*``  610 ps             55 ps       665 ps
   ============== ================== =========== =================

Cluster ports
-------------

The cluster's budgets are the specification's, in both modes, since the
wires and registers outside do not follow the shift clock. The trace and
scan ports, which the specification leaves to the project, take half the
core cycle.

.. table:: Cluster port budgets

   ============== ====== ==========
   Ports          Clock  Budget
   ============== ====== ==========
   ``hdr_in_*``   clk    445 ps
   ``hdr_out_*``  clk    555 ps
   ``tbl_req_*``  clk    500 ps
   ``tbl_rsp_*``  clk    610 ps
   ``ahb_*``      hclk   2000 ps
   ``trace_*``    clk    555 ps
   ``scan_*``     clk    555 ps (chains 0 to 6)
   ``scan_*``     hclk   555 ps (chain 7)
   ============== ====== ==========

Drivers and loads
-----------------

Partition inputs are driven by the top's repeaters and port registers, taken
as BUFx4_ASAP7_75t_R. A partition output reaches the top's first repeater
within about 25 um, which is 4.3 fF of wire at 0.17 fF/um and 0.5 fF of
input, so its load is 5 fF. A cluster output reaches its neighbour's first
cell within about 50 um, so its load is 10 fF, and the cluster's inputs are
driven by BUFx4_ASAP7_75t_R too.

Floorplan
=========

Outlines
--------

Each partition's core holds its cells and macros at the specification's
utilization, with every flip-flop counted at the size of its scan twin. The
width is fixed and the height follows, rounded up to whole rows, unless the
macro columns need more. The core lies 1.08 um inside the die on every side.

.. table:: Partition outlines from the present RTL

   ================== =========== ========== ========== ============ =============== ==============
   Level              Utilization Cells      Macros     Core         Die             Floorplan util.
   ================== =========== ========== ========== ============ =============== ==============
   ppe_engine         52%         1149 um2   1826 um2   81.84x101.25 84.00x103.41    36%
   ppe_table_access   54%         2161 um2   1873 um2   177.84x42.12 180.00x44.28    54%
   ================== =========== ========== ========== ============ =============== ==============

At 52% the engine would need a core of 70 um height. Its west column holds
three macros of 33.6 um, so that column sets the core at 101.25 um, and the
engine's utilization stays at 36% until its logic grows.

Engine
------

The macros stand in two columns flush with the side edges of the core, with
their pins facing the core. The fakeram and fakeregfile pins are on the
macro's west side, so the west column is mirrored (MY). The header-vector
banks are nearest the pin edge.

.. table:: Engine macros, bottom up

   =========== ================================ ====================== ===========
   Column      Instance                         Macro                  Orientation
   =========== ================================ ====================== ===========
   west        ``u_header_vector.u_bank_even``  fakeregfile_128x64     MY
   west        ``u_register_file.u_copy_a``     fakeregfile_128x64     MY
   west        ``u_register_file.u_copy_b``     fakeregfile_128x64     MY
   east        ``u_header_vector.u_bank_odd``   fakeregfile_128x64     R0
   east        ``u_fetch.u_prog_ram``           fakeram_256x64         R0
   =========== ================================ ====================== ===========

All 534 pins are on the south edge, on M3 and M5, between the two columns.
The ports are grouped by interface from west to east, following the data
flow, and each group gets a stretch of the edge in proportion to its pins.

.. table:: Engine pin groups, west to east

   ========== ======================================== ======
   Group      Ports                                    Pins
   ========== ======================================== ======
   load       ``load_*``                               137
   read       ``read_*``                               136
   request    ``req_*``                                73
   control    clock, reset, run, scan, done, trace     26
   data       ``data_*``                               69
   wake       ``wake_*``                               20
   program    ``prog_*``                               73
   ========== ======================================== ======

The issue select's registers (wake register, slot state, program counters
and fetch address register) are held in a box of 18 by 26 um east of the
middle of the core, between the wake pins and the program SRAM, and
placement draws the pick logic between them. West of it, a box of 6 by 12 um
is limited to 50% density, so that the priority-pick revision can add its
60 gates and one flip-flop beside the loop.

Table access
------------

Each table is a vertical lane a quarter of the core wide. Its two key
stores stand at the bottom of the lane at its sides, pins facing each other,
with the issue logic and hash unit between and above them. Stores of
neighbouring lanes stand back to back, so no narrow channel is left.

.. table:: Table access pins

   ============ ======= ==============================================================
   Ports        Edge    Place
   ============ ======= ==============================================================
   ``tbl_*``    north   table t above lane t
   ``eng_*``    south   engine e between the stores of lane e
   control      south   clock, resets and scan beside engine 2
   ============ ======= ==============================================================

Keep-outs and channels
----------------------

Rows stop 2.16 um beside and 1.08 um above and below each macro. Every gap
between two macros, or between a macro and the side of the core, is either
closed or at least 10 um wide, so that it holds logic rather than only
wires.

Power
=====

The partition grid has rails on M1, doubled on M2 along the rows at a pitch
of 0.54 um. Straps run vertically on M5 and horizontally on M6, joined to
the rails by stacked vias through M3 and M4. The M6 straps are the supply
pins, which the top joins from M7. Each macro has its own grid of closer M5
straps over it, which takes its M4 supply bars up to the M6 straps.

.. table:: Partition supply grid

   ===== ============ ========== ======== =============================
   Layer Direction    Width      Pitch    Use
   ===== ============ ========== ======== =============================
   M1    horizontal   0.018 um   0.54 um  cell rails
   M2    horizontal   0.018 um   0.54 um  rails doubled
   M5    vertical     0.12 um    5.4 um   straps
   M5    vertical     0.12 um    2.16 um  straps over macros
   M6    horizontal   0.288 um   5.4 um   straps and supply pins
   ===== ============ ========== ======== =============================

The static drop limit of 3% on each rail is shared out as 1.5% in each
partition and 1.5% in the top, because the drops add.

Scan
====

Each partition has one chain in its one clock domain. Its flip-flops are
ordered by location after global placement, in horizontal bands of 5.4 um
from the bottom up, alternately west to east and east to west, starting at
the side of ``scan_in``. SDFH has only an inverted output, so the chain
inverts at every stage. The RTL's tie of ``scan_out`` is replaced by the
last flip-flop's output through the existing port buffer.

.. table:: Partition chains from the present RTL

   ================== ======= ==============
   Level              Chains  Flip-flops
   ================== ======= ==============
   ppe_engine         1       2170
   ppe_table_access   1       2436
   ================== ======= ==============

Both are within the limit of 3,000 flip-flops a chain.
