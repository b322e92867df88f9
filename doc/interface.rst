===========================
Greenfinch-PPE Interfaces
===========================

.. sectnum::

Cluster ports
=============

The cluster's ports are listed below by group. Vector ports of the table,
trace and scan groups are indexed by table, engine or chain: table ``t`` uses
``tbl_req_key[64t+63:64t]``, engine ``e`` uses ``trace_pc[9e+8:9e]``, and so
on. Every port of the ``clk`` domain is timed against ``clk`` and every
``ahb_`` port against ``hclk``.

.. table:: Clocks and resets

   ============= ===== ===== ==========================================================
   Port          Dir   Width Description
   ============= ===== ===== ==========================================================
   ``clk``       in    1     core clock, 900 MHz
   ``rst_n``     in    1     core reset, active low, synchronized on assertion and release
   ``hclk``      in    1     fabric clock, 250 MHz, asynchronous to ``clk``
   ``hresetn``   in    1     fabric reset, active low, synchronized on assertion and release
   ============= ===== ===== ==========================================================

.. table:: Header input (AXI4-Stream slave)

   ==================== ===== ===== ============================================================
   Port                 Dir   Width Description
   ==================== ===== ===== ============================================================
   ``hdr_in_tdata``     in    256   header bytes, 32 a beat, byte 0 in bits 7:0 of beat 0
   ``hdr_in_tvalid``    in    1     beat valid
   ``hdr_in_tready``    out   1     beat taken when valid and ready are high at a rising edge
   ``hdr_in_tlast``     in    1     high on the fourth beat of a header
   ``hdr_in_tuser``     in    9     bits 7:0 sequence number, read on beat 0; bit 8 high on beat 0
   ==================== ===== ===== ============================================================

.. table:: Header output (AXI4-Stream master)

   ==================== ===== ===== ============================================================
   Port                 Dir   Width Description
   ==================== ===== ===== ============================================================
   ``hdr_out_tdata``    out   256   header bytes as on the input
   ``hdr_out_tvalid``   out   1     beat valid; held with its data until taken
   ``hdr_out_tready``   in    1     beat taken when valid and ready are high at a rising edge
   ``hdr_out_tlast``    out   1     high on the fourth beat of a header
   ``hdr_out_tuser``    out   9     bits 7:0 sequence number, on all four beats; bit 8 high on beat 0
   ==================== ===== ===== ============================================================

.. table:: Table requests, one set for each table t

   ==================== ===== ====== ================================================================
   Port                 Dir   Width  Description
   ==================== ===== ====== ================================================================
   ``tbl_req_valid``    out   4      beat valid; held with its fields until taken
   ``tbl_req_ready``    in    4      beat taken when valid and ready are high at a rising edge
   ``tbl_req_key``      out   256    key bits 63:0 on beat 0 and bits 127:64 on beat 1
   ``tbl_req_hash``     out   128    CRC-32C of the whole key, on both beats
   ``tbl_req_tag``      out   32     epoch (bits 7:6) and cluster slot (bits 5:0), on both beats
   ``tbl_req_last``     out   4      low on beat 0, high on beat 1
   ==================== ===== ====== ================================================================

.. table:: Table replies, one set for each table t

   ==================== ===== ====== ================================================================
   Port                 Dir   Width  Description
   ==================== ===== ====== ================================================================
   ``tbl_rsp_valid``    in    4      reply valid
   ``tbl_rsp_ready``    out   4      reply taken when valid and ready are high at a rising edge
   ``tbl_rsp_data``     in    256    64-bit reply data
   ``tbl_rsp_tag``      in    32     the tag of the request, returned unchanged
   ==================== ===== ====== ================================================================

A lookup engine may return replies in any order and with any latency. It
may also hold ``tbl_req_ready`` low for any time. It must return every tag
it was given exactly once, but may drop one given before a core reset.

A lookup engine starts a new request at every beat with ``tbl_req_last`` low
and discards a request whose beat 1 has not arrived. A core reset can cut a
request after its beat 0, and the first beat on each table port after the
reset is always a beat 0, so the discard keeps every later key whole.

.. table:: AHB-Lite slave

   ==================== ===== ===== ============================================================
   Port                 Dir   Width Description
   ==================== ===== ===== ============================================================
   ``ahb_hsel``         in    1     slave select
   ``ahb_haddr``        in    8     byte address within the slave
   ``ahb_htrans``       in    2     transfer type; bit 1 set marks a transfer (NONSEQ or SEQ)
   ``ahb_hwrite``       in    1     write
   ``ahb_hsize``        in    3     transfer size; only 010 (word) is accepted
   ``ahb_hwdata``       in    32    write data, in the data phase
   ``ahb_hready``       in    1     bus ready; an address phase is taken when high
   ``ahb_hreadyout``    out   1     slave ready
   ``ahb_hrdata``       out   32    read data
   ``ahb_hresp``        out   1     0 OKAY, 1 ERROR
   ==================== ===== ===== ============================================================

.. table:: Scan and trace

   ==================== ===== ===== ============================================================
   Port                 Dir   Width Description
   ==================== ===== ===== ============================================================
   ``scan_in``          in    8     chain inputs
   ``scan_out``         out   8     chain outputs
   ``scan_en``          in    1     shift enable; also the clock gates' test enable
   ``scan_mode``        in    1     test mode; bypasses the reset synchronizers
   ``trace_valid``      out   4     engine e picked a slot, two cycles earlier
   ``trace_slot``       out   16    the slot, 4 bits an engine
   ``trace_pc``         out   36    its instruction index, 9 bits an engine
   ==================== ===== ===== ============================================================

Handshakes
----------

Every stream and table handshake is a valid and ready pair. A valid beat is
held, with its data, until it is taken. ``hdr_in_tready`` and
``tbl_rsp_ready`` may fall without a beat being taken. ``hdr_out_tvalid``
and ``tbl_req_valid`` fall only after their beat is taken, or when a core
reset reaches the pins.

A core reset reaches the pins in the cycle that follows the third rising
edge at which ``rst_n`` is seen low. The pins stay as in reset until the
logic leaves reset, in the cycle that follows the fourth rising edge at
which the pin is seen high. A fabric reset reaches ``ahb_hreadyout`` one
edge earlier, at the second, and leaves it with the fabric logic, at the
fourth. Every pin is driven from registers of its own clock domain, so
each pin changes only after a rising edge of its clock. From the cycle in
which the core reset reaches the pins until the logic leaves reset, ``hdr_in_tready``,
``hdr_out_tvalid``, ``tbl_req_valid`` and ``tbl_rsp_ready`` are low. Beats
taken before the reset reaches the pins are discarded by the reset. A table
request whose beat 1 is taken then carries the epoch from before the reset,
so its reply is dropped.

Header framing
--------------

Bit 8 of ``tuser`` marks beat 0 of a header on both streams. When the
cluster expects beat 0 of a header, a beat taken with ``hdr_in_tuser[8]``
low is discarded and counted in ``FRAME_ERR``. A beat taken as beat 1, 2 or
3 with ``hdr_in_tuser[8]`` high makes its header count as a frame error, and
the beat is otherwise taken as usual. After a core reset the cluster expects
beat 0, so the remaining beats of a header cut by the reset are discarded,
and a source that is reset in mid-header loses at most two headers. An
output header cut by a core reset is never completed, and the next beat
after the reset has ``hdr_out_tuser[8]`` high, so a consumer restarts on it.

Header order
------------

Headers leave in neither arrival order nor finish order. An engine's headers
leave in the order in which their programs executed ``DONE`` (or an illegal
instruction), and the readout takes the engines in round-robin order, the
next engine after the one read last that has a finished header and is not
being read. The sequence number lets a consumer restore arrival order.

Register map
============

The registers below are reached over AHB-Lite with word transfers. Fabric
registers answer in the cycle after the address phase. Core registers take
the crossing. At the rated clocks, and at any phase between them, a read of
a core register has four wait states before its response, or five when its
address phase is taken in the last cycle of another core-register transfer,
and a write has seven. An address that is not listed reads zero, ignores
writes and answers OKAY. A write to a register marked R is ignored and
answered OKAY. Bits that the table does not give read zero and ignore
writes. A transfer with ``ahb_hsize`` other than 010 or ``ahb_haddr[1:0]``
not zero gets ERROR and has no effect.

.. table:: Registers

   ====== ================ ====== ====== ========================================================================
   Offset Name             Domain Access Description
   ====== ================ ====== ====== ========================================================================
   0x00   ``RUN``          core   RW     bits 3:0 are the engines' run bits; reset 0
   0x04   ``PROG_MASK``    fabric RW     bits 3:0 select the engines that a program write reaches; reset 0
   0x08   ``PROG_ADDR``    fabric RW     bits 7:0 are the program row of the next write; reset 0
   0x0C   ``PROG_LO``      fabric RW     instruction ``2r`` of the next program write
   0x10   ``PROG_HI``      core   W      instruction ``2r+1``; a write sends the row to the selected engines
   0x14   ``STATUS``       core   R      bits 3:0 run bits; bits 7:4 engine e holds at least one header;
                                         bits 11:8 engine e is halted; 0x0F00 after reset
   0x18   ``FRAME_ERR``    core   R      framing errors (16 bits, wraps): headers whose ``hdr_in_tlast`` was not
                                         on the fourth beat or whose ``hdr_in_tuser[8]`` was high on beat 1, 2
                                         or 3, and beats discarded for want of ``hdr_in_tuser[8]``
   0x20   ``HDR_COUNT0``   core   R      headers finished by engine 0 (32 bits, wraps); 0x24, 0x28, 0x2C for
                                         engines 1 to 3
   0x30   ``ERR_COUNT0``   core   R      illegal instructions in engine 0 (16 bits, wraps); 0x34, 0x38, 0x3C
                                         for engines 1 to 3
   ====== ================ ====== ====== ========================================================================

The dispatcher places headers only in engines whose run bit is set. An
engine whose run bit is clear goes on executing the headers that it holds
until each has been read out, and is halted from the cycle in which its run
bit is clear and it holds no header. An engine holds a header from the cycle
after the dispatcher takes its beat 0 up to and including the cycle in which
its row 7 is on the engine's readout port. Setting the run bit again ends the halt.

A write to ``PROG_HI`` writes ``{PROG_HI, PROG_LO}`` into program row
``PROG_ADDR`` of every engine selected by ``PROG_MASK`` and then increments
``PROG_ADDR`` (wrapping at 256). If any selected engine is not halted, the
write has no effect, ``PROG_ADDR`` is kept, and the response is ERROR.
``PROG_ADDR`` advances only after a ``PROG_HI`` write that ends OKAY.
Reading ``PROG_HI`` returns zero. The counters reset to zero with the core
reset, and ``PROG_MASK``, ``PROG_ADDR`` and ``PROG_LO`` with the fabric
reset.

Reset and AHB-Lite
------------------

``ahb_hreadyout`` is low from the cycle in which the fabric reset reaches
the pins until the fabric logic leaves reset, so no address phase is taken
during a fabric reset. A core-register write whose data phase meets a
fabric reset is either performed in full, with the data that the master
drove, or not at all. An address phase taken at an edge at which
``hresetn`` is already low is discarded. During a
core reset every transfer to a core register gets ERROR. A transfer to a core
register that is waiting for the crossing when a core reset is asserted ends
with ERROR, and its write may or may not have been performed, unless the
core had already performed it, in which case it ends normally with its read
data.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low.

Collisions
==========

Every case where two agents can meet on one resource has a fixed outcome.
The table lists them.

.. table:: Collisions

   ================================================ ===================================================================
   Case                                             Outcome
   ================================================ ===================================================================
   reply write and header-load write, one engine    reply first; the load beat waits in the queue one more cycle
   reply or header-load write and a store in MA     store replayed (decided in its EX cycle)
   readout and a load or ``LOOKUP`` in MA           load or ``LOOKUP`` replayed
   ``LOOKUP`` with a full request buffer            ``LOOKUP`` replayed
   program write and an engine that is not halted   ERROR, no row written in any engine
   program write and fetch                          cannot meet, since a halted engine holds no header and fetches
                                                    nothing
   several engines' beats for one table and half    round-robin by engine, pointer at the last granted engine
   several tables' replies for one engine           wake-ups all at once on four lanes; data round-robin by table
   several pending rows in one table                increasing row order from the last issued row
   a reply for a slot not waiting on that table     dropped (taken at the pins, no effect)
   a reply with a stale epoch                       dropped
   several engines with a free slot                 round-robin from the engine chosen last, other channel's engine
                                                    excluded
   several slots finishing in one cycle             each into its own engine's done queue
   several engines with a finished header           round-robin from the engine read last, engines being read
                                                    excluded
   two readout channels and one engine              cannot meet: an engine is given to a channel only when no
                                                    channel is requesting from it
   several ready slots                              round-robin from the slot picked last
   ================================================ ===================================================================

Partition ports
===============

The partitions' ports are registered on both sides of every boundary, so a
wire between partitions, or between a partition and top logic, has a full
cycle. ``rst`` is the core reset after the top's synchronizer and first
pipeline flip-flop, active high. ``rst_n_sync`` is the table ports' copy of
the core pin gate, a flip-flop of the top beside the table access's reset
pin, fed from the synchronizer output, with ``rst_n`` in its place while
``scan_mode`` is high. It is used only to gate the table handshakes at the
pins, and crosses the boundary without a register so that the table pins
are gated in the same cycle as the stream pins.

Each engine's request, wake and data lanes pass through its lane stage in
the top (specification, section "Lane stages"). The engine's
``req_credit`` therefore comes from the lane stage, when it has sent the
last request on, and the table access's ``eng_req_credit`` goes to the lane
stage.

.. table:: ppe_engine ports

   =================== ===== ===== ==============================================================
   Port                Dir   Width Description
   =================== ===== ===== ==============================================================
   ``clk``             in    1     core clock
   ``rst``             in    1     core reset, registered once more inside
   ``scan_en``         in    1     shift enable and clock-gate test enable
   ``scan_in``         in    1     chain input
   ``scan_out``        out   1     chain output
   ``prog_valid``      in    1     program row write
   ``prog_row``        in    8     program row
   ``prog_data``       in    64    instructions ``2r+1`` (63:32) and ``2r`` (31:0)
   ``load_valid``      in    1     header-load beat
   ``load_slot``       in    4     slot
   ``load_row``        in    3     row 0 to 7 of the header
   ``load_data``       in    128   header words ``2k+1`` (127:64) and ``2k`` (63:0)
   ``load_credit``     out   1     one beat left the header-load queue
   ``read_valid``      in    1     readout request
   ``read_slot``       in    4     slot
   ``read_row``        in    3     row
   ``read_data``       out   128   readout data, four cycles after the request
   ``done_valid``      out   1     a slot finished its header
   ``done_slot``       out   4     that slot
   ``done_illegal``    out   1     it finished on an illegal instruction
   ``req_valid``       out   1     request beat
   ``req_half``        out   1     0 for key bits 63:0, 1 for bits 127:64
   ``req_table``       out   2     table
   ``req_slot``        out   4     requesting slot
   ``req_key``         out   64    key half
   ``req_credit``      in    1     the lane stage has sent the last request on
   ``wake_valid``      in    4     wake lane of table t
   ``wake_slot``       in    16    slot on lane t, bits 4t+3:4t
   ``data_valid``      in    1     reply data lane
   ``data_slot``       in    4     slot
   ``data_word``       in    64    reply data
   ``trace_valid``     out   1     fetch address register valid, one cycle earlier
   ``trace_slot``      out   4     its slot
   ``trace_pc``        out   9     its instruction index
   =================== ===== ===== ==============================================================

.. table:: ppe_table_access ports

   =================== ===== ===== ==============================================================
   Port                Dir   Width Description
   =================== ===== ===== ==============================================================
   ``clk``             in    1     core clock
   ``rst``             in    1     core reset, registered once more inside
   ``rst_n_sync``      in    1     pin gate copy, gates ``tbl_req_valid`` and ``tbl_rsp_ready``
   ``scan_en``         in    1     shift enable and clock-gate test enable
   ``scan_in``         in    1     chain input
   ``scan_out``        out   1     chain output
   ``eng_req_valid``   in    4     request beat of engine e
   ``eng_req_half``    in    4     its half
   ``eng_req_table``   in    8     its table, bits 2e+1:2e
   ``eng_req_slot``    in    16    its slot, bits 4e+3:4e
   ``eng_req_key``     in    256   its key half, bits 64e+63:64e
   ``eng_req_credit``  out   4     request from engine e's lane stage taken
   ``eng_wake_valid``  out   16    wake lane of table t to engine e, bit 4e+t
   ``eng_wake_slot``   out   64    its slot, bits 16e+4t+3:16e+4t
   ``eng_data_valid``  out   4     data lane of engine e
   ``eng_data_slot``   out   16    its slot
   ``eng_data_word``   out   256   its data
   ``tbl_req_*``       \     \     as the cluster's table request ports
   ``tbl_rsp_*``       \     \     as the cluster's table reply ports
   =================== ===== ===== ==============================================================

Verification figures
====================

The testbench prints two figures that the specification's limits bound.

.. table:: Figures

   ========================= ===========================================================================
   Figure                    Definition
   ========================= ===========================================================================
   ``cycles_per_header``     mean number of cycles between the first beats of consecutive output headers,
                             over the steady part of the workload run below, with input offered at full
                             rate and ``hdr_out_tready`` always high; the worst of the run's six lookup
                             latencies, at most 6.0
   ``reply_wake_cycles``     cycles from the rising edge that takes a reply at the ``tbl_rsp_`` pins to
                             the first cycle in which ``trace`` shows that slot's fetch address register
                             entry, minus the two cycles of trace delay, with no other slot of the
                             engine ready; at most 5 (exactly 5 by design)
   ========================= ===========================================================================

In the workload run all four engines hold the program below. The lookup
engines offer each reply a fixed number of cycles after the rising edge that
takes beat 1 of its request, and the run takes the latencies 8, 16, 30, 32,
40 and 64 cycles in turn. At each latency 12,160 headers are offered, and
the cluster drains before the next latency starts. The steady part at a
latency runs from the first beat of its output header 6,000 to that of its
header 12,000, counting its first output header as 0.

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

The ``four_tables`` run measures ``four_table_cycles_per_header`` over the
same steady part at the same latencies, with a program that makes one lookup
to each of the four tables per header. That figure has no limit of its own.
