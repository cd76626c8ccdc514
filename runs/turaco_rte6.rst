Turaco-RTE6 runs
================

These runs built ``turaco_rte6`` (``N_SCAT`` = 6) on its own outline with the
scripts that build ``turaco_rte``, on 2026-12-26, all on 8 threads. Each
decided a setting of ``flow/turaco_rte6.mk``, showed that ``turaco_rte``
stayed on its signed-off layout, or tested the shared capture reads. The
final layout is that of run rte6e. Runs rte6a to rte6d are kept as the
history of the settings.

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
