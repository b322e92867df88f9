==============
Sign-off Runs
==============

.. sectnum::

Runs
====

Each level was signed off whole at the frozen RTL, on the layouts built at
commit ce4256c: the engine and the table access first, then the cluster,
which reads the partitions' routed views, GDS and power. Each run wrote its
figures into ``runs/signoff.csv`` (``--record``). The excerpts below are the
verdict lines and the failing items, shortened. Every miss stands in
``signoff/pending`` with its figure and cause. The first pass, before the
freeze, is kept at the end.

Engine
======

::

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ppe_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Table access
============

::

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000591 ns (at least 0), eng_req_key[122] to g_engine[1].u_request.g_half[1].half_key[58] ...
           fail hold/shift/FF: -0.000591 ns (at least 0), eng_req_key[122] to g_engine[1].u_request.g_half[1].half_key[58 ...
   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL ppe_table_access (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, leve

The one hold miss lies at an input of the engines' request ports, where the
flow read +4.1 ps. An ECO of one delay cell on the routed database would
mend it; it was not run, since the cluster's run had started on this layout.

Cluster
=======

::

   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 725 ports meet logic with no buffer or pad between: hdr_in_tvalid, tbl_req_hash[0], tbl_req ...
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row ppe_cluster:slack: remove the row
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       1 of 2 items passed
           fail ppe_table_access: build/signoff/ppe_table_access.full/report.json says FAIL
   SIGNOFF FAIL ppe_cluster (not signed off): 26 passed; failed: slack; open: electrical, levels; not applicable: frozen, a

The only failing item of the cluster's run is a pending row that the run
found nothing under, for slack, which was removed after it. Both open
items, the unbuffered table ports and the table access's run, stand in
``signoff/pending``.

.. table:: Figures of the whole runs

   ========================= ========== ================ ===========
   Figure                    ppe_engine ppe_table_access ppe_cluster
   ========================= ========== ================ ===========
   setup slack, func, SS     +15.2 ps   +7.4 ps          +22.4 ps
   setup slack, func, FF     +112.5 ps  +98.0 ps         +254.6 ps
   hold slack, func, SS      +28.6 ps   +7.1 ps          +22.4 ps
   hold slack, func, FF      +8.6 ps    -0.6 ps          +3.2 ps
   clock latency             193 ps     233 ps           440 ps
   clock skew                44 ps      73 ps            27 ps
   port skew                 28 ps      53 ps            14 ps
   router violations         0          0                0
   cell area                 1,396 um2  2,545 um2        6,379 um2
   power (estimate)          38.1 mW    55.1 mW          217.6 mW
   static IR drop (estimate) 0.41%      0.64%            0.88%
   lines covered             100.0%     100.0%           99.6%
   mutants caught            93%        100%             90%
   ========================= ========== ================ ===========

Flat timing
===========

Flat timing (``make flat-timing``) read each level's final netlist and
parasitics, the engine's at its four places, against the top's own sign-off
on the partitions' views. It passes in both modes at both corners and reads
setup 15 ps worse at SS, since the views leave out the paths inside the
partitions.

.. table:: Flat timing against the top's sign-off

   ====== ====== =========== =========== ============ ============
   Mode   Corner Flat setup  Top setup   Flat hold    Top hold
   ====== ====== =========== =========== ============ ============
   func   SS     +7.1 ps     +22.4 ps    +18.1 ps     +22.4 ps
   func   FF     +231.4 ps   +254.6 ps   +1.5 ps      +3.2 ps
   shift  SS     +183.2 ps   +196.6 ps   +18.1 ps     +22.4 ps
   shift  FF     +338.7 ps   +341.5 ps   +1.5 ps      +3.2 ps
   ====== ====== =========== =========== ============ ============

Not checked
===========

The decks ran on a sample of each die's windows (engine 36 of 56, table
access 36 of 75, cluster 116 of 580); other windows were not checked. The
LVS check traces metal and vias to the cells' pins, since the kit has no
LVS deck, and does not look inside the partitions at the top. Power and IR
drop rest on the SRAMs' typical-only views and are estimates. The cluster's
IR drop counts each partition's power as drawn at the middle of each of its
M6 supply pins (``cluster_supply.rst``).

First pass
==========

The runs below were made before the RTL freeze, on the partitions of commit
204891c and the cluster of commit c964365.

Engine
------

::

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to VSS to _02235_ to _02238_
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.009515 ns (at least 0), data_valid to
           u_header_vector.u_reply1_gate.u_icg/ENA; 6 of 5042 endpoints miss, by 0.02541 ns in all
   FAIL  routing      4 of 10 items passed
           fail rules/Metal_Spacing/M4: 88 ... VDD and _02237_ at 32.139 26.292 um
           fail rules/Short/M4: 38 ...
   FAIL  drc          3 of 4 items passed
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (38.29, 43.66)
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed2: %Error: ppe_reply_port.sv:113 ...
   SIGNOFF FAIL ppe_engine (not signed off): 22 passed; failed: gatesim, routing, drc, lvs, slack

Clocks, electrical, power, IR drop, equivalence, crossings and mutants pass.
The routing, DRC and LVS misses lie at the pin edges of the 128x64 register
files (``routing.rst``).

Table access
------------

::

   FAIL  crossings    2 of 3 items passed
           fail other/rst_n_async: rst_n_async: matches no crossing that an earlier entry has not taken
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: tbl_req_valid[0], ...
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.033914 ns (at least 0), eng_req_half[0] to
           g_engine[0].u_request.g_half[1].half_valid$_SDFF_PP0_/D; 89 of 5520 endpoints miss
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1, seed2: %Error: ppe_load_queue.sv:121 ...
   SIGNOFF FAIL ppe_table_access (not signed off): 23 passed; failed: gatesim, crossings, slack, electrical

Routing, DRC and LVS pass, as do clocks, power, IR drop and equivalence.

.. table:: Partition figures from sign-off

   ========================== ============ ==================
   Figure                     ppe_engine   ppe_table_access
   ========================== ============ ==================
   setup slack, func, SS      -9.5 ps      -33.9 ps
   setup slack, func, FF      +103.8 ps    +91.4 ps
   hold slack, func, SS       +14.8 ps     +17.5 ps
   hold slack, func, FF       +4.6 ps      +7.9 ps
   clock latency              190 ps       216 ps
   clock skew                 44 ps        59 ps
   port skew                  30 ps        44 ps
   router violations          181          0
   cell area                  1,399 um2    2,576 um2
   power                      38.2 mW      55.1 mW
   ========================== ============ ==================

Cluster
-------

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  crossings    4 of 6 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_registers.core_ready_q (clk)
           to u_ahb_slave.u_core_ready_sync.stage1 (hclk)
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 21 pins over; worst max_length18302/A 0.3847 ns (at most 0.32)
           fail port_buffers: 724 ports meet logic with no buffer or pad between: tbl_req_hash[0], ...
   FAIL  slack        39 of 42 items passed
           fail setup/func/SS: -0.035775 ns (at least 0), u_table_access/eng_data_word[41] to u_engine0/data_word[41]
           fail hold/func/FF: -0.006445 ns (at least 0), tbl_rsp_data[253] to u_table_access/tbl_rsp_data[253]
   FAIL  equiv        5 of 6 items passed
           fail macros: 5 of 1837 macro inputs differ from the synthesised netlist: u_table_access/scan_in, ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 163 shorts: net26044 to net28543, ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.0251 % (at most 1.5), 35.2 mV at u_table_access (214.542, 69.734)
   FAIL  rtl          4 of 6 items passed
           error registers: 7 of 7937 registers' next states are undecided, with differences elsewhere
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: ppe_header_vector.sv:262 ...
   FAIL  drc          3 of 10 items passed
           fail rule/M4.S.2: 126 of 'Min. horizontal spacing between M4 : 40nm' at (134.34, 47.29) ...
   FAIL  levels       0 of 2 items passed
           fail ppe_engine: build/signoff/ppe_engine.full/report.json says FAIL, but changed since: rtl/engine/...
   SIGNOFF FAIL ppe_cluster (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure,
   crossings, routing, ir, drc, lvs, slack, electrical, levels

The top's own figures are a setup slack of -35.8 ps at SS and a hold slack
of -6.4 ps at FF, a clock latency of 456 ps, a skew of 60 ps and a port skew
of 38 ps. Flat timing of the same layouts reads -53.5 ps and -0.1 ps, since
the views leave out the paths inside the partitions.

.. table:: Flat timing against the top's sign-off

   ====== ====== =========== =========== ============ ============
   Mode   Corner Flat setup  Top setup   Flat hold    Top hold
   ====== ====== =========== =========== ============ ============
   func   SS     -53.5 ps    -35.8 ps    +12.8 ps     +6.8 ps
   func   FF     +247.1 ps   +245.8 ps   -0.1 ps      -6.4 ps
   shift  SS     +21.2 ps    +25.2 ps    +12.8 ps     +6.8 ps
   shift  FF     +266.2 ps   +268.2 ps   -0.1 ps      -6.4 ps
   ====== ====== =========== =========== ============ ============

Clocks, port skew, constraints, exceptions, power and the bench pass. The
structure, crossings and equivalence misses come from the configuration,
which was corrected after the run. The detailed route stopped at its time
limit with markers in the band below the partitions, which the routing, DRC
and LVS checks count.

Not checked
-----------

In the whole runs the gate-level runs failed on assertions of the cluster
bench from random start states, in logic outside the partition under test.
The section below gives the runs after that was mended. The configuration
changes that answer the cluster's structure, crossings and equivalence
misses were not run again.

Gate-level runs after the fix
-----------------------------

The gate-level runs of all three levels failed on RTL assertions of the
levels simulated beside the netlist, which fired in the first cycles from
random start states, before the reset had reached them. The assertions now
start only after the reset has been seen for two cycles
(``rtl/common/ppe_check_enable.sv``). ``signoff run --only gatesim`` of each
level at commit 253f2f7, on the netlists of the whole runs, then passed 20 of
20 runs at every level.

