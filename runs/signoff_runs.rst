==============
Sign-off Runs
==============

.. sectnum::

Runs
====

Each level was signed off whole, on its final DEF and GDS, engine and table
access first, one run at a time. The cluster's run reads the partitions'
routed views and GDS. The excerpts below are the verdict lines and the
failing items, shortened. Every miss stands in ``signoff/pending`` with its
figure and cause.

Engine
======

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
============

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

Not checked
===========

The gate-level runs fail on assertions of the cluster bench from random
start states, in logic outside the partition under test, so the netlists'
behaviour rests on equivalence and on the RTL bench until the bench is
mended.
