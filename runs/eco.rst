Release 1.1 ECO: the lane test pattern
=======================================

Release 1.1 adds the DAC lane test pattern (Turaco-RTE specification,
sections Lane test pattern and Release 1.1 by ECO) by a functional ECO on
the signed-off release 1.0 layout. The flow is not run again from the new
RTL. Run lane2 is the whole sign-off and the own checks of the ECO result on
commit 59f4a52. Run lane1, before it, is the first whole sign-off of the ECO
and failed one check.

Commands
--------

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
--------------------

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
-----------------------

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
----------------------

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
