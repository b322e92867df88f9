=============
Cluster Ports
=============

.. sectnum::

Run
===

Sign-off's electrical check of the routed cluster found 725 ports that meet
logic with no buffer: the 724 table ports, which run straight to the table
access's pins across the notch floor, and ``hdr_in_tvalid``. The earlier
tries at a row of table port buffers (``cluster_route.rst``) had each moved
the global placement, after which setup repair stalled on two port paths,
``u_table_access/scan_in`` and ``trace_pc[16]``. The runs below first took
those two paths apart, then traced the lost buffer, then tried the strip
again with the placement fixed by script. Every run went from the
floorplan with the partitions' final views, four threads each, and was
judged at the global route after the clock tree.

Scan and trace paths
====================

The scan inputs and the trace outputs stand on the north edge of the west
half, as the plan puts them. The upper engines are flush with that edge, so
no cell of the top can stand near those pins, and each of their wires
crosses one or both engines on M7 with no buffer on the way.

``scan_in[4]`` starts chain 4 at the table access's ``scan_in`` pin, about
250 um of wire away. The functional mode held ``scan_en`` low, yet timed the
path through each scan flip-flop's SI pin against the full 555 ps budget,
since the timer does not follow the scan enable into the flip-flop. In
that mode no register takes its scan input, which sign-off's equivalence
check proves with ``scan_en`` at 0 against the RTL, which has no scan path.
The functional constraints now give the scan inputs no setup check, with
that reason beside the exception. The shift mode still times every chain,
and the hold check stays in both modes.

``trace_pc[16]`` leaves ``u_trace_register``, which global placement put
anywhere between the engines' trace pins in the band and the north edge.
In the routed layout before this change, ``trace_pc[15]`` kept 5.7 ps,
through nine buffers and 388 ps of wire, from a register in the band whose
clock came 74 ps after the mean. The trace register and the inverters on
its outputs now stand in a fence of six rows in the channel between the
engine rows, under the trace pins, so that each output crosses the upper
engine alone. The paths from the engines to the register take a whole
cycle less the engines' own 255 ps. At global placement the trace outputs
then kept 81 ps, where the same run without the fence missed by 113 ps.

Lost port buffer
================

The synthesized netlist has no port buffers at the cluster. The timing-driven
global placement added one to every port that it found on a late path, and
the repairs of later stages the rest, except where a port has a single load.
``hdr_in_tvalid`` drives one AND gate of the dispatcher. Global placement gave
it ``rebuffer1360``, and the setup repair of detailed placement took that
buffer out again, since removing buffers is one of its moves, and nothing
put one back. The stitching stage now gives every switching port that has
none a buffer beside the cells of its net, and holds the wire between port
and buffer, so that no repair can take the buffer out. The first version
took the supply ports for switching ports and buffered ``VDD`` and ``VSS``,
which the router refused, and now skips every net that is not a signal.

A buffer added beside its loads left the held wire from the port long.
Sign-off then found the scan and mode inputs' buffers at 0.55 ns and 0.49 ns
of slew against 0.32 ns, and two buffers of AHB inputs that global
placement had left in the band at 0.42 ns. Every port buffer, found or
added, now stands in the row nearest to its pin, and repair buffers the
wire from it onwards.

The scan enable's tree
======================

With the port buffers at their pins, sign-off found 45 pins of the scan
enable's tree in the output assembler over the slew limit, the worst at
0.365 ns, where one BUFx2 drove 45 scan enables. The flow's timer read
22 ps there, because both modes hold ``scan_en`` and ``scan_mode`` by case
analysis and the timer then gives their nets no transition, so no repair
ever saw the tree. Sign-off reads the slews regardless. The cluster's stage
after the tree now repairs slew and load once more with both inputs free
and a fifth of the limit in hand.

The reset gate
==============

With the trace fence and the port buffers in place and no strip, the global
route after the tree missed by 249.5 ps on the path from the core
synchronizer's last flip-flop to ``tbl_rsp_ready[0]`` through the table
access's ``rst_n_sync`` pin. The flip-flop was fixed under that pin, but the
inverter and the test bypass (``OA222x2``) between them were not, and
repair strung six buffers to them. They now follow the flip-flop in the
same row.

Strip of table port buffers
===========================

Each table port got its buffer in a strip of rows between the table access
and the notch floor, placed by script in the free site nearest its port,
fixed, and with both of its wires held. Reply inputs took ``HB1xp67`` for
hold, the rest ``BUFx2``. The table access stood that many rows lower, and
hard blockages closed the strip's free sites to every other cell. The 724
buffers stood on average 0.18 um and at most 1.0 um from their ports.

.. table:: Global route after the clock tree

   ================================= ============= =========== ========== ============ ==========
   Run                               First routes  Long wires  Buffers    Overflow     Setup
                                     over, edges   repaired    inserted   after, edges at SS
   ================================= ============= =========== ========== ============ ==========
   before (commit cda890e)           12,108        2,769       7,227      0            +11.0 ps
   scan exception alone              14,344        3,710       not kept   0            -31.8 ps
   strip, 8 rows, alone              not kept      5,003       not kept   2            -429.8 ps
   strip, 8 rows, fence, buffers     21,555        4,197       10,853     6            -1,086.5 ps
   strip, 9 rows, fence, buffers     17,872        4,170       11,440     7            -624.1 ps
   strip, 8 rows, spread guides      40,467        5,458       17,298     287          -2,696.8 ps
   no strip, fence, buffers          11,796        3,056       7,322      0            -249.5 ps
   ================================= ============= =========== ========== ============ ==========

The first three columns come from the repair of slew and load that follows
the route. With the strip, the first route overflowed half as many gcell
edges again, all in the band under the lower engines and the table access,
and the repair answered the detours with up to 17,000 buffers. The clock
nets' routes grew with them, so that one top register's clock came 711 ps
after the edge, against 360 ps at an engine's pin. The nine-row strip put
the table access's south edge on a boundary of the router's cells, which
left the whole row of cells under it free, and did not help. The spread
guides of the detailed route, given to this route as well, made it far
worse.

These runs did not find the cause, which section Strip diagnosis gives.
The strip moves the table access 2.16 um down and adds 724 fixed cells and
724 nets in a part of the die that carries no other wire, and every run with
it crowded the band under the partitions. The strip is out of the flow
again. Its scripts are kept in commit 2fd7dd8.

Strip diagnosis
===============

The strip was built once more on the flow of commit fb9d5dc, with the flow
changes of commit 7c5d6a1 reversed by hand (8 rows, everything else as at
fb9d5dc), from the floorplan to the global route after the clock tree. Two
more variants took its parts apart. In the first, the table access stood 8
rows lower and the strip's rows were closed by the same hard blockages, but
the table ports kept their plain held wires. In the second, the table access
stood as low, and the rows above it were removed with their taps instead of
closed. The baseline is the base build of fb9d5dc. None of the variants is
committed, and each ran once.

``spread_routes`` is called by the placed global route
(``flow/global_route.tcl``) and by the detailed route
(``flow/detail_route.tcl``) alone. The stage after the clock tree
(``flow/route_guides.tcl``) lays no step, so the steps cannot explain its
route. The overflow that the strip adds there is not in the strip just under
the partitions' floors either (324 to 386 gcell edges over tracks after
repair) but in the band below it (223 to 894) and under the table access
(680 to 1,645). The hypothesis that the strip moves the steps under that hot
spot is therefore refuted for this stage.

The first route of the stage is not where the band overflows. The router's
count of its first routes rose from 13,677 to 16,566 gcell edges, but that
count is taken before the router's own passes against congestion, and the
route that repair starts from kept 0 and 2 edges over. The overflow comes
with the repairs that follow. The gcell edges over their tracks were counted
on the route's segments with the capacities of
``scripts/congestion_map.py``, in the band under the partitions, the gcells
within 8 um of the table access's southwest corner and the band under the
table access. The table below gives the figures of the four runs.

.. table:: Global route after the clock tree, one run of each

   ========================================== ========== ========== ============= ============
   Figure                                     Baseline   Strip      Rows closed,  Rows
                                                                    no buffers    removed
   ========================================== ========== ========== ============= ============
   routing estimates in global placement      4          1          1             4
   last estimate, top 1% over its target      1.29       2.94       2.71          1.30
   top cell area under the table, um2         2,000      1,678      1,664         1,930
   top cell area under the engines, um2       3,170      3,689      3,454         3,294
   router's count of first routes, edges      13,677     16,566     17,606        13,016
   band edges over tracks, first route        27         94         84            33
   hold endpoints under 6 ps, first route     19         687        339           664
   setup after the slew and wire repair       -64.0 ps   -377.2 ps  -364.6 ps     -157.1 ps
   cells added by the stage's repairs         12,264     13,822     28,265        14,871
   band edges over tracks, after repair       1,433      3,371      15,618        1,792
   setup at SS                                +8.3 ps    -155.3 ps  -769.0 ps     -176.1 ps
   hold at FF                                 +9.1 ps    -6.0 ps    -30.3 ps      +2.2 ps
   ========================================== ========== ========== ============= ============

The cause is the hard blockages over the strip's free sites, through global
placement. With them, global placement made one routing estimate, found its
top 1% at 2.7 to 2.9 times its target, and ended at its overflow target
without the routability passes that spread the crowded places, with the port
buffers and without them. With the rows removed instead, it made four
passes, as in the baseline. Without those passes the top's logic left the
band under the table access (16% less cell area in the strip run) for the
band under the engines, the strip just under their floors (32% more) and the
table access's southwest corner (2.4 times as much), and the repairs after
the route put their cells there as well. The run without port buffers found
4,364 long wires against 3,035 and added more than twice the cells of the
baseline.

Hold repair adds to it in the strip run. It placed 2,607 more hold buffers
than the baseline over the clock tree and this stage, 1,217 of them on the
``hdr_in_tdata`` inputs to the dispatcher, whose clock came 15 ps later at
FF. Hold repair grew about as much with the rows removed (664 endpoints
under the margin, 1,842 more hold buffers), while the band there overflowed
only a quarter more than in the baseline, so the hold buffers alone do not
explain the overflow.

The port buffers themselves cost little. The 1,448 strip nets route in 2.4
mm, the longest in 3.4 um, none detours round the table access, and no
repair cell stands in the strip. On the 2,865 gcell edges over tracks that
only the strip run has, 72% of the wires belong to the lanes between the
engines and the table access (their repair buffers included), 23% to other
repair buffers' nets, 0.3% to clock nets, and none to a port net. The
repairs placed their cells as follows.

.. table:: Cells added by the repairs of the stage, by region

   =================================== ========== ========== ============= ============
   Region                              Baseline   Strip      Rows closed,  Rows
                                                             no buffers    removed
   =================================== ========== ========== ============= ============
   band under the engines              5,170      7,052      16,455        6,680
   strip just under their floors       1,646      1,131      3,772         2,099
   table access's southwest corner     312        629        1,356         442
   band under the table access         3,340      3,737      4,406         3,701
   channel between the engine rows     1,796      1,273      2,276         1,949
   strip above the table access        0          0          0             0
   =================================== ========== ========== ============= ============

A lower table access has a cost of its own. With the rows removed, setup
missed by 176 ps on the path from ``u_reset_control.u_core_sync.stage2``,
which stands fixed under the table access's ``rst_n_sync`` pin, across the
band to ``hdr_in_tready``. The strip run missed by 155 ps on the same path,
which met in the baseline with more than 38 ps. The strip run's report of
the stage reads as follows.

::

   setup WNS                    -155.3 ps
   worst hold slack               -6.0 ps
   cell area                    6606.1 um2
    slack ps levels  start                                                        end
     -155.3     14  u_reset_control.u_core_sync.stage2$_DFF_P_/QN                hdr_in_tready
     -126.4     16  rst_n                                                        hdr_in_tready
   route overflow                    2 gcell edges
   die over routable              17.6 %

A run with the strip's rows
left open to every cell was stopped, since global placement put cells there,
the router counted 59,626 edges over in its first routes, and the slew and
wire repair inserted 36,240 buffers.

Port rows
=========

The strip came back with every partition set lower by the same number of
rows, so that the partitions' floors stay level and the band keeps its shape
against them, as the plan now asks. Rows as high stand free along the north
edge of the west half. Each try went from the floorplan on the partitions'
final views at four threads and was judged at the global route after the
clock tree. The baseline is the same stage of commit fb9d5dc.

The first try dropped every partition by 19 rows (5.13 um, nine of the
router's 0.57 um gcells, so that the gcell grid kept its place under the
partitions), put the buffers of the north ports and of the table ports in
the rows under their pins before global placement, and closed the rows'
free sites with hard blockages. It overflowed as the strip had. Filler
cells in place of the blockages left global placement with a single
routability estimate, as the blockages had in the strip diagnosis above,
and so did soft blockages. The placer's log showed why: its timing passes raised
the target density from 0.50 to 0.71, where the baseline's went to 0.54, and
it then skipped its routability passes. A run with the same rows and no port
buffers at all kept the target at 0.50 and made all its passes, so the
fixed port buffers in the rows before global placement set it off. Asking
for the routability passes outright (``-routability_driven``) brought them
back, with 19 rows and with 8. The buffers then moved to the stitching stage,
after global placement, which leaves the placer's target at 0.50 without the
option.

The north ports' buffers at their pins slowed the lanes from the table
access to the upper east engine, ``u_table_access/eng_data_word`` to
``u_engine1/data_word``, by about 150 ps in two runs against a third without
them. The north ports therefore keep their buffers in the top rows of the
channel between the engine rows, and the north rows are filled. The chain
ends were also moved to the flip-flop of each chain's run nearest its scan
output, after one run missed by 121 ps on ``scan_out[1]`` from a flip-flop at
the far southeast corner of the band.

.. table:: Global route after the clock tree, one run of each

   ================================================= ========= ========= ============== ========= ======== =========
   Try                                               Rows      Routab.   First routes   Setup     Hold     Cell
                                                               estimates over, edges    at SS     at FF    area um2
   ================================================= ========= ========= ============== ========= ======== =========
   baseline, no port rows                            0         4         13,677         +8.3 ps   +9.1 ps  6,318
   buffers before placement, hard blockages          19        not kept  16,734         -654.4    -72.8    7,855
   the same, filler cells in place of blockages      19        1         not judged     \-        \-       \-
   fillers, routability passes asked for             19        5         14,331         -510.7    -11.1    7,373
   fillers, routability passes asked for             8         4         14,416         -67.3     +6.1     6,690
   soft blockages, buffers before placement, asked   8         \-        \-             -259.2    +5.8     \-
   buffers at the stitching, rows filled then        8         3         12,010         -125.8    +4.0     6,762
   the same, chain ends nearest the scan outputs     8         3         16,103         -139.6    -7.3     \-
   the same, table port buffers only                 8         3         17,416         -25.3     +11.6    \-
   ================================================= ========= ========= ============== ========= ======== =========

The same recipe with a drop of 19 rows read -2,322.1 ps at the same stage,
so the band cannot give up 5.13 um of height, and the drop stays at eight
rows (2.16 um): four for the partitions' halo and four for buffers. That is
not a whole number of gcells, which the strip diagnosis showed does not
matter at this stage.

Three of the tries were routed in detail. The first, with fillers and the
routability passes asked for, ended with 1,380 markers around the table
access's southwest corner and -132.2 ps. The second, with the north and
table ports' buffers placed by the stitching stage, was stopped when the
router's count fell from 76,256 to 12,277 in five iterations, where the
baseline's reaches zero in four. The third, with the table ports' buffers
alone (commit 5035705), routed with no marker and missed setup at SS on the
far engine's lanes to the table access. The figures below come from the
flow's own timing of the extracted layout.

.. table:: Routed cluster with the table port buffers

   ==================================== ==================== ====================
   Figure                               Baseline (fb9d5dc)   Port rows (5035705)
   ==================================== ==================== ====================
   router's markers after repair        0                    0
   setup at SS, final stage             +26.5 ps             -138.5 ps
   hold at FF, final stage              +10.3 ps             +8.4 ps
   top cell area                        6,348 um2            6,546 um2
   ==================================== ==================== ====================

::

    slack ps levels  start                                                        end
     -138.5     14  u_engine0/req_table[0]                                       u_table_access/eng_req_table[0]
     -118.0     13  u_table_access/eng_data_word[57]                             u_engine0/data_word[57]
      -87.9     13  u_engine0/req_key[29]                                        u_table_access/eng_req_key[29]
      -77.0     21  u_reset_control.core_reset$_DFF_P_/QN                        u_dispatcher.ready_q$_DFF_P_/D

Sign-off's electrical and slack checks ran on that layout alone
(``--only electrical,slack``). The port buffer item passed, with a buffer
at every table port, but two repair buffers' inputs broke the slew limit
and setup missed at SS.

::

   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 2 pins over; worst load_slew20150/A 0.4413 ns (at most 0.32), load_slew29345/A 0.4213 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.12413 ns (at least 0), u_engine0/req_table[0] to u_table_access/eng_req_table[0]; 38 of 17864 endpoints miss, by 1.06 ns in all
   figures: period_ns=1.111 setup_slack_ns=-0.12413 hold_slack_ns=0.007441

The global route after the tree had read -25.3 ps for the same layout, so
the detailed route, whose global route lays the capacity steps under the
partitions, lost the rest on the lanes of ``u_engine0``, the engine farthest
from the table access. Commit 86fc883 takes the port rows out again, and
the flow is the one of commit fb9d5dc. The 724 table ports stay unbuffered
in ``signoff/pending`` with this figure, after three tries based on a
diagnosis.

Lane stages
===========

The top's RTL then changed after the freeze (``runs/rtl_freeze.rst``). Each
engine's lanes pass through a lane stage of the top, which splits every
lane between an engine and the table access into two cycles. The core
reset's second stage is one flip-flop beside each top unit, and a copy of
the pin gate stands beside each group of handshake pins. The top
synthesized to 18,768 cells against its ceiling of 20,000, with 8,858
registers. The runs below went from the floorplan with the partitions'
final views at four threads, on the port rows of commit 5035705, and were
judged at the global route after the clock tree. The two runs on the frozen
RTL came first, and the first of them reproduced the record's -25.3 ps.

North rows
----------

Each north port (scan, AHB-Lite, trace and ``hresetn``) now gets its buffer
in the rows along the north edge of the west half, fixed by the stitching
stage with the table ports' buffers, and the rows' other sites are filled.
On the frozen RTL this cost the data lanes from the table access to the
upper east engine 114 ps, as the earlier tries had found. With the lane
stages the same rows cost nothing that a run can tell: without them the
stage read -152.6 ps on ``hdr_in_tuser[8]`` to the dispatcher, against
-71.8 ps with them, from the same flow. The north rows stay.

Placing the stages
------------------

Each stage, its registers and clock gates with the logic and inverters on
its lanes, is found by its instance name on the netlist. Its engine and
table access pins are those that its registers drive or are driven by
through one cell of logic and the buffers on the wires. The stage is then
placed halfway along its lanes' route, from the mean of its engine pins down
into the band, along it and up to the mean of its table access pins.

Fences for the stages before global placement pushed the dispatcher, the
core registers and the output assembler apart (the core registers' median
moved from 165 um to 208 um), and the repair after the tree's global route
then added up to 18,000 buffers in its first pass. The program broadcast
from the core registers to the four engines took 28 to 36 buffers a bit.
Fences at the top of the band went the same way and ended in a failed
legal placement. Left to itself, global placement put all four stages at
the top of the band under the table access, which is where the band had
room, and the far engine's lanes ran about 220 um from its pins to its
stage.

The stitching stage therefore moves each stage after global placement, so
that the units keep their places. Global placement had buffered the lanes
towards the stage's first place, and the first move left the inverters in
front of the engine's pins behind: ``u_lane_stage0.engine_data_word[10]``
then ran east to its inverter at x = 162 um and back, through 29 cells,
at -383.9 ps. The move now takes the lanes' buffers off and the logic and
inverters along. Boxes twice as wide as high at the top of the band made
hot spots at each box in the congestion map, since every lane leaves a
box along its short side. Boxes three times as high as wide, their tops 40
rows under the partitions' halo, spread the lanes over the band's height.

The tree's global route then made the top's registers 76 ps later and the
table access's pin only 39 ps later, so the table ports missed setup by
62.7 ps and hold by 44.0 ps against the top's reference register. The
partition clocks are now balanced once more after the repairs of that stage
(``balance_partition_clocks`` in ``flow/ppe_cluster.tcl``).

The detailed routes of the high boxes 40 rows lower did not converge. With
the capacity steps under the partitions' floors they stood at 21,784
markers after five iterations, and at 22,852 without the steps, so the
steps do not decide it. The markers stood at x = 120 to 160 um, where the
boxes of ``u_lane_stage1`` and ``u_lane_stage2`` abutted under the lower east
engine. Boxes filled to 30% and kept a box's width apart fell from 72,537
markers to 1,935 in six iterations, all of them between x = 120 and 150 um,
and then stayed between 1,100 and 4,400 for the 35 minutes more that an
hour's limit gave them. That stretch of the band, under the
east engine column, carries every lane to the table access, and the upper
east engine's lanes come down into it across the lower east engine's pins.
A box whose middle falls under that column now moves to the nearer side of
it, and the boxes east of it keep a box's width apart. The first repair of
the stage then inserted 8,140 buffers, near the frozen RTL's 7,578, and the
stage met setup and hold.

The table below gives every try at the global route after the tree, one run
of each.

.. table:: Global route after the clock tree

   ===================================================== ===== ========== ============ ========== ========= =========
   Try                                                   North Setup      TNS          Hold       Overflow  Top cell
                                                         rows  at SS      at SS        at FF      edges     area um2
   ===================================================== ===== ========== ============ ========== ========= =========
   frozen RTL, table port rows (commit 5035705)          no    -25.3 ps   -179 ps      +11.6 ps   3         6,546
   frozen RTL, and the north rows                        yes   -139.6 ps  -1,061 ps    -7.3 ps    9         6,821
   fences in the band's middle before global placement   yes   -2,939 ps  -1.45e6 ps   -301 ps    4         9,984
   the same without the north rows                       no    stopped    \-           \-         \-        \-
   fences at the top of the band                         yes   failed     \-           \-         \-        \-
   no placement of the stages                            yes   -84.1 ps   -418 ps      +7.1 ps    8         7,204
   wide boxes at the top, moved after placement          yes   -383.9 ps  -44,000 ps   -72.5 ps   0         8,332
   the same with the lanes' buffers off, logic along     yes   failed     \-           \-         \-        \-
   the same without the north rows                       no    -326.2 ps  -39,669 ps   -105.5 ps  1         7,675
   high boxes at the top of the band                     yes   -242.4 ps  -17,091 ps   -12.3 ps   3         8,277
   high boxes 40 rows lower                              no    -248.2 ps  -3,671 ps    -6.7 ps    5         7,560
   high boxes 40 rows lower                              yes   -62.7 ps   -1,511 ps    -44.0 ps   0         7,426
   the same, partition clocks balanced again             yes   -55.9 ps   -525 ps      -11.4 ps   0         7,427
   boxes at 30%, a box's width apart                     yes   -71.8 ps   -183 ps      -0.5 ps    1         7,321
   the same without the north rows                       no    -152.6 ps  -3,919 ps    -3.0 ps    3         7,182
   boxes clear of the east engine column                 yes   +1.6 ps    0            +3.0 ps    2         6,953
   the ready inputs delayed                              yes   -33.4 ps   -162 ps      -0.6 ps    1         7,195
   and the gate's buffers off                            yes   -132.3 ps  -2,403 ps    +7.6 ps    3         6,961
   ===================================================== ===== ========== ============ ========== ========= =========

The run without the north rows was stopped once the repairs had put in
36,231 buffers. In the two failed runs the legal placement after the repairs
found 23,412 and 19,072 sites too few. The worst paths of the failed tries
ran through chains of 20 to 50 repair buffers that wandered through the
band, for example in the first try with fences:

::

    slack ps levels  start                                                        end
  -2939.2    119  hresetn                                                      ahb_hreadyout
  -1771.5     51  u_lane_stage1.engine_wake_valid[2]$_DFF_P_/QN                u_engine1/wake_valid[2]

In the kept layout, routed and extracted, every lane has at least 103 ps in
hand, as the table below shows.

.. table:: Worst setup slack of the lanes at SS, kept layout, final stage

   ============== ================ ================ ===================== =====================
   Stage          Engine to stage  Stage to engine  Stage to table access Table access to stage
   ============== ================ ================ ===================== =====================
   u_lane_stage0  +156.3 ps        +309.4 ps        +111.3 ps             +397.2 ps
   u_lane_stage1  +103.7 ps        +114.7 ps        +179.0 ps             +526.6 ps
   u_lane_stage2  +321.9 ps        +229.2 ps        +222.1 ps             +510.2 ps
   u_lane_stage3  +331.2 ps        +247.4 ps        +401.7 ps             +388.3 ps
   ============== ================ ================ ===================== =====================

The units' reset flip-flops keep +90.0 ps, the pin gate copies +154.6 ps to
the table pins, and ``rst_n`` +73.5 ps in the functional mode. The far
engine's lanes with one load run 164 um from its stage to its pins and
138 um from the table access to its stage in the median of the global
route after the tree, against 126 um and 137 um along the straight route
through the box's middle, and 199 um and 173 um at most. The engine's half
thus runs past about 150 um in the median, by the wires' detours in the
band and the box's depth in it, with 156 ps or more in hand.

Routed lane stages
------------------

The detailed route of the layout with the boxes clear of the column fell
from 16,008 markers to 23 and stopped there, with the router's note that it
gave up on the same cells twice. It read -13.2 ps at SS and -3.1 ps of hold
at FF on its extracted wires, and the first round of repair on them was
undone at its fill step, which found no filler for the cells of the LVT
implant (the log lines stand in ``tools/README.rst``). The layout kept 22
markers, six of them M7 shorts over the lower engines.
Sign-off's electrical and timing checks ran on it (``--only electrical`` and
``--only timing``, each in a folder of its own). The port buffer item passed
with no port left unbuffered, and so did every slew and load item. Setup at
SS in the functional mode met with +7.4 ps, and two items missed:

::

   fail hold/func/FF: -0.003395 ns (at least 0), tbl_req_ready[2] to u_table_access/tbl_req_ready[2]
   fail output_setup/shift/SS: -0.099269 ns (at least 0), rst_n to hdr_in_tready

The request ready inputs met the table access's pins through a plain
buffer, and the fixed port buffer leaves hold repair nothing to work on,
so they now take the delay cell that the reply inputs have. In shift mode
``rst_n`` runs about 190 um from its pin on the south edge to the pin gate
copy at the west edge and through it to ``hdr_in_tready``. Global placement
had put four buffers between the gate and its pin, which the stitching stage
fixed beside the pin in series, 104 ps in all. The stage now takes such
buffers off before it fixes the gate's cells. The common constraints had
bounded that path by the functional cycle, although the bypass is closed in
the functional mode and its repair does not see the path. The shift
constraints now bound the reset pins by one shift cycle (commit 7d199ee),
and sign-off's slack check of this layout with them passed that item and
every setup item, with the hold item above left (``--only
slack,exceptions``, exceptions passed).

Both changes routed with no marker, but neither layout got a round of
repair on its extracted wires, each failing as above. The only fillers in
the layout before the detailed route's own were the port rows' RVT fillers.
On the routed layout with both changes, one round of the repair with those
fillers in place failed again, and the same round with them taken off was
kept, at +18.3 ps of setup and +7.0 ps of hold. The port rows' free sites
are therefore held by hard blockages from the stitching stage on, and the
detailed route takes them off before its fillers. The routed layouts read
as follows on the final stage's extracted wires.

.. table:: Routed cluster, final stage

   ================================= ========= ========== ========== ========= =========== =========
   Try                               Router    Setup      TNS        Hold      Repair      Top cell
                                     markers   at SS      at SS      at FF     rounds kept area um2
   ================================= ========= ========== ========== ========= =========== =========
   boxes clear of the column         22        -13.2 ps   -26 ps     -2.9 ps   none        6,953
   the ready inputs delayed          0         -175.2 ps  -3,855 ps  +6.6 ps   none        7,195
   and the gate's buffers off        0         -91.7 ps   -1,548 ps  +5.5 ps   none        6,961
   and the rows held by blockages    0         +27.0 ps   0          +7.1 ps   3 of 3      7,007
   and scan_mode free in repair      0         +22.5 ps   0          -3.0 ps   2 of 3      7,008
   ================================= ========= ========== ========== ========= =========== =========

The last layout is the flow's. Its global route after the tree had read
-132.3 ps on ``hdr_in_tuser[8]`` to the dispatcher with 3 gcell edges of
overflow, the same as the try before it, and that input's paths are the
ones that move most from run to run (+1.6 ps to -248.2 ps over the tries
above). Its detailed route fell from 17,697 markers to none, and the three
rounds of repair brought setup from -92.0 ps to +26.9 ps. Sign-off's
electrical check passed all 13 items. Its timing check, with the
functional bound on the reset pins in both modes, passed every group but
one slack item, as below.

.. table:: Sign-off's timing of the routed cluster, reset pins bound by the functional cycle

   ============================ ================= =================
   Figure                       Boxes clear       Rows held by
                                of the column     blockages
   ============================ ================= =================
   router's markers             22                0
   port buffer item             passed            passed
   setup, functional, SS        +7.4 ps           +26.7 ps
   hold, functional, FF         -3.4 ps           +5.0 ps
   setup, shift, SS             -99.3 ps          -31.6 ps
   clock skew                   44.1 ps           31.5 ps
   ============================ ================= =================

::

   fail output_setup/shift/SS: -0.031609 ns (at least 0), rst_n to hdr_in_tready; 1 of 794 endpoints miss, by 0.03161 ns in all

That check ran with the functional bound on the reset pins, before commit
7d199ee. The shift mode's ``rst_n`` path runs through nine buffers of the
slew repair on its 190 um, 0.44 ns, and ends in the gate's INVx1 driving
the port, since no stage of the flow times the shift mode for setup. A
second setup repair with ``scan_mode`` high after the first, in the global
route after the tree, was passed over by the router, which found the design
hardly changed since the last call. The setup repair of that
stage with ``scan_mode`` left free instead, the last row of the routed
table, brought the path to -9.0 ps against the functional bound in the
router's timing of the final stage, but hold at FF fell to -3.0 ps on
``tbl_req_ready[2]``, whose delay cell gives 12.6 ps at FF, and the change
was not kept. With the shift bound of commit 7d199ee, sign-off's slack check
of the kept layout passed all 36 items, at +26.7 ps of setup at SS and
+5.0 ps of hold at FF, and no pending row is left for either cluster.

Clean build of commit 8461d36
-----------------------------

The whole flow ran once more from an empty build folder at commit 8461d36,
which holds the flow of commit 463df76 with the request ready inputs' delay
cell and the shift bound. It routed with 0 markers and 0 wiring faults and
read -175.2 ps of setup at SS on ``u_engine1/req_key[20]`` to
``u_lane_stage1.key_low[20]`` in the flow's own timing of the final stage,
with +6.6 ps of hold at FF, and its whole sign-off did not finish. Its
figures are those of the try "the ready inputs delayed" of the routed
table, in which every repair round on extracted wires was undone at its
fill step, so that the detailed route's -175.2 ps stood. Its lane stage
boxes stood where they stand in every run since the column rule, as below,
and the same boxes met setup at +26.7 ps at sign-off once the repair
rounds ran.

::

   u_lane_stage0   u_engine0   409 cells, box 61.35 3.24 71.71 35.10, route 263.0 um
   u_lane_stage1   u_engine1   409 cells, box 142.27 3.51 152.69 35.10, route 222.3 um
   u_lane_stage2   u_engine2   410 cells, box 163.14 3.24 173.60 35.10, route 235.5 um
   u_lane_stage3   u_engine3   409 cells, box 184.04 3.24 194.44 35.10, route 196.4 um

Clean run of commit 5e50219
---------------------------

The whole flow and sign-off ran from an empty build folder at commit
5e50219, which holds the flow of commit 6665f56 (``signoff_runs.rst``,
section 2). The routed cluster's DEF equals that of the kept layout byte for
byte, and every configuration, both clusters included, ended SIGNOFF PASS,
with setup +26.7 ps at SS and hold +5.0 ps at FF at the cluster, DRC and LVS
clean, and sign-off's electrical check finding a buffer at every port.

Own checks
==========

The project's own checks of the routed levels ran on the kept layout, with
the partitions' final layouts and the ECO engine, as the table below shows.
Each failing case failed as it must.

.. table:: Own checks of the kept layout

   ================================= ======================================================== ===========
   Check                             Result                                                   Bad case
   ================================= ======================================================== ===========
   ``make check-routed``             cluster skew 37.7 ps at SS, 8 layout items, all passed   failed
   ``make check-floorplan``          1,465 met, 0 missed at the cluster                       failed
   ``make scan-shift``               8 chains of up to 2,828, 0 bits wrong, pins low          failed
   ``make scan-shift-gate-bad``      \-                                                       failed
   ``make flat-timing``              func +20.4 ps SS, +7.1 ps hold FF; shift +211.3 ps SS    failed
   ``make eco-cluster``              13 DEF sections equal the base's                         failed
   ``make scan-shift-eco``           8 chains, 0 bits wrong, pins low                         failed
   ``make flat-timing-eco``          func +18.4 ps SS; shift +211.3 ps SS                     \-
   ================================= ======================================================== ===========

Flat timing ran with the shift bound of commit 7d199ee, against sign-off's
timing group of both clusters, which passed every check with it. Before
that bound, flat timing read -48.8 ps in the shift mode on the ``rst_n``
path. The handshake pins stayed low in 6,167 samples of the shift.

Not checked
===========

Each setting ran once. The scan exception alone moved the route after the
tree from +11.0 to -31.8 ps, and the paths from ``hdr_in_tuser[8]`` into the
dispatcher moved from +1.6 ps to -248.2 ps between tries that did not touch
them, so a single run tells a change of about 100 ps from chance there. The
diagnosis did not find inside the placer why fixed cells in the port rows
raise its target density. The lanes' lengths are those of the global route
after the tree, not of the detailed route. The project's floorplan check
knows neither the lane stage boxes nor the north rows' buffers. Sign-off ran
its electrical and timing groups alone on the routed clusters while these
tries ran; its whole run, DRC among them, passed later on the same layout
in the clean run of commit 5e50219. The
partitions were built once, before the flow changes of this record, and
the scripts that they share with the cluster changed since only on the
cluster's own paths, apart from the constraint check's list of timing model
notes; the clean run of commit 5e50219 rebuilt them with the current
scripts, and their sign-off figures came out unchanged.
