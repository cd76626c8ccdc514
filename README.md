# Turaco-RTE

Turaco-RTE is the echo emulator block of a UWB presence-radar test set. It
captures the device's own pulses on one DDR ADC lane, keeps the last 1,024
samples (820 ns) in a capture buffer, delays each scatterer's copy, rotates it
by a gain-weighted phasor for each of the device's three receive antennas, and
returns the sums on three DDR DAC lanes with forwarded clocks. A motion engine
steps every scatterer along a trajectory once a frame (64 cycles) and adds
breathing oscillators, so the device sees range, micro-Doppler and
per-antenna phase. The block is one flat ASAP7 layout with 14 SRAM macros and
four scatterers (`N_SCAT` = 4), closed at 1,248 MHz.

![layout](runs/layout.png)

## Release 1.0

Release 1.0 is commit c4e256f. From a clean clone of it, `make signoff`
rebuilt the layout and gave SIGNOFF PASS with every own check passing,
`make handoff` wrote and checked every hand-off view (55 of 55 items), and
`signoff run signoff/turaco_rte.toml --release` gave
`SIGNOFF PASS turaco_rte: 29 passed` with nothing open (run release1,
`runs/release.rst`). Every figure below agrees with that run. To rebuild the
release, check out c4e256f and run `make signoff` and then `make handoff`.
Later commits change only the records and documents.

## Status

The whole sign-off passes at the locked outline. Run closure1, `make signoff`
on commit 1addea3, gave `SIGNOFF PASS turaco_rte: 29 passed` (frozen,
antenna, rebuilt, levels and faults not applicable) with all five goals of
the limits, the die-area goal among them (29,113 um2 against 28,350 to
29,450), and every own check passed (`runs/closure.rst`). Its layout is the
one that `make signoff` rebuilt from a clean clone in run rebuild1
(`runs/rebuild.rst`). The table of runs is `runs/runs.rst`. `tb/pending`
holds no rows and there is no `signoff/pending`.

The RTL is frozen at commit a18916e, whose register-port fix answered a
failing bench run. The one RTL change since, commit 4a9fbbc, removed an unused
clock-gate wrapper; the synthesised netlist stayed byte-identical. The work
since closure1 changed the testbench, the own checks, the hand-off and the
documents, not the design or its layout.

Open points, none of them a failing check:

- The SRAM timing and power views are typical only, so every path and power
  figure that touches a macro is an estimate (10% derate on the macros).
- Four mutants of 30 survive (26 are caught, 26 needed), and one of 20 in
  control logic. The verification document argues each one state by state.
  The two grant-span survivors act only after a tap miss, which every run now
  fails on. A datapath unit case kills them, but sign-off runs only the
  top-level bench.
- The pin-to-pin latency is 20 cycles (15.667 ns at SS) at the worst
  adc_fclk phase, at the limit in cycles with 0.33 ns to spare. The RTL
  takes 19.
- The antenna combiners did not land over their DAC lanes as planned. Each
  lies beside the rotators that feed it, 85 to 122 um from its lane's flops;
  timing holds on those paths.
- The clock tree's mean is 210 to 213 ps at SS, not the 280 ps that the
  architecture planned. Every insertion limit is met with margin.
- The timing views' clock-to-output arcs carry no OCV derate; the top must
  derate the block's instance by 5% (integration notes, section Views).
- The ECO stage runs on the routed database and found nothing to repair. The
  hand-off has one SPEF for every corner.

## Targets and results

Figures from the whole sign-off run closure1 (commit 1addea3, the layout of
rebuild1) and from the own checks on that layout, unless named. The latency
at the pins is from run latency1 (commit 1f8853a, same layout).

| Target (requirements, Targets) | Limit | Result | Source |
|---|---|---|---|
| Setup, every clock, func and shift, SS | >= 0 | +26.9 ps (func), +773.0 ps (shift), TNS 0 | sign-off slack |
| Hold, every clock, both modes, SS and FF | >= 0 | +9.3 ps (FF, at an SRAM input: estimate), +30.3 ps (SS) | sign-off slack |
| core_clk skew | <= 80 ps | 62.4 ps SS, 40.6 ps FF | own clock check |
| core_clk insertion | <= 350 ps | 274.9 ps SS, 164.6 ps FF | own clock check |
| dac_fclk insertion | <= 420 ps | 360.9 to 375.9 ps SS, 213.4 ps FF worst | own clock check |
| Forwarded clocks within each other | <= 100 ps | 15.0 ps SS, 7.1 ps FF | own clock check |
| ADC lane, data minus clock delay per bit | within +-100 ps | -43.7 to -15.1 ps SS, -24.5 to -12.5 ps FF | own lane report |
| DAC lanes, switching window per bit | within +-150 ps | -86.2 to +70.3 ps SS, all 60 bits | own lane report; sign-off port budgets pass |
| ADC pin to DAC pin at zero delay | <= 20 cycles (16.0 ns) | 15.667 ns (20 cycles) SS, 15.439 ns (20) FF, worst of 48 adc_fclk phases; RTL 19 cycles | own latency sweep; bench `workload` |
| Throughput | 100% | 100% | bench `workload` |
| SLVT share | <= 28% | 0% (0 of 53,891 cells) | own layout check |
| Static IR drop per rail | <= 3% | VDD 2.13%, VSS 2.67% (SRAM power from the requirements' estimates) | sign-off ir |
| Outline aspect | <= 1.3 | 1.051 (die 175.0 x 166.4 um) | sign-off goals |
| Die area at 52% starting utilization | 28,350 to 29,450 um2 | 29,113 um2 | sign-off goals |
| Size | about 50,000 cells | 47,228 at synthesis | sign-off size |
| M7 tracks left to the top | >= 1/3 | 35.1%, no shape in the bands | own layout check |

The clock figures have one definition, the own clock check's (late and early
arrivals with OCV derates, one corner a session). The flow's tree monitor
reads mid-point arrivals without derates, and its figures in the run records
are labelled as such.

Verification: 12 bench runs pass (6.9 s of wall time on commit 2310259),
each failing on any tap miss;
coverage 100% of lines and 99.8% of branches; mutants 26 of 30 and 19 of 20 in
control logic; gate-level simulation passes on the synthesised and the final
netlist; equivalence of the final netlist passes. The hand-off views pass
their check, 55 items, with the timing views' arcs held to the layout's own
port timing at SS, TT and FF. The placement by unit is `runs/placement_units.png`.

## Build and test

The landing's checks, as CI runs them:

    bash .ci/run

Everything from a clean checkout to GDS, the whole sign-off and the own
checks:

    make signoff

Single steps: `make model-test`, `make unit`, `make bench`, `make synth`,
`make place`, `make final`, `make eco`, `make own-checks`, `make latency`,
`make units`, `make handoff` (after `make signoff`).
The project needs the `signoff` command for sign-off. The tools that run each
step, and their versions, are listed in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: integration notes and hand-off views.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`, `doc/checks.rst`: the bench, the model and the own
  checks.
