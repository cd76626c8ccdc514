Turaco-RTE6 runs
================

These runs built ``turaco_rte6`` (``N_SCAT`` = 6) on its own outline with the
scripts that build ``turaco_rte``, on 2026-12-26, all on 8 threads. Each
decided a setting of ``flow/turaco_rte6.mk``, showed that ``turaco_rte``
stayed on its signed-off layout, or tested the shared capture reads. The
final layout of release 3.0 and 3.1 is that of run rte6e, and release 3.2's
is that of run rte6f (section Clock respin). Runs rte6a to rte6e are kept as
the history of the settings.

First synthesis (synth30)
-------------------------

Both parts were synthesised from the same RTL after ``ID`` became a
parameter. ``turaco_rte``'s netlist came out byte-identical to release 2.0's.

.. code-block:: text

   turaco_rte   FLOW-040 47408 cells, 9573 of them registers, area 14299.2
   turaco_rte6  FLOW-040 65293 cells, 12840 of them registers, area 16940.3
                (14 of them macros, 7,315.4 um2 by Liberty, 7,467.1 um2 by LEF)

The derivative has 65,279 cells and 9,624.9 um2 of cells. With the macros'
7,467.1 um2, 52% needs a core of 32,869 um2. The core is 180.0 x 182.5 um
(32,850 um2, 52.03%), the die 184.0 x 186.5 um (34,316 um2, aspect 1.014).
The die-area goal is 33,700 to 35,000 um2, the die of a near-square core
between 51% and 53% full with its 2 um ring.

First pass (rte6a)
------------------

The first layout used release 2.0's closure settings on the new outline. The
flow ran from the floorplan to the GDS without a stop: the spare step found
the DAC lanes by the end of their names (59 groups of 18), and routing ended
with 0 markers. Sign-off (all but the bench-based checks) read:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst hold20742/Y 0.3273 ns (at most 0.32), hold20732/Y 0.3207 ns
   PASS  slack        36 of 36 items passed      setup +32.2 ps, hold +5.1 ps
   PASS  ir           2 of 2 items passed        VDD 1.7729 %, VSS 2.1303 %
   PASS  power        5 of 5 items passed        61.8 mW on the run test=workload

The own clock check failed on the final layout: core_clk skew 86.5 ps at SS.
The gated macro pins were the latest sinks (trajectory macro 0 at 319.6 ps,
the capture files at 301.9 ps) against registers from 233.2 ps. The gates
hung on leaf nets 9 to 80 um away, and each added its own 60 to 75 ps.

The three slew failures were BUFx2 hold buffers added by the global-route
repair, each driving six trajectory macro inputs over about 90 um.

The placement picture showed the combiners 96 to 127 um from their DAC
lanes.

Fixes (rte6b and trials c1 to c3)
---------------------------------

* ``MACRO_GATE_LEVELS_UP`` = 1: each gate hangs on the net one buffer level
  above its nearest leaf buffer. At the tree stage the macro pins moved from
  269.9 to 310.1 ps to 234.7 to 279.5 ps (SS), against registers from 227.6
  to 265.6 ps (rte6b).
* ``FINAL_VARIANT`` = eco with ``ECO_SLEW_MARGIN_PERCENT`` = 5: the ECO stage
  repairs slew with extracted wires before hold. On rte6b it found nothing
  left to repair, and every own check passed (skew 56.3 ps at SS).
* Combiner regions, tried at placement and tree stage in a build of their
  own:

.. list-table::
   :header-rows: 1

   * - trial
     - regions
     - placement setup
     - tree stage
   * - c1
     - 35 x 30 um on the lane regions
     - -33.4 ps at the DAC ports (ideal clocks)
     - lane 0's forwarded clock 426.1 ps at SS, spread 58.0 ps
   * - c2
     - 35 x 30 um, 5 um north of the lane regions
     - +13.0 ps
     - forwarded clocks 372.6 to 388.2 ps; the regions stayed nearly empty
       of cells, with the registers on their edges
   * - c3
     - as wide as the lane's pins, 5 um north, filled to half (6.5 um tall)
     - +6.9 ps
     - forwarded clocks 360.7 to 374.5 ps, skew about 48 ps; each combiner
       over its lane

c3's settings went into ``flow/turaco_rte6.mk``.

Layout before the shared reads (rte6d)
--------------------------------------

The derivative's flow with the c3 settings gave a layout equal to c3's at the
tree stage, routed with 0 markers and an overflow of 1 track after repair.
The ECO stage found no slew to repair and routed no net again. Sign-off
(run s6d, every check but the bench-based ones) passed 23 of 23:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed      VDD 1.7734 %, VSS 2.1326 %
   figures: synth_cells=65279 die_area_um2=34316 core_area_um2=32792 cell_area_um2=11575
            power_mw=61.449 setup_slack_ns=0.029024 hold_slack_ns=0.011839

The own checks (run own6d) passed:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - core_clk insertion, gated macro pins included
     - 285.5 ps
     - 174.3 ps
   * - core_clk skew
     - 60.5 ps
     - 40.5 ps
   * - dac_fclk insertion, worst lane
     - 379.1 ps
     - 216.2 ps
   * - forwarded clocks apart
     - 0.8 ps
     - 0.9 ps
   * - ADC data minus clock, worst bit
     - -44.0 ps
     - -24.5 ps
   * - DAC window, worst of 60 bits
     - -84.6 ps
     - -41.4 ps
   * - latency at the pins, 48 phases
     - 15.597 ns, 20 cycles
     - 15.409 ns, 20 cycles

RTL latency is 15.208 ns (19 cycles). SLVT is 0 of 75,730 cells, 960 of the
2,875 M7 tracks (33.4%) stay free in the top's bands, the scan flush shifted
12,899 flops on 8 chains with 0 wrong bits, the four-state run saw 0 unknown
control outputs, and the layout check passed 27 of 27.

``make handoff-level LEVEL=turaco_rte6`` (run views6) wrote the views and checked
55 of 55 items. The whole sign-off of rte6d with ``--record`` (run s6rec)
passed 27 checks and failed on mutants alone, 25 of 30 at six. The bench
then found the fault of the next section, and rte6e replaced this layout.

Shared capture reads (b6old, b6fix, f4, f6)
-------------------------------------------

The bench's run ``buffer`` gained slot steps. Every tap steps between
delays 497 and 17 each frame, for 5 frames, first with each tap in turn one
sample ahead of the others and then with every tap alike. The short
stream's words are written about 20 cycles before every tap needs them,
while the long streams still read, so each capture macro runs at its slot
limit.

At six taps, with one read a grant, the case with every tap alike set
``tap_miss``: tap 5 was granted with 4 cycles left, where a read needs 5.
Four taps kept at least 10 cycles in hand. ``rtl/capture_buffer.sv`` now
lets one read serve every tap that asks for the granted row in the same
cycle (``SHARE_READS``, on beyond four taps). At four taps the capture
buffer is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, size
     - sign-off checks (``--only``)
     - result
   * - b6old
     - before the shared reads, six
     - bench
     - FAIL, 16 of 17 items: ``STATUS 0x00000340 read in cycle 13761,
       after slot steps with every tap alike: tap_miss set``
   * - b6fix
     - shared reads, six
     - bench
     - PASS, 17 of 17 items
   * - f6
     - shared reads, six
     - bench, coverage, mutants
     - bench 17 of 17, coverage 5 of 5; mutants FAIL, 25 of 30 (bar 26)
       and 18 of 20
   * - f4
     - shared reads, four
     - bench, coverage, mutants
     - PASS: bench 17 of 17, coverage 5 of 5, mutants 26 of 30 and 19 of
       20 with release 2.0's survivors

In f4 and f6 the twelve runs read ``STATUS`` 166 and 170 times, and none
had ``tap_miss`` set. Coverage is 1,296 of 1,296 lines at four, 1,298 of
1,298 at six, and 671 of 672 branches at both.

Synthesis after the fix (synth30b)
----------------------------------

Run synth30b synthesised both parts again. ``turaco_rte``'s netlist came
out byte-identical to release 2.0's, since ``SHARE_READS`` is off at four.

.. code-block:: text

   turaco_rte6  FLOW-040 66457 cells, 12840 of them registers, area 17057.9

The derivative has 66,443 cells and 14 macros, and 9,742.5 um2 of cells
(65,279 cells and 9,624.9 um2 at synth30). The outline and the die-area goal
stay those of synth30. With the macros' 7,467.1 um2 the netlist fills the
same 180.0 x 182.5 um core to 52.48% (layout check, limit 52% ± 1%).

Final layout (rte6e)
--------------------

The flow ran from the floorplan to the ECO stage's GDS with the settings of
rte6d. Placement closed at +7.48 ps with ideal clocks, on the second stage
of combiner 2. At the tree stage the flow monitor read, at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - rte6e
     - rte6d
   * - core_clk flops
     - 228.3 to 288.7 ps
     - 226.2 to 271.8 ps
   * - macro clock pins
     - 221.0 to 275.4 ps
     - 222.3 to 270.0 ps
   * - forwarded clocks
     - 345.7 to 377.9 ps
     - 360.7 to 374.5 ps

Routing ended with 0 markers and an overflow of 2 tracks after repair, on
edges with free tracks. The ECO stage found no slew to repair and routed no
net again. The combiners' named cells lie 9.8 to 11.6 um from those of their
lanes (run units6e). The whole sign-off with ``--record`` (run s6e) passed
27 checks and failed on mutants alone:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: synth_cells=66443 die_area_um2=34316 cell_area_um2=11807
            power_mw=61.38 setup_slack_ns=0.03035 hold_slack_ns=0.012435
            die_aspect=1.0136

Setup is +30.35 ps at SS in the functional mode and +725.5 ps in shift.
Hold is +12.4 ps at FF and +27.6 ps at SS. Power on the workload at TT is
61.38 mW: 35.98 mW in the macros and 25.40 mW of logic (clock 5.41,
sequential 12.65, combinational 7.34, leakage 1.85 mW). The static IR drop
is 1.77% on VDD and 2.13% on VSS, which leaves the top 1.23% and 0.87% of
the 3%.

The own checks (run own6e) passed:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - core_clk insertion, gated macro pins included
     - 298.8 ps
     - 178.1 ps
   * - core_clk skew
     - 76.0 ps
     - 45.4 ps
   * - gated macro pins timed; their slew
     - 15 of 15; 75.4 ps
     - 15 of 15; 33.3 ps
   * - dac_fclk insertion, worst lane
     - 378.4 ps
     - 221.2 ps
   * - forwarded clocks apart
     - 14.2 ps
     - 9.7 ps
   * - ADC data minus clock, worst bit
     - -41.5 ps
     - -23.3 ps
   * - DAC window, worst of 60 bits
     - +74.8 ps
     - -39.8 ps
   * - latency at the pins, 48 phases
     - 15.602 ns, 20 cycles
     - 15.413 ns, 20 cycles

The skew at SS is 4 ps inside the 80 ps limit. Its latest sink is a phasor
register (``table_wdata[31]``) at 298.8 ps. Its earliest is the gated clock
pin of antenna table 2 at 222.8 ps: the gate hangs one level above the leaf
buffer nearest it, 41.0 um away, and that net came early on this layout.
The dac_fclk insertions at SS are 378.4, 364.2 and 365.7 ps.

RTL latency is 15.208 ns (19 cycles). SLVT is 0 of 76,656 cells, 960 of the
2,875 M7 tracks (33.4%) stay free in the top's bands with no shape in them,
the scan flush shifted 12,899 flops on 8 chains in 4,268 cycles with 0
wrong bits, the four-state run saw 0 unknown control outputs, and the layout
check passed 27 of 27. The spare step put in 59 groups, 1,062 cells and
115.3 um2, 1.04% of the cell area.

``make handoff-level LEVEL=turaco_rte6`` (run views6e) wrote the views of
rte6e and checked 55 of 55 items.

Mutants at six (bench30, f6, mut30, mut30b)
-------------------------------------------

The mutants check of ``turaco_rte6`` misses its bar of 26. The runs below
give the count at each step and the three attempts to raise it (the first
slot-step cases, patience 10, the slot-pressure search):

.. list-table::
   :header-rows: 1

   * - run
     - attempt
     - mutants caught, all (control)
   * - bench30
     - the release 3.0 bench before the slot steps
     - 25 of 30 (18 of 20)
   * - mut30
     - the first slot-step cases, each tap in turn one sample ahead,
       before the reads were shared: they also caught 27
     - 26 of 30 (18 of 20)
   * - f6
     - the slot-step cases with shared reads: 27 survives again
     - 25 of 30 (18 of 20)
   * - mut30
     - patience 10 for the proofs, proof limits unchanged
     - 25 of 30: the proof of 19 still does not finish
   * - mut30b
     - about 6,900 slot-pressure cases with shared reads on a scratch
       bench: random, laddered and burst delay steps, with capture reads
     - no legal input found for 27 or 29: the least margin of a granted
       read was 6 cycles (tap 5, which loses ties), tap 2's never below 7,
       and a read misses at 4
   * - f4
     - the same bench and RTL at four
     - 26 of 30 (19 of 20), release 2.0's survivors

The miss stands in ``tb/pending`` (row ``turaco_rte6:mutants``), with each
survivor's cause: 2, the capture buffer's ``host_done`` held low, whose
extra read is acknowledged after ``cb_req`` falls and reaches no output; 19,
trajectory macro 0's gate enable held high, equivalent, since the macro's
own enable blocks every idle edge; 26, tap 3's ``tap_miss`` reset lost,
which shows only under a one-cycle core reset, shorter than the 30 ns
minimum; 27 and 29, tap 2's deadline 2 cycles late and tap 3's next stream
32 cycles early, for which no legal input brings a grant within their
margin.

turaco_rte held to release 2.0 (same30a to same30c)
---------------------------------------------------

``make release-check`` rebuilt ``turaco_rte`` from the RTL after each change
to a shared file and compared its final DEF with release 2.0's SHA-256:

.. list-table::
   :header-rows: 1

   * - run
     - shared change
     - result
   * - same30a
     - settings split into ``flow/common.mk`` and the part's file; hooks read
       grid pitches, pin pitches, capture offset, repair share and spare grid
       from it; spare step by name ends; synthesis top from the part
     - ``6_final.def: OK``
   * - same30b
     - gates hung ``MACRO_GATE_LEVELS_UP`` levels above the leaf (0 here)
     - ``6_final.def: OK``
   * - same30c
     - the pre-placement hook sources the combiner regions (off here)
     - ``6_final.def: OK``

The check failed on a copy of the DEF with one filler cell moved 100 um:
``release-check: turaco_rte's final DEF differs from release 2.0's``.

turaco_rte on this checkout (signoff30)
---------------------------------------

``make signoff-level LEVEL=turaco_rte`` rebuilt nothing that release 2.0 had
built differently: the release check printed ``6_final.def: OK``, and the
whole sign-off ran with the bench of this checkout, which adds the release
3.0 cases and runs at four scatterers by default.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed       (26 of 30, 19 of 20)
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS turaco_rte: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed with release 2.0's figures (core_clk skew 57.1 ps at
SS, latency 15.615 ns at SS, hold into the macro inputs +11.8 ps at FF).

turaco_rte6 by make (signoff30b)
--------------------------------

``make signoff-level LEVEL=turaco_rte6`` ran the whole sign-off of the rte6e
layout with the pending row in place, then the own checks:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed       25 of 30 caught [open: the row turaco_rte6:mutants]
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN turaco_rte6 (not signed off): 28 passed; open: mutants
   clock-check SS func: core_clk_skew_ps   76.0   limit <= 80   pass
   latency-report: SS worst 15.602 ns, 20 cycles
   macro-paths FF: PASS

The hand-off views of both parts were written and checked afterwards:
55 of 55 at each (views6e; ``make handoff-level`` at ``turaco_rte``, whose
views equal release 2.0's).

CI on clean clones with an empty home folder: ci30 (a7f458d) gave 14 passed
and 1 failed, the six-scatterer mutants before the pending row, in 13 min
39 s; ci30b (4bc1b15) gave 15 passed, 0 failed, in 22 min 24 s while
signoff30b and a hand-off ran beside it.

Outline in the lock (p2)
------------------------

The locked limits of ``turaco_rte6`` now hold the die-area goal, 33,700 to
35,000 um2, and the project's copy left ``signoff/turaco_rte6.toml``
(commit 9cdc6bc). ``signoff lock`` passed (0 of 2 locked files missing or
changed). Sign-off's ``placement`` and ``goals`` on the rte6e layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   pass die_aspect: 1.0136 (at most 1.3)
   pass die_area_um2/min: 34316 (at least 33700)
   pass die_area_um2/max: 34316 (at most 35000)

The goals check's two bench figures were not measured in that partial run
and showed as errors there; the whole runs measure them.

Final DEF from a clean clone (rep6)
-----------------------------------

A clean clone of 9cdc6bc, with an empty build folder and an empty home
folder, ran ``make LEVEL=turaco_rte6 NUM_CORES=8 eco`` in 5 minutes. Its
final DEF is byte-identical to rte6e's, SHA-256 4ce1ede8...2aae66, at the
pinned 8 threads. ``flow/release_3_0_turaco_rte6.sha256`` holds that hash,
and ``make release-check`` now holds both parts. In that clone a copy of the
DEF with ``FILLER_0_1004`` moved 100 um east failed the check
(``6_final.def: FAILED``, "release-check: turaco_rte6's final DEF differs
from release 3.0's"), and the restored DEF passed.

Specification held to the RTL (p1b, p1c, p1u, p1alt, p1m)
---------------------------------------------------------

The specification now states the antenna-table host timing by arrival
cycle and the stepper's reads in cycles 1 to ``N_SCAT``. The verification
document, section Frame timing cases, gives the cases.

- p1b and p1c: sign-off's ``lock``, ``design``, ``bench`` and ``coverage``
  at four and six with the ``regport`` table timing case (commit 14e4600).
  17 of 17 bench items at each size. 20 table writes at each size, 8
  arriving in cycles 0 to 3, each acted in exactly cycle ``64A + 7`` of the
  stated frame. Lines 100% (1,296 and 1,298), branches 671 of 672 at both.
- p1u: ``make unit`` with the motion engine's cases 1 to 4. At four,
  ``next_delay_valid`` in cycle 8 in 799 of 799 frames, 192 of 192
  trajectory and 128 of 128 table accesses at their stated launch, 9 of 9
  table writes in the stated frame; at six, cycle 10 in 814 of 814 frames
  and the same counts. Every unit bench passed.
- p1alt: the table copy that reads before every access of the frame failed
  ``regport`` at both sizes on exactly the 8 writes that arrived in cycles 0
  to 3; the copy that launches table
  accesses only after the reads failed unit cases 3 and 4; the stepper copy
  that reads in cycles 0 to ``N_SCAT`` - 1 failed unit cases 1 and 2 and
  passed all twelve block-level runs at both sizes.
- p1m: sign-off's ``mutants``. At four, 26 of 30 and 19 of 20 (PASS, the
  2.0 survivors). At six, 25 of 30 and 19 of 20 (OPEN on the pending row):
  the table case catches control mutant 108, the phasor unit's
  ``read_window`` inverted in ``host_ready``. The pending row now says 19
  of 20. A first run at six, made while ``make vectors-check`` rewrote the
  vector sets, counted 28 of 30 because four mutants' vector runs found no
  vectors. It is void; the mutants were run again alone.

Clock respin (ct30, x1, x2, rte6f)
----------------------------------

Release 3.2 rebuilt the derivative's clock hook-up for skew margin. The RTL,
the floorplan, the placement and the tree builder's settings stay as in
3.0. Each run used 8 threads.

**Sink table (ct30).** ``make clock-table`` (``scripts/clock_table.tcl`` and
``scripts/clock_table.py``) lists every core_clk sink with its late arrival
and its chain of tree cells, at the tree stage (the flow's clock wire
estimate), after global route (routes as estimated parasitics) and on the
final layout (extracted), at SS and FF. It lists 12,527 sinks: 12,510
registers, 15 gated macro clock pins and the sweep macro's two ungated pins.
The own clock check counts 12,524, since it leaves out three write clock
pins that are no register clock pins to the timer. On 3.0's layout
(rte6e):

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Sinks, late arrival
     - Skew
     - Latest; earliest
   * - tree, SS
     - 238.8 to 317.8 ps
     - 79.0 ps
     - ``core_rdata[0]``; antenna table 2's gated pin
   * - global route, SS
     - 249.9 to 327.6 ps
     - 77.7 ps
     - ``core_rdata[18]``; DAC lane 1's divider
   * - final, SS
     - 222.8 to 298.8 ps
     - 76.0 ps
     - ``table_wdata[31]``; antenna table 2's gated pin
   * - tree, FF
     - 142.9 to 200.0 ps
     - 57.1 ps
     - trajectory macro 0; capture file 1
   * - final, FF
     - 132.6 to 178.1 ps
     - 45.5 ps
     - trajectory macro 0; capture file 1

The spread did not grow after the tree stage: the tree stage already read
79.0 ps, and routing changed it by 3 ps. The tree builder's own report
(``CTS-0901``) gave the registers 236.2 to 266.9 ps, 30.7 ps of skew. A
snapshot of the tree before the hook-up read 248.0 to 280.3 ps at SS with
the flow's estimate, 32.3 ps. After the hook-up the registers read 248.1 to
317.8 ps.

The cause is the hook-up. With ``MACRO_GATE_LEVELS_UP`` = 1 each memory
clock gate hung on the net one level above its nearest leaf buffer. Eight
gates hung on the net of ``clkbuf_3_1__f_core_clk``, which then had 15 loads
and 213.7 um of wire, and four on ``clkbuf_leaf_1_core_clk``, 13 loads and
228.4 um. Each gate's clock pin is 5.56 fF, against 0.98 fF for a BUFx4f.
Every register below those two nets came late. Registers by the tree's
second-level branch on the final layout at SS:

.. list-table::
   :header-rows: 1

   * - Branch driver
     - Registers
     - 3.0 (rte6e): loads, wire; arrivals
     - 3.2 (rte6f): loads, wire; arrivals
   * - ``clkbuf_3_1__f_core_clk``
     - 1,674 (1,045 behind register clock gates)
     - 15, 213.7 um; 257.8 to 298.8 ps, mean 281.6
     - 10, 84.5 um; 242.2 to 271.0 ps, mean 260.3
   * - ``clkbuf_leaf_1_core_clk``
     - 1,410 (424)
     - 13, 228.4 um; 249.3 to 286.5 ps, mean 265.4
     - 9, 99.6 um; 243.4 to 267.2 ps, mean 251.6
   * - ``clkbuf_3_8__f_core_clk``
     - 1,144 (319)
     - 8, 131.8 um; 244.5 to 277.8 ps, mean 258.6
     - 7, 65.7 um; 241.3 to 269.1 ps, mean 252.4
   * - the other 13 branches
     - 8,282
     - 228.2 to 287.1 ps
     - 233.0 to 275.2 ps

The latest register of 3.0, ``table_wdata[31]``, sat behind a register
clock gate (``clockgate$_8``, ICGx1) on a leaf of ``clkbuf_3_1__f``: leaf
input 179.3 ps, gate input 227.1 ps, its buffer's input 268.0 ps, the
register 298.8 ps. On the earliest branches the inputs of the buffers at
that level came at 142 to 149 ps. The earliest sink, antenna table 2's gate,
hung on ``clkbuf_3_8__f`` 131.8 um from its driver and came at 222.8 ps. The
table was not used to look for clock buffers that repair resized or moved,
or for hold buffers on clock nets.

**Trials x1 and x2**, on the tree snapshot, at SS with the flow's estimate,
gave each gate a buffer of its own on a tree net and measured each choice.

- x1: one buffer a gate, beside the tapped net's driver, levels 0 to 2, two
  cells. Registers 252.9 to 293.8 ps. The sweep macro's driver stood at the
  tap and drove 25 fF pins over 70 um: 340.8 ps. Six buffers on one level-1
  net moved the registers' mean from 264.6 to 271.6 ps.
- x2: the two gates of a macro pair share a buffer, the ungated macro's
  buffer stands at its pins, four cells, and a second pass chooses again
  with all the others hung. All sinks 251.8 to 286.8 ps, 35.0 ps; the gated
  pins 265.3 to 272.7 ps.

**Attempt 1 (rte6f).** x2 became the flow's step ``flow/macro_drivers.tcl``
(``MACRO_CLOCK_DRIVERS`` = own, ``MACRO_DRIVER_CELLS``, ``MACRO_DRIVER_LEVELS``
= 0 1 2, ``MACRO_DRIVER_GROUP_UM`` = 10). ``turaco_rte`` keeps the shared
hook-up (``MACRO_CLOCK_DRIVERS`` = shared), and its final DEF, rebuilt from
the floorplan, is release 2.0's (run rte32, release-check OK). The drivers
that the second pass chose, against the registers' mean of 269.4 ps:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Driver; tap
     - Tree stage, SS
   * - capture files 0 and 1 (gates)
     - BUFx4f; ``clknet_leaf_3``, level 2
     - 271.3 ps
   * - antenna tables 0 and 1 (gates)
     - BUFx6f; ``clknet_1_0__f``, level 2
     - 270.1 ps
   * - antenna table 2 (gate)
     - BUFx6f; ``clknet_1_0__f``, level 2
     - 267.0 ps
   * - trajectory macros 0 and 1 (gates)
     - BUFx12f; ``clknet_1_0__f``, level 2
     - 267.9 ps
   * - trajectory macros 2 and 3 (gates)
     - BUFx4f; ``clknet_1_0__f``, level 2
     - 272.7 ps
   * - trajectory macros 4 and 5 (gates)
     - BUFx8; ``clknet_1_0__f``, level 2
     - 265.6 ps
   * - trajectory macros 6 and 7 (gates)
     - BUFx6f; ``clknet_3_1__f``, level 1
     - 267.0 ps
   * - sweep file (ungated), at its pins
     - BUFx12f; ``clknet_leaf_59``, level 0
     - 266.1 ps

The same sink table on rte6f:

.. list-table::
   :header-rows: 1

   * - Stage, corner
     - Sinks, late arrival
     - Skew
     - Latest; earliest
   * - tree, SS
     - 252.1 to 287.3 ps
     - 35.2 ps
     - ``delay_state[2][7]``; DAC lane 1's divider
   * - global route, SS
     - 253.5 to 296.1 ps
     - 42.6 ps
     - ``u_sweep.sum[5][15]``; ``selected_sample[13]`` of tap 1
   * - final, SS
     - 233.0 to 275.2 ps
     - 42.2 ps
     - ``slot_data[464]`` of tap 1; DAC lane 1's divider
   * - tree, FF
     - 147.9 to 172.1 ps
     - 24.2 ps
     - trajectory macro 0; ``selected_sample[2]`` of tap 1
   * - global route, FF
     - 143.4 to 178.4 ps
     - 35.0 ps
     - ``u_sweep.sum[5][15]``; capture file 1
   * - final, FF
     - 139.5 to 159.4 ps
     - 19.9 ps
     - ``u_sweep.sum[1][13]``; capture file 1

Gated and ungated macro clock pins one by one on the final layouts (late
arrival, ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - 3.0 SS
     - 3.2 SS
     - 3.0 FF
     - 3.2 FF
   * - capture file 0, ``rclk`` and ``wclk``
     - 244.2, 244.2
     - 258.1, 258.2
     - 132.7, 132.8
     - 139.7, 139.8
   * - capture file 1, ``rclk`` and ``wclk``
     - 244.7, 244.1
     - 258.6, 257.9
     - 133.3, 132.6
     - 140.2, 139.5
   * - antenna table 0
     - 252.6
     - 243.2
     - 154.0
     - 146.4
   * - antenna table 1
     - 252.9
     - 243.4
     - 154.3
     - 146.6
   * - antenna table 2
     - 222.8
     - 237.3
     - 136.6
     - 140.1
   * - trajectory macro 0
     - 271.9
     - 235.8
     - 178.1
     - 146.8
   * - trajectory macro 1
     - 271.9
     - 235.6
     - 178.0
     - 146.6
   * - trajectory macro 2
     - 258.0
     - 260.7
     - 159.4
     - 156.5
   * - trajectory macro 3
     - 257.8
     - 260.4
     - 159.2
     - 156.1
   * - trajectory macro 4
     - 265.2
     - 239.1
     - 171.4
     - 141.9
   * - trajectory macro 5
     - 265.1
     - 239.0
     - 171.3
     - 141.8
   * - trajectory macro 6
     - 245.5
     - 253.6
     - 146.9
     - 146.6
   * - trajectory macro 7
     - 245.3
     - 253.4
     - 146.7
     - 146.4
   * - sweep file, ``rclk`` and ``wclk`` (ungated)
     - 279.6, 279.0
     - 250.2, 249.5
     - 169.9, 169.3
     - 153.0, 152.4

From the tree stage to the final layout the skew at SS rose from 35.2 to
42.2 ps. The gated pins that came early on the final layout, trajectory
macros 0, 1, 4 and 5 (235.6 to 239.1 ps), are those whose own buffer drives
the longest wires, 90 to 180 um from ``clknet_1_0__f``'s driver: routing
gave them less delay than the estimate. What limits rte6f now:

- the latest registers sit behind register clock gates, each an ICGx1 and a
  buffer under a leaf, about 14 ps after their leaf's plain registers;
- the earliest sink is DAC lane 1's divider, on a leaf with 3 loads;
- the trajectory macros' gated pins on long own wires come about 20 ps
  before the registers' mean.

One attempt of the three allowed met the aim of 64 ps, so no second was
made.

**Checks on rte6f.** The own checks (run own6f) passed. Clock check on the
final layout: core_clk skew 42.2 ps SS and 19.6 ps FF (19.1 ps in shift at
FF), insertion 275.2 ps SS and 159.4 ps FF, 15 of 15 gated pins timed with
a slew of 75.5 ps SS, ``dac_fclk`` insertion 383.0 ps SS at worst
(``dac_fclk[0]``), forwarded clocks 14.6 ps apart at SS, ADC data minus
clock -41.9 ps SS at worst, DAC window +75.3 ps SS at worst. At the tree
stage: skew 35.2 ps SS, ``dac_fclk[0]`` 410.7 ps. Macro paths: hold at the
macros' inputs +13.4 ps at FF (trajectory macro 2's write data). Latency
15.608 ns (20 cycles) at SS at the worst of 48 phases. SLVT 0 of 76,470
cells; M7 tracks left 33.4%, no shape in the bands; scan flush of 12,899
flops on 8 chains, 0 wrong.

Sign-off on rte6f (run s6f): ``SIGNOFF OPEN turaco_rte6 (not signed off): 28
passed; open: mutants``. Setup +31.6 ps SS (func), hold +10.8 ps FF, IR drop
VDD 1.77% and VSS 2.13%, power 61.43 mW on the workload at TT, DRC 0 and
LVS clean, mutants 25 of 30 and 19 of 20 (the pending row). While it ran, a
``make release-check`` in the same build folder rebuilt the layout from the
floorplan, since the stamps held the folder's earlier path. The rebuilt
final DEF has the same SHA-256, bab3877f...0e5e, and the release run makes
both again from a clean clone.
