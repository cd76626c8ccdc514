Static IR drop and the power grid
=================================

The first whole sign-off run (route3) failed ``ir``:

.. code-block:: text

   FAIL  ir  0 of 2 items passed
     fail drop/VDD: 7.7079 % (at most 3), 54 mV at u_motion_engine.u_sweep.u_ram.u_macro (168.782, 150.384)
     fail drop/VSS: 9.0539 % (at most 3), 63.4 mV at u_motion_engine.u_sweep.u_ram.u_macro (168.782, 150.384)
     note: static, with ideal supplies: VDD at the 56 points of power.sources; VSS at the 56 points of power.sources

The feed points are those of the architecture: one every 20 um along each M7
supply strap, where the top's M8 straps would cross. Sign-off gives each SRAM
its Liberty power at the workload's activity plus the specification's
``macro_mw``: 8.3 mW for each capture-buffer file, 5.3 mW for each trajectory
macro, 4.4 mW for each antenna table and 7.6 mW for the oscillator file, 80 of
the block's 98.6 mW. Each of these loads enters the grid at one node at the
macro's centre. The cells' own drop was small (4.1 mV on average); the worst
nodes were the macro centres and the rows east of the last M7 pair, which
stood 8 um short of the east band.

The grid had M5 and M6 straps at a 5.4 um pitch and one M7 pair in each
23.04 um band period. The grid was rebuilt on the route3 database in a scratch
session, with the same macro powers and feed points, and solved with the
router's own grid analysis (which read 84 and 107 mV where sign-off read 54 and
63 mV):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - as route3: M5 5.4 um, M6 5.4 um, one M7 pair a period
     - 84.3 mV
     - 107 mV
   * - M5 at 2.7 um
     - 53.1 mV
     - 67.9 mV
   * - two M7 pairs a period
     - 59.2 mV
     - 78.5 mV
   * - M6 at 2.7 um
     - 49.6 mV
     - 61.6 mV
   * - M5 and M6 at 2.7 um
     - 33.0 mV
     - 40.9 mV
   * - M5 and M6 at 2.7 um, two M7 pairs (chosen)
     - 20.7 mV
     - 27.2 mV
   * - as chosen, M5 at 1.35 um
     - 15.4 mV
     - 20.6 mV

Fix (route4): ``flow/pdn.tcl`` lays M5 and M6 at a 2.7 um pitch and a second
M7 pair in each band period, 7 um east of the first, so that the last pair
stands 1.6 um from the east band. The M7 pairs double the feed points to 112 a
net, and ``signoff/turaco_rte.toml`` lists them. M5 at 1.35 um was left out:
it takes a quarter of M5's tracks over the trajectory block, where M5 and M7
carry the vertical wires.

.. list-table::
   :header-rows: 1

   * - figure
     - route3
     - route4
   * - IR drop VDD, VSS (sign-off)
     - 7.71% (54 mV), 9.05% (63.4 mV)
     - 2.13% (14.9 mV), 2.67% (18.7 mV)
   * - flow's own IR report (SS power, all M7 pins fed)
     - 10.4% (65.8 mV)
     - 1.34% VDD, 2.46% VSS
   * - global route overflow
     - 0
     - 0 (8 gcell edges over the adjusted capacity, all with free tracks)
   * - router markers
     - 0
     - 0
   * - signal wire on M7; shapes in the top's bands
     - 14,525 um; 0
     - 16,277 um; 0
   * - design area, utilisation
     - 15,984 um2, 58%
     - 15,930 um2, 58%

The worst node is still the oscillator file's centre, on both nets, now with
0.33 points of margin on VSS. Should the macro estimates grow, M5 at 1.35 um
over the table row is the next step; with that pitch everywhere the scratch
analysis read 15.4 and 20.6 mV.
