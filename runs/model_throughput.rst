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

The bench takes the lookup latencies 8, 16, 24, 30, 32, 40, 48, 56 and 64 in
turn. At each it offers 12,000 headers and more, and ``cycles_per_header_lN``
is the mean interval between the first beats of output headers 6,000 and
12,000 of that latency's stream, while input is still offered. The cluster
then drains before the next latency. ``cycles_per_header`` is the worst of
them, and the run fails above 6.0 for the workload program. The first three
runs below measured one latency a build, between output headers 64 and 464,
which ends before the steady state (section "Fourth run"). The bench also compares every output header with
the result of the program, checks the hash of every request, and checks the
two CRC-32C values given in the specification (section "Issue to the lookup
engines"). Each of these checks was seen to fail once with a wrong expected
value.

The bench was built with Verilator 5.046 for each pick policy, for example
as follows.

::

   verilator --binary --timing --timescale 1ps/1ps -GPICK_POLICY=0 \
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

Third run: lane stage
=====================

The specification now places a lane stage in the top between each engine
and the table access (section "Lane stages"). It holds one request with a
credit on each side and registers the wake and data lanes. The engine's
credit loop stays at 5 cycles, a request reaches the table access one cycle
later, and a reply reaches the fetch address register five cycles after its
handshake in place of four. The core pin gates also move one register later,
which matters only around a reset. The figures of the lane stage come from
the model of commit 74db1f7 with the bench of commit 45e5685.

A second program was added to the bench for this run, selected by
``-GFOUR_TABLES=1``. It makes one lookup to each of the four tables per
header, and each key holds the reply of the lookup before it. The bench
checks every output header against the program's result, and this check was
seen to fail once with a wrong table number in the expected reply. The
program has no limit of its own, and the bench applies the 6.0 limit to the
workload program only.

.. table:: Four-table program

   ===== ======================================
   Index Instruction
   ===== ======================================
   0     ``lw x1, 0(x0)``
   1     ``lw x2, 12(x0)``
   2     ``add x3, x1, x2``
   3     ``sw x3, 16(x0)``
   4     ``LOOKUP`` table 0, pair 1, word 4
   5     ``LOOKUP`` table 1, pair 2, word 6
   6     ``LOOKUP`` table 2, pair 3, word 8
   7     ``LOOKUP`` table 3, pair 4, word 10
   8     ``lw x7, 80(x0)``
   9     ``addi x7, x7, 1``
   10    ``sw x7, 88(x0)``
   11    ``DONE``
   ===== ======================================

Each figure was built and run with Verilator 5.046 as in the first run, with
``-GFOUR_TABLES=0`` or ``1``. The figures before the change come from the
model files of commit 865b987, written into a scratch folder with
``git show``, run with the bench of commit 45e5685. The four-state simulator ran
all 30 cases of the two tables below and gave the same figures.

.. table:: Workload program, cycles per header

   ======= ====== ============ =========== ======
   Latency Policy 865b987      Lane stage  Result
   ======= ====== ============ =========== ======
   8       0      5.57         5.44        pass
   8       1      5.64         5.41        pass
   32      0      5.54         5.57        pass
   32      1      5.53         5.58        pass
   64      0      5.83         5.68        pass
   64      1      5.75         5.73        pass
   ======= ====== ============ =========== ======

The column "plain register" below comes from a copy of the changed model in
which the lane stage registers the beats and the credit once each, with no
buffer. Its engine credit loop is 7 cycles. That copy was run once for this
table and is not committed.

.. table:: Four-table program, cycles per header

   ======= ====== ============ =========== ===============
   Latency Policy 865b987      Lane stage  Plain register
   ======= ====== ============ =========== ===============
   8       0      6.12         5.99        7.24
   8       1      6.12         6.05        7.16
   32      0      6.11         6.17        7.27
   32      1      6.03         6.20        7.15
   64      0      7.20         7.22        7.64
   64      1      7.25         7.29        7.54
   ======= ====== ============ =========== ===============

At latency 8 the engines' request ports set the rate of the four-table
program. An engine sends one request every five cycles, so four lookups
take 20 cycles of its port and four engines give 5.0 cycles per header at
best. About half of the instructions in EX are replayed, four in five of
them lookups that find the request buffer full or the readout port busy. A plain register stretches the
loop to 7 cycles, which gives 7.0 at best and 7.16 to 7.24 measured. The
lane stage keeps the loop at 5 cycles and is 0.07 to 0.13 faster than
865b987 there. The lines below are from the bench at latency 8, policy 0.

::

   865b987:         input held for a free slot 609, output idle 847
                    FIGURE cycles_per_header 6.12
   lane stage:      input held for a free slot 585, output idle 794
                    FIGURE cycles_per_header 5.99
   plain register:  input held for a free slot 1163, output idle 1292
                    FIGURE cycles_per_header 7.24

At latencies 32 and 64 the lane stage is 0.02 to 0.17 slower than 865b987,
so the aim of no loss is missed in those four cases. Each lookup's round
trip is two cycles longer, one for the request and one for the wake-up, and
a header with four lookups holds its slot about eight cycles longer. At
these latencies the slots set the rate. At latency 32, policy 0, the
dispatcher waited for a free slot in 662 of the measured cycles against
624 before.

To see whether the difference is systematic, the four-state simulator ran
the four-table program on both models at 13 more latencies with both
policies. The differences have both signs, from 0.13 faster to 0.08 slower,
with a mean of 0.01 faster, and the largest loss of the tables above (0.17
at latency 32, policy 1) is not repeated at 31 or 33.

.. table:: Four-table program at further latencies (four-state simulator)

   ======= =========== =========== =========== ===========
   Latency 865b987 p0  Lane p0     865b987 p1  Lane p1
   ======= =========== =========== =========== ===========
   12      6.09        5.99        6.09        6.05
   16      6.07        6.00        6.07        6.12
   20      6.06        6.08        5.97        6.05
   24      6.03        6.04        6.04        6.00
   28      6.10        6.08        6.05        6.01
   30      6.04        6.06        6.08        6.01
   31      6.25        6.12        6.10        6.13
   33      6.18        6.19        6.11        6.14
   34      6.22        6.24        6.14        6.22
   36      6.23        6.23        6.27        6.18
   40      6.26        6.22        6.25        6.22
   48      6.49        6.55        6.49        6.54
   56      6.86        6.84        6.85        6.87
   ======= =========== =========== =========== ===========

The model's lane stage has two checks, a beat 0 taken while a request is
held and a table access credit received while one is held. Neither fired in
any run. Each was seen to fail once on a copy of the model, the first with
the engine's credit returned a cycle early and the second with the table
credit never spent.

Not run: the cluster testbench against the RTL, since the RTL of the lane
stage is not part of this commit. Scan mode is not modelled, so the gates'
bypass is untested here. Latencies other than 8, 32 and 64 were run in the
four-state simulator only.

Fourth run: steady state
========================

With input offered in every cycle and long enough runs, the cluster of the
first three runs settled at 8.5 cycles per header. The mean over 200 headers
held 5.4 to 5.8 for the first 800 to 9,000 headers and then rose to 8.5 and
stayed there. In that state the single done queue held runs of 16 headers
from one engine. The head went to a readout channel only when no other
channel was reading its engine, and one engine's readout port gives one row
a cycle, so such a run left at one header every 9 cycles. Every slot was
allocated, each readout freed one slot of the engine just read, and the
dispatcher could place the next header only there. That engine then
finished its next headers close together and queued them together again.

The done queue is now one FIFO for each engine, and a free readout channel
takes the head of the first engine, in round-robin order after the engine
given last, that has a finished header and is not being read (specification,
section "Output assembler"; design review R15). Round robin never takes one
engine twice while another has a finished header, so the state above cannot
start. The figures below are from the bench of this section, the model of
commit 7173c98 (before) against the model with the FIFOs (after).

.. table:: Workload program, steady-state cycles per header

   ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   Model   Policy 8      16     24     30     32     40     48     56     64
   ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
   before  0      8.50   8.50   8.50   8.50   5.73   8.21   5.72   5.88   5.95
   before  1      8.50   8.50   8.50   8.50   7.95   5.74   5.78   5.84   6.00
   after   0      5.39   5.37   5.36   5.37   5.38   5.42   5.47   5.57   5.68
   after   1      5.36   5.35   5.36   5.36   5.35   5.42   5.51   5.59   5.74
   ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The bench fails before the change and passes after it. Over runs of 60,000
headers with the FIFOs, no mean over 1,000 headers went above 5.83. Two
other programs of the workload's length that fell to 7.4 to 8.5 before read
5.26 to 5.61 (four loads, three stores) and 4.74 to 5.13 (one load, one
store) after it, at latencies 8 to 64 and both policies. Longer programs
are slower, and loads and stores cost more than other instructions: four
more ALU instructions give 6.08 to 6.51, four more loads and stores 6.35 to
6.48, and twelve more 7.78 to 8.10 and 8.27 to 8.43.

The four-table programs have no limit of their own. The aim is no loss
against the frozen design (865b987, before the lane stage). The table below
compares the frozen model, the model of commit 7173c98 and the model with
the FIFOs, on the bench's own four-table program (``-GFOUR_TABLES=1``) and on
the program of the testbench's ``four_tables`` run (four lookups and
``DONE``, run from a scratch copy of the bench that loads it), at policy 0
and 1. Neither program fell to 8.5 in any model.

.. table:: Four-table programs, steady-state cycles per header (policy 0 / policy 1)

   ======= =========== =========== =========== =========== =========== ===========
   Latency Bench 865b  Bench 7173  Bench FIFO  Tb 865b     Tb 7173     Tb FIFO
   ======= =========== =========== =========== =========== =========== ===========
   8       6.06 / 6.04 6.05 / 6.02 5.98 / 5.95 5.59 / 5.57 5.56 / 5.55 5.52 / 5.50
   16      6.07 / 6.04 6.03 / 6.02 5.99 / 5.96 5.60 / 5.58 5.56 / 5.55 5.52 / 5.49
   24      6.07 / 6.07 6.04 / 6.06 5.98 / 5.97 5.59 / 5.61 5.60 / 5.60 5.54 / 5.54
   30      6.11 / 6.14 6.17 / 6.16 6.06 / 6.07 5.65 / 5.66 5.64 / 5.65 5.59 / 5.60
   32      6.13 / 6.18 6.17 / 6.22 6.07 / 6.06 5.67 / 5.69 5.67 / 5.68 5.60 / 5.61
   40      6.37 / 6.31 6.46 / 6.43 6.27 / 6.30 5.76 / 5.79 5.80 / 5.79 5.75 / 5.78
   48      6.70 / 6.63 6.70 / 6.68 6.60 / 6.58 5.95 / 5.96 5.97 / 6.01 5.96 / 5.97
   56      6.93 / 7.03 7.09 / 7.04 6.94 / 6.91 6.20 / 6.19 6.25 / 6.26 6.22 / 6.24
   64      7.29 / 7.30 7.39 / 7.48 7.27 / 7.29 6.52 / 6.51 6.60 / 6.57 6.57 / 6.55
   ======= =========== =========== =========== =========== =========== ===========

On the bench's program the FIFOs are not slower than the frozen design in 17
of 18 cases, and 0.01 slower at latency 56, policy 0, inside the spread of
the 1,000-header means there. On the testbench's program they lose 0.01 to
0.05 at latencies 48 to 64 in all six cases, and at 64, policy 0, the
1,000-header means do not overlap (6.50 to 6.53 against 6.54 to 6.62). The
FIFOs are 0.01 to 0.04 faster than 7173c98 there, so the loss comes from the
lane stage's longer round trip, as in the third run. The aim of no loss is
therefore still missed at latencies 48 to 64 on that program.

Not run here: the RTL, which the cluster testbench's ``workload`` and
``four_tables`` runs measure over the same steady state (``runs/signoff_runs.rst``).
The testbench's program was run from a scratch copy of the bench, which is
not committed.

