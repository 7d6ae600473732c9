=====================================
KMC Specification
=====================================

1. Design
=========

The kernel microcontroller (KMC) sequences the SIMD kernels of one stream
core. It holds kernel microcode in a 2,048-word by 256-bit store, fetches
one word per cycle, runs zero-overhead loops including modulo-scheduled
loops, waits on the stream buffers and on cluster conditions, and
broadcasts one instruction per cycle to 16 clusters of six ALUs. The stream
core follows the architecture of *Research and Evaluating of a
Multiple-dimension Scalable Stream Architecture* (section 2.2, the stream
core and its microcontroller), with a 40-bit instruction slot for each ALU
(section 3, table 1). The die holds eight instances.

The KMC is one flat level, ``kmc``, on ASAP7 at 850 MHz (period 1.176 ns).
The ports and everything visible at them are given in the KMC Interface.
Release 1.1 adds a command error flag (bit 18 of the status word) as an
ECO on the routed database of release 1.0, described in the KMC Command
Error ECO. This specification describes release 1.0 where the two differ.

2. Units
========

Each unit is one module in its own file. The units are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``kmc``
     - Top level, unit wiring, reset tree, stream status registers beside
       the pins
   * - ``kmc_command``
     - Command buffer and decode, microcode write staging, status queue,
       W1 arbitration
   * - ``kmc_ucode_store``
     - Eight banks of two SRAM wrappers, bank clock gates, write
       arbitration, AND-OR read return
   * - ``kmc_sram``
     - Wrapper around one ``fakeram_256x128``
   * - ``kmc_fetch``
     - Fetch address, next-address select, fetch-side loop stack, fetch
       credit, word tags
   * - ``kmc_issue``
     - Four-entry queue, predecode, decode, stage masking, stream ready
       check, issue register, branch decision, loop push
   * - ``kmc_broadcast``
     - One broadcast copy of 273 bits, instanced twice
   * - ``kmc_scalar``
     - Scalar register file (``SCALAR_REGS`` entries, three read and two
       write ports) and scalar ALU
   * - ``kmc_conditions``
     - Condition register, four-entry result queue, any/all reduction
   * - ``kmc_counters``
     - Counters and status word read over the ring
   * - ``kmc_ring``
     - Ring node on ``ring_clk``, shadow registers, crossings to the core
   * - ``kmc_sync``
     - Two-stage synchronizer
   * - ``kmc_clock_gate``
     - Integrated clock gate, test enable tied to ``scan_en``

2.1 Size
--------

The depth of the scalar register file moves the cell count most, at about
270 synthesized cells for each entry. Run clean_3 placed 51,996 cells (taps
and fill aside) with 96 entries. Scan flops and tree and repair buffers
give it about 1.18 placed cells for each synthesized cell, so one entry
costs about 319 placed cells. The placed count at a depth of N entries is
then 51,996 - 319 x (96 - N), which gives 46,892 cells at N = 80 and 47,211
at N = 81. ``SCALAR_REGS`` is 80, the depth nearest the planned 47,000
cells. The flow's synthesis at 80 entries gives 39,699 cells, of which
24,144 are in ``kmc_scalar``, and run clean_9 placed 46,623 cells after
the tree and repairs.

3. Pipeline
===========

3.1 Stages
----------

The pipeline has five stages, all on ``clk``. The stages are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Register at its end
   * - F
     - Next fetch address: address + 1, loop start, branch or jump
       target, launch address
     - ``fetch_address`` with its tag
   * - M
     - Address, write enable and chip enable at the bank, bank clock gate
       enabled
     - SRAM internal latch
   * - R
     - SRAM read data through the AND-OR return into the queue,
       predecode
     - Queue entry (256 bits, address, tag)
   * - D
     - Queue head: decode, stage masking, stream ready check, scalar read
       and ALU, branch decision
     - Issue register (273 bits), scalar write, loop push
   * - B
     - Issue register to both copies
     - ``bcast0_*``, ``bcast1_*``

3.2 Fetch credit
----------------

Fetch runs ahead of issue by at most four words, which the four-entry queue
holds. A word takes a credit when it is fetched and returns it when it
leaves the queue. The credit count is a register, so the issue hold never
reaches the SRAM pins or the fetch address. A word holds its credit for
four cycles (F, M, R and D), so four credits sustain one word per cycle.

3.3 Branches, jumps and HALT
----------------------------

The opcode of each word is predecoded as the word enters the queue. F
fetches exactly two more words after a branch, jump or HALT, and then
stops. A branch or jump is decided when it issues, and F then continues
at the target (taken) or with the next word in fetch order (not taken).
The two words after a branch or jump, its delay slots, always issue. The
delay slots are the next two words in fetch order, which includes a loop
back-edge.

The two words fetched after a HALT issue as invalid cycles, with their
control fields ignored. The only other word that issues as an invalid cycle
is the first body word of a loop with a count of zero (section 5.1). These
words are never held at issue, and the counter at ring address 0x83 does not
count them. No fetched word is ever discarded, so the loop state kept at
fetch is exact.

LOOP, MLOOP, BANY, BALL, JUMP and HALT words must not stand in a delay
slot. Code that breaks this rule is not supported.

3.4 Branch loop
---------------

A condition result reaches the broadcast pins as a target word in six
cycles, against the limit of seven. The condition is registered beside its
pins (cycle 1). The any/all result of the registered condition and the loop
state choose the next fetch address (cycle 2), the bank is read (3), the
word enters the queue (4), it is issued (5), and the broadcast registers
drive the pins (6). The credit does not delay the target, because F stopped
two words behind the branch.

3.5 Issue hold
--------------

The word at D is held while any of the following is true:

- a buffer that one of its unmasked slots names cannot move (KMC
  Interface, section 5);
- it is a BANY or BALL and no condition result is available;
- it is a HALT and the status queue is full.

While a word is held, the issue register keeps its data behind its clock
gates and its valid bit is cleared, so the clusters see an invalid cycle.
Every side effect at D (scalar write, loop push, condition use, redirect,
HALT record) is qualified by issue. The scalar write and the loop push are
registered and take effect in the next cycle. The hold reaches the issue
register's clock gates, its valid flop, the queue pop and the issue-side
loop state.

4. Instruction word
===================

4.1 Slots
---------

A microcode word holds six 40-bit ALU slots (bits 239:0, slot k in bits
40k+39:40k) and 16 bits of sequencing control (bits 255:240). The KMC
reads three fields of each slot and passes the rest unchanged. The slot
fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:36
     - Modulo stage of the slot, 0 to 15
   * - 35
     - Stream access enable
   * - 34
     - Direction: 0 reads an input buffer, 1 writes an output buffer
   * - 33:31
     - Buffer number
   * - 30:0
     - Cluster operation, not read by the KMC

4.2 Control field
-----------------

The control field holds a 4-bit opcode (bits 255:252), a 7-bit register
field ``a`` (bits 251:245) and a 5-bit field ``b`` (bits 244:240). The
opcodes are listed below. ``r[n]`` is scalar register n, and ``b`` as a
register names registers 0 to 31.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 0x0
     - NEXT
     - None
   * - 0x1
     - LOOP
     - Loop on ``r[a]``, body starts at this address + ``b``
   * - 0x2
     - MLOOP
     - Modulo loop on ``r[a]``, body starts at this address + ``b``
   * - 0x3
     - BANY
     - Branch to {``a[5:0]``, ``b``} if any condition bit is set
   * - 0x4
     - BALL
     - Branch to {``a[5:0]``, ``b``} if all 16 condition bits are set
   * - 0x5
     - JUMP
     - Jump to {``a[5:0]``, ``b``}
   * - 0x6
     - HALT
     - End of kernel
   * - 0x7
     - ADD
     - ``r[a] = r[a] + r[b]``
   * - 0x8
     - SUB
     - ``r[a] = r[a] - r[b]``
   * - 0x9
     - AND
     - ``r[a] = r[a] & r[b]``
   * - 0xA
     - OR
     - ``r[a] = r[a] | r[b]``
   * - 0xB
     - XOR
     - ``r[a] = r[a] ^ r[b]``
   * - 0xC
     - SHL
     - ``r[a] = r[a] << b``
   * - 0xD
     - SHR
     - ``r[a] = r[a] >> b``, logical
   * - 0xE
     - ADDI
     - ``r[a] = r[a] + b``, ``b`` sign-extended
   * - 0xF
     - NEXT
     - None

Every word, whatever its opcode, broadcasts ``r[a]`` as its immediate, read
before its own scalar write. Arithmetic is modulo 2^32. An index at or
above ``SCALAR_REGS`` reads 0 and is not written.

4.3 Loop register
-----------------

A LOOP or MLOOP takes its parameters from ``r[a]``. The fields are listed
below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - End address, the last word of the body
   * - 15:12
     - Stage count S less one (MLOOP only)
   * - 31:16
     - Iteration count N

5. Loops
========

5.1 Passes
----------

The body runs from the LOOP word's address + ``b`` to the end address. The
distance ``b`` is at least 4, so the loop push is seen before the first body
word is fetched. A body may be a single word. A LOOP makes N passes. An
MLOOP makes N + S - 1 passes, because the prologue and epilogue share the
stored body. With N = 0 the body is skipped. Its first word is fetched and
issues as an invalid cycle with its control field ignored, and fetch
continues at the end address + 1, or, when the end word is also its parent's
end word, with the parent's back-edge or exit. Every inner body must lie
inside its parent's body.

5.2 Fetch side
--------------

The fetch side holds a stack of four levels, each with start, end, passes
remaining, iterations remaining and a flag that it ends on its parent's end
word. A level is pushed in the cycle after its LOOP or MLOOP word issues.
The loop decision is made for the word at the bank (stage M), from the
registered fetch address, so a branch target reaches only the last
multiplexer before ``fetch_address``. In the cycle in which the innermost
level's end word is at the bank, F takes the back-edge to the start
address, or, on the last pass, pops the level and continues at end + 1. A
back-edge therefore costs no cycle.

When an exiting level ends on its parent's end word, the parent's back-edge
or exit is decided for the same word. At most two levels may end on one
word. A fifth level is not pushed, and its body is then fetched once as
straight code.

A taken branch or jump leaves both stacks unchanged. A kernel leaves a loop
only through its end word, and branches within a body stay inside that
body. A LAUNCH empties both stacks, so the levels left by a HALT inside a
body do not reach the next kernel.

5.3 Tags
--------

Each fetched word carries a tag from the fetch side to issue. The tag bits
are listed below.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - entry
     - First word of the first pass of a level
   * - 1
     - modulo
     - The level entered is an MLOOP
   * - 2
     - inner exit
     - An inner level exits on this word, before bits 3 to 5 apply
   * - 3
     - back
     - A back-edge is taken after this word
   * - 4
     - shift
     - The stage-valid bit shifted in at that back-edge
   * - 5
     - exit
     - The level exits after this word
   * - 6
     - dead
     - One of the two words fetched after a HALT, issued as an invalid
       cycle

The shift bit is 1 when the pass that starts after the back-edge begins a
new iteration (pass number below N, counting from 0), and 0 in the
epilogue.

5.4 Issue side and stage masking
--------------------------------

The issue side holds a stack of 16-bit stage-valid masks. Outside every
loop the mask is all ones. A word tagged entry first pushes a new mask:
``0x0001`` for an MLOOP, or a copy of the current mask for a LOOP. The word
is then masked, and slot k is broadcast as 40 zero bits when bit
``stage(k)`` of the top mask is 0. After the word issues, inner exit pops a
mask, back shifts the top mask of an MLOOP left by one with the shift bit
entering bit 0, and exit pops a mask.

Masking switches to the new level only at its first body word, so the words
between a LOOP word and its body are masked with the enclosing level's
mask.

6. Scalar register file
=======================

The register file has ``SCALAR_REGS`` = 80 entries of 32 bits. The ports are
listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - A
     - ``r[a]`` of the word at D: ALU operand, immediate, loop parameters
   * - B
     - ``r[b]`` of the word at D: ALU operand
   * - C
     - REG_READ from the command port
   * - W0
     - ALU result, registered at D and written in the next cycle
   * - W1
     - Command and ring writes

The W0 result is bypassed to ports A and B in the cycle in which it is
written, so the next word sees it. A W1 write is seen by words that reach D
from the cycle after it. When W0 and W1 name one register in one cycle, W0
is written last. A register number of 80 to 127 reads 0 and is not written.

Each register has its own clock gate, enabled by a write to it or by the
reset leaf of its group. The registers form eight groups of ten (registers
10g to 10g+9 in group g), and each group has its own leaf (section 8.2).
While its leaf is high, a group's gates are open, its copy of the W1 bus is
forced to zero and a W0 result to the group is masked, so every register of
the group is written with zero at each reset edge, even when a W0 result is
pending at that edge.

7. Memories
===========

The store is sixteen ``fakeram_256x128`` macros (16.72 x 84.00 um, pins on
the left edge on M4, typical view only). Bank k holds addresses 256k to
256k+255 (address bits 10:8 select the bank), and its two macros hold word
bits 127:0 and 255:128. A kernel fetches from one bank at a time, and the
command port can load another bank meanwhile. A microcode write to the
bank that fetch reads in that cycle waits, and fetch has priority. A
write is staged as 128 bits from four data commands and written into one
macro.

Each bank has one clock gate, enabled for a read or a write of that bank,
and the gate drives a small tree to the two clock pins. The macro model
returns unknown data after a cycle without chip enable, so read data is
used only in the cycle after an enabled read. The read data of each bank is
ANDed with its registered select and the eight banks are ORed.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 35 ps and hold
uncertainty 8 ps in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Sinks
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - All core flops, 16 SRAM clock pins through 8 bank gates
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - Ring node and shadow registers

8.2 Resets
----------

Resets are synchronous and active high: ``rst`` for ``clk`` and
``ring_rst`` for ``ring_clk``. ``rst`` is registered once beside its pin
in ``reset_first``, and ``reset_first`` drives 18 leaf registers of equal
depth. Every unit takes its reset from its own leaf, so all units enter and
leave reset on the same edge, and each leaf has a full cycle to the clock
gate enables and reset gates of its unit. The registers of the tree, all in
``kmc``, are listed below.

.. list-table::
   :header-rows: 1

   * - Register
     - Input
     - Resets
   * - ``reset_first``
     - ``rst``
     - Every leaf, and with ``rst`` the registers of the next table
   * - ``reset_command``
     - ``reset_first``
     - ``kmc_command``
   * - ``reset_fetch``
     - ``reset_first``
     - ``kmc_fetch``
   * - ``reset_store``
     - ``reset_first``
     - ``kmc_ucode_store``
   * - ``reset_issue``
     - ``reset_first``
     - ``kmc_issue``
   * - ``reset_conditions``
     - ``reset_first``
     - ``kmc_conditions``
   * - ``reset_broadcast0``, ``reset_broadcast1``
     - ``reset_first``
     - Broadcast copies ``u_broadcast0`` and ``u_broadcast1``
   * - ``reset_counters``
     - ``reset_first``
     - ``kmc_counters``
   * - ``reset_ring``
     - ``reset_first``
     - Core side of ``kmc_ring``, and bit 31 of the status word through
       ``kmc_sync``
   * - ``reset_status``
     - ``reset_first``
     - Stream status registers beside the notch pins
   * - ``reset_scalar[0]`` to ``reset_scalar[7]``
     - ``reset_first``
     - Scalar register group g (section 6), and ``reset_scalar[0]`` also
       the W0 result valid

Each of the 19 registers carries the ``keep`` attribute in its own process,
because synthesis merges registers of equal input, and the synthesized
netlist must hold 19 distinct reset flops.

With ``rst`` sampled high at edges k to m, ``reset_first`` is high at edges
k+1 to m+1 and every leaf at edges k+2 to m+2. The units take their reset
values at edge k+2 and hold them through edge m+2, so one edge of ``rst``
gives a complete reset. In cycles k and k+1 the units still run, and the
registers that the ports see first are therefore also cleared from the pin
and from ``reset_first``. They are listed below.

.. list-table::
   :header-rows: 1

   * - Register
     - Cleared by
     - Effect
   * - ``cmd_in_ready``
     - ``rst``, ``reset_first``
     - Low from edge k, high again from edge m+2
   * - Command buffer valid bits, status queue count, read-header flag and
       full flag
     - ``rst``, ``reset_first``, ``reset_command``
     - No command is taken and no record is queued from edge k
   * - ``ucode_write_request``
     - ``rst``, ``reset_first``
     - A staged half whose request would rise at edge k or later is not
       written
   * - ``bcast0_valid``, ``bcast1_valid``
     - ``rst``, ``reset_first``, the copy's leaf
     - Words issued in cycles k and k+1 are not broadcast as valid

A ring write crosses to the core as held data with a four-phase request and
acknowledge. The core takes a synchronized request while ``reset_ring`` is
low and no ring write is pending, and the acknowledge (``write_done``) rises
only at the edge at which the register is written out of reset. A request
that rises during a core reset, or whose write the reset cuts, is therefore
taken again after it and written once. At byte 0 the ring side refuses a
write while the previous one is crossing or while the synchronized
``reset_ring`` (bit 31 of the status word) is high.

A write taken just before that flag rises waits through the reset. The
core takes it at edge m+3 and writes it at edge m+5, one edge later when a
command write goes first. The acknowledge then rises within two ring
cycles, the request falls at the next ring edge, and the acknowledge falls
two ring cycles after the request has passed the synchronizer and
``write_done`` (three core cycles). With the ring edge that samples the
next byte 0, the node is free at most 6.8 ring cycles after edge m+2 at
850 MHz, and the KMC Interface, section 7.4, allows refusal until 8 ring
cycles after it. A ring reset can drop a write that the core has not yet
taken, but no reset creates or repeats one.

Core state that the ring reads is copied to
ring-side shadow registers by the same scheme. The data held for a copy is
not reset, and after ``reset_ring`` falls no new copy starts until the
synchronized acknowledge is low and 48 core cycles (more than four ring
cycles) have passed. Every single-bit crossing goes through ``kmc_sync``,
and ``reset_ring`` is the only reset that crosses. What each reset does at
the ports is given in the KMC Interface, section 9.

8.3 Clock gating
----------------

Clock gating uses ``kmc_clock_gate``, an ASAP7 integrated clock gate whose
test enable is ``scan_en``. The gates are the eight bank gates, one for each
scalar register, the issue and broadcast groups, the queue head and
entries, the issue-side mask stack and the write staging. Every gate sits
directly on the tree, one level deep. Before the tree is built, each gate
of two or more registers is placed at their centroid, so that its subtree
is as short as a free leaf group's. The bank gates stay beside their
banks.

8.4 Modes and scan
------------------

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
both clocks at 10 ns). Scan is full. Chains 0 to 7 hold the ``clk`` flops
and chain 8 the ``ring_clk`` flops, stitched by placement. No chain ends on
a synchronizer's first stage. In release 1.1 the command error ECO stitches
its two registers into the chain of the command port's ready register
(chain 0), which holds two more flops.

The reset tree is in the chains, so after shift its registers hold pattern
data and the units can leave reset on different edges. ``rst`` must
therefore be held high for at least three ``clk`` edges after ``scan_en``
falls, and the ``clk`` outputs are defined from the third edge. After
power-up and after scan shift, ``ring_rst`` must be sampled high at a
``ring_clk`` edge before the last ``clk`` edge at which ``rst`` is sampled
high, and ``ring_out_valid`` is defined from that edge. Reads of 0x80 to
0x84 return defined values from one refresh bound (KMC Interface, section
7.4) after both resets.

9. Floorplan
============

9.1 Outline
-----------

The outline is an L that wraps the stream buffer block, which sits in the
notch, the top-right quadrant of the bounding box. The outline was derived
from the first synthesis at 54% utilization over the L. The steps are
listed below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard cells
     - 5,754 um2
     - Synthesized area with every flop replaced by its scan flop
   * - Macros
     - 22,472 um2
     - 16 x 16.72 x 84.00 um
   * - L area
     - 52,270 um2
     - (5,754 + 22,472) / 0.54
   * - Bounding box
     - 69,693 um2
     - L area / 0.75
   * - Height H
     - 199.800 um
     - Half height holds one bank (84 um) over the 15 um strip: 370 rows
   * - Width W
     - 349.056 um
     - 69,693 / 199.8, half width rounded up to whole sites (174.528 um)

The L so drawn has 52,306 um2, and the first placement used 53.96% of it.
The die is the bounding box, and the notch is blocked for placement and
routing on every layer, with no rows and no supply metal. The core is
inset 0.54 um from the die edge so that no supply rail reaches past it.

9.2 Banks
---------

Each bank is a back-to-back pair of macros whose pin edges (left edge, M4)
face one shared channel, with one macro placed MY and the other R0.
Neighbouring banks stand back to back. The bank arrangement is listed
below.

.. list-table::
   :header-rows: 1

   * - Place
     - Banks
     - Position
     - Channel
   * - Left arm
     - 0 to 3
     - Tops 2 um below the top edge
     - 10.06 um
   * - Corner square
     - 4
     - Left edge, on the 15 um strip
     - 10 um
   * - Bottom-right arm
     - 5 to 7
     - Right end, on the 15 um strip
     - 10 um

With four banks in the bottom-right arm, everything that leaves that arm
(1,024 read bits, write data, addresses and broadcast copy 1) crossed
beside the inside corner on M6 and on the strip alone, and global routing
overflowed there. Bank 4 was therefore moved into the corner square, as
the plan allows for a smaller L, and the freed width beside the inside
corner holds logic and the ``stream_space`` pins.

The logic sits in the corner square, next to the inside corner, where it
is closest to all banks, the stream status pins and the middle of the
bottom edge. Command and ring logic sit under the left-arm banks, and
broadcast copy 1 in the strip under the right-arm banks.

9.3 Pins
--------

The pin edges are listed below. Broadcast pins run in ascending bit order
from left to right within each half (slot bits, then immediate, then
valid), which is the cluster array's pin order.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``bcast0_*``
     - Bottom edge, left half
   * - ``bcast1_*``
     - Bottom edge, right half
   * - ``cond_valid``, ``cond_bits``
     - Bottom edge, middle
   * - ``stream_ready``, ``stream_space``
     - Notch edges
   * - ``clk``
     - Notch vertical edge, within 10 um of the inside corner
   * - ``cmd_*``, ``ring_*``, ``scan_*``, ``rst``
     - Top edge of the left arm (``rst`` and ``scan_en`` at its inner end)

Every connected signal port, the clocks aside, meets one buffer at its pin
(``flow/port_place.tcl``), so that a port's own wire is a few microns
long: an output's clock-to-output then lies inside the block's timing
model, and an input shows the top one buffer's capacitance.

9.4 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps over logic and macros (M5
lands on the macros' M4 rails), M7 straps of 0.544 um at a 21.6 um pitch,
and an M8/M9 mesh of 1.6 um straps at 21.6 um, whose M9 straps are the
block's supply pins. The notch carries no grid. The die is the L polygon
itself and the core polygon stands 0.54 um inside it on every edge, the
notch edges too, so the right arm's top rows end two rows below the
notch edge and no rail lies on it. An earlier flow step removed any row
whose top edge was the notch edge, with its fill and end cells; in run
clean_6 it removed nothing, and both supply nets were connected in
sign-off's grid, ir and lvs checks, so the step was taken out; run
clean_9, built without it, passes those checks too. Signals
route on M2 to M7.

9.5 Freeze
----------

The RTL is frozen together with the outline and the pins, so that the
outline can join the block's limits and the stream core can place the
block. The frozen outline is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 349.056 x 199.800 um, origin at the bottom-left corner
   * - Notch
     - Top-right quadrant, x from 174.528 to 349.056 um and y from
       99.900 to 199.800 um (174.528 x 99.900 um)
   * - L area
     - 52,306 um2
   * - Die
     - The L polygon, with the notch blocked on every layer
   * - Core
     - Inset 0.54 um from the die edge on every side, the notch edges too
   * - Supply pins
     - VDD and VSS on the M9 straps, 1.6 um wide at a 21.6 um pitch

Every signal pin's layer and centre are listed in the pin table
(``doc/kmc_pins.csv``), which ``scripts/pin_table.py`` writes from the
final database; ``make pin-check`` fails when a database differs from it
in any pin or in the outline, and runs in ``make signoff``. A later RTL
change needs a reason from a report, a review or a failing test, and may
not move the outline or a pin.

10. Budgets
===========

The timing budgets at the slow corner (SS, 0.63 V, 100 C, 5% derate, 10%
on the typical-only SRAM view) are listed below. A period is 1,176 ps, and
35 ps of setup uncertainty leaves 1,141 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Far bank read: SRAM clock to read data, AND-OR, queue setup
     - 1,141 ps
   * - Fetch address to the farthest bank's address pins
     - 1,091 ps (50 ps setup)
   * - Registered conditions to fetch address
     - 1,141 ps
   * - Queue head through ready check to the hold's clock-gate enables
     - 1,100 ps
   * - Scalar read with bypass, ALU, into the write and issue registers
     - 1,141 ps

The core skew runs from the latest flop to the earliest SRAM clock pin,
so at each corner it is the sum of three terms: the SRAM lead (the flops'
mean arrival less the SRAM pins' mean), the late flop spread (the latest
flop less the flops' mean) and the SRAM spread (the SRAM pins' mean less
the earliest pin). The lead is set from the two sides of the SRAM paths.
The far bank read has more than 600 ps of setup slack at SS, so the read
path needs no lead. Hold at the 2,208 macro input pins needs about 58 ps,
and a lead gives each pin that time less its share of hold buffers. In
run clean_3, with a lead of 21.9 ps at FF, 57 pins had less than 24 ps of
hold slack, so a lead about 14 ps smaller at FF costs on the order of a
hundred hold buffers, well inside the 10% share. A lead made of cells
scales with insertion from corner to corner (about 215/353 from SS to FF),
so the budget holds the lead between 0 and 35 ps at every corner rather
than in one narrow window. The split at sign-off is listed below.

.. list-table::
   :header-rows: 1

   * - Term
     - Limit at SS, TT and FF
     - Reason
   * - SRAM lead
     - 0 to 35 ps
     - No SRAM pin is clocked after the flops' mean, so hold at its inputs
       never rests on hold buffers alone
   * - Late flop spread
     - At most 30 ps
     - Measured 28 to 32 ps in runs clean_3 and clean_4
   * - SRAM spread
     - At most 12 ps
     - Measured 5 to 11 ps in runs clean_3 and clean_4
   * - Core skew (sum)
     - At most 77 ps
     - Under the 80 ps limit

Skew at SS rose by 11.9 and 13.2 ps from global route to sign-off in the
two measured pairs (runs tree_1 to clean_3 and tree_3 to clean_4), mostly
in the SRAM lead, so a tree is accepted at global route at about 64 ps of
skew at SS, 70 ps at TT and FF, and 330 ps of insertion. In releases 1.0 to
1.2.1 the tree's balance aims the SRAM groups 22 ps ahead of the flops'
mean on the placement estimate at SS, and gives a bank a delay buffer where
it stands more than half a buffer's delay (6 ps) ahead of the banks' own
mean, which holds the SRAM spread. From release 1.3 each bank is balanced
against one goal, the flops' mean at SS less 5 ps on the placement
estimate, since on that base's placement sign-off's extraction reads the
banks' lead 9 to 27 ps larger than the estimate, by bank. The repair round
then reads sign-off's extraction at SS and FF and sizes the buffers that
clock each bank alone until every SRAM pin's lead stands at least 10 ps
inside 0 to 35 ps at both corners, or no size step brings it nearer. The
lead falls from SS to FF, because the SRAM clock paths hold more wire than
the flops' paths. The core clock insertion delay is at most 350 ps at every
corner, with the tree on M5 to M7 and LVT clock buffers. SLVT cells are at
most 32% of standard cells, and hold buffers under 10% of standard-cell
area.

Static drop is at most 3% on each rail at the workload's power. Every SRAM
is charged 3 mW, a bound on every bank arrangement, since at most three
macros draw read or write power at once but a one-word loop can read any
bank on every cycle. The feed points are on the M9 straps on a 40 um grid
standing for the die's bumps over the block, so the 3% covers the drop
from the bumps to the cells.

11. Verification plan
=====================

The self-checking testbench is written from this specification and the
KMC Interface, independently of the RTL. Its runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - workload
     - Sustained kernel with nested loops and modulo loops of one, two and
       many words, every buffer ready. Prints ``FIGURE
       broadcasts_per_cycle``, counted from the first to the last broadcast
       of the kernel
   * - branches
     - BANY and BALL, conditions early and late, both delay slots, the
       bound of seven cycles from condition pins to target pins
   * - stalls
     - Random stream status, holds of one to many cycles on words with
       scalar writes, loop pushes and tagged end words, each word broadcast
       exactly once with valid set
   * - loops
     - Modulo loops with counts of 0, 1, fewer and more iterations than
       stages, 16 stages, four levels nested, a HALT at address 2047
   * - command
     - Microcode loads into a bank that is not being fetched and into one
       that is, scalar writes, read-back, status queue full at HALT
   * - ring
     - Ring reads and writes under traffic at both clocks
   * - resets
     - Each reset alone in mid-traffic, including after an odd number of
       ring writes, then an access in the first cycle after it. Pulses of
       one and two cycles in mid-kernel with a command offered at every
       edge from k-2 to m+4, the fourth microcode data word at k-2 and
       k-1, ring writes whose request rises at m+1 to m+3 and a REG_READ
       header at k. Both broadcast copies are compared in every cycle. An
       idle reset after every register is written reads all of them back
       as zero. From release 1.3, on the patched copy, 21 ring writes around
       idle resets of 400 edges, with byte 0 from 4 ring cycles before edge
       k to 12 after edge m+2, each refused or read back after the reset and
       then overwritten by a command
   * - command_error
     - Release 1.1 only, on the patched copy. Unassigned codes among a
       kernel's arguments and microcode writes, then its LAUNCH, a clean
       group after it, an unassigned code after the last LAUNCH, LAUNCHes
       back to back and accepted while a kernel runs, ``rst`` alone in
       mid-kernel and one- and two-edge pulses with commands around reset
       entry. Every code 0x0 and 0x6 to 0xF is sent, and each flag value is
       read through the ring after the refresh bound
   * - launch_wait
     - Release 1.3.1 only, on its patched copy. LAUNCHes accepted while a
       kernel runs and while idle, one held off by ``cmd_in_ready``, pairs
       whose second LAUNCH is taken one, two and three edges after the
       first, the flag held across every other command and a ring write,
       an idle reset and two mid-kernel resets with LAUNCHes around them.
       Each flag value is read through the ring after the refresh bound

11.1 Mutants
------------

The sign-off mutant check draws 30 mutants from the whole RTL and 20 from
the control logic. Two of the 30 survive every run of the testbench, and
both are kept as known survivors for the reasons in the table below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - ``!rst`` stuck at 0 in ``copy_start`` (``kmc_ring``)
     - Equivalent at the specified clocks. The settling count is loaded
       with 48 in the first cycle of the ring's reset leaf (``reset_ring``),
       so the mutant acts only in that cycle, where it reloads the held
       copy index and data. The request is cleared on the same edge, so
       no copy is requested, and the next
       copy reloads the data before its request rises. Seeing the
       difference would take about 47 core cycles inside one ring cycle.
   * - Bit 0 of the reset value of ``mask_modulo`` inverted
       (``kmc_issue``)
     - Reached only by microcode that pops the mask stack more often than
       it pushes, such as a loop whose end address lies before its body.
       Section 5 rules such microcode out, and its output is undefined,
       so no test drives it. The RTL does accept it, so the mutant is not
       equivalent at the ports.

11.2 Ring probe timing
----------------------

The resets run places six resets on a ring write to this node. The write
request rises at the ``ring_clk`` edge that takes byte 5 of the write, and
the bench predicts that edge (``probe_byte_time``) to place edge k. The
two clocks are asynchronous, so the bench is free to choose their phase.
The rule below keeps the prediction decidable at any ``clk`` period.

- When the write is committed to the ring, the bench computes a stretch in
  whole picoseconds that puts byte 5 half a ``clk`` period after a rising
  edge of ``clk``. The write start is known only then, because the write
  spacing, a filler packet in flight and the random gap of up to three
  ring cycles decide it.
- The stretch lengthens the ``ring_clk`` high phase in which byte 0 is
  taken. A phase is only ever lengthened, so no ring phase is shorter than
  5 ns and no ring cycle shorter than 10 ns.
- The stretch is part of ``probe_byte_time``. The run fails if byte 5 is
  taken at any other time, within 10 ps of a ``clk`` edge, or under a
  ``clk`` period other than the one the stretch was computed from. A
  period command cannot act in between, because a probe holds the script
  until it ends.
- The run fails if byte 5 of the write is never taken, and each probe
  prints the distance of byte 5 from the nearest ``clk`` edge.

The guard of 10 ps and every other check of the ring traffic stand as
before. The ``ring_clk`` phase bins of ``rst`` are counted from the
stretched edges. The packet spacing is counted in ring cycles, and no read
packet has a stretch within the three ring cycles before its address
byte, so the shadow checks are unchanged.

``make speed_950-sweep`` runs every run of the grade's copy at 14 periods
from 1.000 to 1.300 ns. Without the stretch (``make
speed_950-sweep-faults``), the resets run fails on the guard at 10 of them,
1.052 ns among them.


12. Speed grade speed_950
=========================

The grade ``speed_950`` is release 1.1 at a ``clk`` period of 1.052 ns
(950.6 MHz). Its function in mode ``func``, its outline, pins, pin order
and LEF abstract are those of release 1.1, and the flops' mean of each
clock stays within 10 ps of release 1.1's at every corner, so that a die
floorplanned and balanced for release 1.1 takes either. Its netlist,
placement, scan chains, clock tree and timing views are its own.

12.1 Sources
------------

The grade is built from a copy of the sources (``make speed_950-src``):
release 1.1's patched copy of the RTL, bench, cases and model, the
constraints, and the grade's patch (``grades/speed_950/speed_950.patch``).
The patch sets the ``clk`` period to 1052 ps in the copy's flow SDC and to
1.052 ns in its design file, and names the grade's flow configuration. It
changes no RTL, bench, case or model. Every stage of the grade's flow
reads the copy's SDC, which ``make speed_950-sdc-check`` confirms on each
stage's written SDC and log.

12.2 Budgets
------------

The budgets of section 10 at 1,052 ps are listed below. The setup
uncertainty of 35 ps leaves 1,017 ps. Two paths are added to the table of
section 10, because they were release 1.0's worst at 1,176 ps: the read of
register-file port C into the status record, and the command port inputs.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 1,052 ps
   * - Far bank read: SRAM clock to read data, AND-OR, queue setup
     - 1,017 ps
   * - Fetch address to the farthest bank's address pins
     - 967 ps (50 ps setup)
   * - Registered conditions to fetch address
     - 1,017 ps
   * - Queue head through ready check to the hold's clock-gate enables
     - 976 ps
   * - Scalar read with bypass, ALU, into the write and issue registers
     - 1,017 ps
   * - Port C read (``buffer_index`` to ``status_entry``)
     - 1,017 ps
   * - Command inputs (``cmd_in_*``, ``cmd_out_ready``) to their registers
     - 491 ps, after 526 ps outside the block

The port C index is the head of the command buffer, and it is steady
from the REG_READ header's cycle until the data record is taken, so a
select decoded from it could be registered without a change at the ports.
The grade keeps the RTL of release 1.1, because sizing and the flow's
repairs close the path at 1,052 ps (run clean_16, +14.6 ps at SS).

12.3 Clock tree
---------------

The tree is built by the scripts of section 10 with one step added. The
builder pads both branches at the root, the register tree and the gate
tree, with delay buffers to balance them, so the flops' mean follows the
slower branch and moved 29 ps later than release 1.0's on the grade's
first placement (354.0 against 324.6 ps at SS at global route). After the
balance, the root's buffers are taken out, a stage at a time on every
branch together, while the flops' mean at SS stands more than half a
stage over the target (326.3 ps on the placement estimate, which the
grade's first trimmed tree showed to land at release 1.1's 310.1 ps at
sign-off). Every sink then moves by the same delay,
so the balance holds, and insertion stays under 350 ps. The flops' mean of
``ring_clk`` needs no trim.


13. Spare-cell base
===================

Release 1.3 (configuration ``spare``) is release 1.1's function at 850
MHz, with ring writes held across a core reset (section 8.2), implemented again from synthesis with clusters of spare cells placed
among the logic, so that a later change of function can be made on metal
masks alone. Its outline, pins, pin order and LEF abstract are release
1.1's, and the flops' mean of each clock stays within 10 ps of release
1.1's at every corner, so a die floorplanned and balanced for release 1.1
takes it. Its netlist, placement, scan chains, clock tree and timing views
are its own. The base is built from a copy of the sources (``make
spare-src``): the repository's sources with release 1.1's patch and the
ring write patch (``spare/ring_write.patch``), which changes the ring node
alone. Its flow is release 1.0's (``spare/config.mk`` includes
``flow/config.mk``) with the spare stage of section 13.3, the latency
trim of section 12.3, and the bank balance and trim of section 10.

13.1 Cluster contents
---------------------

Each cluster holds the cells listed below, all of the LVT flavour, in one
row segment of 12.3 um (13.7 um with four flops). The mix covers every
gate of release 1.1's command error ECO, either as it stands or with one
inverter added (AND2 as NAND2, AND3 as NAND3, OR2 as NOR2, AO221 as
AOI221), and one cluster holds that ECO's whole command side.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2 or 4
     - A register of a fix, scan flop of the cluster's clock
   * - ``INVx1``
     - 6
     - Polarity, the second stage of AND, OR and AO forms
   * - ``NAND2x1``, ``NAND3x1``
     - 3, 1
     - Decodes and qualifiers
   * - ``NOR2x1``, ``NOR3x1``
     - 2, 1
     - Decodes of zero fields
   * - ``AOI21x1``, ``AOI22x1``, ``AOI211x1``
     - 1 each
     - Next state with enable and reset
   * - ``AOI221x1``
     - 2
     - Next state of a loaded register with reset
   * - ``OAI21x1``, ``OAI22x1``
     - 1 each
     - Next state of a cleared register
   * - ``XOR2x1``
     - 1
     - Compare and select decodes
   * - ``BUFx4``
     - 1
     - A long new wire
   * - ``TIELOx1``
     - 2
     - The cluster's own ties

13.2 Places and reach
---------------------

A fix joins a register through a spare that is up to one reach away, so
the path gains a detour of twice the reach in M2 to M5 wire and two spare
stages. The flow's signal wire is 32.3 ohm and 0.173 fF per um. A
``NAND2x1`` at SS adds about 5.1 ps per fF of load and 20 ps of its own.
At a reach of 40 um the detour of 80 um loads the driving spare with
about 15 fF, which costs about 96 ps, the wire's own delay adds 18 ps, and
the second stage about 25 ps. A fix on ``clk`` then spends about 140 ps,
12% of the period, which the paths that a function fix touches can
afford. A fix on ``ring_clk``, at 10 ns, can afford far more. Its reach of
100 um costs about 340 ps and lets the ring unit's cluster also serve the
ring output registers, which stand beside their pins at the top edge in
the channel of bank 2, 88 um from the nearest row of the logic. The
reaches are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reach (Manhattan)
     - Detour cost at SS
     - Share of the period
   * - ``clk``
     - 40 um
     - about 140 ps
     - 12%
   * - ``ring_clk``
     - 100 um
     - about 340 ps
     - 3.4%

Clusters stand in the rows of the logic. No cluster stands within 4 um of
a macro, in the channel between two macros of an arm or within 10 um of a
notch edge, where the bank multiplexer and the pin-side logic are
densest. Places are chosen on a grid of 4 um after global placement, by a
cover of the registers: each round takes the place that reaches the most
registers not yet reached, the first in row order on a tie. The cover
aims 5 um short of each reach, because legalization and repair still move
registers after the stage, and a cluster takes the free row segment
nearest to its place rather than the place itself. The ``ring_clk``
registers are covered first, and their clusters hold two flops of each
clock, because the core side of ``kmc_ring`` (the copy registers and the
handshake) is on ``clk``. Those clusters then count for the ``clk``
cover. A register that no allowed place reaches gets a cluster of its own
in the nearest free row segment within 150 rows, wherever that is. This
serves the first reset register, which the flow places beside the ``rst``
pin at the top edge above bank 3, so the stage places that register
first, and registers that placement puts in the 10 um channel between
the two macros of a left-arm bank, which is narrower than a cluster, so
their clusters stand below the channel's mouth. The clusters
of the base are listed in the KMC Integration Notes, section 7.

13.3 Flow and checks
--------------------

The spare stage (``spare/spare_cells.tcl``) runs in the hook after global
placement, ahead of the scan stitch. Its cells are placed fixed on legal
sites. The gates and the tie cells are ``dont_touch``, and so are the tie
nets, so that no repair sizes, buffers or moves them. The flops are fixed
but not ``dont_touch``, because the tree builder stops on a ``dont_touch``
flop. Each spare flop's clock pin is on its clock's port net when the
tree is built, so the tree balances it as an ungated sink. Its ``SE`` is
on ``scan_en``, its ``QN`` has a net of its own, and the stitch then puts
it on a chain of its clock like any other scan flop. Every gate input and
each flop's ``D`` are tied low by the cluster's own tie cells, and the
gate outputs are left open. In mode ``func`` a spare flop captures 0 at
every edge. It reaches no output, because its ``QN`` drives only the next
scan input.

``scripts/spare_check.py`` holds the spares to two rules, and ``make
spare-check`` runs it on any database of the base.

- Listing. The spares as the stage left them (``build/spare/spare_listing.csv``,
  written from the database after the stitch) must stand unchanged in
  every later database: the same master, place, orientation and status,
  each input's source traced back through buffers (a tie cell,
  ``scan_en``), the clock and the chain (scan input port and predecessor).
- Reach and area. Every register lies within its clock's reach of a
  cluster with flops of that clock, and the spares take at most 2% of the
  standard-cell area.

``make spare-check-stages`` holds every saved stage of the chain to the
listing, from placement through the tree, global and detailed routing to
the swap and the repair round. ``make spare-check-faults`` edits the
placed database six ways, and the
named part of the check must fail on each: a spare resized, removed,
moved by two sites, or with an input moved off its tie (listing), a
cluster removed that is the only one in reach of some register, and the
``clk`` flops taken out of the clusters that hold ``ring_clk`` flops and
then of the clusters nearest the ring unit, until one of its ``clk``
registers is out of reach (reach).

13.4 Proof by a metal-only change
---------------------------------

Release 1.3.1 adds the launch wait flag to the base from its spares alone
(KMC Launch Wait ECO). It takes 14 gates and one flop from three clusters
outside the macro halo, within 38.7 um of the logic they serve, on both
sides of the block's command and ring units, and routes them on M2 to
M5. The farthest, 38.7 um on the ring side, is within the 40 um reach of
section 13.2.
