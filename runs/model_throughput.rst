==========================
Reference Model Throughput
==========================

.. sectnum::

Run
===

The workload bench ``model/ppe_model_workload_tb.sv`` drives the reference
model alone. A header is offered on ``hdr_in`` in every cycle,
``hdr_out_tready`` is held high, and four lookup engines answer each request a
fixed number of cycles after its second beat is taken. Before ``RUN`` is set
to 0xF, the program below is written into all four engines over AHB-Lite.

.. table:: Workload program

   ===== ======================================
   Index Instruction
   ===== ======================================
   0     ``lw x1, 0(x0)``
   1     ``lw x2, 12(x0)``
   2     ``add x3, x1, x2``
   3     ``sw x3, 16(x0)``
   4     ``LOOKUP`` table 0, pair 1, word 4
   5     ``lw x4, 32(x0)``
   6     ``lw x5, 36(x0)``
   7     ``xor x6, x4, x5``
   8     ``sw x6, 40(x0)``
   9     ``LOOKUP`` table 1, pair 2, word 6
   10    ``lw x7, 48(x0)``
   11    ``addi x7, x7, 1``
   12    ``sw x7, 56(x0)``
   13    ``DONE``
   ===== ======================================

The figure ``cycles_per_header`` is the mean interval between the first beats
of output headers 64 and 464. The bench also compares every output header with
the result of the program, checks the hash of every request, and checks the
two CRC-32C values given in the specification (section "Issue to the lookup
engines"). Each of these checks was seen to fail once with a wrong expected
value.

The bench was built with Verilator 5.046 for each latency and pick policy, for
example as follows.

::

   verilator --binary --timing --timescale 1ps/1ps -GLATENCY=64 -GPICK_POLICY=0 \
     --top-module ppe_model_workload_tb rtl/ppe_pkg.sv model/ppe_model_pkg.sv \
     model/ppe_model_engine.sv model/ppe_model_table_access.sv \
     model/ppe_model_dispatcher.sv model/ppe_model_assembler.sv \
     model/ppe_model_host.sv model/ppe_model.sv model/ppe_model_workload_tb.sv
   obj_dir/Vppe_model_workload_tb

The four-state simulator gave the same figures and end times for the three
latencies with pick policy 0.

First run: two readout channels
===============================

The figures below come from the reference model, not from the RTL. The
specification's limit is 6.0 cycles per header.

.. table:: Cycles per header of the model

   ======= ============== ============== ======
   Latency Pick policy 0  Pick policy 1  Result
   ======= ============== ============== ======
   8       6.29           6.38           fail
   32      6.07           6.20           fail
   64      6.20           6.62           fail
   ======= ============== ============== ======

Every output header matched the program's result in every run, so the miss is
one of throughput alone. The bench exits with an error in all six runs.

Limiting Unit
=============

The output assembler limits the cluster. The bench's counters for latency 64
and pick policy 0 are listed below, over the 2,479 measured cycles.

.. table:: Counters at latency 64, pick policy 0

   ==================================================== ======================
   Counter                                              Value
   ==================================================== ======================
   done queue, mean entries                             7.05
   done queue empty                                     3 cycles
   headers given to a readout channel                   399
   of those, from the engine of the header before       160
   beat 0 held because no engine has a free slot        784 cycles
   queue head held for the other channel's engine       930 cycles
   output register empty                                880 cycles
   instructions in EX, engines 0 to 3, per cycle        0.82, 0.78, 0.82, 0.78
   instructions replayed, engines 0 to 3                608, 554, 620, 572
   ==================================================== ======================

The done queue held at least one finished header in all but 3 of the measured
cycles, and 20.24 entries on average at latency 8, where it was never empty.
Finished headers therefore wait for readout while their slots stay allocated,
and the dispatcher finds no free slot. A readout channel needs nine cycles for
one header, because it is given its next header in the cycle in which its row
7 is on the port, and that header's row 0 is on the port two cycles later. Two
channels bound the readout at 4.5 cycles a header, but only when consecutive
headers in the done queue come from different engines. A head from the engine
that the other channel is still reading waits until that channel has requested
all eight rows, so two headers from one engine in a row take at least 18
cycles.

Such pairs are frequent. Of 399 headers given to the channels, 160 came from
the same engine as the header before, against one in four for an even mix. The
cause is that all 64 slots are allocated most of the time. The slot freed by a
readout is then the only free one, so the next header goes to the engine that
was just read, finishes close to its neighbour and is read out beside it
again.

The engines are not the main limit. They execute 0.78 to 0.82 instructions a cycle,
of which about 30% are replays of loads, stores and lookups that met a readout
or a header load at the header-vector ports, and about one issue cycle in five
stays empty. Reaching 6.0 needed a change of the readout rules in the
specification (section "Output assembler").

Two changes were tried on a copy of the model before the specification was
changed. Giving a channel its next header in the cycle in which it requests
its last row gave 5.93, 6.19 and 6.23 at latencies 8, 32 and 64, so it was
dropped. A shorter program of 12 instructions was slower still (6.02, 6.36
and 6.69), which confirmed that readout, not issue, sets the rate.

Second run: three readout channels
==================================

The specification now gives the output assembler three readout channels, each
with a buffer of one header, taken in turn (design review entry S3). While one
channel sends its header at the arrival rate of its rows, the other two fill
their buffers, so a header usually leaves in four consecutive cycles.

.. table:: Cycles per header of the model with three readout channels

   ======= ============== ============== ======
   Latency Pick policy 0  Pick policy 1  Result
   ======= ============== ============== ======
   8       5.57           5.64           pass
   32      5.54           5.53           pass
   64      5.83           5.75           pass
   ======= ============== ============== ======

These figures come from the reference model at the commit that introduced
the three channels, with the workload program above and fixed lookup
latencies. The margin at latency 64 is 3%, and the engines' replays and empty
issue cycles set it there.
