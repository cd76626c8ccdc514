# Turaco-RTE

Turaco-RTE is the echo emulator block of a UWB presence-radar test set. It
captures the device's own pulses on one DDR ADC lane, keeps the last 1,024
samples (820 ns) in a capture buffer, delays each scatterer's copy, rotates it
by a gain-weighted phasor for each of the device's three receive antennas, and
returns the sums on three DDR DAC lanes with forwarded clocks. A motion engine
steps every scatterer along a trajectory once a frame (64 cycles) and adds
breathing oscillators, so the device sees range, micro-Doppler and
per-antenna phase. The block is one flat ASAP7 layout with 14 SRAM macros,
closed at 1,248 MHz.

One RTL gives two parts, built by the same scripts with one settings file
each:

| Part | Scatterers | `ID` | Release | Outline | State |
|---|---|---|---|---|---|
| `turaco_rte` | 4 | 0x52544503 | 2.0 (commit 2cd1176), unchanged in 3.0 (commit 6195785) | 175.0 x 166.4 um | signed off (runs release4 and release30) |
| `turaco_rte6` | 6 | 0x52543601 | 3.0 (commit 6195785) | 184.0 x 186.5 um | not signed off: `SIGNOFF OPEN` on one pending row, mutants 25 of 30 at six; `--release` fails on that row alone (run release30) |

![layout](runs/layout.png)

## Release 3.0: Turaco-RTE6

`turaco_rte6` is the same design at `N_SCAT` = 6 for a test set that emulates
several people at once, on its own outline for a die that carries it in place
of `turaco_rte`. It is one short RTL file, `rtl/turaco_rte6.sv`, that
instantiates `turaco_rte` as `u_rte` with `N_SCAT` = 6 and its own `ID`.
Ports, clocks, modes, pin order, pin sides and scan chains are those of
`turaco_rte`; the register map adds `START_4` and `START_5` (Turaco-RTE
specification, section Turaco-RTE6; Ports and registers, section Parts).

![turaco_rte6 layout](runs/layout_turaco_rte6.png)

The first synthesis gave 65,279 cells (9,624.9 um2) beside the 14 macros
(7,467.1 um2), so the core is 180.0 x 182.5 um at 52% and the die 184.0 x
186.5 um. The floorplan is that of 2.0 on the new outline: the trajectory
block north-west, tables and oscillator file north-east, the register port
between them, the converter lanes on the south edge in 2.0's order. The six
tap engines sit round the capture files, and each antenna combiner's
registers are held in a region over its own DAC lane
(`runs/placement_units_turaco_rte6.png`). The memory clock gates hang one
tree level above their leaf buffers, and the derivative's final layout is
that of the ECO stage, which repairs slew with extracted wires. Each of these
is a setting of `flow/turaco_rte6.mk`; `turaco_rte` keeps release 2.0's
values. `make release-check` holds each part's final DEF to its release's
SHA-256: `turaco_rte`'s to release 2.0's, `turaco_rte6`'s to run rte6e's,
which a clean clone rebuilt byte for byte (runs rep6 and release30;
`runs/turaco_rte6.rst`).

The bench runs at both sizes, with `N_SCAT` from a define. At six it found
a fault that four taps do not show: when every tap steps from a long delay
to one short delay at once, each new word is asked for by six taps within a
few cycles of its write, and one read a grant set `tap_miss`. Beyond four
taps the capture buffer now serves every tap that asks for the granted row
with one read (`SHARE_READS` in `rtl/capture_buffer.sv`); the bench's
slot-step case fails on the old RTL and passes on the new. At four taps the
logic is unchanged, and `turaco_rte`'s netlist and layout stay those of
release 2.0.

Figures of `turaco_rte6` come from the release run release30 (commit
6195785, `runs/release.rst`): its whole sign-off and own checks, and the
hand-off views. Its final DEF is byte-identical to run rte6e's, so they
equal the figures of rte6e, s6e and own6e (`runs/turaco_rte6.rst`). The
specification states the host timing of the antenna tables and the
trajectory stepper as the RTL does it, and a case holds each at both sizes
(verification document, section Frame timing cases).

| Target (requirements, Targets) | Limit | `turaco_rte6` | Source |
|---|---|---|---|
| Setup, every clock, func and shift, SS | >= 0 | +30.4 ps (func), +725.5 ps (shift), TNS 0 | sign-off slack |
| Hold, every clock, both modes, SS and FF | >= 0 | +12.4 ps (FF), +27.6 ps (SS) | sign-off slack |
| core_clk skew, gated macro pins included | <= 80 ps | 76.0 ps SS, 45.4 ps FF | own clock check |
| core_clk insertion | <= 350 ps | 298.8 ps SS, 178.1 ps FF | own clock check |
| dac_fclk insertion | <= 420 ps | 378.4 ps SS, 221.2 ps FF worst | own clock check |
| Forwarded clocks within each other | <= 100 ps | 14.2 ps SS, 9.7 ps FF | own clock check |
| ADC lane, data minus clock delay per bit | within +-100 ps | -41.5 ps SS, -23.3 ps FF worst | own lane report |
| DAC lanes, switching window per bit | within +-150 ps | +74.8 ps SS, -39.8 ps FF worst of 60 bits | own lane report; sign-off port budgets pass |
| ADC pin to DAC pin at zero delay | <= 20 cycles (16.0 ns) | 15.602 ns (20 cycles) SS, 15.413 ns (20) FF, worst of 48 adc_fclk phases; RTL 19 cycles | own latency sweep; bench `workload` |
| Throughput | 100% | 100% | bench `workload` at six |
| SLVT share | <= 28% | 0% (0 of 76,656 cells) | own layout check |
| Static IR drop per rail | <= 3% (<= 2.5% by design, to leave the top 2.0's share) | VDD 1.77%, VSS 2.13% (SRAM power from the requirements' estimates) | sign-off ir |
| Outline aspect | <= 1.3 | 1.014 (die 184.0 x 186.5 um) | sign-off goals |
| Die area at 52% starting utilization | 33,700 to 35,000 um2 (locked goal, from the first synthesis) | 34,316 um2; the synthesis with shared reads fills 52.48% of the core | sign-off goals; own layout check |
| M7 tracks left to the top | >= 1/3 | 33.4%, no shape in the bands | own layout check |
| Scan flush | 0 wrong bits | 12,899 flops on 8 chains, 0 wrong | own scan flush |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (miss, pending), 19 of 20 | sign-off mutants |
| Power on the workload (a record) | none | 61.38 mW (macros 35.98 mW, logic 25.40 mW) | sign-off power |

Release 3.0 is commit 6195785. From a fresh clone of it with an empty
build folder and an empty home folder (run release30), `make signoff` gave
`SIGNOFF PASS turaco_rte: 30 passed` and `SIGNOFF OPEN turaco_rte6: 28
passed; open: mutants`, with every own check of both parts passing (52 min
on 8 threads); `make handoff` gave 55 of 55 for each part; `signoff run
signoff/turaco_rte.toml --release` gave `SIGNOFF PASS`, and `signoff run
signoff/turaco_rte6.toml --release` gave `SIGNOFF FAIL` on the mutants row
alone, since the release bars admit no open item. `turaco_rte6` is
therefore not signed off. Every check of its sign-off passes but `mutants`:
25 of 30 are caught at six against 26 (19 of 20 in control logic), and the
row `turaco_rte6:mutants` in `tb/pending` gives each survivor's cause and
the three attempts made (new slot-step cases, a larger proof budget, about
6,900 slot-pressure cases with shared reads). The core_clk skew of 76.0 ps at SS meets the 80 ps limit with
4 ps to spare: the gate of antenna table 2, hung one tree level up, is the
earliest sink on this layout.


## Release 2.0: turaco_rte

Release 2.0 saves power with clock gates on the memories. An `ICGx8DC`
gate in each RAM wrapper clocks the 8 trajectory macros, the 3 antenna
tables and the 2 capture files only in the cycles in which they are
accessed; the oscillator file, which reads and writes every cycle, stays
ungated. On the workload run the block draws 53.4 mW instead of 98.1 mW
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
gave `SIGNOFF PASS turaco_rte: 30 passed`, with nothing open. The commits
of release 3.0 leave `turaco_rte`'s netlist and final DEF byte-identical to
release 2.0's.

### Releases

| Release | Commit | Change | State |
|---|---|---|---|
| 3.0 | 6195785 | `turaco_rte6`, six scatterers on its own outline; `turaco_rte` unchanged | `turaco_rte` signed off; `turaco_rte6` not signed off: `SIGNOFF OPEN` on the mutants row, `--release` FAIL on it alone (run release30) |
| 2.0 | 2cd1176 | memory clock gates, a power respin of 1.2 | signed off (run release4) |
| 1.2 | cbe8af6 | marked lane test codes, metal-only ECO on 1.1 | not signed off: `SIGNOFF OPEN` on one tool row (run release3) |
| 1.1 | 2a9d8fe | lane test pattern, ECO on 1.0, spare cells | signed off (run release2) |
| 1.0 | c4e256f | the block | signed off (run release1) |

To rebuild one alone, check out its commit in a clone with history and run
`make signoff` and `make handoff` there (at 3.0 they build both parts); `make
start` here rebuilds the 1.2 layout, with 1.1 and 1.0 inside it
(`runs/release.rst`). Release 1.2 stays open on `frozen`
item `layer/M1`: sign-off counts each new or moved V1 via as a change of
M1, since a `VIA12` carries an M1 enclosure, and the outputs of the 1.1
spare cells carried no V1 via before that ECO, so no change built from them
could pass the item; a spare whose output already carries a V1 via could.
The own M1 mask check at that commit stands in (all 138 V1 vias new or gone
lie inside their cell pins, no M1 wire changed).

## Status

Figures in this README come from the runs it names. Release 3.0 is commit
6195785, and the release run release30 was made on it; later commits change
only records and documents.

`turaco_rte` is signed off. Run release4 gave `SIGNOFF PASS` from `make
signoff` and from `signoff run --release` at commit 2cd1176 (release 2.0).
In release 3.0 its final DEF is release 2.0's byte for byte (`make
release-check`, run release30), as its netlist is (run synth30b), and run
release30 gave `SIGNOFF PASS turaco_rte: 30
passed` from `make signoff` and from `--release`, with every own check and
55 of 55 hand-off view checks passing.

`turaco_rte6` is not signed off: its sign-off is `SIGNOFF OPEN` on the one
row in `tb/pending` (mutants 25 of 30 at six, against 26), and `--release`
fails on that row alone (run release30). Every other check passes, and so
does every own check. There is no `signoff/pending`. The table of runs is
`runs/runs.rst`, and the release runs are in `runs/release.rst`.

Open points of `turaco_rte6`:

- The mutants miss above. Three survivors change no output under any
  legal input (an extra host read acknowledged after the request falls, a
  gate enable held high, a reset lost that only a one-cycle reset shows),
  and no legal input was found that brings tap 2's or tap 3's reads within
  the other two mutants' margin once reads of one row are shared.
- The core_clk skew is 76.0 ps at SS against 80 ps. Each memory clock gate
  hangs one tree level above its nearest leaf buffer, chosen for all 13
  gates alike; on this layout antenna table 2's pin is the earliest sink
  (222.8 ps) and a phasor register the latest (298.8 ps).
- The capture files' clock duty at six (about 47%) is inferred from their
  Liberty power; no duty run was made at six.

Open points of both parts, none of them a failing check:

- The SRAM timing and power views are typical only, so every path and power
  figure that touches a macro is an estimate (10% derate on the macros). The
  views charge each clock edge whatever the enables, so they show more gain
  from the gates than a memory that gates its own clock would give.
- At four, four mutants of 30 survive (26 are caught, 26 needed), and one of
  20 in control logic, the same as in releases 1.0 to 2.0. A gate enable
  held high changes no output, so the bench cannot see it; the own gate test
  (`make gate-test`) checks every gated pin's pulses and fails on a gate
  enabled one cycle late. The verification document argues each survivor.
- The pin-to-pin latency is 20 cycles at the worst adc_fclk phase in both
  parts (15.615 ns and 15.602 ns at SS), at the limit in cycles. The RTL
  takes 19.
- In `turaco_rte` the antenna combiners lie beside the rotators that feed
  them, not over their DAC lanes; in `turaco_rte6` they stand over their
  lanes.
- The timing views' clock-to-output arcs carry no OCV derate; the top must
  derate each instance by 5% (integration notes, section Views).
- The hand-off has one SPEF for every corner.
- `ID` does not tell release 2.0 from 1.2.
- The host timing cases hold the antenna tables at the pins and the
  stepper's cycles at the motion engine's ports. No case aims an oscillator
  access at cycle 63, which the specification gives the sweep of frame
  f + 2, and none checks the frame in which a trajectory write lands or
  sweeps refused writes cycle by cycle. A host cannot aim an access at a
  given arrival cycle from the interface alone; the bench measures the
  offset (5 cycles).
- The capture-buffer slot count at the bound gives the odd macro one slot
  too many (42 of 45, where 41 are taken, on the safe side) and leaves out
  the rule that a tap is not granted on one macro twice running
  (verification document, section Open items).

## Targets and results of turaco_rte

Figures from the whole sign-off runs resp1 and resp2 (the release 2.0
layout, the same as commit 2cd1176 builds) and from the own checks on that
layout; the release runs release4 and release30 rebuilt the same final DEF
byte for byte and gave the same figures.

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

Verification of release 2.0: the then locked bench's 12 runs passed
unchanged (12.6 s of simulation in resp2), each failing on any tap miss; the
bench of release 3.0, which runs at both sizes and adds the release 3.0
cases, passes at four too (runs signoff30 and release30). Coverage 100% of lines
(1,293) and 670 of 671 branches (two read-data guard arms that no address
reaches are excluded with their reason); mutants 26 of 30 and 19 of 20 in
control logic; gate-level simulation passes on the synthesised and the
final netlist; equivalence of the final netlist with the 2.0 synthesis
passes, and the RTL check finds no difference. The own gate test (run
gates1) sees each gated macro clock pulse in exactly the cycles whose
enable is high, none in shift, and the old word on a read and a write of
one capture row at one edge. The hand-off views pass their check, 55
items (runs views4, release4 and release30), with the timing views' arcs held to the
layout's own port timing at SS, TT and FF. The gates are ringed in the
layout picture; the 1.2 ECO's spare cells and changed nets are drawn in
`runs/eco_spares.png`, the 1.1 ECO's new cells in `runs/eco_cells.png`, and
the placement by unit of release 1.0 is `runs/placement_units.png`.

## Build and test

The landing's checks, as CI runs them (both parts' lock, design, bench,
coverage and mutants, and each part's flow through global placement with the
layout check, `--early` and equivalence; on a clean clone of the release
commit 6195785 with an empty home, 15 passed, 0 failed, in 14 min 50 s
alone, run ci31):

    bash .ci/run

Everything from a clone with history to GDS, the whole sign-off and the own
checks of both parts (for `turaco_rte`: release 1.2 from its snapshot with
1.1 and 1.0 inside it, the start check, the layout by the shared scripts and
the release check against release 2.0; for `turaco_rte6`: its layout, ECO
stage and the release check against release 3.0), then the hand-off views of
both:

    make signoff
    make handoff

`LEVEL=turaco_rte6` selects the derivative for any single step (its build
folder is `build/turaco_rte6`); `LEVEL=turaco_rte` is the default. Single
steps: `make model-test`, `make vectors-check`, `make unit`, `make
gate-test`, `make duty`, `make bench`, `make synth`, `make floorplan`, `make
place`, `make cts`, `make grt`, `make route`, `make final`, `make eco`,
`make start`, `make start-check`, `make release-check`, `make own-checks`,
`make macro-paths`, `make latency`, `make units-placed`, `make
layout-picture`, `make signoff-level`, `make handoff-level`. The settings
of each part are in `flow/turaco_rte.mk` and `flow/turaco_rte6.mk`, the
shared ones in `flow/common.mk`. The project needs the `signoff` command for
sign-off. The tools that run each step, and their versions, are listed in
`tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking, and
  section Turaco-RTE6 for the derivative.
- `doc/interface.rst`: ports, registers per part and the outcome where
  requests meet.
- `doc/integration.rst`: integration notes and hand-off views of both parts.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`, `doc/checks.rst`: the bench at both sizes, the
  model and the own checks.
- `runs/runs.rst`: the table of runs; `runs/turaco_rte6.rst`: the
  derivative's runs; `runs/power.rst`: the power of release 2.0 against 1.2,
  the gates and the macro paths; `runs/eco.rst`: the release 1.2 and 1.1
  ECOs; `runs/release.rst`: the release runs.
