================
Partition Misses
================

.. sectnum::

Run
===

Both partitions were built again from synthesis after the reset
synchronizers lost their clear, which also gave the engine no run port and
the table access ``rst_n_sync`` in place of ``rst_n_async``. Each routed
result was judged by sign-off's slack, electrical, routing, DRC and LVS
checks. The first build, on the unchanged flow, gave the figures below.

::

   ppe_engine
   FAIL  routing   rules/Short/M4: 51 ... VDD and _02258_ at 32.139 29.436 um
                   rules/Metal_Spacing/M4: 113, rules/Lef58SpacingEndOfLine/M4: 43,
                   rules/Lef58EolKeepOut/M4: 27, rules/Lef58CutSpacingTable/V5: 2
                   shorts: 44 shorts: VSS to _02437_ on M4 at 9.401 27.552 um ...
   FAIL  drc       rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (38.29, 38.35)
   FAIL  lvs       shorts: 1 shorts: VDD to VSS to _02170_ to _02234_
   FAIL  slack     setup/func/SS: -0.036967 ns, load_valid to
                   u_load_queue.g_entry[0].u_entry_gate.u_icg/ENA; 13 of 5040 endpoints miss, by 0.09223 ns in all

   ppe_table_access
   FAIL  electrical  port_buffers: 8 ports meet logic with no buffer or pad between: tbl_req_valid[0], ...
   FAIL  slack       output_setup/func/SS: -0.091642 ns, rst_n_sync to tbl_rsp_ready[0]
                     output_setup/func/FF: -0.049489 ns, rst_n_sync to tbl_rsp_ready[0]
                     setup/func/SS: -0.023786 ns, eng_req_half[2] to
                     g_engine[2].u_request.g_half[1].u_gate.u_icg/ENA; 78 of 5520 endpoints miss, by 0.389 ns in all
   FAIL  sdc         input_delay/func: rst_n_sync: [0, 0.4] ns (min at most 0, max at least 0.856)

Engine pin edges
================

Every routing, DRC and LVS fault of the engine lay within 0.1 um of the pin
edge of a 128x64 register file. The register file's LEF draws its M4 supply
bars from 48 nm inside the pin edge, while its M4 obstruction begins only at
100 nm. The router took the 52 nm between as free and ran its access stubs
there, across the ends of the bars. The fakeram_256x64 has bars
that start just as close, but an M4 obstruction over its whole outline, pins
included, and routes without a marker.

The engine now reads a copy of the register file's LEF whose M4 obstruction
covers the whole macro, written by ``flow/setup.tcl`` into the level's build
folder for the macros that ``covered_macros`` names. Sign-off's macro entry
names the same copy. The router then reaches each pin from the channel side
on M4, as it does at the fakeram.

The router's own count of the filled layout fell from 280 to 4. The four are
spacing markers between the obstructions of two abutting register files
(``u_header_vector.u_bank_odd`` and ``u_register_file.u_copy_a``, 8 nm
apart on M1 to M4), which sign-off's routing check does not count.

Clock gate enables
==================

The engine's and the table access's worst paths ran from input ports into
clock gate enables. Repair had sized the gates to the DC variants
(ICGx8DC, ICGx6p67DC), whose enable needs 107 ps of setup at SS, against
57 to 60 ps for ICGx1 to ICGx5. Those cells are now barred from repair in
``flow/setup.tcl``. The engine then met setup at every corner, and the table
access's miss fell to three gate enables.

::

   library setup time  ICGx8DC_ASAP7_75t_R  -0.1165 (engine, before)
   library setup time  ICGx4_ASAP7_75t_L    -0.0529 (table access, after)

Table access reset gate
=======================

``rst_n_sync`` runs through an AND gate to ``tbl_rsp_ready`` and
``tbl_req_valid`` with no register between. Its input delay of 400 ps and
the reply pins' output delay of 665 ps left 13 ps of the cycle for the port
buffer and the gate, so the path missed at every corner, by 49.5 ps even at
FF, and sign-off also refused an input budget under the 856 ps of the other
ports. The top's part of the path is one flip-flop of the synchronizer,
about 100 ps at SS, and its wire. It now keeps 250 ps, and the partition
163 ps, which sign-off takes as the port's budget.

The gate drove the eight outputs directly, since the flow buffered only the
partition's inputs. The clock tree stage now puts a BUFx4 before each output
that a gate drives, and leaves outputs that a buffer or inverter drives as
they are.

Table access port paths
=======================

The remaining misses were request gate enables, whose clock came about
130 ps before the reference register. A gate got its delay buffer only when
its enable missed before repair, but repair resizes the gates and the
enables' logic, and the global route took up to 27 ps more from such an
enable. Of the three gates that missed at the end, none had been delayed,
and at the tree they had kept -3.0 to -1.1 ps after repair.

Three ways of choosing the gates were compared, each from detailed
placement to the final stage. A second look after repair, with the budgets
read again from the moved mean, delayed two more gates but missed a third
that had kept 2.7 ps there. Delaying every gate whose enable from a port
keeps under 30 ps before repair delayed all eight request gates, and the
table access met setup. The gates' registers then stand up to 40 ps from
the mean, within sign-off's port skew limit of 55.5 ps. The engine, on the
same rule, delayed four gates at the first look and two at the second.

.. table:: Choice of delayed gates, flow figures at the slow corner

   ================== ================================= ======= ============ ============
   Level              Gates delayed                     Buffers Global route Final
   ================== ================================= ======= ============ ============
   ppe_table_access   missing before repair             3       -52.2 ps     -6.4 ps
   ppe_table_access   and missing after, budgets again  5       -34.4 ps     -24.4 ps
   ppe_table_access   under 30 ps before repair         8       -5.1 ps      +6.5 ps
   ppe_engine         missing before repair             2       -6.2 ps      +0.4 ps
   ppe_engine         under 30 ps, and after repair     6       -0.4 ps      +6.2 ps
   ================== ================================= ======= ============ ============

Results
=======

.. table:: Sign-off before and after, slow corner for setup, fast for hold

   ================== ============================ ================ ================
   Level              Figure                       Before           After
   ================== ============================ ================ ================
   ppe_engine         setup                        -37.0 ps, 13     +15.2 ps
   ppe_engine         hold                         +4.3 ps          +8.6 ps
   ppe_engine         routing rules failing        9 (241 markers)  0
   ppe_engine         shorts, DRC, LVS             44, 1, 1         0, 0, 0
   ppe_table_access   setup, reset gate outputs    -91.6 ps, 4      met
   ppe_table_access   setup, registers and gates   -23.8 ps, 78     +8.9 ps
   ppe_table_access   hold                         +7.4 ps          +3.9 ps
   ppe_table_access   unbuffered ports             8                0
   ppe_table_access   port budgets (sdc)           rst_n_sync       passed
   ================== ============================ ================ ================

The count after a setup figure is that of the endpoints that miss. Both
partitions pass the slack, electrical, clocks, routing, DRC and LVS checks,
and the engine the macro check with the covered LEF. The project's own
clock check (``scripts/check_clock.py``) now fails the table access, whose
registers spread over 62.4 ps at SS against its limit of 60 ps, where they
spread over 58.7 to 58.9 ps with fewer gates delayed. The latest are the
request registers behind the delayed gates, at up to 270 ps, and the
earliest table 3's hash registers, at 207 ps. Sign-off's port skew of the
same layout is 39.8 ps against 55.5 ps. The table access's
hold has 3.9 ps in hand, less than the 4 to 6 ps by which flat timing has
read hold inside a partition worse than the partition alone.

Not checked
===========

The register files that stand back to back keep an 8 nm gap from the pin
alignment, which leaves the router's four markers. Closing it, or widening
it past the obstructions' spacing, was not tried, since it moves the pins
off their tracks or needs more room in the channels. The cluster was not
run with the new partitions, so the budget of 250 ps on ``rst_n_sync`` is
not yet checked from the top's side.

Reply pins at the top
=====================

The routed cluster missed hold by up to 23.1 ps at FF from the reply pins
``tbl_rsp_*`` into the table access, 288 endpoints in both modes. Those pins
meet the table access's pins across the notch floor, where no cell can
stand, so the top can neither buffer them nor delay them. At the top the
table access's registers take the clock later than the top's mean arrival,
from which the pins' budget counts, while the table access alone counts
from its own mean. The table access's constraints now give the reply pins a
minimum input delay of -35 ps, so its own hold repair keeps that much in
hand on those inputs.

.. table:: Reply pins' hold (cluster with the main branch's flow, final stage)

   ================================ ================ ================
   Figure                           Before           After
   ================================ ================ ================
   table access setup, SS           +8.9 ps          +3.2 ps
   table access hold, FF            +3.9 ps          +4.1 ps
   table access cell area           2,504 um2        2,577 um2
   cluster hold, FF                 -6.2 ps          +1.7 ps
   cluster hold, SS                 -9.3 ps          +22.2 ps
   ================================ ================ ================

The cluster's setup in this pair of runs is that of the flow before the
repair on extracted wires, and is not compared here.
