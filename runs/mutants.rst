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
