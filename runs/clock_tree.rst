Clock trees: forwarded clocks, ADC capture branch, SRAM clocks
==============================================================

Runs ``cts1`` and ``route1`` decided the clock structure. Figures are from
``flow/report_clocks.tcl`` at SS (and FF where named), on placement
parasitics after the repair that follows the tree.

``flow/report_clocks.tcl`` is the flow's monitor of the tree. It reads the
mid-point of the early and late arrival at each pin, without OCV derates, and
judges no limit. Its figures show how the tree changed from run to run. They
are not the targets' figures. Each target has one definition and one script,
the clock check (``scripts/clock_check.tcl``, Own checks, section Clock
check), which reads late and early arrivals with the 5% OCV derates at one
corner a session. Its figures for the final layout are in ``lane_skew.rst``
and in the README. For the same layout the two differ by the derate and the
early-to-late spread, for example dac_fclk insertion 324.0 to 349.1 ps
(monitor, mid-point) against 360.9 to 375.9 ps (clock check, late).

First tree (cts1)
-----------------

The tree builder took the SRAM clock pins off the tree, built core_clk,
adc_fclk and reg_clk from LVT BUFx4f to BUFx12f cells with clock wires priced
on M5, and the POST_CTS_TCL hook hung each macro on a copy of the nearest leaf
buffer, placed at that leaf. Three targets missed:

.. code-block:: text

   lane dac0 SS: ... divider 217.3 ps, dac_fclk insertion rise 481.7 fall 463.5 ps
   lane dac SS: forwarded clocks 381.8 to 483.4 ps, spread 101.6 ps
   lane adc SS: data minus clock delay -107.6 to -95.8 ps over 32 bits
   clock core_clk SS: 17 macro clock pins, 220.4 to 288.9 ps

- The divider's path to its pin was SDFLx1 (126 ps clock to QN, with the scan
  chain on QN), INVx1 and a BUFx2 port buffer that repair had swapped to RVT in
  one lane and LVT in another: about 250 ps after a 217 ps tree. The lanes
  differed, so the forwarded clocks spread by 102 ps.
- Hold repair, with both corners loaded, took the slow corner's divider
  latency at the fast corner too, and put two hold buffers into each DAC data
  path (``hold6648``, ``hold6649`` on ``dac0_i[3]``).
- The ADC capture flops sat on the adc_fclk tree at 136 ps, while their data
  arrived 35 ps after the pins.
- Copies at far leaves drove up to 83 um of wire to the trajectory macros.

Fixes (route1)
--------------

- ``flow/lane_outputs.tcl``, before the tree: each of the 63 DAC lane outputs,
  data and forwarded clock alike, gets an SDF?x2 LVT flop, INVx3 LVT and a
  BUFx6f LVT port buffer; repair buffers between them are removed, the scan
  path moves behind its own buffer, and the path is marked don't-touch.
- ``flow/adc_capture.tcl``, after the tree: the 32 capture flops hang on a
  two-buffer branch (BUFx4f, BUFx8) from the adc_fclk pin.
- ``flow/macro_clocks.tcl`` places each copy at its macro's clock pins.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - cts1
     - route1
     - route4
   * - core_clk insertion mean, min to max
     - 215.6, 202.3 to 236.5 ps
     - 216.0, 201.6 to 246.8 ps
     - 221.8, 209.0 to 256.9 ps
   * - core_clk skew over flops
     - 34.2 ps
     - 45.2 ps
     - 47.9 ps
   * - SRAM clock pins
     - 220.4 to 288.9 ps
     - 221.0 to 260.2 ps
     - 223.8 to 273.3 ps
   * - dac_fclk insertion
     - 381.8 to 483.4 ps
     - 321.9 to 338.3 ps
     - 338.4 to 360.0 ps
   * - forwarded clock spread
     - 101.6 ps
     - 16.4 ps
     - 21.5 ps
   * - DAC lanes' data flop means from core_clk's mean
     - -10.1 to -6.0 ps
     - -11.8 to -8.2 ps
     - -8.7 to -4.2 ps
   * - ADC data minus clock delay
     - -107.6 to -95.8 ps
     - -51.3 to -38.6 ps
     - -46.9 to -33.7 ps
   * - ADC capture flops from adc_fclk mean
     - -0.1 to +1.4 ps
     - -55.0 to -50.6 ps
     - -53.8 to -49.0 ps
   * - hold buffers at the tree
     - 2,939
     - 2,302
     - 2,174

On the final layout of route4, with extracted wires, the monitor reads (mid-point arrivals, no derate; not the targets' figures):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - core_clk insertion mean, min to max
     - 210.4, 195.4 to 234.5 ps
     - 125.0, 114.7 to 139.9 ps
   * - core_clk skew over flops
     - 39.2 ps
     - 25.2 ps
   * - SRAM clock pins
     - 211.8 to 254.1 ps
     - 126.0 to 152.8 ps
   * - dac_fclk insertion, lanes 0 to 2
     - 324.0 to 335.1, 336.0 to 349.1, 329.2 to 340.9 ps
     - 190.0 to 192.0, 196.8 to 198.5, 193.7 to 195.6 ps
   * - forwarded clock spread
     - 25.1 ps
     - 8.6 ps
   * - DAC lanes' data flop means from core_clk's mean
     - -9.1 to -5.1 ps
     - -2.3 to -0.1 ps
   * - ADC data minus clock delay
     - -46.1 to -32.2 ps
     - -25.3 to -20.5 ps
   * - ADC capture flops from adc_fclk's mean
     - -52.7 to -48.0 ps
     - -29.0 to -27.5 ps

The route4 column comes from a new placement: the denser grid of
``power_grid.rst`` changed it, and placement repair then put a buffer ahead
of the inverter in the forwarded clock's path of lane 0. ``lane_outputs.tcl``
now walks any chain of buffers and inverters between the flop and the port
buffer, keeps the first inverter and moves the other loads by polarity.

The tree came to a mean of 215 to 225 ps at SS, not the planned 280 ps. That
leaves more room under the 350 ps insertion limit and the 420 ps dac_fclk
limit, and no target asks for the later tree.

The 303 inferred clock gates did not bind skew (39.2 ps over the flops at SS
on the final layout, within the tree builder's 50 ps bound), so the gating
threshold in the synthesis script stays at 16 bits. Not checked here: clock
pin slew per pin, which sign-off's ``clocks`` check reads.
