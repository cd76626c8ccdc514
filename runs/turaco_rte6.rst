Turaco-RTE6 runs
================

These runs built ``turaco_rte6`` (``N_SCAT`` = 6) on its own outline with the
scripts that build ``turaco_rte``, on 2026-12-26, all on 8 threads. Each
decided a setting of ``flow/turaco_rte6.mk`` or showed that ``turaco_rte``
stayed on its signed-off layout.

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

Final layout (rte6d)
--------------------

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
55 of 55 items.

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
