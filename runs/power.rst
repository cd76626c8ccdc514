Power: memory clock gates (release 2.0)
=======================================

Release 2.0 gates the clocks of 13 of the 14 macros (Turaco-RTE specification,
section Memory clock gates). The figures below come from sign-off's ``power``
check on the locked workload at TT, with the final layout's parasitics: run
mark3 for release 1.2 and run resp1 for release 2.0 (run resp2 and the
release run repeat the same layout). Every macro figure is an estimate: the
macros have typical views only, and the requirements' SRAM power (20.7 mW for
the 14 macros) is added to their Liberty power.

The macros' views charge 1.345 pJ on each edge of each clock pin, whatever the
enables. In release 1.2 every one of the 17 macro clock pins saw every core_clk
edge, 3.36 mW a pin. With the gates, a gated pin sees only the edges of its
accesses, so the views' figure falls with the duty. A memory that gates its
own clock with its enable would gain less from these gates than the views
show. The logic part (``power_mw - macro_power_mw``) does not depend on the
macro views and is given apart.

By component
------------

.. list-table::
   :header-rows: 1

   * - Component (sign-off figure)
     - 1.2 (mark3)
     - 2.0 (resp1)
   * - total ``power_mw``
     - 98.13 mW
     - 53.41 mW
   * - internal
     - 69.17 mW
     - 24.55 mW
   * - switching
     - 6.43 mW
     - 6.33 mW
   * - leakage
     - 1.83 mW
     - 1.84 mW
   * - clock tree
     - 4.41 mW
     - 4.19 mW
   * - sequential
     - 9.33 mW
     - 9.54 mW
   * - combinational
     - 4.75 mW
     - 4.85 mW
   * - macros (Liberty and the requirements' estimates)
     - 79.63 mW
     - 34.82 mW
   * - logic part, ``power_mw - macro_power_mw``
     - 18.49 mW
     - 18.59 mW

The goals of the project's sign-off configuration are met: ``power_mw`` 53.41
mW against at most 65 mW, and the logic part 18.59 mW against at most 19.0 mW.
The logic part rises by 0.10 mW: the 13 gates draw 0.04 mW and the 756 spare
cells, now part of the main flow's netlist, 0.06 mW. Static IR drop falls from
2.67% to 2.50% on the worse rail.

By macro
--------

Liberty power of each macro from sign-off's per-instance table
(``power/instances.tsv``), then the requirements' estimate, which does not
change.

.. list-table::
   :header-rows: 1

   * - Macro
     - 1.2 Liberty
     - 2.0 Liberty
     - Estimate added
   * - capture files 0 and 1 (each)
     - 6.87 mW
     - 2.77 mW
     - 1.4 mW
   * - trajectory macro 4
     - 3.49 mW
     - 0.21 mW
     - 1.8 mW
   * - trajectory macros 0 to 3, 5 to 7 (each)
     - 3.49 mW
     - 0.13 mW
     - 1.8 mW
   * - antenna tables 0 to 2 (each)
     - 3.49 mW
     - 0.21 mW
     - 0.9 mW
   * - oscillator file (not gated)
     - 6.85 mW
     - 6.85 mW
     - 0.8 mW
   * - all 14 macros
     - 58.93 mW
     - 14.12 mW
     - 20.7 mW

Of the 14.12 mW left, 12.28 mW is internal power (57.09 mW in 1.2) and
1.80 mW leakage. A gated trajectory macro or table keeps its leakage, 0.13 mW.

Duty of the macro clock pins
----------------------------

From run duty1 (``make duty``; Turaco-RTE specification, section Memory
clock gates): the share of core_clk cycles in which each pin's enable is high
in the workload run, 104,365 cycles. The 1.2 RTL gives the same enables.

.. list-table::
   :header-rows: 1

   * - Pins
     - Enable
     - Duty
   * - capture files, gate (``ren | wen``)
     - ``rclk`` 28.4%, ``wclk`` 12.4%
     - 39.0% and 38.9%
   * - antenna tables
     - ``ce``
     - 2.34% each
   * - trajectory macro 4
     - ``ce``
     - 2.31%
   * - trajectory macro 0
     - ``ce``
     - 0.06%
   * - trajectory macros 1 to 3, 5 to 7
     - ``ce``
     - 0%
   * - oscillator file ``rclk`` and ``wclk`` (not gated)
     - ``ren``, ``wen``
     - 100% and 99.5%

The workload reads trajectory macros 0 and 4 only. A workload that uses all
eight segments' macros spreads the same reads over them, so the trajectory
bank's power changes little.

Gates
-----

Each gate is placed by ``flow/gate_place.tcl`` before placement, fixed, on
the free site nearest its macro's clock pins, and hung by
``flow/macro_clocks.tcl`` on the input net of the nearest leaf driver of
core_clk's register tree. Place and distance come from the floorplan log,
arrival and slew from the own clock check on the final layout (run resp1,
functional mode; in shift every gated pin is unclocked, as planned). Arrival
is the latest at the gate's CLK pin and at the macro clock pin, from the
core_clk port, with OCV derates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Place (um)
     - To its pins
     - CLK, pin SS
     - Slew SS
     - CLK, pin FF
     - Slew FF
   * - capture file 0
     - 84.618, 45.900
     - 2.56 um
     - 186.3, 263.5 ps
     - 74.8 ps
     - 114.0, 150.1 ps
     - 32.5 ps
   * - capture file 1
     - 87.750, 45.900
     - 2.56 um
     - 186.5, 263.8 ps
     - 74.9 ps
     - 114.4, 150.4 ps
     - 32.5 ps
   * - antenna table 0
     - 132.948, 163.350
     - 2.54 um
     - 191.9, 247.7 ps
     - 39.9 ps
     - 122.4, 149.4 ps
     - 17.8 ps
   * - antenna table 1
     - 136.080, 163.350
     - 2.58 um
     - 192.2, 248.1 ps
     - 39.9 ps
     - 122.7, 149.7 ps
     - 17.8 ps
   * - antenna table 2
     - 157.680, 163.350
     - 2.55 um
     - 190.3, 245.5 ps
     - 39.8 ps
     - 121.9, 149.0 ps
     - 17.8 ps
   * - trajectory macro 0
     - 19.926, 163.620
     - 2.54 um
     - 214.0, 278.4 ps
     - 40.5 ps
     - 143.2, 174.8 ps
     - 18.2 ps
   * - trajectory macro 1
     - 23.058, 163.620
     - 2.51 um
     - 213.9, 278.2 ps
     - 40.5 ps
     - 143.0, 174.6 ps
     - 18.2 ps
   * - trajectory macro 2
     - 61.344, 163.620
     - 2.52 um
     - 196.0, 254.4 ps
     - 40.2 ps
     - 128.0, 156.6 ps
     - 17.9 ps
   * - trajectory macro 3
     - 64.476, 163.620
     - 2.53 um
     - 195.8, 254.2 ps
     - 40.2 ps
     - 127.8, 156.4 ps
     - 17.9 ps
   * - trajectory macro 4
     - 19.926, 120.690
     - 2.51 um
     - 207.7, 270.3 ps
     - 40.4 ps
     - 136.3, 167.0 ps
     - 18.1 ps
   * - trajectory macro 5
     - 23.058, 120.690
     - 2.48 um
     - 207.6, 270.2 ps
     - 40.4 ps
     - 136.2, 166.9 ps
     - 18.1 ps
   * - trajectory macro 6
     - 61.344, 120.690
     - 2.48 um
     - 194.4, 252.0 ps
     - 40.2 ps
     - 126.1, 154.3 ps
     - 17.9 ps
   * - trajectory macro 7
     - 64.476, 120.690
     - 2.50 um
     - 194.2, 251.7 ps
     - 40.2 ps
     - 125.8, 153.9 ps
     - 17.9 ps

Each capture gate drives two pins (``rclk`` and ``wclk``), so its slew is the
highest, 74.9 ps at SS against the macros' 227 ps limit. The trajectory gates
in the top row hang on leaf nets 75 to 76 um away, since no register lies
inside the trajectory block; their macros are the latest core_clk sinks, at
278.4 ps, and the skew over all 9,240 sinks is 57.1 ps at SS (limit 80 ps).
The gates' own delay at SS is 56 to 65 ps into one pin and 77 ps into two.

Macro paths before and after
----------------------------

``make macro-paths`` (``scripts/macro_paths.tcl``) times the macro pins and
the gates' enables with the final layout's parasitics and the constraints'
derates, one corner a session. Its figures differ slightly from sign-off's,
which extracts again. Sign-off's worst hold of the whole design lies at a
macro input in both releases: +9.6 ps in 1.2 (mark3) and +8.9 ps in 2.0
(resp1, ``bank_wdata[40]`` to trajectory macro 7's ``wd_in[40]``, FF), an
estimate since the macro views are typical only.

.. list-table::
   :header-rows: 1

   * - Path group
     - Corner
     - 1.2 (mark3 layout)
     - 2.0 (resp1 layout)
   * - hold to macro inputs
     - FF
     - +11.8 ps, trajectory 5 ``wd_in[55]``
     - +11.1 ps, trajectory 7 ``wd_in[40]``
   * - hold to macro inputs
     - SS
     - +90.1 ps
     - +93.4 ps
   * - setup to macro inputs
     - SS
     - +285.4 ps, trajectory 4 ``wd_in[28]``
     - +286.1 ps, trajectory 0 ``wd_in[14]``
   * - setup from macro read data
     - SS
     - +310.4 ps, ``macro_captured[0][33]``
     - +333.6 ps, ``macro_captured[0][22]``
   * - gate enable setup, worst of 13
     - SS
     - none
     - +204.0 ps, capture file 0
   * - gate enable hold, worst of 13
     - FF
     - none
     - +76.8 ps, trajectory 0

``make macro-paths`` reads the functional constraints. In shift the
constraints hold ``scan_en`` at 1, so every gate enable is the constant 0 and
no clock-gating check applies; the own clock check shows the 15 gated pins
unclocked there. The trajectory and table gates take their enables straight from registers
(``bank_ce``, ``table_ce``), so their clock-gating checks have most of a
period of setup. The capture gates' enables come through the capture
buffer's port arbitration and keep 204 ps at SS.

Sign-off runs resp1 and resp2
-----------------------------

Run resp1 was the first whole sign-off of the 2.0 layout. Every check that
judges the design passed; ``record`` failed, since runs/signoff.csv still held
release 1.0's figures:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   FAIL  record       15 of 18 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): logic_power_mw
           fail cell_area_um2: 8494.1, recorded as 8325.9 (within 167)
           fail power_mw: 53.412, recorded as 98.033 (within 1.96)
   SIGNOFF FAIL turaco_rte (not signed off): 29 passed; failed: record;
                not applicable: antenna, rebuilt, levels, faults

Run resp2 ran the whole sign-off again on the same layout with ``--record``,
which rewrote runs/signoff.csv from its figures:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS turaco_rte: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not checked
-----------

- The power of a memory that gates its own clock: the views have no
  enable-dependent clock energy.
- Glitch power: sign-off's activity comes from a run without cell delays.
- A workload other than the locked one.
