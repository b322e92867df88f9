=====================================
Greenfinch-PPE Cluster Specification
=====================================

.. sectnum::

Design
======

Greenfinch-PPE is the packet-processing cluster of one 100G port of a
top-of-rack switch. It accepts 128-byte headers on a 256-bit AXI4-Stream,
runs a short program on each header in one of 64 packet slots, sends 128-bit
keys to four external lookup engines, writes their 64-bit replies back into
the headers and returns the finished headers on a second 256-bit stream. The
cluster accepts and returns one header every six cycles of the 900 MHz core
clock, which covers minimum-size 100GbE frames (148.8 Mpps). A 32-bit
AHB-Lite slave on its own 250 MHz clock loads programs and reads counters.

The cluster is built as three levels in ASAP7.

.. table:: Levels

   ===================== ========= ========================================================= ==========================================
   Level                 Instances Units                                                     Macros per instance
   ===================== ========= ========================================================= ==========================================
   ``ppe_cluster``       1         dispatcher, output assembler, lane stages, AHB-Lite       none
                                   slave, crossing, reset synchronizers and pipeline, pin
                                   gates, counters, trace registers
   ``ppe_engine``        4         issue select, pipeline, header vector, request buffer,    1 ``fakeram_256x64``, 4 ``fakeregfile_128x64``
                                   reply port, load and readout ports
   ``ppe_table_access``  1         request arbiters, request stores, pending masks,          8 ``fakeregfile_64x64``
                                   CRC-32C hash units, reply registers, wake and data lanes
   ===================== ========= ========================================================= ==========================================

Ports, registers and the outcome of every collision are specified in
``doc/interface.rst``. Floorplan, clocking, power and the derived budgets are
in ``doc/physical.rst``.

Sizes
=====

The sizes below are used throughout. They are set in ``rtl/ppe_pkg.sv``.

.. table:: Sizes

   ===================== ======= =================================================
   Name                  Value   Meaning
   ===================== ======= =================================================
   ``ENGINES``           4       engine partitions
   ``SLOTS``             16      packet slots in each engine
   ``TABLES``            4       lookup engines (tables)
   cluster slot          6 bits  engine number times 16 plus slot number
   tag                   8 bits  reset epoch (2 bits) above the cluster slot
   program               512     32-bit instructions in each engine
   header                128 B   sixteen 64-bit header words
   ``LOAD_CREDITS``      4       header-load beats in flight to one engine
   ``REQ_DEPTH``         2       lookup requests buffered in one engine
   sequence number       8 bits  ``hdr_in_tuser`` and ``hdr_out_tuser``
   ===================== ======= =================================================

``SLOTS`` is 16. It was chosen after the first synthesis of every level as
described in ``runs/slots.rst``.

Every cycle number in this document counts rising edges of ``clk``. "State in
cycle n" is the value of a register during cycle n, that is, after the edge
that starts cycle n. An action "at the end of cycle n" takes effect at the
edge that ends cycle n, and its result is state in cycle n+1.

Instruction set
===============

Each engine executes RV32E (registers ``x0`` to ``x15``, ``x0`` reads zero)
without CSRs, and two cluster instructions in the custom-0 opcode space.

Program counter
---------------

The program counter is a 9-bit instruction index. As a byte address it is
the index times four, so ``AUIPC``, ``JAL`` and ``JALR`` use the byte value
``{21'b0, pc, 2'b00}``. Jump and branch targets keep bits [10:2] of the
computed byte address. Bits [1:0] and bits above bit 10 are ignored, so no
target is misaligned and every target wraps within the 2 KiB program. The link
value of ``JAL`` and ``JALR`` is ``{21'b0, pc + 1, 2'b00}`` with the 9-bit
sum wrapping. A slot starts at index 0 each time a header is loaded into it.

Program row ``r`` of the program SRAM holds instruction ``2r`` in bits [31:0]
and instruction ``2r+1`` in bits [63:32].

Supported instructions
----------------------

The standard instructions behave as in the RISC-V unprivileged
specification (volume I, chapter "RV32I Base Integer Instruction Set"), with
the program counter and the memory of this section.

.. table:: Instruction groups

   ======================= ========================================================================
   Group                   Instructions and differences
   ======================= ========================================================================
   upper immediate         ``LUI``, ``AUIPC``
   jumps                   ``JAL``, ``JALR`` (``funct3`` ignored)
   branches                ``BEQ``, ``BNE``, ``BLT``, ``BGE``, ``BLTU``, ``BGEU``
   loads                   ``LB``, ``LH``, ``LW``, ``LBU``, ``LHU``
   stores                  ``SB``, ``SH``, ``SW``
   register-immediate      ``ADDI``, ``SLTI``, ``SLTIU``, ``XORI``, ``ORI``, ``ANDI``,
                           ``SLLI``, ``SRLI``, ``SRAI`` (only bit 30 of the instruction selects
                           arithmetic shift, the other ``funct7`` bits are ignored)
   register-register       ``ADD``, ``SUB``, ``SLL``, ``SLT``, ``SLTU``, ``XOR``, ``SRL``, ``SRA``,
                           ``OR``, ``AND`` (bit 30 selects ``SUB`` and ``SRA``, the other
                           ``funct7`` bits are ignored)
   fence                   opcode ``0001111``, any fields: no operation
   LOOKUP                  custom-0, ``funct3`` = 000
   DONE                    custom-0, ``funct3`` = 001
   ======================= ========================================================================

Every other instruction is illegal. That is every other opcode (``SYSTEM``
with ``ECALL``, ``EBREAK`` and the CSR instructions among them), custom-0 with
``funct3`` from 010 to 111, branches with ``funct3`` 010 or 011, loads with
``funct3`` 011, 110 or 111, stores with ``funct3`` from 011 to 111, and any
instruction of the table above whose format has a register field
(``rd``, ``rs1`` or ``rs2``) with bit 4 set. ``LOOKUP``, ``DONE`` and fence
have no register fields in this sense, and ``LUI``, ``AUIPC`` and ``JAL`` are
legal with any ``rd`` and write register ``rd[3:0]``. An
illegal instruction ends the header exactly as ``DONE`` does, and also
increments the engine's illegal-instruction counter.

Cluster instructions
--------------------

The two cluster instructions use opcode ``0001011``.

.. table:: Cluster instruction fields

   ======== ========= ================= ===========================================================
   Bits     LOOKUP    DONE              Meaning
   ======== ========= ================= ===========================================================
   [6:0]    0001011   0001011           opcode
   [14:12]  000       001               ``funct3``
   [10:7]   ``word``  ignored           header word that the reply overwrites
   [21:20]  ``table`` ignored           lookup table
   [24:22]  ``pair``  ignored           key pair: the key is header words ``2*pair+1`` (bits 127:64)
                                        and ``2*pair`` (bits 63:0)
   others   ignored   ignored
   ======== ========= ================= ===========================================================

``LOOKUP`` reads the key, queues a request to the table and takes the slot
out of the rotation until the reply is accepted. The reply's 64 bits then
overwrite header word ``word``. ``DONE`` marks the header finished and takes
the slot out of the rotation until a new header is loaded. Neither writes a
register.

Header memory
-------------

Loads and stores reach only the slot's own header. Header word ``w`` holds
bytes ``8w`` to ``8w+7``, byte ``8w+b`` in bits ``[8b+7:8b]``. The effective
address is ``rs1 + imm``. Bits [6:3] select the word and bits [2:0] the byte.
Bits above bit 6 are ignored. An access that is not aligned to its size is
aligned down: ``LH``/``SH`` ignore address bit 0 and ``LW``/``SW`` bits [1:0].
Header byte ``i`` arrives in ``hdr_in_tdata[8j+7:8j]`` of beat ``i/32`` with
``j = i mod 32``, and leaves in the same position on ``hdr_out_tdata``.

Register contents are kept from one header to the next and are unknown after
power-up. A program must write a register before it reads it.

Engine
======

Pipeline
--------

The engine is a single-issue pipeline shared by the 16 slots in barrel order.
Every stage carries a valid bit, the slot number and the instruction index.

.. table:: Pipeline stages of an instruction picked in cycle t

   ===== ====== ==================================================================================
   Stage Cycle  Work
   ===== ====== ==================================================================================
   IS    t      issue select: wake decode, ready update, rotating pick, next-PC select; the fetch
                address register is loaded at the end of the cycle
   FA    t+1    fetch address register drives the program SRAM address (row = index[8:1])
   IF    t+2    SRAM data; index bit 0 selects the half; the instruction register is loaded
   RD    t+3    decode; both register-file copies get their read rows
   RR    t+4    operands from the register file, half select, ``x0`` forced to zero
   EX    t+5    ALU, branch resolution, next index, collision and replay decision, slot update
   MA    t+6    header-vector address, store data and byte mask, key read for ``LOOKUP``
   MD    t+7    load data alignment and sign extension; ``LOOKUP`` key enters the request buffer
   WB    t+8    register-file write to both copies
   ===== ====== ==================================================================================

A slot's next instruction can be picked in cycle t+6, because its index is
updated at the end of EX. Its register read happens at the end of cycle
t+9, after the write at the end of cycle t+8, so no forwarding is needed.
Six ready slots keep the pipeline full.

Register file
-------------

The register file is two ``fakeregfile_128x64`` copies, written together.
Row ``slot*8 + r[3:1]`` holds registers ``r`` with ``r[0]`` = 0 in bits
[31:0] and ``r[0]`` = 1 in bits [63:32]. Copy A reads ``rs1`` and copy B
``rs2``. A write to ``x0`` is not performed. Writes happen at the end of WB
with the write mask selecting the half.

Slot state
----------

Each slot has the state below. All of it is reset by the core reset except
the instruction index and reply word, which are loaded before use.

.. table:: Slot state

   ============ ===========================================================================================
   Field        Meaning and updates
   ============ ===========================================================================================
   ``occupied`` set at the end of the cycle in which row 7 of a header load is written into the slot;
                cleared at the end of the EX cycle of a ``DONE`` or illegal instruction that is not replayed
   ``inflight`` set at the end of the IS cycle that picks the slot; cleared at the end of that
                instruction's EX cycle, replayed or not
   ``waiting``  set at the end of the EX cycle of a ``LOOKUP`` that is not replayed; cleared at the end of
                the cycle in which the engine wake register holds a wake-up for the slot
   ``pc``       set to 0 with ``occupied``; set to the next index at the end of every EX cycle of the slot
                that is not replayed
   ``word``     the reply word of the slot's last ``LOOKUP``, written in its EX cycle
   ============ ===========================================================================================

Issue select
------------

In cycle t, slot ``s`` is ready if
``occupied[s] & ~inflight[s] & (~waiting[s] | woken[s])``, where ``woken[s]``
is true if any of the four lanes of the engine wake register holds a valid
wake-up for ``s`` in cycle t. The rotation pointer ``last`` holds the slot
picked most recently and is reset to 15, so slot 0 is examined first. The
pick is the first ready slot in the order ``last+1``, ``last+2`` and so on
modulo 16. If a slot is picked, the fetch address register is loaded with the
slot, its ``pc`` and a valid bit at the end of cycle t, and ``last`` becomes
the slot. Otherwise the fetch address register is loaded with a bubble and
``last`` is unchanged.

The revision after netlist freeze changes only this pick. A slot that is
woken in cycle t and ready is then picked ahead of the round-robin order,
unless the pick of cycle t-1 was also such a priority pick. A pick is a
priority pick whenever a woken slot is ready in cycle t and the pick of
cycle t-1 was not one, even when the round-robin order gives the same slot.
Among several woken ready slots the first in round-robin order from ``last+1`` is taken.
The reference model has both policies, selected by its ``PICK_POLICY``
parameter (0 for round-robin, 1 for woken first).

Collisions and replay
---------------------

Several agents use the two header-vector banks. At a write port the reply
write comes first, the header-load write second and a pipeline store last.
At a read port the header readout comes first, and pipeline loads and
``LOOKUP`` key reads second. Every loss is decided from registers in the EX
cycle of the losing instruction. The instruction is then replayed: it has no
effect beyond EX (no memory access, no register write, no request), its
slot's ``pc`` is not changed and ``inflight`` is cleared, so the slot picks
the same instruction again on its next turn. ``occupied`` and ``waiting``
are not changed by a replayed instruction.

An instruction in EX in cycle n is replayed when one of the following holds
in cycle n.

.. table:: Replay conditions

   ======================= =====================================================================================
   Instruction             Replayed when, in its EX cycle n
   ======================= =====================================================================================
   store                   the reply data register 1 is valid, or the header-load queue is not empty
   load                    the readout register is valid
   ``LOOKUP``              the readout register is valid, or the request buffer holds ``REQ_DEPTH`` requests
                           minus the number of ``LOOKUP`` instructions now in MA and MD, or fewer free entries
   others                  never
   ======================= =====================================================================================

Put exactly, a ``LOOKUP`` is replayed for space when
``count + lookup_in_MA + lookup_in_MD >= 2``, where ``count`` is the number
of requests in the buffer in cycle n.

Header vector
-------------

The header vector of all slots is two ``fakeregfile_128x64`` banks. Bank E
holds the even words and bank O the odd words. Word ``w`` of slot ``s`` is in
bank ``w[0]`` at row ``s*8 + w[3:1]``. A 128-bit header-load beat or readout
beat with row number ``k`` is words ``2k`` (bits 63:0, bank E) and ``2k+1``
(bits 127:64, bank O) at row ``s*8 + k``. A ``LOOKUP`` key of pair ``p``
reads both banks at row ``s*8 + p``.

Each bank port is used at most once a cycle, in the following order.

* Write port of both banks in cycle n+1: the reply write if reply data
  register 1 was valid in cycle n; otherwise the header-load write if the
  header-load queue was not empty in cycle n; otherwise a store in MA in
  cycle n+1 (to its own bank only). The reply write and the store each write
  one bank, but either takes the write ports of both banks for that cycle.
* Read port of both banks in cycle n+1: the readout if the readout register
  was valid in cycle n; otherwise a load or ``LOOKUP`` in MA in cycle n+1.

Reply port
----------

The engine's wake register and reply data register 1 are its input registers
for the four wake lanes and the data lane. In every cycle the wake register
is loaded from the lanes. Reply data register 1 is copied into reply data
register 2 at the end of each cycle, and register 2 writes the 64-bit data to
word ``word[slot]`` of its slot with all bytes enabled.

Header-load port
----------------

Header-load beats from the dispatcher are written straight into a four-entry
queue, the header-load queue, at the end of the cycle in which they are on
the port. In a cycle in which the queue is not empty and reply data
register 1 is not valid, the head beat is moved into the load write
register at the end of the cycle and a credit is returned on ``load_credit``
in the next cycle. The load write register writes both banks in the cycle
after the move. When it writes row 7, the slot becomes occupied with ``pc``
0 at the end of that cycle and can be picked in the next one.

Readout port
------------

A readout request (slot, row) on the port in cycle n is held in the readout
register in cycle n+1 and in the bank-read register in cycle n+2, which
drives both banks' read address, and its 128 bits
are on ``read_data`` in cycle n+4, so four cycles after the request was on
the port.

Request buffer and request port
-------------------------------

The request buffer is a two-entry queue of {table, slot, key}. A ``LOOKUP``
pushes its entry at the end of its MD cycle. The engine holds one request
credit. Reset sets it, and it is set at the end of every cycle in which
``req_credit`` is high. When the buffer is not
empty and the credit is held in cycle n, the engine sends beat 0 of the head
entry (``req_half`` = 0, key bits 63:0) in cycle n+1 and beat 1
(``req_half`` = 1, key bits 127:64) in cycle n+2, clears the credit at the end
of cycle n and pops the entry at the end of cycle n+1. A pushed entry can be
sent no earlier than the cycle after it is pushed.

Done, trace and program ports
-----------------------------

When a ``DONE`` or illegal instruction is in EX in cycle n and is not
replayed, ``done_valid`` is high in cycle n+1 with the slot and
``done_illegal``. The trace outputs show the fetch address register of cycle
n in cycle n+1. A program row on the program port in cycle n is written into
the program SRAM in cycle n+1. The top writes programs only to a halted
engine, which holds no header and so fetches nothing. The engine has no run
bit of its own: it executes every header that it holds.

Table access
============

Request stores
--------------

Each engine's requests arrive from its lane stage as two beats on the
table access's request port of that engine. The table access holds one
request register for each engine with two halves. A beat on
the port in cycle n fills its half at the end of cycle n, so it is eligible
in cycle n+1.

Each table has two ``fakeregfile_64x64`` request stores, one for key bits
63:0 and one for key bits 127:64. The row of a request is its cluster slot,
so a slot's single outstanding request has its own row. For every table and
half, a round-robin arbiter grants, in each cycle, one engine whose request
register holds that half for that table. Its pointer is the engine granted
last and is reset to 3. The granted half is written into its store at the end
of the cycle and leaves the request register. At the end of the cycle in
which the later of the two halves is written, the row's bits in the table's pending mask
and waiting mask are set, and ``eng_req_credit`` to the engine's lane stage
is high in the next cycle.

Issue to the lookup engines
---------------------------

Each table issues one request at a time.

.. table:: Request issue of one table

   ========= =========================================================================================
   State     Action
   ========= =========================================================================================
   IDLE      if the pending mask is not zero, pick the first set row after the issue pointer (reset
             to 63) in increasing order modulo 64, clear its pending bit, read both stores at the row,
             set the pointer to the row, go to HASH
   HASH      compute CRC-32C of the 128-bit key; load the output register with beat 0 (key bits 63:0,
             ``last`` = 0), the hash and the tag (current epoch, row); go to SEND0
   SEND0     ``tbl_req_valid`` high; when ready, load beat 1 (key bits 127:64, ``last`` = 1), go to SEND1
   SEND1     ``tbl_req_valid`` high; when ready, go to IDLE
   ========= =========================================================================================

The hash is CRC-32C (the Castagnoli polynomial 0x1EDC6F41, reflected input
and output, initial value 0xFFFFFFFF, final inversion) over the 16 bytes of
the key, key bits 7:0 first. The CRC of the 16 bytes 0x00 to 0x0F, in that
order, is 0xD9C908EB, and of the ASCII string "123456789" 0xE3069283.

Replies
-------

Each table has one reply register. A reply is taken in a cycle in which
``tbl_rsp_valid`` and ``tbl_rsp_ready`` are both high, and it is in the reply
register in the next cycle (cycle 1 below, counting the handshake as cycle
0). ``tbl_rsp_ready`` is high in a cycle exactly when the pin gate is high, the
logic is out of reset and the reply register is empty in that cycle, so a
table takes at most one reply every two cycles.

In cycle 1 the reply is checked. It is accepted if its tag's epoch equals
the current epoch and the waiting bit of its row for this table is set. An
accepted reply clears that waiting bit, and the wake lane register of this
table to the row's engine holds the slot in cycle 2. A reply that is not
accepted is dropped and leaves the reply register at the end of cycle 1.

Each engine has one data lane. In every cycle, for every engine, a
round-robin arbiter (pointer reset to 3) grants one table whose reply
register holds an accepted reply for that engine, counting a reply in its
cycle 1 that passes the check. The granted reply is in the engine's data lane
register in the next cycle and leaves the reply register at the end of the
cycle of the grant.

Reply wake path
---------------

A reply is at the engine's fetch address register five cycles after it is
taken at the pins. This meets the 5-cycle bound with no cycle to spare, and
every accepted reply meets it, because wake lanes are never shared. The
bound counts from the handshake.

.. table:: Reply timing

   ===== ==================================================== ====================
   Cycle Register                                             Location
   ===== ==================================================== ====================
   0     handshake at the ``tbl_rsp_`` pins                   pins
   1     reply register, check                                table access
   2     wake lane register; data lane register when granted  table access
   3     wake and data lane registers of the lane stage       top
   4     engine wake register; reply data register 1          engine
   5     fetch address register holds the slot if picked      engine
   ===== ==================================================== ====================

The data of the fourth of four replies for one engine in one cycle is
granted in cycle 4. It is in the data lane register in cycle 5, in the lane
stage in cycle 6, in reply data register 1 in cycle 7 and in reply data
register 2 in cycle 8, and it is written at the end of cycle 8. A slot picked
in cycle 4 reaches MA in cycle 10, so its first header access is in cycle 10
at the earliest, after the data is written.

A reply offered in the cycle after its table took one waits for
``tbl_rsp_ready``, because the reply register is full in that cycle. When
the earlier reply is granted its data lane at once, the later one is taken
in the next cycle. It then reaches the fetch address register five cycles
after its own handshake and six after it was first offered. While the
earlier reply waits for its data lane, the later one waits as long.

Epoch
-----

The table access has a 2-bit epoch that is not reset. It increments at the
end of the first cycle after each core reset ends, so every request made
after a reset carries a new epoch. A reply for a request made before a reset
is dropped, because its epoch is stale, unless a multiple of four core
resets passed between the request and the reply. A lookup engine must
therefore return or discard a reply before the fourth core reset that
follows its request.
After power-up the epoch is unknown, which affects no outcome, because every
waiting bit is reset.

Top level
=========

Resets
------

``rst_n`` and ``hresetn`` are synchronized to their own clocks on both
assertion and release. Each goes to a synchronizer of two flip-flops without
a clear in its own domain, so the clock must run while the reset pin is low,
and a reset pulse must span at least two rising edges. The raw reset reaches
nothing but the synchronizers and, in scan mode, the pin gates. Every path
from a synchronizer output is timed, because each pin, clock-gate enable and
reset is driven from registers of its own clock.

The core synchronizer (``u_reset_control.u_core_sync``) drives the pin gates
and the reset pipeline. Each group of handshake pins has its own copy of the
pin gate, a flip-flop loaded from the synchronizer output and placed beside
its pins.

.. table:: Core pin gates

   ==================== ==================================================================
   Flip-flop            Gates
   ==================== ==================================================================
   ``u_gate_hdr_in``    ``hdr_in_tready``
   ``u_gate_hdr_out``   ``hdr_out_tvalid``
   ``u_gate_table``     the table access's ``rst_n_sync`` pin, which gates ``tbl_req_valid``
                        and ``tbl_rsp_ready`` inside the table access
   ==================== ==================================================================

Each gate is ``scan_mode ? rst_n : copy``. In scan mode the pin drives the
gates directly, so the copies, which are scan flip-flops, never put chain
data on a handshake during shift.

The first pipeline flip-flop, ``u_reset_control.core_reset_early``, is loaded
from the synchronizer output and drives the ``rst`` pin of every partition.
Each partition registers it once more. In the top, every unit has its own
second-stage flip-flop loaded from ``core_reset_early``.

.. table:: Second stage of the core reset in the top

   ============================ ==========================================================
   Flip-flop                    Unit
   ============================ ==========================================================
   ``u_reset_dispatcher``       dispatcher
   ``u_reset_assembler``        output assembler
   ``u_reset_registers``        core registers and the core side of the AHB-Lite crossing
   ``u_reset_trace``            trace registers
   ``u_lane_stageN.reset_q``    lane stage of engine N
   ============================ ==========================================================

Every reset flip-flop of the core domain therefore enters and leaves reset
in the same cycle. The table below counts the rising edges of ``clk`` at
which ``rst_n`` is seen low on assertion, or high on release. The same edges
apply in both directions.

.. table:: Core reset latency

   ==== ========================================================================
   Edge State from this edge on
   ==== ========================================================================
   1    first synchronizer flip-flop
   2    synchronizer output
   3    pin gates; ``core_reset_early`` and the partitions' ``rst`` pins
   4    every second stage, so the logic of the top and the partitions
   ==== ========================================================================

The fabric domain has one synchronizer, whose output is its pin gate and
gates ``ahb_hreadyout`` from the second edge. It is pipelined by two more
flip-flops, so the fabric logic enters and leaves reset at the fourth edge.

The logic behind the pins sees the pin values ungated. No transfer is taken
or offered at the core pins from one cycle before the core logic enters
reset, and at the fabric pins from two cycles before. What the logic does in
those cycles is discarded by the reset and cannot be seen at the pins. On
release the core gates rise one cycle before the core logic leaves reset,
and the fabric gate two cycles before. In those cycles the pins stay as in
reset, because the logic is still in reset. A reset of one domain leaves the
other running.

The table below gives the pins during a core reset and in the first cycle
after the core logic leaves it. ``ahb_hreadyout`` is given for a fabric
reset.

.. table:: Pins during reset and after

   ==================== ============================== ============================== =====================================
   Pin                  From the gate's fall to its    From the gate's rise until the First cycle after the logic leaves
                        rise                           logic leaves reset             reset
   ==================== ============================== ============================== =====================================
   ``hdr_in_tready``    low                            low                            low, since the run bits are cleared
   ``hdr_out_tvalid``   low                            low                            low
   ``tbl_req_valid``    low                            low                            low
   ``tbl_rsp_ready``    low                            low                            high
   ``trace_valid``      not gated; low from the end of low                            low
                        the first cycle in reset
   ``ahb_hreadyout``    low                            low                            high
   ==================== ============================== ============================== =====================================

``hdr_in_tready`` rises for beat 0 once ``RUN`` is written and the rule of the
dispatcher holds. ``tbl_rsp_ready`` is high from the first cycle, because the
reply registers are empty. During a core reset, AHB-Lite transfers to core
registers get an ERROR response and transfers to the fabric registers
complete normally. Core registers are reached again once the core-ready flag
is set after the reset. During a fabric reset the core keeps running, and a
program write that has not reached the core domain is dropped whole.

Dispatcher
----------

The dispatcher takes headers of four 256-bit beats from ``hdr_in`` and loads
each into a free slot. It has two load channels, each with a buffer of one
header (eight 128-bit rows). Headers go to channels 0 and 1 alternately,
starting with channel 0.

In a cycle in which the next input beat is beat 0 of a header, ``hdr_in_tready``
is high when the channel for the next header is idle and an engine is
eligible, both as state in that cycle. For beats 1 to 3 it is high. A
channel is idle from the cycle in which row 7 of its last header is on the
load port, and after reset. An engine
is eligible when its run bit is set, it has a free slot, and it is not the
engine of the other channel while that channel is not idle. When beat 0 is taken, the engine is the first
eligible one after the last engine chosen (reset to 3) in increasing order
modulo 4, and the slot is its lowest free slot. The slot becomes allocated,
and ``hdr_in_tuser[7:0]`` of beat 0 is stored as the header's sequence
number.

A beat taken when the next input beat is beat 0, with ``hdr_in_tuser[8]``
low, is discarded. Nothing is allocated, the next input beat is still beat
0, and the frame-error counter counts the beat. Such a beat is taken only
while ``hdr_in_tready`` is high by the rule above, so with no engine running
it waits. Reset makes the next input beat beat 0, so the rest of a header
cut by a core reset is discarded.

A header ends with its fourth beat. ``hdr_in_tlast`` is expected on the
fourth beat only and ``hdr_in_tuser[8]`` on the first only. The frame-error
counter counts each header in which either is not so, once. The counter
takes each event at the end of the cycle after the beat that completes it. Beat ``k``,
taken in cycle n, fills buffer rows ``2k`` and ``2k+1`` at the end of cycle
n.

Each channel sends its rows in order, one per cycle, to its engine's load
port. Row ``k`` is sent in cycle n+1 if in cycle n it is filled, all earlier
rows have been sent and the engine has a credit. An engine has four credits
after reset. Credits available in cycle n are the count plus a credit
returned on ``load_credit`` and held in the top's input register in cycle n.
A send uses one.

Output assembler
----------------

The done queue holds one FIFO for each engine, of 16 entries, one for each
slot, so it cannot overflow. Each ``done_valid`` from an engine pushes its
slot into that engine's FIFO at the end of the cycle in which it is in the
top's input register. ``HDR_COUNT`` and ``ERR_COUNT`` count the header at the
same edge.

The assembler has three readout channels, each with a buffer of one header.
Headers are given to channels 0, 1 and 2 in turn, starting with channel 0.
A channel is requesting from the cycle after it is given a header up to the
cycle before the one in which its row 7 is on the readout port. In that
cycle it has requested all rows. An engine is eligible in cycle n when its
FIFO is not empty and no channel is requesting rows from it. In cycle n, if
the next channel has requested all rows of its last header and an engine is
eligible, the next channel is given the head of the first eligible engine in
increasing order modulo 4 after the engine given last (reset to 3), and that
head is popped. Headers from one engine therefore leave in the order in
which they finished, and the engines take turns. Once given its header, the
channel requests rows 0 to 7 in order, one per cycle, to the engine's readout
port. Row ``k`` is requested
in cycle m+1 (on the port) if in cycle m the channel holds the header, all
earlier rows are requested and buffer row ``k`` is empty. The data is written
into buffer row ``k`` at the end of cycle m+5. A slot is free for the
dispatcher from the cycle after its row 7 is on the readout port.

The output register sends a header as four beats in order. Beat ``j`` holds
rows ``2j`` (bits 127:0) and ``2j+1`` (bits 255:128), ``hdr_out_tlast`` on
beat 3, the header's sequence number on ``hdr_out_tuser[7:0]`` and
``hdr_out_tuser[8]`` high on beat 0. The output
register is loaded at the end of a cycle in which it is empty or its beat is
taken, and the current channel holds both rows of its next beat. The rows are
then empty. After beat 3, the next channel in turn becomes current.

Lane stages
-----------

Every lane between engine ``e`` and the table access passes through the
engine's lane stage in the top (``ppe_lane_stage``, instances
``u_lane_stage0`` to ``u_lane_stage3``). The engine port of the stage is the
engine's own ``req_*``, ``req_credit``, ``wake_*`` and ``data_*``, and the
table port is the table access's ``eng_req_*[e]``, ``eng_req_credit[e]``,
``eng_wake_*[e]`` and ``eng_data_*[e]``. The stage holds the registers
below.

.. table:: Lane stage registers

   ===================== ====== ======= ===================================================================
   Register              Bits   Reset   Meaning
   ===================== ====== ======= ===================================================================
   ``pending``           1      0       a request is held whose beat 0 has not gone to the table access
   ``sending_high``      1      0       beat 0 went in the last cycle, beat 1 goes in this one
   ``table_credit``      1      1       the stage holds the table access's credit
   ``engine_credit``     1      0       drives the engine's ``req_credit``
   ``request_table``     2      none    table of the held request
   ``request_slot``      4      none    slot of the held request
   ``key_low``           64     none    key bits 63:0
   ``key_high``          64     none    key bits 127:64
   wake lane register    4+16   valid 0 ``eng_wake_valid[e]`` and ``eng_wake_slot[e]`` of the last cycle
   data lane register    1+4+64 valid 0 ``eng_data_valid[e]``, ``eng_data_slot[e]`` and ``eng_data_word[e]``
                                        of the last cycle
   ===================== ====== ======= ===================================================================

The wake and data lane registers are loaded in every cycle, so the engine's
``wake_*`` and ``data_*`` in cycle n+1 are the table access's lanes in
cycle n.

On the request side the stage is a buffer of one request with a credit on
each side. In every cycle the following rules hold.

* A beat on the engine port is stored at the end of the cycle. Beat 0
  writes ``key_low``, ``request_table`` and ``request_slot`` and sets
  ``pending``. Beat 1 writes ``key_high``.
* Beat 0 goes to the table access in a cycle in which ``pending`` and
  ``table_credit`` are set and ``sending_high`` is clear, with
  ``req_half`` = 0, ``key_low`` and the held table and slot. At the end of
  that cycle ``pending`` and ``table_credit`` clear and ``sending_high``
  sets.
* Beat 1 goes in the cycle in which ``sending_high`` is set, with
  ``req_half`` = 1 and ``key_high``. At the end of that cycle
  ``sending_high`` clears and ``engine_credit`` sets for one cycle, so the
  engine's ``req_credit`` is high in the next cycle.
* ``table_credit`` sets at the end of every cycle in which
  ``eng_req_credit[e]`` is high.
* In every other cycle ``req_valid`` at the table port is low.

Each side of the stage has one credit. The engine's credit returns when beat
1 leaves the stage, and the stage's credit when the table access has written
both halves. The table below follows one request with no contention at the
table access, from a cycle n in which the engine holds its credit and its
request buffer is not empty.

.. table:: Credit loops of one request

   ===== ====================================================================================
   Cycle Event
   ===== ====================================================================================
   n     engine credit held; the engine clears it at the end of the cycle
   n+1   beat 0 on the engine port
   n+2   beat 1 on the engine port; beat 0 to the table access with ``table_credit``
   n+3   beat 1 to the table access
   n+4   engine's ``req_credit`` high; the later half granted at the table access
   n+5   engine credit held again; ``eng_req_credit[e]`` high
   n+6   ``table_credit`` held again
   n+7   earliest cycle for beat 0 of the engine's next request to go to the table access
   ===== ====================================================================================

The engine's credit loop is 5 cycles, as without the stage, so an engine
sends at most one request every five cycles. The table access's credit loop,
from the cycle in which beat 0 takes the credit to the cycle in which the
stage holds it again, is 4 cycles. The credit is back a cycle before the
next request can use it, so a grant of the later half delayed by one cycle
at the table access does not slow the engine. A request reaches the table access
one cycle later than it would without the stage.

AHB-Lite slave and crossing
---------------------------

The slave decodes ``ahb_haddr[7:0]``. Fabric registers live in the ``hclk``
domain and answer with no wait states. Core registers live in the ``clk``
domain and are reached through a four-phase request and acknowledge
handshake with two-flip-flop synchronizers on both sides. The request carries
the transfer and is held stable until the acknowledge is seen. The core side
acts once on each rising request and returns read data and an error flag.

A read raises the request at the first edge of its data phase, or one edge
later when its address phase was taken in the last cycle of another
core-register transfer. A write loads ``ahb_hwdata`` into the request at the
first edge of its data phase and raises the request three edges later. By
then the first fabric reset pipeline flip-flop holds the synchronized
``hresetn`` of the data edge, and the second that of the address edge, so a
write is raised only if ``hresetn`` was high at both. Otherwise the write
waits without a request until the fabric reset ends it. A master that shares
``hresetn`` may drop its write data at the first edge at which the reset is
low, and its write is then never performed.

After a core reset, the core side acts only after it has seen the request
low, so a request left over from before the reset is not performed. The
core-ready flag is a core register that is cleared by the core reset and set
at the end of the first cycle after it, from the fourth on, in which the
synchronized request is low, and the fabric side synchronizes it. The flag is therefore low for at least five ``clk`` cycles, which is
longer than an ``hclk`` cycle, and the core side takes no request while it is
low. A transfer left waiting by a core reset, a write held before its request
included, therefore sees the flag low, however short the reset. While the flag
is low,
transfers to core registers get an ERROR response, and a transfer waiting for
its acknowledge is ended with ERROR.

Trace
-----

``trace_valid``, ``trace_slot`` and ``trace_pc`` of engine ``e`` in cycle n
are the fetch address register of engine ``e`` in cycle n-2.

Clock gating and scan
=====================

Clock gates are ICG cells behind the wrapper ``ppe_clock_gate``, with the
test enable tied to ``scan_en``. Each pipeline stage's data registers are
gated by the valid bit of the instruction entering the stage, and each slot's
``pc`` and ``word`` registers by their write enable. The core reset is ORed
into the enable of every gate whose registers are reset, and the valid bits and slot state that form the
enables are not behind the gates they drive.

Scan chains are separate for each clock domain. Each partition has one chain.
The cluster has eight chains at its pins. Chains 0 to 3 start in one engine
each and chain 4 in the table access, and each then continues through top
flip-flops of the ``clk`` domain. Chains 5 and 6 hold the rest of those, so
the seven ``clk`` chains are of nearly equal length, and chain 7 holds the
``hclk`` domain. No chain is longer than 3,000 flip-flops and none ends on a
synchronizer's first stage. In the RTL, the
scan outputs are tied low and the chains are stitched after placement.

Reference model
===============

The cycle-exact reference model in ``model/`` follows this specification. It
has the ports of ``ppe_cluster`` except scan, and its ``PICK_POLICY``
parameter selects the pick. It holds one core pin gate for the three copies
and one second reset stage for all units of the top, which are equal outside
scan mode. The testbench compares every engine's issue
trace, and the output stream, with the model in every cycle.
