============
Cluster Band
============

.. sectnum::

Run
===

The cluster's detailed route stopped at its time limit with 237 markers and
163 shorts in the strip of the band just under the lower engines and the
table access (``routing.rst``). The runs below looked for the cause and a
cure at the global route after detailed placement, on the RTL with the
synchronized resets. Each went from the floorplan, with the partitions'
views from their detailed placement, and was judged by the router's share
of the die over what detailed routing can fill, its worst place, the
overflow in gcell edges, and the markers that the router's routability
check foretells for a first detailed route.

Diagnosis
=========

The congestion map and the router's crowded places showed two things. In
the strip under the partitions M4 and M6 were 57% and 55% full, while the
band below it held a quarter of its tracks. Every east-west wire between an
engine and the table access, 648 in all, takes the shortest way, just under
the partitions' edges, where the lower engines' pins and the upper engines'
wires coming down from M7 also arrive. Most foretold markers stood there,
927 of them in the gcells at the table access's southwest corner.

The rest of the share over capacity is M7 over the lower engines, which
carries the upper engines' wires south and is fullest over the east engine,
next to the table access. The routability check foretells fewer markers
there, and the cut-off detailed route left its markers on M4 to M6 in the
strip, none on M7.

Tries
=====

.. table:: Global route after detailed placement

   ========================================================= ========= ======= ======== ========= ==========
   Change                                                    Over 100% Worst   Overflow Foretold  WNS
   ========================================================= ========= ======= ======== ========= ==========
   none                                                      13.3%     200%    5        14,001    +65.6 ps
   engine lanes nested, east column under the west lanes     12.2%     180%    3        16,497    +67.5 ps
   engine lanes 2, 0, 3, 1 for engines 0 to 3                13.2%     195%    5        15,821    +4.8 ps
   nested lanes, table access pins 0.18 um apart             13.9%     200%    4        not run   -21.5 ps
   nested lanes, soft blockage over a 6 um strip             13.3%     203%    7        not run   +22.4 ps
   nested lanes, 8.64 um between the engine rows             14.4%     180%    1        not run   +18.7 ps
   nested lanes, 5.94 um between the engine rows             13.6%     183%    2        14,478    +134.9 ps
   nested lanes, rows 2.16 um from the partitions            13.9%     186%    2        not run   +78.7 ps
   strip capacity 45% less, 10.8 um                          12.0%     203%    2,222    14,064    0
   strip 45% less, M7 over the east engine 50% less          9.7%      200%    12,627   not run   -88.5 ps
   strip 45%, 30% and 15% less in steps of 5.4 um            8.6%      179%    224      11,799    0
   the steps and M7 over the east engine 30% and 15% less    11.5%     201%    6,154    not run   0
   ========================================================= ========= ======= ======== ========= ==========

The last four rows ran with the supply grid that reaches the upper engines
(``cluster_supply.rst``), whose M7 straps cross the lower engines' upper
part and the channel between the rows. Without them, the strip at 40% and
45% less with M7 over the east engine at 50% less foretold 4,289 and 3,635
markers.

Reordering the table access's engine lanes so that no engine's wires cross
another's foretold more markers, not fewer, and put the far engine
``u_engine0`` on the far lane, where its setup paths are worst, so the lanes
stay in engine order. Spreading the pins, a soft blockage, the row channel
and wider halos moved the worst place without lowering the share. Less
capacity for M7 over the east engine pushed the wires to the edge of that
region and overflowed it. Less capacity in the strip, in steps that ease
further down, spread the wires into the band.

Table port buffers
==================

One run also lowered the table access by 2.7 um, so that six rows stood
between it and the notch floor, and put a buffer on each of the 724 table
ports there, for the electrical check's port buffers and the hold miss at
the reply pins. Global placement put 706 of the buffers in those rows, but
timing repair used the rows' free sites as steps between the channel of the
engine rows and the band, and 460 repaired nets then crossed the table
access on M7. The table access went back against the notch floor and its
wires stay unbuffered.

After the clock tree
====================

The steps then went into the global route after the clock tree, where the
cluster is repaired on the routed wires' parasitics. There the repair
buffered the crowded wires over and over: setup fell to -1,057 ps, with
chains of 30 and more buffers on the wires between the engines and the
table access, and the top's cell area rose from 6,524 to 7,758 um2. The
same stage without the steps read -116.5 ps. The steps were therefore taken
out of that stage, and the detailed route alone, which makes the global
route again for its guides after every repair, routes with them. The
router's share of the die over what detailed routing fills was 18.6% there
without the steps and 13.5% with them.

.. table:: Global route after the clock tree, before repair

   =============================== ============== ============
   Figure                          Without steps  With steps
   =============================== ============== ============
   die over what routing fills     18.6%          13.5%
   worst place                     170%           156%
   setup after repair              -116.5 ps      -1,057.4 ps
   top cell area after repair      6,524 um2      7,758 um2
   =============================== ============== ============

Result
======

The flow takes capacity from M2, M4 and M6 in the three steps under the
partitions' floor in the placed global route and in the detailed route's
global route (``spread_routes`` in ``flow/ppe_cluster.tcl``), not in the
repair after the clock tree. With the partitions' final views, the flow
before and after the change routed the placed cluster globally as follows.
The run after also has the table access's closer M7 straps
(``cluster_supply.rst``), which a run of the steps without them put at 8.8%
of the die over what routing fills and 3,013 foretold markers.

.. table:: Placed cluster's global route before and after

   =============================== ============== ============
   Figure                          Before         After
   =============================== ============== ============
   die over what routing fills     12.8%          11.7%
   worst place                     200%           189%
   overflow                        4              284
   foretold markers                19,573         4,199
   markers a net where they lie    3.7            2.2
   router's verdict                may not route  will route
   M4 and M6 in the engine strip   58%, 56%       44%, 40%
   M4 and M6 under the table       46%, 45%       34%, 32%
   M4 and M6 in the band below     27%, 24%       30%, 28%
   worst setup slack               +11.3 ps       +21.9 ps
   =============================== ============== ============

The overflow rose from 4 to 284 gcell edges, all in the steps, since the
router counts them against the reduced capacity. Its worst foretold place
before was the table access's southwest corner, with 1,537 markers.
``cluster_congestion.png`` shows the route after.

Detailed route
==============

The cluster was then routed in detail twice from the same global route
after the clock tree, once with the steps in the detailed route's guides
and once without, and finished. The router's markers at the notch floor,
2,068 in both, lie between the table ports and the notch's obstruction,
which no wire mends. The ones elsewhere all lay in the strip under the
partitions.

.. table:: Detailed route after the clock tree

   ================================== ============== ============
   Figure                             Without steps  With steps
   ================================== ============== ============
   markers after the last iteration   4,298          2,206
   markers off the notch floor        2,221          132
   setup at SS, extracted             -79.6 ps       -141.6 ps
   setup TNS                          -684 ps        -4,405 ps
   hold at FF, extracted              -11.6 ps       -19.3 ps
   ================================== ============== ============

The steps took the markers off the notch floor from 2,221 to 132, and cost
the wires between the table access and the far engines their detour under
the steps: the worst setup slack fell by 62 ps, on the paths from the table
access's data lane to ``u_engine0``. The flow keeps the steps, since the
route is the greater miss.

Sign-off of the routed cluster with the steps (``--only
slack,electrical,routing,lvs,ir,power``) read the following.

::

   OPEN  slack        28 of 36 items passed
           fail setup/func/SS: -0.12575 ns (at least 0), u_table_access/eng_data_word[62] to u_engine0/data_word[62]; 82 of 17866 endpoints miss, by 2.819 ns in all
           fail hold/func/FF: -0.020509 ns (at least 0), tbl_rsp_data[210] to u_table_access/tbl_rsp_data[210]; 253 of 17787 endpoints miss, by 2.212 ns in all
   OPEN  routing      4 of 26 items passed
   OPEN  lvs          6 of 7 items passed
           fail shorts: 46 shorts: net4872 to net6869, net25060 to net26957 to net5806, ...

.. table:: Routed cluster before and after

   =============================== ============== ============
   Figure                          Before         After
   =============================== ============== ============
   sign-off's router markers       not recorded   152
   LVS shorts                      163            46
   setup at SS                     -35.8 ps       -125.8 ps
   hold at FF                      -6.4 ps        -20.5 ps
   pins over the slew limit at SS  21             67
   clock skew at SS                61.6 ps        38.1 ps
   =============================== ============== ============

The run before came from the RTL before the synchronized resets and from
the partitions' views of that RTL, and its route stopped at its time limit.
The run after reads the partitions' views from the present RTL, in which
the table access alone misses setup by 126 ps. Sign-off's router markers
all lie within 8 um of the table access's southwest corner, where every
east-west wire turns under the partition.


Not checked
===========

The tries ran once each, and the router's share moved by a point or two
between runs of one setting.
