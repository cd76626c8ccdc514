Integration notes
=================

Turaco-RTE is a flat ASAP7 block, ``turaco_rte``, of about 50,000 cells and
14 SRAM macros, with its converter lanes closed at 1.248 GHz. The die carries
two instances, one per device port. Each instance needs its own ADC lane,
three DAC lanes and register port, and both take core_clk from the
synthesizer. This document gives what you need to place the block in the
chip. The behaviour at its ports is given in Ports and registers, and its
design in the Turaco-RTE specification.

Every figure that the layout or the bench has not yet produced is marked "to
be measured". Figures that rest on the macros' typical-only timing view are
estimates.

Views
-----

The Makefile builds every view from a clean checkout of the block's
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Notes
   * - GDS
     - \-
     - full layout, macros merged
   * - LEF
     - \-
     - outline, pins, obstructions by layer
   * - Liberty
     - SS (0.63 V, 100 C), TT, FF
     - timing model of the block's ports. Arcs through the macros rest on
       their typical-only view and are estimates.
   * - netlist
     - \-
     - gate-level, scan chains stitched
   * - SPEF
     - SS, TT, FF
     - parasitics extracted from the routed layout
   * - SDC
     - functional, scan shift
     - one file per mode, with the clocks, port budgets and crossing
       bounds given below

Outline and pins
----------------

The outline is near-square, with an aspect of at most 1.3, at a starting
utilization of 52%. The first floorplan gave a core of about 165 x 150 um
(estimate). The final size is to be measured and is given in the LEF.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - south
     - ADC lane (``adc_fclk``, ``adc_i``, ``adc_q``) at the centre, and DAC
       lanes 0, 1 and 2 (``dac0_i`` to ``dac2_q``, ``dac_fclk[2:0]``)
   * - north
     - register port (``reg_clk``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``), at the centre of the edge
   * - west
     - ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

On the south edge each lane's pins are contiguous, with its clock in the
middle of its data pins. The order of the lanes is chosen to shorten the
longest wire from a tap engine to an antenna combiner, and is given by the
floorplan and the LEF. The lane flops and the forwarded-clock dividers sit
within a few um of their pins, so you should keep the converter wiring short
from the south edge and route each lane's data and clock alike.

Routing layers
--------------

The block routes its signals on M1 to M7. On M7 it keeps one third of the
tracks empty of signal and supply, in vertical bands across the block, for
your synthesizer and converter-control routes. You may route there, and
on M8 and above, over the whole block. The band positions follow from the
floorplan and are given in the LEF (to be measured).

Power
-----

The block's grid has M1 and M2 rails and M5 and M6 straps, with M5 over every
macro. Its supply pins are M7 straps inside the block's own two thirds of M7.
You must land your M8 supply straps on them at a pitch of 20 um, because the
block's IR drop is computed with feed points where M8 straps at that pitch
cross its M7 straps.

The requirements allow a static IR drop of 3% per rail. The drops of the
block and of the top grid add, so that limit is shared between the levels.
The block is signed off against its share as the specification's limits
give it, counted from its M7 supply pins. You must budget the top grid's own drop, from the bumps to
those pins, so that the sum stays within the chip's limit. The block's
measured drop is to be measured, and so is its power at TT from the workload
run's activity. The IR analysis uses the requirements' SRAM power estimates.

Clocks
------

You supply three clocks. Every clock must run during a reset.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Setup uncertainty
   * - ``core_clk``
     - 1,248 MHz (801.282 ps)
     - synthesizer
     - 25 ps
   * - ``adc_fclk``
     - 624 MHz, both edges used
     - the ADC, from the same source as core_clk, at unknown phase
     - 40 ps
   * - ``reg_clk``
     - 100 MHz
     - the controller, asynchronous
     - 300 ps

The hold uncertainty is 8 ps on every clock. ``adc_fclk`` must be frequency
locked to core_clk, because the elastic buffer absorbs phase only. A
frequency offset shows as ``eb_overflow`` or ``eb_underflow``.

In scan shift core_clk, ``adc_fclk`` and ``reg_clk`` run at 100 MHz.

Inside the block, core_clk reaches every sink within 350 ps of its pin, with
a skew of at most 80 ps at SS. The measured insertion and skew are to be
measured.

Forwarded clocks
----------------

The block drives ``dac_fclk[2:0]``, one per DAC lane, at 624 MHz. Each is
core_clk divided by two in a flop on core_clk's falling edge, so its edges
lie midway between the lane's data changes. The delay from the core_clk pin
to each ``dac_fclk`` pin is at most 420 ps, and the three clocks lie within
100 ps of each other. The DAC samples on both edges. While the core is in
reset each forwarded clock is held at 0.

In scan shift the forwarded clocks are not timed, and the DAC data ports are
timed against core_clk.

Port budgets
------------

The SDC of each mode holds these budgets. Your wiring and drivers must meet
them at the block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the block's pins
   * - ``adc_i``, ``adc_q``
     - valid from 260 ps before to 260 ps after each ``adc_fclk`` edge.
       Inside the block each bit's data delay minus clock delay lies within
       100 ps
   * - ``dac0_i`` to ``dac2_q``
     - switch within 150 ps of the midpoint between their lane's
       ``dac_fclk`` edges, so the DAC's 200 ps of setup and hold leave 50 ps
       for your wiring
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - input delay 4.5 ns after ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - output delay 4.0 ns before ``reg_clk``
   * - ``scan_in``, ``scan_out``
     - 40% of the chain's clock period
   * - every input
     - driven by ``BUFx4_ASAP7_75t_R``
   * - every output
     - 10 fF load, 20 fF on the DAC lanes and ``dac_fclk``

The register port's delays are counted from the mean arrival of reg_clk at
the block's port registers.

Reset
-----

``rst_n`` is asynchronous and active low. It must stay low for at least
3 reg_clk cycles (30 ns) with every clock running. It needs no timing
relation to any clock, because it is synchronised inside the block into each
clock domain. Each domain leaves reset within three of its own cycles after
``rst_n`` rises. While the block is in reset the DAC data are 0, the
forwarded clocks are held at 0 and ``reg_ack`` is 0. Ports and registers,
section Resets, gives what each domain does in reset.

The macros are not cleared by a reset, and the block keeps their old contents
away from the DAC lanes.

Scan
----

Every flop is on one of 8 scan chains, shifted at 100 MHz with ``scan_en``
at 1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - ``scan_in[0..5]``, ``scan_out[0..5]``
     - core_clk
     - to be measured
   * - ``scan_in[6]``, ``scan_out[6]``
     - adc_fclk
     - to be measured
   * - ``scan_in[7]``, ``scan_out[7]``
     - reg_clk
     - to be measured

No chain crosses a clock domain. Falling-edge flops lead their chain, and no
chain ends on the first stage of a synchroniser. While ``scan_en`` is 1 the
macros' enables are held inactive, so shifting leaves their contents alone.
You must hold ``scan_en`` at 0 in functional operation. The chains are
stitched by location after the first placement, so their order is given by
the netlist.

Hand-off
--------

Besides the views above, the hand-off holds the following figures. Each is
to be measured.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured
   * - ADC lane skew, data delay minus clock delay per bit, SS and FF
     - within 100 ps
     - to be measured
   * - DAC lane switching, per bit against the midpoint, SS and FF
     - within 150 ps
     - to be measured
   * - forwarded clocks, spread
     - at most 100 ps
     - to be measured
   * - ``dac_fclk`` insertion
     - at most 420 ps
     - to be measured
   * - core_clk insertion and skew
     - at most 350 ps and 80 ps
     - to be measured
   * - latency, ADC pin to DAC pin at zero delay
     - at most 20 cycles (16.0 ns)
     - to be measured
   * - throughput, samples per cycle per antenna
     - 100%
     - to be measured
   * - static IR drop per rail
     - within the block's share of 3%
     - to be measured
   * - SLVT share of cells
     - at most 28%
     - to be measured

The skew figures come from a per-lane report at SS and at FF. The latency is
the largest that the bench sees over the clock phases it tries.
