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

## Release 2.0

Release 2.0 saves power with clock gates on the memories. An `ICGx8DC`
gate in each RAM wrapper clocks the 8 trajectory macros, the 3 antenna
tables and the 2 capture files only in the cycles in which they are
accessed; the oscillator file, which reads and writes every cycle, stays
ungated. On the locked workload the block draws 53.4 mW instead of 98.1 mW
(estimates: the SRAM views are typical only and charge every clock edge),
with 18.6 mW in the logic. Function, register map and `ID` (0x52544503)
are those of release 1.2, and nothing changes at the pins (Turaco-RTE
specification, sections Memory clock gates and Release 2.0 by the main
flow; `runs/power.rst`).

Release 2.0 is a full respin from the RTL by the main flow on the release
1.2 floorplan: the same outline, rows, pins, pin order and macro places, so
the top takes it in place of 1.2. Each gate is placed by script at its
macro's clock pins and takes the place of that macro's leaf buffer in the
tree. The 42 groups of spare cells of release 1.1 come from the main flow,
all 756 free. Sign-off compares the final layout with the release 1.2 final
layout, rebuilt from a snapshot of its commit and held to its SHA-256
(`[frozen]`: ports, pins, pin order and outline).

Release 2.0 is commit 2cd1176. `make signoff` builds release 1.2 (with 1.1
and 1.0 inside it) from snapshots of their commits for the frozen checks,
so it needs a clone with history (not a shallow clone or an exported tree).
`make start` unpacks `git archive cbe8af6` into `build/release_1_2/` and
runs that snapshot's own `make mark-eco`, which builds 1.1 and 1.0 from
their snapshots first; `make start-check` holds the rebuilt 1.2 final DEF
to the SHA-256 in `flow/release_1_2.sha256`. From a clean clone of 2cd1176
(run release4, `runs/release.rst`), `make signoff` gave `SIGNOFF PASS
turaco_rte: 30 passed` with every own check passing (24 min on 8 threads,
the 1.2 rebuild included), `make handoff` wrote and checked every hand-off
view (55 of 55 items), and `signoff run signoff/turaco_rte.toml --release`
gave `SIGNOFF PASS turaco_rte: 30 passed`, with nothing open. Later
commits change only the records and documents.

### Earlier releases

| Release | Commit | Change | State |
|---|---|---|---|
| 1.2 | cbe8af6 | marked lane test codes, metal-only ECO on 1.1 | not signed off: `SIGNOFF OPEN` on one tool row (run release3) |
| 1.1 | 2a9d8fe | lane test pattern, ECO on 1.0, spare cells | signed off (run release2) |
| 1.0 | c4e256f | the block | signed off (run release1) |

To rebuild one alone, check out its commit and run `make signoff` and
`make handoff` there; `make start` here rebuilds the 1.2 layout, with 1.1
and 1.0 inside it (`runs/release.rst`). Release 1.2 stays open on `frozen`
item `layer/M1`: sign-off counts each new or moved V1 via as a change of
M1, since a `VIA12` carries an M1 enclosure, and the outputs of the 1.1
spare cells carried no V1 via before that ECO, so no change built from them
could pass the item; a spare whose output already carries a V1 via could.
The own M1 mask check at that commit stands in (all 138 V1 vias new or gone
lie inside their cell pins, no M1 wire changed).

## Status

Release 2.0 is signed off: run release4 gave `SIGNOFF PASS` from `make
signoff` and from `signoff run --release`, with nothing open, and every own
check passed. `tb/pending` holds no row, and there is no `signoff/pending`.
Both power goals of the project's sign-off configuration are met on the
locked workload, `[frozen]` found 0 changes in ports, pins, pin order and
outline against the release 1.2 final layout, and the locked bench passes
unchanged. The table of runs is `runs/runs.rst`.

Open points, none of them a failing check:

- The SRAM timing and power views are typical only, so every path and power
  figure that touches a macro is an estimate (10% derate on the macros). The
  views charge each clock edge whatever the enables, so they show more gain
  from the gates than a memory that gates its own clock would give.
- Four mutants of 30 survive (26 are caught, 26 needed), and one of 20 in
  control logic, the same as in releases 1.0 to 1.2. The three mutants
  drawn on the gate path (a gate's clock input held high, two masked
  enables held low) are caught; none holds a gate enable high. Such a
  mutant changes no output, so the locked bench cannot see it; the own gate
  test (`make gate-test`) checks every gated pin's pulses and fails on a
  gate enabled one cycle late. The verification document argues each
  survivor state by state.
- The duty table comes from the one locked workload, which reads trajectory
  macros 0 and 4 only.
- The pin-to-pin latency is 20 cycles (15.615 ns at SS) at the worst
  adc_fclk phase, at the limit in cycles. The RTL takes 19.
- The trajectory gates of the top row hang on leaf nets 75 to 76 um away,
  since no register lies inside the trajectory block; their macros are the
  latest core_clk sinks (278.4 ps at SS), within the 350 ps limit.
- The antenna combiners lie beside the rotators that feed them, not over
  their DAC lanes as planned; timing holds on those paths.
- The timing views' clock-to-output arcs carry no OCV derate; the top must
  derate the block's instance by 5% (integration notes, section Views).
- The hand-off has one SPEF for every corner.

## Targets and results

Figures from the whole sign-off runs resp1 and resp2 (the release 2.0
layout, the same as commit 2cd1176 builds) and from the own checks on that
layout; the release run release4 rebuilt the same final DEF byte for byte
and gave the same figures.

| Target (requirements, Targets) | Limit | Result | Source |
|---|---|---|---|
| Setup, every clock, func and shift, SS | >= 0 | +27.4 ps (func), +722.7 ps (shift), TNS 0 | sign-off slack |
| Hold, every clock, both modes, SS and FF | >= 0 | +8.9 ps (FF, at an SRAM input: estimate), +33.2 ps (SS) | sign-off slack |
| core_clk skew | <= 80 ps | 57.1 ps SS, 45.8 ps FF | own clock check |
| core_clk insertion | <= 350 ps | 278.4 ps SS, 174.8 ps FF | own clock check |
| dac_fclk insertion | <= 420 ps | 358.9 to 362.3 ps SS, 211.2 ps FF worst | own clock check |
| Forwarded clocks within each other | <= 100 ps | 3.4 ps SS, 1.6 ps FF | own clock check |
| ADC lane, data minus clock delay per bit | within +-100 ps | -43.2 to -14.5 ps SS, -24.2 to -11.9 ps FF | own lane report |
| DAC lanes, switching window per bit | within +-150 ps | -76.7 to +64.6 ps SS, -44.7 to +31.4 ps FF, all 60 bits | own lane report; sign-off port budgets pass |
| ADC pin to DAC pin at zero delay | <= 20 cycles (16.0 ns) | 15.615 ns (20 cycles) SS, 15.403 ns (20) FF, worst of 48 adc_fclk phases; RTL 19 cycles | own latency sweep; bench `workload` |
| Throughput | 100% | 100% | bench `workload` |
| SLVT share | <= 28% | 0% (0 of 55,598 cells) | own layout check |
| Static IR drop per rail | <= 3% | VDD 2.01%, VSS 2.50% (SRAM power from the requirements' estimates) | sign-off ir |
| Outline aspect | <= 1.3 | 1.051 (die 175.0 x 166.4 um) | sign-off goals |
| Die area at 52% starting utilization | 28,350 to 29,450 um2 | 29,113 um2 (the 1.2 outline; the 2.0 synthesis fills 52.21% of the core) | sign-off goals; own layout check |
| Size | about 50,000 cells | 47,394 at synthesis; 47,075 logic cells in the layout, buffers and ties aside | sign-off size |
| M7 tracks left to the top | >= 1/3 | 35.1%, no shape in the bands | own layout check |
| Power on the workload (project goal) | <= 65 mW | 53.41 mW (98.13 mW in 1.2) | sign-off power, goals |
| Logic power, `power_mw - macro_power_mw` (project goal) | <= 19.0 mW | 18.59 mW (18.49 mW in 1.2) | sign-off power, goals |
| Gated macro clock pins | slew <= 227 ps (macro Liberty) | 74.9 ps SS, 32.5 ps FF; 15 of 15 timed, none clocked in shift | own clock check |

The clock figures have one definition, the own clock check's (late and early
arrivals with OCV derates, one corner a session). The flow's tree monitor
reads mid-point arrivals without derates, and its figures in the run records
are labelled as such.

Verification: the locked bench's 12 runs pass unchanged (12.6 s of
simulation in resp2), each failing on any tap miss. Coverage 100% of lines
(1,293) and 670 of 671 branches (two read-data guard arms that no address
reaches are excluded with their reason); mutants 26 of 30 and 19 of 20 in
control logic; gate-level simulation passes on the synthesised and the
final netlist; equivalence of the final netlist with the 2.0 synthesis
passes, and the RTL check finds no difference. The own gate test (run
gates1) sees each gated macro clock pulse in exactly the cycles whose
enable is high, none in shift, and the old word on a read and a write of
one capture row at one edge. The hand-off views pass their check, 55
items (runs views4 and release4), with the timing views' arcs held to the
layout's own port timing at SS, TT and FF. The gates are ringed in the
layout picture; the 1.2 ECO's spare cells and changed nets are drawn in
`runs/eco_spares.png`, the 1.1 ECO's new cells in `runs/eco_cells.png`, and
the placement by unit of release 1.0 is `runs/placement_units.png`.

## Build and test

The landing's checks, as CI runs them:

    bash .ci/run

Everything from a clone with history to GDS, the whole sign-off and the own
checks (release 1.2 from its snapshot with 1.1 and 1.0 inside it, the start
check, the 2.0 synthesis and layout by the main flow, sign-off, own checks):

    make signoff

Single steps: `make model-test`, `make unit`, `make gate-test`, `make duty`,
`make bench`, `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make start`, `make start-check`,
`make own-checks`, `make macro-paths`, `make latency`, `make
layout-picture`, `make handoff` (after `make signoff`). CI runs the layout
flow through placement. The project needs the `signoff` command for
sign-off. The tools that run each step, and their versions, are listed in
`tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: integration notes and hand-off views.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`, `doc/checks.rst`: the bench, the model and the own
  checks.
- `runs/runs.rst`: the table of runs; `runs/power.rst`: the power of
  release 2.0 against 1.2, the gates and the macro paths; `runs/eco.rst`:
  the release 1.2 and 1.1 ECOs; `runs/release.rst`: the release runs.
