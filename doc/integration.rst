Integration notes
=================

Turaco-RTE is a flat ASAP7 block, ``turaco_rte``, of about 50,000 cells and
14 SRAM macros, with its converter lanes closed at 1.248 GHz. The die carries
two instances, one per device port. Each instance needs its own ADC lane,
three DAC lanes and register port, and both take core_clk from the
synthesizer. This document gives what you need to place the block in the
chip. The behaviour at its ports is given in Ports and registers, and its
design in the Turaco-RTE specification.

The figures come from the final layout of run closure1, which passed the
whole sign-off with every goal of the limits (Closure at the locked outline).
It is the layout of route4, rebuilt unchanged from a clean clone in run
rebuild1 and again in run release1, which built release 1.0 (commit
c4e256f) and its hand-off views. Figures that rest on the macros'
typical-only timing view are estimates.

Two instances on one die
------------------------

You place two instances of ``turaco_rte``, one for each device port. They are
identical and exchange no signal. Nothing inside one instance serves the
other, so every port of each instance needs its own connection, as below.

.. list-table::
   :header-rows: 1

   * - Item
     - Each instance
     - Shared between the two
   * - ``core_clk``
     - its own pin and tree, balanced against the Liberty view
     - one synthesizer. No path runs between the instances, so their
       core_clk arrivals need no relation to each other
   * - ``adc_fclk``, ADC lane
     - from the ADC of its own device port
     - nothing
   * - DAC lanes, ``dac_fclk[2:0]``
     - to the three DACs of its own device port
     - nothing
   * - register port, ``reg_clk``
     - its own handshake, one access outstanding
     - the controller may drive both, with one ``reg_clk`` net
   * - ``rst_n``
     - 3 reg_clk cycles at least, every clock running
     - one net may reset both
   * - ``scan_en``, scan chains
     - 8 chains of its own
     - one ``scan_en`` net may serve both
   * - supply
     - 14 M7 straps each for ``VDD`` and ``VSS``, 98.0 mW at TT
     - the top's M8 grid. The IR budget below holds for each instance
   * - M7 bands
     - eight bands over the block, one third of its M7 tracks
     - the top's synthesizer and converter-control routes may cross both

Views
-----

``make handoff`` builds every view from the final layout of the block's
repository into ``build/handoff/``, and then checks them. A view is written
again only when the content of its inputs changes. Each file can also be
built alone, as ``make build/handoff/FILE``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
     - Notes
   * - GDS
     - ``turaco_rte.gds``
     - ``make final`` (GDS merge), copied
     - the final layout. The kit has no layout for its SRAM macros, so each
       of the 14 macros is an empty cell of its own name
       (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeregfile_128x64``,
       ``fakeregfile_64x64``), placed as in the layout. Your GDS merge must
       supply them.
   * - LEF
     - ``turaco_rte.lef``
     - ``flow/write_abstract.tcl``
     - abstract: outline, signal pins on M4 and M5, supply pins on M7,
       obstructions by layer. The M7 bands are left open.
   * - Liberty
     - ``turaco_rte_SS.lib``, ``turaco_rte_TT.lib``, ``turaco_rte_FF.lib``
     - ``flow/write_timing_view.tcl``, one corner a session
     - timing model of the block's ports at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C), with the clock tree's latency. Arcs
       through the macros rest on their typical-only view and are
       estimates.
   * - netlist
     - ``turaco_rte.v``
     - ``make final``, copied
     - gate-level netlist of the final layout, scan chains stitched
   * - SPEF
     - ``turaco_rte.spef``
     - ``make final`` (extraction), copied
     - parasitics extracted once from the routed layout with the kit's
       extraction rules. The timer reads the same file at every corner.
   * - SDC
     - ``turaco_rte_func.sdc``, ``turaco_rte_shift.sdc``
     - ``flow/write_mode_sdc.tcl``
     - one file per mode, with the clocks, port budgets and crossing
       bounds given below, written from the built design. It sources no
       other file.
   * - lane report
     - ``lane_skew.rst``
     - ``make clock-check-final`` (``scripts/clock_check.tcl``,
       ``scripts/lane_report.py``)
     - per-lane skew of the ADC and DAC lanes, bit by bit, at SS and FF
   * - latency
     - ``latency.rst``
     - ``make latency`` (``tb/latency_tb.sv``, ``scripts/latency_report.py``)
     - ADC pin to DAC pin at zero programmed delay, timed gate-level
       simulation at SS and FF over 48 adc_fclk phases (section Latency)
   * - view check
     - ``views_check.txt``
     - ``scripts/check_views.py``
     - one line an item, below

Each Liberty view is written with one corner loaded. With SS and FF loaded in
one session, the fast view took the slow corner's minimum periods (779.5 ps in
place of 431.4 ps on core_clk), and a fast view with slow delays would hide
hold misses at the top. The views are written from the functional constraints
without their input drivers, so that no arc holds the delay of a driver on a
clock port. Your own drivers take their place.

The setup and hold arcs carry the block's own derates, 5% on cells and wires
and 10% on the macros. The clock-to-output arcs are written without them, as
the timer's model writer does. You must derate the block's instance as you
derate your own cells, 5% late and early
(``set_timing_derate -late -cell_delay 1.05`` and ``-early -cell_delay 0.95``
on it), and leave its check arcs without a derate. The view then gives the layout's
own clock-to-output times at each corner.

The functional SDC counts the register port's and the scan ports' delays from
the clock pin of one register (``-reference_pin``), the one whose latency lies
nearest the mean arrival of its clock at SS. The timing views hold the same
budgets.

The check that follows ``make handoff`` passed all 55 of its items on the
final layout of closure1:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on closure1
   * - GDS, netlist and SPEF
     - equal to the final layout's files
   * - LEF size against the layout's die
     - 174.952 x 166.404 um, equal
   * - LEF signal pins on their edge, at the layout's place, with the
       netlist's direction
     - 183 of 183
   * - LEF supply pins
     - 14 M7 straps each for VDD and VSS
   * - M7 shapes of the LEF inside the bands
     - 0 of 1,026
   * - Liberty ports, directions and clocks, each corner
     - 183 of 183, none extra; ``core_clk``, ``adc_fclk`` and ``reg_clk``
       are clocks
   * - Liberty supply voltage, each corner
     - 0.63, 0.70 and 0.77 V
   * - ADC setup and hold arcs against the layout's timing, each corner
     - 64 of 64 each, within 0.01 ps
   * - DAC and ``dac_fclk`` clock-to-output arcs, derated, against the
       layout's timing, each corner
     - 126 of 126 late and early, within 0.8 ps (limit 3 ps or 3%)
   * - core_clk to ``dac_fclk[0..2]`` at 20 fF and an ideal input slew
     - SS 331.7 to 346.2 ps, TT 241.7 to 251.2 ps, FF 191.2 to 198.0 ps
       (not derated)
   * - minimum period of core_clk, adc_fclk, reg_clk
     - SS 779.5, 678.8, 807.1 ps; TT 555.0, 470.3, 643.6 ps; FF 431.4,
       348.1, 551.2 ps
   * - clocks of each SDC
     - six in the functional mode, three in shift, no sourced file
   * - latency view
     - SS 15.667 ns, FF 15.439 ns, both 20 cycles, from this netlist, PASS

Own checks, section Hand-off views, tells what each item compares and the
bad inputs on which each was seen to fail.

Outline and pins
----------------

The die is 174.952 x 166.404 um (aspect 1.05), with a 2 um margin around the
core of 170.9 x 162.0 um. The core was sized for a starting utilization of
52%, and the Turaco-RTE specification, section Floorplan, derives it.

The pins are placed as below. Each is a 0.024 x 0.084 um shape on the die
edge, and the positions are the pins' centres along their edge, in um from
the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Side, layer
     - Ports in order
     - Position
     - Pitch
   * - south, M5, west to east
     - ``dac0_i[0..9]``, ``dac_fclk[0]``, ``dac0_q[0..9]``
     - 31.500 to 50.700
     - 0.96 um
   * -
     - ``dac1_i[0..9]``, ``dac_fclk[1]``, ``dac1_q[0..9]``
     - 55.644 to 74.844
     - 0.96 um
   * -
     - ``adc_i[0..7]``, ``adc_fclk``, ``adc_q[0..7]``
     - 79.788 to 95.148 (``adc_fclk`` at 87.468, the die's centre)
     - 0.96 um
   * -
     - ``dac2_i[0..9]``, ``dac_fclk[2]``, ``dac2_q[0..9]``
     - 100.140 to 119.340
     - 0.96 um
   * - north, M5, west to east
     - ``reg_req``, ``reg_we``, ``reg_addr[0..15]``, ``reg_wdata[0..31]``,
       ``reg_clk``, ``reg_ack``, ``reg_rdata[0..31]``
     - 85.404 to 123.036 (``reg_clk`` at 108.060)
     - 0.43 to 0.48 um, on tracks
   * - west, M4, south to north
     - ``scan_out[7..0]``, ``rst_n``, ``core_clk``, ``scan_en``,
       ``scan_in[0..7]``
     - 73.500 to 92.940 (``core_clk`` at 83.196)
     - about 1.08 um, on tracks

On the south edge each lane's pins are contiguous, with its clock in the
middle of its data pins, and 4.944 um separate the last pin of one lane from
the first of the next. The ADC lane sits at the centre under the capture
buffer, with DAC lanes 0 and 1 west of it and lane 2 east, so that no antenna
combiner is more than two lanes from the centre. The lane flops and the
forwarded-clock dividers sit within about 1 um of their pins, so you should
keep the converter wiring short from the south edge and route each lane's data
and clock alike.

Routing layers
--------------

The block routes its signals on M2 to M7 and has no shape above M7. On M7 it
keeps one third of the tracks empty of signal and supply, in eight vertical
bands 7.68 um wide (120 tracks) at a pitch of 23.04 um, counted from the east
edge. Each band runs the full height of the die. Their x positions, in um:

.. list-table::
   :header-rows: 1

   * - Band
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - x
     - 5.992 to 13.672
     - 29.032 to 36.712
     - 52.072 to 59.752
     - 75.112 to 82.792
     - 98.152 to 105.832
     - 121.192 to 128.872
     - 144.232 to 151.912
     - 167.272 to 174.952

The bands hold 960 of the 2,734 M7 tracks (35.1%), and no M7 shape of the
final layout lies in them (Own checks, section Checks and results). You may
route in the bands for your synthesizer and converter-control routes, and
on M8 and above over the whole block. The LEF has no M7 obstruction in the
bands. Outside them its M7 obstructions cover the block's own wires and
supply straps.

Power
-----

The block's grid has M1 and M2 rails and M5 and M6 straps at a 2.7 um pitch,
with M5 over every macro. Its supply pins, ``VDD`` and ``VSS``, are 14 M7
straps each, 0.544 um wide, from y = 2.151 to 164.169 um. In each of the
seven gaps between bands they run VSS, VDD, VSS, VDD from west to east,
starting 3 um east of the band. Their centres, in um:

.. list-table::
   :header-rows: 1

   * - Pin
     - Strap centres (x)
   * - ``VSS``
     - 16.672, 23.672, 39.712, 46.712, 62.752, 69.752, 85.792, 92.792,
       108.832, 115.832, 131.872, 138.872, 154.912, 161.912
   * - ``VDD``
     - 20.216, 27.216, 43.256, 50.256, 66.296, 73.296, 89.336, 96.336,
       112.376, 119.376, 135.416, 142.416, 158.456, 165.456

You must land your M8 supply straps on these pins at a pitch of 20 um. The
block's IR drop was computed with feed points where such straps cross its M7
straps: one every 20 um along each strap, at y = 10, 30, ... 150 um, which is
112 points a net.

The requirements allow a static IR drop of 3% per rail. The drops of the
block and of your grid add, so the 3% is shared between the two levels. The
block takes what it measured from the feed points above, and your grid keeps
the rest, from the bumps to those feed points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block, feed points to cells (closure1)
     - Left to the top, bumps to feed points
   * - ``VDD`` (0.70 V at TT)
     - 3% (21.0 mV)
     - 2.13% (14.9 mV), worst at the oscillator file
     - 0.87% (6.1 mV)
   * - ``VSS``
     - 3% (21.0 mV)
     - 2.67% (18.7 mV), worst at the oscillator file
     - 0.33% (2.3 mV)

The VSS share left to the top is small. Fewer feed points, or others, raise
the block's own drop, so you must land every strap at the stated places. The
analysis uses the requirements' SRAM power estimates.

The block's power at the workload run's activity, at TT in the functional
mode (sign-off power check, run closure1):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - SRAM macros (14), estimates
     - 79.6 mW
   * - logic
     - 18.4 mW
   * - logic: clock tree
     - 4.4 mW
   * - logic: flops
     - 9.3 mW
   * - logic: combinational cells
     - 4.8 mW
   * - leakage, included in the rows above
     - 1.8 mW
   * - block
     - 98.0 mW

The activity comes from the bench without cell delays, so glitch power is
left out. The macros' figures rest on their typical views and the
requirements' estimates. Leakage at SS is several times that at TT.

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

Inside the block, core_clk reaches its latest sink 274.9 ps after its pin at
SS (164.6 ps at FF), with a skew of 62.4 ps (40.6 ps), against the limits of
350 ps and 80 ps. These are the clock check's figures on route4 (Own checks,
section Checks and results). Sign-off read a mean core_clk arrival of 212.6,
157.4 and 127.0 ps at SS, TT and FF. The Liberty views carry the tree's
latency, so you balance your tree against the view of the corner that you
time.

On route4 the worst setup slack over both modes was +26.9 ps at SS, and the
worst hold slack +9.3 ps at FF (Sign-off of route4, section Figures).

Forwarded clocks
----------------

The block drives ``dac_fclk[2:0]``, one per DAC lane, at 624 MHz. Each is
core_clk divided by two in a flop on core_clk's falling edge, so its edges
lie midway between the lane's data changes. The delay from the core_clk pin
to each ``dac_fclk`` pin is at most 420 ps, and the three clocks lie within
100 ps of each other. On route4 the worst lane's delay is 375.9 ps at SS and
213.4 ps at FF, and the three clocks lie within 15.0 ps at SS and 7.1 ps at
FF (per-lane skew report). The DAC samples on both edges. While the core is
in reset each forwarded clock is held at 0.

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
     - in shift, 40% of the chain's clock period
   * - every input
     - driven by ``BUFx4_ASAP7_75t_R``
   * - every output
     - 10 fF load, 20 fF on the DAC lanes and ``dac_fclk``

The register port's delays are counted from the mean arrival of reg_clk at
the block's port registers.

Reset
-----

``rst_n`` is asynchronous and active low. It needs no timing relation to any
clock, because two flops synchronise it into each clock domain. Every flop
resets synchronously.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - minimum low time
     - 3 reg_clk cycles (30 ns), with every clock running
   * - set by
     - reg_clk, the slowest clock: two synchroniser stages and one clearing
       edge. The same 30 ns are about 37 core_clk and 18 adc_fclk cycles
   * - entry and exit
     - each domain within three of its own cycles after ``rst_n`` falls or
       rises. The core reset ends at the second rising core_clk edge after
       ``rst_n`` rises
   * - outputs in reset
     - DAC data 0, ``dac_fclk`` held at 0, ``reg_ack`` 0
   * - first access
     - the register port takes an access in the first reg_clk cycle after
       both the reg_clk and the core reset have ended
   * - macros
     - not cleared. The count of samples stored since the reset keeps their
       old contents away from the DAC lanes

There is one reset pin, so a reset of one domain alone happens only as each
domain sees the pin. Ports and registers, section Resets, gives what each
domain does in reset and what a reset in the middle of a register access
does.

Scan
----

Every flop is on one of 8 scan chains, shifted at 100 MHz with ``scan_en``
at 1. The lengths below are those of route4's placed layout (Own checks,
section Checks and results), 9,559 flops in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - ``scan_in[0..5]``, ``scan_out[0..5]``
     - core_clk
     - 1,531, 1,527, 1,527, 1,528, 1,527 and 1,530 flops
   * - ``scan_in[6]``, ``scan_out[6]``
     - adc_fclk
     - 295 flops
   * - ``scan_in[7]``, ``scan_out[7]``
     - reg_clk
     - 94 flops

No chain crosses a clock domain. Falling-edge flops lead their chain, and no
chain ends on the first stage of a synchroniser. While ``scan_en`` is 1 the
macros' enables are held inactive, so shifting leaves their contents alone.
You must hold ``scan_en`` at 0 in functional operation. The chains are
stitched by location after the first placement, so their order is given by
the netlist. A shift of all 8 chains through the final netlist (3,126 cycles)
gave no wrong bit.

Latency
-------

At zero programmed delay a sample takes at most 15.667 ns at SS and
15.439 ns at FF from the adc_fclk edge at the ADC pins that captures it to
the last bit of its echo settling at the DAC pins. That is 20 core_clk
cycles, the requirement's limit, at the worst adc_fclk phase, and 19 cycles
at most other phases. The RTL without delays takes 19 cycles at every phase.
The figures come from ``make latency`` on the final layout of closure1
(Turaco-RTE specification, section Latency at the pins), and the worst case
lies at adc_fclk edges 84 to 117 ps before a core_clk edge at SS. A delay
programmed for a scatterer adds that many samples (801.282 ps each).

Hand-off
--------

Besides the views above, the hand-off holds the following figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured on route4
     - Run
   * - ADC lane skew, data delay minus clock delay per bit
     - within 100 ps
     - -43.7 to -15.1 ps at SS, -24.5 to -12.5 ps at FF
     - per-lane skew report
   * - DAC lane switching, per bit against the midpoint
     - within 150 ps
     - -86.2 to +70.3 ps at SS, -43.9 to +29.6 ps at FF
     - per-lane skew report
   * - forwarded clocks, spread
     - at most 100 ps
     - 15.0 ps at SS, 7.1 ps at FF
     - per-lane skew report
   * - ``dac_fclk`` insertion
     - at most 420 ps
     - 375.9 ps at SS, 213.4 ps at FF (worst lane)
     - per-lane skew report
   * - core_clk insertion and skew
     - at most 350 ps and 80 ps
     - 274.9 and 62.4 ps at SS, 164.6 and 40.6 ps at FF
     - clock check on the final layout
   * - latency, ADC pin to DAC pin at zero delay
     - at most 20 cycles (16.0 ns)
     - 15.667 ns (20 cycles) at SS, 15.439 ns (20 cycles) at FF; RTL
       19 cycles
     - ``make latency``; bench, ``workload`` run for the RTL
   * - throughput, samples per cycle per antenna
     - 100%
     - 100%
     - bench, ``workload`` run
   * - static IR drop per rail
     - 3%, shared with the top
     - 2.13% on VDD, 2.67% on VSS
     - sign-off
   * - SLVT share of cells
     - at most 28%
     - 0% (0 of 53,891)
     - final layout check

The per-lane skew report is the clock check's report from the final layout,
in the functional mode at SS and FF (``make clock-check-final``), and its
summary table is in Per-lane skew of route4, the same layout as closure1. The clock check and the final
layout check are described in Own checks. The latency is the largest that
the timed simulation sees over 48 adc_fclk phases, and the bench measures the
throughput (Verification, section Testbench runs). The IR drop and power are
from the whole sign-off of closure1.

What was not checked
--------------------

These were not checked, or were checked only in part. Treat the figures that
rest on them as estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - What was done, and what was not
   * - SRAM macros, timing
     - the kit gives one typical view for each macro. It is read at every
       corner with a 10% derate. No SS or FF view exists, so every path that
       starts or ends at a macro, and the hold at its inputs, is an estimate
   * - SRAM macros, layout
     - the kit has no layout for them. The GDS holds an empty cell of each
       macro's name, so DRC and LVS inside the macros were not run. Your GDS
       merge must supply them
   * - SRAM power
     - the requirements' estimates per macro, added to the Liberty figures.
       The IR drop rests on them
   * - parasitics
     - one SPEF, extracted once from the routed layout, serves every corner
   * - crosstalk and noise
     - not analysed
   * - dynamic IR drop and electromigration
     - not analysed. The kit gives no current limits
   * - glitch power
     - left out, because the activity comes from a simulation without delays
   * - antennas
     - the kit has no antenna rules, so sign-off had nothing to judge
   * - test coverage
     - every chain was shifted through the final netlist. No stuck-at
       pattern set was generated, and fault coverage is not known
   * - synchronisers
     - two flops each. The mean time between failures was not computed
   * - the two instances together
     - each instance was timed alone. No flat timing of a chip with both was
       run
   * - one reset domain alone
     - ``rst_n`` is the only reset pin, so each domain's reset was tested
       only as that domain sees the pin
