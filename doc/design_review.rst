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
     - A ring write answered as taken whose request reaches the core while
       the unit's leaf is high is lost. Releases 1.0 to 1.2.1 behave so.
     - medium
     - From release 1.3 the node refuses writes while the synchronized
       leaf is high, and the acknowledge rises only once the register is
       written out of reset, so a taken write waits and is written once.
       Capture and the settling count use the ring node's leaf, and the
       interface states the refusal window.
     - Bench resets (requests around reset exit, and from release 1.3
       writes around 400-edge resets)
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

4. 950 MHz speed grade
======================

The plan of the 950 MHz speed grade was reviewed before its RTL or flow
changed. The grade is release 1.1 at a ``clk`` period of 1.052 ns on the
same outline, pins and function. Findings 41 to 45 come from a review of
the plan before it was filed. The cases of the second round were worked
with the budgets of the KMC Specification, section 10, recomputed at
1,052 ps (1,017 ps after the setup uncertainty), and against release
1.1's signed-off database timed at 1,052 ps at SS on its sign-off
parasitics, where 149 endpoints fail and the worst slack is -98.3 ps. The
far-bank read, the next-fetch choice, the issue hold and mode ``shift``
gave no finding. Each finding is listed below with its fix and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - Every stage of the flow reads the root SDC at 1,176 ps. The flow
       configuration, the threshold-voltage swap, the repair round and the
       copy's design file all name it, so a grade built that way is
       placed and repaired for 1,176 ps.
     - high
     - The grade's copy holds the constraints, and its own patch sets the
       ``clk`` period to 1,052 ps in the copy's flow SDC and design file.
       Synthesis, floorplan, placement, the tree and its repair, the swap,
       the repair round, the early check and sign-off read the copy's SDC.
       The root constraints stay at 1,176 ps.
     - Stage check of each written SDC and log (the 1,052 ps period and
       the copy's path), seen to fail once on a stage that reads the root
       SDC
   * - 42
     - The bench takes the ``clk`` period from the design file, 1.176 ns
       in release 1.1's, so the grade's function is never simulated at
       1.052 ns, where the ratio of core to ring cycles changes.
     - medium
     - The copy's design file gives ``clk`` a period and target of
       1.052 ns, and the locked bench runs on it with coverage and mutants
       before any RTL or flow change. An item that fails only through the
       new ratio to ``ring_clk`` is listed in the pending list with its
       reason, and the bench is not changed.
     - Grade bench at 1.052 ns with coverage and mutants, in the trial and
       in CI
   * - 43
     - A die floorplanned and balanced for release 1.1 expects its latency
       (flops' mean of ``clk`` 310.1, 228.0 and 181.0 ps, of ``ring_clk``
       133.0, 99.9 and 81.3 ps at SS, TT and FF). A new tree, or one
       shortened to cut OCV, moves it, and the top's tree is no longer
       balanced to the block.
     - high
     - The flops' mean of each clock stays within 10 ps of release 1.1's
       at every corner. OCV is cut by common path, not by a shorter tree.
       The integration notes give the actual shift for the top's hold
       check.
     - Clock report of the grade with its table by sink group, compared
       with release 1.1's clock table (run command_error_3)
   * - 44
     - Placed anew, the grade's flops no longer stand where release 1.1's
       chains were stitched (chain 0 of 705 flops, 801 shift cycles).
       Release 1.1's chain table, shift length and patterns do not fit it,
       and a scan check given release 1.1's chain report judges the wrong
       chains.
     - medium
     - The grade keeps the scan plan of nine chains and stitches them on
       its own placement. Its own chain report feeds the scan check, and
       the integration notes give its chain table and shift length and
       state that release 1.1's patterns do not apply.
     - Scan shift through every chain of the grade's own chain report
   * - 45
     - Release 1.0's chain gives the swap's and the repair round's
       variants, the pre-repair sign-off folder and the configuration
       variable fixed names, so the grade's steps would read or overwrite
       the results of releases 1.0 and 1.1.
     - medium
     - Each such stage has a variant and folder of the grade's own
       (``speed_950``), and the grade's sign-off configuration names its
       own copy, SDC, databases and views.
     - Dry listing of ``make -n signoff`` with no folder shared between
       the chains, and ``make signoff`` from a clean checkout giving
       releases 1.0 and 1.1 as in run clean_14
   * - 46
     - Synthesis at 1,052 ps maps exactly as at 1,176 ps. The flow hands
       the period to ABC as a delay target, but Yosys puts the target
       only into its own scripts, and the area script that the flow
       selects has no place for it. With that script an 8-bit multiplier
       maps to one netlist at targets of 1,176, 1,052 and 200 ps. The
       check of finding 41 then finds 1,052 ps in the log of a netlist
       that is release 1.1's synthesis (39,346 cells).
     - medium
     - The trial counts no gain from synthesis. Each class is closed by
       placement, the tree, threshold voltage, sizing or RTL.
     - Trial synthesis: 39,346 cells, the count of release 1.1's
       synthesis (runs/speed_950.rst)
   * - 47
     - Placed timing has ideal clocks, so the derates reach the data paths
       only. At 1,052 ps the tree costs the worst register path 11.6 ps
       (launch 315.4 ps late, capture 289.0 ps early, 14.8 ps back for
       common path). It costs the ``cmd_out_ready`` and ``cmd_in_data``
       paths 45.8 and 41.0 ps, because a port path gets no common-path
       credit against its reference register (326.0 ps late). These two
       classes miss by 22.9 and 7.1 ps after the tree and read about
       +22.9 and +33.9 ps at placement on the same data paths, so the
       trial's class table leaves them out.
     - high
     - The trial's classes are read after the tree and its repair, on
       propagated clocks, with the release's tree scripts (the tree takes
       minutes). Before that, placed slack is charged 46 ps on each port
       path and 12 ps on each register path.
     - Trial through the tree at 1,052 ps, class table on propagated
       clocks
   * - 48
     - The trial goes on to the tree at -53 ps of placed slack. On one
       placement at 1,176 ps (runs clean_5 and t5), setup fell from
       +57.5 ps at placement to +6.8 and +3.2 ps at global route, with
       slack positive throughout, so no setup repair ran between. The gate
       then stands for about -105 ps at global route. That is worse than release 1.1's own database at
       1,052 ps. What is left after routing goes to a repair round whose
       route stopped with 809 added cells (run clean_10, 167 router
       markers).
     - high
     - Detailed routing starts only when the flow's own setup at SS at
       global route is met with no overflow. The placed figure decides
       only whether the tree is built.
     - Grade global route, setup at SS before detailed routing
       (runs/speed_950.rst), and the count of cells that the repair round
       adds
   * - 49
     - The scalar ALU class (``head_control`` to ``result_data``,
       -81.9 ps) is left to placement, the tree, threshold voltage and
       sizing before any RTL change. In run tree_1 the same class missed
       by 26.0 ps, the swap took 1,430 cells to SLVT for 16.1 ps and had
       no swap left, and the repair round gave 15.6 ps more. At 1,052 ps,
       179 of the 265 cells on the class's worst paths are SLVT already,
       common path can give back at most 11.4 ps, and the read index
       reaches the multiplexer through an inverter and three buffers in
       425 ps.
     - high
     - Not taken. The decode of ``a`` and ``b`` into one-hot selects at
       queue entry stays ready as the RTL fix of the class, but the
       trial placed the class at +23.4 ps, and after the tree's repair
       the block's worst slack at SS was -0.01 ps on the placement
       estimate and +0.89 ps at global route. The grade keeps release
       1.1's RTL.
     - Trial class table at 1,052 ps, grade sign-off timing at SS
   * - 50
     - ``cmd_out_ready`` reaches ``status_entry`` through 444 ps of logic
       (its port buffer, eight gates and a buffer, two of them driving 31
       and 10 loads), against 491 ps less setup inside the block.
       Contrary to the KMC Integration Notes, section 3, neither it nor
       ``cmd_in_data`` is registered beside its pin. Of its 45.8 ps of
       clock share, 30.2 ps is the 5% derate on both sides of the mean
       that the latency target holds. With the status queue at the mean
       instead of 15.2 ps ahead of it, the path still misses by about
       8 ps. Clocking the queue 24 ps late takes 24 of the 30 ps of late
       flop spread (23.2 ps at SS in release 1.1) and costs
       ``cmd_out_data`` as much.
     - medium
     - The integration notes name the command inputs as reaching their
       registers through the command decode. The restructure was not
       taken, because both classes met after the tree's repair at
       global route.
     - Trial through the tree at 1,052 ps, grade sign-off timing at SS of
       the command port inputs
   * - 51
     - Nothing in the release's tree scripts aims at a latency. The
       balance brings groups to the group mean at three quarters of their
       order, so the flops' mean is what the tree gives. Two builds of the
       same RTL and floorplan gave 315.4 and 310.1 ps at SS (runs clean_6
       and clean_9), insertion at SS read 347.9 ps at global route and
       333.2 ps at sign-off (runs clean_8 and clean_9), and a tree that
       deepens common paths moves the mean again. The 10 ps window is
       first judged at sign-off.
     - medium
     - A step after the balance takes the root's buffers out a level at a
       time on every branch and drives the branches from one strong buffer
       at the pin, until the flops' mean of ``clk`` at SS is within half a
       stage of a target set to land at release 1.1's mean at sign-off
       (KMC Specification, section 12.3). Before detailed routing, the
       clock report compares the means with release 1.0's at global route.
     - Clock report at global route and at sign-off, compared with
       release 1.1's clock table
   * - 52
     - The grade's target is hold at FF of 0 ps or more. Timed flat inside
       a top, hold of an ASAP7 block reads 4 to 6 ps worse than alone, so
       a grade at +1 ps passes its targets and misses in the top's check.
       The only margin is the repair round's 5 ps in its own estimate, and
       at 1,052 ps the round reroutes the nets of every cell it resizes or
       adds for setup. The repair at the tree and global route is given
       10 ps of hold margin on such estimates, and in run clean_9 sign-off
       then read -2.3 ps at FF on four endpoints. A wider margin in the
       round fails its route (finding 48).
     - medium
     - The target stays hold at or above 0 ps at FF, as the requirements
       set it. The integration notes give the grade's hold at FF beside
       release 1.1's and ask the top for a flat hold check at the
       block's edge.
     - Grade sign-off, hold at FF, and the integration notes' hold figures
   * - 53
     - The KMC Specification, section 10, budgets five paths, none of them
       the read of port C into the status record, which was release 1.0's
       worst path (+25.5 ps, run clean_9) and holds 102 of the 149 failing
       endpoints at 1,052 ps. On the worst of them the index takes 522 ps
       through an inverter and five buffers to the 2,560 multiplexer
       inputs, the multiplexer 303 ps and the record select 160 ps,
       against 1,017 ps. The command inputs have no line either.
     - medium
     - The KMC Specification, section 12.2, gives both at 1,052 ps, port
       C to the status record at 1,017 ps and the command inputs at
       491 ps, each less setup and clock share, and states that the index
       is steady from the header's cycle until the data record is taken.
     - KMC Specification, section 12.2, trial class table

5. Ring probe timing
====================

The change to the testbench's ring probe (KMC Specification, section 11.2)
was reviewed before the bench changed. The cases were worked at the
release period of 1.176 ns and the grade's 1.052 ns, where a ring edge
moves by 8 ps and 12 ps against the ``clk`` edges in two ring cycles, and
one ring cycle more or less moves byte 5 by 592 ps and 532 ps against them.
Each finding is listed below with its fix and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - A stretch aimed before the write's start is committed lands one
       ring cycle early or late, 4 to 6 ps from a ``clk`` edge at both
       periods, and the guard reads a predicted time that leaves the
       stretch out.
     - high
     - The stretch is computed when the write is committed and is added
       to ``probe_byte_time``. The bench compares the edge that actually
       takes byte 5 with that time.
     - Resets run at 1.052 and 1.176 ns, period sweep, run clean_17
   * - 55
     - A fault patch on the root bench never reaches the grade's copied
       bench, so the fault is not caught and the grade fails ``faults``.
     - medium
     - The grade's fault rebuilds the copy from the patched root bench
       (``make -B speed_950-src``).
     - Grade sign-off, ``faults``, run clean_17
   * - 56
     - Sweep periods whose ring phase steps are coarse (1.000, 1.100 and
       1.300 ns) pass with the old phase too, so they prove nothing.
     - medium
     - The sweep also holds periods at which the old phase fails on the
       guard, found at steps of 2 ps. Its fault case must fail there.
     - ``make speed_950-sweep-faults`` in CI (10 of 14 periods fail)
   * - 57
     - The probe has one ring write to choose from, because the background
       packets never write to this node, so choosing among writes cannot
       work.
     - medium
     - The ring clock is moved instead, by the stretch.
     - Resets run, period sweep
   * - 58
     - The copy's patch step accepts fuzz silently, so a bench change
       beside a hunk alters release 1.1's bench unseen.
     - medium
     - CI applies release 1.1's patch to a fresh copy of the tree with
       ``--dry-run --fuzz=0`` and fails on fuzz or a reject. Its fault
       case changes one context line, which the default fuzz accepts.
     - ``make command_error-patch-check command_error-patch-check-faults``
       in CI

6. Spare-cell base and launch wait ECO
======================================

The plan of release 1.3, a base of release 1.1's function with spare cells
(``spare``), and of release 1.3.1, a metal-only ECO on it that adds the
launch wait flag (``launch_wait``), was reviewed before its flow changes,
its RTL patch and its ECO script were written. Five findings came with the
plan itself. They stood as 32 to 36 in its first draft and take the
numbers 59 to 63 here, since 32 to 36 belong to release 1.1 in section 3.
The cases were then worked through the scan stitch, the tree trim, the own
checks, the clock report, the ECO's gates against the flag's rule and the
gate list of release 1.1's ECO. The ties and open outputs pass structure,
equivalence and LVS as planned, because a spare flop reaches no output in
mode ``func`` and a spare gate drives no net. The select decode
(``copy_next`` 0, 5, 6 and 7) and the next states of the flag and of
``copy_data[19]`` match the rule, reset included. Each finding is listed
below with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 59
     - The held-wire route (``flow/held_route.py``) routes on M2 to M7,
       destroys the whole wire of each touched net and refills, so a fix
       would change M6 and up and the fill.
     - high
     - The ECO has its own route step. New guides avoid M6 and M7, no net
       with a wire from V5 up is freed, and fill stays in place.
     - ECO sign-off, ``frozen`` with the held layers
   * - 60
     - Release 1.1 did not use the held route. Its incremental route in
       the database moved neighbours and clock trunks.
     - medium
     - A bounded repair frees only the nets beside a router marker that
       have no wire from V5 up, three rounds at most. Markers that remain
       stop the ECO.
     - ECO sign-off, ``routing`` and ``frozen``
   * - 61
     - A copy of release 1.1's copy keeps its paths
       (``build/command_error/src``), which the path rewrite no longer
       matches, so the new RTL, bench and cases are never read.
     - high
     - Every copy is made from the repository's sources with its patches
       in order and without fuzz. ``scripts/copy_paths.py`` fails a copy
       that names another configuration's folder.
     - ``make launch_wait-copy-check-faults`` in CI; the bench's bit 19
       fault
   * - 62
     - Clusters near the ring unit with ``ring_clk`` flops alone leave
       the unit's ``clk`` registers (``copy_data``, ``copy_next``) with no
       spare flop in reach, while a reach check blind to the clock passes.
     - medium
     - Reach is measured per clock. Clusters that cover ``ring_clk``
       registers hold flops of both clocks.
     - Fault ``ring_clk_flops`` of ``make spare-check-faults``
   * - 63
     - CI grows toward 30 minutes with a third flow, fault cases and two
       more benches.
     - medium
     - The base's bench is release 1.1's and is not run again. The spare
       faults are edits of one placed database.
     - Timed CI run in the run record
   * - 64
     - The stitch takes each flop's QN net as the next scan input and
       creates none, so a spare flop with an open QN cuts its chain.
     - medium
     - Each spare flop's QN gets a net at insertion.
     - Scan shift on the base, chain part of ``make spare-check``
   * - 65
     - Release 1.1's command side needs five inverters and two AOI221
       with at most one inverter a gate, against four and one in the
       planned cluster. The launch wait ECO needs four NAND2 when its two
       sides share the nearest cluster.
     - medium
     - Six INVx1, three NAND2x1 and two AOI221x1 a cluster. The ECO takes
       each gate from the nearest cluster with a free one and reports the
       distance.
     - ECO script log, ECO record
   * - 66
     - A trim aimed at release 1.1's sign-off mean stops up to 12.5 ps
       over it and then falls 16 to 26 ps more to sign-off, 13.5 ps under
       the window.
     - medium
     - The trim aims at release 1.0's mean on the placement estimate
       (335.6 ps), which landed at release 1.1's 310.1 ps.
     - Clock report against release 1.1's table
   * - 67
     - The clock report compares the flops' mean only with
       ``--latency-reference``, so the base's report would pass at any
       latency.
     - medium
     - The base's and the ECO's own checks pass release 1.1's table and
       10 ps, as the grade's do.
     - ``make spare-checks``, ``make speed_950-clock-faults``
   * - 68
     - ``running`` rises two edges after a LAUNCH into an empty buffer, so
       a LAUNCH taken one or two edges after another loads 0 though it
       waits, and one taken at the edge at which the kernel halts loads 1.
       Cases far from those edges leave a mutant that loads the next
       ``running`` alive.
     - medium
     - The KMC Interface states both cycles. The bench places LAUNCHes at
       those edges.
     - ``launch_wait`` run and mutants
   * - 69
     - Hold repair rewires the spare flops' scan nets, so a listing by
       net name fails the base on its own repairs. Removing a cluster
       whose registers another cluster also reaches passes the reach
       check.
     - low
     - The listing traces inputs through buffers to their source and
       chains to their port. The fault removes a cluster that is the only
       one in reach of some register.
     - ``make spare-check-faults``
   * - 70
     - The four-state run simulates the RTL, which holds no spare, so it
       says nothing about the spare flops or the flag's reset in the
       netlist.
     - low
     - The run record does not count it for them. The flag's reset is
       proved by equivalence (item ``resets``).
     - ECO sign-off, ``equiv``
