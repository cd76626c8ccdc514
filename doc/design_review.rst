Design review
=============

The plan of Turaco-RTE was reviewed before any RTL was written, against the
requirements alone. The review worked concrete cases through the plan in
ordinary operation, at limits and mode changes, and against the latency,
floorplan and clock budgets. A second review of the plan added three cases
at the reset and in the capture buffer. Every fault below was shown with a
failing case, and the plan and the Turaco-RTE specification now carry its
fix. No requirement was eased.

A finding stays open until the test or run in its row has shown the fix to
hold. Bench runs are named as in the testbench, flow runs by their stage.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1. Elastic buffer centred at half depth
     - Four entries of sample pairs held in the buffer cost 8 cycles, so
       the stage takes 11 cycles and the zero-delay latency is 24 to 25
       cycles against 20.
     - serious
     - The read side starts one entry behind the synchronised write
       pointer and keeps that offset. The stage is 6 cycles and ``L`` is 19.
     - bench ``workload`` (latency 19 cycles over 12 adc_fclk phases) and every vector run
     - closed
   * - R2. Oscillator file without a free port
     - The sweep's read and write-back fill both ports in every cycle, so a
       host access never completes, and a host write between read and
       write-back of an entry is overwritten.
     - serious
     - Host accesses ride the sweep. A write replaces the entry's
       write-back data, a read returns it. The sweep of frame ``f`` feeds the
       phasors of frame ``f + 2``.
     - bench ``vectors``, case ``oscillators``
     - closed
   * - R3. Fixed read slots equal to the consumption rate
     - A tap whose delay falls by one sample per frame loses its three-word
       lead after 12 steps. A step of hundreds of samples arrives late for
       good.
     - serious
     - Each macro's read port is arbitrated every cycle, leaving a spare
       slot per 8 cycles at up to six taps. A tap keeps its last word, and
       fetches for a new delay as soon as it is delivered.
     - bench ``vectors``, case ``delay``
     - closed
   * - R4. Frame parameters switched in one cycle at every depth
     - At the boundary, samples already in the rotators and adders take the
       new phasors and shift, so about six samples leave at the wrong scale.
     - serious
     - The first sample of a frame carries a tag. The select stage,
       rotators, enables and shifts switch as the tag passes.
     - bench ``vectors``, case ``frame_changes``
     - closed
   * - R5. Window range overstated
     - The four-word window holds only 12 samples of history when a new
       word enters it, so delays 13 to 15 read a dropped word.
     - serious
     - The window serves delays 0 to 12, the macros 13 to ``D_MAX``.
     - bench ``vectors``, cases ``delay_limits`` and ``delay`` (delays 12 and 13, and the change between them)
     - closed
   * - R6. Macro arrangement outside the outline
     - A column of the three tables and the oscillator file is 154 um tall
       in a 145 um core. Eight trajectory macros in one row leave 4 um for the
       register port's pins.
     - serious
     - Trajectory banks as one two-row block at the north-west, tables and
       oscillator file as one row at the north-east, register port between
       them, core about 165 x 150 um.
     - floorplan run: die 175.0 x 166.5 um, macros 7,467 um2, placement picture
     - closed
   * - R7. dac_fclk insertion over its limit
     - A 350 ps core_clk tree plus the divider and output buffer gives about
       470 ps against 420 ps. An early branch for the lanes would break the
       port-register arrival rule.
     - serious
     - The tree is built to a mean of about 280 ps, with the DAC lane branch
       by 300 ps and the lane registers within 40 ps of the mean.
     - own clock check on route4: core_clk insertion 274.9 ps, skew 62.4 ps, dac_fclk 375.9 ps worst, spread 15.0 ps at SS; sign-off clocks (port registers) passes
     - closed
   * - R8. Largest delay short of the receive window
     - ``L`` = 18 with a largest delay of 1,003 spans 818.1 ns, not 820 ns.
     - serious
     - ``D_MAX`` = 1,024 - ``L`` (1,005). The oldest word is read before its
       overwrite with the margin stated in the specification.
     - bench ``vectors``, case ``delay_limits`` (``D_MAX``, and ``D_MAX`` + 1 clamped and flagged)
     - closed
   * - R9. Elastic buffer started on a stopped pointer
     - The read offset differs from reset to reset. With adc_fclk stopped,
       the buffer underflows and restarts in a loop, replaying stale samples
       as a false echo.
     - serious
     - The read side starts only after the write pointer has advanced four
       entries. A stopped pointer sets a flag and the read side waits. Zeros
       enter until the start.
     - bench ``buffer`` (adc_fclk late and stopped, restart on the fourth pair), ``reset_sweep``
     - closed
   * - R10. Access repeated while ``reg_req`` is held
     - A host that drops ``reg_req`` after seeing ``reg_ack`` still drives
       it high in the next cycle, so a level-started port performs the
       access again and a bank swap acts twice.
     - serious
     - An access starts on a rising ``reg_req``, which must be low for a
       cycle between accesses.
     - bench ``regport`` (``reg_req`` held through the acknowledge)
     - closed
   * - L1. Forwarded clock edges
     - Plain division puts the forwarded clock's edges on core_clk's rising
       edges, 400.6 ps from where the DAC needs them.
     - lesser
     - The forwarded clocks are defined from core_clk's falling edges.
     - own clock check on route4 (DAC window -86.2 to +70.3 ps at SS); sign-off timing of the DAC ports passes
     - closed
   * - L2. DAC ports in scan shift
     - The shift mode has no forwarded clocks to time the DAC ports against.
     - lesser
     - In shift mode the DAC ports are timed against core_clk.
     - whole sign-off on route4, shift mode: setup +773.0 ps, hold +9.3 ps
     - closed
   * - L3. Bank swap not visible
     - A swap acts up to 64 cycles after its acknowledge, and the host cannot
       tell when.
     - lesser
     - A status bit shows the swap pending until it acts.
     - bench ``regport``, ``vectors`` case ``bank_swap``
     - closed
   * - L4. Short reset pulse
     - A pulse shorter than 3 reg_clk cycles can reset one side of the
       register-port handshake only.
     - lesser
     - The minimum pulse is stated as 3 reg_clk cycles.
     - bench ``reset``, ``reset_sweep``, ``reset_repeat``
     - closed
   * - L5. Supply pins without landings for the top
     - Block supply pins on M6 leave the top's grid nothing to land on.
     - lesser
     - Supply pins on M7 straps inside the block's two thirds of M7. IR is
       judged with feed points at a 20 um pitch.
     - whole sign-off on route4: grid passes, IR drop VDD 2.13%, VSS 2.67%
     - closed
   * - N1. Cell-count ceiling
     - The size check's ceiling of 100,000 cells is twice the planned size.
     - not a fault
     - Not changed. Synthesis settings alone move the count by half, so the
       ceiling is a bound for the check. The size itself is tracked against
       50,000 cells through ``N_SCAT``.
     - first synthesis count: 47,408 cells at ``N_SCAT`` = 4
     - closed
   * - S1. Request held across a reset
     - A host waiting for ``reg_ack`` holds ``reg_req`` high through a
       30 ns reset. If only a rising edge starts an access, the held request
       is never acknowledged and the host waits forever.
     - serious
     - The edge history is 0 after the reg_clk reset, so a held request
       starts one new access. An interrupted write may be performed twice
       (Turaco-RTE specification, section Register port).
     - bench ``reset``, ``reset_sweep``, ``reset_repeat``, ``regport``
     - closed
   * - S2. Samples from before a reset replayed
     - The capture macros have no reset. A scatterer enabled at delay 900
       just after a reset sends up to 720 ns of old samples, or random bits
       after power-up, as echoes.
     - serious
     - The capture buffer counts the samples stored since reset, stopping
       at 1,024. A tap whose delay reaches back beyond the count selects zero
       (specification, section Capture buffer and tap engines).
     - bench ``reset`` (random macro contents)
     - closed
   * - S3. Common delay step at six scatterers
     - Six taps stepping together from delay 105 to 505, all on one macro,
       need 18 reads from that macro in a window with 17 free slots, so a tap
       runs dry.
     - serious
     - Delays are delivered by cycle 16. Reads are granted to the earliest
       use, a tap fetches only words already written, and no tap fetches its
       old stream beyond the frame's last word (specification, sections
       Frame timing and Capture buffer and tap engines).
     - bench ``vectors`` case ``delay`` at ``N_SCAT`` = 4; the datapath unit bench at ``N_SCAT`` = 6
     - closed
   * - V1. Access repeated after a short reset (found by the bench)
     - After an odd number of accesses, a 30 ns reset that falls just after
       a reg_clk edge clears the request toggle after the core has left
       reset, so the core performs the last access again (2 of 74 resets
       over the cycles of a write).
     - serious
     - The core takes a change of the request toggle only while the reg_clk
       side is out of reset. That flag crosses into core_clk one flop ahead
       of the toggle.
     - bench ``reset_repeat``, ``reset_sweep``
     - closed

Changes to the plan after the review
------------------------------------

Three results of the implementation differ from the plan. None eases a
requirement, and each was checked against the budgets that the plan derived.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Check
   * - The core_clk tree's mean arrival is 212.6 ps at SS, not about 280 ps.
     - The plan chose 280 ps only so that the tree stayed under 350 ps and
       dac_fclk under 420 ps. The lane outputs are built from like cells, so
       the earlier tree keeps every lane register within the port-register
       rule.
     - own clock check and sign-off clocks on route4 (see R7)
   * - ``N_SCAT`` is 4, and a tap engine is about 8,800 cells, not 4,000.
     - The stream buffers and the synchronous reset of every flop take the
       area. At 4 scatterers the block has 47,228 cells, nearest 50,000.
     - first synthesis count (see N1)
   * - The antenna combiners do not stand over their DAC lanes' pins. Each
       lies where its 168 input bits from the rotators are shortest, 85 to
       122 um from its lane's flops.
     - The placer weighs the 168-bit input buses above the 20-bit output.
       The combiner's output register drives the lane flops over a whole
       core_clk cycle with no logic, and the lane flops stay at their pins.
     - placement picture by unit and spans on closure1 (Specification,
       section Floorplan); sign-off slack on closure1

Release 3.3: register port next to CTRL.swap
--------------------------------------------

The records of release 3.2 (commit c413780, run release32) were read with no
flow run. Release 3.3 changes the RTL of both parts in the register port and
``csr``, so both are laid out again from the RTL by the main flow. Both now
give each memory clock gate pair, the lone gate and the ungated macro their
own clock driver, and a new placement step keeps input ports' loads behind
their port buffers. The findings below have their tests and runs.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1. An access sent right after ``CTRL.swap`` could arrive before the
       swap
     - A host may drop ``reg_req`` after the starting edge E0. It saw
       ``reg_ack`` of ``CTRL.swap`` at E4 and could start its next access at
       E5, 62 core_clk cycles after E0, while the swap acts up to 64 cycles
       after ``CTRL.swap`` arrives. With ``CTRL.swap`` arriving in cycles 0
       to 2 of a frame, a ``STATUS`` read returned 0x00000700
       (``swap_pending`` 1, the old bank), and a segment write to the bank
       that the swap frees was refused. A rise of ``reg_req`` at E4, with
       the fields of ``CTRL.swap`` still driven, started a second access, a
       second swap. The documents' spacing of 6 reg_clk cycles counted a
       cycle of ``reg_req`` low after the acknowledge, which the rules do
       not ask for.
     - serious
     - ``csr`` acknowledges ``CTRL`` with ``swap`` at 1 only once the swap
       has acted (edges 4 to 9). The port keeps an access outstanding up to
       and including the edge at which the host sees ``reg_ack``, so a rise
       there starts nothing. Two accesses start at least 5 reg_clk cycles
       apart. Ports and registers and the specification state the rule, the
       acknowledge edge of each access class and the new spacing.
     - runs sw33b (the new cases fail on the RTL before the change, 4 of 34
       trials of case 1 and both of case 2, at both sizes), sw33 (bench 17
       of 17 at both sizes), sw33alt (each part of the change alone fails
       its own case; late acknowledges fail the edge bounds); release run
       release33
     - closed
   * - R2. Nine places where the port behaviour was unstated or misstated
     - The documents gave no cycle for a saturation, an arrival, a
       recentre's first zero, the read side's start or ``eb_running``; did
       not say whether an oscillator entry with a high owner steps, what a
       reset does to the sweep, or that leaving scan can change the macros;
       and gave access times as "a few" cycles, with an oscillator bound
       that an access arriving in cycle 63 broke (edge 15, 149.5 ns).
     - lesser
     - Each statement is given where a reader looks for it. The access
       times are acknowledge edges by class, held by the bench (R1).
     - documents; run sw33 for the acknowledge edges
     - closed
   * - R3. ``rst_n`` met logic with no port buffer on the new layout
     - The timing-driven placer's repair hung the reg_clk reset
       synchroniser's first stage back on ``rst_n`` beside its port buffer
       (run rte33b). Sign-off failed ``port_buffers`` (run s33b).
     - serious
     - A placement step (``flow/port_loads.tcl``) moves every load on an
       input port's net behind the port buffer. It moved that one load on
       ``turaco_rte`` and none on ``turaco_rte6``.
     - runs rte33c and s33 (``electrical`` passes), x6g
       (``turaco_rte6``'s final DEF unchanged by the step); release run
       release33c
     - closed
   * - R5. ``turaco_rte``'s logic power passed its goal on the new layout
     - On rte33c the tree builder made 782 core_clk buffers, mostly BUFx4f
       leaves of about 24 sinks, where release 2.0's tree had 495 with
       BUFx8 leaves of about 40. The logic part of the workload's power came
       to 19.27 mW against the configuration's goal of 19.0 mW (run s33,
       by its instance powers), so the goals check would fail.
     - serious
     - ``turaco_rte``'s tree takes BUFx8 and BUFx12f only (``CTS_ARGS``).
       Run rte33d made 463 buffers, and its clock group came to 7.56 mW
       against 8.45 mW on rte33c at default activity.
     - run rte33d; release run release33c (``goals``)
     - closed: logic power 18.32 mW, goals 7 of 7 (release33c)
   * - R4. The own clock check left out three macro write clock pins (T1
       of release 3.2)
     - The check counts the registers' clock pins and misses three macro
       write clock pins that the sink table lists.
     - lesser
     - The README's skew row says so and gives the sink table's figure
       beside the check's.
     - clock table and clock check of runs own33 and own6g
     - closed

``turaco_rte`` no longer keeps release 2.0's final DEF, since its RTL
changed. Its core_clk skew with own clock drivers is 45.7 ps at SS on the
final layout (run rte33d), where the shared hook-up on the same RTL gave
66.6 ps (run rte33a) and release 2.0 gave 57.1 ps. With BUFx4f leaves it was
25.3 ps (run rte33c), at 0.3 mW more than the power goal allows. ``turaco_rte6``'s skew is 56.2 ps at SS on its
new layout (run rte6g), against 42.2 ps in release 3.2, with the DAC
divider's leaf earliest and a register behind a register clock gate latest.

Release 3.2: clock respin, slot count case and acknowledge check
----------------------------------------------------------------

The records of release 3.1 (commit e98a734, run release31) were read with no
flow run. Release 3.2 changes ``turaco_rte6``'s clock hook-up and final
layout, the datapath and motion engine unit benches and the documents. The
RTL of both parts stays that of 3.0, and ``turaco_rte``'s final DEF stays
release 2.0's (run rte32, ``make release-check``). ``make release-check`` now
holds ``turaco_rte6`` to the final DEF of run rte6f. The release run
release32, from a fresh clone of commit c413780, gave ``turaco_rte``
``SIGNOFF PASS`` from ``make signoff`` and ``--release``, and ``turaco_rte6``
``SIGNOFF OPEN`` on the mutants row alone (``--release`` FAIL on it alone),
with both release checks OK; CI on a clean clone gave 15 passed (run ci33).

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - S1. The slot count and grant margins rested on probes outside the
       repository
     - The specification's reads and read-backs at the bound (42 and 41 at
       six, 33 and 29 at four) and least grant margins (15 and 11 cycles)
       came from runs slots32a to slots32g, made on a copy of the bench
       outside the repository. A clean clone could neither rebuild them nor
       see an RTL change that drops a grant or eats the grant margin, and
       such a change would have passed the benches.
     - serious
     - The datapath unit bench counts each macro's reads at its pins over
       the 5 frames of the step, at both sizes. The read-backs, the reads
       and read-backs, the macro reads, the least grant margin and the lead
       must equal the specification's figures. Every read must serve one
       read-back, one host read or one grant, and every used tap read's due
       count must equal its measured margin. ``make unit`` runs it at both
       sizes (datapath6, datapath4) and again with case 3's delays in the
       RTL's delivery cycle (delivery6, delivery4); CI runs ``make unit``.
       The top-level margins stay probe figures (slots32b, slots32f), since
       the block bench sees the block at its pins only.
     - runs slot33u (PASS at both sizes); slot33alt (the copy with one read
       a grant fails at six, "slot count: FAIL, frame 62, even macro: 45
       reads and read-backs, the specification states 42"; a cross-macro
       grant rule and the changes of mutants 27 and 29 fail at both sizes;
       the delivery reruns fail on the one-read copy and on mutant 27's
       change at four); CI run ci33 (``make unit`` passed); release run
       release32
     - closed
   * - S2. Case 5's acknowledge check was never seen to fail on its own
     - The acknowledge check of the motion engine's unit case 5 passed on
       every altered copy tried (run q1alt), since none moved the
       acknowledge. A fault that acknowledged a refused write, or a written
       one twice, was not shown to be caught.
     - lesser
     - Check (e) of case 5 requires exactly one cycle with ``me_ack`` high
       in each trial, an unknown value counted as high. Altered copies aim
       at the acknowledge alone.
     - runs ack33u (27,752 checks at six and 19,990 at four, 61 more each,
       PASS); ack33alt (acknowledging launches in cycle ``N_SCAT`` + 1 one
       cycle late fails check (a) on 32 trials at six and 24 at four, and
       case 2's acknowledge check; acknowledging a refused write again, or a
       written one twice, passed the old bench and fails check (e) alone,
       on 40 refused and 21 written trials at both sizes); CI run ci33
       (``make unit`` passed); release run release32
     - closed
   * - C1. ``turaco_rte6``'s core_clk skew was 76.0 ps at SS against 80 ps
     - Each memory clock gate hung straight on the net one level above its
       nearest leaf buffer (``MACRO_GATE_LEVELS_UP`` = 1). Eight gates hung
       on one net, then 15 loads and 213.7 um of wire, and four on another,
       13 loads and 228.4 um, each gate's clock pin 5.56 fF. The registers
       below those nets came up to 37 ps late, and the tree stage already
       read 79.0 ps (run ct30). A change of one or two sink arrivals would
       break the limit.
     - serious
     - ``turaco_rte6`` gives each gate pair, the lone gate and the ungated
       oscillator file a clock buffer of its own (``flow/macro_drivers.tcl``,
       ``MACRO_CLOCK_DRIVERS`` = own). A gate's buffer stands beside the
       driver of the net that it taps, the oscillator file's at its clock
       pins. The tap (0 to 2 levels above the nearest leaf) and the cell
       (BUFx4f to BUFx12f) are chosen from the arrivals at the tree stage,
       nearest the registers' mean, in two passes. ``turaco_rte`` keeps the
       shared hook-up. The first of three allowed attempts met the aim.
     - runs ct30, x1, x2; rte6f; own6f (42.2 ps at SS, 19.6 ps at FF; 35.2
       ps at the tree stage); ct6f; s6f (28 passed, open on mutants alone);
       rte32 (``turaco_rte``'s final DEF release 2.0's); release run
       release32 (42.2 ps at SS and 19.6 ps at FF from a clean clone; final
       DEF rte6f's)
     - closed

The mutants miss at six stands at 25 of 30 (run slot33m), and the unit
bench's catches of mutants 27 and 29 do not count, since the mutants check
runs the block bench alone, which sign-off's design check keeps at the
block's pins.

Release 3.1: host timing cases and a one-page README
----------------------------------------------------

The records of release 3.0 (commit 6195785, run release30) were reviewed
with no flow run. Release 3.1 changes the bench and the documents only; the
RTL, the flow and both parts' layouts stay those of 3.0, and
``make release-check`` holds both final DEFs to their SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - Q1. Three host timing statements had no case, and the slot count
       at the bound was wrong
     - An RTL change that moved an oscillator access arriving in cycle 63
       to the sweep of frame f + 1, steered the echo from a segment in the
       inactive bank a frame early or late, or wrote a segment that the swap
       had already made active would have passed the whole sign-off. The
       slot count gave the odd macro 42 reads where the RTL grants 41, and
       left out the rule that a tap is not granted on one macro twice
       running.
     - serious
     - Block-level cases in ``regport`` at both sizes, observed at the pins:
       oscillator writes and reads arriving in cycles 62 and 63, four swaps
       steering the echo from frame g + 1 and not before, and 34 writes next
       to ``CTRL.swap`` over arrival cycles 56 to 63 and 0 to 8. A host
       never reaches the boundary of cycles 62 and 63 with the swap at
       frame g, because ``CTRL.swap`` is acknowledged only once its swap
       has acted (finding R1 of release 3.3); the
       specification and the interface now say what a host sees (writes keep
       their order against the swap, ``swap_pending`` never reads 1), and
       the motion engine's unit case 5 holds the boundary at its ports. The
       RTL was not found wrong. The slot count is stated as the RTL grants
       it, with the rule's cost and the least grant margins the benches
       measure; the four-tap count was also 3 reads short on the even macro.
     - runs q1b, q1u, q1alt (each case fails on an altered copy), q1m (25 of
       30 again at six), q1c; probes slots32a to slots32g; both parts'
       sign-off in the release run (release31)
     - closed
   * - Q2. The README was not short, and its main part's target table came
       last
     - 330 lines, two layout pictures, three release narratives and the
       open points before ``turaco_rte``'s target table.
     - lesser
     - One page: the design, one small picture, one table of targets with a
       column per part and the run of each figure, each part's state, build
       and test, the releases and the documents. The integration notes lead
       with both parts as they are and end with a short release history;
       documents cite the release record's sections for the narratives.
     - README; integration notes, section State of the parts
     - closed

The mutants miss at six stands: the host timing cases catch none of the five
survivors (run q1m), and the pending row names that run.

Release 3.0: Turaco-RTE6
------------------------

The plan of release 3.0 (``turaco_rte6``, the same design at ``N_SCAT`` = 6
on its own outline, built by the same scripts as ``turaco_rte``) was
reviewed against the requirements, the 2.0 RTL, flow hooks, own scripts,
records and the sign-off rules. The review of release 2.0's records found
L1. The function at six scatterers holds where the review followed it (sum
widths, phasors by cycle 31, delays by cycle 10, the 3-bit owner field).

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - L1. The interface document described six scatterers
     - Its opening said that ``N_SCAT`` is 6 in the text below, while
       ``turaco_rte`` has four. A reader who verifies from the ports
       expects ``START_4`` and ``START_5`` at 0x0014 and 0x0015, where the
       block reads 0 and sets ``unmapped``.
     - serious
     - The interface document gives ``N_SCAT``, ``ID`` and the register
       map for each part (Interface, sections Parts and Register map).
     - bench run ``test=regport`` at both sizes: ``START_s`` reads back
       for every s below ``N_SCAT`` and 0x0010 + ``N_SCAT`` is unmapped
       (bench30)
     - closed
   * - M1. The wrapper's instance name stopped the derivative's flow
     - ``turaco_rte6`` instantiates ``turaco_rte`` as ``u_rte``, so every
       name gains ``u_rte.`` in front. The spare step found the DAC lane
       flops only by a name that starts with ``g_dac[0].u_dac_lane.dac_``
       and stopped in detailed placement; the span report and the unit
       picture counted four tap engines by name.
     - serious
     - Flow hooks and own scripts find units by the end of their names and
       count tap engines from the netlist; each stops on a database,
       netlist or DEF of the other part.
     - the derivative's flow through detailed placement and on to GDS
       (rte6a, rte6d, rte6e); placement picture by unit with six tap
       engines and three combiners (units6, units6e); bad inputs in the
       own-check document
     - closed
   * - M2. A shared script changed for the derivative would move
       ``turaco_rte`` off its signed-off layout
     - Only the outline, regions, pin places and feed points were to be
       per-part settings. A grid remedy or a closure setting tuned for the
       six-input sum would change ``turaco_rte``'s final DEF.
     - serious
     - Every value that the derivative may move is a setting of the part
       (``flow/turaco_rte.mk`` with release 2.0's values,
       ``flow/turaco_rte6.mk``). ``make release-check`` holds
       ``turaco_rte``'s final DEF to release 2.0's SHA-256.
     - ``release-check`` OK after each shared change (same30a to
       same30c); it failed on a copy of the DEF with one filler cell moved
       100 um
     - closed
   * - M3. The derivative's IR drop would be judged against the whole 3%
     - With six taps reading, the capture files' gates open far more often
       and logic power rises. A first pass at 2.70% on VSS would pass the
       locked 3%, while 2.0 left the top 0.50% on that rail.
     - serious
     - The derivative's grid is designed to keep each rail at or below
       2.5%. Its pitches are settings of the part; 2.0's pitches were kept
       because the first pass met the bound.
     - sign-off ``ir`` on the first full pass (rte6a) and on the final
       layout (rte6e, run s6e): VDD 1.77%, VSS 2.13%, which leaves the top
       1.23% and 0.87%
     - closed

Lesser findings, taken into the plan: logic power rises by about 6.7 mW; the
first synthesis gave 65,279 cells and 9,624.9 um2 of cells, so the die is
184.0 x 186.5 um (34,316 um2); the vectors existed for four scatterers only,
so the generator now writes a six-scatterer set, held to it by the vector
check; making ``ID`` a parameter could move ``turaco_rte``'s mutant draw
(bench30, and f4 with the shared reads: 26 of 30 and 19 of 20, the 2.0
survivors). ``cells`` stays at twice the level's estimate (132,000).

Results that differ from the plan:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Check
   * - The memory clock gates of ``turaco_rte6`` hang one tree level
       above their nearest leaf buffer (``MACRO_GATE_LEVELS_UP`` = 1).
     - On the leaf nets, as in 2.0, the far trajectory macros were
       clocked at 319.6 ps and the capture files at 301.9 ps (SS), against
       registers from 233.2 ps: 86.5 ps of skew at the macro pins (rte6a).
     - own clock check on rte6e (own6e): skew 76.0 ps SS and 45.4 ps FF,
       insertion 298.8 ps SS, 15 of 15 gated pins timed. The SS skew is
       within the 80 ps limit by 4 ps only. Its earliest sink is the gated
       pin of antenna table 2 (222.8 ps): one level up placed that gate on
       an early net on this layout. On rte6d the skew was 60.5 ps.
   * - The combiners' registers are held in regions over their DAC lanes,
       5 um north of the lane regions.
     - Left to the placer, the combiners sat 96 to 127 um from their
       lanes (rte6a). On the lane regions (trial c1) the port buffers left
       the pins and lane 0's forwarded clock came to 426.1 ps; 35 x 30 um
       regions (trial c2) stayed nearly empty.
     - placement picture by unit (units6, units6e); forwarded clocks
       378.4 ps at most, 14.2 ps apart at SS (own6e)
   * - The derivative's final layout is the ECO stage's on the routed
       layout, which repairs slew with extracted wires.
     - Hold buffers added after global routing left three pins 0.7 to
       7.3 ps over the 320 ps slew limit at SS (rte6a).
     - sign-off ``electrical`` 13 of 13 (s6d, s6e)
   * - Spare cells are on a grid of 8 x 8 divisions: 59 groups.
     - 1.04% of the cell area, as 2.0's 1.02%.
     - flow logs of rte6d and rte6e
   * - Beyond four taps one capture read serves every tap that asks for
       the granted row in the same cycle (``SHARE_READS``). At four taps
       the capture buffer and the netlist stay those of release 2.0.
     - At six taps, every tap stepping alike from a long delay to a short
       one (497 to 17) needs each new word about 20 cycles after its
       write, while the long streams still read. With one read a grant,
       tap 5 was granted with 4 cycles left, where a read needs 5, and
       ``tap_miss`` was set. Four taps keep at least 10 cycles in hand.
       The plan's count of 63 of 64 slots did not settle the deadlines.
     - bench run ``test=buffer``, slot steps: ``STATUS 0x00000340 read in
       cycle 13761, after slot steps with every tap alike: tap_miss set``
       on the old RTL at six (b6old); passes with the shared reads (b6fix),
       and at both sizes with coverage and mutants (f6, f4);
       ``turaco_rte``'s netlist byte-identical to 2.0's (synth30b)

Review of the release
~~~~~~~~~~~~~~~~~~~~~

The records of release 3.0 (figures from commit d1d2025) were reviewed with
no flow run. Two findings and a verdict on the mutants miss at six.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - P1. The specification and the RTL disagreed in two places, and no
       test held either
     - The specification said that a frame's antenna-table reads come
       first and that a host table access takes effect in frame f + 1, but
       the reads start in cycle 5 and an access that arrives in cycles 0 to
       3 runs before them. Its frame timing table gave the stepper's reads
       in cycles 0 to ``N_SCAT`` - 1, where the RTL reads in cycles 1 to
       ``N_SCAT``.
     - serious
     - The signed-off RTL stays. The specification states what it does at
       both sizes: sections Frame timing, Host access cycles and Antenna
       tables define the arrival and the launch of a host access and give,
       for each arrival cycle, the frame in which a table write is read and
       the phasors it sets; the interface document follows. An oscillator
       access that arrives in cycle 63 rides the sweep of frame f + 2, as
       the same definition shows.
     - bench ``regport``: 20 table writes at chosen arrival cycles, each
       acting in exactly the stated cycle (p1b, p1c); the motion engine's
       unit bench, cases 1 to 4 (p1u); each fails on an altered copy with
       the old timing (p1alt); both parts' sign-off with the new bench in
       the release run (release30)
     - closed
   * - P2. The derivative's outline goal sat in the project's
       configuration, not the lock
     - An edit to ``signoff/turaco_rte6.toml`` could move the die-area
       bounds, which come from the first synthesis count.
     - lesser
     - The goal is in the locked limits (33,700 to 35,000 um2), and the
       project's copy is removed, so there is one source.
     - ``signoff lock``; sign-off ``goals`` reads the die at 34,316 um2
       inside the locked bounds (p2, release30)
     - closed

Verdict on the mutants miss at six (25 of 30 against 26): the attempts
differ and each aimed at a named survivor. The table timing case catches
control mutant 108 (19 of 20 in control logic, run p1m), and the five
survivors over all modules stand. The row stays pending, and release 3.0
goes out OPEN on it, as 1.2 did on its tool row.

The skew at SS stays 76.0 ps, 4 ps inside the 80 ps limit, since the
derivative's layout is the released one (rte6e's final DEF, held by
``make release-check``). A next layout of the derivative would hang antenna
table 2's gate at its leaf level, as in 2.0, or set the level per gate.

Release 2.0: memory clock gates
-------------------------------

The plan of release 2.0 (clock gates on 13 of the 14 macros, a power respin
from the RTL on the release 1.2 floorplan) was reviewed against the
requirements, the 1.2 RTL, flow hooks and clock-tree records, the SRAM and
clock gate Liberty, and the sign-off rules. Cycle behaviour, reset, shift,
equivalence and mutants hold with the gates as planned. The release 1.2
records were read again at the same time (J1).

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - K1. The kit's smallest clock gate cannot drive a macro clock pin
     - Synthesis maps its gates to ``ICGx1_ASAP7_75t_R``. Into a 25 fF
       macro clock pin it gives about 237 ps of slew at TT and 385 ps at
       SS, past the macros' 227 ps limit, and about 410 ps of insertion.
       Nothing in the flow resizes a clock gate.
     - serious
     - The RAM wrappers instantiate ``ICGx8DC_ASAP7_75t_R`` by name
       (``rtl/clock_gate.sv``), kept from repair in the flow.
     - own clock check on the final layout: gated pin slew 74.9 ps at SS
       and 32.5 ps at FF, 15 of 15 pins timed (resp1); sign-off
       ``clocks`` 22 of 22 and ``electrical`` 13 of 13 (resp1, release4)
     - closed
   * - K2. A gate hung as an ordinary sink adds its delay after the tree
     - The clock-preparation hook lifted only macro clock pins on
       core_clk. The gates' CLK pins would be ordinary sinks at leaf
       arrival (195 to 235 ps at SS in 1.2), each macro pin one gate delay
       later, about 280 ps. Skew would rise to about 85 ps, and FF hold at
       trajectory macro 5's ``wd_in[55]`` would go negative.
     - serious
     - Each gate is placed at its macro's clock pin before placement
       (``flow/gate_place.tcl``). Its CLK pin is lifted before the tree is
       built (``flow/clock_prepare.tcl``) and joined to the input net of
       the nearest leaf driver (``flow/macro_clocks.tcl``), so the gate's
       delay replaces the leaf buffer's.
     - own clock check: core_clk skew 57.1 ps and insertion 278.4 ps at SS,
       45.8 ps and 174.8 ps at FF, gated pins in func, none clocked in
       shift; FF hold at the macro inputs +11.1 ps against +11.8 ps on the
       1.2 layout (``make macro-paths``, resp1), and sign-off's worst hold
       +8.9 ps at trajectory macro 7's ``wd_in[40]`` against +9.6 ps in 1.2
     - closed
   * - J1. The 1.2 README claimed too much for the M1 row
     - The README said that no spare-cell ECO in this kit can pass the
       frozen M1 layer. That holds only for spares whose outputs carry no
       V1 via before the change, as on the release 1.1 layout.
     - lesser
     - The integration notes narrow the claim to such spares. A later
       metal-only change names in ``layers`` only what its masks keep.
     - Integration notes, section Spare cells
     - closed

Lesser findings, fixed in the plan: the scan step joins every tied-low
gate test enable to ``scan_en``, so the memory gates are kept off it by
name and stay tied low. The pin channels carry soft blockages, so the gates
are placed by script. The logic goal allows the gates' own power (19.0 mW,
not 1.2's 18.5 mW). Separate read and write gates on a capture file would
skew ``rclk`` against ``wclk``, where the interface promises the old word for
a read and a write of one row at one edge and no Liberty arc checks that
skew, so each capture file has one gate on its joined clock net. The gated
pins are listed outright. The oscillator file reads and writes every cycle
and stays ungated.

Release 1.2: the marked lane test pattern
-----------------------------------------

The plan of release 1.2 (a marked code on the DAC lanes' test pattern,
``LANE_TEST`` bit 3, and a new ``ID``, made in metal only from the release
1.1 spare cells) was reviewed against the requirements, the 1.1
specification and netlist patch, and the sign-off rules for a frozen layout.
Each serious finding below has its test or run.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - H1. ``mark`` without the parity select splits a ``dac_fclk`` period
     - Lane 0 in pattern, ``mark`` written 1 in odd cycle 101. A lane that
       reads the csr's ``mark`` directly launches 0x333 at 102 and the
       complement of ``I_m`` at 103, a period that carries neither code.
     - serious
     - Each lane takes ``mark`` into its own mark register through the
       parity select of its pattern state (``mark_select = phase ? mark :
       mark_on``), cleared by the core reset, built from a spare flop and
       spare gates of that lane's groups.
     - bench ``regport``: ``mark`` set in the pattern by 3 writes performed
       in even and 2 in odd cycles, cleared by 3 and 2, and set in the entry
       write; ``reset``: lanes entering marked; words at every ``dac_fclk``
       edge (bench12, mark3). Without the parity select a copy of the RTL
       fails ``regport``
     - closed
   * - H2. A second select on a lane flop puts a spare gate on the echo path
     - The 1.1 method keeps the old next state behind a new select. On a
       changed bit the echo path would run through the 1.1 AO21 and a
       spare AO22, with no resizing or repair allowed.
     - serious
     - The AO21s' echo inputs stay. Per lane one spare AO22 builds the
       marked ``ones`` net from the 1.1 ``ones_even`` and ``ones_odd``
       nets; only the B pins of the two changed bits' AO21s move.
     - SS setup on the six changed lane flops before and after the ECO
       (Release 1.2 ECO record, section Timing before and after)
     - closed
   * - H3. The 1.1 exceptions would blind ``frozen`` to the spares
     - Carried over, ``except`` on ``spare_*``, the lanes' registers and
       ``u_csr.lane_test*`` lets a spare resized or moved by a reused step
       pass ``base_layers``, ``placement`` and ``clock_tree``.
     - serious
     - ``[frozen]`` has no ``except``. Cells added, removed, resized and
       moved read 0.
     - ``frozen`` figures of the release run
     - closed
   * - H4. The start is not pinned to the signed-off 1.1 layout
     - A 1.2 commit that rebuilds 1.1 with its own copies of the ECO steps
       reruns the 1.1 ECO differently after an edit to a shared step, and
       ``frozen`` compares 1.2 with a drifted start.
     - serious
     - ``make start`` builds 1.1 from a snapshot of commit 2a9d8fe with
       that snapshot's own scripts (which build 1.0 from c4e256f). The
       1.1 final DEF's SHA-256 is committed; ``make start-check`` fails the
       build when the start differs. The 1.1 ECO steps are no longer in
       the tree.
     - ``make start-check``: OK on the rebuilt start, FAILED on a copy
       with one spare flop moved by 0.054 um
     - closed
   * - G1. ``make signoff`` needs a clone with history
     - The start comes from ``git archive`` of two older commits. A
       shallow clone or an exported tree cannot build it, and the README
       did not say so.
     - lesser
     - The README says that ``make signoff`` builds 1.0, then 1.1, then
       1.2, and needs a clone with history.
     - README, section Build and test
     - closed

Lesser findings, fixed in the plan: at a ``mark`` boundary the bits where
the marked codes differ from 0x333 and 0x0CC keep their level for one
change, and the specification says so. The code properties also exclude
``Q_m`` equal to the complement of ``I_m``, since a wrong edge with an I/Q
swap would then capture the right pair; the model's table test checks that
no fault and no pair of faults gives the right pair. A spare-pin
reconnection redraws V1 and M2, so the change keeps to M2 to M6 and V1 to
V5, and ``[frozen]`` keeps M1, V6 and M7 upward.

Release 1.1: the DAC lane test pattern
--------------------------------------

The plan of release 1.1 (a test pattern on each DAC lane, made as an ECO on
the release 1.0 layout, with spare cells) was reviewed against the
requirements, the released specification and the sign-off rules for a
frozen layout. Each serious finding below has its test or run.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 12 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - E1. Spare and new flops off the scan chains
     - Spare scan flops with clock, scan input and enable tied, or new
       flops left off the chains, have no clock root and sit on no chain.
       The scan flush and the every-flop-on-a-chain rule then fail.
     - serious
     - Every new and spare flop is a scan flop on a core_clk leaf, put into
       a core_clk chain just ahead of its nearest chain flop and never
       behind a synchroniser's first stage. Shift-mode hold is repaired on
       its scan net at FF. Spare flops keep only D tied.
     - scan flush and layout check on the ECO result in lane2 and
       release2: 9,611 of 9,611 flops on chains, 0 wrong bits
     - closed
   * - E2. The release 1.0 configuration would judge the wrong layout
     - The sign-off configuration of 1.0 reads the layout that the flow
       builds from the RTL. At release 1.1 it would judge the 1.0 layout,
       with ``frozen`` not applicable, or compare the ECO netlist with the
       wrong RTL.
     - serious
     - The configuration reads the ECO result. Its reference netlist is
       the 1.1 RTL's synthesis, and ``[frozen]`` starts from the 1.0 final
       layout, rebuilt from a snapshot of the release commit.
     - release2: ``--release`` PASS, ``frozen`` 7 of 7 and ``equiv`` 6 of
       6 on the ECO result
     - closed
   * - E3. A fixed delay and an even-cycle boundary cannot both hold
     - A write that reaches the core in cycle 101 enters at 104 with a
       delay of 3, one in cycle 102 at 105, an odd cycle. A bench written
       to one number fails on half the writes, and a pattern phased from
       its entry puts the even word on the falling edge.
     - serious
     - Entry and exit happen at the first even cycle at or after ``c + 2``.
       The pattern's phase is the cycle parity.
     - bench ``regport``: 18 writes, 9 performed in even and 9 in odd
       cycles
     - closed
   * - E4. The first pattern could not tell a wrong edge from a wiring fault
     - With I = 0x2AA and Q = 0x155 on even cycles and the two swapped on
       odd ones, a DAC on the wrong edge, an I/Q swap and a reversed bus
       each capture I = 0x155 and Q = 0x2AA on the rising edge.
     - serious
     - I = Q, 0x333 on even cycles and 0x0CC on odd ones. Both codes are
       unchanged by a swap or a reversal, and every bit toggles at every
       change.
     - bench ``regport`` and ``reset``: the word at every rising and
       falling forwarded-clock edge of each lane
     - closed
   * - F1. SRAM power given as one row of estimates
     - The integration notes gave the SRAM power as one 79.6 mW row of
       estimates. It is the macros' Liberty internal power plus the
       requirements' per-macro estimates (20.7 mW for the 14 macros).
     - lesser
     - The row is split into the two parts, and the notes say that the IR
       budget rests on their sum. The top's IR shares stay those of the
       signed figures.
     - Integration notes, section Power (run lane2)
     - closed

Lesser findings, fixed in the plan: the kit has no 2-input multiplexer, so
the spares and the select use AO22, AO21 and inverters. The patch is built
per changed register from the 1.0 netlist's own nets, since two flat
syntheses share no gate names. Every start cell is locked through
legalisation and repair. The select may fold into the lane flop's
synchronous-reset gate, since the combiner-to-lane path already carries the
shift and saturation. One remark was not taken: an own IR analysis at the
requirements' SRAM power alone would repeat the sign-off ``ir`` check and
give the top a second budget for one rail.
