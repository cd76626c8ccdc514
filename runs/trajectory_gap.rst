Router markers at the trajectory banks
======================================

Run ``route1`` routed with four markers left after six rounds of the
detailed router:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_009844_ inst:u_motion_engine.u_stepper.g_macro\[4\].u_ram.u_macro
       bbox = (18.7480, 122.4480) - (18.7720, 122.4960) on Layer M4
   (likewise g_macro[5], [6] and [7] at x = 26.77, 60.19 and 68.21 um)

All four lay at y = 122.448 um, the top edge of bank B's row and the bottom
edge of bank A's. The macros abutted, so a wire into the topmost M4 pin of each
bank B macro had no room against bank A's edge. The router's checker called
them pins hemmed in by obstructions; no setting of the router could clear them.

Fix (route2): ``flow/macro_place.tcl`` places bank B's row
``MACRO_ROW_GAP_UM`` = 1.08 um (four cell rows) below bank A's. The macros'
1 um row halo leaves the gap without cells.

.. list-table::
   :header-rows: 1

   * - figure
     - route1
     - route2
   * - router markers after detailed route
     - 4 (Metal Spacing, M4)
     - 0
   * - global route overflow
     - 0 (7 gcell edges over the adjusted capacity, all with free tracks)
     - 0 (9 such edges)
   * - global route wire length
     - 463,604 um
     - 467,683 um
   * - design area, utilisation
     - 15,942 um2, 57%
     - 15,984 um2, 58%
   * - setup WNS at global route (SS, estimate)
     - +19.8 ps
     - +20.9 ps

The sign-off timing run on route1 (``--only slack,electrical,clocks``)
passed: setup +33.9 ps (func, SS), hold +12.2 ps (FF), clock skew 64.2 ps with
derates, clock pin slew 41.8 ps at TT.
