Closure at the locked outline
=============================

Run closure1 is the whole sign-off of the committed layout against the
limits with the die-area goal. The goal was fixed at RTL freeze from the
starting utilization of 52%: cells at synthesis (6,818 um2) and the 14 macros
(7,467 um2) fill 51% to 53% of the core, which with the 2 um margin ring gives
a die of 28,350 to 29,450 um2.

Command: ``make signoff NUM_CORES=8`` on commit 5aec148 with the new limits
copied in. The layout stages were up to date, so only the ECO stage's GDS
merge ran again, and the databases are those of run rebuild1.

.. code-block:: text

   PASS  goals        5 of 5 items passed
     pass die_area_um2/min: 29113 (at least 28350)
     pass die_area_um2/max: 29113 (at most 29450)
     pass die_aspect: 1.0514 (at most 1.3)
     pass bench_latency_cycles: 19 (at most 20)
     pass bench_throughput_pct: 100 (at least 100)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS turaco_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fourstate: PASS
   clock-check SS func: PASS   (and SS shift, FF func, FF shift, on 4_cts and 6_final)
   final-layout-check: PASS
   scan-flush: PASS

The die is 174.952 x 166.404 um (29,113 um2), inside the goal, and no
recorded figure moved, so ``--record`` was not needed. Every figure equals
rebuild1's: setup +26.9 ps (func, SS), hold +9.3 ps (FF), 98.03 mW, 8,325.9 um2
of cells.

Latency at the pins (latency1)
------------------------------

The RTL bench counts 19 core_clk cycles from the capturing adc_fclk edge to
the launching core_clk edge, but the requirement counts from pin to pin. Run
latency1 (``make latency``) simulated the final netlist of closure1 with the
SDF of SS and of FF at 48 adc_fclk phases, and the RTL beside it.

.. code-block:: text

   latency-report: RTL worst 15.208 ns, 19 cycles, at phase 16.693 ps
   latency-report: SS worst 15.667 ns, 20 cycles, at phase 717.815 ps
   latency-report: FF worst 15.439 ns, 20 cycles, at phase 784.589 ps
   latency-report: PASS, report in build/checks/latency/latency.rst

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - SS
     - FF
   * - worst, 48 phases
     - 15.208 ns (19)
     - 15.667 ns (20)
     - 15.439 ns (20)
   * - best
     - 14.439 ns (19)
     - 14.875 ns (19)
     - 14.665 ns (19)
   * - worst, 96 phases
     - 15.216 ns
     - 15.675 ns
     - 15.447 ns

The layout adds 0.36 ns at SS and 0.20 ns at FF at every phase, and moves
the phase at which the write pointer's synchroniser takes one core_clk edge
later. In that band the latency is 19.56 cycles, 20 rounded up, within the
limit of 20 cycles (16.0 ns). No fix was needed. Not covered: OCV derates in
the SDF (about 5% of the 0.36 ns), SS and FF views of the macros.

Hand-off views against the layout (views1)
------------------------------------------

The view check now holds the Liberty arcs of the converter lanes to the final
layout's own port timing at each corner. Its first run failed 12 of 54
items, every clock-to-output arc:

.. code-block:: text

   views: lib_SS_dac_late     0 of 120, worst -17.5 ps ...   FAIL
   views: lib_SS_dac_early    0 of 120, worst +16.1 ps ...   FAIL

The view's writer puts the SDC's 5% derates into the setup and hold arcs and
leaves them out of the delay arcs: late arcs lay at 1/1.05 and early arcs at
1/0.95 of the layout's figures. The top derates a model's delay arcs as it
derates its own cells, so the check now compares each delay arc after the
SDC's derate, and the integration notes tell the top to derate the block's
instance by 5% and leave its check arcs alone.

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - After
   * - ADC setup and hold, 64 each a corner
     - pass, within 0.01 ps
     - pass, within 0.01 ps
   * - DAC and ``dac_fclk`` delay arcs, 126 late and 126 early a corner
     - 0 pass, 4.7 to 5.2% off
     - all pass, within 0.8 ps
   * - items
     - 42 of 54
     - 55 of 55, with the latency view

Placement by unit
-----------------

``make units`` drew ``placement_units.png`` from the closure1 database. The
combiners did not land over their DAC lanes as planned: each lies where its
168 input bits are shortest, 85 to 122 um from its lane's flops. Timing holds
on those paths, and the specification (section Floorplan) and the review
table list the change. The worst setup path, in tap engine 0's multiply,
spans 14.3 um. The longest tap-to-combiner bus spans 29.1 um.
