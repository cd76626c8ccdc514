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
