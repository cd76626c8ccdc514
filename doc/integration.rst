Integration notes
=================

Turaco-RTE is a flat ASAP7 block with 14 SRAM macros, with its converter
lanes closed at 1.248 GHz. It comes as two parts built from one RTL, and
these notes cover both:

- ``turaco_rte``, with four scatterers and about 50,000 cells, on the layout
  of release 3.3 (commit 4c372da);
- ``turaco_rte6``, the same design with six scatterers and about 65,000
  cells on its own outline, on the layout of release 3.3.

Release 3.3 changes the register port of both parts: ``CTRL`` with ``swap``
at 1 is acknowledged only once the swap has acted, and a rise of ``reg_req``
at the edge at which the controller sees ``reg_ack`` starts nothing (Ports
and registers, section Register port). Both parts were laid out again from
the RTL by the main flow, and at both the memory clock gates and the
ungated macro have clock drivers of their own. Ports, pins and outlines are
those of the earlier releases, but placement, clock trees, routing and scan
chains are new, so you must take release 3.3's views, netlists and test
patterns (section Releases).

The die carries two instances of ``turaco_rte``, one per device port, and a
die built with ``turaco_rte6`` carries it in place of ``turaco_rte``. Each
instance needs its own ADC lane, three DAC lanes and register port, and both
take core_clk from the synthesizer. This document gives what you need to
place the block in the chip. The behaviour at its ports is given in Ports and
registers, and its design in the Turaco-RTE specification. Figures that rest
on the macros' typical-only timing view are estimates, at both parts.

State of the parts
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``turaco_rte``
     - ``turaco_rte6``
   * - final layout
     - release 3.3's: the main flow's own (variant ``base``), run rte33d's
       final DEF (SHA-256 95a5e3cc...9ffb), to which ``make release-check``
       holds the part
     - release 3.3's: the ECO stage's on the routed layout (variant
       ``eco``), run rte6g's final DEF (SHA-256 8ddbf020...b9cd), to which
       ``make release-check`` holds the part
   * - sign-off
     - ``SIGNOFF PASS``, 30 passed, in ``make signoff`` and with
       ``--release``
     - ``SIGNOFF OPEN`` on mutants alone, 28 passed; ``--release`` fails on
       that row alone
   * - own checks
     - all pass
     - all pass
   * - hand-off views
     - 55 of 55 view checks
     - 55 of 55 view checks
   * - open items
     - none
     - mutants 25 of 30 at six against a bar of 26

Run release33c gave every entry of this table. It built both parts from a
fresh clone of commit 6bc813e (release 3.3 with ``turaco_rte``'s figures in
the record) with an empty build folder, alone on the machine, and held each
final DEF to its hash.

``turaco_rte`` is signed off at release 3.3. Its sign-off passed frozen
(ports, pins, pin order and outline of release 1.2), slack (setup +27.6 ps,
hold +11.7 ps at FF), clocks, electrical, IR (2.50% on VSS), DRC and LVS,
bench 17 of 17, coverage (1,302 of 1,302 lines, 675 of 676 branches),
mutants (26 of 30, 20 of 20 in control logic), gatesim 24 of 24, goals
(power 53.14 mW, logic 18.32 mW against 19.0 mW) and record. Its core_clk
skew is 45.7 ps at SS and 29.0 ps at FF. The delivered layout builds its
clock tree of BUFx8 and BUFx12f only (section Power gives the reason).

``turaco_rte6`` is not signed off. Its sign-off is open on the row
``turaco_rte6:mutants`` of ``tb/pending``: 25 of 30 mutants caught against a
bar of 26, and 18 of 20 in control logic. Verification, section Coverage and
mutants, gives each survivor and the three attempts. Every other check of
its sign-off passed (setup +27.8 ps, hold +12.0 ps at FF, power 60.99 mW, IR
2.13% on VSS). Its core_clk skew is 56.2 ps at SS against the 80 ps limit.

The figures of these notes come from these runs. Where a section gives a
figure of an earlier layout, it names that layout's run.

.. list-table::
   :header-rows: 1

   * - Part
     - Run
     - What it gave
   * - ``turaco_rte``
     - rte33d, release33c
     - release 3.3's final layout (a BUFx8 and BUFx12f tree); release33c
       rebuilt it from a fresh clone of commit 6bc813e with the same final
       DEF and gave its sign-off, own checks, hand-off views and
       ``--release`` run
   * - ``turaco_rte``
     - rte33c, s33
     - the layout before rte33d, with BUFx4f and BUFx6f allowed in the
       clock tree, and its sign-off: the tree's buffer count and the logic
       power that led to rte33d's tree (section Power)
   * - ``turaco_rte``
     - rte33a
     - release 3.3's RTL with release 2.0's hook-up of the memory clock
       gates, for comparison (section Memory clock gates)
   * - ``turaco_rte6``
     - rte6g, release33c
     - release 3.3's final layout: the main flow from release 3.3's RTL with
       own clock drivers, and the ECO stage on the routed layout; release33c
       rebuilt it with the same final DEF and gave its sign-off, own checks,
       hand-off views and ``--release`` run
   * - ``turaco_rte``
     - resp1, resp2, latency4, views4
     - release 2.0's layout, which releases 3.0 to 3.2 kept: its sign-off,
       own checks, latency sweep and views, for the figures before release
       3.3 (sections Power, Memory clock gates, Clocks and Releases)
   * - ``turaco_rte6``
     - rte6a, rte6e, rte6f, s6f, own6f, views6f
     - the layouts before release 3.3: rte6a with each gate on a leaf net,
       rte6e of release 3.0, rte6f of release 3.2 with its sign-off, own
       checks and views, for the figures before release 3.3 (same sections)
   * - ``turaco_rte6``
     - p1m, release30, slot33m
     - the mutants on the RTL of releases 3.0 to 3.2

What differs at the top
-----------------------

The ports, clocks, modes, pin order, pin sides and scan ports of the two
parts are the same, so you wire both alike. The function, ``LANE_TEST`` and
``mark`` included, is the same. Sections Clocks, Port budgets, Reset and Lane
test at bring-up hold for both parts. At bring-up ``ID`` tells the parts
apart.

.. list-table::
   :header-rows: 1

   * - Item
     - ``turaco_rte``
     - ``turaco_rte6``
   * - scatterers, ``N_SCAT``
     - 4
     - 6
   * - ``ID``
     - 0x52544503
     - 0x52543601
   * - ``SCAT_EN``; ``START_s``
     - bits 3:0; 0x0010 to 0x0013, 0x0014 unmapped
     - bits 5:0; 0x0010 to 0x0015, 0x0016 unmapped (Ports and registers,
       section Register map)
   * - host windows of a frame
     - trajectory banks launched in cycles 5 to 63; antenna tables launched
       outside their reads, cycles 5 to 16
     - 7 to 63; outside cycles 5 to 22 (Ports and registers, section Macro
       windows)
   * - level, module, netlist, LEF macro, Liberty cell, GDS top cell
     - ``turaco_rte``
     - ``turaco_rte6``, with the Liberty libraries ``turaco_rte6_SS``,
       ``turaco_rte6_TT`` and ``turaco_rte6_FF``
   * - die; aspect, long side over short
     - 174.952 x 166.404 um (29,113 um2); 1.05
     - 184.0 x 186.5 um (34,316 um2); 1.014
   * - core rows, inside a 2 um ring
     - 170.9 x 162.0 um
     - 179.9 x 182.25 um
   * - cells
     - 47,687 at synthesis, 53,991 placed (8,385 um2), 0% SLVT (limit
       28%)
     - 65,630 at synthesis, 76,193 placed (11,620 um2), 0% SLVT
   * - macros and memory clock gates
     - 14 and 13
     - the same, in ``turaco_rte``'s arrangement on the new edges
   * - supply pins
     - 14 M7 straps a net
     - 16 M7 straps a net
   * - power at TT on the workload
     - 53.14 mW
     - 60.99 mW
   * - static IR drop, VDD and VSS
     - 2.01% and 2.50%
     - 1.77% and 2.13%
   * - flops on the 8 scan chains
     - 9,615
     - 12,899
   * - spare cells
     - 42 groups, 756 cells
     - 59 groups, 1,062 cells
   * - latency at the pins, SS and FF
     - 15.586 and 15.403 ns, 20 cycles
     - 15.615 and 15.435 ns, 20 cycles
   * - final layout
     - the main flow's own (variant ``base``)
     - the ECO stage's on the routed layout (variant ``eco``)

``turaco_rte6`` is one short wrapper (Turaco-RTE specification, section
Turaco-RTE6). It instantiates ``turaco_rte`` as ``u_rte`` with ``N_SCAT`` = 6
and ``ID`` = 0x52543601, and joins every port straight through, so every
instance path inside it starts with ``u_rte.``.

Two instances on one die
------------------------

You place two instances of the part, one for each device port. They are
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
     - its own handshake, one access outstanding up to and including the
       edge at which the controller sees ``reg_ack``, so accesses start at
       least 5 reg_clk cycles apart (Ports and registers, section Register
       port)
     - the controller may drive both, with one ``reg_clk`` net
   * - ``rst_n``
     - 3 reg_clk cycles at least, every clock running
     - one net may reset both
   * - ``scan_en``, scan chains
     - 8 chains of its own
     - one ``scan_en`` net may serve both
   * - supply
     - the part's M7 straps for ``VDD`` and ``VSS``, 53.14 mW at TT on
       ``turaco_rte`` and 60.99 mW on ``turaco_rte6`` (run release33c)
     - the top's M8 grid. The IR budget of section Power holds for each
       instance
   * - M7 bands
     - eight bands over the block, one third of its M7 tracks
     - the top's synthesizer and converter-control routes may cross both

Views
-----

``make handoff`` builds every view of both parts from their final layouts,
``turaco_rte``'s into ``build/handoff/`` and ``turaco_rte6``'s into
``build/turaco_rte6/handoff/``, and checks them. ``make handoff-level
LEVEL=turaco_rte6`` does one part. A view is written again only when the
content of its inputs changes. Each file can also be built alone, as ``make
build/handoff/FILE`` or ``make build/turaco_rte6/handoff/FILE
LEVEL=turaco_rte6``. Each view is named after its part.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``turaco_rte``; ``turaco_rte6``)
     - Built by
     - Notes
   * - GDS
     - ``turaco_rte.gds``; ``turaco_rte6.gds``
     - the final stage, ``make final`` (GDS merge) or ``make eco`` at
       ``turaco_rte6``; copied by ``make handoff``
     - the final layout, memory clock gates and spare cells included. The
       kit has no layout for its SRAM macros, so each of the 14 macros is an
       empty cell of its own name (``fakeram_256x64``, ``fakeram7_256x32``,
       ``fakeregfile_128x64``, ``fakeregfile_64x64``), placed as in the
       layout. Your GDS merge must supply them.
   * - LEF
     - ``turaco_rte.lef``; ``turaco_rte6.lef``
     - ``make handoff`` (``flow/write_abstract.tcl``)
     - abstract: outline, signal pins on M4 and M5, supply pins on M7,
       obstructions by layer. The M7 bands are left open. It shows no cells,
       so the spare cells do not appear in it.
   * - Liberty
     - ``turaco_rte_SS.lib``, ``turaco_rte_TT.lib``, ``turaco_rte_FF.lib``;
       ``turaco_rte6_SS.lib``, ``turaco_rte6_TT.lib``,
       ``turaco_rte6_FF.lib``
     - ``make handoff`` (``flow/write_timing_view.tcl``, one corner a
       session)
     - timing model of the block's ports at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C), with the clock tree's latency. Arcs
       through the macros rest on their typical-only view and are
       estimates.
   * - netlist
     - ``turaco_rte.v``; ``turaco_rte6.v``
     - the final stage; copied by ``make handoff``
     - flat gate-level netlist of the final layout, scan chains stitched,
       the 13 memory clock gates and the spare cells included (none of them
       in the logic)
   * - SPEF
     - ``turaco_rte.spef``; ``turaco_rte6.spef``
     - the final stage (extraction); copied by ``make handoff``
     - parasitics extracted once from the routed layout with the kit's
       extraction rules. The timer reads the same file at every corner.
   * - SDC
     - ``turaco_rte_func.sdc``, ``turaco_rte_shift.sdc``;
       ``turaco_rte6_func.sdc``, ``turaco_rte6_shift.sdc``
     - ``make handoff`` (``flow/write_mode_sdc.tcl``)
     - one file per mode, with the clocks, port budgets and crossing
       bounds given below, written from the built design. It sources no
       other file.
   * - lane report
     - ``lane_skew.rst``
     - ``make handoff``, from ``make clock-check-final``
       (``scripts/clock_check.tcl``, ``scripts/lane_report.py``)
     - per-lane skew of the ADC and DAC lanes, bit by bit, at SS and FF
       (section Forwarded clocks and lanes)
   * - latency
     - ``latency.rst``
     - ``make handoff``, from ``make latency`` (``tb/latency_tb.sv``,
       ``scripts/latency_report.py``)
     - ADC pin to DAC pin at zero programmed delay, timed gate-level
       simulation at SS and FF over 48 adc_fclk phases (section Latency)
   * - view check
     - ``views_check.txt``
     - ``make handoff`` (``scripts/check_views.py``)
     - one line an item, below

Take the views of the part that your die carries. Each part's port timing is
that of its own layout.

Each Liberty view is written with one corner loaded. With SS and FF loaded in
one session, the fast view of release 1.0 (run closure1) took the slow
corner's minimum periods (779.5 ps in place of 431.4 ps on core_clk), and a
fast view with slow delays would hide hold misses at the top. The views are
written from the functional constraints without their input drivers, so that
no arc holds the delay of a driver on a clock port. Your own drivers take
their place.

The setup and hold arcs carry the block's own derates, 5% on cells and wires
and 10% on the macros. The clock-to-output arcs are written without them, as
the timer's model writer does. You must derate the block's instance as you
derate your own cells, 5% late and early
(``set_timing_derate -late -cell_delay 1.05`` and ``-early -cell_delay 0.95``
on it), and leave its check arcs without a derate. The view then gives the
layout's own clock-to-output times at each corner.

The functional SDC counts the register port's and the scan ports' delays from
the clock pin of one register (``-reference_pin``), the one whose latency lies
nearest the mean arrival of its clock at SS. The timing views hold the same
budgets.

The check that follows ``make handoff`` passed all 55 of its items on the
views of release 3.3 at each part (run release33c). Its figures:

.. list-table::
   :header-rows: 1

   * - Item
     - ``turaco_rte``
     - ``turaco_rte6``
   * - GDS, netlist and SPEF
     - equal to the final layout's files
     - equal
   * - LEF size against the layout's die
     - 174.952 x 166.404 um, equal
     - 184.000 x 186.500 um, equal
   * - LEF signal pins on their edge, at the layout's place, with the
       netlist's direction
     - 183 of 183
     - 183 of 183
   * - LEF supply pins
     - 14 M7 straps each for VDD and VSS
     - 16 each
   * - M7 shapes of the LEF inside the bands
     - 0 of 1,100
     - 0 of 1,380
   * - Liberty ports, directions and clocks, each corner
     - 183 of 183, none extra; ``core_clk``, ``adc_fclk`` and ``reg_clk``
       are clocks
     - the same
   * - Liberty supply voltage, each corner
     - 0.63, 0.70 and 0.77 V
     - the same
   * - ADC setup and hold arcs against the layout's timing, each corner
     - 64 of 64 each, 0.0 ps at worst
     - the same
   * - DAC and ``dac_fclk`` clock-to-output arcs, derated, against the
       layout's timing, each corner
     - 126 of 126 late and early, within 1.0 ps (limit 3 ps or 3%)
     - within 1.1 ps
   * - core_clk to ``dac_fclk[0..2]`` at 20 fF and an ideal input slew
       (not derated)
     - SS 331.9 to 347.9 ps, TT 242.9 to 253.1 ps, FF 193.0 to 199.9 ps
     - SS 322.5 to 330.0 ps, TT 236.4 to 241.2 ps, FF 188.7 to 191.7 ps
   * - minimum period of core_clk, adc_fclk, reg_clk
     - SS 779.1, 639.5, 823.8 ps; TT 558.0, 442.5, 654.7 ps; FF 436.1,
       345.1, 559.0 ps
     - SS 778.2, 636.5, 806.0 ps; TT 554.8, 438.2, 635.2 ps; FF 433.3,
       328.1, 541.1 ps
   * - clocks of each SDC
     - six in the functional mode, three in shift, no sourced file
     - the same
   * - latency view
     - SS 15.586 ns, FF 15.403 ns, both 20 cycles, from this netlist, PASS
     - SS 15.615 ns, FF 15.435 ns, both 20 cycles, from this netlist, PASS

The 183 signal pins of ``turaco_rte.lef`` have the names, directions,
layers and places of release 1.2's final DEF, to which sign-off's frozen
check holds every later layout of ``turaco_rte`` (run release33c for
release 3.3).
Those of ``turaco_rte6.lef`` lie on the edges, layers and pitches, and
start, end and have their clocks at the places, that release 3.0's final
DEF gave (run rte6e), which release 3.2 kept. The LEF files of releases 2.0
and 3.2 themselves were not compared with the new ones.

Own checks, section Hand-off views, tells what each item compares and the
bad inputs on which each was seen to fail.

Outline and pins
----------------

The die is 174.952 x 166.404 um (aspect 1.05) on ``turaco_rte`` and 184.0 x
186.5 um (aspect 1.014) on ``turaco_rte6``, each with a 2 um margin around
the core. Each core was sized for a starting utilization of 52% from the
part's first synthesis. The Turaco-RTE specification derives them, in
sections Floorplan and Outline and size. The part's settings file sets the
outline outright.

- ``turaco_rte``: the outline is that of release 1.2. Release 3.3's
  synthesis and the macros fill 52.3% of the core (the floorplan's
  utilization, run rte33d).
- ``turaco_rte6``: the first synthesis (run synth30, 65,279 cells) sized
  the core. Release 3.3's synthesis and the macros fill 52.2% of it (the
  floorplan's utilization, run rte6g).

The pins are placed by script from the part's settings. Each is a 0.024 x
0.084 um shape on the die edge, on the same edge and layer and in the same
order at both parts. The positions are the pins' centres along their edge,
in um from the die's south-west corner. They come from the PINS section of
each part's final layout's DEF (runs rte33d and rte6g). The pins of
``turaco_rte`` are those of release 1.2 in name, direction, layer and place
(sign-off's frozen check, run release33c). Those of ``turaco_rte6`` keep the
edges, layers, pitches, ends and clock places of release 3.0's DEF (run
rte6e), which release 3.2 kept.

.. list-table::
   :header-rows: 1

   * - Side, layer
     - Ports in order
     - Position, ``turaco_rte``
     - Position, ``turaco_rte6``
     - Pitch
   * - south, M5, west to east
     - ``dac0_i[0..9]``, ``dac_fclk[0]``, ``dac0_q[0..9]``
     - 31.500 to 50.700
     - 36.012 to 55.212
     - 0.96 um
   * -
     - ``dac1_i[0..9]``, ``dac_fclk[1]``, ``dac1_q[0..9]``
     - 55.644 to 74.844
     - 60.156 to 79.356
     - 0.96 um
   * -
     - ``adc_i[0..7]``, ``adc_fclk``, ``adc_q[0..7]``
     - 79.788 to 95.148 (``adc_fclk`` at 87.468, the die's centre)
     - 84.300 to 99.660 (``adc_fclk`` at 91.980, 0.020 um west of the
       die's centre)
     - 0.96 um
   * -
     - ``dac2_i[0..9]``, ``dac_fclk[2]``, ``dac2_q[0..9]``
     - 100.140 to 119.340
     - 104.652 to 123.852
     - 0.96 um
   * - north, M5, west to east
     - ``reg_req``, ``reg_we``, ``reg_addr[0..15]``, ``reg_wdata[0..31]``,
       ``reg_clk``, ``reg_ack``, ``reg_rdata[0..31]``
     - 85.404 to 123.036 (``reg_clk`` at 108.060)
     - 85.500 to 131.964 (``reg_clk`` at 113.484)
     - on tracks, 0.43 to 0.48 um on ``turaco_rte`` and 0.53 to 0.58 um
       on ``turaco_rte6``
   * - west, M4, south to north
     - ``scan_out[7..0]``, ``rst_n``, ``core_clk``, ``scan_en``,
       ``scan_in[0..7]``
     - 73.500 to 92.940 (``core_clk`` at 83.196)
     - 83.532 to 102.972 (``core_clk`` at 93.228)
     - about 1.08 um, on tracks

On the south edge each lane's pins are contiguous, with its clock in the
middle of its data pins, and 4.944 um separate the last pin of one lane from
the first of the next (4.992 um from the ADC lane to DAC lane 2). The ADC
lane sits at the centre under the capture buffer, with DAC lanes 0 and 1 west
of it and lane 2 east, so that no antenna combiner is more than two lanes
from the centre. On ``turaco_rte6`` the south pins lie 4.512 um east of
``turaco_rte``'s, with the same gaps between lanes, so the ADC lane stays at
the centre. Its north pins span 46.464 um, against 37.632 um, and its west
pins lie 10.032 um higher, about the middle of the west edge.

The lane flops and the forwarded-clock dividers sit within about 1 um of
their pins, so you should keep the converter wiring short from the south edge
and route each lane's data and clock alike.

Routing layers
--------------

The block routes its signals on M2 to M7 and has no shape above M7. On M7 it
keeps one third of the tracks empty of signal and supply, in eight vertical
bands 7.68 um wide (120 tracks) at a pitch of 23.04 um, counted from the east
edge. Each band runs the full height of the die. On ``turaco_rte6``'s 184.0 um
die none is cut by the west edge. Their x positions, in um:

.. list-table::
   :header-rows: 1

   * - Band
     - ``turaco_rte``
     - ``turaco_rte6``
   * - 1
     - 5.992 to 13.672
     - 15.040 to 22.720
   * - 2
     - 29.032 to 36.712
     - 38.080 to 45.760
   * - 3
     - 52.072 to 59.752
     - 61.120 to 68.800
   * - 4
     - 75.112 to 82.792
     - 84.160 to 91.840
   * - 5
     - 98.152 to 105.832
     - 107.200 to 114.880
   * - 6
     - 121.192 to 128.872
     - 130.240 to 137.920
   * - 7
     - 144.232 to 151.912
     - 153.280 to 160.960
   * - 8
     - 167.272 to 174.952
     - 176.320 to 184.000

The bands hold 960 of the 2,734 M7 tracks (35.1%) on ``turaco_rte`` and 960
of the 2,875 (33.4%) on ``turaco_rte6``. No M7 shape of either final layout
lies in them (final layout check, run release33c; Own checks,
section Checks and results). You may route in the bands for your synthesizer
and converter-control routes, and on M8 and above over the whole block. The LEF
has no M7 obstruction in the bands. Outside them its M7 obstructions cover
the block's own wires and supply straps.

Power
-----

The block's grid has M1 and M2 rails and M5 and M6 straps at a 2.7 um pitch,
with M5 over every macro, and two M7 pairs 7 um apart in each band period.
Both parts have the same pitches. The supply pins, ``VDD`` and ``VSS``, are
M7 straps 0.544 um wide, 14 a net on ``turaco_rte`` from y = 2.151 to
164.169 um and 16 a net on ``turaco_rte6`` from y = 2.151 to 184.419 um. In
each of the seven gaps between bands they run VSS, VDD, VSS, VDD from west to
east, starting 3 um east of the band. On ``turaco_rte6`` the west gap, 15.04
um wide, holds two pairs as well, the first strap 2.68 um from the die's
edge. Their centres, in um, from the final layouts' DEFs (runs rte33d and
rte6g):

.. list-table::
   :header-rows: 1

   * - Part, pin
     - Strap centres (x)
   * - ``turaco_rte``, ``VSS``
     - 16.672, 23.672, 39.712, 46.712, 62.752, 69.752, 85.792, 92.792,
       108.832, 115.832, 131.872, 138.872, 154.912, 161.912
   * - ``turaco_rte``, ``VDD``
     - 20.216, 27.216, 43.256, 50.256, 66.296, 73.296, 89.336, 96.336,
       112.376, 119.376, 135.416, 142.416, 158.456, 165.456
   * - ``turaco_rte6``, ``VSS``
     - 2.680, 9.680, 25.720, 32.720, 48.760, 55.760, 71.800, 78.800,
       94.840, 101.840, 117.880, 124.880, 140.920, 147.920, 163.960,
       170.960
   * - ``turaco_rte6``, ``VDD``
     - 6.224, 13.224, 29.264, 36.264, 52.304, 59.304, 75.344, 82.344,
       98.384, 105.384, 121.424, 128.424, 144.464, 151.464, 167.504,
       174.504

You must land your M8 supply straps on these pins at a pitch of 20 um. The
block's IR drop was computed with feed points where such straps cross its M7
straps: one every 20 um along each strap, at y = 10, 30, ... 150 um on
``turaco_rte`` (112 points a net) and y = 10, 30, ... 170 um on
``turaco_rte6`` (144 points a net). ``scripts/feed_points.py`` writes these
points from the part's settings file, and each sign-off configuration holds
its list:

::

   python3 scripts/feed_points.py flow/turaco_rte6.mk

The requirements allow a static IR drop of 3% per rail. The drops of the
block and of your grid add, so the 3% is shared between the two levels. The
block takes what it measured from the feed points above, and your grid keeps
the rest, from the bumps to those feed points.

.. list-table::
   :header-rows: 1

   * - Part, rail
     - Limit
     - Block, feed points to cells
     - Left to the top, bumps to feed points
   * - ``turaco_rte``, ``VDD`` (0.70 V at TT)
     - 3% (21.0 mV)
     - 2.01% (14.1 mV), worst at the oscillator file (run release33c)
     - 0.99% (6.9 mV)
   * - ``turaco_rte``, ``VSS``
     - 3% (21.0 mV)
     - 2.50% (17.5 mV), worst at the oscillator file (run release33c)
     - 0.50% (3.5 mV)
   * - ``turaco_rte6``, ``VDD``
     - 3% (21.0 mV)
     - 1.77% (12.4 mV), worst at the oscillator file (run release33c)
     - 1.23% (8.6 mV)
   * - ``turaco_rte6``, ``VSS``
     - 3% (21.0 mV)
     - 2.13% (14.9 mV), worst at the oscillator file (run release33c)
     - 0.87% (6.1 mV)

The VSS share left to the top is the smaller at both parts. Fewer feed
points, or others, raise the block's own drop, so you must land every strap
at the stated places. The drops of release 3.3's layouts are those of the
earlier layouts of each part to 0.01% (run release33c against
resp1 and s6f). The grid of ``turaco_rte6`` was designed to keep each rail
at or below 2.5%, so that you keep at least the 0.50% that ``turaco_rte``
leaves you (Design review, section Release 3.0: Turaco-RTE6, finding M3).
``turaco_rte6`` leaves you 0.24% more on VDD and 0.37% more on VSS than
``turaco_rte``.

The table gives the block's power at the workload run's activity, at TT in
the functional mode (sign-off power check). The workload run at ``N_SCAT`` =
6 moves six scatterers. Sign-off's goals hold ``turaco_rte`` to at most
65 mW, of it at most 19.0 mW of logic (``power_mw - macro_power_mw``).
Release 3.3's layout of ``turaco_rte`` (rte33d) draws 18.32 mW of logic,
0.68 mW inside that goal (run release33c). Its clock tree draws 4.12 mW, its
flops 9.51 mW and its combinational cells 4.69 mW, where release 2.0's drew
4.19, 9.54 and 4.85 mW (run resp1). The layout before, rte33c, whose tree
stage built 782 core_clk buffers, mostly BUFx4f leaves, drew 19.27 mW of
logic, over the goal (run s33); rte33d's tree stage, with BUFx8 and BUFx12f
only, built 463. The power of ``turaco_rte6`` is recorded and has no goal.

.. list-table::
   :header-rows: 1

   * - Part
     - ``turaco_rte`` (run release33c)
     - ``turaco_rte6`` (run release33c)
   * - SRAM macros (14), their Liberty power at the workload's activity
     - 14.12 mW
     - 15.29 mW
   * - SRAM macros (14), the requirements' per-macro estimates
     - 20.7 mW
     - 20.7 mW
   * - SRAM macros (14), sign-off's macro figure, the sum of the two rows
       above
     - 34.82 mW
     - 35.99 mW
   * - logic
     - 18.32 mW (goal 19.0 mW)
     - 25.00 mW
   * - logic: clock tree, the 13 gates included
     - 4.12 mW
     - 5.39 mW
   * - logic: flops
     - 9.51 mW
     - 12.43 mW
   * - logic: combinational cells
     - 4.69 mW
     - 7.18 mW
   * - leakage, included in the rows above
     - 1.83 mW
     - 1.85 mW
   * - block
     - 53.14 mW
     - 60.99 mW

The SRAM power has two parts. The Liberty part is the power that the macros'
typical views give at the workload's activity: 14.12 mW on ``turaco_rte``,
of which 12.28 mW internal, 0.04 mW switching and 1.80 mW leakage, and
15.29 mW on ``turaco_rte6``, of which 13.42 mW internal, 0.06 mW switching
and 1.80 mW leakage. The estimates are the requirements' figures per macro,
added to it: 2 x 1.4 mW for the capture-buffer files, 8 x 1.8 mW for the
trajectory macros, 3 x 0.9 mW for the antenna tables and 1 x 0.8 mW for
the oscillator file, 20.7 mW for the 14 macros. Sign-off's macro figure
(``macro_power_mw``) is their sum, and the IR drop above rests on that sum.
If your memories draw another power, the macro figure and the drop change
with it.

The macros' views charge 1.345 pJ on each edge at each clock pin, whatever
the enables. With the memory clock gates the Liberty part of ``turaco_rte``
is 44.81 mW below that of the ungated release 1.2 (58.93 mW), the energy of
the clock edges that the gates remove, and the estimates do not change with
the gates. A memory that gates its own clock with its enable would gain less
from these gates than the views show. Power: memory clock gates (release
2.0) gives the power of each macro and the duty of each clock pin.

On ``turaco_rte6`` each capture file draws 3.27 mW of the Liberty part
(2.76 to 2.77 mW on ``turaco_rte``), since six taps read it. Its gate is
open in about 46% of the cycles, a figure taken from the Liberty internal
power (3.12 of 6.71 mW), because no duty run was made at six scatterers
(run release33c). The logic part is 6.7 mW above that of
``turaco_rte``, as the architecture estimated. Release 3.2's layouts gave
6.9 mW.

The activity comes from the bench without cell delays, so glitch power is left
out. The duty comes from the locked workload, which reads trajectory macros 0
and 4 only. Leakage at SS is several times that at TT. The 13 gates draw
0.04 mW on ``turaco_rte`` and 0.05 mW on ``turaco_rte6``. The unused spare
gates draw leakage only, because their inputs are tied low. The spare flops
are clocked, and draw clock power like every other flop.

Memory clock gates
------------------

Thirteen of the 14 SRAM macros have their clocks gated to save power (Turaco-RTE
specification, section Memory clock gates), at both parts. Each RAM wrapper
holds one ``ICGx8DC_ASAP7_75t_R`` gate, enabled by the wrapper's masked
enable, so a gated macro sees only the clock edges at which it reads or
writes. The 13 gates drive 15 of the 17 macro clock pins. The oscillator file
reads and writes in every cycle and stays ungated.

The gates change nothing at the pins in scan shift either. ``scan_en`` at 1
closes every gate, so the 13 gated macros get no clock edge while the chains
shift, and the oscillator file keeps its clock with its enables held low.
Their contents stay as they were while the chains shift.

The RTL instantiates the gate cell by name (``rtl/clock_gate.sv``). If you
simulate the block's RTL in your chip, give your simulator a model of
``ICGx8DC_ASAP7_75t_R``, or the RTL does not build. The kit's Verilog model of
the gate uses a sequential primitive that the project's simulators do not
take, so the project's own runs use the behavioural model
``tests/models/ICGx8DC_ASAP7_75t_R.v``. You may take it.

Each gate is fixed 2.48 to 2.58 um from its macro's clock pins on
``turaco_rte``.

At both parts the memory clock gates and the oscillator file have clock
drivers of their own (``flow/macro_drivers.tcl``). Each pair of gates of a
macro pair, the lone gate of antenna table 2 and the ungated oscillator file
get one clock buffer, eight in all (BUFx4f, BUFx6f, BUFx8 or BUFx12f). The
buffer of a gate pair or of the lone gate stands beside the driver of the
tree net that it taps, and drives the wire to its gates. The oscillator
file's buffer stands at its clock pins. The flow chooses each buffer's tap
(the input net of the nearest leaf buffer, or the net one or two levels above
it) and its cell from the arrivals at the tree stage, nearest the registers'
mean arrival, in two passes. The tree stage's log (``4_1_cts.log``, messages
FLW-0208) gives each choice.

.. list-table::
   :header-rows: 1

   * - Part, layout
     - Hook-up of the gates
     - core_clk skew, SS, final layout
   * - ``turaco_rte``, release 2.0 (run resp1)
     - each gate on the input net of its nearest leaf buffer, in place of
       the leaf buffer copy at its macro
     - 57.1 ps
   * - ``turaco_rte``, release 3.3's RTL with that hook-up (run rte33a)
     - as release 2.0
     - 66.6 ps, a trajectory macro's pin the latest sink
   * - ``turaco_rte``, release 3.3 (run rte33d)
     - own clock buffers, as above, in a tree of BUFx8 and BUFx12f only
     - 45.7 ps (run release33c)
   * - ``turaco_rte6``, run rte6a
     - each gate on a leaf net
     - 86.5 ps, the macro pins the latest sinks
   * - ``turaco_rte6``, release 3.0 (run rte6e)
     - each gate straight on the net one level above its nearest leaf
       buffer; 8 gates on one net of 15 loads and 213.7 um of wire, 4 on one
       of 13 loads and 228.4 um
     - 76.0 ps; the registers below those two nets up to 37 ps late
   * - ``turaco_rte6``, release 3.2 (run rte6f)
     - own clock buffers, on release 3.0's RTL
     - 42.2 ps (run own6f)
   * - ``turaco_rte6``, release 3.3 (run rte6g)
     - own clock buffers, on release 3.3's RTL
     - 56.2 ps (run release33c)

Clocks
------

You supply three clocks, the same at both parts. Every clock must run during
a reset.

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

The clock check on each final layout gave these figures (run release33c), in the functional
mode unless
the row says otherwise (Own checks, section Checks and results).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``turaco_rte``, SS (FF)
     - ``turaco_rte6``, SS (FF)
   * - core_clk insertion, latest sink, gated macro pins included
     - 350 ps
     - 266.8 ps (156.7 ps)
     - 273.9 ps (157.4 ps)
   * - core_clk skew
     - 80 ps
     - 45.7 ps (29.0 ps)
     - 56.2 ps (27.5 ps)
   * - core_clk sinks
     - \-
     - 9,240
     - 12,524
   * - gated macro clock pins timed; their slew
     - all 15; 227 ps (macro Liberty)
     - 15 of 15; 74.6 ps (32.3 ps)
     - 15 of 15; 75.4 ps (33.4 ps)
   * - shift mode: latest sink; skew
     - 350 ps; 80 ps
     - 266.8 ps; 45.7 ps (156.7 ps; 29.0 ps)
     - 273.9 ps; 56.2 ps (157.4 ps; 26.0 ps)
   * - ``dac_fclk`` insertion, worst lane
     - 420 ps
     - 377.2 ps (215.2 ps), ``dac_fclk[0]``
     - 357.5 ps (206.2 ps), ``dac_fclk[1]``
   * - forwarded clocks apart, late (early)
     - 100 ps
     - 16.1 ps (13.1 ps) at SS, 6.8 ps (6.8 ps) at FF
     - 7.1 ps (6.9 ps) at SS, 2.6 ps (2.0 ps) at FF
   * - ADC data minus clock, worst of 128
     - ±100 ps
     - -44.7 ps (-25.4 ps)
     - -42.6 ps (-24.2 ps)
   * - DAC switching window, worst of 60 bits
     - ±150 ps
     - -86.1 ps (-44.7 ps)
     - +69.9 ps (-35.8 ps)

- The core_clk sinks in the functional mode include the gated macro clock
  pins. In shift the 15 gated pins take no clock at either part, and the
  shift row gives the other sinks. The clock sink table (``make
  clock-table``) lists 9,243 and 12,527 sinks, three more: the macros' write
  clock pins, which the timer does not count as register clock pins. It gives
  the same skew at both corners, but 45.8 ps at SS on ``turaco_rte``.
- On ``turaco_rte`` (rte33d) the latest sink at both corners is a register
  of the stepper behind a register clock gate
  (``u_stepper.bank_wdata[19]``), at 266.8 ps at SS and 156.7 ps at FF, and
  the earliest a tap product register, at 221.0 ps and 127.7 ps.
- On ``turaco_rte6`` the latest sink at SS is a register of tap 1
  (``slot_data[118]``) behind a register clock gate, at 273.9 ps, and the
  earliest the divider of DAC lane 1, on a leaf with 3 loads, at 217.7 ps.
  At FF the latest sink is a trajectory stepper register
  (``u_stepper.gain_state[5][2]``) at 157.4 ps, and the earliest the clock
  pin of trajectory macro 1 at 129.9 ps.
- The skew of ``turaco_rte6`` at SS is 56.2 ps, 23.8 ps inside the 80 ps
  limit. It was 55.1 ps at the tree stage (``make clock-check-cts``) and
  59.3 ps after global route. The 2,349 registers below one of the tree's six
  second-level branches, a buffer with 12 loads and 181.2 um of wire, arrive
  at 237.9 to 273.9 ps, 253.1 ps on average, where those below each of the
  other five average 233.5 to 241.4 ps. Registers behind register clock
  gates come last, and the lane 1 divider's leaf of 3 loads first (clock
  sink table, run release33c).
- The skew of ``turaco_rte`` at SS is 45.7 ps, 34.3 ps inside the 80 ps
  limit. It was 43.2 ps at the tree stage and 42.5 ps after global route
  (clock sink table). The earliest sink, at 221.0 ps, hangs on a BUFx8
  leaf of 41 loads below the one of the tree's nine second-level branches
  whose 1,847 registers average 230.3 ps, the lowest mean; registers behind
  register clock gates come last (clock sink table, run release33c).
- At the tree stage ``dac_fclk[0]`` reached 398.4 ps at SS on
  ``turaco_rte``, 21.6 ps inside its 420 ps limit; the final layout gives
  377.2 ps. On ``turaco_rte6`` the tree stage gave 374.6 ps at worst
  (``dac_fclk[1]``).
- Sign-off read a mean core_clk arrival at the port registers of 220.1,
  162.7 and 131.2 ps at SS, TT and FF on ``turaco_rte`` (run release33c),
  and of 219.1, 161.9 and 130.7 ps on ``turaco_rte6`` (run release33c), 1.0, 0.8
  and 0.5 ps earlier. Release 2.0's layout of ``turaco_rte`` read 219.9,
  162.8 and 131.8 ps (run resp2), and release 3.2's of ``turaco_rte6`` 236.5,
  175.1 and 141.7 ps (run s6f). The Liberty views carry the tree's latency,
  so you balance your tree against the view of the corner that you time.

On ``turaco_rte`` sign-off read a worst setup slack of +27.6 ps at SS in the
functional mode and +720.6 ps in shift, and a worst hold slack of +11.7 ps
at FF in both modes, between two tap registers on the scan path, and
+33.5 ps at SS (run release33c). On
``turaco_rte6`` it read +27.8 ps of setup at SS in the functional mode and
+751.9 ps in shift, and +12.0 ps of hold at FF in both modes and +32.5 ps
at SS (run release33c). No setup path fails, so the total negative slack is 0 at
both parts.

The macro-path report (run release33c; Own checks, section Macro
paths) gives these slacks at the macros. Every gate enable has positive setup
and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Paths
     - ``turaco_rte``, SS (FF)
     - ``turaco_rte6``, SS (FF)
   * - hold at the macros' inputs
     - +91.2 ps (+18.8 ps, the oscillator file's write data)
     - +83.7 ps (+18.1 ps, capture file 0's write data)
   * - setup at the macros' inputs
     - +302.4 ps (+522.6 ps)
     - +265.6 ps (+505.0 ps)
   * - setup from the macros' read data
     - +392.0 ps (+451.2 ps)
     - +380.6 ps (+462.3 ps)
   * - setup at the gates' enables, worst
     - +267.0 ps, capture file 0 (+531.7 ps, antenna table 1)
     - +281.1 ps, capture file 0 (+543.3 ps)
   * - hold at the gates' enables, worst
     - +224.7 ps (+106.0 ps), trajectory macro 6 at both corners
     - +214.6 ps (+96.6 ps, trajectory macro 5)

Forwarded clocks and lanes
--------------------------

The block drives ``dac_fclk[2:0]``, one per DAC lane, at 624 MHz. Each is
core_clk divided by two in a flop on core_clk's falling edge, so its edges
lie midway between the lane's data changes. The delay from the core_clk pin
to each ``dac_fclk`` pin is at most 420 ps, and the three clocks lie within
100 ps of each other (section Clocks). The DAC samples on both edges. While
the core is in reset each forwarded clock is held at 0.

In scan shift the forwarded clocks are not timed, and the DAC data ports are
timed against core_clk.

The per-lane skew report, ``lane_skew.rst`` of the hand-off, is the clock
check's report from the final layout, in the functional mode at SS and FF
(``make clock-check-final``). It gives each bit. Its summary, from run
release33c:

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane
     - ``turaco_rte``: ``dac_fclk`` insertion, early to late (ps)
     - ``turaco_rte``: skew or switching window (ps)
     - ``turaco_rte6``: ``dac_fclk`` insertion, early to late (ps)
     - ``turaco_rte6``: skew or switching window (ps)
   * - SS
     - ADC
     - not applicable
     - -44.7 to -15.1
     - not applicable
     - -42.6 to -15.9
   * - SS
     - DAC 0
     - 311.2 to 377.2
     - -86.1 to +52.8
     - 290.1 to 350.4
     - -55.9 to +69.9
   * - SS
     - DAC 1
     - 298.0 to 361.1
     - -76.0 to +67.2
     - 297.0 to 357.5
     - -64.2 to +66.8
   * - SS
     - DAC 2
     - 299.4 to 362.6
     - -75.9 to +67.1
     - 294.3 to 354.7
     - -68.0 to +66.3
   * - FF
     - ADC
     - not applicable
     - -25.4 to -13.0
     - not applicable
     - -24.2 to -13.2
   * - FF
     - DAC 0
     - 183.8 to 215.2
     - -44.7 to +22.7
     - 173.4 to 203.6
     - -31.3 to +31.7
   * - FF
     - DAC 1
     - 177.1 to 208.4
     - -40.9 to +30.6
     - 175.3 to 206.2
     - -35.0 to +32.0
   * - FF
     - DAC 2
     - 177.9 to 209.4
     - -40.0 to +30.9
     - 174.5 to 205.1
     - -35.8 to +31.9

The hand-off's ``lane_skew.rst`` of run release33c gives each
bit.

Every DAC bit switches inside its ±150 ps window at both corners, 60 of 60,
at both parts. The forwarded clocks of ``turaco_rte6`` are earlier than
those of ``turaco_rte`` by 19.7 ps at SS and 9.0 ps at FF on the worst lane.
Its three forwarded clocks lie 7.1 ps apart at SS, 6.9 ps on early
arrivals, with lane 1 the latest, against 16.1 ps (13.1 ps early) between
the lanes of ``turaco_rte``, where lane 0 is the latest.

Lane test at bring-up
---------------------

Read ``ID`` first. 0x52544503 tells you that the block is ``turaco_rte``
release 1.2 or later and has ``LANE_TEST`` with ``mark``. 0x52544502 is
release 1.1, without ``mark``, and release 1.0 reads 0x52544501. 0x52543601
is ``turaco_rte6``, which has ``LANE_TEST`` with ``mark`` as well. No
register tells apart the releases that share an ``ID``, release 3.3
included, so your records of the die must say which release it carries.
Then write ``LANE_TEST`` (0x0006) with bit ``a`` set for each DAC lane ``a``
that you check, 0x7 for all three. No echo needs to be programmed. Check the
clock edge first, unmarked, then set bit 3 (0xF for all three lanes) to find
an I/Q swap or a reversed bus.

.. list-table::
   :header-rows: 1

   * - Data launched at the start of
     - ``dac<a>_i`` and ``dac<a>_q``
     - Sampled by
   * - an even cycle
     - 0x333
     - the rising edge of ``dac_fclk[a]``
   * - an odd cycle
     - 0x0CC
     - the falling edge of ``dac_fclk[a]``

- A DAC that captures 0x0CC on a rising edge uses the wrong edge.
- Every bit toggles at every data change, so a bit stuck at 0 or 1 shows in
  one of the words.
- An I/Q swap or a reversed bus leaves both unmarked words unchanged, so
  those faults cannot hide a wrong edge.
- With ``mark`` set, the rising edge samples 0x332 on I and 0x331 on Q, the
  falling edge 0x0CD and 0x0CE. Each wiring fault, and each pair of faults,
  gives a pair of its own (Turaco-RTE specification, section Marked codes,
  lists them): 0x331 and 0x332 for an I/Q swap, 0x133 on I for a reversed I
  bus, 0x233 on Q for a reversed Q bus.
- ``mark`` takes effect at the same boundary as entry and exit, the first
  even cycle at or after ``c + 2``; a write of 0xF enters marked.
- A lane enters and leaves the pattern at the first even cycle at or after
  ``c + 2``, for a write performed in cycle ``c``. The other lanes carry their
  echoes throughout.
- The echo path runs on under the pattern, and ``SAT_COUNT`` of the lane's
  antenna keeps counting its saturations.
- A core reset clears ``LANE_TEST``, ``mark`` included.

Write ``LANE_TEST`` with 0 to return every lane to its echoes. Ports and
registers, section Test pattern, gives the boundary cycle by cycle.

Port budgets
------------

The SDC of each mode holds these budgets at both parts. Your wiring and
drivers must meet them at the block's pins.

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
     - DAC data 0, ``dac_fclk`` held at 0, ``reg_ack`` 0. The core reset
       clears ``LANE_TEST``, so every lane carries echoes after it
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
at 1. The lengths below are those of each part's final netlist, as the scan
flush reads them (run release33c; Own checks, section Checks
and results).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length, ``turaco_rte``
     - Length, ``turaco_rte6``
   * - ``scan_in[0..5]``, ``scan_out[0..5]``
     - core_clk
     - 1,551, 1,537, 1,531, 1,536, 1,532 and 1,539 flops
     - 2,103, 2,081, 2,082, 2,079, 2,080 and 2,085 flops
   * - ``scan_in[6]``, ``scan_out[6]``
     - adc_fclk
     - 295 flops
     - 295 flops
   * - ``scan_in[7]``, ``scan_out[7]``
     - reg_clk
     - 94 flops
     - 94 flops
   * - all
     -
     - 9,615: the design's 9,573 registers and 42 spare flops
     - 12,899: the design's 12,840 registers and 59 spare flops

The main flow stitched the chains by location after the first placement and
put the spare flops into core_clk chains before detailed placement, each
just ahead of its nearest chain flop. Each part's chain order is that of its
own netlist, and each layout has its own, so you must take your test
patterns from the netlist of the part and release that your die carries.

No chain crosses a clock domain. Falling-edge flops lead their chain, and no
chain ends on the first stage of a synchroniser. While ``scan_en`` is 1 the
macros' enables are held inactive, so shifting leaves their contents alone.
Leaving shift can change the macros. The reset synchronisers are on the
chains, so the first core_clk edges after ``scan_en`` falls run from the
shifted state, even with ``rst_n`` low, and can write any macro. Program every
trajectory bank, antenna table and oscillator entry again after scan test.
The same ``scan_en`` closes the 13 memory clock gates, so the gated macros get
no clock edge in shift; only the oscillator file is clocked, with its enables
low. You must hold ``scan_en`` at 0 in functional operation. A shift of all 8
chains through the final netlist gave no wrong bit: 3,166 cycles on
``turaco_rte`` and 4,270 cycles on ``turaco_rte6`` (run release33c).

Spare cells
-----------

The main flow puts in spare cells for later metal-only changes, as the
release 1.1 ECO did (Turaco-RTE specification, section Spare cells). They are
in the netlist and the GDS only. The LEF abstract shows no cells, so you do
not see them there.

.. list-table::
   :header-rows: 1

   * - Item
     - ``turaco_rte``
     - ``turaco_rte6``
   * - groups of 18 cells
     - 42, at the anchors of release 1.1
     - 59
   * - cells and area
     - 756 cells, 82.1 um2
     - 1,062 cells, 115.3 um2
   * - share of the cell area of the placement
     - 1.03% of 8,008 um2 (run rte33d)
     - 1.04% of 11,088 um2 (run rte6g)
   * - used
     - none, all 756 free
     - none, all 1,062 free
   * - how the final netlist shows it
     - no output drives a net but each flop's scan output, and every other
       input but the flops' clock, scan input and scan enable sits on its
       group's tie net (run rte33d)
     - the same (run rte6g)

.. list-table::
   :header-rows: 1

   * - Cells of a group ``spare_<g>_*``
     - Number
   * - ``INVx1``, ``BUFx2``
     - 2 each
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - ``AO22x1``, in place of a 2-input multiplexer, which the kit lacks
     - 2
   * - ``SDFHx1`` scan flop, ``spare_<g>_flop``
     - 1
   * - ``TIELOx1``
     - 1

.. list-table::
   :header-rows: 1

   * - Place
     - Groups, ``turaco_rte``
     - Groups, ``turaco_rte6``
   * - along each DAC lane
     - 4 each, 12
     - 4 each, 12
   * - beside each antenna combiner
     - 2 each, 6
     - 2 each, 6
   * - beside the csr
     - 3
     - 3
   * - on a grid over the core, 3 um or more from the macros
     - 21, on a grid that cuts the core in 7 each way
     - 38, on a grid that cuts the core in 8 each way

- All spare cells are RVT cells. The group's ``TIELOx1`` ties every input of
  the group low, and the outputs are left open.
- Each spare flop has D tied low, hangs on a core_clk leaf and sits on a
  core_clk scan chain like every other flop. Sign-off times it, and the scan
  flush shifts through it.
- A later metal-only change can use a group to mend or add logic near the
  DAC lanes, the combiners or the register block. It cuts the inputs from the
  tie net and wires them, and the outputs, in metal and vias alone. A spare
  flop then serves as a new core_clk register, already clocked and on a
  chain. The base layers of the GDS stay as they are.
- The spare outputs carry no V1 via. Sign-off's frozen check counts each new
  or moved V1 via as a change of M1, since a ``VIA12`` carries an M1
  enclosure, so a change that wires a spare output cannot keep M1 frozen in
  that check. A spare whose output already carries a V1 via could. Release
  1.2 met this on the release 1.1 spares (ECO records, section Release 1.2
  ECO).

Latency
-------

At zero programmed delay a sample takes at most this long from the adc_fclk
edge at the ADC pins that captures it to the last bit of its echo settling
at the DAC pins. Each figure is 20 core_clk cycles, the requirement's limit
(16.0 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``turaco_rte``
     - ``turaco_rte6``
   * - worst latency, SS
     - 15.586 ns (20 cycles)
     - 15.615 ns (20 cycles)
   * - worst latency, FF
     - 15.403 ns (20 cycles)
     - 15.435 ns (20 cycles)
   * - adc_fclk phases of 48 at 20 cycles, SS; FF
     - 22; 12
     - 24; 14
   * - worst phase
     - adc_fclk edges 16.7 ps before a core_clk rising edge at SS, 16.7 ps
       after one at FF
     - adc_fclk edges 50.1 ps before a core_clk rising edge at SS, 16.7 ps
       before one at FF
   * - RTL without delays, every phase
     - at most 15.208 ns, 19 cycles
     - at most 15.208 ns, 19 cycles
   * - run
     - ``make latency`` on the final layout in ``make signoff``, run
       release33c; the view check read the same report
     - ``make latency LEVEL=turaco_rte6`` on the final layout in ``make
       signoff``, run release33c; the view check read the same report

The other phases take 19 cycles (Turaco-RTE specification, section Latency
at the pins). The six-input sum of ``turaco_rte6`` closes in the combiner's
two stages, so its latency is that of ``turaco_rte``. A delay programmed for
a scatterer adds that many samples (801.282 ps each). The lane test pattern
adds no stage, so a lane that leaves the pattern carries echoes with the same
latency.

The bench's workload run measures the throughput, one sample in and one out
per antenna every cycle: 100% at both parts, with 19 cycles at each of 12
adc_fclk phases (run release33c at both sizes; Verification,
section Testbench runs).

What was not checked
--------------------

These were not checked, or were checked only in part. Treat the figures that
rest on them as estimates. The rows hold for both parts, except those that
name one part or an earlier release.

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
   * - DRC
     - sign-off's deck ran on a sample of the die's windows: 62 of 306 on
       ``turaco_rte``, 73 of 361 on ``turaco_rte6`` (run release33c). It found 0 violations. Markers in rules that stock blocks of
       the kit break too (41,202 in 12 rules and 50,234 in 13) are not
       judged
   * - LVS
     - the kit has no LVS deck. Sign-off traced the GDS's metal and vias to
       the cells' pins and found no open or short (run release33c), but extracted no device
   * - SRAM power
     - the requirements' estimates per macro (20.7 mW), added to the
       macros' Liberty power (14.12 mW on ``turaco_rte``,
       15.29 mW on ``turaco_rte6``, run release33c). The IR drop rests on
       their sum. The views charge every clock edge at a pin, whatever the
       enables, so the gates' saving is the views' figure, not a measured
       memory's
   * - parasitics
     - one SPEF, extracted once from the routed layout, serves every corner
   * - crosstalk and noise
     - not analysed
   * - dynamic IR drop and electromigration
     - not analysed. The kit gives no current limits
   * - glitch power
     - left out, because the activity comes from a simulation without delays
   * - the macros' duty
     - from the workload run alone, which clocks trajectory macros 0 and 4
       only, at both parts. Another workload gives another macro power
   * - memory clock gates
     - the timer checks each gate's enable and times its gated clock with
       the kit's Liberty (sign-off; Own checks, section Macro paths). The
       project's gate test and RTL runs use a behavioural model of the cell,
       not the kit's, and show the gates' function, not their timing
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
   * - spare cells
     - no bench exercises them, and none is used. Their function rests on
       the netlist, and sign-off's LVS and timing cover them as placed. The
       spare flops are shifted by the scan flush. A later change that uses
       them needs its own checks
   * - the respins against the earlier layouts
     - sign-off compared the final layout of ``turaco_rte`` with the rebuilt
       release 1.2 layout for ports, pins, pin order and outline only, and
       found no change (run release33c). ``turaco_rte6`` has no such
       check: its pins were compared with the ends, clock places and
       pitches of release 3.0's DEF, not pin by pin, and not with the views
       of release 3.2.
       Placement, clock tree, routing and the scan chain order are new at
       both parts, so the block's timing at its ports is that of the
       release 3.3 views
   * - the lane test pattern at the DAC
     - the bench checks the words at every ``dac_fclk`` edge at the block's
       pins. A DAC's capture and the top's wiring were not simulated
   * - ``turaco_rte6``, mutants
     - 25 of 30 caught over all modules, one short of the bar of 26, and
       18 of 20 in control logic (run release33c). Runs p1m, release30 and slot33m
       caught 19 of 20 in control logic on the RTL of releases 3.0 to 3.2.
       The two control survivors, 98 and 112, are in the tap
       engines, which release 3.3 did not change. Three attempts did not
       reach the bar of 26. The datapath unit bench catches the changes of
       mutants 27 and 29, but the mutants check runs the block bench alone,
       so those catches do not count. ``tb/pending`` holds the
       miss, and Verification, section Coverage and mutants, lists the
       survivors
   * - ``turaco_rte6``, clock skew
     - 56.2 ps at SS against the 80 ps limit (run release33c), 55.1 ps at the
       tree stage. Release 3.2's layout gave 42.2 ps (run own6f). The sink
       table was not used to look for clock buffers that repair resized or
       moved, or for hold buffers on clock nets
   * - ``turaco_rte6``, duty of the macro clock pins
     - no duty run was made at six scatterers. The capture files' 46% comes
       from their Liberty internal power
   * - ``turaco_rte6``, macro paths
     - reported on its own layout only, since it has no earlier layout to
       compare with

Releases
--------

Each release below is recorded with its release run in the Release record,
in the section of its name.

- Release 3.3 (commit 4c372da, release run release33c on 6bc813e) changes the register
  port of both parts (Ports and registers, section Register port). ``CTRL``
  with ``swap`` at 1 is acknowledged only once the swap has acted, at
  reg_clk edge 4 to 9 after its starting edge. An access stays outstanding
  up to and including the edge at which you see ``reg_ack``, so a rise of
  ``reg_req`` at that edge starts nothing, and two accesses start at least
  5 reg_clk cycles apart. Every access that you start after ``CTRL.swap``
  therefore meets the banks as the swap leaves them. On earlier releases
  that order holds only if your controller keeps ``reg_req`` low for a
  reg_clk cycle after it sees ``reg_ack``, and a rise of ``reg_req`` at that
  edge starts a second access (Design review, section Release 3.3: register
  port next to CTRL.swap, finding R1). Both parts are laid out again from
  the RTL by the main flow, with clock drivers of their own for the memory
  clock gates and the oscillator file (section Memory clock gates) and with
  every load of an input port behind its port buffer.
  ``turaco_rte`` no longer keeps release 2.0's final DEF. Ports, pins, pin
  order and outline are those of the earlier releases (section Views), and
  ``ID`` is unchanged, so the top takes release 3.3 in place of 2.0 and 3.2
  without a change of wiring. Placement, clock trees, routing and scan
  chains are new, so you must take both parts' release 3.3 views, netlists
  and test patterns. Neither part is signed off at release 3.3 (section
  State of the parts). The second table below gives what changed.
- Release 3.2 (commit c413780) gives ``turaco_rte6`` clock drivers of
  its own for the memory clock gates and the oscillator file (section Memory
  clock gates), on release 3.0's RTL, floorplan and placement settings. The
  clock tree's hook-up, routing and final layout are new. The core_clk skew
  is 42.2 ps at SS, against 76.0 ps before (run own6f). Ports, pins and
  outline are those of release 3.0, so the top takes release 3.2 in place of
  3.0, but you must take the release 3.2 views and netlist, since the port
  timing moved (mean core_clk arrival 236.5 ps at SS, 237.6 ps before).
  ``turaco_rte`` stays on release 2.0's final DEF (run rte32). The unit
  benches hold the capture buffer's slot count and grant margins, and the
  motion engine's case 5 requires one acknowledge for each write. Run
  release32 rebuilt both parts from a clean clone with the same figures
  (release record, section Release 3.2).
- Release 3.1 (commit e98a734) changes the bench and the documents only.
  Both parts' views, layouts and figures are those of release 3.0. The
  interface document now states that your accesses keep their order
  against ``CTRL.swap`` and that ``swap_pending`` never reads 1 from a host
  (Ports and registers, section Macro windows).
- Release 3.0 (commit 6195785) adds ``turaco_rte6`` and keeps
  ``turaco_rte`` on release 2.0's final DEF. ``turaco_rte6`` is open on its
  mutants row (section State of the parts).
- Release 2.0 (commit 2cd1176) adds the memory clock gates to
  ``turaco_rte``, as a full respin from the RTL by the main flow on the
  release 1.2 outline (Turaco-RTE specification, section Release 2.0 by the
  main flow). Function, register map and ``ID`` are those of release 1.2,
  and the DAC words, the lane test pattern and ``mark`` are unchanged at the
  pins. Ports, pins, pin order, outline, rows, macro places, supply straps
  and M7 bands are those of release 1.2, so the top takes release 2.0 in
  place of 1.2 without change. Placement, clock tree, routing and scan
  chains are new, so you must take the release 2.0 views and test patterns,
  not those of release 1.2. The first table below gives what changed.
- Release 1.2 (commit cbe8af6) added ``LANE_TEST`` bit 3 ``mark``, the
  marked codes of the DAC lane test pattern, and ``ID`` 0x52544503. It was a
  metal-only ECO on the signed-off release 1.1 layout, built from 24 of the
  release 1.1 spare cells in groups 1, 7, 14, 19, 22, 32 and 41, with masks
  V1 to V5 and M2 to M6 (run mark3, hand-off views of run views3). It is
  not signed off, because sign-off's frozen check counts its new V1 vias as
  changes of M1 (section Spare cells). Release 2.0 builds ``mark`` from the
  RTL.
- Release 1.1 (commit 2a9d8fe) added the DAC lane test pattern
  (``LANE_TEST`` bits 2:0) and ``ID`` 0x52544502, as a functional ECO on the
  signed-off release 1.0 layout (run lane2). It placed the 756 spare cells.
- Release 1.0 (commit c4e256f) is the block, with ``ID`` 0x52544501.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 (runs resp1 and views4)
     - Release 1.2 (runs mark3 and views3)
   * - ports, pins, pin order, outline
     - unchanged. Sign-off found 0 changes in each
     - the same
   * - placed cells
     - 55,598, a new placement
     - 54,840
   * - clock tree
     - new. core_clk insertion 278.4 ps at SS, skew 57.1 ps
     - 274.9 ps, 62.4 ps
   * - scan chains
     - new, 9,615 flops. The four ``mark`` registers are ordinary flops
     - 9,611. The four ``mark`` registers were spare flops
   * - worst slack
     - setup +27.4 ps at SS, hold +8.9 ps at FF
     - +26.7 ps and +9.6 ps
   * - power at TT; of it logic
     - 53.41 mW; 18.59 mW
     - 98.13 mW; 18.49 mW
   * - static IR drop, VDD and VSS; left to the top
     - 2.01% and 2.50%; 0.99% and 0.50%
     - 2.13% and 2.67%; 0.87% and 0.33%. Release 2.0 gives your grid
       0.8 mV more on VDD and 1.2 mV more on VSS
   * - ``dac_fclk`` insertion at SS, at most; spread
     - 362.3 ps; 3.4 ps
     - 376.7 ps; 15.8 ps
   * - ADC lane skew, worst at SS
     - -43.2 ps
     - -43.7 ps
   * - latency at the pins, SS and FF
     - 15.615 ns and 15.403 ns, 20 cycles
     - 15.668 ns and 15.440 ns, 20 cycles
   * - M7 shapes of the LEF inside the bands
     - 0 of 1,145
     - 0 of 1,045
   * - DAC and ``dac_fclk`` clock-to-output arcs against the layout's
       timing
     - within 0.5 ps
     - within 0.8 ps
   * - ADC setup and hold arcs against the layout's timing
     - 0.0 ps at worst
     - within 0.01 ps
   * - core_clk to ``dac_fclk[0..2]`` at 20 fF and an ideal input slew
     - SS 330.1 to 333.3 ps, TT 243.1 to 245.3 ps, FF 194.4 to 195.9 ps
     - SS 331.6 to 346.9 ps, TT 241.7 to 251.6 ps, FF 191.2 to 198.3 ps
   * - minimum period of core_clk, adc_fclk, reg_clk
     - SS 779.0, 708.1, 764.0 ps; TT 553.7, 484.2, 608.3 ps; FF 432.1,
       358.8, 521.4 ps
     - SS 779.6, 678.9, 807.1 ps; TT 555.0, 470.4, 643.6 ps; FF 431.1,
       348.2, 551.2 ps

The minimum period of adc_fclk rose by 29.2 ps at SS in release 2.0, and that
of reg_clk fell by 43.1 ps. Both stay far below their periods. Power: memory
clock gates (release 2.0) gives the power of release 1.2 by part.

.. list-table::
   :header-rows: 1

   * - Item
     - ``turaco_rte``, release 3.3 (run rte33d, release33c)
     - ``turaco_rte``, release 2.0 (runs resp1, resp2, latency4, views4)
     - ``turaco_rte6``, release 3.3 (runs rte6g, release33c)
     - ``turaco_rte6``, release 3.2 (runs rte6f, s6f, own6f, views6f)
   * - ports, pins, pin order, outline
     - unchanged (frozen check, 0 changes)
     - \-
     - the ends, clock places and pitches of release 3.0's DEF
     - \-
   * - placed cells
     - 53,991
     - 55,598
     - 76,193
     - 76,470
   * - core_clk insertion and skew at SS
     - 266.8 ps; 45.7 ps
     - 278.4 ps; 57.1 ps
     - 273.9 ps; 56.2 ps
     - 275.2 ps; 42.2 ps
   * - mean core_clk arrival at the port registers, SS
     - 220.1 ps
     - 219.9 ps
     - 219.1 ps
     - 236.5 ps
   * - worst setup at SS; worst hold at FF
     - +27.6 ps; +11.7 ps
     - +27.4 ps; +8.9 ps
     - +27.8 ps; +12.0 ps
     - +31.6 ps; +10.8 ps
   * - power at TT; of it logic
     - 53.14 mW; 18.32 mW (goal 19.0 mW)
     - 53.41 mW; 18.59 mW
     - 60.99 mW; 25.00 mW
     - 61.43 mW; 25.45 mW
   * - static IR drop, VDD and VSS
     - 2.01% and 2.50%
     - 2.01% and 2.50%
     - 1.77% and 2.13%
     - 1.77% and 2.13%
   * - ``dac_fclk`` insertion at SS, at most; spread
     - 377.2 ps; 16.1 ps
     - 362.3 ps; 3.4 ps
     - 357.5 ps; 7.1 ps
     - 383.0 ps; 14.6 ps
   * - latency at the pins, SS and FF
     - 15.586 and 15.403 ns, 20 cycles
     - 15.615 and 15.403 ns, 20 cycles
     - 15.615 and 15.435 ns, 20 cycles
     - 15.608 and 15.417 ns, 20 cycles
   * - minimum period of core_clk at SS
     - 779.1 ps
     - 779.0 ps
     - 778.2 ps
     - 776.1 ps
   * - hand-off view checks
     - 55 of 55
     - 55 of 55
     - 55 of 55
     - 55 of 55
