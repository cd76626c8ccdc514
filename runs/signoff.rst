Sign-off of route4
==================

Command: ``signoff run signoff/turaco_rte.toml --record --out build/signoff/full``
on ``build/orfs/results/asap7/turaco_rte/base/6_final.def`` and
``6_final.gds``, with ``build/synth/turaco_rte.v``. Every check that reads the
layout passed in both whole runs on route4: placement, macros, grid, routing,
drc, lvs, parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, power and ir.

Verdict
-------

The first whole run on route4 failed two checks:

.. code-block:: text

   SIGNOFF FAIL turaco_rte (not signed off): 25 passed; failed: gatesim, crossings;
   open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  crossings    7 of 8 items passed
     fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_port.reg_ready (reg_clk)
     to u_reg_port.reg_ready_sync.stage1 (core_clk).
   FAIL  gatesim      24 of 25 items passed
     fail pending/*: nothing fails under the pending row turaco_rte:gatesim: remove the row

- crossings: the register port's new reg_clk reset-state flag enters core_clk
  through its own two-flop synchroniser, like ``core_ready`` the other way.
  ``signoff/turaco_rte.toml`` now lists ``*reg_ready`` with the register port's
  synchronisers.
- gatesim: every run passed on both netlists; the stale row left ``tb/pending``
  on the main branch.

The second whole run, on the same layout with the crossing listed, gave:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN turaco_rte (not signed off): 27 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote its 16 figures to ``runs/signoff.csv``. The only open item,
mutants, was the bench's. After the bench caught a further mutant (26 of 30)
and its row left ``tb/pending``, a third whole run on the same layout gave:

.. code-block:: text

   SIGNOFF PASS turaco_rte: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The flow then ran again from synthesis with the committed scripts and gave the
same DEF and the same databases at every stage, so the signed-off layout is
what ``make final`` builds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS (func, SS)
     - +26.9 ps, 0
   * - hold WNS (func and shift, FF)
     - +9.3 ps
   * - core_clk mean arrival SS, TT, FF
     - 212.6, 157.4, 127.0 ps
   * - sign-off's own clock skew (with derates); port skew; clock pin slew
       at TT. The skew target is judged by the clock check, which reads
       62.4 ps at SS (``lane_skew.rst``, README)
     - 62.2 ps; 52.6 ps; 41.7 ps
   * - IR drop VDD, VSS
     - 2.13% (14.9 mV), 2.67% (18.7 mV), 112 feed points a net, worst at the oscillator file
   * - power (workload, TT)
     - 98.0 mW, of which SRAMs 79.6 mW (estimates), clock 4.4 mW, leakage 1.8 mW
   * - cells (synthesis, logic, placed)
     - 47,228; 46,837; 53,891
   * - cell area, utilisation
     - 8,326 um2, 57.6%
   * - signal wire, M7
     - 352,540 um, 16,203 um
   * - router markers, drc violations
     - 0, 0 (40,215 markers in 13 rules that stock blocks break too)

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack
     - from
     - to
   * - func SS setup
     - +26.9 ps
     - g_tap[0].u_tap_engine.rotator_sample[42]
     - g_tap[0].u_tap_engine.product_ii[55]
   * - func SS hold
     - +30.3 ps
     - g_tap[0].u_tap_engine.asked_word[15]
     - g_tap[0].u_tap_engine.asked_word[3]
   * - func TT setup
     - +97.7 ps
     - g_dac[2].u_dac_lane.dac_q[0]
     - dac2_q[0] (dac_fclk2)
   * - func TT hold
     - +20.1 ps
     - g_tap[0].u_tap_engine.asked_word[15]
     - g_tap[0].u_tap_engine.asked_word[3]
   * - func FF setup
     - +105.9 ps
     - g_dac[2].u_dac_lane.dac_q[0]
     - dac2_q[0] (dac_fclk2)
   * - func FF hold
     - +9.3 ps
     - u_motion_engine.u_stepper.bank_wdata[55]
     - u_motion_engine.u_stepper.g_macro[5].u_ram.u_macro/wd_in[55]
   * - shift SS setup
     - +773.0 ps
     - scan_in[6]
     - u_adc_lane.second_sample[9]
   * - shift SS hold
     - +30.3 ps
     - g_tap[0].u_tap_engine.asked_word[15]
     - g_tap[0].u_tap_engine.asked_word[3]
   * - shift TT setup
     - +824.9 ps
     - scan_in[6]
     - u_adc_lane.second_sample[9]
   * - shift TT hold
     - +20.1 ps
     - g_tap[0].u_tap_engine.asked_word[15]
     - g_tap[0].u_tap_engine.asked_word[3]
   * - shift FF setup
     - +854.5 ps
     - scan_in[6]
     - u_adc_lane.second_sample[9]
   * - shift FF hold
     - +9.3 ps
     - u_motion_engine.u_stepper.bank_wdata[55]
     - u_motion_engine.u_stepper.g_macro[5].u_ram.u_macro/wd_in[55]

The worst setup path is a tap engine's complex multiply: 0.223 ns of clock
latency, then 0.703 ns from the flop's clock pin to D through a rebuffered
select (fanout 12 and 13) and a chain of full adders. The worst hold path ends at a trajectory macro's write data
input, behind a clock gate, with one hold buffer. Paths that touch the SRAMs
rest on typical-only views with a 10% derate, so their figures are estimates.

Sign-off does not measure dac_fclk insertion, the forwarded clocks' spread or
the ADC lane's data minus clock delay. The clock check
(``scripts/clock_check.tcl``) measures them, and ``lane_skew.rst`` gives its
figures for this layout: dac_fclk insertion up to 375.9 ps at SS (limit
420 ps), forwarded clock spread 15.0 ps (limit 100 ps), ADC data minus clock
delay -43.7 to -15.1 ps at SS and -24.5 to -12.5 ps at FF (limit 100 ps).
Bench, coverage, mutants and gatesim belong to
the verification work; they are reported here as sign-off read them.
