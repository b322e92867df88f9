====
Runs
====

The table lists the layout runs of the partitions and the synthesis of the
top. Slacks are at the slow corner with the functional constraints, scan
flip-flops, clock gates, 5% on-chip variation and 33 ps of setup
uncertainty, on wires estimated from the placement and with ideal clocks.
Hold is read before any hold repair. Overflow is that of a global route of
the placed cells. No run has been routed yet, so no DRC count exists. Area
is standard-cell area, with the macros' in brackets.

.. table:: Runs

   ==================== ================ ============== ========== === ======= ======== ======= =====================
   Run                  Level            Stage reached  WNS        TNS Hold    Overflow DRC     Area
   ==================== ================ ============== ========== === ======= ======== ======= =====================
   first placement, RVT ppe_table_access detailed place 0 (+38 ps) 0   -6.7 ps not run  not run 2,067 um2 (1,873 um2)
   first placement      ppe_engine       detailed place 0 (+46 ps) 0   -6.6 ps 0        not run 1,211 um2 (1,826 um2)
   RVT and LVT          ppe_table_access detailed place 0 (+59 ps) 0   -6.6 ps 0        not run 2,284 um2 (1,873 um2)
   first synthesis      ppe_cluster      synthesis      met        0   not run not run  not run 15,366 cells
   ==================== ================ ============== ========== === ======= ======== ======= =====================

The WNS column gives the worst negative slack, with the worst slack in
brackets where every endpoint meets the clock. The target is a WNS no worse
than -56 ps at every level.

The engine's select loop, from the wake register and slot state to the fetch
address register, has 148 ps of slack through 13 levels of logic. The
deepest register path of the engine runs from ``u_execute.ex_b[0]`` to
``u_execute.ma_result[31]`` through 26 levels and has 51.6 ps of slack. The
tightest paths of both partitions are port paths, which keep the partition's
share of the cycle.

Checks
======

The placed partitions and the cluster's netlist were checked as listed
below. The equivalence check compares each partition's netlist after
detailed placement with its RTL, with ``scan_en`` held low. The early
sign-off judges constraints and taps only.

.. table:: Checks of the present runs

   ================== ============================= ===================== ========================
   Level              Equivalence with the RTL      Early sign-off        Floorplan check
   ================== ============================= ===================== ========================
   ppe_engine         equivalent                    partial, all passed   566 passed, 0 failed
   ppe_table_access   equivalent                    partial, all passed   1,420 passed, 0 failed
   ppe_cluster        not run (top not placed)      partial, all passed   not run (top not placed)
   ================== ============================= ===================== ========================

Records
=======

The runs that decided something have a record of their own.

.. table:: Run records

   ============================== ===================================================================
   Record                         Decision
   ============================== ===================================================================
   ``synthesis_thresholds.rst``   LVT cells beside RVT, and no tree latency on port paths in synthesis
   ``engine_outline.rst``         the tallest macro column sets the engine's height
   ``slots.rst``                  ``SLOTS`` stays at 16
   ============================== ===================================================================
