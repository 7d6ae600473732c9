=====================================
KMC Interface
=====================================

1. Overview
===========

The kernel microcontroller (KMC) has five interfaces on the core clock
``clk`` and one, the register ring, on ``ring_clk``. Every input is sampled
and every output is driven by a register at the rising edge of its clock. A
valid/ready transfer takes place in a cycle in which both are high. This
document gives what can be observed at the ports, cycle by cycle where a
bench needs it. The instruction set is defined in the KMC Specification,
section 4.

2. Ports
========

The ports are listed below by interface.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``rst``
     - in
     - 1
     - ``clk``
     - Synchronous core reset, active high
   * - ``cmd_in_valid``, ``cmd_in_data``
     - in
     - 1, 64
     - ``clk``
     - Command from the stream controller
   * - ``cmd_in_ready``
     - out
     - 1
     - ``clk``
     - Command accepted when high together with ``cmd_in_valid``
   * - ``cmd_out_valid``, ``cmd_out_data``
     - out
     - 1, 32
     - ``clk``
     - Status record to the stream controller
   * - ``cmd_out_ready``
     - in
     - 1
     - ``clk``
     - Status record taken when high together with ``cmd_out_valid``
   * - ``bcast0_slot``, ``bcast0_imm``, ``bcast0_valid``
     - out
     - 240, 32, 1
     - ``clk``
     - Instruction broadcast, copy 0 (left half of the cluster array)
   * - ``bcast1_slot``, ``bcast1_imm``, ``bcast1_valid``
     - out
     - 240, 32, 1
     - ``clk``
     - Instruction broadcast, copy 1 (right half of the cluster array)
   * - ``cond_valid``, ``cond_bits``
     - in
     - 1, 16
     - ``clk``
     - Condition result of the 16 clusters
   * - ``stream_ready``
     - in
     - 8
     - ``clk``
     - Input stream buffer i can be read
   * - ``stream_space``
     - in
     - 8
     - ``clk``
     - Output stream buffer i can be written
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst``
     - in
     - 1
     - ``ring_clk``
     - Synchronous ring reset, active high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - Ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - Ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - both
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

Both broadcast copies carry the same value in every cycle.

3. Command port
===============

3.1 Transfers
-------------

A command is accepted in a cycle in which ``cmd_in_valid`` and
``cmd_in_ready`` are both high. ``cmd_in_ready`` is a register output.
Accepted commands enter a two-entry input buffer and execute in order, one
at a time. A command with an unassigned code is discarded at the port and
takes no buffer entry. ``cmd_in_ready`` is low while the buffer is full,
from the first edge at which ``rst`` is sampled high, and in the first two
cycles after ``rst`` falls. Because ``rst`` is synchronous and the ready is
a register, a command transferred at the edge at which ``rst`` is first
sampled is lost, so the stream controller sends none in that cycle. The
first command after a reset can be transferred at the third edge after the
last edge at which ``rst`` is sampled high (edge m+3, section 9).

3.2 Command encoding
--------------------

Bits 63:60 of ``cmd_in_data`` give the command. The commands are listed
below. Bits not named are ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Fields
     - Action
   * - 0x1
     - LAUNCH
     - 10:0 start address
     - Starts a kernel at the start address. Waits while a kernel runs
       and while a staged microcode half is not yet written.
   * - 0x2
     - REG_WRITE
     - 38:32 register, 31:0 value
     - Writes a scalar register through write port W1.
   * - 0x3
     - REG_READ
     - 38:32 register
     - Reads a scalar register through read port C and returns two status
       records. Waits until two records of the status queue are free.
   * - 0x4
     - UCODE_ADDRESS
     - 10:0 word, 11 half
     - Sets the microcode write pointer. Half 0 is word bits 127:0, half 1
       is bits 255:128. Restarts the data count at 0.
   * - 0x5
     - UCODE_DATA
     - 31:0 data
     - Data command number k (0 to 3) since the pointer was set or last
       advanced fills bits 32k+31:32k of the staged half. The fourth
       writes the half into its macro and advances the pointer.
   * - other
     -
     -
     - Accepted and discarded. Sets the command error flag (section 7.3).

The write pointer advances from half 0 to half 1 of the same word, and from
half 1 to half 0 of the next word, wrapping from 2047 to 0. A UCODE_DATA
command waits while the previous half is still waiting to be written. A core
reset sets the write pointer to word 0, half 0, and the data count to 0.

The register file has 80 entries (KMC Specification, section 6). A
register index of 80 or more reads as 0, and a write to it is lost.

3.3 Status records
------------------

A four-entry queue holds the status records, and ``cmd_out_valid`` is high
while it is not empty. The records are listed below.

.. list-table::
   :header-rows: 1

   * - Bits 31:28
     - Record
     - Fields
   * - 0x1
     - HALT
     - 27 condition overflow since launch, 10:0 address of the HALT word
   * - 0x2
     - READ header
     - 6:0 register
   * -
     - READ data
     - 31:0 register value, the record right after its header

The HALT record of a word issued in cycle t is queued at edge t+2, the edge
that loads the HALT into the broadcast registers. A HALT word is held at
issue while the queue is full. The two records of a read are queued in
consecutive cycles, or with a gap of one cycle when a HALT record is queued
between them. Records leave in the order in which they were queued. A READ
header taken at the edge at which ``rst`` is first sampled is not followed
by its data record. ``cmd_out_data`` is defined only while ``cmd_out_valid``
is high.

4. Instruction broadcast
========================

4.1 Timing
----------

In each cycle both copies present one instruction: six 40-bit slots, the
32-bit immediate and ``bcastN_valid``. A cycle with valid low is an invalid
cycle, in which the clusters do nothing. In an invalid cycle the slot and
immediate bits keep the value of the last valid word. In a core reset
(section 9) both valids are low from edge k, the slot and immediate bits
may change in cycles k and k+1, and they are zero from edge k+2 until the
first valid word after the reset. No stream access or compare is broadcast
after edge k. Every issued word appears in exactly one valid cycle.

A masked slot is broadcast as 40 zero bits. The immediate of a word is the
value of its register ``a`` before the word's own scalar write.

4.2 Throughput
--------------

Without holds, one word is broadcast in every cycle, including across loop
back-edges and the start of a loop body. A taken branch or jump costs no
cycle, since its two delay slots always issue.

5. Stream buffer status
=======================

Each slot can name one stream access: bit 35 enables it, bit 34 gives the
direction (0 reads an input buffer, 1 writes an output buffer) and bits
33:31 name the buffer. A word is held at issue until ``stream_ready[i]`` is
high for every buffer i that one of its unmasked slots reads, and
``stream_space[i]`` is high for every buffer that one writes. A word makes
at most one access to each buffer in each direction, however many of its
slots name it.

The status is registered beside the pins. An access issued in cycle t is
broadcast in cycle t+2, and a buffer that updates its status in the cycle
after it sees the access shows the effect at the KMC's pins in cycle t+3,
which is used at issue in cycle t+4. The round trip is therefore four
cycles, and the status bits have the following meaning:

- ``stream_ready[i]`` is high while buffer i holds at least four unread
  words of its stream, and also while its stream has ended and at least one
  word is unread.
- ``stream_space[i]`` is high while buffer i has room for at least four
  words.

A kernel never reads past the end of its stream. Between the last read of
one stream and the first read of the next stream in the same buffer there
is at least one round trip (four cycles).

6. Cluster conditions
=====================

A compare in the clusters returns one result: ``cond_bits`` (one bit for
each cluster) with ``cond_valid`` high for one cycle. Results are kept in
order in a four-entry queue, and each conditional branch (BANY or BALL)
takes the oldest result when it issues. A branch is held at issue until a
result is available. A result may arrive before or after its branch.

A result is registered beside the pins and enters the queue in the next
cycle. If a branch is waiting on an empty queue, it takes the result from
that register, so the target word reaches the broadcast pins six cycles
after the result was at the condition pins. A result that finds the queue
full, with no branch taking an entry in that cycle, is discarded and sets
the condition overflow flag, which the HALT record and the status word
report. A kernel must have at most four results waiting. The first word of a
kernel must not be BANY or BALL. LAUNCH empties the queue and clears the
flag. Results that arrive while no kernel runs are queued like any other,
except that a result at the pins while a LAUNCH executes may be kept or
discarded. The stream controller therefore sends no result between the last
branch of one kernel and the first broadcast of the next.

A result at the pins at edges k to m+2 of a core reset (section 9) does not
survive it. One at edge k or k+1 may still be taken by a branch of the
stopped kernel, and one at edges k+2 to m+2 is dropped, although ``rst``
has already fallen at the last two of those edges.

7. Register ring
================

7.1 Packets
-----------

The ring carries packets of six bytes, one byte in each ``ring_clk`` cycle
with ``ring_in_valid`` high. The bytes of a packet are consecutive, and
packets may have gaps between them. The packet format is listed below.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7
     - 0 request, 1 response
   * - 0
     - 6
     - 1 write, 0 read
   * - 0
     - 5:3
     - Hop count
   * - 0
     - 0
     - In a response: the write was refused
   * - 1
     - 7:0
     - Register address
   * - 2 to 5
     - 7:0
     - Data, least significant byte first

7.2 Forwarding
--------------

Every byte leaves on ``ring_out`` one ``ring_clk`` cycle after it arrives.
A request whose hop count is not zero leaves with the count less one. A
response leaves unchanged. A request with a hop count of zero is for this
node, which turns it into a response in place. In byte 0 of the response,
bit 7 is set, the hop count is 0, bits 6 and 2:1 are unchanged and bit 0 is
set only for a refused write. The address is unchanged, and the data is the
value read, or for a write the data written.

7.3 Register map
----------------

The ring addresses are listed below.

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Content
   * - 0x00 to 0x7F
     - write
     - Scalar register of that index, through write port W1. Reads return 0.
   * - 0x80
     - read
     - Status word
   * - 0x81
     - read
     - Cycles run since launch
   * - 0x82
     - read
     - Words broadcast with valid since launch
   * - 0x83
     - read
     - Cycles a word was held at issue since launch
   * - 0x84
     - read
     - Taken branches and jumps since launch
   * - other
     - read
     - 0

The counters are cleared at the edge at which the running flag (bit 16 of
the status word) rises, and 0x81 counts the cycles in which the running
flag is high.

The fields of the status word are listed below. The other bits read 0.
Writes to read-only addresses are answered and ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Content
   * - 10:0
     - Last HALT
     - Address of the last HALT word
   * - 16
     - Running flag
     - A kernel runs
   * - 17
     - Condition overflow flag
     - A condition result was discarded (section 6)
   * - 18
     - Command error flag
     - An unassigned code preceded the last accepted LAUNCH
   * - 19
     - Launch wait flag
     - The last accepted LAUNCH found a kernel running
   * - 31
     - Core reset
     - The ring leaf of the reset tree is high (section 9)

The command error flag tells whether a command with an unassigned code was
accepted between the previous accepted LAUNCH (or the last core reset) and
the last accepted LAUNCH. It is loaded at the edge that accepts a LAUNCH
and stays steady until the next one, so it belongs to the last LAUNCH
accepted at the port, which may still wait behind a running kernel while
bits 16 and 17 still describe that kernel. An unassigned code accepted
after the last LAUNCH counts towards the next one. The flag was added in
release 1.1, and release 1.0 reads bit 18 as 0.

The launch wait flag tells whether the last accepted LAUNCH found a kernel
running and waited behind it. At each edge that accepts a LAUNCH
(``cmd_in_valid`` and ``cmd_in_ready`` high, code 0x1) it is loaded with the
running flag (bit 16) as it stood before that edge. It holds between
accepted LAUNCHes and is cleared by a core reset. Releases up to 1.3 read
bit 19 as 0.

The running flag falls at the edge at which the HALT record of its kernel
is queued. It rises at the second edge after the edge that accepts a
LAUNCH finding the core idle, the input buffer empty and no microcode half
waiting to be written. A LAUNCH that waits at the head of the buffer
behind a kernel raises it at the second edge after it fell. The rule gives
the values below where a LAUNCH meets a change of the running flag or a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - LAUNCH
     - Bit 19
   * - Accepted at edge t+1 or t+2, behind a LAUNCH accepted at edge t
       that found the core idle and the buffer empty
     - 0, although it waits behind that kernel. The running flag rises
       at edge t+2.
   * - Accepted at the edge at which the running flag falls
     - 1, although the HALT record of the kernel is queued at that edge
   * - Offered while ``cmd_in_ready`` is low
     - Loaded at the edge that accepts it. Behind a full buffer whose head
       is a LAUNCH waiting for a kernel, it is accepted at the edge at
       which that LAUNCH raises the running flag, so it reads 0.
   * - Accepted at edge k of a core reset
     - The LAUNCH is lost, but the flag takes the running flag for cycles
       k and k+1 and is cleared from edge k+2 (section 9).
   * - First one accepted after a core reset
     - 0

Bits 18 and 19 reach the shadow at least two core cycles and two ring
cycles after the edge that accepts the LAUNCH, and at most one refresh
bound (section 7.4) after it. The testbench measured 23.6 to 193.6 core
cycles (27.7 to 227.6 ns) for bit 18 at 850 MHz and a 100 MHz ring clock. A
read of 0x80 made a refresh bound after that edge is therefore certain to
show both flags. A kernel whose LAUNCH is followed by the next accepted
LAUNCH within the refresh bound may have its flags overwritten before any
read sees them.

7.4 Crossing to the core
------------------------

A ring write crosses to the core as held data with a four-phase request and
acknowledge, and is written into its register 4 to 6 core cycles after the
request rises. The handshake takes about ten ring cycles. A request for
this node whose write arrives while the previous write is still crossing,
or while the node sees the core in reset (bit 31 of the status word), is
refused, and its response has bit 0 of byte 0 set. The decision is made at
byte 0. A write that is not refused is written into its register exactly
once, after the core reset when one comes between, unless a ring reset cuts
it before the core takes it (section 9). Writes to one node whose first
bytes are at least 12 ring cycles apart are never refused, except that a
write whose byte 0 arrives from edge k of a core reset to 8 ring cycles
after its edge m+2 can be refused. A write to an address of 0x80 or above
does not cross to the core, and it never counts as the previous write in
these rules.

Ring reads never wait on the core. The core copies the status word and the
four counters in turn into shadow registers on the ring side, and a read
returns the shadow as it stands in the ring cycle in which the read's
address byte (byte 1) arrives. A shadow is refreshed at least once every
1.5 us.

8. Conflicts
============

The outcome wherever two requests meet on one register or resource is
listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - W0 (scalar ALU) and W1 (command or ring) write one register in one
       cycle
     - W1 is taken first and W0 second, so the ALU result remains.
   * - A command write and a ring write reach W1 in one cycle
     - The command write goes first and the ring write in the next cycle,
       so the ring's value remains.
   * - A microcode write to the bank that fetch reads in that cycle
     - The write waits, fetch has priority. It is written in the first
       cycle in which fetch does not read that bank.
   * - A microcode write to a word of the running kernel
     - Whether the kernel executes the old or the new word is not
       specified. Hosts load code outside the running kernel.
   * - LAUNCH while a kernel runs
     - The command waits until the kernel has halted, and later commands
       wait behind it.
   * - A condition result with no branch waiting
     - It is queued (section 6).
   * - A HALT with the status queue full
     - The HALT word is held at issue until a record leaves.
   * - Two LAUNCHes accepted within one refresh bound
     - Bits 18 and 19 of the second may overwrite those of the first
       before a copy of the status word carries them (section 7.3).

9. Resets
=========

Each reset acts on its own clock domain only, and the other domain keeps
running.

In a core reset, ``rst`` is sampled high at the ``clk`` edges k to m, and
low at edge k-1 and at edge m+1. One edge of ``rst`` (m = k) gives a
complete reset. The core registers ``rst`` twice before the units take it
(KMC Specification, section 8.2), so the ports change at the edges listed
below.

.. list-table::
   :header-rows: 1

   * - Edge
     - At the ports
   * - k
     - ``cmd_in_ready``, ``cmd_out_valid``, ``bcast0_valid`` and
       ``bcast1_valid`` go low. The command buffer and the status queue are
       emptied and stay empty through edge m+2, so a command transferred at
       this edge is lost and no record is queued. A staged microcode half
       that is not written by this edge is lost.
   * - k+1
     - The units still run the stopped kernel with the valids low. The
       broadcast bits may change, and a HALT word that it issues is not
       reported.
   * - k+2 to m+2
     - Every unit holds its reset values: broadcast bits zero, scalar
       registers zero, counters, last HALT address (status bits 10:0),
       flags (the command error and launch wait flags too) and condition
       queue cleared. A condition result at the pins is dropped.
   * - m+2
     - ``cmd_in_ready`` rises.
   * - m+3
     - A command can be transferred, and it executes on units out of
       reset. Condition results are taken again.

A command transferred at edge k-1 or earlier may complete its action in
cycles k and k+1 (for example the write of a microcode half that was
accepted before edge k) or be cut by the reset at edge k+2. The microcode
store keeps its contents. From power-up, ``cmd_in_ready``,
``cmd_out_valid`` and both ``bcastN_valid`` are defined from edge k, and
the broadcast bits from edge k+2. After power-up and after scan shift,
``ring_rst`` must be sampled high at a ``ring_clk`` edge before the last
``clk`` edge at which ``rst`` is sampled high, and ``ring_out_valid`` is
defined from that edge. The ring node holds a ring write's request and data
in ``ring_clk`` registers that only ``ring_rst`` clears, and the core takes
a request that it finds when its reset ends, so a request left by power-up
or by a scan pattern would otherwise be written into a register. Reads of
0x80 to 0x84 return defined values from one refresh bound after both
resets.

The ring node keeps forwarding packets during a core reset. Ring writes for
this node are refused while bit 31 of the status word is set. A write taken
before bit 31 rises whose request reaches the core during the reset waits,
and is written once at edge m+5 or later. It keeps the node busy until at
most 8 ring cycles after edge m+2 (section 7.4). Ring reads return the last
shadow values. Bit 31 of the status word
is set while the ring leaf of the reset tree is high (sampled high at edges
k+2 to m+2), and it reaches ring reads through a two-stage ``ring_clk``
synchronizer. The data held for a copy is not reset. From edge m+3, no new
copy starts until the synchronized acknowledge is low and 48 core cycles
(more than four ring cycles) have passed, so a shadow never takes bits of
two copies. Until that first copy of the status word, about 0.1 us after
bit 31 falls, bits 30:0 of 0x80 can still read their values from before
the reset. A LAUNCH or an unassigned code transferred at edge k, which is
lost, still moves the command error flag in cycles k and k+1.

While ``ring_rst`` is high, the ring node drops all bytes, ``ring_out_valid``
is low, and the shadows are cleared. After it, each shadow reads 0 until
its next copy, within the refresh bound. A ring write that the core has not
yet taken may be lost. A ring reset can lose a ring write, but no reset
creates or repeats one. The ring accepts bytes from the first cycle in
which ``ring_rst`` is low.
