Rebuild from a clean clone
==========================

Run rebuild1 checked that one command rebuilds every result from committed
files. A fresh clone of commit 758efae, with an empty build folder and an
empty home folder, ran ``make signoff NUM_CORES=8``. It synthesised the RTL,
ran the layout flow to GDS with the ECO stage, ran the whole sign-off and then
the own checks, in 16 minutes.

.. code-block:: text

   SIGNOFF PASS turaco_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   fourstate: PASS
   clock-check SS func: PASS   (and SS shift, FF func, FF shift, on 4_cts and 6_final)
   final-layout-check: PASS
   scan-flush: PASS

The figures equal route4's: setup +26.9 ps at SS and hold +9.3 ps at FF in
func mode, IR drop 2.67%, 47,228 cells, utilisation 57.6%, 0 router and DRC
violations, core_clk insertion 274.9 ps and skew 62.4 ps, dac_fclk spread
15.0 ps, ADC data minus clock -43.7 ps worst. Power read 98.03 mW against
route4's 98.08 mW, within the record's 2%. Its netlist is the one that
route4 was made from, since removing the unused clock-gate wrapper left the
synthesised netlist byte-identical.

The same clone passed the CI script (``bash .ci/run``) at commit 795f96c:
9 steps passed, 0 failed, in 17 minutes, with coverage and mutants run beside
the flow through placement.
