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

*`turaco_rte` final layout, memory clock gates ringed (run resp1).*

## Targets and results

Limits are the requirements' (section Targets) and the locked goals. The
Runs column gives `turaco_rte`'s run, then `turaco_rte6`'s. `turaco_rte`'s
figures come from the sign-off of the release 2.0 layout (resp1, resp2) and
the own checks on it (resp1, latency4); release4, release30, release31 and
release32 rebuilt that final DEF byte for byte. `turaco_rte6`'s come from the
sign-off (s6f), own checks (own6f) and hand-off views (views6f) of run
rte6f, release 3.2's layout, with mutants from slot33m; release32 rebuilt
that final DEF byte for byte from a clean clone and gave the same figures.
Bench, coverage and mutants of `turaco_rte` come from release32.

| Target | Limit | `turaco_rte` | `turaco_rte6` | Runs |
|---|---|---|---|---|
| Clock period, core_clk | 801.282 ps (1,248 MHz) | timed at 801.282 ps; minimum period 779.0 ps SS (timing view) | timed at 801.282 ps; minimum period 776.1 ps SS (timing view) | resp2, views4; s6f, views6f |
| Setup, every clock, func and shift, SS | >= 0 | +27.4 ps (func), +722.7 ps (shift), TNS 0 | +31.6 ps (func), +718.9 ps (shift), TNS 0 | resp1; s6f |
| Hold, every clock, both modes, SS and FF | >= 0 | +8.9 ps (FF, at an SRAM input: estimate), +33.2 ps (SS) | +10.8 ps (FF), +31.2 ps (SS) | resp1; s6f |
| core_clk skew, gated macro pins included | <= 80 ps | 57.1 ps SS, 45.8 ps FF | 42.2 ps SS, 19.6 ps FF (76.0 and 45.4 ps in 3.0) | resp1; own6f |
| core_clk insertion | <= 350 ps | 278.4 ps SS, 174.8 ps FF | 275.2 ps SS, 159.4 ps FF | resp1; own6f |
| Gated macro clock pins | slew <= 227 ps (macro Liberty) | 74.9 ps SS, 32.5 ps FF; 15 of 15 timed, none clocked in shift | 75.5 ps SS, 33.4 ps FF; 15 of 15 timed | resp1; own6f |
| dac_fclk insertion | <= 420 ps | 358.9 to 362.3 ps SS, 211.2 ps FF worst | 383.0 ps SS, 225.6 ps FF worst | resp1; own6f |
| Forwarded clocks within each other | <= 100 ps | 3.4 ps SS, 1.6 ps FF | 14.6 ps SS, 10.6 ps FF | resp1; own6f |
| ADC lane, data minus clock delay per bit | within +-100 ps | -43.2 to -14.5 ps SS, -24.2 to -11.9 ps FF | -41.9 ps SS, -23.4 ps FF worst of 128 | resp1; own6f |
| DAC lanes, switching window per bit | within +-150 ps | -76.7 to +64.6 ps SS, -44.7 to +31.4 ps FF, all 60 bits | +75.3 ps SS, -41.2 ps FF worst of 60 bits | resp1; own6f |
| ADC pin to DAC pin at zero delay | <= 20 cycles (16.0 ns) | 15.615 ns (20 cycles) SS, 15.403 ns (20) FF, worst of 48 adc_fclk phases; RTL 19 cycles | 15.608 ns (20 cycles) SS, 15.417 ns (20) FF; RTL 19 cycles | latency4; own6f, views6f |
| Throughput | 100% | 100% | 100% | resp1; s6f |
| SLVT share | <= 28% | 0% (0 of 55,598 cells) | 0% (0 of 76,470 cells) | resp1; own6f |
| Static IR drop per rail | <= 3% (`turaco_rte6` <= 2.5% by design) | VDD 2.01%, VSS 2.50% (estimate) | VDD 1.77%, VSS 2.13% (estimate) | resp1; s6f |
| Outline aspect | <= 1.3 | 1.051 (die 175.0 x 166.4 um) | 1.014 (die 184.0 x 186.5 um) | resp1; release32 |
| Die area at 52% starting utilization | locked goal | 29,113 um2 in 28,350 to 29,450 (the 1.2 outline); synthesis fills 52.21% of the core | 34,316 um2 in 33,700 to 35,000 (from the first synthesis); 52.48% | resp1; release32 |
| Size | about 50,000 cells | 47,394 at synthesis; 47,075 logic cells in the layout, buffers and ties aside | 66,443 at synthesis; 65,875 logic cells in the layout | resp1; release32 |
| Signal layers; M7 tracks left to the top | M1 to M7; >= 1/3 | none above M7; 35.1%, no shape in the bands | none above M7; 33.4%, no shape in the bands | resp1, release32; own6f |
| DRC, LVS, antenna | no class of error beyond a stock block's | DRC 0 violations, LVS 0 opens and shorts; antenna not applicable (the kit has no rules) | the same | release32; s6f |
| Scan chains, flush | every flop on a chain, 0 wrong bits | 9,615 flops on 8 chains, 0 wrong | 12,899 flops on 8 chains, 0 wrong | latency4; own6f |
| Four-state run after reset | no unknown control output | 0 of 4,884 samples | 0 of 4,884 samples | release32; release32 |
| Bench on RTL and netlists; equivalence | every run passes; proved | bench 17 of 17 items, gatesim 24 of 24; equivalence 6 of 6 | the same | release32; s6f |
| Coverage, lines; branches | >= 90% each | 1,296 of 1,296; 671 of 672 | 100%; 671 of 672 | release32; s6f |
| Mutants, all; control logic | 26 of 30; 14 of 20 | 26 of 30; 19 of 20 | 25 of 30 (miss, pending); 19 of 20 | release32; slot33m, s6f |
| Power on the workload, TT; logic part | <= 65 mW; <= 19.0 mW (goals of `turaco_rte`; a record for `turaco_rte6`) | 53.41 mW; 18.59 mW (98.13 and 18.49 mW in 1.2) | 61.43 mW; 25.45 mW (macros 35.98 mW) | resp1; s6f |
| Hand-off views | every view checked | 55 of 55 items | 55 of 55 items | views4, release32; views6f |

Clock figures are the own clock check's (late and early arrivals, OCV derates).
Figures that touch the SRAM macros are estimates (typical-only views).

## State of the parts

| Part | `N_SCAT` | `ID` | Layout | State |
|---|---|---|---|---|
| `turaco_rte` | 4 | 0x52544503 | release 2.0 (commit 2cd1176), unchanged in 3.0 to 3.2 | signed off, `SIGNOFF PASS` |
| `turaco_rte6` | 6 | 0x52543601 | release 3.2 (commit c413780), run rte6f | not signed off, `SIGNOFF OPEN` |

`turaco_rte` is signed off. Run release4 gave `SIGNOFF PASS turaco_rte: 30
passed` from `make signoff` and `signoff run --release` at 2cd1176, and
releases 3.0, 3.1 and 3.2 gave it again (runs release30, release31 and
release32), where its netlist (run synth30b) and final DEF (`make
release-check`) are release 2.0's byte for byte.

`turaco_rte6` is not signed off. Its sign-off is `SIGNOFF OPEN` on the one row
of `tb/pending`, `turaco_rte6:mutants` (25 of 30 mutants caught at six against
a bar of 26, runs slot33m and release32), and `--release` fails on that row
alone (run release32). Three attempts found no legal input under
which one of the five survivors changes an output (verification document,
section Coverage and mutants). Every other sign-off check passes (28 in runs
s6f and release32), and so does every own check. Release 3.2's own clock drivers
for the memory clock gates brought the core_clk skew from 76.0 to 42.2 ps at
SS, 37.8 ps inside the limit. There is no `signoff/pending`.

The figures come from commit c413780, release 3.2 (run release32, which
gave the development runs' figures again); later commits change only
records and documents. Open items and
weaknesses stand in the verification document, section Open items, and the
integration notes, section What was not checked.

## Build and test

CI runs `bash .ci/run`: both parts' lock, design, bench, coverage, mutants,
and flow through global placement with the layout check, `--early` and
equivalence (15 passed, 0 failed in 14 min 7 s on a clean clone of release 3.2,
run ci33).

    bash .ci/run
    make test            # model, vectors, unit benches, bench, gate test
    make signoff         # both parts to GDS, release checks, sign-off, own checks
    make handoff         # hand-off views of both parts, after make signoff
    make release-check   # the part's final DEF against its release's SHA-256

- `make signoff` builds release 1.2 (1.1 and 1.0 inside it) from snapshots
  of their commits for `turaco_rte`'s frozen checks (`make start`, into
  `build/release_1_2/`), so it needs a clone with history, not a shallow
  clone or an exported tree (47 min 30 s on 8 threads in run release32).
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
| 3.2 | c413780 | `turaco_rte6`: own clock drivers for the memory clock gates and the ungated macro (skew 76.0 to 42.2 ps at SS); slot count and grant margins held by the datapath unit bench; case 5's acknowledge check | `turaco_rte` signed off; `turaco_rte6` `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release32) | section Release 3.2 |
| 3.1 | e98a734 | both parts: host timing cases in the bench, slot count as the RTL grants, one-page README; RTL and layouts of 3.0 | `turaco_rte` signed off; `turaco_rte6` `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release31) | section Release 3.1 |
| 3.0 | 6195785 | `turaco_rte6`, six scatterers on its own outline; `turaco_rte` unchanged | `turaco_rte` signed off; `turaco_rte6` `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release30) | section Release 3.0 |
| 2.0 | 2cd1176 | `turaco_rte`: memory clock gates, a power respin of 1.2 | signed off (run release4) | section Release 2.0 |
| 1.2 | cbe8af6 | `turaco_rte`: marked lane test codes, metal-only ECO on 1.1 | not signed off: `SIGNOFF OPEN` on one tool row (run release3) | section Release 1.2 |
| 1.1 | 2a9d8fe | `turaco_rte`: lane test pattern, ECO on 1.0, spare cells | signed off (run release2) | section Release 1.1 |
| 1.0 | c4e256f | `turaco_rte`: the block | signed off (run release1) | section Release 1.0 |

To rebuild a release, check out its commit in a clone with history and run
`make signoff` and `make handoff` there (at 3.0 they build both parts). `make
start` here rebuilds the 1.2 layout, with 1.1 and 1.0 inside it.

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
