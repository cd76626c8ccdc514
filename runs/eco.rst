ECO records
===========

These records describe the release 1.2 and 1.1 ECOs as they were run. Their
steps and scripts (``flow/eco/``, ``eco/``, ``scripts/m1_mask_check.py``,
``scripts/eco_picture.py`` and the make targets named below) are in commits
cbe8af6 and 2a9d8fe, not in the release 2.0 tree, which rebuilds the 1.2
layout from a snapshot of cbe8af6 (``make start``).

Release 1.2 ECO: the marked lane test pattern, in metal only
------------------------------------------------------------

Release 1.2 adds the marked codes of the lane test pattern and ID 0x52544503
(Turaco-RTE specification, sections Lane test pattern, Release 1.2 by
metal-only ECO and Spare cells) by a metal-only ECO on the signed-off release
1.1 layout. Only wires and vias change: the new logic is made of release 1.1
spare cells. Run mark2 is the ECO and the layout part of sign-off on commit
e79da05; run mark3 is the whole sign-off and the own checks on commit
cbe8af6. Run mark1, before them, failed ``frozen``.

Commands
~~~~~~~~

.. code-block:: text

   make start        release 1.1 from a snapshot of commit 2a9d8fe,
                     release 1.0 within it                          3 min 05 s
   make start-check  SHA-256 of the 1.1 final DEF against
                     eco/release_1_1.sha256                          1 s
   make mark-eco     spares wired in, cells locked, 55 nets routed
                     on M2 to M6, fillers back, report, GDS          25 s
   make signoff      all of the above, the 1.2 synthesis, sign-off
                     and the own checks                              17 min (start
                                                                     and ECO built)

``make start`` unpacks ``git archive 2a9d8fe`` into ``build/release_1_1/src``
and runs that snapshot's own ``make lane-eco`` into ``build/release_1_1/build``
with ``GIT_DIR`` set to this clone, so the snapshot's own ``make start``
unpacks ``git archive c4e256f`` in turn and builds release 1.0. The 1.2
commit's copies of the 1.1 ECO steps are gone from the tree; only the
snapshot's run. The rebuilt 1.1 final DEF has SHA-256 0dc36951...692c46d, the
hash of run lane2's DEF and of release2's (byte-identical), committed in
``eco/release_1_1.sha256``. ``make start-check`` compares the two before the
ECO runs. On a copy of the start with ``spare_1_flop`` moved by 0.054 um it
printed ``6_final.def: FAILED`` and "the rebuilt release 1.1 layout differs
from the signed-off one", and make stopped.

Two runs of ``make mark-eco`` on the same start, the second with only a
timing report added to its log, gave byte-identical DEFs. The ECO takes 25 s against 3 min 05 s to rebuild
the start.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

The patch (``eco/mark.tcl``) takes 24 spare cells off their tie nets and
wires them in, and moves 8 pins of 1.1 cells to new nets. Every cell is then
locked in place and size, and nothing repairs. The 55 nets that gained or
lost a pin are routed again on M2 to M6 (``set_net_routing -layers M2-M6``);
the incremental session takes the fillers out when it opens, and all 73,557
start fillers and decaps come back by name, cell, place and orientation.

.. list-table::
   :header-rows: 1

   * - Group (region)
     - Spare cells used
     - Function
   * - 19 (csr)
     - oai22, inverter0, nor0, flop
     - ``mark`` register (``LANE_TEST`` bit 3): write mux from the 1.1
       write enable and ``acc_wdata[3]``, core reset, flop
   * - 41 (grid, by the read-data registers)
     - nor0, ao22_0, ao22_1
     - read-back of ``mark`` into read-data bit 3 (LANE_TEST selected and
       ``mark``, ORed behind the 1.1 AND2); ``ID`` bit 0 (the 1.1
       ``id_read`` ORed behind the 1.1 AO21 of bit 0)
   * - 32 and 22 (grid)
     - buffer0 each
     - ``mark`` (QN polarity) from the csr to the south edge, some 200 um:
       lane 2 from group 32, lanes 0 and 1 from group 22
   * - 1, 7, 14 (DAC lanes 0, 1, 2)
     - oai22, inverter0, nor0, flop, ao22_0 each
     - the lane's mark register through the parity select (``phase ?
       mark : mark_on``, core reset), and the marked ``ones`` net from the
       1.1 ``ones_even`` and ``ones_odd`` nets; the B pins of the AO21s of
       I bit 0 and Q bit 1 move to it

Moved pins: the D pins of ``u_csr.acc_rdata[0]`` and ``[3]``, and the B pins
of ``eco_lane<a>_i0`` and ``eco_lane<a>_q1`` for the three lanes. Each lane's
echo input (A1 of its AO21s) stays, so no gate is added on the echo path.

Spares left (``make eco-picture``, ``build/mark_eco/eco_spares.txt``): 690
of 714 gates and flops, 38 of 42 flops. By region: DAC lanes 63 each (5 used
in each), combiners 34 each (none used), csr groups 47 (4 used), grid 352 (5
used). By kind: 80 inverters, 82 buffers, 126 NAND2, 121 NOR2, 42 AOI21, 42
OAI21, 42 AOI22, 38 OAI22, 79 AO22, 38 flops.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``, mark2 and mark3)
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets routed again
     - 57 (55 that gained or lost a pin, 20 of them new, and 2 whose
       routing changed beside them)
   * - layers kept (``[frozen]`` ``layers``)
     - M1, V6, M7, V7, M8, V8, M9, V9, Pad; V6 and M7 upward 0 changes; M1
       see below
   * - layers changed: the masks of the revision (``make m1-mask-check``)
     - V1 (138 vias new or gone), M2 (255 wires), V2 (200), M3 (216), V3
       (109), M4 (92), V4 (44), M5 (36), V5 (26), M6 (14)
   * - base_layers, placement, pins, pin_order, ports, outline, clock_tree
     - 0 changes each

``frozen`` found 47 changes on M1, each a V1 via (``VIA12``) new or moved,
since a via carries an M1 enclosure. The own M1 mask check read every one of
the 138 V1 vias that are new or gone: each has its M1 enclosure inside the
M1 shape of the cell pin below it, and no M1 wire changed, so the M1 mask is
unchanged. The item stays open in ``tb/pending`` as a tool row, with the M1
mask check standing in (Own checks, section M1 mask of the metal-only
change).

.. code-block:: text

   run mark3, build/signoff/turaco_rte/report.json and the make log:
   OPEN  frozen       15 of 16 items passed, 170 s
           base_layers, placement, pins, pin_order, ports, outline,
           clock_tree: 0 changes; layer/V6 ... layer/Pad: 0 changes
           fail layer/M1: 47 changes: eco_m_lane0_mark_next (VIA12 new at
           38.853 4.905), eco_m_lane0_mark_select (VIA12 new at 37.773 4.671),
           ... [open: tool: frozen counts each new or moved V1 via ...]
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
           nets_rerouted 57
   PASS  equiv        6 of 6 items passed, 163 s
           9611 of 9611 registers' next states proved equal to the
           synthesised netlist; 96 of 96 outputs
   m1-mask-check: M1 wires changed 0; vias on M1 new 79, gone 59; enclosures
                  inside a cell pin 138 of 138
   m1-mask-check: PASS, the M1 mask is unchanged
   SIGNOFF OPEN turaco_rte (not signed off): 29 passed; open: frozen;
                not applicable: antenna, rebuilt, levels, faults

.. image:: eco_spares.png
   :width: 100%

``runs/eco_spares.png`` (``make eco-picture``) shows the used spares in red,
the unused in orange, the 8 cells whose pins moved in yellow and the changed
nets' wires by layer, with insets of the three lanes and the csr. The
``mark`` net runs from the csr down the centre on M5 to group 32, then on M6
west to group 22 and on M5 to lanes 0 and 1, and on M5 to lane 2.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (lane2)
     - release 1.2 (mark2, mark3)
   * - setup, func, SS (sign-off)
     - +26.7 ps
     - +26.7 ps
   * - hold, FF (sign-off)
     - +9.6 ps
     - +9.6 ps
   * - setup, SS, the six changed lane flops (the ECO's own timer, extracted)
     - +40.9 to +62.7 ps
     - +40.9 to +62.7 ps
   * - hold, FF, the six changed lane flops (same)
     - +54.5 to +73.7 ps
     - +61.3 to +69.2 ps
   * - setup SS and hold FF, the four mark registers (same)
     - (tied)
     - +227.2 ps or more; +51.1 ps or more
   * - core_clk insertion and skew, SS (own clock check)
     - 274.9, 62.4 ps
     - 274.9, 62.4 ps
   * - DAC window, worst bit, SS
     - -86.0 ps
     - -86.1 ps
   * - latency at the pins, SS
     - 15.668 ns (20 cycles)
     - 15.668 ns (20 cycles)

The worst SS path to each changed lane flop is still its echo path through
the 1.1 AO21's A1 pin, so the slack there did not move. The longest new
path runs from the csr's mark register through the two spare buffers and the
lane's OAI22, inverter and NOR2 to lane 0's mark register: 510 ps of data
delay with 227.2 ps to spare at SS. No net needed a buffer beyond the two on
the ``mark`` net.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- Run mark1 failed ``frozen`` on ``base_layers``: 73,557 changes, every
  filler and decap "gone". The incremental session takes the fillers out
  when it opens. The ECO now records them before and puts each back after
  routing (``flow/eco/refill.tcl``); it stops if one cannot come back.
- The same run found 47 changes on M1, all V1 vias; see above.
- The lock step left every cell FIRM, written as FIXED in the DEF. The ECO
  now gives each cell its 1.1 status back (``flow/eco/unlock.tcl``).

Release 1.1 ECO: the lane test pattern
--------------------------------------

Release 1.1 adds the DAC lane test pattern (Turaco-RTE specification,
sections Lane test pattern and Release 1.1 by ECO) by a functional ECO on
the signed-off release 1.0 layout. The flow is not run again from the new
RTL. Run lane2 is the whole sign-off and the own checks of the ECO result on
commit 59f4a52. Run lane1, before it, is the first whole sign-off of the ECO
and failed one check.

Commands
~~~~~~~~

.. code-block:: text

   make start       release 1.0 from a snapshot of commit c4e256f    2 min 18 s
   make lane-eco    patch, spares, placement, chains, clocks, repair,
                    routing, shift-mode hold, fillers, report, GDS   1 min 07 s
   make signoff     both of the above, the 1.1 synthesis, sign-off
                    and the own checks                              14 min (built), 8 threads

``make start`` unpacks ``git archive c4e256f`` into
``build/release_1_0/src`` and runs that snapshot's own ``make final`` into
``build/release_1_0/build``. Its final DEF is byte-identical to closure1's.
The ECO then takes 67 s against 2 min 18 s for the whole layout flow of
release 1.0 and 17 min for its ``make signoff``. Two runs of ``make
lane-eco`` gave byte-identical DEFs.

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

The patch (``eco/lane_test.tcl``) puts a select in front of the D pin of each
changed register and keeps its release 1.0 logic behind it: 60 DAC lane data
flops (an AO21 each, placed at its flop), bits 15:0 of the read data
register and the ``unmapped`` flag. It adds 156 cells and 10 registers.
Placement, repair and routing then work only on new cells and the nets on
them; every start cell is locked and kept from repair.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``, lane2)
     - Value
   * - cells added
     - 949 (156 patch cells, 10 registers, 756 spare cells, 27 repair buffers)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets routed again
     - 574
   * - fillers
     - 944 of the start layout's 73,863 taken out where new cells stand;
       638 new fillers in the sites left open
   * - spare cells
     - 42 groups, 82.1 um2, 0.98% of 8,414 um2 of cells

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 144 s
           note: clock_tree: frozen.except allows 52 changes
   PASS  equiv        6 of 6 items passed, 142 s
           9611 of 9611 registers' next states proved equal to the synthesised netlist

.. image:: eco_cells.png
   :width: 100%

The 52 clock tree changes are the 10 new registers and the 42 spare flops,
added as sinks of existing core_clk leaves. ``runs/eco_cells.png`` (``make
eco-picture``) marks every new cell over the final layout: the lane cells lie
along the south edge beside their flops, the csr patch north of the centre,
the spare groups by the lanes, the combiners, the csr and on a grid.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (closure1)
     - release 1.1 (lane2)
   * - setup, func, SS
     - +26.9 ps
     - +26.7 ps
   * - hold, FF
     - +9.3 ps
     - +9.6 ps
   * - setup, shift, SS
     - +773.0 ps
     - +773.0 ps
   * - core_clk insertion and skew, SS (own clock check)
     - 274.9, 62.4 ps
     - 274.9, 62.4 ps
   * - dac_fclk insertion, worst lane, SS; spread
     - 375.9 ps; 15.0 ps
     - 376.7 ps; 15.9 ps
   * - DAC window, worst bit, SS
     - -86.2 ps
     - -86.0 ps
   * - latency at the pins, SS and FF
     - 15.667, 15.439 ns (20 cycles)
     - 15.668, 15.440 ns (20 cycles)
   * - static IR drop, VDD and VSS
     - 2.13%, 2.67%
     - 2.13%, 2.67%
   * - power at the workload, TT
     - 98.0 mW
     - 98.1 mW

Sign-off's ``record`` check found each of its 16 main figures within 2% of
the release 1.0 record (``runs/signoff.csv``): cell area 8,428.2 against
8,325.9 um2, wire length 354,490 against 352,540 um, power 98.1 against
98.0 mW, timed endpoints 41,046 against 40,922.

Each new or spare flop hangs on the core_clk leaf of the chain flop that
now follows it, a leaf near it, rather than on the leaf whose buffer lies
nearest. The first trials used the nearest buffer; the chain neighbour's
leaf leaves the new scan link no skew to cover. The 52 flops sit on 35
leaves, at most 5 on one. In the final layout 38 of them hang on the leaf
whose buffer lies nearest, and 14 on one whose buffer lies 0.6 to 16.0 um
farther than the nearest (a query of the lane2 database).

The lane data paths had 47.9 ps of setup slack or more at SS before the
ECO, enough for one AO21, so the select was not folded into the lane flops'
reset gates (which would have replaced start cells). In shift mode the new
scan links met hold at FF with 16.3 ps or more, and the hold repair on
them found nothing to do.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- Run lane1 failed ``equiv``: ``16 of 9611 registers' next states differ from
  the synthesised netlist: u_csr.acc_rdata[0] ...`` (bits 15:0). The RTL
  read ``SAT_COUNT`` index 3 and ``START`` indexes past ``N_SCAT`` as
  undefined values, which no address reaches, and the two syntheses filled
  them differently. The 1.1 RTL now reads 0 there, the patch masks bits 15:0
  in those two cases, and the two arms are excluded from coverage with that
  reason. Every other check of lane1 passed (29).
- The first ECO placed each lane's AO21 at the centre of its nets, up to
  tens of um from its flop. The router's timer read -15.5 ps on
  ``g_dac[0].u_dac_lane.dac_q[1]``, through two buffers that repair added.
  A cell that drives a start pin now stands at that pin's cell, and a lane's
  control cells by its data flops: +21.7 ps after routing in the ECO's own
  session.
- The incremental placement took out every filler of the start layout. The
  ECO now puts back each start filler that no new cell overlaps (72,919) and
  fills only the rest.
- Repair put 1,092 buffers behind the spare cells' tie cells. The tie nets
  are now kept from repair.

Run views2 built the hand-off views from the lane2 layout (``make
handoff``) and passed all 55 items of their check. The release run release2
rebuilt the same layout byte for byte from a clean clone (``runs/release.rst``).

Not checked: the spare cells are exercised by no bench, and a metal-only
change that uses them has not been tried.
