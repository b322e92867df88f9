==============
Sign-off Runs
==============

.. sectnum::

Clean run of commit 5e50219
===========================

This is the run of the design as it stands, with the top's lane stages,
reset stages and pin gate copies (``runs/rtl_freeze.rst``, section Change
after the freeze) and the port rows. ``make -j3 signoff
SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 5e50219 with an
empty build folder, placed beside the locked limits so that the lock check
compared them. It took 160 minutes: the flow of both revisions of every
level to GDS and views in 37, the three partition runs side by side in 24,
both clusters' runs side by side in 95 (DRC alone 94), and the project's
own checks in 5. Every configuration's run wrote its figures into
``runs/signoff.csv``. The routed cluster's DEF equals byte for byte that of
the try "port rows blocked" of ``runs/README.rst``, built at commit 6665f56
in another folder, so the flow repeated exactly at four threads.

Verdicts
--------

Every configuration ends SIGNOFF PASS, the lock check included. Every
check of each is PASS, or N/A with the reason given.

::

   SIGNOFF PASS ppe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ppe_table_access: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ppe_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ppe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ppe_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The N/A reasons are the ones sign-off prints: ASAP7 has no antenna rules,
no committed view is listed as rebuilt, no fault is planted through
sign-off (the project's planted faults run in ``make ci`` and ``make
signoff``), the partitions have no lower level, ``record`` writes and does
not compare, and only the ECO revisions freeze a start.

Excerpts of the clusters' runs, with the notes that say what a check left
out or estimated:

::

   PASS  frozen       4 of 4 items passed, 157 s                      (ppe_cluster_eco)
   PASS  electrical   13 of 13 items passed, 640 s
   PASS  slack        36 of 36 items passed, 645 s
           note: timed by the project's Liberty views as given, not flat: ppe_engine, ppe_table_access
   PASS  lvs          7 of 7 items passed, 1280 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed, 2230 s
           note: static, with ideal supplies: VDD over its 205 pin shapes on M7; VSS over its 207 pin shapes on M7
   PASS  mutants      2 of 2 items passed, 4409 s
   PASS  drc          3 of 3 items passed, 5661 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
           note: 78473 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed, 0 s

The ECO cluster's frozen check started from the base top's final netlist
and kept its ports, netlist, clock tree and logic; its goals include the
top's cells added, removed and resized (0) and the reply-to-issue latency
(5.13 cycles, at most 5.5). The mutant check left the four survivors listed
in ``runs/mutants.rst`` (section Top change after the freeze), the same
draw as before: 27 of 30 caught, and 19 of 20 control mutants.

Figures
-------

Slacks are at SS (0.63 V, 100 C) for setup and FF for hold, on extracted
parasitics. Timing through the SRAMs, power and IR drop rest on the SRAMs'
typical-only views and are estimates.

.. table:: Figures of the clean run of commit 5e50219

   ===================== =========== =========== ======== ========== ============ ============== ============================
   Configuration         Setup, SS   Hold, FF    IR drop  Power      Synth cells  All levels     ECO cells
   ===================== =========== =========== ======== ========== ============ ============== ============================
   ``ppe_engine``        +15.2 ps    +8.6 ps     0.41%    38.1 mW    5,955        5,953          not applicable
   ``ppe_table_access``  +8.6 ps     +6.4 ps     0.64%    55.1 mW    14,000       13,949         not applicable
   ``ppe_engine_eco``    +12.0 ps    +7.7 ps     0.41%    38.2 mW    5,989        5,987          125 added, 0 moved,
                                                                                                 129 resized
   ``ppe_cluster``       +26.7 ps    +5.0 ps     0.88%    219.1 mW   18,763       56,515         not applicable
   ``ppe_cluster_eco``   +26.7 ps    +5.0 ps     0.88%    219.4 mW   18,763       56,651         top: 0 added, removed
                                                                                                 or resized
   ===================== =========== =========== ======== ========== ============ ============== ============================

.. table:: Bench figures of the clean run (sign-off's testbench on the RTL)

   ===================== ================== ============= ================ ===================
   Configuration         Cycles per header  Reply wake    Reply to issue   Four tables
   ===================== ================== ============= ================ ===================
   base                  5.66               5 cycles      7.57 cycles      5.79
   ECO                   5.62               5 cycles      5.13 cycles      5.83
   ===================== ================== ============= ================ ===================

Coverage at the cluster was 99.6% of lines and 98.8% of branches.

Own checks
----------

The project's own checks passed, and each failed on its planted fault.

.. table:: Own checks of the clean run of commit 5e50219

   ================================ ==================================================================
   Check                            Result
   ================================ ==================================================================
   clock skew and insertion         engine 43.9 ps, table access 55.7 ps, cluster 37.7 ps at SS;
                                    cluster insertion 459 to 531 ps at SS
   layout (utilization, channels,   10, 13 and 8 items passed at engine, table access and cluster;
   SLVT share)                      routed utilization 61.8% and 61.9%, channels 0, 11.88 and
                                    1.15 um, no SLVT cell
   scan shift, base                 8 chains, longest 2,828 flip-flops, 0 of 256 bits wrong in each,
                                    handshake pins low in all 6,167 samples
   scan shift, ECO                  8 chains, longest 2,829 flip-flops, 0 of 256 bits wrong in each,
                                    handshake pins low in all 6,169 samples
   flat timing, base                functional setup +20.4 ps at SS, hold +7.1 ps at FF;
                                    shift setup +211.3 ps at SS
   flat timing, ECO                 functional setup +18.4 ps at SS, hold +7.1 ps at FF
   ECO swaps                        129 swapped, all on paths through the ECO's 125 cells
   ECO equivalence                  equivalent to the patched RTL, not equivalent to the base RTL
   ECO cluster DEF                  13 sections equal the base's, a moved engine fails
   ================================ ==================================================================

The ECO engine's own clock and layout checks are not part of ``make
signoff``; run by hand on this build with the same scripts
(``scripts/check_clock.py``, ``scripts/check_routed.py``), they gave 47.3 ps
of skew at SS and 62.4% routed utilization, both passing. The partitions'
placed utilization in this build is 52.4% (engine) and 54.3% (table access),
from the flow's report of detailed placement.

Worst paths
-----------

The cluster's five worst paths of the functional mode, at SS for setup and
FF for hold. The partitions' are those of the run of commit 6a31791 below,
path for path and slack for slack, since neither partition changed.

.. table:: Cluster's five worst setup paths at SS

   ======== ============================== ==============================================================
   Slack    From                           To
   ======== ============================== ==============================================================
   +26.7 ps ``hdr_in_tuser[8]``            ``u_dispatcher.ready_q``
   +27.6 ps ``u_engine0/read_data[93]``    ``u_output_assembler.buffer_channel[0].buffer_row[1].data[93]``
   +29.4 ps ``hdr_in_tuser[8]``            ``u_dispatcher.channel_slot[0][0]``
   +29.7 ps ``u_engine0/read_data[93]``    ``u_output_assembler.buffer_channel[0].buffer_row[5].data[93]``
   +31.5 ps ``u_engine0/read_data[93]``    ``u_output_assembler.buffer_channel[0].buffer_row[2].data[93]``
   ======== ============================== ==============================================================

.. table:: Cluster's five worst hold paths at FF

   ======== ================================================ ========================================================
   Slack    From                                             To
   ======== ================================================ ========================================================
   +5.0 ps  ``tbl_req_ready[2]``                             ``u_table_access`` (its pin ``tbl_req_ready[2]``)
   +6.2 ps  ``tbl_req_ready[3]``                             ``u_table_access`` (its pin ``tbl_req_ready[3]``)
   +6.6 ps  ``u_lane_stage3.key_high[18]``                   ``u_lane_stage3.key_low[18]``
   +7.1 ps  ``u_output_assembler...buffer_row[4].data[79]``  ``u_output_assembler.buffer_channel[1].buffer_row[6].data[79]``
   +7.2 ps  ``u_output_assembler...buffer_row[7].data[7]``   ``u_output_assembler.buffer_channel[1].buffer_row[6].data[7]``
   ======== ================================================ ========================================================

The thinnest hold margins are the request ready inputs into the table
access, behind their delay cells (``runs/cluster_ports.rst``, section Lane
stages), where flat timing reads +7.1 ps. The worst setup is the
first-beat flag into the dispatcher, as in every run, and the output
assembler's paths from engine 0's read data cross the west half to the
south band through ten buffers.

Release runs
------------

``signoff run signoff/CONFIG.toml --release`` ran on each configuration
in a second clean build of the same sources, since the machine that held
the first build restarted before its release runs ended. The build ran in
a fresh clone checked out at commit ae332e3, which adds only the clean run's
records and documents to commit 5e50219 (``make -j3 handoff eco-engine
eco-cluster``, 22 minutes), and each configuration wrote to a folder of
its own. Sign-off was version 1.6d. The three partitions ran side by side
at one job each (39 to 52 minutes); the two clusters ran after them, side
by side at seven jobs each (42 minutes, DRC alone 41). With ``--release`` the
``record`` check compares the figures with ``runs/signoff.csv`` instead
of writing them, and it passed at every configuration, so the second
build repeated the first within sign-off's tolerances.

::

   SIGNOFF PASS ppe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe_table_access: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ppe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ppe_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of the clusters' release runs (``ppe_cluster``, then
``ppe_cluster_eco`` where it differs):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 86 s                       (ppe_cluster_eco)
   PASS  mutants      2 of 2 items passed, 2094 s
   PASS  drc          3 of 3 items passed, 2468 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s                        (ppe_cluster_eco)
   PASS  record       19 of 19 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s                      (ppe_cluster_eco)

The cluster's figures in the release run are those of the record: setup
+26.7 ps at SS, hold +5.0 ps at FF, 219.14 mW (219.42 mW for the ECO
revision), 18,763 top cells and 0 top cells changed by the ECO. The
mutant check left the same four survivors at both clusters (5, 13, 22 and
93), which ``runs/mutants.rst`` lists with their answers (section Top
change after the freeze).

Two tries before these did not count. From a checkout of commit 5e50219,
whose ``runs/signoff.csv`` holds the figures of the run of commit 6a31791,
``record`` failed at both partitions (the reply-to-wake latency recorded
as 4 cycles, measured 5). With the clusters started beside the partitions
instead of after them, ``levels`` failed at both clusters, since no
partition run had yet judged the partitions' GDS, and so did ``record`` on
the cluster's power (11.59 mW, the top alone, against 219.14 mW recorded).
The runs above are the partitions' release runs and the clusters' runs
started after they passed.

Clean run of commit 6a31791, frozen top
=======================================

A clean build of the changed design at commit 8461d36 ran between this run
and the one above. Its three partition runs ended SIGNOFF PASS with the
figures above, its flow undid the repair rounds on extracted wires
(``runs/cluster_ports.rst``, section Clean build of commit 8461d36), and its
cluster runs did not finish, so nothing was recorded from it.

The design was built and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh checkout of commit 6a31791 with an empty
build folder, placed beside the locked limits so that the lock check
compared them. The run took 121 minutes. It built both revisions of every
level, ran the whole sign-off of the three partition configurations side by
side, then both clusters' whole runs, then the project's own checks. Every
configuration's run wrote its figures into ``runs/signoff.csv``. The flow
of that commit is the one of the earlier clean run (section 2), with the
ECO's threshold swaps confined to its own paths (commit 7eb43eb) and the
ECO cluster's own final stage (commit 3795d4c), and the base layouts came
out as they did there.

Partitions
----------

The three partition runs give SIGNOFF PASS, the lock check included.

::

   SIGNOFF PASS ppe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ppe_table_access: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ppe_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Partition figures of the clean run

   ===================== =========== =========== ======== ========== ============ ============================
   Configuration         Setup, SS   Hold, FF    IR drop  Power      Synth cells  ECO cells
   ===================== =========== =========== ======== ========== ============ ============================
   ``ppe_engine``        +15.2 ps    +8.6 ps     0.41%    38.1 mW    5,955        not applicable
   ``ppe_table_access``  +8.6 ps     +6.4 ps     0.64%    55.1 mW    14,000       not applicable
   ``ppe_engine_eco``    +12.0 ps    +7.7 ps     0.41%    38.1 mW    5,989        125 added, 0 moved, 129 swaps
   ===================== =========== =========== ======== ========== ============ ============================

Clusters
--------

Both clusters end SIGNOFF OPEN, with every open item on the pending list.
The lines below are the items that did not pass.

::

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 724 ports meet logic with no buffer or pad between: tbl_req_hash[0], ...
   SIGNOFF OPEN ppe_cluster (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   OPEN  electrical   12 of 13 items passed
   OPEN  goals        4 of 5 items passed
           error eco_cells_added_moved: this run measured no figure cells_added ...
   SIGNOFF OPEN ppe_cluster_eco (not signed off): 27 passed; open: frozen, electrical, goals; not applicable: antenna, rebuilt, faults, record

The 724 table ports meet the table access's pins with no buffer in the top
(``runs/cluster_ports.rst``). The ECO cluster's own final stage writes the
base top's DEF again byte for byte, since the ECO engine keeps its outline,
pins and abstract, and sign-off's frozen check stops on a start equal to the
final layout, so the goal on cells added and moved, which rests on it, has
no figure. ``make eco-cluster`` compares the two DEFs section by section in
its place, and the ECO engine's own run holds the goal at 125 cells.

.. table:: Cluster figures of the clean run

   ===================== =========== =========== ======== ========== ============ ==============
   Configuration         Setup, SS   Hold, FF    IR drop  Power      Top cells    All levels
   ===================== =========== =========== ======== ========== ============ ==============
   ``ppe_cluster``       +31.8 ps    +10.2 ps    0.88%    217.5 mW   17,002       54,754
   ``ppe_cluster_eco``   +31.8 ps    +10.2 ps    0.88%    217.6 mW   17,002       54,890
   ===================== =========== =========== ======== ========== ============ ==============

DRC took 86 minutes on each cluster and passed on the 116 of the die's 580
windows that the command samples. LVS passed, tracing the GDS's metal and
vias to the cells' pins, since the kit has no LVS deck. Routing, placement,
the grid, IR drop, mutants and coverage (99.6% of lines, 99.0% of branches)
passed too.

Own checks
----------

The project's own checks passed, and each failed on its planted fault.

.. table:: Own checks of the clean run

   ================================ ==================================================================
   Check                            Result
   ================================ ==================================================================
   clock skew and insertion         engine 43.9 ps, table access 55.7 ps, cluster 46.3 ps at SS
   layout (utilization, channels,   10, 13 and 8 items passed at engine, table access and cluster
   SLVT share)
   scan shift, base                 8 chains, longest 2,697 flip-flops, 0 of 256 bits wrong in each
   scan shift, ECO                  8 chains, longest 2,698 flip-flops, 0 of 256 bits wrong in each
   flat timing, base                setup +12.1 ps at SS, hold +10.1 ps at FF, functional mode
   flat timing, ECO                 setup +18.4 ps at SS, hold +10.1 ps at FF, functional mode
   ECO swaps                        129 swapped, all on paths through the ECO's 125 cells
   ECO equivalence                  equivalent to the patched RTL, not equivalent to the base RTL
   ECO cluster DEF                  equal to the base's section by section, a moved engine fails
   ================================ ==================================================================

Worst paths
-----------

Each level's five worst paths of the functional mode are listed below, at
SS for setup and FF for hold, from the whole runs.

.. table:: Five worst setup paths at SS

   ===================== ======== =========================================== ==============================================================
   Level                 Slack    From                                        To
   ===================== ======== =========================================== ==============================================================
   ``ppe_engine``        +15.2 ps ``load_valid``                              ``u_load_queue.g_entry[3].u_entry_gate.u_icg``
   ``ppe_engine``        +15.9 ps ``load_valid``                              ``u_load_queue.g_entry[1].u_entry_gate.u_icg``
   ``ppe_engine``        +16.7 ps ``load_valid``                              ``u_load_queue.g_entry[0].u_entry_gate.u_icg``
   ``ppe_engine``        +17.7 ps ``load_valid``                              ``u_load_queue.g_entry[2].u_entry_gate.u_icg``
   ``ppe_engine``        +18.1 ps ``prog_data[0]``                            ``u_fetch.prog_data_q[0]``
   ``ppe_table_access``  +8.6 ps  ``eng_req_valid[1]``                        ``g_engine[1].u_request.g_half[1].u_gate.u_icg``
   ``ppe_table_access``  +12.4 ps ``eng_req_key[117]``                        ``g_engine[1].u_request.g_half[1].half_key[53]``
   ``ppe_table_access``  +15.3 ps ``eng_req_half[0]``                         ``g_engine[0].u_request.g_half[1].half_valid``
   ``ppe_table_access``  +15.9 ps ``eng_req_key[38]``                         ``g_engine[0].u_request.g_half[1].half_key[38]``
   ``ppe_table_access``  +16.4 ps ``eng_req_key[55]``                         ``g_engine[0].u_request.g_half[1].half_key[55]``
   ``ppe_engine_eco``    +12.0 ps ``prog_data[0]``                            ``u_fetch.prog_data_q[0]``
   ``ppe_engine_eco``    +13.7 ps ``prog_data[11]``                           ``u_fetch.prog_data_q[11]``
   ``ppe_engine_eco``    +15.2 ps ``load_valid``                              ``u_load_queue.g_entry[3].u_entry_gate.u_icg``
   ``ppe_engine_eco``    +15.9 ps ``load_valid``                              ``u_load_queue.g_entry[1].u_entry_gate.u_icg``
   ``ppe_engine_eco``    +16.7 ps ``load_valid``                              ``u_load_queue.g_entry[0].u_entry_gate.u_icg``
   ``ppe_cluster``       +31.8 ps ``hdr_in_tuser[8]``                         ``u_dispatcher.slot_free[3][1]``
   ``ppe_cluster``       +34.3 ps ``hdr_in_tuser[8]``                         ``u_dispatcher.slot_free[3][0]``
   ``ppe_cluster``       +37.0 ps ``hdr_in_tuser[8]``                         ``u_dispatcher.slot_free[3][6]``
   ``ppe_cluster``       +37.3 ps ``hdr_in_tuser[8]``                         ``u_dispatcher.slot_free[3][15]``
   ``ppe_cluster``       +39.3 ps ``hdr_in_tuser[8]``                         ``u_dispatcher.slot_free[2][15]``
   ===================== ======== =========================================== ==============================================================

.. table:: Five worst hold paths at FF

   ===================== ======== =========================================== ==============================================================
   Level                 Slack    From                                        To
   ===================== ======== =========================================== ==============================================================
   ``ppe_engine``        +8.6 ps  ``data_word[30]``                           ``u_header_vector.reply1_data[30]``
   ``ppe_engine``        +8.9 ps  ``data_word[59]``                           ``u_header_vector.reply1_data[59]``
   ``ppe_engine``        +9.1 ps  ``data_word[9]``                            ``u_header_vector.reply1_data[9]``
   ``ppe_engine``        +9.1 ps  ``load_data[19]``                           ``u_load_queue.g_entry[2].data[19]``
   ``ppe_engine``        +9.1 ps  ``wake_valid[1]``                           ``u_issue_select.wake_valid_q[1]``
   ``ppe_table_access``  +6.4 ps  ``eng_req_key[129]``                        ``g_engine[2].u_request.g_half[1].half_key[1]``
   ``ppe_table_access``  +6.5 ps  ``eng_req_key[172]``                        ``g_engine[2].u_request.g_half[0].half_key[44]``
   ``ppe_table_access``  +6.5 ps  ``eng_req_key[79]``                         ``g_engine[1].u_request.g_half[1].half_key[15]``
   ``ppe_table_access``  +6.6 ps  ``eng_req_key[64]``                         ``g_engine[1].u_request.g_half[1].half_key[0]``
   ``ppe_table_access``  +6.7 ps  ``eng_req_key[172]``                        ``g_engine[2].u_request.g_half[1].half_key[44]``
   ``ppe_engine_eco``    +7.7 ps  ``wake_valid[1]``                           ``u_issue_select.wake_valid_q[1]``
   ``ppe_engine_eco``    +8.4 ps  ``wake_valid[3]``                           ``u_issue_select.wake_valid_q[3]``
   ``ppe_engine_eco``    +8.8 ps  ``data_word[30]``                           ``u_header_vector.reply1_data[30]``
   ``ppe_engine_eco``    +9.1 ps  ``data_word[59]``                           ``u_header_vector.reply1_data[59]``
   ``ppe_engine_eco``    +9.2 ps  ``prog_row[3]``                             ``u_fetch.prog_row_q[3]``
   ``ppe_cluster``       +10.2 ps ``u_dispatcher...buffer_beat[1].data[135]`` ``u_dispatcher.buffer_channel[0].buffer_beat[0].data[7]``
   ``ppe_cluster``       +10.3 ps ``tbl_req_ready[2]``                        ``u_table_access``
   ``ppe_cluster``       +10.4 ps ``u_dispatcher...buffer_beat[1].data[82]``  ``u_dispatcher.buffer_channel[1].buffer_beat[2].data[210]``
   ``ppe_cluster``       +10.6 ps ``u_dispatcher...buffer_beat[1].data[4]``   ``u_dispatcher.buffer_channel[1].buffer_beat[0].data[30]``
   ``ppe_cluster``       +10.6 ps ``u_output_assembler...row[5].data[75]``    ``u_output_assembler.buffer_channel[2].buffer_row[7].data[75]``
   ===================== ======== =========================================== ==============================================================

Margins
-------

Every thin margin above is a port path of a partition, set by its budget.
The engine's worst setup runs from ``load_valid`` to the enables of the
load queue's clock gates, which the port budget leaves 255 ps for. Delaying
those four gates' clocks, as the table access does for its request gates,
would widen it, at a cost in clock spread. The table access's worst setup
is the one request gate that is not delayed, and its hold margin at the
request inputs is the routed repair's 6 ps less what setup allowed. Its
inputs' hold would widen with delay cells at the pins, which take setup
slack that these paths have only 12 to 16 ps of. The ECO engine's setup at
the program inputs came down from +18.1 ps to +12.0 ps, and its hold at the
wake inputs from +9.1 ps to +7.7 ps, because its detailed route rewired
nearby nets (``runs/eco_layout.rst``, section 3). The cluster's worst setup
is the first-beat flag into the dispatcher's slot bookkeeping, which a register on ``hdr_in_tuser[8]`` at the pin would widen
by a cycle's worth, at the cost of an RTL change after the freeze. Its hold
margin is the routed repair's, and scan hops such as the first hold path
would widen with a delay cell each.

Clean run at commit f5df3d5
===========================

The records of release 1.0 (commit fb9d5dc), which is not signed off, came
from ``make signoff SIGNOFF_FLAGS=--record`` in a fresh checkout of commit
f5df3d5 with an empty build folder. It built both revisions of every level in 11 minutes, ran the
whole sign-off of the three partition configurations side by side
(``ppe_engine``, ``ppe_table_access``, ``ppe_engine_eco``), then both
clusters' runs. The clusters' runs failed on one item, a crossing the
configurations did not list (below), and were stopped. Commit 4f461df added
that entry to both cluster configurations and changed nothing else that a
run reads. Both clusters' runs were then made again on the same build, and
the project's own checks followed. The layouts of that build equal those of
the work copy byte for byte, stage by stage. Each run wrote its figures into
``runs/signoff.csv``. The checkout stood apart from the locked limits, so
the lock check found nothing to compare and says N/A.

Partitions
----------

The three partition runs give SIGNOFF PASS. Their verdict lines are below;
every check of each is PASS or, with the reason given, N/A.

::

   SIGNOFF PASS ppe_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ppe_table_access: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ppe_engine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. table:: Partition figures of the clean run

   ===================== =========== =========== ======== ========== ============ =================
   Configuration         Setup, SS   Hold, FF    IR drop  Power      Synth cells  ECO cells
   ===================== =========== =========== ======== ========== ============ =================
   ``ppe_engine``        +15.2 ps    +8.6 ps     0.41%    38.1 mW    5,955        not applicable
   ``ppe_table_access``  +8.6 ps     +6.4 ps     0.64%    55.1 mW    14,000       not applicable
   ``ppe_engine_eco``    +15.2 ps    +6.1 ps     0.41%    38.1 mW    5,989        125 added, 0 moved
   ===================== =========== =========== ======== ========== ============ =================

Clusters
--------

Both clusters' first runs failed on one item, ``crossings``: the
functional constraints give the scan inputs no setup check, which makes
them asynchronous inputs to sign-off, and no ``[[crossing]]`` entry named
them. Commit 4f461df lists them as a static crossing in that mode, with the
equivalence check as the reason. The second runs on the same build are
excerpted below, the items that did not pass first.

::

   ERROR placement    3 of 4 items passed
           error legal: check_placement gave no verdict ...
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 724 ports meet logic with no buffer or pad between: tbl_req_hash[0], ...
   PASS  crossings    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL ppe_cluster (not signed off): 26 passed; failed: placement; open: electrical; not applicable: lock, frozen, ...

   ERROR placement    3 of 4 items passed
   OPEN  frozen       0 of 1 items passed
   OPEN  electrical   12 of 13 items passed
   OPEN  goals        4 of 5 items passed
           error eco_cells_added_moved: this run measured no figure cells_added ...
   SIGNOFF FAIL ppe_cluster_eco (not signed off): 25 passed; failed: placement; open: frozen, electrical, goals; ...

The placement check's run of the kit's placement checker ended in an
internal error (``vector::_M_range_check: __n (which is 463) >= this->size()
(which is 226)``) on the trace fence's region, which reaches from the
channel's top rows into the upper engines' halo, where no row stands. The
same database with the region and its group removed passed that checker.
Commit ea37844 drops both in the cluster's final stage, after placement has
used them. The final stages were run again on the same build, which left
every other stage and both partitions byte for byte as they were, and the
placement check then passed on both clusters (``--only placement``). A
run of placement, grid, routing, slack, electrical and LVS on it passed
every item but the port buffers, which are pending. The whole runs
were not made again, for lack of time: DRC alone took 89 minutes on each
cluster.

The open items are those of ``signoff/pending``: the 724 table ports at
both clusters, and at the ECO cluster the frozen check, which stops because
its top DEF is the base's byte for byte, and the goal on cells added and
moved, which rests on it. The ECO engine's own run holds that goal at 125.

.. table:: Cluster figures of the clean run

   ===================== =========== =========== ======== ========== ============ ==============
   Configuration         Setup, SS   Hold, FF    IR drop  Power      Top cells    All levels
   ===================== =========== =========== ======== ========== ============ ==============
   ``ppe_cluster``       +31.8 ps    +10.2 ps    0.88%    217.5 mW   17,002       54,754
   ``ppe_cluster_eco``   +31.8 ps    +10.2 ps    0.88%    217.6 mW   17,002       54,890
   ===================== =========== =========== ======== ========== ============ ==============

The project's own checks passed: clock skew and insertion of every routed
level, utilization, channels and SLVT share, the scan shift simulation
through all eight chains of both revisions, flat timing of the base (setup
+12.1 ps at SS against +31.8 ps at the top, hold +10.1 ps at FF) and of the
ECO revision (setup +18.4 ps at SS, hold +10.1 ps at FF), the ECO netlist's equivalence with the patched RTL,
and every planted fault of these checks.

Run at commit ce4256c
=====================

Runs
----

Each level was signed off whole at the frozen RTL, on the layouts built at
commit ce4256c: the engine and the table access first, then the cluster,
which reads the partitions' routed views, GDS and power. Each run wrote its
figures into ``runs/signoff.csv`` (``--record``). The excerpts below are the
verdict lines and the failing items, shortened. Every miss stands in
``signoff/pending`` with its figure and cause. The first pass, before the
freeze, is kept at the end.

Engine
------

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
------------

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
-------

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
-----------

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
-----------

The decks ran on a sample of each die's windows (engine 36 of 56, table
access 36 of 75, cluster 116 of 580); other windows were not checked. The
LVS check traces metal and vias to the cells' pins, since the kit has no
LVS deck, and does not look inside the partitions at the top. Power and IR
drop rest on the SRAMs' typical-only views and are estimates. The cluster's
IR drop counts each partition's power as drawn at the middle of each of its
M6 supply pins (``cluster_supply.rst``).

First pass
----------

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

