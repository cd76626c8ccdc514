"""Pin-to-pin latency report from the phase sweep's simulation logs."""

import argparse
import datetime
import hashlib
import math
import pathlib
import re
import sys

CORE_PERIOD_PS = 801.282
ADC_PERIOD_PS = 2.0 * CORE_PERIOD_PS
LIMIT_NS = 16.0
MARKERS = 4
LANES = 3

# bench lines
PHASE_LINE = re.compile(r"latency-tb: adc_fclk rising edges (\d+\.\d+) ps after core_clk rising edges, modulo 1602\.564 ps$")
LATENCY_LINE = re.compile(
    r"latency-tb: latency phase (\d+\.\d+) ps marker (\d+) edge (rising|falling) adc (\d+\.\d+) ns lane (\d) "
    r"first (\d+\.\d+) ns settled (\d+\.\d+) ns latency (-?\d+\.\d+) ns cycles (-?\d+)$")
STATUS_LINE = re.compile(r"latency-tb: STATUS 0x([0-9a-f]{8})$")
PART_LINE = re.compile(r"latency-tb: part (\w+), (\d+) scatterers, ID 0x([0-9a-f]{8})$")
INFO_LINES = (
    re.compile(r"latency-tb: reset released at \d+\.\d+ ns$"),
    re.compile(r"latency-tb: 64 oscillator entries cleared$"),
    re.compile(r"latency-tb: segment 7 in bank B, delay 0, phasor \(1, 0\), shift 0, at \d+\.\d+ ns$"),
    re.compile(r"latency-tb: background echo steady on all lanes after \d+ cycles$"),
)
PASS_LINE = "latency-tb: PASS"
EXIT_LINE = re.compile(r"latency-run: exit (\d+)$")
# simulator lines
SDF_LINE = re.compile(
    r"\[sdf\] (\S+) \(Max, scope latency_tb\.dut\): cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\);.*"
    r"parse errors (\d+);.*macro shells: (\d+)/(\d+) matched")
CHECKS_LINE = re.compile(r"\[tchk\] timing checks \(report-only, unit 1fs\): (\d+) violation\(s\) on (\d+) instance\(s\)$")
TIME_UNIT_WARNING = re.compile(r"^\S+\.sv:\d+: warning: \w+ has no time unit, while other elements have one \[row \d+\]$")


def phases(count):
    """Centre each phase in its step, so that no RTL edge meets a core_clk edge."""
    return [f"{(k + 0.5) * ADC_PERIOD_PS / count:.3f}" for k in range(count)]


def cycles_of(latency_ns):
    return math.ceil(latency_ns * 1000.0 / CORE_PERIOD_PS - 1.0e-6)


class Failures:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)
        print(f"latency-report: FAIL {message}")


def read_log(path, corner, phase, level, failures):
    """Return the run's latency rows, or None; every miss goes to failures."""
    name = f"{corner} phase {phase} ps ({path.name})"
    if not path.exists():
        failures.add(f"{name}: missing log")
        return None
    rows = []
    seen_phase = seen_status = seen_pass = seen_sdf = seen_checks = seen_part = False
    exit_status = None
    for number, raw in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        where = f"{name} line {number}"
        if line.startswith("latency-tb:"):
            if m := PHASE_LINE.match(line):
                seen_phase = True
                if m.group(1) != phase:
                    failures.add(f"{where}: phase {m.group(1)} ps, expected {phase} ps")
            elif m := LATENCY_LINE.match(line):
                if m.group(1) != phase:
                    failures.add(f"{where}: latency line of phase {m.group(1)} ps")
                latency_ns = float(m.group(8))
                cycles = int(m.group(9))
                check_ns = float(m.group(7)) - float(m.group(4))
                if abs(check_ns - latency_ns) > 0.0015:
                    failures.add(f"{where}: latency {latency_ns:.3f} ns, settled minus ADC edge {check_ns:.3f} ns")
                if cycles != cycles_of(latency_ns):
                    failures.add(f"{where}: {cycles} cycles, {latency_ns:.3f} ns gives {cycles_of(latency_ns)}")
                rows.append({"marker": int(m.group(2)), "edge": m.group(3), "lane": int(m.group(5)),
                             "latency": latency_ns, "cycles": cycles_of(latency_ns),
                             "skew": float(m.group(7)) - float(m.group(6))})
            elif m := STATUS_LINE.match(line):
                seen_status = True
            elif m := PART_LINE.match(line):
                seen_part = True
                if m.group(1) != level:
                    failures.add(f"{where}: the bench ran part {m.group(1)}, not the level {level}")
            elif line == PASS_LINE:
                seen_pass = True
            elif any(pattern.match(line) for pattern in INFO_LINES):
                pass
            else:
                failures.add(f"{where}: {line}")
        elif m := EXIT_LINE.match(line):
            exit_status = int(m.group(1))
        elif m := SDF_LINE.match(line):
            seen_sdf = True
            (_, matched, cells, not_found, mismatch, iopath, iopath_applied, wires, wires_applied, unresolved, errors,
             shells, shell_count) = m.groups()
            if matched != cells or int(not_found) or int(mismatch) or int(unresolved) or int(errors) \
                    or shells != shell_count or iopath != iopath_applied:
                failures.add(f"{where}: SDF not fully annotated: {line[:300]}")
            if corner not in m.group(1):
                failures.add(f"{where}: SDF {m.group(1)} is not of corner {corner}")
            if pathlib.Path(m.group(1)).name != f"{level}_{corner}.sdf":
                failures.add(f"{where}: SDF {m.group(1)} is not the level's {level}_{corner}.sdf")
        elif m := CHECKS_LINE.match(line):
            seen_checks = True
        elif corner == "RTL" and TIME_UNIT_WARNING.match(line):
            pass
        else:
            failures.add(f"{where}: unparsed line: {line[:200]}")
    if exit_status is None:
        failures.add(f"{name}: no exit line")
    elif exit_status != 0:
        failures.add(f"{name}: simulator exit {exit_status}")
    if not seen_phase:
        failures.add(f"{name}: no phase line")
    if not seen_status:
        failures.add(f"{name}: no STATUS line")
    if not seen_part:
        failures.add(f"{name}: no part line")
    if not seen_pass:
        failures.add(f"{name}: no PASS line")
    if corner != "RTL" and not seen_sdf:
        failures.add(f"{name}: no SDF annotation line")
    if corner != "RTL" and not seen_checks:
        failures.add(f"{name}: no timing check line")
    found = {(row["marker"], row["lane"]) for row in rows}
    wanted = {(marker, lane) for marker in range(MARKERS) for lane in range(LANES)}
    if found != wanted or len(rows) != len(wanted):
        failures.add(f"{name}: {len(rows)} latency lines, expected {len(wanted)} (one per marker and lane)")
        return None
    return rows


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phases", type=int, required=True, help="phases over one adc_fclk period")
    parser.add_argument("--level", help="the part that every run must have simulated")
    parser.add_argument("--jobs", nargs="+", metavar="CORNER", help="print the job list for these corners and stop")
    parser.add_argument("--runs", type=pathlib.Path, help="folder of the simulation logs")
    parser.add_argument("--corners", nargs="*", default=["SS", "FF"],
                        help="corners judged against the limit; none for the RTL phase alone")
    parser.add_argument("--out", type=pathlib.Path, help="report to write")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose digest the report names")
    args = parser.parse_args()
    if args.phases < 1:
        sys.exit("latency-report: --phases must be 1 or more")
    phase_list = phases(args.phases)

    if args.jobs:
        for corner in args.jobs:
            for index, phase in enumerate(phase_list):
                print(corner, index, phase)
        return
    if not args.runs or not args.out or not args.level:
        sys.exit("latency-report: --level, --runs and --out are needed")

    failures = Failures()
    results = {}
    for corner in ["RTL"] + args.corners:
        print(f"latency-report: reading {args.level} {corner}, {len(phase_list)} phases")
        results[corner] = {}
        for index, phase in enumerate(phase_list):
            rows = read_log(args.runs / f"{corner}_phase_{index}.log", corner, phase, args.level, failures)
            if rows is not None:
                results[corner][phase] = rows

    # worst per corner
    step_ps = ADC_PERIOD_PS / args.phases
    summary = {}
    for corner, by_phase in results.items():
        if len(by_phase) != len(phase_list):
            failures.add(f"{corner}: {len(by_phase)} of {len(phase_list)} phases read")
        if not by_phase:
            continue
        worst = max(((row["latency"], phase, row) for phase, rows in by_phase.items() for row in rows),
                    key=lambda item: item[0])
        best = min(row["latency"] for rows in by_phase.values() for row in rows)
        skew = max(row["skew"] for rows in by_phase.values() for row in rows)
        summary[corner] = {"worst": worst[0], "phase": worst[1], "edge": worst[2]["edge"], "lane": worst[2]["lane"],
                           "cycles": cycles_of(worst[0]), "best": best, "best_cycles": cycles_of(best),
                           "skew": skew, "bound": worst[0] + step_ps / 1000.0}
        s = summary[corner]
        print(f"latency-report: {corner} worst {s['worst']:.3f} ns, {s['cycles']} cycles, at phase {s['phase']} ps, "
              f"{s['edge']} edge, lane {s['lane']}; best {s['best']:.3f} ns, {s['best_cycles']} cycles")
        if corner in args.corners and s["worst"] > LIMIT_NS:
            failures.add(f"{corner}: worst latency {s['worst']:.3f} ns exceeds {LIMIT_NS:.1f} ns")

    write_report(args, phase_list, step_ps, results, summary, failures)
    if failures.items:
        print(f"latency-report: FAIL, {len(failures.items)} findings, report in {args.out}")
        sys.exit(1)
    print(f"latency-report: PASS, report in {args.out}")


def cell(rows, edge):
    picked = [row["latency"] for row in rows if row["edge"] == edge]
    worst = max(picked)
    return f"{worst:.3f} ({cycles_of(worst)})"


def write_report(args, phase_list, step_ps, results, summary, failures):
    corners = [corner for corner in ["RTL"] + args.corners if corner in summary]
    # the run's time is that of its last log
    logs = list(args.runs.glob("*_phase_*.log"))
    stamp = datetime.datetime.fromtimestamp(max(log.stat().st_mtime for log in logs)).strftime("%Y-%m-%d %H:%M") \
        if logs else "unknown"
    if args.corners:
        title = "Pin-to-pin latency on the final layout"
        source = (f"These figures come from the run of ``make latency LEVEL={args.level}`` that ended at {stamp}, "
                  f"with ``LATENCY_PHASES`` = {len(phase_list)}. It simulates the final netlist of {args.level} with "
                  "the SDF of each corner (late values)")
    else:
        title = "Pin-to-pin latency of the RTL"
        source = (f"These figures come from the run of ``make latency-rtl LEVEL={args.level}`` that ended at "
                  f"{stamp}, with ``LATENCY_PHASES`` = {len(phase_list)}, before any layout. It simulates the RTL "
                  f"of {args.level} without delays")
    lines = [title, "=" * len(title), "",
             f"{source} at {len(phase_list)} adc_fclk phases {step_ps:.3f} ps apart, the first "
             f"{step_ps / 2:.3f} ps after a core_clk rising edge. Each run sends four markers, two on rising and "
             "two on falling adc_fclk edges, and times them at the three DAC lanes. Latency runs from the "
             "adc_fclk edge at the pin that captures the marker to the DAC lane's last data bit settling to the "
             "marker's echo. RTL is the same bench on the RTL without delays. The limit is 16.0 ns (20 core_clk "
             "cycles).", ""]
    if args.inputs:
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - Input", "     - SHA-256 (first 16)"]
        for path in args.inputs:
            text = digest(path) if pathlib.Path(path).exists() else "missing"
            lines += [f"   * - ``{path}``", f"     - {text}"]
        lines.append("")
    lines += ["Worst case", "-" * 10, "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Run", "     - Worst (ns)", "     - Cycles", "     - Phase (ps)", "     - Edge", "     - Lane",
              "     - Best (ns)", "     - Bit skew (ps)", "     - Worst plus one step (ns)"]
    for corner in corners:
        s = summary[corner]
        lines += [f"   * - {corner}", f"     - {s['worst']:.3f}", f"     - {s['cycles']}", f"     - {s['phase']}",
                  f"     - {s['edge']}", f"     - {s['lane']}", f"     - {s['best']:.3f} ({s['best_cycles']})",
                  f"     - {s['skew'] * 1000.0:.0f}", f"     - {s['bound']:.3f}"]
    lines += ["", "The worst latency between two sampled phases can exceed the worst sampled one by up to one "
              "phase step, as the last column shows.", "",
              "Over phase", "-" * 10, "",
              "Worst latency in ns of each run and edge, with core_clk cycles in brackets.", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Phase (ps)"]
    for corner in corners:
        lines += [f"     - {corner} rising", f"     - {corner} falling"]
    for phase in phase_list:
        lines.append(f"   * - {phase}")
        for corner in corners:
            rows = results[corner].get(phase)
            for edge in ("rising", "falling"):
                lines.append(f"     - {cell(rows, edge) if rows else 'missing'}")
    lines += ["", "Verdict", "-" * 7, ""]
    if failures.items:
        lines.append(f"FAIL, with {len(failures.items)} findings.")
        lines.append("")
        lines += [f"* {item}" for item in failures.items[:50]]
    else:
        lines.append("PASS. The worst latency at each corner is at most 16.0 ns.")
    lines.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
