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

## Release 1.2

Release 1.2 adds marked codes to the DAC lane test pattern: `LANE_TEST` bit
3 `mark` puts 0x332 on I and 0x331 on Q on the even cycles of every lane in
test pattern, and their complements on odd ones, so that an I/Q swap or a
reversed bus shows once the clock edge is right. `ID` reads 0x52544503. It
is made as a metal-only ECO on the signed-off release 1.1 layout, from 24 of
its spare cells: no cell is added, removed, moved or resized, and only V1 to
V5 and M2 to M6 change (Turaco-RTE specification, sections Marked codes,
Release 1.2 by metal-only ECO and Spare cells; `runs/eco.rst`).

Release 1.2 is commit cbe8af6. `make signoff` builds release 1.0, then
1.1, then 1.2, so it needs a clone with history (not a shallow clone or an
exported tree). `make start` unpacks `git archive 2a9d8fe` (release 1.1)
into `build/release_1_1/` and runs that snapshot's own `make lane-eco`,
which unpacks `git archive c4e256f` (release 1.0) and runs its `make
final` first; `make start-check` holds the rebuilt 1.1 final DEF to the
SHA-256 committed in `eco/release_1_1.sha256`; `make mark-eco` runs the
metal-only ECO on it; then the 1.2 RTL is synthesised, and sign-off proves
the ECO netlist against it. Sign-off, the own checks and the hand-off read
the ECO result. From a clean clone of cbe8af6 (run release3,
`runs/release.rst`), `make signoff` gave `SIGNOFF OPEN turaco_rte (not
signed off): 29 passed; open: frozen` with every own check passing (22 min
on 8 threads, the 1.0 and 1.1 rebuild included), `make handoff` wrote and
checked every hand-off view (55 of 55 items), and `signoff run
signoff/turaco_rte.toml --release` gave `SIGNOFF FAIL turaco_rte (not
signed off): 29 passed; failed: frozen`, on the open tool row alone. Later
commits change only the records and documents.

Release 1.1 stays as it was released: commit 2a9d8fe, signed off in run
release2; release 1.0 is commit c4e256f, signed off in run release1
(`runs/release.rst`). To rebuild either alone, check out its commit and run
`make signoff` and `make handoff`; `make start` here rebuilds both layouts.

## Status

Release 1.2 is not signed off: sign-off reads `SIGNOFF OPEN`, with one item
open as a tool row. Run mark3, `make signoff` on
commit cbe8af6, gave `SIGNOFF OPEN turaco_rte (not signed off): 29 passed;
open: frozen` (antenna, rebuilt, levels and faults not applicable), with
`equiv` and `rtl` judged on the ECO result, all five goals of the limits
met and every own check passing. `frozen` read 0 cells added, removed,
resized and moved, 57 nets routed again, and 0 changes in the base layers,
placement, pins, pin order, ports, outline and clock tree and on V6 and M7
upward. The table of runs is `runs/runs.rst`. `tb/pending` holds the one
row below, and there is no `signoff/pending`.

Open:

- `frozen`, item `layer/M1` (row in `tb/pending`, reason starting with
  `tool:`). Sign-off counts each new or moved V1 via as a change of M1,
  since a `VIA12` carries an M1 enclosure; a spare cell's output has no via
  before the change, so no spare-cell ECO in this kit can pass it. The own
  M1 mask check (`make m1-mask-check`, `scripts/m1_mask_check.py`) stands
  in: it read all 138 V1 vias new or gone, each has its M1 enclosure inside
  the cell pin below it, and no M1 wire changed, so the M1 mask is
  unchanged. The release run's `--release` fails on this open item alone.

Open points, none of them a failing check:

- The SRAM timing and power views are typical only, so every path and power
  figure that touches a macro is an estimate (10% derate on the macros).
- Four mutants of 30 survive (26 are caught, 26 needed), and one of 20 in
  control logic, the same as in releases 1.0 and 1.1; the draw put no mutant
  on the mark logic, and eight altered RTL copies of it each fail the bench.
  A lane's mark-state reset cannot be seen at the pins (the parity select
  replaces the state with the cleared `mark` before a lane can be in
  pattern); a copy without it passes every run. The verification document
  argues each survivor state by state.
- The pin-to-pin latency is 20 cycles (15.668 ns at SS) at the worst
  adc_fclk phase, at the limit in cycles with 0.33 ns to spare. The RTL
  takes 19. Neither ECO added a stage.
- 690 spare gates and flops are left; the combiners' groups are unused and
  no bench exercises an unused spare.
- The antenna combiners did not land over their DAC lanes as planned. Each
  lies beside the rotators that feed it, 85 to 122 um from its lane's flops;
  timing holds on those paths.
- The timing views' clock-to-output arcs carry no OCV derate; the top must
  derate the block's instance by 5% (integration notes, section Views).
- The hand-off has one SPEF for every corner.

## Targets and results

Figures from the whole sign-off run mark3 (commit cbe8af6, the release 1.2
metal-only ECO layout) and from the own checks on that layout; the release run release3
rebuilt the same layout byte for byte and gave the same figures.
Every figure is within 0.1 ps or 0.2% of release 1.1's (run lane2).

| Target (requirements, Targets) | Limit | Result | Source |
|---|---|---|---|
| Setup, every clock, func and shift, SS | >= 0 | +26.7 ps (func), +773.0 ps (shift), TNS 0 | sign-off slack |
| Hold, every clock, both modes, SS and FF | >= 0 | +9.6 ps (FF, at an SRAM input: estimate), +28.5 ps (SS) | sign-off slack |
| core_clk skew | <= 80 ps | 62.4 ps SS, 39.8 ps FF | own clock check |
| core_clk insertion | <= 350 ps | 274.9 ps SS, 164.6 ps FF | own clock check |
| dac_fclk insertion | <= 420 ps | 360.8 to 376.7 ps SS, 213.8 ps FF worst | own clock check |
| Forwarded clocks within each other | <= 100 ps | 15.8 ps SS, 7.4 ps FF | own clock check |
| ADC lane, data minus clock delay per bit | within +-100 ps | -43.7 to -15.1 ps SS, -24.4 to -12.5 ps FF | own lane report |
| DAC lanes, switching window per bit | within +-150 ps | -86.0 to +71.5 ps SS, -43.7 to +30.2 ps FF, all 60 bits | own lane report; sign-off port budgets pass |
| ADC pin to DAC pin at zero delay | <= 20 cycles (16.0 ns) | 15.668 ns (20 cycles) SS, 15.440 ns (20) FF, worst of 48 adc_fclk phases; RTL 19 cycles | own latency sweep; bench `workload` |
| Throughput | 100% | 100% | bench `workload` |
| SLVT share | <= 28% | 0% (0 of 54,840 cells) | own layout check |
| Static IR drop per rail | <= 3% | VDD 2.13%, VSS 2.67% (SRAM power from the requirements' estimates) | sign-off ir |
| Outline aspect | <= 1.3 | 1.051 (die 175.0 x 166.4 um) | sign-off goals |
| Die area at 52% starting utilization | 28,350 to 29,450 um2 | 29,113 um2 | sign-off goals |
| Size | about 50,000 cells | 47,146 at synthesis of 1.2; 46,801 logic cells in the layout, buffers and ties aside | sign-off size |
| M7 tracks left to the top | >= 1/3 | 35.1%, no shape in the bands | own layout check |

The clock figures have one definition, the own clock check's (late and early
arrivals with OCV derates, one corner a session). The flow's tree monitor
reads mid-point arrivals without derates, and its figures in the run records
are labelled as such.

Verification: 12 bench runs pass (12.8 s of simulation in mark3), each
failing on any tap miss; the lane test cases, marked and unmarked, sit in
the `regport` and `reset` runs (38 `LANE_TEST` writes, 20 performed in even
and 18 in odd cycles; `mark` set and cleared in the pattern in both parities
and in the entry write; words checked at every forwarded-clock edge).
Coverage 100% of lines (1,293) and 670 of 671 branches (two read-data guard
arms that no address reaches are excluded with their reason); mutants 26 of
30 and 19 of 20 in control logic; gate-level simulation passes on the
synthesised and the final netlist; equivalence of the final netlist with the
1.2 synthesis passes, and the RTL check finds no difference. The hand-off views pass
their check, 55 items (run views2 and release2), with the timing views' arcs held to the layout's
own port timing at SS, TT and FF. The 1.2 ECO's spare cells and changed nets
are drawn in `runs/eco_spares.png`, the 1.1 ECO's new cells in
`runs/eco_cells.png`; the placement by unit of release 1.0 is
`runs/placement_units.png`.

## Build and test

The landing's checks, as CI runs them:

    bash .ci/run

Everything from a clone with history to GDS, the whole sign-off and the own
checks (release 1.1 from its snapshot, release 1.0 within it, the start
check, the release 1.2 metal-only ECO, the 1.2 synthesis, sign-off, own
checks):

    make signoff

Single steps: `make model-test`, `make unit`, `make bench`, `make synth`,
`make start`, `make start-check`, `make mark-eco`, `make own-checks`,
`make eco-layout-check`, `make m1-mask-check`, `make latency`,
`make eco-picture`, `make handoff` (after `make signoff`). `make place`,
`make final` and `make eco` run the layout flow from the RTL, which CI runs
through global placement; release 1.2's layout is the metal-only ECO's.
The project needs the `signoff` command for sign-off. The tools that run each
step, and their versions, are listed in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: integration notes and hand-off views.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`, `doc/checks.rst`: the bench, the model and the own
  checks.
- `runs/runs.rst`: the table of runs; `runs/eco.rst`: the release 1.2 and
  1.1 ECOs;
  `runs/release.rst`: the release runs.
