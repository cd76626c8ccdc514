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

## Release 1.1

Release 1.1 adds a test pattern on each DAC lane for converter bring-up:
`LANE_TEST` (0x0006) bit `a` puts lane `a` on 0x333 in even cycles and
0x0CC in odd ones, on I and Q, entering and leaving at an even cycle. `ID`
reads 0x52544502 (release 1.0: 0x52544501). It is made as a functional ECO
on the signed-off release 1.0 layout, with 42 groups of spare cells for
later metal-only changes (Turaco-RTE specification, sections Lane test
pattern, Release 1.1 by ECO and Spare cells; `runs/eco.rst`).

Release 1.1 is commit 2a9d8fe. `make signoff` first rebuilds the release
1.0 layout from a snapshot of its commit c4e256f (`make start`: `git
archive c4e256f`, then that snapshot's own `make final` in
`build/release_1_0/`), then runs the ECO on it (`make lane-eco`), then
synthesises the 1.1 RTL, which sign-off proves the ECO netlist against.
Sign-off, the own checks and the hand-off read the ECO result. From a clean
clone of 2a9d8fe, `make signoff` gave `SIGNOFF PASS turaco_rte: 30 passed`
with every own check passing (19 min on 8 threads), `make handoff` wrote
and checked every hand-off view (55 of 55 items), and `signoff run
signoff/turaco_rte.toml --release` gave `SIGNOFF PASS turaco_rte: 30
passed` with nothing open and `frozen` and `equiv` judged (run release2,
`runs/release.rst`). Every figure below agrees with that run. Later commits
change only the records and documents.

Release 1.0 stays as it was released: commit c4e256f, signed off in run
release1 (`runs/release.rst`). To rebuild it alone, check out c4e256f and
run `make signoff` and `make handoff`, or run `make start` here.

## Status

Release 1.1 is signed off. Run lane2, `make signoff` on commit 59f4a52,
gave `SIGNOFF PASS turaco_rte: 30 passed` (antenna, rebuilt, levels and
faults not applicable) with `frozen` and `equiv` judged on the ECO result,
all five goals of the limits, and every own check passing. The ECO added
949 cells and moved, resized or removed none of the start layout; 574 nets
were routed again (`runs/eco.rst`). The table of runs is `runs/runs.rst`.
`tb/pending` holds no rows and there is no `signoff/pending`.

Open points, none of them a failing check:

- The SRAM timing and power views are typical only, so every path and power
  figure that touches a macro is an estimate (10% derate on the macros).
- Four mutants of 30 survive (26 are caught, 26 needed), and one of 20 in
  control logic, the same as in release 1.0; none is in the new logic. The
  sign-off's draw put only two mutants on the new logic (both caught); five
  altered RTL copies of it each fail the bench. The verification document
  argues each survivor state by state.
- The pin-to-pin latency is 20 cycles (15.668 ns at SS) at the worst
  adc_fclk phase, at the limit in cycles with 0.33 ns to spare. The RTL
  takes 19. The ECO added no stage.
- The spare cells are exercised by no bench, and no metal-only change has
  used them yet.
- The antenna combiners did not land over their DAC lanes as planned. Each
  lies beside the rotators that feed it, 85 to 122 um from its lane's flops;
  timing holds on those paths.
- The timing views' clock-to-output arcs carry no OCV derate; the top must
  derate the block's instance by 5% (integration notes, section Views).
- The hand-off has one SPEF for every corner.

## Targets and results

Figures from the whole sign-off run lane2 (commit 59f4a52, the release 1.1
ECO layout) and from the own checks on that layout; the release run
release2 rebuilt the same layout byte for byte and gave the same figures.

| Target (requirements, Targets) | Limit | Result | Source |
|---|---|---|---|
| Setup, every clock, func and shift, SS | >= 0 | +26.7 ps (func), +773.0 ps (shift), TNS 0 | sign-off slack |
| Hold, every clock, both modes, SS and FF | >= 0 | +9.6 ps (FF, at an SRAM input: estimate), +28.5 ps (SS) | sign-off slack |
| core_clk skew | <= 80 ps | 62.4 ps SS, 39.8 ps FF | own clock check |
| core_clk insertion | <= 350 ps | 274.9 ps SS, 164.6 ps FF | own clock check |
| dac_fclk insertion | <= 420 ps | 360.8 to 376.7 ps SS, 213.8 ps FF worst | own clock check |
| Forwarded clocks within each other | <= 100 ps | 15.9 ps SS, 7.5 ps FF | own clock check |
| ADC lane, data minus clock delay per bit | within +-100 ps | -43.7 to -15.1 ps SS, -24.4 to -12.5 ps FF | own lane report |
| DAC lanes, switching window per bit | within +-150 ps | -86.0 to +71.4 ps SS, -43.7 to +30.2 ps FF, all 60 bits | own lane report; sign-off port budgets pass |
| ADC pin to DAC pin at zero delay | <= 20 cycles (16.0 ns) | 15.668 ns (20 cycles) SS, 15.440 ns (20) FF, worst of 48 adc_fclk phases; RTL 19 cycles | own latency sweep; bench `workload` |
| Throughput | 100% | 100% | bench `workload` |
| SLVT share | <= 28% | 0% (0 of 54,840 cells) | own layout check |
| Static IR drop per rail | <= 3% | VDD 2.13%, VSS 2.67% (SRAM power from the requirements' estimates) | sign-off ir |
| Outline aspect | <= 1.3 | 1.051 (die 175.0 x 166.4 um) | sign-off goals |
| Die area at 52% starting utilization | 28,350 to 29,450 um2 | 29,113 um2 | sign-off goals |
| Size | about 50,000 cells | 47,643 at synthesis of 1.1 | sign-off size |
| M7 tracks left to the top | >= 1/3 | 35.1%, no shape in the bands | own layout check |

The clock figures have one definition, the own clock check's (late and early
arrivals with OCV derates, one corner a session). The flow's tree monitor
reads mid-point arrivals without derates, and its figures in the run records
are labelled as such.

Verification: 12 bench runs pass (8.9 s of simulation in lane2), each
failing on any tap miss; the lane test cases sit in the `regport` and
`reset` runs (18 writes, 9 performed in even and 9 in odd cycles, words
checked at every forwarded-clock edge). Coverage 100% of lines and 99.8% of
branches (two read-data guard arms that no address reaches are excluded with
their reason); mutants 26 of 30 and 19 of 20 in control logic; gate-level
simulation passes on the synthesised and the final netlist; equivalence of
the final netlist with the 1.1 synthesis passes. The hand-off views pass
their check, 55 items (run views2 and release2), with the timing views' arcs held to the layout's
own port timing at SS, TT and FF. The ECO's new cells are marked in
`runs/eco_cells.png`; the placement by unit of release 1.0 is
`runs/placement_units.png`.

## Build and test

The landing's checks, as CI runs them:

    bash .ci/run

Everything from a clean checkout to GDS, the whole sign-off and the own
checks (release 1.0 from its snapshot, the release 1.1 ECO on it, the 1.1
synthesis, sign-off, own checks):

    make signoff

Single steps: `make model-test`, `make unit`, `make bench`, `make synth`,
`make start`, `make lane-eco`, `make own-checks`, `make eco-layout-check`,
`make latency`, `make eco-picture`, `make handoff` (after `make signoff`).
`make place`, `make final` and `make eco` run the layout flow from the RTL,
which CI runs through global placement; release 1.1's layout is the ECO's.
The project needs the `signoff` command for sign-off. The tools that run each
step, and their versions, are listed in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: integration notes and hand-off views.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`, `doc/checks.rst`: the bench, the model and the own
  checks.
- `runs/runs.rst`: the table of runs; `runs/eco.rst`: the release 1.1 ECO;
  `runs/release.rst`: the release runs.
