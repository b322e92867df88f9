=============================
Greenfinch-PPE Design Review
=============================

.. sectnum::

Findings
========

The plan was reviewed before design work by reviewers who had no part in it
and had only the statement of work and the plan. Each finding below was
shown with a failing case. The table gives the fix taken into the
specification and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``).

.. table:: Review findings

   ==== ======== ==================================================== ============================================================ =============================================================
   ID   Severity Failing case                                         Fix                                                          Covered by
   ==== ======== ==================================================== ============================================================ =============================================================
   R1   high     header load and readout at 128 bits a cycle from     two load channels and two readout channels run into and out  model throughput run (``runs/model_throughput.rst``);
                 one engine at a time give one header every 8 cycles  of different engines; readout and loads win the bank ports   ``workload`` (``bench_cycles_per_header`` at most 6.0);
                 against 6; readout last at the read ports stops the  and the losing load or store is replayed                     ``backpressure`` (load-heavy program, both streams held)
                 output under a load-heavy program
   R2   high     four replies for one engine in one cycle reach the   every accepted reply wakes its slot at once on its own wake  ``reply_wake`` (``bench_reply_wake_cycles`` at most 5, and
                 fetch address after 4 to 7 cycles, and hold up       lane; data follows on one lane per engine and is written by  four coincident replies under full load); engine assertion
                 other engines' replies                               cycle 7, before the slot's first header access in cycle 9    that reply data is written before the slot's first access
   R3   high     a 24-um spine between engine rows breaks the 12-um   top logic band along the south edge; all engines in R0 with  global route of the cluster with partition abstracts
                 channel limit, and about 850 nets cross east in      pins south; upper engines' wires cross the lower engines on  (overflow and congestion map in ``runs/``); floorplan check
                 18 um of horizontal tracks                           M7; key in two 64-bit beats, 8-bit tag                       in CI (channel widths, pin sides)
   R4   high     gating the pipeline on "no issue" freezes a lone     each stage gated by the valid bit entering it; reset ORed    ``idle_one`` (the first part of ``four_tables``); four-state
                 slot's instruction in FA; gated valid bits stay      into every gate enable; enable flops not behind their gates  reset simulation (``make four-state``)
                 unknown through a synchronous reset
   R5   high     ``rst_n`` falls mid-cycle with valid and ready high; every pin handshake is ANDed with its raw reset              ``core_reset`` and ``fabric_reset`` (reset asserted
                 the beat is retired by the master and lost                                                                        mid-cycle during transfers on every interface)
   R6   high     a stale reply after a core reset overwrites a        ``tbl_rsp_ready`` low in reset; 2-bit epoch in the tag;      ``core_reset`` (lookups pending across the reset, slots
                 reused slot's header and wakes it early              replies with a stale epoch or for a slot not waiting are     reused)
                                                                      dropped
   R7   medium   a store meets a reply write in the cycle its slot    reply data written from a second register, header loads      ``collisions`` (store against reply write, load against
                 may issue again; replay inside the one-cycle loop    queued and moved a cycle ahead, so every loss is known in    readout) with the issue trace compared with the model
                 or a lost store                                      EX from registers
   R8   medium   no room for the 10-bit tag in a 128-bit request      request store row is the cluster slot, so the row is the     ``one_table`` (every slot looks up one table at once,
                 queue; tags in flip-flops cost 19 points of          tag; a 64-bit pending mask issues rows in round-robin order  replies out of order)
                 utilization
   R9   medium   992 table pins on a 140-um edge (7.1 pins/um)        two 64-bit key beats and an 8-bit tag give 720 pins on the   floorplan check in CI (pin sides); global route of the
                                                                      180-um north edge of the table access                        table access
   R10  medium   16 to 12 slots moves the cell count by 1%, so sizing ``SLOTS`` is the value nearest 113,000 cells among those     first-synthesis cell report and ``SLOTS`` decision
                 by cells alone can cut each header's time in an      that keep 6.0 cycles per header; the remaining difference    (``runs/slots.rst``)
                 engine with no throughput check                      is reported, not padded
   ==== ======== ==================================================== ============================================================ =============================================================

Changes during specification
============================

Four points of the plan were settled differently when the specification was
written. They had the same review, against the same failing cases.

.. table:: Later changes

   ==== ======== ==================================================== ============================================================ =============================================================
   ID   Severity Failing case                                         Fix                                                          Covered by
   ==== ======== ==================================================== ============================================================ =============================================================
   S1   medium   one shared staging buffer of one header feeds two    each load channel has a buffer of one header (two in all),   ``workload``; model throughput run
                 loads that each drain at 128 bits a cycle, so the    so input runs at 256 bits a cycle while both channels drain
                 second header waits for the first to drain and
                 input runs at one header every 8 cycles
   S2   low      an AHB-Lite address phase in the cycles after        ``ahb_hreadyout`` is low from ``hresetn`` falling until the  ``fabric_reset`` (access in the first cycle after reset)
                 ``hresetn`` rises, while the slave's synchronized    slave's logic leaves reset; integration note for the fabric
                 reset is still asserted, would be taken and lost
   S3   high     two readout channels: the reference model gave 6.2   three readout channels with a buffer of one header each;     model throughput run (``runs/model_throughput.rst``);
                 to 6.3 cycles a header at lookup latencies 8 to 64,  while one channel sends, the other two fill                  ``workload``
                 because a header leaves at the arrival rate of its
                 rows and a head from a busy engine waits 8 cycles
   S4   medium   with the raw reset gating the pins, a reset pulse    the synchronizer output gates the pin handshakes, so they    ``core_reset`` and ``fabric_reset``; the crossing check
                 of one edge lets ready rise again while the          stay low until the pipelined reset holds the registers;      of sign-off (only synchronizers see the raw reset)
                 pipelined reset has not yet reached the logic, and   the raw reset reaches only the synchronizers
                 the raw reset reaches flip-flops outside
                 synchronizers
   ==== ======== ==================================================== ============================================================ =============================================================

Second review
=============

A second reading of the plan against the statement of work gave five more
cases. Each was worked through the specification as it then stood and given
a run or check that would show it. The table gives the outcome.

.. table:: Second review

   ==== ======== ==================================================== ============================================================ =============================================================
   ID   Severity Failing case                                         Fix                                                          Covered by
   ==== ======== ==================================================== ============================================================ =============================================================
   C1   high     a core reset after beat 0 of a table request, or in  ``tbl_req_last`` already marked beat 0; the specification    ``reset_cuts`` (a reset between the beats of a request, the
                 mid-header on either stream, leaves the neighbour    now makes a lookup engine restart on it, and bit 8 of        leftover beats of a cut input header, a source restarting at
                 pairing later beats wrongly, so every later key or   ``tuser`` marks beat 0 on both streams; the dispatcher       beat 2, a cut output header); lookup-engine models of the
                 header is shifted                                    discards beats until it sees the flag and counts them in     bench that fail a beat 1 after a reset; table access
                                                                      ``FRAME_ERR``                                                assertion on the first beat after reset
   C2   high     the pin gate was the synchronizer output with an     the synchronizers sample the reset pins on both edges with   ``reset_cuts`` (``rst_n`` falls 3 ps before an edge with
                 asynchronous clear, so a reset just before an edge   no clear, so every pin gate, clock-gate enable and reset     transfers on every interface; every output is checked to
                 changed ``tbl_req_valid`` and ``hdr_in_tready``      comes from a register and is timed; the ports stop two       change only just after an edge of its clock); the table
                 inside a running neighbour's setup window, on a      cycles after the pin is seen low; clock-gate enables         access's ``rst_n_sync`` path timed by its budget in every
                 path that no timing check covered                    already used the pipelined reset                             level's sign-off
   C3   medium   eight header-load beats against four reply writes    already handled: the header-load queue holds four beats,     ``halt_drain`` (eight load rows into engine 0 against four
                 to one engine: the load port had no stated wait      returns a credit only when a beat leaves it, and a store's   coincident replies, offsets of -1 to +2 cycles); engine
                                                                      replay is decided from the queue's state, not from a         assertion that no load beat is lost or written into a full
                                                                      predicted load                                               queue
   C4   high     clearing a run bit froze a slot mid-program; a new   the run bit now gates dispatch only; an engine finishes the  ``halt_drain`` (run bit cleared with six headers held,
                 program loaded then resumed it at the old ``pc``,    headers it holds and is halted once it holds none            ``PROG_HI`` answered ERROR before the halt and performed
                 and the dispatcher kept placing headers there        (``STATUS`` bits 11:8); ``PROG_HI`` to an engine that is not after it, the new program run); dispatcher and core-register
                                                                      halted gets ERROR                                            assertions
   C5   medium   the top's IR analysis has no stated load for the     sign-off loads each partition instance with the power of its the cluster's whole sign-off run (``power`` notes, ``ir``
                 partitions; with no partition run, sign-off loaded   own level's whole run; ``make signoff`` runs the partitions  check); ``scripts/check_partition_power.py`` and its failing
                 none and read 0.22% for the top, against a drop      first and stops the cluster's run when a partition's run has case ``make check-partition-power-bad``, in CI
                 of 2.2% with the partitions' 208 mW                  no power; the 3% drop is shared as 1.5% in the top and 1.5%
                                                                      in each partition
   ==== ======== ==================================================== ============================================================ =============================================================

Change after the freeze
=======================

Layouts of the frozen RTL gave four more cases (R11 to R14) and a
steady-state throughput run a fifth (R15), all in the top, and the top's
RTL changed for them (``runs/rtl_freeze.rst``, section Change after the
freeze). The engine and the table access did not change. The table
gives each case with its fix and the tests and runs that cover it.

.. table:: Change after the freeze

   ==== ======== ==================================================== ============================================================ =============================================================
   ID   Severity Failing case                                         Fix                                                          Covered by
   ==== ======== ==================================================== ============================================================ =============================================================
   R11  high     the core reset's second stage was one flip-flop for  one second-stage flip-flop beside each unit (dispatcher,     the routed cluster's setup at SS with the port rows;
                 the whole top, so its wires crossed the band in the  output assembler, core registers, trace registers and each   four-state reset check (``make four-state``); ``core_reset``
                 cycle in which the units used them; the routed       lane stage), all fed from ``core_reset_early``; the logic    (core resets in mid-traffic with request beats, credits and
                 cluster with port buffers missed setup at SS by 77   reset's latency from ``rst_n`` is unchanged                  wake-ups in the lane stages) and ``fabric_reset`` (the fabric
                 ps on the reset to the dispatcher                                                                                 reset alone with the core busy), with the trace and every
                                                                                                                                   output compared; enable checks that the second stages stay
                                                                                                                                   equal
   R12  high     the lanes from the far engine cross ``u_engine2`` on a lane stage per engine: a buffer of one request with a      model throughput run with the four-table program
                 M7 and about 150 um of the band in one cycle; with a credit on each side, and one register on each wake lane and  (``FOUR_TABLES`` in ``model/ppe_model_workload_tb.sv``);
                 buffer at each table port the routed cluster missed  the data lane; both credit loops stay at 5 cycles            ``four_tables`` (``bench_four_table_cycles_per_header`` at
                 setup at SS by 124.1 ps; a plain register on each                                                                 most 6.0); enable checks that each lane stage holds what the
                 lane would stretch the request credit loop to 7                                                                   model's holds in every cycle and is empty after its reset
                 cycles, 7.0 cycles per header with a lookup to each
                 table
   R13  medium   the lane stage adds a cycle to the reply wake path,  the wake path is exactly 5 cycles, counted from each reply's ``reply_wake`` (``bench_reply_wake_cycles`` at most 5,
                 which leaves no spare cycle on the bound of 5; a     own handshake at the pins; the woken slot reaches MA in      back-to-back replies on one table, four coincident replies to
                 reply offered in the cycle after its table took one  cycle 10 at the earliest, after the write                    one engine under full load); enable check that the reply data
                 waits a cycle for ``tbl_rsp_ready``, and the data of                                                              is in the header vector before the woken slot's first MA
                 the fourth of four coincident replies is written                                                                  access, for every wake-up and each of four coincident ones
                 only at the end of cycle 8
   R14  medium   the pin gate was the synchronizer output, whose      a copy of the gate in one flip-flop beside each group of     scan shift simulation with ``rst_n`` low and the handshake
                 wires reached the handshake pins across the band; a  handshake pins, with the scan bypass after it, so that in    pins checked low (``make scan-shift``, failing case ``make
                 registered copy of it is a scan flip-flop, which     scan mode ``rst_n`` drives the gates; the handshakes are     scan-shift-gate-bad``); the shift mode's timing of the
                 would put chain data on the handshakes during shift  gated from the third rising edge at which ``rst_n`` is seen  ``rst_n`` bound; the pin gate's timing checked in every bench
                                                                      low                                                          run (``tb/ppe_pin_timing.sv``)
   R15  high     under sustained input the cluster settled at 8.5     the done queue is one FIFO of 16 entries for each engine; a  ``workload`` (the second half of 12,000 headers at each fixed
                 cycles per header after 800 to 9,000 headers; all 64 channel that has requested all rows takes the head of the    lookup latency from 8 to 64 cycles, input offered in every
                 slots stayed allocated, the slot freed by a readout  first engine after the one given last that has a header and  cycle, at most 6.0 cycles per header at each); the model
                 went back to the engine just read, and the one done  no channel requesting from it, so the engines take turns and throughput bench over the same window at latencies 8 to 64
                 queue held runs of 16 headers from one engine, which each engine's headers leave in the order in which they       and both pick policies
                 its readout port sends at one header every 9 cycles  finished
   ==== ======== ==================================================== ============================================================ =============================================================

At commit d5690e8 the four-state reset check and its failing cases, the
twelve bench runs at both pick policies and the enable checks with their
planted faults passed on the changed top, and the mutant check passed at
commit f73026d (``runs/mutants.rst``, section Top change after the freeze).
The bench gave 5 cycles for ``bench_reply_wake_cycles`` and 5.79 and 5.83
cycles per header for ``four_tables`` at pick policies 0 and 1. For the
model bench's own four-table program, which also loads, adds and stores
around its lookups, the model bench gives 5.99, 6.17 and 7.22 cycles per
header at lookup latencies of 8, 32 and 64 cycles, and the cluster bench
gave 6.11, 6.18 and 7.38 in runs by hand at the same fixed latencies,
against 5.64, 5.68 and 6.45 for the program of ``four_tables``. The scan
shift simulation ran on the cluster's netlist after scan stitching, with the
handshake pins low in all 6,167 samples and its failing case showing the
copy's chain data on ``hdr_in_tready``. In the clean run of commit 5e50219
(``runs/signoff_runs.rst``, section 2) the scan shift simulation ran on the
routed netlists of both revisions with the handshake pins low in every
sample, sign-off's timing of the routed cluster passed in both modes with
the ``rst_n`` bound, and flat timing read +211.3 ps of setup in the shift
mode at SS.
