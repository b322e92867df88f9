==================================
Greenfinch-PPE Integration Notes
==================================

.. sectnum::

Design
======

Greenfinch-PPE is delivered as one hard block, ``ppe_cluster``, with two
hardened partitions inside it. Chip integration places the block once for
each 100G port, connects its two streams to the port's header path, its four
table ports to the port's lookup engines, and its AHB-Lite slave to the
control fabric. The notes below list what the surroundings must provide and
what they can rely on. Ports, registers and cycle behaviour are specified in
``doc/interface.rst``, and the outline, pins, grid and budgets in
``doc/physical.rst``.

Clocks and resets
=================

``clk`` runs at 900 MHz and ``hclk`` at 250 MHz, with no phase relation
between them. ``hclk`` must not run slower than 200 MHz, because the core
signals a core reset to the AHB-Lite slave by a core-ready flag that stays
low for at least five ``clk`` cycles, and the slave must sample it low. Each reset may be asserted and released at any time. It is
synchronized inside the block on both edges, so every output changes only
just after a rising edge of its own clock, and a neighbour that is not in
reset sees no change inside its setup window. A reset must be held low for
at least two rising edges of its own clock, and the clock must run during
and for four cycles after the reset, because the logic behind the
synchronizer is reset synchronously. ``hclk`` may stop between AHB-Lite
transfers, except during a fabric reset and the four cycles after it. The
core ports stop three cycles after ``rst_n`` is seen low, ``ahb_hreadyout``
two cycles after ``hresetn``, and a beat taken in those cycles is discarded.

.. table:: Reset behaviour seen by neighbours

   ================ =========================================================================================
   Reset            Effect
   ================ =========================================================================================
   ``rst_n``        both streams and all table ports stop three cycles after the pin is seen low; headers in
                    the cluster are lost, and an output header may be cut; the run bits, counters and lookups
                    in flight are cleared; AHB-Lite transfers to core registers get ERROR until the core
                    leaves reset; the epoch advances when it does
   ``hresetn``      the core keeps running; ``ahb_hreadyout`` is low until the fabric logic leaves reset; a
                    program row in flight is written in full or not at all
   ================ =========================================================================================

``ahb_hreadyout`` is held low during a fabric reset and for four cycles
after it. AHB-Lite asks a slave to drive HREADYOUT high in reset. The
difference is deliberate: the slave's logic is still in reset in those
cycles, and an address phase taken then would be lost. A master that shares
``hresetn`` sees no difference, because it issues no transfer during reset.

Program loading
===============

Programs are loaded over AHB-Lite while the target engines are halted. The
usual sequence is below.

1. Clear the engines' bits in ``RUN`` and wait until ``STATUS`` bits 11:8
   show them halted. The engines finish and send the headers they hold
   first, and the dispatcher places no new header in them.
2. Write ``PROG_MASK`` with the engines to load and ``PROG_ADDR`` with 0.
3. For each program row, write ``PROG_LO`` and then ``PROG_HI``. ``PROG_ADDR``
   advances by one after each ``PROG_HI``.
4. Set the engines' bits in ``RUN``.

A ``PROG_HI`` write that selects an engine that is not halted gets ERROR
and writes nothing. A read of a core register takes about six ``hclk`` cycles
and a write about nine, because each crosses into the ``clk`` domain, so a
512-instruction program takes about 2,300 ``hclk`` cycles per set of engines.

Lookup engines
==============

Each table port carries one request in two beats and one reply in one beat.
A lookup engine must start a new request at every beat with
``tbl_req_last`` low and discard a request whose beat 1 has not come,
because a core reset can cut a request between its beats. It must return
every tag it receives exactly once, or drop it after a core reset. It may reorder replies freely and take any latency, but
a reply that comes back after four or more core resets may be taken for a
new request, because the epoch has two bits. The cluster holds at most 64
requests in flight at once, one for each slot, so a lookup engine needs no
more than 64 tags in flight.

The workload program keeps one header every six cycles in the steady state
at each fixed lookup latency measured from 8 to 64 cycles, nine in the
reference model and six in the testbench (``runs/model_throughput.rst``). Up to 40 cycles the latency hardly changes
the rate, about 5.4 cycles per header. Longer latencies keep more slots
waiting and lower it, to 5.7 cycles per header at 64 cycles. A program with
a lookup to each of the four tables is slower, 6.0 cycles per header at 8
to 24 cycles and 7.3 at 64.

Header streams
==============

Bit 8 of ``tuser`` marks beat 0 of a header on both streams. The source of
``hdr_in`` must set it on beat 0 and on no other beat. After a core reset
the cluster discards input beats until one has the bit set, so the rest of a
header that the reset cut is dropped and counted in ``FRAME_ERR``, and later
headers keep their framing. A consumer of ``hdr_out`` must restart a header
at every beat with the bit set, and drop the header before it if that had
not ended with ``hdr_out_tlast``.

Programs
========

A slot starts its program at instruction 0 when its header has been loaded.
Registers keep their values from the slot's previous header and are unknown
after power-up, so a program writes every register before reading it. The
workload program (interfaces, section Verification figures: 14
instructions, five loads, three stores and two lookups) meets one header every six cycles with little
margin. Longer programs lower the rate. At lookup latencies from 8 to 64
cycles, four more instructions take it to 6.1 to 6.5 cycles per header, and
twelve more to 7.8 to 8.4. Header loads and stores cost more than other
instructions, because each can meet a header load or readout at the
header-vector ports and is then issued again. Twelve more loads and stores
give 8.3 to 8.4 cycles per header against 7.8 to 8.1 for twelve other
instructions, and a program of the workload's length and lookups with one
load and one store gives 4.7 to 5.1.

Test
====

Eight scan chains run between ``scan_in`` and ``scan_out``. Chain 7 is in the
``hclk`` domain and the others in the ``clk`` domain. With ``scan_mode``
high, both reset pins reach the flip-flops directly and every clock gate is
open while ``scan_en`` is high. Shift runs at 100 MHz on both clocks.

The chains' lengths in the base revision are given below. The ECO revision
adds one flip-flop to each engine, so chains 0 to 3 are one longer there.

.. table:: Scan chains

   ======== ======== ======== ========================================
   Chain    Clock    Length   Path
   ======== ======== ======== ========================================
   0 to 3   clk      2,819    engine 0 to 3, then top flip-flops
   4        clk      2,819    table access, then top flip-flops
   5        clk      2,819    top flip-flops
   6        clk      2,815    top flip-flops
   7        hclk     176      top flip-flops of the fabric domain
   ======== ======== ======== ========================================

Pins, clocks and supplies
=========================

Every cluster port has the budget given in ``doc/physical.rst`` (section
Cluster ports), counted from the mean clock arrival at the block's
registers. The hand-off constraints give each budget with that reference,
picked on the final layout's extracted wires at both corners.
The clock tree inside the block starts at the ``clk`` and ``hclk`` pins. At
SS the registers of the top see ``clk`` 423 to 483 ps after the pin, and
those of ``hclk`` 239 to 260 ps, so a neighbour that clocks its own port
registers from the same source must allow for that insertion. ``VDD`` and
``VSS`` reach the block on its M7 straps. The block keeps its static drop
within 1.5% on each rail, and its partitions within another 1.5%, of the
3% that the chip allows.

Revisions
=========

Two revisions are delivered. The base revision picks issue slots in
round-robin order. The ECO revision picks a slot that a reply has just
woken ahead of that order, but never twice running, which cuts the mean
time from a reply to its slot's next issue from 8.43 to 5.13 cycles in the
workload run. The ECO revision differs from the base in the engine alone,
whose outline, pins, clock tree and port budgets are the same. The top's
netlist, placement, routing and timing views are shared. The ECO
revision's top has a final stage of its own, which reads the base top's
routed DEF with the ECO engine's abstract, so its DEF equals the base's
byte for byte and only its GDS takes the ECO engine. Integration chooses a
revision by taking that revision's folder of views. The ECO revision
awaits the customer's approval.

Hand-off views
==============

``make handoff`` writes the views of each level of both revisions under
``build/handoff/REVISION/LEVEL``: GDS, DEF, netlist, SPEF, the abstract LEF,
Liberty at SS, TT and FF, and the constraints of the functional and shift
modes, written flat. The SRAMs inside the partitions have typical views
only, so every timing figure through them is an estimate. The ECO
revision's cluster Liberty is the base's, since the ECO engine keeps the
base's port budgets.

What was run
============

Both revisions were built from a clean checkout of commit ca75c07 and ran
the whole sign-off, every configuration ending SIGNOFF PASS with the locked
limits compared (``runs/signoff_runs.rst``, section 1). Scan shift through
every chain and flat timing across the levels were run on both revisions.
DRC ran on the windows that the sign-off command samples, not on the whole
die, LVS traced the metal to the cells' pins, since the kit has no LVS
deck, and every figure through the SRAMs rests on their typical views
alone. The release runs of these sources have not been made.

