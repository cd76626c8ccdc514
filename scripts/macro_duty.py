# Macro clock-pin duty of the workload run
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

MONITOR_FILES = ["tests/gates/macro_duty_state.sv", "tests/gates/macro_duty_window.sv",
                 "tests/gates/macro_duty_monitor.sv"]
CELL_MODEL = "tests/models/ICGx8DC_ASAP7_75t_R.v"
RELEASE_12_COMMIT = "cbe8af6"

# wrappers gated in release 2.0; the oscillator file stays on the core clock
GATED_WRAPPERS = {"ram_1rw_256x64", "ram_1rw_256x32", "ram_1r1w_128x64"}

# monitor instance paths and their pins
PLACES = [
    (re.compile(r"\.u_stepper\.g_macro\[(\d+)\]\.u_ram\.u_duty$"), "ram_1rw_256x64", "trajectory {}", ["clk"]),
    (re.compile(r"\.u_phasor\.g_table\[(\d+)\]\.u_ram\.u_duty$"), "ram_1rw_256x32", "antenna table {}", ["clk"]),
    (re.compile(r"\.u_capture_buffer\.g_macro\[(\d+)\]\.u_ram\.u_duty$"), "ram_1r1w_128x64", "capture file {}",
     ["rclk", "wclk"]),
    (re.compile(r"\.u_sweep\.u_ram\.u_duty$"), "ram_1r1w_64x64", "oscillator file", ["rclk", "wclk"]),
]

# the 17 clock pins and 2 capture gates, in table order
EXPECTED_PINS = ([(f"trajectory {m}", "clk") for m in range(8)] + [(f"antenna table {a}", "clk") for a in range(3)]
                 + [(f"capture file {p}", pin) for p in range(2) for pin in ("rclk", "wclk")]
                 + [("oscillator file", "rclk"), ("oscillator file", "wclk")])
EXPECTED_GATES = [f"capture file {p}" for p in range(2)]
ENABLE_NAMES = {"clk": "ce", "rclk": "ren", "wclk": "wen"}

PIN_LINE = re.compile(r"^DUTY-PIN (\S+) wrapper=(\w+) pin=(\d+) of=(\d+) cycles=(\d+) enable=(\d+) pulses=(\d+)$")
GATE_LINE = re.compile(r"^DUTY-GATE (\S+) wrapper=(\w+) cycles=(\d+) enable=(\d+)$")
WINDOW_LINE = re.compile(r"^DUTY-WINDOW (\S+) first_edge_ns=([\d.]+) last_edge_ns=([\d.]+) cycles=(\d+) "
                         r"reset_cycles=(\d+) resets=(\d+)$")


class Miss(Exception):
    pass


def say(message):
    print(f"duty: {message}", flush=True)


def place_of(path, wrapper):
    for pattern, kind, name, pins in PLACES:
        match = pattern.search(path)
        if match:
            if kind != wrapper:
                raise Miss(f"monitor at {path} reports wrapper {wrapper}, expected {kind}")
            return (name.format(match.group(1)) if match.groups() else name), pins
    raise Miss(f"monitor at an unknown place: {path}")


# extract a release's RTL by its own design.json
def release_files(commit, folder):
    os.makedirs(folder, exist_ok=True)
    listing = subprocess.run(["git", "show", f"{commit}:design.json"], capture_output=True, text=True)
    if listing.returncode != 0:
        raise Miss(f"git show {commit}:design.json failed: {listing.stderr.strip()}")
    files = []
    for path in json.loads(listing.stdout)["files"]:
        text = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
        if text.returncode != 0:
            raise Miss(f"git show {commit}:{path} failed: {text.stderr.strip()}")
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text.stdout)
        files.append(target)
    return files


def build_and_run(label, design_files, design, binds, work, threads, timeout):
    bench = design["bench"]
    macros = [f"tb/macros/{name}.v" for name in design["macros"]]
    sources = design_files + macros + bench["files"] + MONITOR_FILES + [binds]
    for path in sources:
        if not os.path.isfile(path):
            raise Miss(f"{label}: missing input {path}")
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    build_log = os.path.join(folder, "build.log")
    run_log = os.path.join(folder, "run.log")
    for path in (build_log, run_log):
        if os.path.exists(path):
            os.remove(path)
    # build afresh: an up-to-date build would skip the warnings checked below
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)

    # build
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-ZERODLY",
               "--timescale", bench["timescale"], "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"),
               "-o", "bench"] + sources
    say(f"{label}: building {bench['top']} from {len(design_files)} RTL files, log in {build_log}")
    started = time.time()
    with open(build_log, "w") as handle:
        handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        tail = open(build_log).read().splitlines()[-8:]
        raise Miss(f"{label}: build failed (exit {status}):\n  " + "\n  ".join(tail))
    # An unknown name in a bind becomes an implicit net that reads 0, so any warning there fails.
    own = [line for line in open(build_log).read().splitlines()
           if line.startswith("%Warning") and any(path in line for path in MONITOR_FILES + [binds])]
    if own:
        raise Miss(f"{label}: {len(own)} warnings in the monitor files, first: {own[0]}")
    say(f"{label}: built in {time.time() - started:.0f} s")

    # workload run
    plusargs = shlex.split(bench["plusargs"][0])
    if "+test=workload" not in plusargs:
        raise Miss(f"design.json's first bench run is not the workload run: {bench['plusargs'][0]}")
    plusargs.append(f"+period_ns={design['clocks'][0]['period_ns']}")
    say(f"{label}: running {' '.join(plusargs)}, log in {run_log}")
    started = time.time()
    try:
        with open(run_log, "w") as handle:
            status = subprocess.run([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Miss(f"{label}: run still going after {timeout} s")
    lines = open(run_log).read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        verdict = verdicts[-1] if verdicts else "no BENCH line"
        raise Miss(f"{label}: the run did not end in BENCH PASS ({verdict}, exit {status})")
    say(f"{label}: BENCH PASS in {time.time() - started:.1f} s")
    return parse(label, lines, design["top"])


def parse(label, lines, top):
    window = None
    pins = {}
    gates = {}
    for line in lines:
        if not line.startswith("DUTY"):
            continue
        match = WINDOW_LINE.match(line)
        if match:
            if window is not None:
                raise Miss(f"{label}: two window lines")
            window = {"first_ns": float(match.group(2)), "last_ns": float(match.group(3)),
                      "cycles": int(match.group(4)), "reset_cycles": int(match.group(5)),
                      "resets": int(match.group(6))}
            continue
        match = PIN_LINE.match(line)
        if match:
            path, wrapper, index, count, cycles, enable, pulses = match.groups()
            name, pin_names = place_of(path, wrapper)
            if int(count) != len(pin_names) or int(index) >= len(pin_names):
                raise Miss(f"{label}: {path} reports pin {index} of {count}")
            key = (name, pin_names[int(index)])
            if key in pins:
                raise Miss(f"{label}: two counts for {key[0]} {key[1]}")
            pins[key] = {"wrapper": wrapper, "cycles": int(cycles), "enable": int(enable), "pulses": int(pulses)}
            continue
        match = GATE_LINE.match(line)
        if match:
            path, wrapper, cycles, enable = match.groups()
            name, _ = place_of(path, wrapper)
            if name in gates:
                raise Miss(f"{label}: two gate counts for {name}")
            gates[name] = {"wrapper": wrapper, "cycles": int(cycles), "enable": int(enable)}
            continue
        raise Miss(f"{label}: unparsed line: {line}")

    # every count present, one window for all
    if window is None:
        raise Miss(f"{label}: no window line (no monitor bound into {top})")
    if window["cycles"] <= 0:
        raise Miss(f"{label}: the window holds no cycle")
    missing = [f"{name} {pin}" for name, pin in EXPECTED_PINS if (name, pin) not in pins]
    missing += [f"{name} gate" for name in EXPECTED_GATES if name not in gates]
    if missing:
        raise Miss(f"{label}: {len(missing)} missing counts: {', '.join(missing)}")
    extra = [f"{name} {pin}" for name, pin in pins if (name, pin) not in EXPECTED_PINS]
    extra += [name for name in gates if name not in EXPECTED_GATES and name != "oscillator file"]
    if extra:
        raise Miss(f"{label}: counts for unknown pins: {', '.join(extra)}")
    for (name, pin), count in pins.items():
        if count["cycles"] != window["cycles"]:
            raise Miss(f"{label}: {name} {pin} counted {count['cycles']} cycles, the window {window['cycles']}")
    say(f"{label}: {len(pins)} clock pins and {len(EXPECTED_GATES)} capture gate enables counted, "
        f"window of {window['cycles']} cycles")
    return {"window": window, "pins": pins, "gates": gates}


# pulses at each pin: the gate's enable count when gated, every cycle when not
def check_pulses(label, result, gated):
    for (name, pin), count in result["pins"].items():
        if gated and count["wrapper"] in GATED_WRAPPERS:
            want = result["gates"][name]["enable"] if name in result["gates"] else count["enable"]
            rule = "gate enable"
        else:
            want = result["window"]["cycles"]
            rule = "window cycles"
        if count["pulses"] != want:
            raise Miss(f"{label}: {name} {pin} got {count['pulses']} clock pulses, expected {want} ({rule})")
    say(f"{label}: clock pulses at every pin as {'gated' if gated else 'ungated'} RTL expects")


def table(current, release, current_label, release_label):
    window = current["window"]
    cycles = window["cycles"]
    rows = [("Macro", "Pin", "Enable", "Gated in 2.0", "Cycles high", "Duty", f"Pulses {current_label}",
             f"Pulses {release_label}", "Note")]
    for name, pin in EXPECTED_PINS:
        count = current["pins"][(name, pin)]
        gated = count["wrapper"] in GATED_WRAPPERS
        duty = 100.0 * count["enable"] / cycles
        note = ""
        if gated and duty >= 90.0:
            note = "enable high nearly every cycle: gate saves little"
        if not gated and duty < 50.0:
            note = "enable low most cycles: a gate would save"
        rows.append((name, pin, ENABLE_NAMES[pin], "yes" if gated else "no", str(count["enable"]), f"{duty:.2f}%",
                     str(count["pulses"]), str(release["pins"][(name, pin)]["pulses"]), note))
    for name in EXPECTED_GATES:
        count = current["gates"][name]
        duty = 100.0 * count["enable"] / cycles
        note = "enable high nearly every cycle: gate saves little" if duty >= 90.0 else ""
        rows.append((name, "gate", "ren | wen", "yes", str(count["enable"]), f"{duty:.2f}%", "", "", note))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="/var/cache/turaco_gates/duty", help="folder for the builds and runs")
    parser.add_argument("--report", help="text file for the table")
    parser.add_argument("--binds", default="tests/gates/macro_duty_binds.sv", help="bind file of the monitors")
    parser.add_argument("--release-commit", default=RELEASE_12_COMMIT, help="commit of the release 1.2 RTL")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one workload run")
    arguments = parser.parse_args()

    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)
    output = []
    try:
        design = json.load(open("design.json"))
        current_files = list(design["files"])
        if "rtl/clock_gate.sv" not in current_files:
            raise Miss("design.json names no rtl/clock_gate.sv: the current RTL is not the gated one")
        current_files = [CELL_MODEL] + current_files
        say(f"release 1.2 RTL from {arguments.release_commit} into {arguments.work}/rtl_1_2")
        release_rtl = release_files(arguments.release_commit, os.path.join(arguments.work, "rtl_1_2"))
        if any(os.path.basename(path) == "clock_gate.sv" for path in release_rtl):
            raise Miss(f"{arguments.release_commit} already holds clock_gate.sv")

        current = build_and_run("rtl_2_0", current_files, design, arguments.binds, arguments.work,
                                arguments.threads, arguments.timeout)
        release = build_and_run("rtl_1_2", release_rtl, design, arguments.binds, arguments.work,
                                arguments.threads, arguments.timeout)
        check_pulses("rtl_2_0", current, gated=True)
        check_pulses("rtl_1_2", release, gated=False)

        # the gates must not change a single enable
        if current["window"]["cycles"] != release["window"]["cycles"]:
            raise Miss(f"window of {current['window']['cycles']} cycles in 2.0, {release['window']['cycles']} in 1.2")
        differ = [f"{name} {pin} ({current['pins'][(name, pin)]['enable']} against "
                  f"{release['pins'][(name, pin)]['enable']})"
                  for name, pin in EXPECTED_PINS
                  if current["pins"][(name, pin)]["enable"] != release["pins"][(name, pin)]["enable"]]
        differ += [f"{name} gate" for name in EXPECTED_GATES
                   if current["gates"][name]["enable"] != release["gates"][name]["enable"]]
        if differ:
            raise Miss(f"enables differ between 2.0 and 1.2: {', '.join(differ)}")
        say("enables identical in 2.0 and 1.2 at all 17 pins and both capture gates")

        window = current["window"]
        bench = design["bench"]
        output.append(f"Workload run: {bench['top']} {bench['plusargs'][0]} "
                      f"+period_ns={design['clocks'][0]['period_ns']}, timescale {bench['timescale']}")
        output.append(f"Window: core_clk rising edges from {window['first_ns']:.3f} ns (the edge that ends cycle 0 "
                      f"after the first core reset) to {window['last_ns']:.3f} ns (last edge before the end of the "
                      f"run), {window['cycles']} cycles, {window['reset_cycles']} of them in {window['resets']} later "
                      f"core resets")
        output.append(f"RTL: rtl_2_0 (working tree, {len(current_files) - 1} files and the cell model), "
                      f"rtl_1_2 ({arguments.release_commit}, {len(release_rtl)} files)")
        output.append("")
        output.extend(table(current, release, "2.0", "1.2"))
        output.append("")
        output.append("duty: PASS (17 pins and 2 gate enables counted in both RTLs, enables identical, "
                      "pulses as gated and ungated)")
        status = 0
    except Miss as miss:
        output.append(f"duty: FAIL: {miss}")
        status = 1
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        output.append(f"duty: FAIL: cannot run: {type(error).__name__}: {error}")
        status = 1
    print("\n".join(output), flush=True)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(output) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
