# Turaco-RTE

Turaco-RTE is the echo emulator block of a UWB presence-radar test set. It
captures the device's own pulses on one DDR ADC lane, keeps the last 1,024
samples (820 ns), and returns each scatterer's delayed copy, rotated for each
of the three receive antennas and moved along a trajectory with breathing
once a frame (64 cycles), on three DDR DAC lanes with forwarded clocks. One
RTL gives two parts, each a flat ASAP7 layout with 14 SRAM macros closed at
1,248 MHz: `turaco_rte` with four scatterers and `turaco_rte6` with six on
its own outline.

<img src="runs/layout.png" width="280" alt="turaco_rte final layout">

*`turaco_rte` final layout, memory clock gates ringed (run rte33d).*

## Targets and results

Limits are the requirements' (section Targets) and the locked goals. Both
parts have release 3.3's layouts, from the RTL of release 3.3. Every figure
comes from the release run release33c on a fresh clone of 6bc813e (the
sign-off and own checks of `make signoff`, and the hand-off views of `make
handoff`) unless its cell names another run.

| Target | Limit | `turaco_rte` | `turaco_rte6` |
|---|---|---|---|
| Clock period, core_clk | 801.282 ps (1,248 MHz) | timed at 801.282 ps; minimum period 779.1 ps SS (timing view) | timed at 801.282 ps; minimum period 778.2 ps SS (timing view) |
| Setup, every clock, func and shift, SS | >= 0 | +27.6 ps (func), +720.6 ps (shift), TNS 0 | +27.8 ps (func), +751.9 ps (shift), TNS 0 |
| Hold, every clock, both modes, SS and FF | >= 0 | +11.7 ps (FF), +33.5 ps (SS) | +12.0 ps (FF), +32.5 ps (SS) |
| core_clk skew, gated macro pins included | <= 80 ps | 45.7 ps SS, 29.0 ps FF | 56.2 ps SS, 27.5 ps FF |
| core_clk insertion | <= 350 ps | 266.8 ps SS, 156.7 ps FF | 273.9 ps SS, 157.4 ps FF |
| Gated macro clock pins | slew <= 227 ps (macro Liberty) | 74.6 ps SS, 32.3 ps FF; 15 of 15 timed, none clocked in shift | 75.4 ps SS, 33.4 ps FF; 15 of 15 timed |
| dac_fclk insertion | <= 420 ps | 377.2 ps SS, 215.2 ps FF worst | 357.5 ps SS, 206.2 ps FF worst |
| Forwarded clocks within each other | <= 100 ps | 16.1 ps SS, 6.8 ps FF | 7.1 ps SS, 2.6 ps FF |
| ADC lane, data minus clock delay per bit | within +-100 ps | -44.7 ps SS, -25.4 ps FF worst of 128 | -42.6 ps SS, -24.2 ps FF worst of 128 |
| DAC lanes, switching window per bit | within +-150 ps | -86.1 ps SS, -44.7 ps FF worst of 60 bits | +69.9 ps SS, -35.8 ps FF worst of 60 bits |
| ADC pin to DAC pin at zero delay | <= 20 cycles (16.0 ns) | 15.586 ns (20 cycles) SS, 15.403 ns (20) FF, worst of 48 adc_fclk phases; RTL 19 cycles | 15.615 ns (20 cycles) SS, 15.435 ns (20) FF; RTL 19 cycles |
| Throughput | 100% | 100% | 100% |
| SLVT share | <= 28% | 0% (0 of 53,991 cells) | 0% (0 of 76,193 cells) |
| Static IR drop per rail | <= 3% (`turaco_rte6` <= 2.5% by design) | VDD 2.01%, VSS 2.50% (estimate) | VDD 1.77%, VSS 2.13% (estimate) |
| Outline aspect | <= 1.3 | 1.051 (die 175.0 x 166.4 um) | 1.014 (die 184.0 x 186.5 um) |
| Die area at 52% starting utilization | locked goal | 29,113 um2 in 28,350 to 29,450 (the 1.2 outline); synthesis and the macros fill 52.29% of the core (floorplan of run rte33d) | 34,316 um2 in 33,700 to 35,000 (from the first synthesis); 52.22% (floorplan of run rte6g) |
| Size | about 50,000 cells | 47,687 at synthesis; 47,335 logic cells in the layout, buffers and ties aside | 65,630 at synthesis; 65,144 logic cells in the layout |
| Signal layers; M7 tracks left to the top | M1 to M7; >= 1/3 | none above M7; 35.1%, no shape in the bands | none above M7; 33.4%, no shape in the bands |
| DRC, LVS, antenna | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7; antenna not applicable (the kit has no rules) | DRC 0 violations, LVS 7 of 7; antenna not applicable |
| Scan chains, flush | every flop on a chain, 0 wrong bits | 9,615 flops on 8 chains, 0 wrong | 12,899 flops on 8 chains, 0 wrong |
| Four-state run after reset | no unknown control output | 0 of 4,884 samples | 0 of 4,884 samples |
| Bench on RTL and netlists; equivalence | every run passes; proved | bench 17 of 17 items, gatesim 24 of 24; equivalence 6 of 6 | bench 17 of 17, gatesim 24 of 24; equivalence 6 of 6 |
| Coverage, lines; branches | >= 90% each | 1,302 of 1,302; 675 of 676 | 1,304 of 1,304; 675 of 676 |
| Mutants, all; control logic | 26 of 30; 14 of 20 | 26 of 30; 20 of 20 | 25 of 30 (miss, pending); 18 of 20 |
| Power on the workload, TT; logic part | <= 65 mW; <= 19.0 mW (goals of `turaco_rte`; a record for `turaco_rte6`) | 53.14 mW; 18.32 mW (19.27 mW on rte33c, 18.59 mW in 2.0) | 60.99 mW; 25.00 mW (macros 35.99 mW) |
| Hand-off views | every view checked | 55 of 55 items | 55 of 55 items |

Clock figures are the own clock check's (late and early arrivals, OCV derates).
The check counts 9,240 and 12,524 core_clk sinks: it leaves out three macro
write clock pins that the sink table lists (9,243 and 12,527). The table's
skew equals the check's but on `turaco_rte` at SS, 45.8 ps against 45.7 ps
(run release33c).
Figures that touch the SRAM macros are estimates (typical-only views).

## State of the parts

| Part | `N_SCAT` | `ID` | Layout | State |
|---|---|---|---|---|
| `turaco_rte` | 4 | 0x52544503 | release 3.3, run rte33d | signed off: `SIGNOFF PASS` in `make signoff` and with `--release` (run release33c) |
| `turaco_rte6` | 6 | 0x52543601 | release 3.3, run rte6g | not signed off: `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release33c) |

Run release33c built both parts from a fresh clone of 6bc813e with an empty
build folder and an empty home folder, alone on the machine: `make signoff`
(the two parts one after the other), `make handoff`, then the two
`--release` runs one after the other. Each part's final DEF equals its
release 3.3 hash.

`turaco_rte` is signed off. Its sign-off passed 30 checks, `record`
included, its own checks and its 55 view checks passed, and `--release`
gave `SIGNOFF PASS`.

`turaco_rte6` is not signed off. Its sign-off is `SIGNOFF OPEN` on the one
row of `tb/pending`, `turaco_rte6:mutants`: 25 of 30 mutants caught at six
against a bar of 26, 18 of 20 in control logic. Three attempts found no
legal input under which one of the five survivors changes an output
(verification document, section Coverage and mutants). Its other 28 checks,
its own checks and its 55 view checks passed, and `--release` fails on that
row alone. There is no `signoff/pending`.

The figures come from commit 6bc813e: release 3.3 (commit 4c372da) with
`turaco_rte`'s record rewritten by a whole sign-off with `--record` (run
rec33b). Later commits change only records and documents. Open items and
weaknesses stand in the verification document, section Open items, and the
integration notes, section What was not checked.

## Build and test

CI runs `bash .ci/run`: both parts' lock, design, bench, coverage, mutants,
and flow through global placement with the layout check, `--early` and
equivalence. Run ci36 on a clean clone of 1039246 with an empty home gave
15 passed, 0 failed in 37 min 45 s.

    bash .ci/run
    make test            # model, vectors, unit benches, bench, gate test
    make signoff         # both parts to GDS, release checks, sign-off, own checks
    make handoff         # hand-off views of both parts, after make signoff
    make release-check   # the part's final DEF against its release's SHA-256

- `make signoff` builds release 1.2 (1.1 and 1.0 inside it) from snapshots
  of their commits for `turaco_rte`'s frozen checks (`make start`, into
  `build/release_1_2/`), so it needs a clone with history, not a shallow
  clone or an exported tree. On 8 threads it took 154 min in run
  release33c, and `make handoff` 35 min.
- `LEVEL=turaco_rte6` selects the derivative for any step (build folder
  `build/turaco_rte6`); `LEVEL=turaco_rte` is the default. `make
  signoff-level` and `make handoff-level` do one part. Settings:
  `flow/turaco_rte.mk`, `flow/turaco_rte6.mk`, shared `flow/common.mk`.
- The project needs the machine's `signoff` command, its sign-off; a part is
  signed off only on `SIGNOFF PASS`. The tool-specific make includes and
  scripts are in `tools/`, whose `tools/README.rst` gives the tools'
  versions and the make target of each step.

## Releases

| Release | Commit | Parts and change | State | Release record |
|---|---|---|---|---|
| 3.3 | 4c372da | both parts: `CTRL.swap` acknowledged once the swap has acted and a rise of `reg_req` at the acknowledge edge starting nothing (register port and `csr`), the acknowledge edge of each access stated and held by the bench; new layouts of both parts, `turaco_rte` on own memory clock drivers (skew 45.7 ps at SS) | `turaco_rte` signed off, with the record of 6bc813e (run release33c); `turaco_rte6` `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release33c) | section Release 3.3 |
| 3.2 | c413780 | `turaco_rte6`: own clock drivers for the memory clock gates and the ungated macro (skew 76.0 to 42.2 ps at SS); slot count and grant margins held by the datapath unit bench; case 5's acknowledge check | `turaco_rte` signed off; `turaco_rte6` `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release32) | section Release 3.2 |
| 3.1 | e98a734 | both parts: host timing cases in the bench, slot count as the RTL grants, one-page README; RTL and layouts of 3.0 | `turaco_rte` signed off; `turaco_rte6` `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release31) | section Release 3.1 |
| 3.0 | 6195785 | `turaco_rte6`, six scatterers on its own outline; `turaco_rte` unchanged | `turaco_rte` signed off; `turaco_rte6` `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release30) | section Release 3.0 |
| 2.0 | 2cd1176 | `turaco_rte`: memory clock gates, a power respin of 1.2 | signed off (run release4) | section Release 2.0 |
| 1.2 | cbe8af6 | `turaco_rte`: marked lane test codes, metal-only ECO on 1.1 | not signed off: `SIGNOFF OPEN` on one tool row (run release3) | section Release 1.2 |
| 1.1 | 2a9d8fe | `turaco_rte`: lane test pattern, ECO on 1.0, spare cells | signed off (run release2) | section Release 1.1 |
| 1.0 | c4e256f | `turaco_rte`: the block | signed off (run release1) | section Release 1.0 |

To rebuild a release, check out its commit in a clone with history and run
`make signoff` and `make handoff` there (at 3.0 they build both parts). `make
start` here rebuilds the 1.2 layout, with 1.1 and 1.0 inside it. Two pieces
that release 3.3's layouts no longer use stay in the tree, outside the build
and CI: the shared hook-up of the memory clock gates in
`flow/macro_clocks.tcl` (`MACRO_CLOCK_DRIVERS = shared`), which built
`turaco_rte` at commits 2cd1176 to c413780 and `turaco_rte6` at 6195785 and
e98a734, and
the hash files of those layouts (`flow/release_2_0.sha256`,
`flow/release_3_0_turaco_rte6.sha256`, `flow/release_3_2_turaco_rte6.sha256`),
which `make release-check` reads at those commits.

## Documents

- `doc/spec.rst`: the specification, floorplan and clocking; Turaco-RTE6.
- `doc/interface.rst`: ports and registers of each part, requests that meet.
- `doc/units.rst`: the ports of each RTL unit.
- `doc/integration.rst`: integration notes, views and state of both parts.
- `doc/design_review.rst`: the review table of the plan and each release.
- `doc/verification.rst`: bench, model, coverage, mutants and open items.
- `doc/checks.rst`: the own checks and the bad inputs each failed on.
- `runs/runs.rst`: the table of runs; `runs/release.rst`: the release record.
- `runs/turaco_rte6.rst`, `runs/power.rst`, `runs/eco.rst`: the derivative's
  runs, the power of release 2.0 against 1.2, the 1.2 and 1.1 ECOs.
- `tools/README.rst`: the tools, their versions and the step each runs.
