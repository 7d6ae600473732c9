=====================================
KMC Design Review
=====================================

1. Findings
===========

The plan of the KMC was reviewed before design work against its
requirements, by working concrete cases through it. A second round of cases
followed on the same plan. Each finding that held is listed below with the
case that fails, its severity, the fix now in the KMC Specification or KMC
Interface, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With three fetch credits and a registered count, fetch stalls every
       fourth cycle: 0.75 words per cycle, and a branch that waited reaches
       the pins after 7 cycles.
     - high
     - Four credits and a four-entry queue. Predecode at queue entry stops
       fetch two words behind a branch, jump or HALT.
     - Bench workload (``broadcasts_per_cycle`` 1.0), branches, stalls
   * - 2
     - Broadcast valid behind the data's clock gate stays 1 after the last
       issued word, so the clusters repeat it on every held cycle. After
       reset it stays unknown.
     - high
     - ``bcastN_valid`` are ungated flops. Data flops are gated, with
       ``rst`` in the enable of every gated flop that needs a reset value.
     - Bench stalls (each word broadcast once), four-state run after reset
   * - 3
     - A one-word modulo loop needs its back-edge when its body word is
       fetched, before the LOOP word has issued.
     - high
     - The body starts at least four words after its LOOP word (field
       ``b``), so the push is seen in time. One-word bodies and a count of
       zero work.
     - Bench workload and loops
   * - 4
     - A held ``add r5, r5, 4`` writes r5 on every held cycle, and a held
       LOOP pushes on every held cycle.
     - medium
     - Every side effect at D is qualified by issue. The scalar write and
       the loop push are registered, with a bypass to ports A and B.
       Status and conditions are registered beside their pins.
     - Bench stalls, placed timing of the hold path
   * - 5
     - A toggle handshake at rest at 1 sees a ring-only reset as a new
       write of cleared data, and a core-only reset repeats the last write.
     - high
     - Four-phase request and acknowledge. The core acts on a rising
       synchronized request out of reset only, and its acknowledge follows
       the request during ``rst``.
     - Bench resets, after an odd number of ring writes
   * - 6
     - Loops of one and three iterations with three stages both issue a
       back-edge word with stage bits 001, but must shift in 0 and 1.
     - medium
     - The fetch side, which counts the iterations left, puts the bit to
       shift in into the word's tag.
     - Bench loops, counts 1, below and above the stage count, 16 stages
   * - 7
     - The two words fetched behind a HALT run, and at 2047 they wrap into
       bank 0.
     - medium
     - Fetch stops two words behind a predecoded HALT, and those two words
       issue as invalid cycles.
     - Bench loops, HALT at 2047
   * - 8
     - One ICGx1 cannot drive two SRAM clock pins (50 fF) within the
       clock slew limit.
     - high
     - Each gate is sized for its load and drives a small tree built by
       the tree builder.
     - Sign-off clock slew, clock report per sink group
   * - 9
     - The arms need an L of at least 51,600 um2, which needs 5,400 um2
       of standard cells at 54%, more than the first estimate gives.
     - high
     - The outline is derived from the first synthesis at 54%, and the
       bank arrangement gives way. The planned cell count is corrected in
       the specification if the largest register file falls short.
     - First synthesis count, floorplan run
   * - 10
     - Flops within 40 ps and an SRAM lead of 30 ps leave 10 ps for the
       SRAM pins, and the lead grows to about 43 ps at FF.
     - medium
     - Windows against the flops' mean at each corner: flops within
       15 ps, SRAM pins leading by 20 to 40 ps, 55 ps in all.
     - Clock report at SS, TT and FF
   * - 11
     - Charging every SRAM 3 mW (48 mW) is a load that cannot occur.
     - medium
     - Kept as a bound on every bank arrangement, since one figure serves
       every instance. Feed points on a 40 um grid stand for the bumps.
       The 3% stays this block's own limit.
     - Sign-off IR drop with the feed points stated
   * - 12
     - A kernel reads buffer 0 every eight cycles and its ended stream has
       three words left. Ready must be 0 under the four-access rule, so
       the read is held forever.
     - high
     - ``stream_ready`` is also high while an ended stream has unread
       words, and kernels never read past a stream's end. One round trip
       separates streams in one buffer.
     - KMC Interface section 5, bench stalls
   * - 13
     - With one condition register, a hold on word 9 lets compare B's
       result replace compare A's before the branch on A issues.
     - high
     - A four-entry in-order result queue. Each BANY or BALL takes the
       oldest result. Overflow is flagged.
     - Bench branches with early and late results
   * - 14
     - The words between an inner LOOP word and its body are masked with
       the new level's stage bits and lose their outer-loop writes.
     - medium
     - The first body word carries an entry tag, and masking switches to
       the new level only at that word.
     - Bench loops, nested modulo loops
   * - 15
     - A core reset near a shadow capture changes the held data while the
       ring samples it.
     - medium
     - The held data is not reset, and after ``rst`` no copy starts until
       the acknowledge is low and 48 core cycles have passed.
     - Bench resets, crossing check

2. Closure changes
==================

Four changes after RTL freeze were reviewed before they were made: a
registered reset tree, a register-file depth of 80, the L as a polygon
die, and a clock tree planned against the floorplan. The cases were worked
at resets, mode changes and budgets. Each finding is listed below with its
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - With copy 0's reset two stages deep and copy 1's three, a
       mid-kernel ``rst`` clears one copy an edge before the other, so the
       two halves of the cluster array see different words for a cycle.
       The cycle counter and the HALT record queue split the same way.
     - high
     - Every leaf of the reset tree is two stages from the pin (KMC
       Specification, section 8.2).
     - Bench resets (copies equal in every cycle, one- and two-cycle
       pulses)
   * - 17
     - A ``cmd_in_ready`` that takes the reset late lets a command offered
       after ``rst`` is first sampled complete its handshake, and the
       unit's reset then clears it without a sign.
     - high
     - The handshake registers take ``rst`` and the first stage, so ready
       falls at the edge at which ``rst`` is first sampled.
     - Bench resets (a command offered in every cycle around reset entry)
   * - 18
     - Issue runs for two cycles after ``rst`` is first sampled, so valid
       words with stream accesses and compares would reach clusters that
       the same ``rst`` has already reset.
     - high
     - Both ``bcastN_valid`` are cleared from the pin and the first stage.
       The data bits are unspecified for those two cycles.
     - Bench resets, four-state run
   * - 19
     - A tree accepted at 70 ps of skew at global route lands over 80 ps at
       sign-off, since skew rose by 12 to 13 ps between the two in the
       measured pairs.
     - high
     - Accept about 64 ps at SS and 70 ps at TT and FF at global route
       (KMC Specification, section 10).
     - Clock report at global route and at sign-off
   * - 20
     - The skew split leaves out the SRAM pins' own spread, and one lead
       window cannot hold at every corner, because a lead made of cells
       scales with insertion.
     - high
     - Three terms at each corner: lead 0 to 35 ps, late flop spread at
       most 30 ps, SRAM spread at most 12 ps.
     - Clock report at SS, TT and FF
   * - 21
     - A polygon die still blocks the notch in the abstract, the abstract
       writer covers the whole bounding box, and the right arm's top rows
       end on the notch edge unless the core polygon is inset there.
     - medium
     - The core polygon is inset 0.54 um at the notch edges too. The
       abstract is written by a script from the frozen outline.
     - Floorplan check (die and core polygons), view check, sign-off grid,
       ir and lvs on the routed run
   * - 22
     - The reset and size statements of the documents still give the old
       latencies and 96 entries.
     - medium
     - Every latency is stated in cycles from the edge at which ``rst`` is
       first sampled (KMC Interface, section 9).
     - Bench resets, four-state run
   * - 23
     - A ring write whose request reaches the core just after ``rst`` falls
       is answered but lost, because the unit's leaf is still high.
     - medium
     - Capture and the settling count use the ring node's leaf, and the
       interface states the window.
     - Bench resets (requests around reset exit)
   * - 24
     - A microcode half whose write request rises during reset entry may or
       may not be written.
     - medium
     - The request is cleared from the pin and the first stage, as before
       the change.
     - Bench resets (fourth data word just before reset)
   * - 25
     - Synthesis merges the reset leaves, which have one input, so one flop
       would drive every unit again.
     - medium
     - Each leaf is a kept register of its own. The floorplan check counts
       the leaves in the placed netlist.
     - Floorplan check
   * - 26
     - After shift the reset registers hold pattern data, so units leave a
       short ``rst`` on different edges.
     - low
     - ``rst`` is held for at least three edges after ``scan_en`` falls
       (KMC Specification, section 8.4).
     - Not simulated
   * - 27
     - From power-up the broadcast outputs stay unknown for two edges of
       ``rst``.
     - low
     - The interface states that outputs are defined from the third edge.
     - Four-state run with ``rst`` one and three cycles long
   * - 28
     - A REG_READ header taken at the edge at which ``rst`` is first sampled
       is not followed by its data record.
     - low
     - Stated in the KMC Interface, section 3.3.
     - Bench resets
   * - 29
     - At 80 entries the ring case wrote registers that no longer exist.
     - low
     - The cases write registers 78 and 79 and the absent 80 and 127 by
       command, by ring and by W0.
     - Bench command and ring

3. Command error ECO
====================

The command error flag of release 1.1 was reviewed before its patch was
written, against the requirements, the specification and the change. The
cases were worked at each reset alone in mid-traffic, back-to-back
commands, a LAUNCH waiting behind a running kernel and ring reads while the
flag changes, and through the way the ECO is built on the release 1.0
database. Each finding is listed below with its fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - A flag cleared at the LAUNCH is high only between a bad argument
       and its LAUNCH, a few cycles, while the shadow loads the status word
       once per round of five copies. Every ring read returns 0. With
       LAUNCH A, code 0xD, LAUNCH B accepted while A runs, B clears the
       flag before A halts.
     - high
     - Two registers. ``error_pending`` is set by an unassigned code and
       cleared by ``rst`` and each accepted LAUNCH. ``command_error``
       (bit 18) loads it at each accepted LAUNCH and holds until the next.
     - Bench command_error (every case read through the ring after the
       refresh bound)
   * - 31
     - Two LAUNCHes accepted less than a refresh bound apart: the second
       overwrites bit 18 before any copy of the status word has carried the
       first one's value, so the first window's error is never read.
     - high
     - None in the logic, as the change defines bit 18 per accepted
       LAUNCH. The interface states that bit 18 is certain to be read only
       when the next LAUNCH is accepted at least one refresh bound later.
     - Bench command_error (back-to-back LAUNCHes, bit 18 of the second
       window read after the bound)
   * - 32
     - A LAUNCH that waits behind a running kernel loads bit 18 at its
       acceptance, while bits 16 and 17 change when it starts, so a copy in
       between pairs the new kernel's flag with the old kernel's status.
     - medium
     - None in the logic. The interface states that bit 18 belongs to the
       last LAUNCH accepted, which may still be waiting.
     - Bench command_error (LAUNCH accepted while a kernel runs)
   * - 33
     - After a core reset, bit 31 of 0x80 falls before the first status
       copy, which waits 48 cycles. For about 0.1 us bits 30:0 still read
       the values from before the reset, bit 18 among them.
     - low
     - Stated in the KMC Interface, section 9, as for bits 16, 17 and 10:0
       before the change.
     - Not checked: the command_error run reads 0x80 only after the
       refresh bound
   * - 34
     - ``ring_rst`` alone clears the shadows, so 0x80 reads bit 18 as 0
       until the next status copy.
     - low
     - Stated in the KMC Interface, section 9.
     - Not simulated
   * - 35
     - New cells in fill sites sit under other nets' M1 and M2 metal. A
       route that kept every other wire ended with M2 shorts (run eco_2)
       and spacing markers (run signoff_4).
     - high
     - The ECO's nets are routed in the database itself, where the router
       may move the nets over and beside the new cells. Rerouted nets are
       bounded at about four per added cell.
     - ECO sign-off (routing, frozen, goal ``nets_rerouted``)
   * - 36
     - The flag's gates load ``cmd_in_valid`` and ``cmd_in_data[63:60]``.
       An upsized driver is wider than its site and covered its neighbour
       when locked in place (run clean_4), and freeing it to move breaks
       the frozen placement.
     - medium
     - Repairs insert buffers in freed fill sites. A cell is resized only
       where its larger footprint fits into fill beside it.
     - ECO sign-off (frozen placement, goals ``cells_moved`` and
       ``cells_resized``, placement, lvs)
   * - 37
     - The own checks read release 1.0's chain report, sign-off folder and
       parasitics, so a chain one or two flops longer fails the scan check
       and the view check judges the wrong database.
     - medium
     - The ECO writes its own chain report, and each own check is given
       the database, chain report, parasitics and sign-off folder of its
       configuration.
     - Own checks on both databases in the release 1.1 run
   * - 38
     - Run clean_9 recorded the netlist digest but no checksum of its final
       database, so a rebuild has nothing to compare with byte for byte.
     - medium
     - The rebuild is compared by netlist digest, record check and clock
       table, and its database checksum is recorded for later runs.
     - Release 1.1 run record
   * - 39
     - A clock leaf behind a clock gate (the write staging gates stand
       beside the command port) clocks the flag only while that gate is
       open, and scan shift still passes.
     - medium
     - The ECO takes the leaf of the ready register and stops unless it
       reaches ``clk`` through buffers alone.
     - ECO script, equivalence and gate simulation in the ECO sign-off
   * - 40
     - The bench cannot see bit 18: its checker requires bits 30:18 to be
       zero, and no run reads 0x80 after an unassigned code, so bit 18
       stuck at 0 survives.
     - medium
     - The patch carries bit 18 into the model and the checker, and the
       command_error run reads it through the ring.
     - Mutants on the patched RTL
