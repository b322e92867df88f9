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
SDFHx2 replace them after the floorplan. The reset synchronizers have no
clear, so they take the same flip-flops and join the chains, none of which
ends on a synchronizer's first stage. Registers keep their RTL names and
polarity.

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

The raw resets reach only the first flip-flop of their synchronizers, which
sample them on their own clock. Each raw reset is timed on its domain's
clock with no input delay and no hold check, and is bounded to one cycle of
that domain. In shift mode the pin passes its synchronizer and reaches the
handshakes through the pin gates' test bypass, which stands beside the
pins, far from the reset pins, so the bound is one cycle of the shift
clock there, output delay included.

.. table:: Bounds on the raw resets

   ============== ============ ========= ==========================================================
   Port           Mode         Bound     Paths
   ============== ============ ========= ==========================================================
   rst_n          func         1111 ps   core synchronizer
   rst_n          shift        10000 ps  core synchronizer, the core handshakes through the bypass
   hresetn        func         4000 ps   fabric synchronizer
   hresetn        shift        10000 ps  fabric synchronizer, ``ahb_hreadyout``
   ============== ============ ========= ==========================================================

The core synchronizer's output is copied into three pin gate flip-flops,
one beside each group of handshake pins, and in shift mode each gate passes
the pin instead. The copy beside the table access drives its ``rst_n_sync``,
and the path on to the table pins is timed through the table access's view.
The synchronizer also feeds the first reset pipeline flip-flop, which drives
the partitions' ``rst`` and one second-stage flip-flop beside each top unit
and in each lane stage. The partitions' ``rst`` is synchronous and is timed
as an ordinary input.

Port budgets
============

Partition ports
---------------

Every partition port is registered on both sides of the boundary, so a hop
between partitions, or between a partition and the top, has a full core
cycle. The lanes between an engine and the table access pass through a lane
stage of the top, so each of them is two such hops. The cycle is shared as
below, against the mean clock arrival at the registers.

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
arrival. The top's share carries up to 400 um of wire. A BUFx4 every 100 um
on M5 takes about 50 ps a segment at the slow corner, so 400 um take about
210 ps with derate, and the rest is left for detours and for the skew
between partition clock trees. The far engine's lane pins lie about 220 um
of wire from the table access's along the band, and its lane stage splits
that into two hops, so each holds with room.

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

``rst_n_sync`` leaves the top's table pin gate copy and gates
``tbl_req_valid`` and ``tbl_rsp_ready`` with no register between, so its
path ends at the table pins within the cycle. Against the reply pins'
budget, the whole path has 413 ps. The top keeps 250 ps of it for the copy,
its test bypass and the wire, and the partition 163 ps for its two port
buffers and the gate. The partition's input delay on ``rst_n_sync`` is
250 ps.

Cluster ports
-------------

The cluster's budgets are the specification's, in both modes, since the
wires and registers outside do not follow the shift clock. The trace and
scan ports, which the specification leaves to the project, take half the
core cycle. In the functional mode the scan inputs have no setup check,
because no register takes its scan input while ``scan_en`` is low, and the
shift mode times the chains.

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

The cluster is an L, a 3:2 rectangle with its northeast quarter notched out
for the lookup engines. The four engines stand two by two in the west half,
the table access lies in the southeast quarter under the notch floor, and
a band of top logic runs along the whole south edge under them. Rows of port
buffers run between the table access and the notch floor, and rows of the
same height along the north edge of the west half. Each engine's lane stage
stands in the band halfway along its lanes.

.. figure:: images/ppe_cluster.png

   The cluster after global placement and global routing. The notch is
   closed to routing and shaded.

Outlines
--------

A partition's utilization is its standard-cell area over the core less the
macros, at detailed placement. The outline is sized from the measured area:
the synthesized cells, each flip-flop counted at the size of its scan twin,
are grown by what taps and repair added at the last detailed placement (5%
in the engine, 5.5% in the table access), and take the level's share of the
core less the macros. The width is fixed and the height is rounded down to
whole rows, so that the share is met. The core lies 1.08 um inside the die on
every side. The clock tree and its repair will add several points, which the
rows below the macros leave room for.

.. table:: Partition outlines from the present RTL

   ================== =========== =========== ========== ================= ============
   Level              Target      Cells       Macros     Die               Utilization
   ================== =========== =========== ========== ================= ============
   ppe_engine         52%         1,208 um2   1,826 um2  70.56 x 62.64 um  52.3%
   ppe_table_access   54%         2,279 um2   1,873 um2  142.24 x 45.63 um 54.0%
   ================== =========== =========== ========== ================= ============

The cells are those at detailed placement, taps and repair buffers included.
The engine's width follows from its macro row and the table access's from
the cluster's southeast quarter.

Engine
------

.. figure:: images/ppe_engine.png

   The engine after detailed placement, with the macro row along the north
   edge and the issue-select box over the wake pins.

The five macros stand in one row along the north edge. Their pins are all on
one side edge, on M4, so they stand in facing pairs with a pin channel
between the pin edges, and back to back elsewhere. The two header-vector
banks face each other in the west, the two register-file copies in the
middle, and the program SRAM faces the back of the second copy from the
northeast corner. The three channels share the width that the macros leave,
less 60 nm each for aligning the pins with the tracks, 6.02 to 6.04 um, and
each holds the pins' escapes and a strip of rows between the halos. The
register files stand 2.04 um below the core's top, where their M4 pins lie
on the M4 tracks. Routes leave the channels on M5 and M6 over the macros,
which block only M1 to M4.

.. table:: Engine macros, west to east

   ================================ ====================== =========== =========================
   Instance                         Macro                  Orientation West side
   ================================ ====================== =========== =========================
   ``u_header_vector.u_bank_even``  fakeregfile_128x64     MY          core edge
   ``u_header_vector.u_bank_odd``   fakeregfile_128x64     R0          pin channel, 6.02 um
   ``u_register_file.u_copy_a``     fakeregfile_128x64     MY          back to back
   ``u_register_file.u_copy_b``     fakeregfile_128x64     R0          pin channel, 6.02 um
   ``u_fetch.u_prog_ram``           fakeram_256x64         R0          pin channel, 6.04 um
   ================================ ====================== =========== =========================

All 534 pins are on the south edge, on M3 and M5, over the whole width of the
core. The ports are grouped by interface from west to east, following the
data flow, and each group gets a stretch of the edge in proportion to its
pins.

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
and fetch address register) are held in a box of 16 by 16 um in the
southeast, between the wake pins below it and the program SRAM's channel
above it, and placement draws the pick logic between them. West of it, a box
of 6 by 12 um is limited to 50% density, so that the priority-pick revision
can add its 60 gates and one flip-flop beside the loop.

Table access
------------

.. figure:: images/ppe_table_access.png

   The table access after detailed placement, four lanes with their stores.

Each table is a vertical lane a quarter of the core wide. Its two key stores
stand halfway up the lane at its sides, pins facing each other, with the
request registers below them and the issue logic and hash unit above them.
Stores of neighbouring lanes stand back to back, so no narrow channel is
left, and both long edges stay free for pins.

.. table:: Table access pins

   ============ ======= ==============================================================
   Ports        Edge    Place
   ============ ======= ==============================================================
   ``tbl_*``    north   table t over lane t
   ``eng_*``    south   engine e under lane e
   control      south   clock, resets and scan in the middle of lane 2
   ============ ======= ==============================================================

Keep-outs and channels
----------------------

Rows stop 2.16 um beside and 1.08 um above and below each macro. Every gap
between two macros, or between a macro and the side of the core, is either
closed or at least 6 um wide, so that it holds the pins' escape vias and a
strip of rows.

Cluster outline
---------------

The west half is two engine widths wide, because the engine columns abut,
plus the core margins. The 3:2 ratio then sets the height, and the notch is
the northeast quarter. The L must also hold the top's own cells at half
density beside the partitions, which would widen it if the partitions did
not. The floorplan stage works both figures out from the abstracts and the
synthesized netlist.

.. table:: Cluster outline from the present partitions and top

   ==================================================== ===================
   Figure                                               Value
   ==================================================== ===================
   engine die                                           70.56 x 62.64 um
   table access die                                     142.24 x 45.36 um
   top cells, with scan twins                           4,298 um2
   half width from the engine block                     143.35 um
   half width from the area at 50% top density          127.92 um
   die, rounded to sites and pairs of rows              286.74 x 191.16 um
   notch                                                143.37 x 95.58 um
   top rows, outside the partitions                     14,968 um2
   ==================================================== ===================

The engine block sets the outline. The top's own cells fill 29% of its rows
at the floorplan and 46% after repair. Every partition stands eight rows
(2.16 um) lower than the north edge and the notch floor would allow, so that
the partitions' floors stay level with one another and the band keeps its
shape against them. The band is 50.76 um high under the engines and
46.98 um under the table access, from the south edge of the die. The
partitions stand as listed below.

.. table:: Partition places

   ================== ==================== =========== ==================================
   Instance           Lower left corner    Orientation Place
   ================== ==================== =========== ==================================
   ``u_engine0``      (1.15, 125.28) um    R0          northwest, west column
   ``u_engine1``      (71.71, 125.28) um   R0          northwest, east column
   ``u_engine2``      (1.15, 50.76) um     R0          west half, lower row, west column
   ``u_engine3``      (71.71, 50.76) um    R0          west half, lower row, east column
   ``u_table_access`` (143.42, 46.98) um   R0          southeast, under the notch floor
   ================== ==================== =========== ==================================

The partitions' x positions lie on a grid of 0.144 um, which the pins' M3
and M5 tracks share with the top's. Each channel between partitions is at
most 12 um wide, as the table below shows.

.. table:: Channels between partitions

   ================================ ========= ================================================
   Channel                          Width     Use
   ================================ ========= ================================================
   engine rows                      11.88 um  the upper engines' pins, down to M7
   engine columns                   0         none, the columns abut
   lower east engine, table access  1.15 um   none, the table access is just inside its quarter
   ================================ ========= ================================================

The upper engines' pins face the channel between the rows, and their wires
cross the lower engines on M7, north to south. Global placement keeps the
top's logic out of that channel with a soft blockage, so that no wire is
pulled back across the lower engines. Wider channels between the engine
columns, and beside the table access, drew wires and logic off M7 and
overflowed (``runs/cluster_floorplan.rst``). The notch is closed on M1 to M7,
because the router works on the die's bounding box.

Cluster pins
------------

The cluster's pins stand on the edges of the L as listed below. Pins on a
side edge take M4 and M6, pins on the north and south edges M5 and M7. Each
table pin stands on the notch floor straight above the table access pin on
its net, on that pin's layer. Every switching port meets a buffer of the
top, and repair leaves the wire between port and buffer alone.

Of the eight rows under the notch floor, four are the table access's halo
and four carry the table ports' buffers. The eight rows along the north
edge of the west half leave four for the north ports' buffers in the same
way. The stitching stage, after global placement, puts each table or north
port's buffer in the free site of these rows nearest its pin and fixes it,
holds a table port's wire to the table access pin as well, and closes the
rows' other sites with hard blockages, so that no other cell stands there
until the detailed route's fillers close them as every other row. Fillers
in their place made every round of the repair on extracted wires fail.
Reply inputs and the request ready inputs take a delay cell (HB1xp67) for
hold at the table access, the rest BUFx2. Global placement keeps its
cells out of these rows with a soft blockage, since fixed cells there before
it made the placer raise its target density to 0.71 and skip its
routability passes (``runs/cluster_ports.rst``). The ports of the west and
south edges have their buffers in the row nearest their pins.

The trace register and its reset flip-flop are fenced in the top six rows
of the channel between the engine rows, under the trace pins, so that each
trace output crosses one engine on its way to its buffer at the north edge.

.. table:: Cluster pin edges

   ================================================ ============== ===========================
   Ports                                            Edge           Stretch
   ================================================ ============== ===========================
   ``hdr_in_*``                                     west           the band
   ``hdr_out_*``, ``clk``, ``rst_n``                south          under the engines
   ``ahb_*``, ``scan_*``, ``trace_*``, ``hclk``,    north          over the engines
   ``hresetn``
   ``tbl_*``                                        notch floor    over the table access pins
   ================================================ ============== ===========================

Lane stages
-----------

Each engine's lane stage stands in a box of its own in the band, with its
registers, clock gates, reset flip-flop and the logic and inverters on its
lanes. The stitching stage moves it there after global placement, which
would leave it at the table access, and takes off the buffers that global
placement had put on its lanes. The box is placed halfway along the lanes'
route, from the mean of the engine's lane pins down into the band, along it
and up to the mean of the table access pins of that engine, whose length
the table below gives. A box whose middle falls under the east engine
column moves to the nearer side of it, since that stretch of the band
carries every lane to the table access and the upper east engine's lanes
come down into it. Boxes stand at least a box's width apart. Each box is
three times as high as it is wide and filled to 30%, since every register
in it ends two long wires, and its top stands 10.8 um under the
partitions' halo, below the strip that the partitions' pins crowd.

.. table:: Lane stage boxes from the present RTL

   ================== ============== ===================================== ==========
   Stage              Engine         Box, lower left to upper right        Route
   ================== ============== ===================================== ==========
   ``u_lane_stage0``  ``u_engine0``  (61.35, 3.24) to (71.71, 35.10) um    263 um
   ``u_lane_stage1``  ``u_engine1``  (142.27, 3.51) to (152.69, 35.10) um  222 um
   ``u_lane_stage2``  ``u_engine2``  (163.14, 3.24) to (173.60, 35.10) um  236 um
   ``u_lane_stage3``  ``u_engine3``  (184.04, 3.24) to (194.44, 35.10) um  196 um
   ================== ============== ===================================== ==========

Each half of the far engine's lanes is about 130 um along this route. Its
global routes after the tree run 164 um from the stage to the engine and
138 um from the table access to the stage in the median, with the band's
detours, and every lane keeps 103 ps or more of setup slack at SS.

Resets and pin gates
--------------------

Each top unit's second reset flip-flop (``u_reset_dispatcher``,
``u_reset_assembler`` and ``u_reset_registers``) moves after global
placement to the median place of its unit's registers, so that the reset's
wide tree starts inside the unit. The trace register's stands in the trace
fence and each lane stage's in its box. Each pin gate copy is fixed beside
its pins after global placement, with the test bypass and the cells
between it and its pin in the same row. ``u_gate_hdr_in`` stands in the row
nearest ``hdr_in_tready`` at the west edge, ``u_gate_hdr_out`` in the row
nearest ``hdr_out_tvalid`` at the south edge, and ``u_gate_table`` in the row
under the table access's ``rst_n_sync`` pin.

Routing layers
--------------

The partitions route on M2 to M6 and the top on M2 to M7. Each partition's
abstract blocks M1 to M6 over its whole outline, so the top crosses a
partition only on M7, which runs north to south.

Clock trees
===========

Each level's trees are built after detailed placement, from buffers alone
(BUFx4, BUFx8 and BUFx12f) with a root of BUFx12f, at most 25 ps of skew,
60 ps of slew at the register pins and leaves of at most 20 registers. Clock
wires are estimated on M5, whose resistance is about a third of the
platform's clock estimate, and route on M4 to M6 in a partition and M4 to M7
at the top.

The SRAMs' clock pins are taken off the net while the tree is built, since
the tree builder would give them a tree of their own, clocked far from their
registers. Each then gets a buffer of its own beside the macro, fed from the
leaf whose driver stands nearest. The engine's select group keeps its leaf
with room for the revision's extra flip-flop, because no leaf takes more
than 20 registers, and its spare box stays at half density.

The constraints are read again once the trees stand, so that the port
budgets count from the registers' mean arrival, as sign-off counts them.
Setup and hold are then repaired with the slow and fast libraries loaded
together, hold once in the functional mode and once with ``scan_en`` and
``scan_mode`` high, so that the shift paths get their delay too. Hold repair
aims 6 ps past zero, since flat timing reads hold inside a partition a few
picoseconds worse than the partition alone. The kit's two smaller delay
cells serve hold repair only.

A clock gate stands near the root and sees its clock about 100 ps before the
registers' mean. Where an input port reaches a gate's enable with less than
30 ps in hand (15 ps in the table access), one buffer before the gate's
clock pin delays the gate and its registers by about 30 ps. More would move
port registers over sign-off's port skew limit. The gates are checked again
after repair, which resizes them and their enables' logic. The table access
then delays only a gate that misses, since each delay puts the gate's 71
registers about 25 ps after the others, and with all eight request gates
delayed its registers spread over 72 ps. Repair may not use the DC clock gates
(ICGx2p67DC to ICGx8DC), whose enable needs about 107 ps of setup at SS,
against 60 ps for ICGx1 to ICGx5.

At the cluster, the tree builder starts each partition by the latency that
its view gives, the latest of its registers. Buffers before each
partition's clock pin then bring the mean of the partition's registers, read
from its own final clock report, to the top's own mean, within 12 ps. The
table ports, which are timed against the mean on both sides of the notch,
need that balance for setup and hold. The global route after the tree makes
the top's clock wires in the band longer than their estimate, by more than
those to the partitions' pins, so that stage balances the partition clocks
once more on its routed wires. ``runs/clock_trees.rst`` and
``runs/cluster_ports.rst`` record how these choices were made.

Routing
=======

Each level is routed globally after the tree, repaired on the routed wires'
parasitics and routed again incrementally, then routed in detail. Repair on
extracted parasitics follows in rounds, each routed again, before plain
fillers close every row. Decap cells are left out, because placed after
routing they can break the spacing to wires. The kit's technology LEF has no
antenna rules, so the antenna check finds nothing, and the router cures what
it would find. The router's own check of the filled layout gives the count
of violations in the run table.

Without help, the router packs the cluster's wires between the engines and
the table access into the strip of the band just under the partitions,
where the partitions' pins and the upper engines' wires coming down from M7
meet them, and leaves the rest of the band under a third full. The global
route that gives the detailed route its guides therefore has less capacity
on M2, M4 and M6 in three steps of 5.4 um under the lowest partition's
floor, 45%, 30% and 15% less from the top down, and so has the placed
cluster's global route. The repair after the clock tree routes without the
steps, because on their crowded wires it added buffers by the thousand
(``runs/cluster_band.rst``).

The final stage writes the GDS, with the kit's cell layouts merged in and
the SRAM macros left empty, since they have no layout, and the DEF that
sign-off reads. The partitions' GDS files stand in for their blocks in the
cluster's GDS. Extraction then gives the SPEF, and the netlist and the
constraints as read are written beside it.

The SRAM pins lie on M4 at the macros' side edges. The router reaches a pin
only on a track of its layer, so each engine macro goes down from flush with
the core's top until its pins lie on the M4 tracks, which repeat every eight
rows, and moves east until the vertical tracks pass through its pin edges.
The 128x64 register file's M4 supply bars begin 48 nm from its pin edge,
outside its M4 obstruction, so the engine reads a copy of its LEF, written
into the build folder, whose M4 obstruction covers the whole macro, as the
fakeram's does. Signal wires then reach its pins from the channel alone.

The routed levels reach the figures below at the slow corner for setup and
the fast corner for hold, on extracted parasitics, from the whole sign-off
runs of the clean run of commit ca75c07 (``runs/signoff_runs.rst``, section
1), with cell areas as sign-off counts them. The cluster's rest on the
partitions' views, and flat timing across the hierarchy reads its setup
9.7 ps worse and its hold 0.4 ps worse. The SRAM macros have typical views only, so
every slack through them is an estimate.

.. table:: Routed levels

   ================== ============ ============ =============== ============= ============
   Level              Setup, SS    Hold, FF     Router markers  Utilization   Cell area
   ================== ============ ============ =============== ============= ============
   ppe_engine         +15.2 ps     +8.6 ps      0               61.8%         1,396 um2
   ppe_table_access   +8.6 ps      +6.4 ps      0               61.9%         2,555 um2
   ppe_cluster        +30.8 ps     +8.8 ps      0               not judged    6,891 um2
   ppe_engine, ECO    +12.0 ps     +7.7 ps      0               62.4%         1,410 um2
   ================== ============ ============ =============== ============= ============

The engine's router leaves four markers between the obstructions of two
register files that stand back to back 8 nm apart, which sign-off's routing
check does not count. The cluster's table ports stop 72 nm
short of the notch floor, which the router takes as an obstruction
(``runs/cluster_route.rst``).

Hand-off views
==============

``make handoff`` builds, for every level of both revisions, the GDS, DEF,
netlist and SPEF of the final stage, the abstract LEF, Liberty views at the
slow, typical and fast corners, and the constraints of the functional and
shift modes written flat, and collects them under
``build/handoff/REVISION/LEVEL``. Each Liberty view is written in a session of its
own, with the level's final netlist, its extracted parasitics and its
propagated trees, because a session with several corners loaded would give
the fast view the slow clock-to-output. The views are written from
``constraints/LEVEL.views.sdc``, which has no input driver, since the timing
model would count the driver's delay into every arc. It leaves ``scan_en``
free, so that the views hold the arcs of both modes.

The cluster is synthesized against the partitions' slow views, and its
layout stages time the partitions by their slow and fast views. CI runs no
tree or routing, and builds the partitions' views from detailed placement
instead, with ideal clocks.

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

The top grid has the same rails and M5 and M6 straps wherever the top has
rows. M7 straps run north to south across the whole L, over the partitions
too. Each partition has a grid of its own, at whose edges the core grid's
straps end. An engine's grid has M7 straps in line with the core grid's,
and short pieces of M7 join each pair of straps end to end. The table
access, which draws the most current, has M7 straps at half the pitch over
it, every other one in line with a core grid strap. Where an M7 strap
crosses a partition's M6 straps, vias join them. The vias between M6 and M7
have their cuts 78 nm apart, because the default array stands closer than
the via spacing rule allows.

Sign-off draws a partition's current at the middle of each of its M6 pin
shapes, so the top's share of the drop lies on the M6 run from there to the
nearest via. Each partition's grid therefore has one more pair of M7 straps
astride that middle, VSS to the west and VDD to the east, 0.4 um from it.
Where an in-line pair stands too close for the straps' spacing, the pair
moves away from it just as far as the spacing needs, 0.07 um at the west
engines and 0.14 um at the table access. The engines of a column share
their middle, so their extra straps are joined end to end across the
channel like the others.

Every M7 strap is a supply pin along its whole length, since the chip's grid
drops its vias onto the straps wherever it crosses them. The router makes
pins only of the straps' pieces that reach the die's edge, so the power
stage adds the rest.

.. table:: Top supply grid

   ===== ============ ========== ======== =============================
   Layer Direction    Width      Pitch    Use
   ===== ============ ========== ======== =============================
   M1    horizontal   0.018 um   0.54 um  cell rails
   M2    horizontal   0.018 um   0.54 um  rails doubled
   M5    vertical     0.12 um    5.4 um   straps in the top's area
   M6    horizontal   0.288 um   5.4 um   straps in the top's area
   M7    vertical     0.544 um   10.8 um  straps over the whole L, supply pins
   M7    vertical     0.544 um   5.4 um   straps over the table access
   M7    vertical     0.544 um   none     one pair astride each partition's middle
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

The cluster has eight chains at its pins, one clock domain each. Chains 0 to
3 start in an engine and chain 4 in the table access, and each goes on
through top flip-flops of the core clock, ordered in the same bands. Chains 5
and 6 hold further core-clock flip-flops, and chain 7 the fabric clock's.
The core clock's flip-flops are shared evenly among its seven chains. Each
chain's run of top flip-flops is turned so that it ends on the flip-flop
nearest the chain's scan output, and no chain ends on a synchronizer's first
stage. The lane stages, reset flip-flops and pin gate copies move before the
chains are ordered, so that each joins the chain by its final place.

.. table:: Chains from the present RTL

   ================== ====== ============ =========================================
   Level              Chain  Flip-flops   Path
   ================== ====== ============ =========================================
   ppe_engine         0      2,169        ``scan_in`` to ``scan_out``
   ppe_table_access   0      2,436        ``scan_in`` to ``scan_out``
   ppe_cluster        0-3    2,819 each   one engine, then 650 top flip-flops
   ppe_cluster        4      2,819        table access, then 383 top flip-flops
   ppe_cluster        5      2,819        top flip-flops, ``clk``
   ppe_cluster        6      2,815        top flip-flops, ``clk``
   ppe_cluster        7      176          top flip-flops, ``hclk``
   ================== ====== ============ =========================================

Every chain is within the limit of 3,000 flip-flops.

Pictures
========

``make images`` draws the pictures of this document from each level's last
layout, and the cluster's congestion map in ``runs/`` from its global route.
