=======================
Mutant Analysis
=======================

.. sectnum::

Run
===

``make mutants`` ran the sign-off command's mutant check of ``ppe_cluster``
on the RTL with the ten runs of the testbench. Coverage ran with it the first
time. Both checks passed: the runs reach more than 90% of the RTL's lines
and branches, and the runs caught more mutants than the bars ask for, over
all modules and in control logic.

The first run left four survivors. One of them showed a missing test, and the
``one_table`` run was changed for it. The run after that change left the
other three, for which no test at the cluster's pins exists.

.. table:: Survivors

   ======== ================================================== ==============================================================
   Mutant   Change                                             Outcome
   ======== ================================================== ==============================================================
   90       the write enable of sequence-table entry 61 held   caught after the change: ``one_table`` now leaves the input
            high, so the entry follows the tuser of idle input idle with a changing tuser after every beat, so every slot's
            cycles                                             entry must keep the number of its own beat 0
   5        the engine's bank-read valid set by reset          survives: one extra bank read after reset, whose data the top
                                                               never takes, because it lands data only for rows it requested
   13       one buffer row of readout channel 2 clocked on the survives: the row's input is stable over the whole cycle, so
            falling edge                                       in a simulation without delays it holds the same data
   21       the program-row registers' gate enable inverted    survives: the registers then load in every other cycle, but
                                                               their input is the crossing's payload, held stable while the
                                                               request is high, so they hold the same row
   ======== ================================================== ==============================================================

Not checked
===========

Mutants were drawn with the default seed only. The three survivors are kept
here as known weaknesses of the testbench. Survivors 13 and 21 change timing
and power and not function, and survivor 5 is invisible at the cluster's
pins.

Whole runs at the frozen RTL
============================

The whole sign-off runs at the frozen RTL drew their own mutants at each
level and ran the cluster's testbench on them. All three passed the bars
(engine 93% of all mutants and 90% in control logic, table access 100% and
90%, cluster 90% and 95%). The cluster's run left survivors 5, 13 and 21
above once more, and 93, and the partitions' runs left those below. None
has a better test yet, so each stands as a known weakness of the
testbench.

.. table:: Survivors of the whole runs at the frozen RTL

   ================ ================================================== ================================================================
   Mutant           Change                                             Reading
   ================ ================================================== ================================================================
   engine 0 and 95  the odd bank read for every access in MA           an extra read of bank O, whose data no instruction takes; it
                                                                       costs power and is not seen at the pins
   engine 22        bit 5 of the opcode held high in the branch decode an opcode 0x43, which no run issues, would decode as a branch;
                                                                       the ``isa`` run lacks that illegal opcode
   engine 94        the EX stage's clock gate always enabled           the EX registers load when no instruction enters, which their
                                                                       valid bits mask; power only
   table access 90  a round-robin pointer of table 3, half 0, not      the first grant after a reset can differ when several engines
                    reset                                              request that table at once in the first cycles, which no run
                                                                       sets up
   table access 98  the output key register of table 1 loaded in every it loads the value that it already holds outside ``SEND0``, so
                    cycle                                              no run sees it
   cluster 93       the core reset left out of the sequence-table      after a reset, a write that was due lands once more in the entry
                    write enable                                       of its slot, which the next allocation of that slot writes again
   ================ ================================================== ================================================================

Survivors answered at the frozen RTL
====================================

Each level's mutant check ran alone (``signoff run signoff/LEVEL.toml
--only mutants -j 4``, default seed), first with the bench of commit
cda890e and then with the new tests, the table access at commit b140a05 and
the engine and cluster at commit 6864ab8, which changes only a printed
message. The first runs left the survivors of the whole runs above once
more. The draws did not change, since the RTL did not.

The mutant runs start every register that has no reset at all ones. That is
why table access 90 never showed: the pointer it leaves unreset powers up as
3, which is also its reset value, and no run had a core reset after a grant
on table 3 followed by several engines asking that table at once. The new ``one_table`` phase first lets engine 0 alone be granted on
table 3, so that the pointer holds 0 when the core reset comes.

The sign-off bench may not reach inside the design (its ``bench/inside``
item failed on a ``bind`` tried in a scratch copy), so the checks that look
at enables and bank reads are bound in ``tb/ppe_enable_checks.sv`` and run
by ``make enable-checks`` in the simulator, outside the sign-off command.
``make enable-checks-bad`` plants each survivor's change, by hand, in a copy
of its RTL file and expects the named check to fail. The sign-off mutant
check does not see these checks, so the eight survivors that they answer
still stand in its count.

The table lists every survivor with its answer.

.. table:: Survivors before and after the new tests

   ================ ====================================================== ============== ============================================================
   Mutant           Change                                                 After          Answer
   ================ ====================================================== ============== ============================================================
   engine 22        ``opcode[5]`` stuck at 1 in the branch decode          caught (isa)   the ``isa`` run ends 40 more headers on an illegal
                                                                                          instruction, one for every opcode one bit from a legal one,
                                                                                          0x43 among them, and the model compares every pick
   table access 90  reset lost on the pointer of table 3, half 0           caught         engines 0 to 2 ask table 3 in one cycle after a core reset;
                                                                           (one_table)    the mutant grants engine 1 first and completes engine 0's
                                                                                          request a cycle late (``tbl_req_valid differs: dut 0000
                                                                                          model 1000`` in cycle 3223)
   table access 98  ``state == SEND0`` stuck at 1 in the key gate of       survives       no test at the pins can see it, see below; the enable
                    table 1                                                               checks catch it (``key_gate_on_ready``)
   engine 0 and 95  bank O read for every instruction in MA                survives       enable checks (``odd_read_always``)
   engine 94        EX stage gate enable stuck at 1                        survives       enable checks (``ex_gate_open``)
   cluster 5        ``read3_valid`` set in every cycle after a reset       survives       enable checks (``readout_valid_after_reset``)
   cluster 13       inverted clock into the gate of buffer row 0 of        survives       enable checks (``row_clock_inverted``)
                    readout channel 2
   cluster 21       ``take`` inverted in the program-row gate enable       survives       enable checks (``prog_gate_take_inverted``)
   cluster 93       core reset lost on ``seq_write_q``                     survives       no test at the pins can see it, see below; the enable
                                                                                          checks catch it (``sequence_write_not_reset``)
   ================ ====================================================== ============== ============================================================

The bars' figures moved as below. Each run took about 2.5 minutes at a
partition and 8.7 minutes at the cluster.

.. table:: Mutants caught, before and after

   ================ ================= ================= ================== ==================
   Level            All, before       All, after        Control, before    Control, after
   ================ ================= ================= ================== ==================
   engine           28 of 30 (93%)    29 of 30 (97%)    18 of 20 (90%)     18 of 20 (90%)
   table access     30 of 30 (100%)   30 of 30 (100%)   18 of 20 (90%)     19 of 20 (95%)
   cluster          27 of 30 (90%)    27 of 30 (90%)    19 of 20 (95%)     19 of 20 (95%)
   ================ ================= ================= ================== ==================

Survivors 98 and 93 change no value at the pins under any input. With
``state == SEND0`` held high, the key register of a table is loaded in
every cycle in which ``tbl_req_ready`` is high. Outside ``HASH`` and
``SEND0`` it then loads the store's high half, which it already holds. The
store is read only on a pick, which is followed by ``HASH``, where both
designs load beat 0, and a core reset, which lasts two cycles or more, loads
the high half into both through the reset term of the gate.

Without the reset on ``seq_write_q``, a beat 0 that the dispatcher takes in
the first cycle of a core reset leaves the write high in the second. The
entry that it writes gets the same sequence number from the reset term of
every entry's gate, and the write is low again once the reset has cleared
the dispatcher's ready register.

Enable checks
=============

Each check below is bound into every instance of its module. Each gate
check asserts both ways: the gate is open in a cycle only when its
registers are loaded or the core reset is high, and it is open whenever
they are.

.. table:: Enable checks and their grounds

   ============================== ====================================== ======================================================
   Check                          Condition                              Ground in ``doc/plan.rst``
   ============================== ====================================== ======================================================
   pipeline gates of the engine   fetch address, IF, RD, RR, EX, MA, MD  "Clock gating and scan": each stage's data registers
                                  and WB gates open with the valid bit   are gated by the valid bit of the instruction
                                  entering the stage (``ex_commit`` for  entering the stage, with the core reset ORed in
                                  MA)
   engine program row, reply      open with ``prog_valid``,              "Done, trace and program ports", "Reply port" and
   and readout data registers     ``data_valid``, reply register 1's     "Readout port": each register is loaded from its
                                  valid and the third readout valid      port or the register before it
   readout pipeline               readout valids equal the port's        "Readout port": the request is in the readout register
                                  requests one, two and three cycles     in cycle n+1 and the bank-read register in cycle n+2,
                                  before, cleared by the reset           and its data on ``read_data`` in cycle n+4
   bank reads                     bank E or O read only for the          "Header vector": word w lies in bank w[0], a
                                  readout, a LOOKUP in MA, or a load in  ``LOOKUP`` reads both banks, and the readout comes
                                  MA of a word of that bank              first at the read port
   table key and hash registers   key gate open in ``HASH``, or in       "Issue to the lookup engines": ``HASH`` loads beat 0,
                                  ``SEND0`` with ``tbl_req_ready``; hash the hash and the tag, and ``SEND0`` loads beat 1 when
                                  gate open in ``HASH``                  ready
   core program-row registers     gate open when the core side takes a   "AHB-Lite slave and crossing": the core side acts once
                                  transfer                               on each rising request
   readout buffer rows            a row changes only at a rising edge,   "Sizes": state in cycle n is the value after the edge
                                  and holds the arrived data through the that starts it; "Output assembler": row k is written
                                  cycle after its write                  at the end of cycle m+5
   sequence-table write           low from the second cycle of a core    "Resets": what the logic does in the cycles before the
                                  reset on                               pipelined reset arrives is discarded by that reset
   ============================== ====================================== ======================================================

The table of faults shows the run that each planted fault fails and the
check that reports it. Every fault is planted in the module's RTL, so it
acts in every instance, where the mutant acted in one.

.. table:: Planted faults (``make enable-checks-bad``)

   =============================================== ============== ==========================================================
   Fault in ``tests/cases/enable_faults``          Run            Check that fails
   =============================================== ============== ==========================================================
   ``ppe_memory_stage.odd_read_always``            ``workload``   ``u_bank_read_check.odd_bank_read_taken``
   ``ppe_execute.ex_gate_open``                    ``workload``   ``u_ex_gate_check.gate_open_without_load``
   ``ppe_header_vector.readout_valid_after_reset`` ``workload``   ``u_bank_read_check.readout_pipeline_follows_port``
   ``ppe_output_assembler.row_clock_inverted``     ``workload``   buffer row 0 of channel 2 changed between edges
   ``ppe_core_registers.prog_gate_take_inverted``  ``isa``        ``u_prog_gate_check.gate_open_without_load``
   ``ppe_table_issue.key_gate_on_ready``           ``workload``   ``u_key_gate_check.gate_open_without_load``
   ``ppe_dispatcher.sequence_write_not_reset``     ``core_reset`` ``u_sequence_write_check.sequence_write_cleared_by_reset``
   =============================================== ============== ==========================================================

Every run of ``make enable-checks`` passed on the RTL at commit 6864ab8,
and ``make enable-checks-bad`` reported every fault caught. At the same
commit the sign-off command's ``design`` and ``bench`` checks passed at all
three levels, and the cluster's ``coverage`` stayed at 99.6% of lines and
99.0% of branches.

What was not checked
--------------------

* Mutants were drawn with the default seed only.
* The enable checks run in the simulator. The sign-off command runs the
  bench in Verilator without them. Built once by hand in Verilator 5.046,
  the bench with the checks passed all twelve runs on the RTL, but no
  planted fault was run there.
* Each planted fault is written by hand after the mutant's description and
  acts in every instance of its module. None was taken from the mutated
  netlist itself.
* Gates without a check: the header-load queue and request buffer entries,
  the slots' ``pc`` and reply-word registers, the dispatcher's and done
  queue's entries, the sequence-table entries, the top's output register and
  the AHB-Lite request register.
* The cluster bench fails in the simulator from a four-state start, at the
  first table request, because the epoch stays unknown (``tools/README.rst``).
  It runs from a zero start there.

Top change after the freeze
===========================

The top's RTL changed after the freeze (``runs/rtl_freeze.rst``, section
Change after the freeze): a lane stage on each engine's lanes to the table
access, a second reset stage beside each unit and a copy of the pin gate
beside each group of handshake pins. The bench followed it. The pin
checker, the lookup engines and the header sink judge the pins one edge
later into a reset, ``core_reset`` times six resets into busy lane stages,
and ``four_tables`` took the place of ``idle_one`` among the twelve runs,
with ``idle_one``'s lone headers as its first part.

Sign-off draws
--------------

``make mutants`` ran at commit f73026d with the default seed, and
``signoff run signoff/ppe_cluster.toml --only mutants --seed 2`` ran once
at commit 75ef09b, whose runs differ from the later ones only in the check
of the offers in the first cycle out of reset. Both passed the bars.

.. table:: Mutants caught at the cluster

   ============================= ================= ==================
   Run                           All               Control
   ============================= ================= ==================
   frozen RTL, default seed      27 of 30 (90%)    19 of 20 (95%)
   changed top, default seed     27 of 30 (90%)    19 of 20 (95%)
   changed top, seed 2           28 of 30 (93%)    18 of 20 (90%)
   ============================= ================= ==================

Thirteen mutants of the two draws fell in the new RTL, and the runs caught
every one but 93 of the default draw.

.. table:: Mutants in the new RTL

   ====== ==== ======================================================== ==================
   Draw   No.  Change                                                   Caught by
   ====== ==== ======================================================== ==================
   seed 1 19   ``engine_req_half`` stuck at 0 in lane stage 1's beat 0  ``four_tables``
               key gate
   seed 1 28   pin gate copy of ``hdr_out`` stuck at 1                  ``reset_cuts``
   seed 1 29   second reset stage of the core registers stuck at 0      ``fabric_reset``
   seed 1 30   ``hdr_out_tvalid`` stuck at 0                            ``fabric_reset``
   seed 1 93   dispatcher's second reset stage stuck at 0 as the        survives
               condition of ``seq_write_q``
   seed 2 1    ``send_low`` stuck at 1 in lane stage 1                  ``one_table``
   seed 2 19   pin gate copy of ``hdr_in`` inverted                     ``one_table``
   seed 2 26   ``hdr_in_ready`` stuck at 1 ahead of its gate            ``one_table``
   seed 2 27   ``core_reset_early`` stuck at 0                          ``one_table``
   seed 2 92   ``pending`` of lane stage 1 stuck at 1                   ``one_table``
   seed 2 100  data lane valid of lane stage 3 inverted                 ``one_table``
   seed 2 102  next ``pending`` of lane stage 3 inverted                ``one_table``
   seed 2 109  beat 0 key gate enable of lane stage 1 inverted          ``one_table``
   ====== ==== ======================================================== ==================

Survivor 93 is the change of the earlier survivor 93, the core reset lost
on ``seq_write_q``, now reached through the dispatcher's own reset stage.
It still changes no value at the pins, and the planted fault
``sequence_write_not_reset`` still answers it. The default draw's other
survivors, 5, 13 and 22, are the earlier 5, 13 and 21 in unchanged modules.

The second draw left four survivors in unchanged modules. Each now has a
bound check that catches it when planted by hand, except 10, which no input
can show.

.. table:: Survivors of the second draw

   ===== ================================================= ==========================================================
   No.   Change                                            Answer
   ===== ================================================= ==========================================================
   10    bit 6 of the sequence number ORed so far stuck at none possible: one slot at most matches the lookup, so
         0 in one step of the output assembler's lookup    the value ORed before the matching step is always zero
   17    reset term left out of a header-load queue entry  new gate checks on the queue's entries
         gate in engine 0                                  (``entry_gate_no_reset``)
   106   bank E read in every cycle in engine 1            bank read check (``even_read_always``)
   108   a buffer row's busy flag cleared in every cycle   the output assembler's arrival assertion
                                                           (``row_busy_never_set``); a request can then land on a row
                                                           whose data has not left, which no run sets up
   ===== ================================================= ==========================================================

Faults planted in the new RTL
-----------------------------

Since a draw of 50 reaches few of the new module's expressions, 33 faults
were planted by hand, one at a time, in copies of ``ppe_lane_stage.sv``,
``ppe_reset_stage.sv``, ``ppe_pin_gate.sv`` and ``ppe_cluster.sv``, and each
copy ran the twelve runs in the simulator until one failed. They cover a
lost or wrong reset on every control register of the lane stage, each term
of its send and credit logic, its key mux and half flag, its gate enables,
every second reset stage and pin gate copy cut, the bypass inverted or
taken out, and each handshake pin left ungated.

.. table:: Faults planted in the new RTL

   ================================== ===== ============================================================
   Outcome                            Count Faults
   ================================== ===== ============================================================
   a difference at the pins or a      28    every fault not named below; the ungated pins and open gate
   bench check                              copies fail the pin gate check in ``core_reset``, and the
                                            lost resets of ``pending`` and ``sending_high`` send a stale
                                            request in ``core_reset``
   only the engine's own assertions   2     the engine's credit kept by the lane stage's reset, which
                                            merges with the credit that the engine resets to; the wake
                                            lanes' valids kept, which wake a slot that the reset has
                                            freed
   no difference                      3     the data lane's valid kept, whose stale write lands in a
                                            free slot's row that the next header load overwrites; the
                                            beat 1 key gate without its reset term; ``send_low`` without
                                            ``~sending_high``, which the credit protocol never needs
   ================================== ===== ============================================================

The bound checks in ``tb/ppe_lane_checks.sv`` catch the first four of the
last five when planted: each lane stage must hold what the model's lane
stage holds in every cycle and be empty after its reset, and its gates are
checked like the others. ``send_low`` without ``~sending_high`` changes
nothing while each side of the stage has one credit, since beat 0 can then
neither arrive nor find the table access's credit back in the cycle in
which beat 1 leaves.

Bound checks of the change
--------------------------

These checks are bound in ``tb/ppe_lane_checks.sv`` and
``tb/ppe_enable_checks.sv`` and run with ``make enable-checks``.

.. table:: Checks added for the change

   ============================== ======================================================================
   Check                          Condition
   ============================== ======================================================================
   lane stage against the model   request beat held, engine credit, table credit out, wake and data
                                  valids equal the model's in every cycle
   lane stage reset               empty, with the table access's credit held, the cycle after its reset
   second reset stages            the eight second stages of the top are equal in every cycle
   pin gate copies                the three copies are equal, and each gate equals its copy outside scan
                                  mode
   reply write (R13)              a woken slot's reply data is written into the header vector in a cycle
                                  before the slot's first MA access; ``reply_wake`` fails unless four
                                  events of four coincident wake-ups were checked
   lane stage and load queue      open exactly when their registers load or the reset is high
   gates
   ============================== ======================================================================

In ``reply_wake`` the check saw four events of four coincident wake-ups, and
in ``halt_drain`` the smallest margin, two cycles: the fourth reply's data
written at the end of cycle 8 and its slot in MA in cycle 10, at both pick
policies.

.. table:: Planted faults added for the change (``make enable-checks-bad``)

   =============================================== ============== ==========================================================
   Fault in ``tests/cases/enable_faults``          Run            Check that fails
   =============================================== ============== ==========================================================
   ``ppe_cluster.hdr_in_ungated``                  ``core_reset`` pin gate check of the bench (``tb/ppe_pin_timing.sv``)
   ``ppe_reply_port.ready_late``                   ``core_reset`` the same check, in the first cycle out of reset
   ``ppe_cluster.trace_reset_cut``                 ``core_reset`` ``second_stages_equal``
   ``ppe_lane_stage.engine_credit_kept``           ``core_reset`` ``reset_empties_stage``
   ``ppe_lane_stage.wake_valid_kept``              ``core_reset`` ``reset_empties_stage``
   ``ppe_lane_stage.data_valid_kept``              ``core_reset`` ``reset_empties_stage``
   ``ppe_lane_stage.data_lane_dropped``            ``reply_wake`` reply write before the slot's first MA access
   ``ppe_lane_stage.high_gate_no_reset``           ``core_reset`` ``u_high_gate_check.gate_closed_on_load``
   ``ppe_load_queue.entry_gate_no_reset``          ``core_reset`` ``u_entry0_gate_check.gate_closed_on_load``
   ``ppe_header_vector.even_read_always``          ``workload``   ``u_bank_read_check.even_bank_read_taken``
   ``ppe_output_assembler.row_busy_never_set``     ``workload``   ``data_into_requested_row``
   =============================================== ============== ==========================================================

A planted fault now counts as caught only when its run also fails to end
with BENCH PASS, since the bench's own checks report through its last line
and not through the simulator's exit code.

What was not checked
--------------------

* The sign-off draws ran with the default seed and seed 2 only, and the
  second at an earlier commit of the bench.
* The 33 faults in the new RTL were run in the simulator and not through
  the sign-off command, which strips the RTL's assertions from its mutant
  runs.
* Mutant 10 of the second draw has no answer.

Second change after the freeze
==============================

The top's RTL changed once more (``runs/rtl_freeze.rst``, section Second
change after the freeze), and the bench gained the steady-state streams of
``workload`` and ``four_tables``, ``fabric_reset_write`` inside
``fabric_reset`` and ``reply_reset`` inside ``core_reset``. The mutant check
of the clean run of commit ca75c07 (``runs/signoff_runs.rst``, section 1)
drew with the default seed at both clusters.

.. table:: Mutants caught at the cluster, second change

   ============================= ================= ==================
   Run                           All               Control
   ============================= ================= ==================
   ``ppe_cluster``               28 of 30 (93%)    19 of 20 (95%)
   ``ppe_cluster_eco``           28 of 30 (93%)    19 of 20 (95%)
   ============================= ================= ==================

The three survivors are changes that earlier draws left too, and each is
answered by a planted fault of the enable checks, which ``make
enable-checks-bad`` catches.

.. table:: Survivors of the second change

   ====== ============================================================== ====================================
   No.    Change                                                         Answer
   ====== ============================================================== ====================================
   4      ``read2_valid`` stuck at 1 in the reset branch of the header   ``readout_valid_after_reset``
          vector, in the logic of ``read3_valid``
   13     inverted clock into the gate of buffer row 0 of readout        ``row_clock_inverted``
          channel 2 (drawn at a done-queue entry's gate, the module
          being shared)
   93     dispatcher's reset stage stuck at 0 as the condition of        ``sequence_write_not_reset``
          ``seq_write_q``
   ====== ============================================================== ====================================

Not run: a draw with another seed, and mutants placed on purpose in the
new done FIFOs and the slave's write phases. The FIFOs' own assertions
(no overflow, pop only when valid, one-hot positions) and the hand-over's
(one engine given) were each seen to fail on a fault planted by hand in a
scratch copy, in the simulator's ``workload`` run.
