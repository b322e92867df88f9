====
Runs
====

The table lists the layout runs of every level and the synthesis of the
top. Slacks are at the slow corner with the functional constraints, scan
flip-flops, clock gates, 5% on-chip variation and 33 ps of setup
uncertainty. Up to detailed placement the clocks are ideal, a partition's
slack rests on wires estimated from its placement, and the cluster's on its
global route, with the partitions timed by their placed slow views, and hold
is read before any hold repair. From the clock tree on, clocks are
propagated, hold is the worse of the slow and fast corners, and the final
stage is timed on extracted parasitics, with the cluster timing the
partitions by their routed views. Overflow is that of the global route in
gcell edges. DRC is the router's own count of markers in the filled layout.
Area is standard-cell area at the stage reached, fillers left out, with the
macros' or partitions' in brackets.

.. table:: Runs

   ===================== ================ ============== ============ ========== ======== ======== ======= =======================
   Run                   Level            Stage reached  WNS          TNS        Hold     Overflow DRC     Area
   ===================== ================ ============== ============ ========== ======== ======== ======= =======================
   first placement, RVT  ppe_table_access detailed place 0 (+38 ps)   0          -6.7 ps  not run  not run 2,067 um2 (1,873 um2)
   first placement       ppe_engine       detailed place 0 (+46 ps)   0          -6.6 ps  0        not run 1,211 um2 (1,826 um2)
   RVT and LVT           ppe_table_access detailed place 0 (+59 ps)   0          -6.6 ps  0        not run 2,284 um2 (1,873 um2)
   first synthesis       ppe_cluster      synthesis      met          0          not run  not run  not run 15,366 cells
   52% outline           ppe_engine       detailed place 0 (+51 ps)   0          -6.5 ps  0        not run 1,208 um2 (1,826 um2)
   54% outline           ppe_table_access detailed place 0 (+39 ps)   0          -6.7 ps  0        not run 2,279 um2 (1,873 um2)
   synthesis on views    ppe_cluster      synthesis      met (+4 ps)  0          not run  not run  not run 17,027 cells
   cluster run 1         ppe_cluster      global route   -229.9 ps    -9,366 ps  -7.5 ps  6        not run 5,297 um2 (24,140 um2)
   cluster run 2         ppe_cluster      global route   -157.4 ps    -1,755 ps  -7.4 ps  298      not run 5,328 um2 (24,140 um2)
   cluster run 3         ppe_cluster      global route   -263.2 ps    -2,712 ps  -7.4 ps  1,110    not run 5,182 um2 (24,144 um2)
   cluster run 9         ppe_cluster      global route   0 (+62 ps)   0          -7.4 ps  6        not run 5,307 um2 (24,170 um2)
   SRAMs on one leaf     ppe_engine       clock tree     -39.5 ps     -184 ps    -283 ps  not run  not run 1,460 um2 (1,826 um2)
   delay cells for hold  ppe_engine       clock tree     -18.7 ps     -75 ps     +6.3 ps  not run  not run 1,331 um2 (1,826 um2)
   routed, first         ppe_engine       final          -10.3 ps     -94 ps     +6.1 ps  0        281     1,431 um2 (1,826 um2)
   routed, first         ppe_table_access final          0 (+4.7 ps)  0          +3.6 ps  0        0       2,551 um2 (1,873 um2)
   views by the tree     ppe_cluster      global route   -113.1 ps    -117 ps    -46 ps   6        not run 6,602 um2 (24,170 um2)
   balanced partitions   ppe_cluster      global route   -17.5 ps     -18 ps     -0.5 ps  0        not run 6,520 um2 (24,170 um2)
   rows off partitions   ppe_cluster      global route   -2,509 ps    -3.0e6 ps  -109 ps  1        not run 9,855 um2 (24,170 um2)
   port buffers          ppe_engine       final          -9.6 ps      -24 ps     +5.9 ps  0        211     1,431 um2 (1,826 um2)
   port buffers          ppe_table_access final          -28.9 ps     -342 ps    +6.5 ps  0        0       2,609 um2 (1,873 um2)
   routed views          ppe_cluster      final          -54.3 ps     -332 ps    -5.1 ps  0        3,025   6,499 um2 (24,170 um2)
   band steps            ppe_cluster      global route   0 (+21.9 ps) 0          +6.2 ps  284      not run 5,297 um2 (24,170 um2)
   routed without steps  ppe_cluster      final          -79.6 ps     -684 ps    -11.6 ps 0        4,298   6,524 um2 (24,170 um2)
   routed with steps     ppe_cluster      final          -141.6 ps    -4,405 ps  -19.3 ps 0        2,206   6,524 um2 (24,170 um2)
   new reset RTL         ppe_engine       final          -34.6 ps     -81 ps     +4.7 ps  0        280     1,437 um2 (1,826 um2)
   new reset RTL         ppe_table_access final          -126.0 ps    -2,062 ps  +6.8 ps  0        0       2,616 um2 (1,873 um2)
   covering obstruction  ppe_engine       final          0 (+0.4 ps)  0          +8.0 ps  0        4       1,424 um2 (1,826 um2)
   reset gate budget     ppe_table_access final          -6.4 ps      -13 ps     +6.2 ps  0        0       2,596 um2 (1,873 um2)
   gates under 30 ps     ppe_engine       final          0 (+6.2 ps)  0          +10 ps   0        4       1,427 um2 (1,826 um2)
   gates under 30 ps     ppe_table_access final          0 (+6.5 ps)  0          +6.2 ps  0        0       2,504 um2 (1,873 um2)
   port buffer strip     ppe_cluster      global route   -853.9 ps    -1.5e5 ps  -55.0 ps 1        not run 7,985 um2 (24,131 um2)
   notch pin clearance   ppe_cluster      final          0 (+6.9 ps)  0          -21.1 ps 0        0       6,590 um2 (24,131 um2)
   reply hold margin     ppe_table_access final          0 (+3.2 ps)  0          +4.1 ps  0        0       2,577 um2 (1,873 um2)
   partition grids       ppe_cluster      final          0 (+5.7 ps)  0          +1.7 ps  0        0       6,424 um2 (24,131 um2)
   reference on wires    ppe_table_access final          0 (+3.8 ps)  0          +4.6 ps  0        0       2,579 um2 (1,873 um2)
   gates under 15 ps     ppe_table_access final          0 (+4.9 ps)  0          +6.3 ps  0        0       2,587 um2 (1,873 um2)
   strip, 8 rows         ppe_cluster      clock route    -1,086.5 ps  not kept   -41.6 ps 6        not run not kept
   strip, 9 rows         ppe_cluster      clock route    -624.1 ps    not kept   -37.0 ps 7        not run not kept
   strip, spread guides  ppe_cluster      clock route    -2,696.8 ps  not kept   -64.5 ps 287      not run not kept
   fence, port buffers   ppe_cluster      clock route    -249.5 ps    not kept   +0.9 ps  0        not run not kept
   buffers at pins       ppe_cluster      final          0 (+12.5 ps) 0          +9.0 ps  0        0       not kept
   scan enable repaired  ppe_cluster      final          0 (+7.8 ps)  0          +10.3 ps 0        0       not kept
   20 ps routed margin   ppe_cluster      final          0 (+26.5 ps) 0          +10.3 ps 0        0       6,348 um2 (24,131 um2)
   woken-first ECO       ppe_engine       final          0 (+12.7 ps) 0          +7.8 ps  0        0       1,442 um2 (1,826 um2)
   woken-first ECO       ppe_engine       final          0 (+5.2 ps)  0          +10.1 ps 0        4       1,442 um2 (1,826 um2)
   ECO swaps confined    ppe_engine       final          0 (+5.1 ps)  0          +9.0 ps  0        4       1,442 um2 (1,826 um2)
   rows 19, blockages    ppe_cluster      clock route    -654.4 ps    -2.9e5 ps  -72.8 ps 0        not run 7,855 um2 (24,131 um2)
   rows 19, routability  ppe_cluster      clock route    -510.7 ps    -28,744 ps -11.1 ps 0        not run 7,373 um2 (24,131 um2)
   rows 8, routability   ppe_cluster      detailed route -132.2 ps    -6,038 ps  +8.5 ps  3,636    1,380   6,690 um2 (24,131 um2)
   rows 8, stitched      ppe_cluster      clock route    -125.8 ps    -847 ps    +4.0 ps  9        stopped 6,762 um2 (24,131 um2)
   rows 8, table only    ppe_cluster      final          -138.5 ps    -1,635 ps  +8.4 ps  3        0       6,546 um2 (24,131 um2)
   rows 19, table only   ppe_cluster      clock route    -2,322.1 ps  -1.2e6 ps  -175 ps  4        not run not kept
   north rows, frozen    ppe_cluster      clock route    -139.6 ps    -1,061 ps  -7.3 ps  9        not run 6,821 um2 (24,131 um2)
   lane stage RTL        ppe_cluster      synthesis      met (+1 ps)  0          not run  not run  not run 18,768 cells
   lane fences, middle   ppe_cluster      clock route    -2,939.2 ps  -1.45e6 ps -301 ps  4        not run 9,984 um2 (24,131 um2)
   lane fences, top      ppe_cluster      clock route    failed       not kept   not kept not kept not run not kept
   lanes unplaced        ppe_cluster      clock route    -84.1 ps     -418 ps    +7.1 ps  8        not run 7,204 um2 (24,131 um2)
   wide boxes, moved     ppe_cluster      clock route    -383.9 ps    -44,000 ps -72.5 ps 0        not run 8,332 um2 (24,131 um2)
   wide boxes, cleared   ppe_cluster      clock route    failed       not kept   not kept not kept not run not kept
   the same, no north    ppe_cluster      clock route    -326.2 ps    -39,669 ps -106 ps  1        not run 7,675 um2 (24,131 um2)
   high boxes, top       ppe_cluster      clock route    -242.4 ps    -17,091 ps -12.3 ps 3        not run 8,277 um2 (24,131 um2)
   high boxes, no north  ppe_cluster      clock route    -248.2 ps    -3,671 ps  -6.7 ps  5        not run 7,560 um2 (24,131 um2)
   high boxes, lower     ppe_cluster      clock route    -62.7 ps     -1,511 ps  -44.0 ps 0        not run 7,426 um2 (24,131 um2)
   the same, routed      ppe_cluster      detailed route not kept     not kept   not kept 12,041   stopped not kept
   partition clocks      ppe_cluster      clock route    -55.9 ps     -525 ps    -11.4 ps 0        not run 7,427 um2 (24,131 um2)
   boxes at 30%          ppe_cluster      clock route    -71.8 ps     -183 ps    -0.5 ps  1        not run 7,321 um2 (24,131 um2)
   the same, routed      ppe_cluster      detailed route -94.7 ps     -292 ps    +3.0 ps  5,864    stopped not kept
   the same, no north    ppe_cluster      clock route    -152.6 ps    -3,919 ps  -3.0 ps  3        not run 7,182 um2 (24,131 um2)
   boxes clear of column ppe_cluster      clock route    0 (+1.6 ps)  0          +3.0 ps  2        not run 6,953 um2 (24,131 um2)
   the same, routed      ppe_cluster      final          -13.2 ps     -26 ps     -2.9 ps  824      22      6,953 um2 (24,131 um2)
   ready inputs delayed  ppe_cluster      final          -175.2 ps    -3,855 ps  +6.6 ps  1,616    0       7,195 um2 (24,131 um2)
   clean build 8461d36   ppe_cluster      final          -175.2 ps    -3,855 ps  +6.6 ps  1,616    0       7,195 um2 (24,131 um2)
   gate buffers off      ppe_cluster      final          -91.7 ps     -1,548 ps  +5.5 ps  1,319    0       6,961 um2 (24,131 um2)
   port rows blocked     ppe_cluster      final          0 (+27.0 ps) 0          +7.1 ps  1,319    0       7,007 um2 (24,131 um2)
   clean run 5e50219     ppe_cluster      final          0 (+27.0 ps) 0          +7.1 ps  1,319    0       7,007 um2 (24,131 um2)
   clean run ca75c07     ppe_cluster      final          0 (+20.8 ps) 0          +8.4 ps  226      0       6,936 um2 (24,131 um2)
   ===================== ================ ============== ============ ========== ======== ======== ======= =======================

The WNS column gives the worst negative slack, with the worst slack in
brackets where every endpoint meets the clock. The target is a WNS no worse
than -56 ps at every level. Cluster runs 1 to 5 left the notch open to the
router, so their overflow is no measure, and runs 4 to 8 are listed in
``cluster_floorplan.rst`` by overflow and WNS alone. The stage "clock
route" is the global route after the clock tree, with its repairs, where the
cluster's tries at a port buffer strip were judged (``cluster_ports.rst``);
the scratch builds of those tries were not kept, so their TNS and area are
missing. The "rows" runs drop every partition by that many rows for port
buffers (``cluster_ports.rst``, section Port rows). The one routed with the
routability passes stopped at its time limit with markers, so its DRC and
overflow are the detailed route's, and the stitched one was stopped in
detailed routing as it did not converge. The runs from "north rows, frozen"
on are the tries at the north rows and at the top's lane stages
(``cluster_ports.rst``, section Lane stages). Their stopped routes give the
detailed route's own global route overflow and the figures that the router
read when it stopped. The clean build of commit 8461d36 is the whole flow
from an empty build folder, whose sign-off did not finish. It matches the
"ready inputs delayed" try, and both lost the repair rounds on extracted
wires, which the port rows' fillers stopped until "port rows blocked". The
clean run of commit 5e50219 is the whole flow and sign-off from an empty
build folder (``signoff_runs.rst``, section 2); its routed DEF equals that
of "port rows blocked" byte for byte.

The engine's select loop, from the wake register and slot state to the fetch
address register, has 167 ps of slack through 13 levels of logic at the 52%
outline. The deepest register path of the engine runs from
``u_execute.ex_b[0]`` to ``u_execute.ma_result[14]`` through 21 levels and
has 50.5 ps of slack. The tightest paths of the table access are port paths,
which keep the partition's share of the cycle. The cluster's worst path is
the scan input of chain 4 into the table access, and its longest register
path, the 32-bit header counter of the core registers, keeps 101 ps.

Checks
======

The placed levels were checked as listed below. The equivalence check
compares each partition's netlist after detailed placement with its RTL,
with ``scan_en`` held low. The early sign-off judges constraints and taps
only, on each level's placed DEF and with the partitions' views at the top.

.. table:: Checks of the placed levels

   ================== ============================= ===================== ========================
   Level              Equivalence with the RTL      Early sign-off        Floorplan check
   ================== ============================= ===================== ========================
   ppe_engine         equivalent                    partial, all passed   565 passed, 0 failed
   ppe_table_access   equivalent                    partial, all passed   1,419 passed, 0 failed
   ppe_cluster        by sign-off                   partial, all passed   1,463 passed, 0 failed
   ================== ============================= ===================== ========================

The routed levels of the final builds were checked by the project's own
scripts, which cover what sign-off does not measure (``make check-routed``,
``make scan-shift`` and ``make flat-timing``). Skew and insertion delay are
those of the registers' mean arrivals at the slow corner. The figures are
those of the clean run (``signoff_runs.rst``), whose own checks also ran the
scan shift and flat timing with the ECO engine. Each script failed once on
its planted fault (the ``-bad`` targets).

.. table:: Own checks of the routed levels

   ================== ================== =============== ============ ======== ==================
   Level              Skew, insertion    Utilization     SLVT share   Channels Scan shift
   ================== ================== =============== ============ ======== ==================
   ppe_engine         43.9 ps, 240 ps    61.8%           0%           passed   by the cluster
   ppe_table_access   55.7 ps, 289 ps    61.9%           0%           passed   by the cluster
   ppe_cluster        46.3 ps, 497 ps    not judged      0%           passed   8 chains, 0 errors
   ppe_engine, ECO    47.3 ps, 244 ps    62.4%           0%           passed   8 chains, 0 errors
   ================== ================== =============== ============ ======== ==================

Flat timing reads each level's final netlist and parasitics, the engine's at
all four places, in both modes at both corners. Its worst setup slack at SS
in the functional mode is +12.1 ps, against +31.8 ps in the top's sign-off
on the partitions' views, and its worst hold slack at FF is +10.1 ps,
against +10.2 ps. With the ECO engine the setup slack is +18.4 ps
(``signoff_runs.rst``).

Records
=======

The runs that decided something have a record of their own.

.. table:: Run records

   ============================== ===================================================================
   Record                         Decision
   ============================== ===================================================================
   ``synthesis_thresholds.rst``   LVT cells beside RVT, and no tree latency on port paths in synthesis
   ``engine_outline.rst``         partitions sized to their utilization, engine macros in one row
   ``slots.rst``                  ``SLOTS`` stays at 16
   ``cluster_floorplan.rst``      engine columns abut, table access beside them, notch closed
   ``cluster_global_route.rst``   the cluster routes globally with 6 edges of overflow
   ``clock_trees.rst``            SRAM clock pins buffered, delay cells for hold, partitions balanced
   ``routing.rst``                engine macros on the pin tracks, the cluster's band congestion
   ``signoff_runs.rst``           whole sign-off of every level and its misses
   ``partition_misses.rst``       register files' LEF covered, no DC gates, reset gate budget
   ``cluster_band.rst``           less global capacity in steps under the partitions, lanes in order
   ``cluster_supply.rst``         M7 straps over the upper engines, pins along every strap
   ``cluster_route.rst``          table ports clear of the notch floor, delay cells for hold alone
   ``table_access_hold.rst``      budgets' reference picked on extracted wires, seven gates delayed
   ``cluster_ports.rst``          trace fence, port rows at the notch floor and the north edge, lane stages by script
   ``eco_revision.rst``           woken-first pick as an RTL patch, its tests and figures
   ``eco_layout.rst``             woken-first pick patched into the routed engine, LVT twins on the loop
   ============================== ===================================================================
