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

   ======== ===================================================== ================================================================
   Mutant   Change                                                Outcome
   ======== ===================================================== ================================================================
   90       the write enable of sequence-table entry 61 held high, caught after the change: ``one_table`` now leaves the input idle
            so the entry follows the tuser of idle input cycles   with a changing tuser after every beat, so every slot's entry
                                                                  must keep the number of its own beat 0
   5        the engine's bank-read valid set by reset             survives: one extra bank read after reset, whose data the top
                                                                  never takes, because it lands data only for rows it requested
   13       one buffer row of readout channel 2 clocked on the    survives: the row's input is stable over the whole cycle, so in
            falling edge                                          a simulation without delays it holds the same data
   21       the program-row registers' gate enable inverted       survives: the registers then load in every other cycle, but
                                                                  their input is the crossing's payload, held stable while the
                                                                  request is high, so they hold the same row
   ======== ===================================================== ================================================================

Not checked
===========

Mutants were drawn with the default seed only. The three survivors are kept
here as known weaknesses of the testbench. Survivors 13 and 21 change timing
and power and not function, and survivor 5 is invisible at the cluster's
pins.
