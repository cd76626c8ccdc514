Verification
============

The testbench checks the block against the reference model in two ways. The
model computes every frame's parameters (delays, phasors, enables, shifts)
from the host accesses of a test case, and the expected read data of host
reads. The testbench's own scoreboard applies the output function of the
specification (section Output function) to the samples it drives into the
ADC lane, with the model's parameters, and compares every DAC sample.

The block comes as two parts built from one RTL: ``turaco_rte`` at
``N_SCAT`` = 4 and ``turaco_rte6`` at ``N_SCAT`` = 6. One bench checks both,
each with its own vectors (section Two sizes). A statement without a size
holds for both.

Two sizes
---------

One bench serves both parts. ``N_SCAT`` comes from a define that the
design description passes, and the part under test, its ``ID`` and its
vector folder follow from it. Any size without a part stops the build.

.. list-table::
   :header-rows: 1

   * - Item
     - ``turaco_rte``
     - ``turaco_rte6``
   * - design description
     - ``design.json``
     - ``designs/turaco_rte6.json``
   * - define ``N_SCAT``
     - none, so the bench takes 4
     - 6
   * - module under test, ``dut``
     - ``turaco_rte``
     - ``turaco_rte6``
   * - ``ID`` that every read expects
     - 0x52544503
     - 0x52543601
   * - vectors
     - ``tb/vectors``
     - ``tb/vectors6``
   * - first address past ``START_s``, unmapped
     - 0x0014
     - 0x0016
   * - the twelve runs
     - ``make bench``
     - ``make bench LEVEL=turaco_rte6``

Both vector sets come from the same case files and the same generator.
``make vectors`` empties both folders and writes ``tb/vectors`` with
``model/gen_vectors.py --out tb/vectors`` and ``tb/vectors6`` with
``--n-scat 6 --out tb/vectors6``. The generator gives each set its part's
``ID`` in the expected reads, and stops on a size that has no part.
``make vectors-check`` fails when either set differs from the committed one,
or when a folder holds a file that is not committed. In run bench30 it
failed on three bad inputs, each in a copy of the tree:

- the six-scatterer set generated but not committed: "vectors-check: not
  committed: tb/vectors6/bank_swap/adc.mem" and the other 27 files;
- a committed ``tb/vectors6/delay/host.mem`` with one line changed: the
  difference in that file, and make stopped;
- the case file of ``delay`` removed: its 8 files in both sets shown as
  deleted, and make stopped.

Every four-scatterer run keeps every check it had in release 2.0. Release
3.0 adds these checks, and each runs at both sizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Message on a miss
   * - ``regport``
     - 0x0010 + ``N_SCAT`` joins the unmapped addresses (Design review,
       section Release 3.0: Turaco-RTE6, finding L1). A write and a read of
       it must set ``unmapped``, and ``START_0`` to ``START_s`` for every
       ``s`` below ``N_SCAT`` must then read back as written
     - ``write to 0x0014: unmapped not set``; ``START_s after the unmapped
       writes``
   * - ``regport``
     - a read of capture word 2, from the even macro, returns 0, since
       zeros at the ADC pins fill the buffer after the reset
     - ``capture buffer word 2, with zeros at the ADC pins``
   * - ``buffer``
     - late start: the read side starts on ADC edges 10 and 11 after the
       reset. The adc_fclk domain leaves reset at the second rising edge,
       the first pair (edges 4 and 5) is written at the fourth rising edge,
       and the read side starts on the fourth pair written
     - ``late start: the read side started on ADC edge N, M edges after the
       reset, not 10``
   * - ``buffer``
     - stall: ``eb_underflow`` is set when adc_fclk stops, since the read
       side then needs an entry that the stopped pointer never passes
     - ``stall: eb_underflow not set``
   * - ``reset``
     - each tap alone after a reset: both banks hold one segment at delay
       100, and for each ``s`` below ``N_SCAT`` a reset of 30 ns comes
       first, then ``SCAT_EN`` with bit ``s`` alone. The echo must start in
       the first DAC cycle of a frame
     - ``tap s alone after a reset: echo from cycle N, not the first DAC
       cycle of a frame``
   * - ``buffer``
     - slot steps: every tap steps between delays 497 and 17 each frame for
       5 frames, first with each tap in turn one sample ahead, then with
       every tap alike. ``tap_miss`` must stay 0 and the DAC lanes must
       carry the echo in at least one frame's worth of cycles
     - ``after slot steps with tap s one sample ahead: tap_miss set``;
       ``after slot steps with every tap alike: tap_miss set``; ``slot
       steps, case k: DAC lanes non-zero in N of 320 cycles``

The regport run prints what it touched: "START_0 to START_5 read back; 9
unmapped addresses, 0x0016 the first past START_5" at six scatterers. In
run bench30 each tap's echo started in cycle 135, the first DAC cycle of
frame 2, at both sizes. A copy of ``csr.sv`` whose ``START_s`` window
reaches one address past ``START_(N_SCAT-1)``, kept outside the repository,
fails ``regport`` at four with ``write to 0x0014: unmapped not set``. The
bench of release 2.0 passes it (run bench30).

The slot steps print one line a case: "slot steps: every tap alike, delays
497 and 17, 5 frames, DAC lanes non-zero in 314 cycles" at six. In run f6
every case kept the lanes non-zero in 314 of 320 cycles, and in run f4 in
250 to 314 of them. On the RTL before the shared capture reads (Turaco-RTE
specification, section Capture buffer at six taps) the case with every tap
alike fails at six with ``STATUS 0x00000340 read in cycle 13761, after slot
steps with every tap alike: tap_miss set`` (run b6old). The RTL with the
shared reads passes it (run b6fix). A probe of the bench outside the
repository recorded the grant margin of every tap read (Turaco-RTE
specification, section Capture buffer and tap engines). In run ``buffer``
the least was 13 cycles at six and 10 at four, and in the ``delay`` vectors
11 and 10, where a read needs 5 (run slots32f). The bench cannot hold these
figures, since the sign-off keeps it outside the block, where no grant
shows, and runs it on the netlists as well. The datapath unit bench holds
the unit's slot count and grant margins at both sizes (section Open items).

The results at both sizes:

.. list-table::
   :header-rows: 1

   * - Check
     - ``turaco_rte``
     - ``turaco_rte6``
     - Run
   * - bench runs
     - 12 of 12
     - 12 of 12
     - f4; f6
   * - throughput; latency, RTL
     - 100%; 19 cycles
     - 100%; 19 cycles
     - f4; f6
   * - ``STATUS`` reads, ``tap_miss`` set
     - 166, none
     - 170, none
     - f4; f6
   * - lines covered
     - 1,296 of 1,296
     - 1,298 of 1,298
     - f4; f6
   * - branches covered
     - 671 of 672
     - 671 of 672
     - f4; f6
   * - mutants over all modules (bar 26)
     - 26 of 30, the survivors of release 2.0
     - 25 of 30, a miss
     - f4, p1m, q1m and release31; f6, s6e, p1m, q1m and release31
   * - mutants in control logic (bar 14)
     - 19 of 20
     - 19 of 20 (18 before the table timing case)
     - f4, p1m, q1m and release31; p1m, q1m and release31 (f6 and s6e
       before)
   * - four-state run: ``ID`` read; unknown control outputs
     - 0x52544503; 0 of 4,884 samples
     - 0x52543601; 0 of 4,884 samples
     - bench30; bench30 and own6e
   * - scan flush of the final netlist, 8 chains
     - 9,615 flops, 3,158 cycles, 0 wrong
     - 12,899 flops, 4,268 cycles, 0 wrong
     - latency4; own6e
   * - latency at the pins, SS and FF
     - 15.615 and 15.403 ns, 20 cycles
     - 15.602 and 15.413 ns, 20 cycles
     - latency4; own6e and views6e
   * - latency of the RTL at 48 phases
     - 15.208 ns, 19 cycles
     - 15.208 ns, 19 cycles
     - latency4; own6e
   * - gate test
     - 0 pulse, glitch and data misses
     - the same test, which does not depend on the size
     - gates1

Runs f4 and f6 ran the bench with the slot steps on the RTL with the shared
capture reads. Run bench30, on the RTL and bench before them, gave the same
bench and mutant figures with 1,293 of 1,293 lines, 670 of 671 branches,
and 160 and 162 ``STATUS`` reads.

The four-state bench takes its size from the same define and reads ``ID``.
In run bench30 it stopped at the build at size 5 ("macro FOURSTATE_PART_5
is not defined"). A copy of ``turaco_rte6`` that reads ``turaco_rte``'s
``ID``, kept outside the repository, failed with "fourstate: N_SCAT 6, ID
52544503, expected 52543601". The gate test runs the three gated RAM
wrappers, which both parts share, so one run holds for both (section Memory
clock gates). Section Coverage and mutants gives the survivors at six.

Test cases and vectors
----------------------

A test case is a JSON file in ``tests/cases/``. The model's vector generator
turns each into a folder ``tb/vectors/CASE/`` of ``$readmemh`` files at four
scatterers, and ``tb/vectors6/CASE/`` at six. The
vectors are generated files: they are committed with their generator and say
so in their first line (a ``//`` comment).

``host.mem``, one host access a line, 17 hex digits (68 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 67:52
     - ``frame``: the access starts at cycle 0 of this frame, or as soon
       as the access before it has ended, whichever is later
   * - 51:48
     - ``kind``: 1 write, 0 read and compare, 2 read without compare
   * - 47:32
     - ``addr``
   * - 31:0
     - ``data``: write data, or the expected read data

The model assumes that an access started at cycle 0 of frame ``f`` reaches
the core within frame ``f``. A case never starts two accesses that must act
in the same frame. The last line has ``frame`` = 0xFFFF and ends the list.
The frames need not increase: an access whose frame has passed starts as soon
as the one before it has ended.

The model also assumes that every access ends within a fixed time of its
start, and the testbench must check that it does:

.. list-table::
   :header-rows: 1

   * - Access
     - Ends within
   * - register, trajectory bank
     - 128 cycles (2 frames)
   * - antenna table, capture buffer
     - 192 cycles (3 frames)
   * - oscillator entry
     - 256 cycles (4 frames)

An access has ended when the testbench may raise ``reg_req`` for the next
one. For a read without compare, ``data`` holds the model's prediction where
it has one (``FRAME``, for example), and 0 otherwise.

``params.mem``, ``N_SCAT + 1`` lines a frame from frame 0, 22 hex digits
(88 bits) a line. The first line of a frame holds the three shifts in bits
11:0 (as ``SHIFT``). Line ``1 + s`` holds scatterer ``s``: bits 87:84
``en``, bits 83:72 the delay, bits 71:48, 47:24 and 23:0 the phasors of
antennas 0, 1 and 2 as ``{I[11:0], Q[11:0]}``. The file holds one frame more
than the run, so that the last samples of the run have their parameters.

``adc.mem``, one ADC sample a line, 4 hex digits ``{I[7:0], Q[7:0]}``,
driven on consecutive adc_fclk edges (rising first) from cycle 0 of the
start frame. It holds a sample for every cycle to the end of the run and one
frame more. Where a case is quiet the samples are 0.

``case.mem``, one line of 8 hex digits each: ``N_SCAT``, the number of
frames in ``params.mem``, the frame at which the testbench starts the ADC
lane, the number of ADC samples, and the frames to run.

Reference model
---------------

``model/turaco_model.py`` is written from the specification alone. It models
the frame sequencer, the trajectory step (restart, dwell, phase, clamp), the
bank swap, the oscillator sweep with host accesses riding it, the antenna
tables and the phasor unit, the register map with ``STAGE``, and the output
function (rounding, saturation and the saturation counts). It gives the
DAC lanes' test pattern cycle by cycle, unmarked and marked, and computes
the fault table of the marked codes. It imports
``sin10`` and ``cos10`` from ``model/sine_table.py``, which also writes the
RTL's sine ROM, and otherwise uses the Python standard library only.

The model works frame by frame. In each frame it first performs the cycle 0
events and the motion engine's work, then the host accesses that reach the
core in that frame, in order. It stops with an error, rather than guess,
where a result depends on something it does not know:

* a segment, table entry or oscillator entry that was never written is used
  (the macros are not cleared, so every case writes all 64 oscillator
  entries first);
* a STATUS read falls in the frame in which the motion engine sets
  ``delay_clamped``;
* a STATUS read or clear comes before the elastic buffer has surely
  started (two frames after the ADC start). Until a case writes 1 to the
  elastic-buffer flags after that, the model does not predict them;
* a ``SAT_COUNT`` read or clear falls within 16 cycles of a frame in which
  that antenna saturates.

``swap_pending`` reads 1 only in the frame of the swap write, and the next
access cannot be sure to arrive in that frame, so the cases read it as 0
after the swap has acted.

The generator, ``model/gen_vectors.py``, runs each case under four access
schedules: every access taking its whole time from the table above, none of
it, and two seeded random choices in between. It requires the same
parameters for every frame and the same data for every compared read under
all four. For ``SAT_COUNT`` reads it also moves the ADC samples against the
frames by 2 to 24 cycles, drops up to 16 samples at the start, and moves the
counting cycle, and requires the same counts. A case that fails these checks
is reported and gets no vectors.

You regenerate both sets with ``make vectors``, or one with ``python3
model/gen_vectors.py`` (every case, or name the cases), whose ``--n-scat 6``
builds the six-scatterer set and ``--out`` names the folder. The output is
the same on every run. ``python3 -m pytest model`` checks the model against
worked figures of the specification and checks that the committed
four-scatterer vectors are current. pytest is the only package it needs
beyond the standard library. ``make vectors-check``, which CI runs,
regenerates every case at both sizes and fails when the result differs from
the committed vectors (section Two sizes). It failed as it should on a
commit that lengthened one case by a frame without regenerating its vectors.

Case files
~~~~~~~~~~

A case gives ``run_frames`` (frames after the ADC start), the ADC stimulus
and a list of operations. Each operation has a ``frame``: a number,
``"after"`` (the first frame by which every earlier access has surely ended,
so the operation starts at cycle 0 of it), ``"after+K"`` or ``"adc+K"``
(relative to the ADC start).

.. list-table::
   :header-rows: 1

   * - Operation
     - Accesses
   * - ``write``, ``read``
     - one register access, by name (``SCAT_EN``, ``START3``) or address
   * - ``segment``, ``trajectory``
     - a segment, or a ring of segments with fields interpolated or cycled,
       written through ``STAGE`` (skipped when it already holds the high
       half; the word write then follows 2 frames later)
   * - ``oscillator``, ``antenna``
     - one entry or a range of entries
   * - ``read_word``
     - a 64-bit window read and the ``STAGE`` read after it
   * - ``adc_start``
     - the frame at which the testbench starts the ADC lane

ADC bursts are random, constant, or pulses like the device's (a five-sample
pulse in one of eight directions, with noise), placed by frames after the ADC
start. Each case has its own seed.

Cases
~~~~~

Every case first writes all 64 oscillator entries, the antenna-table entries
it uses and its trajectories into bank B, swaps to bank B, clears
``STATUS`` once the ADC runs, and reads ``STATUS`` later, so that
``tap_miss`` is checked at 0. Frames are the whole run, setup included; the
setup is host-bound and quiet.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - What it exercises
   * - ``workload``
     - 1,352
     - six moving, breathing scatterers (four act at ``N_SCAT`` = 4) on
       random samples for 600 frames:
       steps of one approaching and receding, jumps of hundreds, 12 and 13,
       Doppler, oscillators on every scatterer and two with owners 6 and 7,
       antenna gain and phase per angle, a scatterer disabled and restarted.
       Scatterer 3 takes the jumps and the restart, so that both act at
       ``N_SCAT`` = 4. The throughput and activity run
   * - ``delay_limits``
     - 979
     - delays 0, 12, 13 and 1,005 on separate taps, and 1,004 on tap 3
       while taps 0 and 1 are clamped; 1,006 and 1,023 clamped to 1,005
       with ``delay_clamped`` read, cleared and set again; every tap at
       500, 13, 12, 1,005 and 0 together; taps 1 and 3 alternating 12 and
       13 every frame in opposite phase; tap 1 stepping from 17 to 23, 24,
       25 and 26 while taps 0, 2 and 3 stay at 24 (section Coverage and
       mutants), with ``STATUS`` read after it
   * - ``delay``
     - 948
     - steps of one sample a frame approaching and receding (600, 200, and
       across 13 and 12 both ways); every tap from 105 to 505 and back at
       once (second review, case 3); steps of hundreds every second frame,
       0 to 1,005, on every tap
   * - ``bank_swap``
     - 738
     - four swaps under load, with delays jumping by about 800; rings in
       all four macros of each bank; bank A loaded while B is active; a
       refused write to the active bank, read back unchanged, with
       ``active_write``; ``active_bank`` after each swap; register
       read-back, unmapped reads and writes, a capture-buffer write
   * - ``oscillators``
     - 552
     - host writes and reads of oscillator entries while the sweep runs:
       entries 0 and 63, two entries on one scatterer, new step and
       amplitude on a running entry, owners 6 and 7, a stopped entry,
       unused bits kept; stationary scatterers, so the oscillators alone
       move the phasors
   * - ``saturation``
     - 1,527
     - full-scale pulses at the largest gain with shifts 0, 4 and 15, then
       antenna 2 at shift 0; ``SAT_COUNT`` read and cleared between bursts;
       1,030 frames of constant input, so that every count stops at 65,535
   * - ``frame_changes``
     - 730
     - delay, angle, gain (0 included) and Doppler changing every frame,
       with phase steps of half a turn; ``SCAT_EN`` and ``SHIFT`` written
       in turn every second frame, shifts from 0 to 15

The cases together run 6,826 frames (about 437,000 cycles), at either size.

The cases were first written for six scatterers. At ``N_SCAT`` = 4,
``START4``, ``START5`` and bits 5:4 of ``SCAT_EN`` are unmapped, and
oscillator owners 4 and 5 are ignored. The content that only scatterers 4
and 5 carried now lies on scatterers 0 to 3 as well: 1,004 and the 12 and
13 alternation in ``delay_limits``, the steps of hundreds in ``delay``,
and the jumps, the restart and the oscillators of entries 0 and 63 in
``workload``. What scatterers 4 and 5 still carry elsewhere repeats what
scatterers 0 to 3 do (``bank_swap``, ``frame_changes``, ``oscillators``,
``saturation``). At ``N_SCAT`` = 6 every scatterer of every case acts, with
the same frames, host lists and ADC stimulus.

The quiet setup takes 23% (``saturation``) to 89% (``delay``) of a
case's frames. It stays, because the macros are not cleared, so the model
must know every oscillator entry, and because the model budgets every
access at its whole time limit. The scoreboard no longer searches the quiet
frames (section Testbench runs), so the setup costs only simulation, about
0.5 ms of wall time a frame.

Testbench runs
--------------

``design.json`` lists twelve runs of ``tb/turaco_rte_tb.sv``, and
``designs/turaco_rte6.json`` the same twelve with ``N_SCAT`` = 6. Each starts
from the reset and prints its progress. A vector run records every DAC
sample and then aligns the record with the output function: it keeps every
pin-to-DAC offset, frame offset and first stored sample that explains all
samples so far, and fails when none is left. A sample of a frame in which
every scatterer is disabled must be 0 under every alignment, so the
scoreboard checks it for 0 and skips the search there. ``+inject=expected``
flips one expected bit and ``+inject=observed`` one recorded bit in a quiet
frame, and both runs fail as they must.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Simulated
     - Wall time at four; six
   * - ``test=workload``
     - the ``workload`` case, then a reset and an echo at each of 12
       adc_fclk phases; prints the latency and throughput figures
     - 84 us
     - 1.96 s; 1.97 s
   * - ``test=vectors`` (6 runs, one case each, each at its own adc_fclk
       phase)
     - every DAC sample against the output function, every compared read,
       the access time limits, ``tap_miss`` and the buffer flags at 0
     - 28 to 78 us
     - 0.63 to 2.08 s; 0.67 to 2.13 s
   * - ``test=buffer``
     - adc_fclk late after the reset, with the read side starting on ADC
       edges 10 and 11 after it; stopped in operation (``eb_underflow``,
       ``eb_stall``, no restart loop), restarted on the fourth pair written,
       recentre; then the slot steps, each tap in turn one sample ahead and
       then every tap alike, with ``tap_miss`` read after each
     - 16 us at four, 20 us at six
     - 0.50 s; 0.54 s
   * - ``test=reset``
     - first reset of 30 ns from a random power-up state; resets in each
       reg_clk cycle of a read with the echo running over stale capture
       words, two of them with lanes in test pattern (lanes 0 and 2
       unmarked, then all three marked); ``LANE_TEST`` 0 after each; all
       three lanes unmarked after the marked reset; ``reg_req`` held across
       the reset; a write in each of the first four reg_clk cycles after
       the reset; then each tap alone after a reset, its echo from the first
       DAC cycle of a frame
     - 35 us
     - 0.80 s; 0.62 s
   * - ``test=reset_sweep``
     - resets of 30 ns swept over every core_clk cycle of a register write,
       after an even count with the request dropped, and with it held;
       16 resets over one adc_fclk period with the echo running; two resets
       with adc_fclk stopped
     - 108 us
     - 1.71 s; 1.86 s
   * - ``test=reset_repeat``
     - resets of 30 ns swept over every core_clk cycle of a write after an
       odd count with the request dropped, and in 50 ps steps over the
       first core_clk cycle after a reg_clk edge
     - 36 us
     - 0.57 s; 0.61 s
   * - ``test=regport``
     - register map, ``STAGE`` words, refused and unmapped accesses with
       0x0010 + ``N_SCAT`` among them, every ``START_s`` read back after
       them, ``reg_req`` held through the acknowledge, the swap flags; then
       the lane test pattern during echoes, unmarked and marked, and
       ``SAT_COUNT`` under it (section Lane test pattern); then 20
       antenna-table writes, each in a chosen arrival cycle (section Frame
       timing cases)
     - 33 us at four, 34 us at six (runs p1b, p1c)
     - 0.92 s; 0.80 s (runs p1b, p1c)

The simulated and wall times are those of run bench30, sign-off's bench
check of the release 3.0 bench at four and at six scatterers, except those
of ``test=buffer``, which come from runs f4 and f6 with the slot steps, and
those of ``test=regport``, which come from runs p1b and p1c with the table
timing cases (25 us, 0.43 s and 0.47 s before them). The simulated times are
equal at both sizes but for ``buffer`` and ``regport``, and the twelve
runs took 12.41 s together at four and 12.83 s at six in run bench30
(``rtl_simulation_s``), 15.92 s and 14.24 s in runs f4 and f6, and 14.90 s
and 21.60 s in runs p1b and p1c, with other simulations beside them. The
checks that release 3.0 adds lengthen ``reset`` from 25 us to 35 us,
``regport`` from 24 us to 25 us, and ``buffer`` from 10 us to 16 us at four
and 20 us at six. Run bench12, a sign-off bench check (``--only lock,design,bench``, 4
cores) on the release 1.2 RTL of commit 5c2657d with the release 1.2 bench,
gave 24 us and 0.40 s for ``regport`` and 25 us and 0.42 s for ``reset``,
and the twelve runs took 14.8 s together (``rtl_simulation_s``). Run
bench11, on the release 1.1 RTL of commit 62bfe21, gave 22 us and 0.54 s for
``regport`` and 25 us and 0.39 s for ``reset``, 9.93 s for the twelve runs
on a loaded machine. In the whole sign-off run lane2 (commit 59f4a52) they
took 8.9 s (``rtl_simulation_s``), each within its 12 s. A whole run on
commit 2310259, with the ``tap_miss`` reads below, gave 1.19 s for
``workload`` and 0.40 to 1.43 s for the vector runs. Before those
reads the sign-off's bench check measured 7.6 s for the twelve runs together
(``rtl_simulation_s``, with the cases of section Coverage and mutants),
against 7.1 s before them and 55.4 s before the scoreboard skipped quiet
frames. The latency figure is 19 cycles and the throughput figure 100%.

Release 2.0 runs the same bench, unchanged since release 1.2 (commit
c2172f8), on the RTL with the memory clock gates. The bench is locked:
sign-off's lock check found 0 of 41 locked files missing or changed in runs
resp1 and resp2. In run resp1 the bench check passed 17 of 17 items, all
twelve runs among them, and in run resp2 the twelve runs took 12.6 s together
(``rtl_simulation_s``). The latency figure stayed at 19 cycles and the
throughput at 100%.

Release 3.0 changes the bench for two sizes (section Two sizes), and the
bench is no longer locked: sign-off's lock check holds 2 files in run
bench30. Every four-scatterer run keeps every check it had. In run bench30
the bench check passed 17 of 17 items at each size, all twelve runs among
them, and again in runs f4 and f6 with the slot steps. The latency figure is
19 cycles and the throughput 100% at both sizes.

Every run checks that no tap misses its stream. The check goes through the
register port, so it runs alike on the RTL and on both netlists.

- Every ``STATUS`` read fails on ``tap_miss``, whether a test, a case's host
  list or the end of a case makes it.
- No ``STATUS`` write clears ``tap_miss``. The bench drops bit 6 from its own
  writes and from those of the host lists, so a miss stays set until a read
  shows it.
- The bench reads ``STATUS`` at the end of every run, and before every reset
  once a scatterer has been enabled since the last reset. A tap streams only
  after such an enable, and a reset clears the bit.

In the sign-off's bench check with these reads, the twelve runs read
``STATUS`` 140 times (1 to 32 a run), and none had ``tap_miss`` set. In run
bench30 the twelve runs read it 160 times at four and 162 times at six (1 to
43 a run), and in runs f4 and f6, with the slot steps, 166 and 170 times.
None had ``tap_miss`` set. The
sign-off's gatesim check made the same reads in all 96 runs on the two
netlists from the four starts, with the same result. The RTL runs took
6.88 s together (``rtl_simulation_s``), against 6.78 s without the
reads in the same session. A copy of the tap engine that fetches no word
while the tap still selects zeros after a reset, kept outside the
repository, misses after each reset of run ``test=reset``. The run then
fails with ``STATUS 0x00000140 read in cycle 1791, before reset 1: tap_miss
set``, 8 times. The bench as it was before these reads passes that copy.

The reads moved the runs' timing, and ``reset_sweep`` then stopped adc_fclk
just as a rising edge was due. That edge and its falling edge came after the
bench had taken the stop, and the read side seemed to start 6 edges after the
stop. The bench now takes the stop only after an edge that was already due.

The check has one gap. A miss after the last read and before a reset is not
seen. In these runs that time is 47 to 131 ns, up to 163 core_clk cycles.
The sign-off keeps the bench outside the block, so the cycle-by-cycle check
on each tap's ``tap_miss`` output stands in the datapath unit bench
(section Coverage and mutants).

Lane test pattern
-----------------

Release 1.1 adds ``LANE_TEST`` (Ports and registers, sections Register map
and DAC lanes). Release 1.2 adds its bit 3 ``mark`` and the marked codes
(Turaco-RTE specification, section Lane test pattern). Runs ``regport`` and
``reset`` check both at the DAC pins.

The bench checks every lane at every edge of its ``dac_fclk``. At each rising
and falling edge it takes the lane's 20 data bits. A lane that its own model
of ``LANE_TEST`` puts in the pattern must carry 0x333 on I and Q at a rising
edge and 0x0CC at a falling edge. With the mark state set in that model it
must carry 0x332 on I and 0x331 on Q at a rising edge, and 0x0CD and 0x0CE
at a falling edge. The model takes bits 3:0 of the value in effect at the
odd cycle before each even cycle, so lanes and mark change at the same
boundary. Every word is checked exactly, so the two bits that keep their
level at a mark boundary (I bit 0, Q bit 1) are checked too. Every other
lane must carry the identity
echo, the same sample on each lane not in the pattern, with the ADC edges
consecutive from one cycle to the next across any time in which every lane
is in the pattern. The edge words must equal the words sampled at mid-cycle.

The bench measures the cycle ``c`` in which each write is performed, never
reads it from the design. ``FRAME`` gives the frame in which a read is
performed. FRAME reads launched at reg_clk edges a few cycles before a frame
boundary bound the offset from the launch cycle (the bench's own core_clk
count at the launching reg_clk edge) to the cycle of the access. Six or seven
reads fix it at 5 cycles. The bench then chooses each ``LANE_TEST`` write's
launch edge so that ``c`` is even or odd as the case asks, at least 50 ps
from any core_clk edge, and expects the change at the first even cycle at or
after ``c + 2``.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Checks
   * - ID of the part
     - every run
     - ``ID`` reads 0x52544503 (``turaco_rte``, releases 1.2 and 2.0) or
       0x52543601 (``turaco_rte6``) wherever the bench or a host list reads
       it
   * - register
     - ``regport``
     - ``LANE_TEST`` reads 0 after the reset; 0xFFFFFFF0 written reads 0
       and 0xFFFFFFF8 reads 8 (bits 31:4 read 0, bit 3 reads back); 5
       reads back 5, 0 reads 0, 8, 9, 0xC and 0xF read back; no
       ``unmapped`` after writes and reads of 0x0006; 0x0007 still sets
       ``unmapped``
   * - each lane alone
     - ``regport``
     - lane 0 enters on an even ``c`` and leaves on an odd one, lane 1 the
       reverse, lane 2 enters on an even ``c`` and leaves on an odd one
   * - lanes together
     - ``regport``
     - lanes 0 and 2 (value 5); lane 0 handing over to lane 1 in one write;
       lanes 1 and 2, then all three, then none; all three on and off again
       in the other parities
   * - other lanes and exit
     - ``regport``
     - the lanes not in the pattern carry the echo at every edge; the exit
       cycle carries the echo sample that follows the last one sent
   * - ``SAT_COUNT`` under the pattern
     - ``regport``
     - with a gain of 6 the echo saturates at shift 0 and not at shift 4;
       lane 0 in the pattern for three frames of saturation; each
       ``SAT_COUNT`` equals the saturated words seen at the pins of lanes 1
       and 2 (256), and lane 0 shows none at its pins
   * - core reset
     - ``reset``
     - lanes 0 and 2, and all three, in the pattern when a reset in
       mid-access comes; the data are 0 in the reset; ``LANE_TEST`` reads 0
       after it; the next echo checks every lane
   * - both parities
     - ``regport``
     - the run fails unless writes that enter and writes that exit are each
       performed in an even and an odd cycle
   * - mark alone
     - ``regport``
     - 0xFFFFFFF8 and then 8 written with no lane in the pattern: every lane
       keeps its echo
   * - mark before entry
     - ``regport``
     - lane 0 enters (value 9) while the mark is already set, and starts
       marked
   * - mark in the entry write
     - ``regport``
     - lane 2 (0xC) and all three lanes (0xF) enter marked from 0 in one
       write, at one boundary
   * - mark set and cleared in the pattern
     - ``regport``
     - lane 0 cleared in an even ``c``, set in an odd one, cleared in an
       odd one, set in an even one; lane 1 cleared and set in even cycles,
       lane 2 in odd ones, all three in even ones. The run fails unless a
       set and a clear are each performed in an even and an odd cycle
   * - mark at a handover and at exit
     - ``regport``
     - lane 0 marked hands over to lane 1 marked in one write (0xA); lane 1
       leaves while the mark is set at the same boundary (8); all three
       leave while the mark is cleared at the same boundary (0)
   * - mark at the pins
     - ``regport``
     - the run fails unless each lane shows marked words and at least one
       mark boundary while it stays in the pattern
   * - mark across a core reset
     - ``reset``
     - all three lanes marked (0xF) when the reset in mid-access comes; the
       data are 0 in the reset; ``LANE_TEST`` reads 0, bit 3 included;
       then all three lanes enter without the mark (7) and carry 0x333 and
       0x0CC

In run bench12 the regport run made 38 ``LANE_TEST`` writes (20 in even
cycles, 18 in odd), 19 entries and 19 exits, and checked the pattern word at
3,072, 1,660 and 1,860 edges of lanes 0, 1 and 2, of them 824, 600 and 700
marked. It set the mark in the pattern by 3 writes in even cycles and 2 in
odd ones, and cleared it by 3 and 2; lanes 0, 1 and 2 showed 6, 4 and 4
mark boundaries. The reset run checked 595, 374 and 595 pattern words, 260
on each lane marked. Run bench11, on release 1.1, made 18 writes and checked
1,884, 848 and 934 edges.

In run bench30, with the release 3.0 bench, the regport run made 19 entries
and 19 exits at both sizes, with 6, 4 and 4 mark boundaries. It checked the
pattern word at 3,034, 1,672 and 1,872 edges at four, 798, 574 and 674 of
them marked, and at 3,010, 1,660 and 1,860 edges at six, 824, 600 and 700 of
them marked. The reset run checked 595, 374 and 595 pattern words, 260 on
each lane marked, at both sizes.

Two outcomes cannot be reached from the pins. The closest two writes the
port performed were 112 cycles apart, so two writes never meet at one
boundary, and no read is performed in the cycle of an entry. The reference
model's tests state both outcomes.

The reset of each lane's mark state cannot be seen at the pins. The core
reset also clears the pattern state and ``LANE_TEST``, so no lane is in the
pattern in cycle 0, and in cycle 1, the first odd cycle, the parity select
replaces the mark state by ``mark``, which the reset has cleared. An altered
copy without that reset passes every run (below). The read-back of
``LANE_TEST`` after each reset checks the reset of bit 3 itself.

The reference model computes the fault table of the specification from
I_m and Q_m, and a test fails on codes that break a property. Two copies of
the model, kept outside the repository, show it. With Q_m = 0x0CD, the
complement of I_m, ``test_marked_codes_meet_properties`` fails with ``I_m
equals the complement of Q_m`` first, and wrong edge and I/Q swap capture
one pair. With I_m = 0x333 it fails with ``I_m is an unmarked word`` first,
and a reversed I bus captures the right pair.

Memory clock gates
------------------

Release 2.0 gates the clocks of 13 macros (Turaco-RTE specification, section
Memory clock gates), and ``turaco_rte6`` keeps the same 13 gates. The gates
change no output, so the top-level bench sees them only through the macros'
function. A gate that drops an edge at which
its macro reads or writes gives wrong read data, and the bench's checks
fail. A gate that passes an edge at which its macro is idle changes nothing
that the bench can see. Two own checks therefore hold the gates, and Own
checks, section Memory clock gates, gives their details.

- The gate test (``make gate-test``, ``tests/gates/memory_clock_gate_tb.sv``)
  runs the three gated RAM wrappers with their macro models and a model of
  the gate cell. Over 40,000 cycles of random enables, addresses and data,
  with ``scan_en`` in bursts, it checks that each macro clock pin pulses
  exactly in the cycles whose masked enable is high, never in shift, that
  each pulse starts on a core clock rising edge, and that the read data
  equal a reference memory's. A capture row read and written at one edge
  returns the old word. In run gates1 it found 0 pulse, 0 glitch and 0 data
  misses, with 120,006 read checks and 3,214 same-row reads and writes. Both
  parts share the wrappers, so the test does not depend on the size, and
  that run holds for both.
- On a copy of the gate whose enable acts one cycle late
  (``tests/cases/clock_gate_late.sv``), the test reported 33,372 pulse misses
  and 72,624 data misses in run gates1, and ``make gate-test-late`` passed
  because it saw them.
- The duty script (``make duty``, ``scripts/macro_duty.py``) binds monitors
  into the top-level bench's workload run, on the release 2.0 RTL and on the
  release 1.2 RTL of commit cbe8af6. In run duty1 both RTLs gave the same
  enable counts at all 17 macro clock pins over 104,365 cycles, and in
  release 2.0 each gated pin took one clock pulse per cycle of its gate
  enable. The capture gates were open in 39.0% and 38.9% of the cycles, the
  antenna tables' in 2.34%, the trajectory macros' in 0% to 2.31%. The duty
  script reads ``design.json``, so it runs ``turaco_rte``'s RTL at either
  ``LEVEL``.

Weaknesses of these checks:

- The gate cell model, ``tests/models/ICGx8DC_ASAP7_75t_R.v``, is the
  project's own behavioural model, not the kit's. The unit benches, the gate
  test, the duty runs, the four-state run and the latency sweep's RTL runs
  use it. Sign-off's bench and gate-level runs take a model of their own
  made from the kit's cell.
- The gate test shows the gates' function, not their timing. Its stimulus
  comes from a clocked block, as the core's enable flops give it. The timing
  of each enable against its gate is the timer's (Own checks, section Macro
  paths).
- The duty comes from one workload, whose trajectories use trajectory macros
  0 and 4 only. The gated clocks of the other six trajectory macros are
  exercised by ``bank_swap``, which puts rings in all eight, and by the gate
  test, but their duty was not measured.
- No duty run was made at six scatterers. The capture files' gates are open
  in about 46% of the cycles by their Liberty internal power (run s6e), a
  figure that no monitor has counted.

Resets
------

``rst_n`` is the only reset pin, and the block synchronises it into each
domain, so a domain's reset is what that domain sees of a pulse. Every
reset below is 30 ns long, the specification's minimum. The runs whose
subject is not the reset start with a pulse of 40 ns. The edges of every
pulse are kept at least 40 ps from the clock edges, because the simulator
orders the events of one instant freely.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Checks
   * - first reset from a random power-up state
     - ``reset``
     - ID, ``SCAT_EN`` and the DAC lanes after the reset; no output is
       judged before the reset has acted
   * - core_clk domain in mid-traffic
     - ``reset``, ``reset_sweep``, ``workload``
     - DAC data 0 and ``dac_fclk`` 0 from the third core_clk edge of the
       reset; ``dac_fclk`` rises in cycle 0; the echo resumes with no
       sample older than the reset, though the capture macros hold
       samples from before it
   * - reg_clk domain in mid-access
     - ``reset``, ``reset_sweep``, ``reset_repeat``
     - no ``reg_ack`` while the port is in reset; a dropped access is not
       acknowledged after the reset; a held request starts exactly one
       access; the written register reads its reset value after a dropped
       write and the written value after a held one
   * - adc_fclk domain in mid-traffic
     - ``reset_sweep``, ``workload``
     - the fall at 16 phases of one adc_fclk period, and the pulse at
       12 adc_fclk phases; ``eb_running`` and no buffer flag after each;
       the echo resumes at a latency of 19 cycles
   * - first access after each reset ends
     - ``reset``, ``reset_sweep``, ``buffer``
     - a register access raised in each of the first four reg_clk cycles;
       the first DAC cycle; the first ADC samples written after the
       adc_fclk reset (late adc_fclk), with the read side starting on the
       fourth pair
   * - core_clk and reg_clk domains reset without the adc_fclk domain
     - ``reset_sweep``
     - adc_fclk stands through the pulse, so its domain keeps its pointer;
       the read side starts on the fourth pair written after adc_fclk
       returns; no buffer flag after a clear

The sweep over a register write starts 2 core_clk cycles before the
write's launch edge and ends one reg_clk cycle after its acknowledge, in
steps of one core_clk cycle (74 resets). It runs after an even and an odd
number of accesses since the last reset, so that the request toggle is 0
and 1 when the reset comes. The adc_fclk sweep steps the fall by 100 ps over
one adc_fclk period, which moves it over every phase of the Gray pointer's
crossing. The 30 ns pulse then ends at the matching phases.

A reset of the reg_clk or adc_fclk domain without the core_clk reset is not
tested. core_clk runs whenever the block is in use, so the core_clk domain
sees every pulse of the minimum length. Stopping core_clk also stops the
DAC clocks and lies outside the specification, whose minimum pulse assumes
every clock running.

The register-port hazard that a reviewer suspected was checked in both
forms. Before the fix, a 30 ns reset whose fall landed within about 0.5 ns
after a reg_clk edge, after an odd number of accesses, repeated the last
access: the reg_clk reset cleared the request toggle at the third edge, which
the core saw after its own reset had ended. Run ``reset_repeat`` showed it in
2 of 74 resets of the core_clk sweep and 6 of 18 of the 50 ps sweep. The
core now takes a toggle change only while the reg_clk side is out of reset,
and ``reset_repeat`` and ``reset_sweep`` pass. No sweep acknowledged a
dropped access. Two altered copies of the register port, kept outside the
repository, show that these checks tell a good port from a bad one.

Findings and their checks
-------------------------

Each design-review finding that a simulation can show is checked by the
runs below. The checks are the bench's own messages.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Check
   * - R1. Elastic buffer centred at half depth
     - ``workload``, every vector run
     - latency figure at 19 cycles over 12 adc_fclk phases; ``zero-delay
       latency N cycles is outside 1 to 20``; ``case C: zero-delay latency N
       cycles exceeds 20``
   * - R2. Oscillator file without a free port
     - ``vectors`` with ``oscillators``
     - ``host line N ... read gave ..., expected ...`` for every oscillator
       read; DAC samples against the output function with the phasors that
       the written entries move
   * - R3. Fixed read slots equal to the consumption rate
     - ``vectors`` with ``delay``
     - DAC samples against the output function; ``case delay: tap_miss set``
   * - R4. Frame parameters switched in one cycle at every depth
     - ``vectors`` with ``frame_changes``, every vector run
     - ``frame boundaries reach the DAC pins N cycles after the select, not
       7``; DAC samples at every frame boundary
   * - R5. Window range overstated
     - ``vectors`` with ``delay_limits`` and ``delay``
     - DAC samples at delays 12 and 13, and at steps between them
   * - R8. Largest delay short of the receive window
     - ``vectors`` with ``delay_limits``
     - DAC samples at 1,004 and 1,005; 1,006 and 1,023 clamped; the
       ``STATUS`` reads with ``delay_clamped``
   * - R9. Elastic buffer started on a stopped pointer
     - ``buffer``, ``reset_sweep``
     - ``late start: echo before adc_fclk runs``; ``late start: the read
       side started on ADC edge N, M edges after the reset, not 10``;
       ``stall: eb_stall not set``; ``stall: eb_underflow not set``;
       ``stall: N echo restarts while adc_fclk stopped``; ``restart: the
       read side started on ADC edge N, M edges after the stop, not 4``
   * - R10. Access repeated while ``reg_req`` is held
     - ``regport``
     - ``swap with reg_req held 20 cycles: ... expected bank B active
       once``; ``access to A acknowledged N times``
   * - L1. Forwarded clock edges
     - every run
     - ``dac_fclk changed N ns after a core_clk falling edge``;
       ``dac_fclk B in cycle N, expected B``
   * - L3. Bank swap not visible
     - ``regport``, ``vectors`` with ``bank_swap``
     - ``swap neither pending nor done``; ``active_bank`` in the compared
       ``STATUS`` reads
   * - L4. Short reset pulse
     - ``reset``, ``reset_sweep``, ``reset_repeat``
     - every check of section Resets, at 30 ns
   * - S1. Request held across a reset
     - ``reset``, ``reset_sweep``
     - ``reg_req held across reset N: M acknowledgements after the
       reset``; ``..., request held: N acknowledgements after the reset``
   * - S2. Samples from before a reset replayed
     - ``reset``
     - ``sample of ADC edge N is older than the reset``, with the capture
       buffer full before each reset and random macro contents at power-up
   * - S3. Common delay step at six scatterers
     - ``vectors`` with ``delay``
     - DAC samples while every tap steps from 105 to 505 and back;
       ``tap_miss`` at 0. At ``N_SCAT`` = 6 all six taps step, at 4 only
       four
   * - a dropped stream-buffer fill (mutant 29, section Coverage and
       mutants)
     - ``vectors`` with ``delay_limits``
     - ``host line N ... read 0x0002 gave ..., expected ...`` (the
       ``STATUS`` read after the steps from 17); ``case delay_limits:
       tap_miss set``; DAC samples in the frames of the steps
   * - register port after a 30 ns reset (this verification)
     - ``reset_repeat``
     - ``START1 after a reset ...`` (section Resets)
   * - Release 3.0 review, L1. The interface document described six
       scatterers
     - ``regport``, at both sizes
     - ``write to 0x0014: unmapped not set`` (0x0016 at six); ``START_s
       after the unmapped writes`` (section Two sizes)
   * - Release 3.0, shared capture reads: every tap stepping alike missed
       its deadline at six
     - ``buffer``, at both sizes
     - ``after slot steps with every tap alike: tap_miss set``; ``after
       slot steps with tap s one sample ahead: tap_miss set`` (section Two
       sizes)
   * - Release 3.0 review, P1. Antenna-table host accesses that arrive in
       cycles 0 to 3 run before the frame's table reads
     - ``regport``, at both sizes; the motion engine's unit bench, cases 3
       and 4
     - ``table timing: a write that arrived in cycle A of frame F acted
       from cycle C, expected E, the first sample of frame G`` (section
       Frame timing cases)
   * - Release 3.0 review, P1. The trajectory stepper reads in cycles 1 to
       ``N_SCAT``
     - the motion engine's unit bench, cases 1 and 2, at both sizes
     - ``next_delay_valid in cycle C, stated cycle N``; ``case 2, first
       miss: ... me_ack in cycle C, stated N`` (section Frame timing cases)
   * - Release 3.0 review of the release, Q1. An oscillator access that
       arrives in cycle 63 rides the sweep of frame ``f + 2``
     - ``regport``, at both sizes
     - ``host timing: oscillator K read that arrived in cycle 63 of frame F
       gave ..., expected ..., the write-back of sweep S`` (section Host
       timing cases)
   * - Release 3.0 review of the release, Q1. A segment in the inactive bank
       steers the echo from frame ``g + 1`` of its swap, and not before
     - ``regport``, at both sizes
     - ``host timing: segment of gain G, CTRL.swap arrived in cycle C of
       frame F, swap at frame G: lane 0 changed N times ...`` (section Host
       timing cases)
   * - Release 3.0 review of the release, Q1. A write to the bank that
       ``CTRL.swap`` makes active is judged by its launch frame
     - ``regport``, at both sizes; the motion engine's unit bench, case 5
     - ``host timing: write after CTRL.swap arriving in cycle C: STATUS
       ..., expected active_write 1 ...``; ``case 5, arrival A, swap_req
       S: ...`` (section Host timing cases)

R6, R7, L2, L5 and N1 concern the floorplan, clock tree, scan timing, power
grid and size. The flow's runs cover them, and no simulation does.

Frame timing cases
------------------

The specification's sections Frame timing, Host access cycles and Antenna
tables state when the motion engine reads its macros and when it takes a
host access. Two of those statements were corrected in release 3.0 to what
the signed-off RTL does (review of the release, P1). A case holds each, at
both sizes.

Antenna tables, at the pins. The ``regport`` run ends with 20 writes of
entry 0 of antenna table 0 while the echo of phasor (1, 0) at angle 0 runs.
The bench launches each write from the reg_clk edge that makes it arrive in
a chosen cycle of the frame, with the access offset that ``FRAME`` reads
measured (section Lane test pattern). Writes of 0 turn antenna 0 off, and
writes of 0x0800_0000 turn it on again. Each is performed in one of cycles
63, 0 to 5, 3 + 3 x ``N_SCAT``, 4 + 3 x ``N_SCAT`` and 40, off and on. A
write that arrives in cycles 0 to 3 of frame ``f`` sets the phasors of frame
``f + 1``, and a later one those of frame ``f + 2``. The first output sample
of frame ``A`` leaves the DAC flops in cycle ``64A + 7`` (specification,
section Capture buffer and tap engines), so the bench requires antenna 0 to
change in exactly that cycle, while antennas 1 and 2 keep the echo. In runs
p1b at four and p1c at six (sign-off's bench check), 8 writes arrived in
cycles 0 to 3 and 12 later, and each acted in its cycle. ``regport`` then
simulates 33 us at four and 34 us at six.

Trajectory stepper, in the unit bench. The stepper's read cycles reach no
pin: they move only ``next_delay_valid`` and a host access's wait, by one
core_clk cycle, far below the reg_clk period. The signoff bench may not reach
inside the block, so the motion engine's unit bench holds them at the unit's
ports, cycle by cycle, at both sizes (``make unit``, runs motion4 and
motion6). Its cases, run after the random traffic, are:

1. ``next_delay_valid`` in cycle ``N_SCAT`` + 4 of every frame and in no
   other cycle. Run p1u: cycle 8 in 799 of 799 frames at four, cycle 10 in
   814 of 814 at six.
2. Trajectory accesses from each of the 64 cycles of a frame (a read of the
   active bank, a read and a write of the inactive bank), each acknowledged
   in cycle ``L`` + 4, with ``L`` the launch that the stated window gives
   (cycles ``N_SCAT`` + 1 to 63). Run p1u: 192 of 192 at each size, the
   longest wait 5 cycles at four and 7 at six.
3. Antenna-table reads and writes of idle angles from each of the 64
   cycles, acknowledged in cycle ``L`` + 4, with no launch in cycles 5 to
   4 + 3 x ``N_SCAT``. Run p1u: 128 of 128 at each size, the longest wait 12
   cycles at four and 18 at six.
4. Nine table writes to the angle that scatterer 0 uses, from cycles 0 to
   5, one cycle inside the read window, the first after it, and 63. The
   bench's model takes each in the frame that the statement gives, and the
   phasors must match. Run p1u: 9 of 9 at each size.

The unit bench reads the launch as the acknowledge cycle minus 4, so a
change of the acknowledge latency would show as a wrong launch. Case 4
checks the frame of a table write apart from that. Cases 2 and 3 run with no
swap pending. Case 5 and the block-level cases of section Host timing cases
add the swap and the frame from which a trajectory write steers the echo.

Altered copies of the RTL with each old statement's timing, kept outside
the repository, show each case failing. The block-level bench passes the
stepper's copy at both sizes, all twelve runs: that timing reaches no pin.

.. list-table::
   :header-rows: 1

   * - Altered copy
     - Bench and runs that fail
     - First message
   * - the phasor unit takes no host table access that arrives in the
       frame before the frame's table reads (launches in cycles 1 to
       4 + 3 x ``N_SCAT`` wait; one from cycle 63 still runs in cycle 0)
     - ``regport`` at both sizes (run p1alt), the 8 writes of 20 that
       arrived in cycles 0 to 3
     - ``table timing: a write that arrived in cycle 2 of frame 334 acted
       from cycle -1, expected 21447, the first sample of frame 335`` (six)
   * - the phasor unit launches host table accesses only from cycle
       5 + 3 x ``N_SCAT``
     - unit bench, cases 3 and 4, at both sizes (run p1alt), 10 and 10
       errors
     - ``table read: me_req from cycle 0, me_ack in cycle 21, stated 4
       (launch in cycle 0)``
   * - the stepper reads scatterer ``s`` in cycle ``s`` and takes host
       accesses from cycle ``N_SCAT``, with the cycle-0 read bypassed to
       the values that the cycle-0 edge loads
     - unit bench, cases 1 and 2, at both sizes (run p1alt); every other
       unit check and all twelve block-level runs pass
     - ``next_delay_valid in cycle 7, stated cycle 8``; ``case 2, first
       miss: active bank read: me_req from cycle 0, me_ack in cycle 8,
       stated 9 (launch in cycle 5)``

The model's frame-granular host lists stay as they were. The bench starts a
frame's list at cycle 0, and an access arrives 5 cycles after its launch, so
a listed table write arrives after cycle 3 and is read in the next frame, as
the model takes it.

Host timing cases
-----------------

Three more host timing statements of the specification hold at the pins, in
the ``regport`` run after the table timing case, at both sizes (review of
the release 3.0, Q1). The ADC pins then carry one constant sample, I = 64
and Q = 0, so each DAC word gives the phasor of scatterer 0's echo: (64, 0)
for phasor (1, 0), (0, 64) for (0, 1), (128, 0) for (2, 0). The bench
compares the three lanes in every cycle and counts the changes of lane 0.
Each case requires exactly one change per access, in a stated cycle, to a
stated word. Each access is aimed at its arrival cycle as in section Frame
timing cases.

* Oscillator accesses (specification, section Register map). Four writes of
  entries 40 and 3, on and off, arrive in cycles 62, 63, 63 and 62. An
  access that arrives in cycles 0 to 62 of frame ``f`` rides the sweep
  ``S = f + 1``, one in cycle 63 the sweep ``S = f + 2``. The written word
  replaces the entry's write-back in sweep ``S``, so it counts in the sum of
  sweep ``S + 1``, which feeds the phasors of frame ``S + 3``. The bench
  requires the change in cycle ``64(S + 3) + 7``. The entry has amp 4,095,
  owner 0 and step 1 from phase 0x3FFF, so each sweep adds 16,372 to
  ``osc_0`` and turns phasor (1, 0) into (0, 1). After each write that turns
  an entry on, two reads arrive in cycles 62 and 63, and each must return
  the phase of the stated sweep's write-back, 0x3FFF plus the sweeps since
  ``S``.
* A segment written to the inactive bank (specification, sections Frame
  timing and Motion engine). Four segments of gain 8 and 4 go to the
  inactive bank's echo segment. The echo must not change in the next 3
  frames. ``CTRL.swap`` then arrives in cycle 63, 0, 1 or 62 of frame
  ``g - 1``, the swap acts at cycle 0 of frame ``g``, and the echo must
  change to the new gain's phasor in cycle ``64(g + 1) + 7``.
* Writes next to ``CTRL.swap`` (specification, section Host access cycles).
  For each arrival cycle 56 to 63 and 0 to 8, a write to the inactive bank
  just before ``CTRL.swap``, and ``CTRL.swap`` with a write to the bank that
  it makes active just after it. The bench derives each outcome from the
  launch rule and the swap's frame, and checks ``active_write`` and a
  read-back of the written index. Its host holds ``reg_req`` until it sees
  ``reg_ack``, and its aim assumes that ``CTRL.swap`` takes as many edges as
  a ``STAGE`` write. ``CTRL.swap`` now takes up to 9, so most writes after
  it wait frames for their cycle (599 or 1,560 cycles after the swap in run
  sw33). The early host's case below puts writes right after the
  acknowledge.

Run q1b (sign-off's bench check at both sizes, commit 97df2d8) gives, at each
size:

.. list-table::
   :header-rows: 1

   * - Case
     - Accesses
     - Result
   * - oscillator writes, arrival 62 or 63
     - 4 writes, 4 reads
     - each change in its stated cycle; each read the stated sweep's phase
   * - segment in the inactive bank, then ``CTRL.swap``
     - 4 swaps
     - no change before the swap; each change in cycle ``64(g + 1) + 7``
   * - writes before and after ``CTRL.swap``
     - 34 writes
     - 17 written (before), 17 refused with ``active_write`` (after)
   * - lane 0 over the three cases
     - 8 changes
     - 8 expected

``regport`` then simulates 75 us at four and 73 us at six, in about 1.4 s
(run q1b; sign-off's bench takes 36 s and 46 s for the twelve runs).

The third case cannot reach the cycles that the specification's boundary
concerns. ``CTRL.swap`` is acknowledged only once its swap has acted, and a
write is performed before its acknowledge (specification, section Host
access cycles). A write that follows ``CTRL.swap`` therefore always lands
after the swap acts, and one before it always lands before, whatever its
arrival cycle. The boundary between
cycles 62 and 63 of frame ``g - 1`` shows at the motion engine's ports
only. The unit bench's case 5 holds it there, at both sizes (run q1u,
``make unit``):

5. For each arrival from cycle 56 of frame ``g - 1`` to cycle 8 of frame
   ``g`` (``me_req`` from the next cycle), with ``swap_req`` in cycle 1 of
   ``g - 1``, a middle cycle and the last cycle before the request, and in
   cycle 0 of ``g`` where the request lies in ``g``: a write to the bank that
   the swap makes active. The bench checks (a) the acknowledge cycle by the
   launch rule, (b) ``active_write`` in the cycle after the launch only for
   a refused write, (c) a read-back of the index, (d) the bank toggling at
   the end of cycle 0 of ``g``, and (e) exactly one cycle with ``me_ack``
   high in the trial, an unknown value counted as high. Run q1u: 61 writes
   at each size, 21 written (arrivals 56 to 62) and 40 refused, as stated,
   with no mismatch. Run ack33u, with check (e), counted 27,752 checks at
   six and 19,990 at four, 61 more each than the 27,691 and 19,929 before
   it, and the bench passes at both sizes.

Altered copies of the RTL, kept outside the repository, show each case
failing (run q1alt):

.. list-table::
   :header-rows: 1

   * - Altered copy
     - Bench and runs that fail
     - First message
   * - the motion engine also arms an oscillator access in cycle 0, so one
       that arrives in cycle 63 rides the sweep of frame ``f + 1``
     - ``regport`` at both sizes, the two writes and the read that arrived
       in cycle 63, and the read in cycle 62 after them
     - ``host timing: oscillator 40 read that arrived in cycle 63 of frame
       530 gave 0x0001400e, expected 0x0001400f, the write-back of sweep
       532`` (four)
   * - the stepper toggles the bank one frame after the stated frame
     - ``regport`` at both sizes, each of the 4 swaps and 17 writes before
       ``CTRL.swap``; 17 writes after it are written
     - ``host timing: segment of gain 8, CTRL.swap arrived in cycle 63 of
       frame 647, swap at frame 648: lane 0 changed 1 times, last in cycle
       41607 to 0x20000; expected once, in cycle 41543, to 0x20000`` (four)
   * - the motion engine judges a write against the bank after a pending
       swap (refusal one frame early)
     - unit bench, case 5, at both sizes: 0 written and 61 refused, 21
       mismatches
     - ``case 5, arrival 56 of g - 1, swap_req 1 of g - 1: active_write 1
       in cycle 58 of g - 1, stated 0 throughout``

The altered copy that judges by the bank after a pending swap passes the
block-level runs ``regport``, ``bank_swap`` and ``workload`` at both sizes
(run q1alt), as it must. No host access reaches the motion engine while a
swap is pending, since ``CTRL.swap`` is acknowledged only once the swap has
acted.

None of those copies moves the acknowledge, so case 5's acknowledge check
(a) was not seen to fail on its own in run q1alt (review of the release 3.1,
S2). Three more altered copies, kept outside the repository, aim at the
acknowledge alone (run ack33alt):

.. list-table::
   :header-rows: 1

   * - Altered copy
     - Bench and checks that fail
   * - launches in cycle ``N_SCAT`` + 1 acknowledged one cycle late
     - unit bench, case 5, check (a), on 32 trials at six and 24 at four;
       case 2's acknowledge check
   * - a refused write acknowledged again one cycle later
     - unit bench, case 5, check (e) alone, on the 40 refused trials at
       both sizes; the bench before check (e) passes it
   * - a write that is written, acknowledged twice
     - unit bench, case 5, check (e) alone, on the 21 written trials at
       both sizes; the bench before check (e) passes it

Register port next to CTRL.swap
-------------------------------

The register port's rules let a host drop ``reg_req`` right after the
starting edge and start its next access at the edge after the one at which
it sees ``reg_ack``, 5 reg_clk cycles after the first start. Three cases in
the ``regport`` run hold the port to its rules at both sizes (Ports and
registers, section Register port):

1. An early host after ``CTRL.swap``. ``CTRL.swap`` arrives in each of
   cycles 56 to 63 and 0 to 8 of a frame, its starting edge placed so that
   the edge 5 reg_clk cycles later falls 62 core_clk cycles after it. The
   host drops ``reg_req`` after the starting edge and starts its next access
   at the edge after the one at which it sees ``reg_ack``. At each point one
   trial reads ``STATUS``, which must show the new ``active_bank`` and
   ``swap_pending`` 0, and one writes the low half of a segment of the bank
   that was active before the swap, with ``STAGE`` written first. The write
   must be written, by a read-back of the whole word, with ``active_write``
   0. That is 34 trials.
2. A rise of ``reg_req`` at the edge at which the host sees ``reg_ack``,
   after ``CTRL.swap`` (aimed at cycle 32) and after a ``STATUS`` read, with
   the fields still driven. No further ``reg_ack`` may come in the 24 edges
   that ``reg_req`` stays high, and the bench's monitor fails any
   acknowledge with no access outstanding. After one edge with ``reg_req``
   at 0, a ``STATUS`` read must be acknowledged once and show exactly one
   swap.
3. The acknowledge edge of every access that the bench's register driver
   makes, counted from the starting edge, against the bounds of its class:
   edge 4 for a register, 4 to 9 for ``CTRL`` with ``swap`` at 1, by edge 5
   for a trajectory access, 6 for an antenna table, 10 for the capture
   buffer and 15 for an oscillator entry. Accesses that start within 6
   edges of the rise of ``rst_n`` wait for the core to leave reset and are
   not held. Each run prints the largest edge of each class. The access
   budget of 128 cycles for a register now counts from the starting edge to
   the edge at which ``reg_ack`` is seen, as the specification states it.
   The driver counted about 2 reg_clk cycles more before, which the longer
   ``CTRL.swap`` would have failed (136 cycles in run s6g's bench, on the
   bench before this change).

Run sw33b ran the new bench on the RTL before the change, at both sizes:
``regport`` fails there and the other 11 runs pass. Case 1 fails 4 of 34
trials at each size, the ``STATUS`` reads with ``CTRL.swap`` arriving in
cycles 0, 1 and 2 and the write with it arriving in cycle 0:

.. code-block:: text

   early host: STATUS read at the edge after reg_ack of CTRL.swap (arrival
   cycle 0) gave 0x00000700: active_bank 1, swap_pending 1, expected 0 and 0

Case 2 fails after ``CTRL.swap`` and after the ``STATUS`` read ("reg_ack
with no access outstanding"; "the rise of reg_req at the edge of its reg_ack
started an access, 1 further reg_ack in 24 reg_clk cycles"; two swaps).
Case 3 passes there. Run sw33 ran it on the changed RTL: the bench passes
17 of 17 items at both sizes, with the 34 trials of case 1 and both trials
of case 2 as stated, and ``make unit`` passes. The largest acknowledge edges
over the 12 runs were, at four and six:

.. list-table::
   :header-rows: 1

   * - Class
     - Bound
     - Largest edge
     - Accesses
   * - register
     - 4
     - 4, 4
     - 2,508, 2,552
   * - ``CTRL`` with ``swap`` at 1
     - 4 to 9
     - 9, 9
     - 97, 97
   * - trajectory bank
     - 5
     - 5, 5
     - 583, 591
   * - antenna table
     - 6
     - 5, 6
     - 268, 268
   * - capture buffer
     - 10
     - 5, 7
     - 3, 3
   * - oscillator
     - 15
     - 14, 14
     - 875, 875

Altered copies of the RTL, kept outside the repository, show each case
failing at both sizes (run sw33alt):

.. list-table::
   :header-rows: 1

   * - Altered copy
     - Cases that fail
   * - the port starts an access on a rise at the acknowledge edge (the
       ``csr`` change alone)
     - case 2 alone; case 1 passes its 34 trials
   * - ``CTRL.swap`` acknowledged at once (the port change alone)
     - case 1 alone, on the same 4 trials as before the change
   * - ``CTRL.swap`` acknowledged 13 cycles after the swap acts
     - case 3: ``write of 0x0001 (CTRL.swap): reg_ack seen at edge 10 of
       the access, bound edges 4 to 9``
   * - ``CTRL.swap`` acknowledged 192 cycles late
     - the access budget (275 cycles against 128) and case 3
   * - every acknowledge toggle 13 or 80 cycles late
     - case 3 for the register, ``CTRL.swap``, trajectory and antenna-table
       classes at 13 cycles, and for every class at 80, for example
       ``write of 0x1809 (oscillator): reg_ack seen at edge 16 of the
       access, bound by edge 15``

The new cases add 13 us of simulated time at four and 15 us at six to
``regport``. The changed RTL adds about 10 us more, since the older case of
writes next to ``CTRL.swap`` waits frames after each swap. Weaknesses: case
1 runs at the 62-cycle spacing alone, since 63 cycles cannot be had at every
arrival cycle at this clock ratio, and at four it catches the write fault at
one point (arrival cycle 0). The capture-buffer bound is met by 3 reads a
size, and the lower bound of 4 edges was never seen to fail. The raising
host reacts to ``reg_ack`` within a reg_clk cycle, which a host that samples
``reg_ack`` only at clock edges cannot do. Accesses that the reset cases
drive on the pins themselves are not held to the bounds.

Coverage and mutants
--------------------

The sign-off's coverage and mutants checks need every run to pass with no
fault in the RTL. The figures below are the sign-off's, with every run
passing.

.. list-table::
   :header-rows: 1

   * - Check
     - ``turaco_rte`` (run b33)
     - ``turaco_rte6`` (run b6g)
     - Bar
   * - lines
     - 100% (1,302 of 1,302)
     - 100% (1,304 of 1,304)
     - 90%
   * - branches
     - 99.9% (675 of 676)
     - 99.9% (675 of 676)
     - 90%
   * - mutants over all modules
     - 26 of 30
     - 25 of 30, a miss
     - 26
   * - mutants in control logic
     - 20 of 20
     - 18 of 20
     - 14

Runs b33 and b6g are the sign-off's bench, coverage, gatesim and mutants
checks on the RTL and bench of release 3.3. The register port's and
``csr``'s new lines and branches are all covered. Over all modules both
parts keep their survivors: 1, 13, 25 and 26 at four (the rows below) and
2, 19, 26, 27 and 29 at six. The control draw changed with the RTL: at four
every control mutant of the new draw is caught, and at six 98 and 112
survive, both in ``tap_engine``, which release 3.3 did not change, and 2
more were proved equivalent. The rows below give the survivors of the draw
before release 3.3.

Before release 3.3 the figures were those of runs f4 and f6 (1,296 and
1,298 lines, 671 of 672 branches, 19 of 20 in control logic at both sizes), the sign-off's bench, coverage and
mutants checks on the RTL with the shared capture reads and the bench with
the slot steps. With the table timing cases (runs p1b and p1c for bench and
coverage, p1m for mutants) the lines, the branches and the mutants at four
stay as they were, and at six the control draw gains 108. With the host
timing cases (runs q1b, q1c and q1m) every figure stays. The release runs
release30 and release31 gave the same figures at both sizes. Run s6e, the whole sign-off of ``turaco_rte6``'s final
layout, gave the figures of run f6. Run resp1, the whole sign-off of release
2.0 with the bench of release 2.0, gave ``turaco_rte`` 1,293 of 1,293 lines,
670 of 671 branches and the same mutant figures and survivors. Run resp2
gave them again, and run bench30, with the bench of release 3.0 before the
slot steps, gave them at four scatterers as well. Release
1.2 gave them too, in run function12, the sign-off's coverage and mutants
checks (``--only coverage,mutants``, 4 cores) on the RTL of commit 5c2657d,
where coverage took 32 s and mutants 357 s. Release 1.1 gave 1,288 of
1,288 lines and 658 of 659 branches in the whole sign-off run lane2 (commit
59f4a52), equal in release2, and release
1.0 gave 1,271 of 1,271 lines and 646 of 647 branches, each with the same
mutant figures and the same survivors. The lane test and mark logic's lines
and branches are all covered, and the branch left is the one of release
1.0 (below). The arms of the read data's
index guards that return 0 (``csr.sv``, ``TARGET_SAT_COUNT`` and
``TARGET_START``) are reached by no address, because ``SAT_COUNT0`` to
``SAT_COUNT2`` decode only 0x0008 to 0x000A and ``START_s`` only 0x0010 to
0x0013 at ``N_SCAT`` = 4 and 0x0010 to 0x0015 at 6. The sign-off
configuration of each part excludes their 4 points with that reason, and in
runs bench30, f4 and f6 the exclusion matched 2 points in each guard at both
sizes. Run
bench11, before the exclusion, gave 1,292 of 1,292 lines and 660 of 663
branches. In release 1.1 the draw put two
mutants on the new logic, the read data's select and a DAC data flop bit,
both caught by ``buffer``. In release 1.2 (run function12) it puts one on
the DAC lanes, a DAC data flop bit (``dac_i[5]`` of lane 0), caught by
``buffer``, and none on the mark logic. The altered copies below stand in
for it. Five altered copies of the release 1.1 logic, made from the RTL
before the read data fix, and eight of the release 1.2 mark logic, made
from commit 5c2657d, are kept outside the repository. Each but one fails a
run.

.. list-table::
   :header-rows: 1

   * - Altered copy
     - Run that fails
     - First message
   * - the lane takes the enable in every cycle, so it can enter on an odd
       cycle
     - ``regport``, ``reset``
     - ``cycle 12695: antennas differ under equal phasors: (204,204) (88,50)
       (204,204)``
   * - pattern words swapped between even and odd cycles
     - ``regport``, ``reset``
     - ``lane 0, cycle 12696, rising dac_fclk edge: expected test word 0x333
       on I and Q, seen I 0x0cc Q 0x0cc``
   * - 0x0006 sets ``unmapped``
     - ``regport``
     - ``LANE_TEST accesses set unmapped, STATUS 0x00000308``
   * - ``LANE_TEST`` reads 0
     - ``regport``
     - ``LANE_TEST read-back of 5: read 0x0006 gave 0x00000000, expected
       0x00000005``
   * - ``LANE_TEST`` not cleared by the core reset
     - ``reset``
     - ``cycle 11577: antennas differ under equal phasors: (204,204) (0,0)
       (0,0)``
   * - the lane takes ``mark`` in every cycle, without the parity select
     - ``regport``
     - ``lane 0, cycle 15977, falling dac_fclk edge: expected test word
       0x0cc on I and Q, seen I 0x0cd Q 0x0ce``
   * - the parity select inverted for the mark
     - ``regport``
     - ``lane 0, cycle 15840, rising dac_fclk edge: expected test word
       0x333 on I and Q, seen I 0x332 Q 0x331``
   * - Q_m 0x313 in place of 0x331
     - ``regport``, ``reset``
     - ``lane 0, cycle 15616, rising dac_fclk edge: expected marked word I
       0x332 Q 0x331, seen I 0x332 Q 0x313``
   * - marked codes swapped between I and Q
     - ``regport``, ``reset``
     - ``lane 0, cycle 15616, rising dac_fclk edge: expected marked word I
       0x332 Q 0x331, seen I 0x331 Q 0x332``
   * - odd cycles carry the marked codes, not their complements
     - ``regport``, ``reset``
     - ``lane 0, cycle 15617, falling dac_fclk edge: expected marked word I
       0x0cd Q 0x0ce, seen I 0x332 Q 0x331``
   * - ``LANE_TEST`` bit 3 not stored
     - ``regport``, ``reset``
     - ``LANE_TEST read-back of bit 3 after writing bits 31:3: read 0x0006
       gave 0x00000000, expected 0x00000008``
   * - ``LANE_TEST`` bit 3 not cleared by the core reset
     - ``reset``
     - ``LANE_TEST after reset 5: read 0x0006 gave 0x00000008, expected
       0x00000000``
   * - each lane's mark state not cleared by the core reset
     - none
     - every run passes. The state cannot be seen at the pins (section Lane
       test pattern)

The copy without the parity select fails only where a write performed in
an odd cycle changes the mark while a lane stays in the pattern. ``reset``
passes it and the copy with the select inverted, because there the mark
enters with the lanes.

In release 2.0 the draw (the mutant list of run resp2) puts three mutants on
the path of the memory clock gates, and the bench catches all three:

- the clock input of trajectory macro 2's gate cell held at 1
  (``rtl/clock_gate.sv``, mutant 20). The macro takes no edge, and
  ``bank_swap`` fails;
- the masked chip enable held at 0 in antenna table 2 (mutant 15) and in
  trajectory macro 6 (mutant 100), ``~scan_en`` stuck at 0. The gate and the
  macro's own enable both stay closed, and ``reset`` and ``bank_swap`` fail.

In release 2.0's draw no mutant holds a gate enable at 1. Such a mutant
leaves its gate open in idle cycles, while the macro's own enable still
blocks every idle access, so no output changes and the locked bench cannot
see it. Sign-off replaces a mutant that a proof shows to change no output.
The draw at six scatterers holds one such mutant, 19, the enable of
trajectory macro 0's gate stuck at 1, and no proof replaced it: it stands as
a survivor (runs bench30 and f6, below). The gate test stands in for it:
it fails on any clock pulse in a cycle whose masked enable is low (section
Memory clock gates), and the ungated wrappers of release 1.2 gave it 89,600
pulse misses (Own checks, section Memory clock gates). One control mutant
was set aside by sign-off's rule for a RAM's idle pins and redrawn: the write
enable of trajectory macro 3 with ``~scan_en`` stuck at 1 (mutant 90), which
differs only in shift, where the gate keeps the macro unclocked.

Two of the lines covered, the motion engine's read data for an address
outside its windows (``motion_engine.sv``, the last arm after
``else if (is_table)``), are reached only in the power-up cycles of
``reset_sweep`` before its reset acts. The register block sends the motion
engine only the trajectory, oscillator and table windows, so no access
reaches that arm. The branch left is the floor of the host's due count in
``capture_buffer.sv`` (``if (host_deadline != 6'd0)``). A tap's request
beats the host only with an earlier due cycle, so the count reaches 0 only
while a tap's read is due within 2 cycles, which is a tap miss. No legal
stimulus sets ``tap_miss``. Both places are unreachable for these reasons,
which would stand as coverage exclusions.

The first draw left ten survivors. New case content and one new check
caught four of them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - write enable of trajectory macro 2 stuck at 0; chip enable of macro
       6 stuck at 0
     - ``bank_swap`` puts its rings in all four macros of each bank
   * - reset of ``SAT_COUNT2`` inverted
     - ``saturation`` sets antenna 2 to shift 0, so that its count is
       nonzero when read
   * - elastic buffer ``moves[1]`` stuck at 1
     - ``buffer`` checks that the read side starts on the fourth pair
       written after adc_fclk returns
   * - pending flag of tap 1's stream buffer 1, slot 0, cleared whenever a
       read of the even macro returns to the tap
     - ``delay_limits`` steps tap 1 from 17 into a new stream in slot 0
       (below)

Of the survivors left after these answers, the dropped pending flag was
then caught as follows. The flag marks a granted read in flight, so the
mutant drops the word on its arrival and fetches it again at least 3
cycles later. The refetch comes too late only where the word is needed
just after it is written, and only where each refetch is dropped again.
In the last frame at 17, tap 1 reads each new even word into its running
stream (buffer 0) and then, 2 cycles later, into the new stream
(buffer 1) that starts at 23, 24, 25 or 26, whose first word lies in
slot 0. Taps 0, 2 and 3 at 24 take the even macro in the cycles between,
so the first read's return drops the second read each time, to the
frame's end. Tap 1 then selects no sample in the first 1 to 4 cycles of
the frame at the new delay: the DAC samples differ, ``STATUS`` reads
``tap_miss``, and the run fails.

A search on the datapath alone (a scratch bench, outside the repository)
tried every step of tap 1 between delays 13 and 28 with the other taps at
one common delay in that range, and about 27,000 random steps of all four
taps. Only steps of tap 1 from 17 to 23 to 26, with the other taps at 16
or 24, and the reverse steps with the other taps at 22, made the mutant
miss. The new stream goes to buffer 1 in every second frame, so the ring
of tap 1 (17, 17, 23, 17, 17, 24, 17, 17, 25, 17, 17, 26, 26) has an odd
length and runs twice: each step meets buffer 1 once. The clean RTL sets
no ``tap_miss`` in these frames.

These survivors remain (26 of 30 caught over all modules, 19 of 20 in
control logic). The sign-off's coverage and mutants checks gave the same
figures and the same survivors after the ``tap_miss`` reads of section
Testbench runs were added, again on release 1.2 in run function12, and on
release 2.0 in runs resp1 and resp2.
Each row names the state or input that the
mutant needs to change an output, and why legal stimulus never gives it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test catches it
   * - lost reset of the oscillator sweep's ``write_index``
     - ``write_index`` is only the write address of the oscillator register
       file, which writes only while ``write_enable`` is 1.
       ``write_enable`` is reset and rises first in cycle 3 after the reset
       (``valid_read``, ``valid_entry``, ``write_enable``). In cycle 1 both
       designs load ``write_index`` from ``index_entry``, which the reset
       cleared, so from then on their states agree. They differ only at the
       macro's write address while its write enable is 0
   * - request toggle synchroniser output inverted
     - the core takes a request from the XOR of two later copies of the
       synchroniser output (``request_toggle_delayed`` and
       ``request_toggle_seen``). Both copies are inverted, so their XOR is
       unchanged from the second core_clk cycle after power-up, under any
       inputs. The first two cycles come before the first reset, where the
       clean design's copies are random too and the specification defines
       nothing
   * - ``grant_in_span`` stuck at 1 in taps 0 and 2
     - the mutant acts only on a grant for a word that has left its stream
       buffer's span, which needs a tap miss first (below)
   * - ``reg_rdata`` loaded in every cycle without an acknowledge (control)
     - ``core_rdata`` changes only at ``acc_done``, in the same core_clk
       cycle as ``ack_toggle``. The toggle reaches ``ack_arrived`` two
       reg_clk edges later, so the mutant loads the new ``core_rdata`` at
       the edge before ``ack_arrived`` and holds it through ``reg_ack``.
       ``reg_rdata`` therefore differs only while ``reg_ack`` is 0, where
       the specification (section Register port) gives it no meaning

The comparison ``grant_offset < LEAD_WORDS`` in ``grant_in_span`` keeps a
grant from marking a slot when its word no longer lies in the stream
buffer's span of four words. The mutant changes a tap's state only in a
cycle in which a read is granted for a word outside that span. It then
marks the word's slot pending, no returning read clears the mark, and the
word that next takes the slot is never fetched. A tap asks for word ``w``
two cycles before the grant reaches it, and only while ``head <= w <= head +
3``. The span moves in two ways only.

- The head steps by one when the tap consumes its head word. A granted word
  lies behind the head only if the tap consumed it before its read
  returned, with its slot empty. The tap then selects zero and raises
  ``tap_miss``.
- A plan sets the head of the buffer that is not running, when the next
  frame's delay arrives. Reads of that buffer are in flight then only if it
  was planned before in the same frame, since its requests stop at the
  jump (``fetch_on`` clears) and start again only at its plan. The motion
  engine raises ``next_delay_valid`` once a frame, in cycle 8 at
  ``N_SCAT`` = 4 (the trajectory stepper's last update is in cycle
  ``N_SCAT + 3``), from a cycle count that the same reset starts as the
  taps' frame counter. Every tap jumps in cycle 63 of each frame after a
  plan.

The mutant therefore needs a tap miss, and a miss fails every run of the
clean design as well (section Testbench runs), so no passing run can show
the mutant's change. Legal stimulus makes no tap miss, by the slot
arithmetic of the specification (section Capture buffer and tap engines)
at ``N_SCAT`` = 4.

- At a steady delay each macro serves 5 of every 8 slots (one read-back,
  one read per tap), so 3 are spare.
- A frame needs at most 45 of a macro's 64 slots, for 8 read-backs, 4 taps
  of 9 and one host read.
- Reads are granted by earliest use. A host read wins a slot only when
  every tap read is due later than the host's count. A tap's read waits
  for reads due no later than its own, and for one cycle when the tap was
  granted on the same macro in the cycle before and its earliest word there
  changed in that cycle. In the benches such a request is due in 15
  cycles, where a read needs 5 (runs slots32b and slots32f, probes outside
  the repository).
- In the common step from 105 to 505 the delays arrive in cycle 8 and the
  new streams are requested from cycle 11, so each macro has 53 reads
  before the step, in cycles 11 to 63. The step takes 38 reads of the even
  macro and 34 of the odd, for 7 and 6 read-backs, 23 and 20 old-stream
  reads and 8 and 8 new-stream reads. Each old stream needs 5 words of each macro,
  and the even macro also reads one earlier word for three taps, whose
  four reads straddle the window's start. The least grant margin is 11
  cycles. The datapath unit bench holds the read-backs, the reads and the
  margin with the delays in cycle 8 (run slot33u). The split by stream
  comes from run slots32c, a probe outside the repository. At
  ``N_SCAT`` = 6, with the delays in cycle 16, the unit bench holds 42 tap
  reads and read-backs of the even macro and 41 of the odd in 45 reads,
  which the shared reads serve with 12 and 11 macro reads.

The runs agree. A probe in a copy of the bench, outside the repository,
counted 141,675 grants to the four taps over the twelve runs, none outside
the span, and 563,003 tap cycles on a stream without a miss. These runs
include host reads of the capture buffer, resets in mid-stream (a reset
clears the grants and reads in flight with the buffers) and delay steps in
every frame (``delay``, ``delay_limits``). A copy of the RTL with the
comparison removed in every tap passes all twelve runs, as the sign-off
found. No top-level run was found that kills the mutant without an illegal
input.

The datapath unit bench reaches a miss at the tap engine's own ports. In frames 152 to 175 it hides one tap's requests
from the capture buffer and masks its grants, for 20 to 27 cycles from
cycle 20 of the frame, each tap in turn, with every tap enabled at one
steady delay. It checks each DAC sample against the output function with
the missed samples of that tap taken as zero, that a miss starts and ends
only at a word's first sample, that every window makes its tap miss, and
that no word first needed 5 or more cycles after the reads resume is
missed. A late grant for a missed word then comes outside the span 7 times
in the 24 windows at ``N_SCAT`` = 4. Copies of the RTL with the comparison
removed in tap 0 alone, and in tap 2 alone, fail this bench at
``N_SCAT`` = 4 with ``tap 0 missed a word first needed 16 cycles after its
reads resumed``, since the slot wrongly marked pending holds back the word
four words on. The sign-off's mutants check runs only the top-level runs, so
the survivor stays.

At six scatterers (runs bench30, f6 and s6e) the draw differs, since every
path starts with ``u_rte.``. The bench caught 25 of 30 mutants over all
modules, one short of the bar of 26, and 18 of 20 in control logic. The
survivors, by their numbers in that draw:

- 2, the capture buffer's ``host_done`` stuck at 0 in ``host_wants``;
- 19, the enable of trajectory macro 0's gate stuck at 1 at the cell's
  ``ENA`` pin;
- 26, tap 3's select stage without its reset, in the logic of
  ``tap_miss``;
- 27, tap 2's deadline for its running stream buffer 2 cycles late, a bit
  of a constant inverted in ``found_deadline``;
- 29, tap 3's next stream requested early, bit 5 of its deadline stuck at
  0;
- in control logic, 99, tap 3's ``arrive_offset < LEAD_WORDS`` stuck at 1 in
  ``arrive_in_span``, and 108, the phasor unit's ``read_window`` inverted in
  ``host_ready``.

The antenna-table timing case of ``regport`` (section Frame timing cases)
catches 108: with the window inverted, a host table access runs only during
the table reads. With that case the bench catches 25 of 30 over all modules
and 19 of 20 in control logic at six (run p1m), so the miss over all modules
stands with the five survivors above. An earlier run of the same check made
while the vector sets were being regenerated beside it counted 28 of 30,
since four mutants' vector runs found no vectors and failed. That run is
void.

Four attempts did not reach the bar.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Run
   * - the first slot-step cases, each tap in turn one sample ahead, on the
       RTL before the shared reads
     - 27 caught, 26 of 30. With the shared reads the same cases keep more
       margin at every grant, and 27 survives again: 25 of 30 (run f6)
     - mut30
   * - patience 10 for the proofs, the proof limits unchanged
     - 25 of 30. The proof that 19 changes no output still does not finish
     - mut30
   * - about 6,900 slot-pressure cases with shared reads, on a scratch bench
       outside the repository: random, laddered and burst delay steps at
       every tap, with and without capture reads, and a probe of each
       granted read's margin
     - no legal input found for 27 or 29. The least margin of a granted read
       was 6 cycles, always at tap 5, which loses ties, and tap 2's never
       below 7. A read misses at 4
     - mut30b
   * - grant margins held by the datapath unit bench, whose due-count check
       fails on copies of the RTL with the changes of 27 and 29 (run
       slot33alt). The top-level bench holds no margin, since the sign-off
       keeps it outside the block, and the sign-off's mutants check runs that
       bench alone
     - 25 of 30 and 19 of 20 at six, survivors 2, 19, 26, 27 and 29, and 99
       in control logic. 26 of 30 and 19 of 20 at four
     - slot33m

Each survivor's cause:

- 2 asks the capture buffer for one more read after a host read is done.
  That read is acknowledged after ``cb_req`` falls and reaches no output.
- 19 leaves trajectory macro 0's gate open in idle cycles. The macro's own
  enable blocks every idle edge, so it is equivalent, but the proof does not
  finish.
- 26 takes the reset from tap 3's ``tap_miss``. It shows only under a core
  reset of one cycle, shorter than the 30 ns minimum.
- 27 and 29 move a deadline (2 cycles late, 32 cycles early). They need a
  grant within their margin, which no legal input found gives. The datapath
  unit bench catches both changes, since it sees each grant's due count
  (run slot33alt).

The miss stands in ``tb/pending`` as the row ``turaco_rte6:mutants``. Until
a test catches one more survivor, the mutants check of ``turaco_rte6``
misses its bar.

Gate-level simulation
---------------------

The sign-off's gatesim check ran every run on the synthesised and on the
final netlist, from three random starts and from all ones. In the whole
sign-off run on the layout of 14:57 (register port fixed), all twelve runs
passed on both netlists from all four starts.

In run bench11, the sign-off's gatesim check on the release 1.1 synthesis
(from commit 62bfe21) and on the final netlist of the release 1.1 ECO
layout, all twelve runs passed on both netlists from all four starts (96
runs, 707 s). The whole runs lane2 and release2 passed the same 24 items. The lane test cases of ``regport`` and ``reset`` gave the
same figures as on the RTL, 256 saturations in each ``SAT_COUNT`` among
them.

In run gatesim12, the sign-off's gatesim check (``--only gatesim``, 4
cores) on the release 1.2 synthesis (from commit 5c2657d) and on the final
netlist of the release 1.2 metal-only ECO layout of commit 126577c, all
twelve runs with this bench passed on both netlists from all four starts
(96 runs, 757 s). The mark cases of ``regport`` and ``reset`` gave the same
figures as on the RTL in every run: 824, 600 and 700 marked words with 6, 4
and 4 mark boundaries, and 260 marked words on each lane across the reset.

In the whole sign-off run resp1, the gatesim check on the release 2.0
synthesis and on the final netlist of the main flow, with the 13 memory
clock gates, passed all 24 items: every run on both netlists from all four
starts. Run resp2 passed them again. These runs take sign-off's own model of
the gate cell.

In the whole sign-off run s6e of ``turaco_rte6``, the gatesim check passed
all 24 items: every run at six on the synthesis of run synth30b and on the
final netlist of rte6e, from all four starts. The own checks of run own6e
simulated the final netlist as well: the latency sweep, with the SDF of SS
and FF at 48 adc_fclk phases each, and the scan flush of all 8 chains.

Open items
----------

``tb/pending`` lists what fails; the release record gives its rows at each
release (sections Release 2.0 and Release 1.2). The mutants check meets its
bars at four scatterers (26 of 30 against 26, 20 of 20 against 14, run
b33), so it has no row.

At six scatterers the mutants check misses its bar, 25 of 30 against 26
(runs f6, s6e, release30, q1m and b6g). ``tb/pending`` holds it as the row
``turaco_rte6:mutants``, with each survivor's cause and the three attempts
(section Coverage and mutants). It is the only check that the whole
sign-off of ``turaco_rte6`` leaves open (runs s6e and release33c).

Two statements of the specification differed from the RTL in release 3.0
until the specification was corrected to the RTL: the antenna-table host
accesses that arrive in cycles 0 to 3, and the stepper's read cycles. Cases
at both sizes now hold both (section Frame timing cases). The same
correction defines a host access's arrival cycle, and with it an oscillator
access that arrives in cycle 63 rides the sweep of frame ``f + 2``
(specification, section Register map). The motion engine's unit bench
models an oscillator access by the frame in which the unit first sees its
request, which gives the same sweep. The ``regport`` run aims oscillator
accesses at cycles 62 and 63 at the pins (section Host timing cases).

The boundary between cycles 62 and 63 of frame ``g - 1`` for a write to the
bank that ``CTRL.swap`` makes active is held at the motion engine's ports
only. No host reaches it (section Host timing cases). For the same reason a
host never reads ``swap_pending`` as 1: ``CTRL.swap`` is acknowledged only
once its swap has acted, and the next access starts after the acknowledge.
The bit tells a host nothing at the requirements' clocks. Two accesses start
at least 5 reg_clk cycles apart (specification, section Register port). The
bench's fastest host takes exactly 5, starting its next access at the edge
after the one at which it sees ``reg_ack``.

Check (e) of case 5 requires one acknowledge for each write of that case
alone (section Host timing cases). Three gaps remain.

* An extra acknowledge outside case 5 is seen by no check. The 2,048
  bank-fill writes of the unit bench, for instance, would pass with each
  acknowledged twice.
* For a write launched in frame ``g`` the trial ends one cycle past its
  acknowledge, so a second acknowledge later than that is not seen.
* ``make unit`` runs the motion engine's bench with seed 1 at six and seed
  2 at four only.

The slot count at the bound (specification, section Capture buffer and tap
engines) is stated as the RTL grants it. It counts each macro's reads in
cycles ``64f + 19`` to ``64f + 63``. The read-back of word ``16f + 15`` is
granted in cycle ``64f + 63`` and reads in cycle ``64(f + 1)``, outside that
window, so the odd macro reads back 5 words in it. The count gives the rule
that a tap granted on a macro is not granted on it in the next cycle, and
what the rule costs.

The datapath unit bench holds the count and the grant margins at both
sizes, as ``make unit`` runs it (targets datapath6 and datapath4, run
slot33u). In each of its 5 frames of the step it counts each macro's reads
at the macro's pins, with the host's reads apart. It checks that every read
in the run serves one read-back, one host read or one tap grant, shared or
not, and that every tap read that a select uses has a due count equal to
the cycles from the cycle before its grant to that select. At the step the
read-backs, the macro reads, the reads and read-backs, the least grant
margin and the lead of four words must equal the specification's figures
for the size. The least grant margin of a stage must equal its figure in
case 3's frames, whose delays and delivery cycle are fixed, and be at least
its figure in the stages that draw their delays. The bench prints one line
a size, "slot count: N_SCAT 6, delays in cycle 16, 5 steps: read-backs 6
and 5, reads and read-backs 42 and 41, macro reads 12 and 11, host reads at
most 1, least grant margin 15, lead 4 words; ...: PASS" at six. ``make unit`` also runs each
size's bench once more with case 3's delays in the RTL's delivery cycle
(runs delivery6 and delivery4, ``+case3_delay_cycle=10`` and ``8``), where
it holds the figures of the specification's second table. Both runs failed
on the copy with one read a grant and on the copy with mutant 27's change
(run slot33alt).

.. list-table::
   :header-rows: 1

   * - Figure (run slot33u)
     - ``turaco_rte``, 4 taps
     - ``turaco_rte6``, 6 taps
     - Held
   * - read-backs at the step, even and odd macro
     - 6 and 5
     - 6 and 5
     - equal
   * - reads and read-backs at the step
     - 33 and 29
     - 42 and 41
     - equal
   * - macro reads at the step
     - 33 and 29
     - 12 and 11
     - equal
   * - host reads in a step's read cycles, at most
     - 1
     - 1
     - printed
   * - least grant margin at the step; lead
     - 11 cycles; 4 words
     - 15 cycles; 4 words
     - equal
   * - delays in the RTL's cycle (8; 10): read-backs, reads and read-backs,
       macro reads
     - 7 and 6, 38 and 34, 38 and 34
     - 6 and 6, 48 and 48, 13 and 13
     - equal
   * - least grant margin, case-3 frames
     - 10 cycles
     - 14 cycles
     - equal
   * - least grant margin, steps of hundreds; distinct delays in phase;
       random delays
     - 9; 9; 10 cycles
     - 10; 6; 9 cycles
     - at least
   * - due counts equal to the measured margin
     - 9,749 of 9,749
     - 14,592 of 14,592
     - all
   * - run time of the bench, before and after the checks (20 runs each)
     - 0.053 s; 0.056 s
     - 0.081 s; 0.086 s
     - not held

The build of the bench at six took 6.1 s before the checks and 6.9 s after.
In eight more seeds (``+verilator+seed+1`` to ``+verilator+seed+8``) every
figure at the step and in case 3's frames stayed. The drawn stages moved.
At six steps of hundreds gave 8 to 10 cycles, random delays 8 to 10 and
distinct delays in phase 6 in every seed. At four they gave 8 or 9, 9 or 10
and 8. The bench therefore fails a floor in 15 of these 16 runs, and passes
at six with seed 1 alone.

The checks fail on an altered copy of the RTL, outside the repository (run
slot33alt). The copy with one read a grant at six differs from the RTL in
one line of ``capture_buffer.sv``, ``localparam bit SHARE_READS = 1'b0;`` in
place of ``N_SCAT > 4``. Built as ``make unit`` builds datapath6, the bench
fails with ``slot count: FAIL, frame 62, even macro: 45 reads and
read-backs, the specification states 42``, then with 45 and 43 macro reads
in place of 12 and 11, a least grant margin of 8 in place of 15 and ``a tap
enters the step with 3 words, not 4``, in each of the 5 frames. The
case-3 frames fall to 8 cycles and the steps of hundreds to 7, and the run
ends ``datapath_tb: FAIL, 32 mismatches, 0 misses``. Three more copies fail
at both sizes:

* A grant rule that also masks a tap on the other macro after a grant gives
  9 cycles in steps of hundreds at six and 9 in random delays at four, below
  their figures.
* The change of mutant 27 of the six-scatterer draw, tap 2's running stream
  due 2 cycles late, gives 1,833 of 14,592 due counts that differ from the
  select at six, and a least grant margin of 12 at the step at four.
* The change of mutant 29 of that draw, bit 5 of tap 3's next-stream base
  stuck at 0, gives due counts 32 short and a least grant margin at the
  step of 13 at six and 9 at four.

The probes found the earlier count wrong in three places. None reached a
miss.

* At four taps the earlier count gave each macro 30 of the 45 reads at the
  bound, and the even macro 35 of 53 at the RTL's delivery cycle. The RTL
  takes 33 and 38 on the even macro, 3 more each, since the four reads of
  one word straddle the window's start. The even macro keeps 3 spare slots
  fewer than that count said.
* At six taps the earlier count assumed one read a tap and a full lead at
  the step. The shared reads serve the step with 12 and 11 macro reads.
  With one read a grant the step fills the even macro, 45 of 45, and taps
  enter the next frame with three words of lead (runs slots32e and
  slot33alt).
* The datapath unit bench's least margin in its case-3 frames was given as
  3 cycles, the figure with one read a grant. On the RTL with the shared
  reads it is 9 cycles at six and 5 at four (runs slots32a and slot33u).

Three weaknesses remain:

* The top-level bench holds no grant margin, since the sign-off keeps it
  outside the block. Its figures, 13 and 10 cycles in run ``buffer`` and 11
  and 10 in the ``delay`` vectors, and the rule's delays stay from probes
  outside the repository (runs slots32b and slots32f).
* The floors of the drawn stages are the least margins of one draw. Other
  seeds give up to 2 cycles less, so a change of the draw can fail a floor
  with no change to the RTL. The bench then fails, and the figure is
  measured again.
* The probes see the rule's delays only under the benches' stimulus. No
  case was built to make the rule delay a read at the least margin. Every
  delayed request that the probes saw was due in 15 cycles.

A host cannot aim an access at a given arrival cycle from the interface
alone: the time from the starting reg_clk edge to the arrival is "a few
core_clk cycles" there. The bench measures it, 5 cycles, with ``FRAME``
reads.
