# Hand-off view check
import argparse
import filecmp
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
CLOCKS = ("core_clk", "adc_fclk", "reg_clk")
MODE_CLOCKS = {"func": CLOCKS + ("dac_fclk0", "dac_fclk1", "dac_fclk2"), "shift": CLOCKS}
FORWARDED = ("dac_fclk[0]", "dac_fclk[1]", "dac_fclk[2]")
# The clock check's insertion holds the SDC's driver on core_clk and its
# slew, which the view leaves out: 15 ps (FF) to 30 ps (SS) more on route4.
MATCH_SHARE = 0.10
failures = 0
checks = 0


def stop(message):
    print(f"views: cannot run: {message}")
    sys.exit(1)


def judge(name, figure, limit, passed):
    global failures, checks
    checks += 1
    if not passed:
        failures += 1
    print(f"views: {name:<34} {figure:<40} limit {limit:<28} {'pass' if passed else 'FAIL'}")


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"missing or empty input {path}")
    return open(path).read()


def side_of(port):
    if port.startswith(("adc_", "dac")):
        return "south"
    if port.startswith("reg_"):
        return "north"
    return "west"


def netlist_ports(path):
    text = read(path)
    header = re.search(r"^module\s+turaco_rte\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z_]\w*\s+\w+\s*\()", text, re.S | re.M)
    if not header:
        stop(f"no module turaco_rte in {path}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                header.group(2), re.M):
        if msb:
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(lsb), int(msb) + 1)]
        else:
            ports.append((name, direction))
    if not ports:
        stop(f"no port declarations in {path}")
    return dict(ports)


def def_layout(path):
    die = None
    pins = {}
    in_pins = False
    name = None
    units = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[2] / units, numbers[3] / units
        elif words[0] == "PINS":
            in_pins = True
        elif words[0] == "END" and words[1:2] == ["PINS"]:
            break
        elif in_pins and words[0] == "-":
            name = words[1]
        elif in_pins and name and ("FIXED" in words or "PLACED" in words):
            at = words.index("FIXED" if "FIXED" in words else "PLACED")
            pins[name] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
    if die is None or not pins:
        stop(f"no die area or pins in {path}")
    return die, pins


def lef_abstract(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin:
                pins[pin].append((layer, box))
            elif in_obs:
                obstructions.setdefault(layer, []).append(box)
    if size is None:
        stop(f"no SIZE in {path}")
    return size, pins, obstructions


def config_value(path, name):
    match = re.search(rf"^export\s+{name}\s*=\s*([\d.]+)", read(path), re.M)
    if not match:
        stop(f"no {name} in {path}")
    return float(match.group(1))


def groups(text, kind):
    """Yield (name, body) of each group 'kind("name") { ... }' at any depth."""
    for match in re.finditer(rf'\b{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        yield match.group(1), text[match.end():at - 1]


def table(body, kind):
    match = re.search(rf"\b{kind}\s*\(\s*(\w+)\s*\)\s*\{{(.*?)\}}", body, re.S)
    if not match:
        return None
    return match.group(1), [[float(value) for value in row.split(",")]
                            for row in re.findall(r'"([^"]*)"', match.group(2).split("values")[1])]


def liberty(path):
    text = read(path)
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        templates[name] = (variables, indices)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    pins = {}
    for name, body in groups(text, "pin"):
        pins[name] = body
    pg_pins = [name for name, _ in groups(text, "pg_pin")]
    return {"text": text, "templates": templates, "pins": pins, "pg_pins": pg_pins,
            "voltage": float(voltage.group(1)) if voltage else None, "unit": unit.group(1) if unit else None}


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for low, high, value_low, value_high in zip(points, points[1:], values, values[1:]):
        if x <= high:
            return value_low + (value_high - value_low) * (x - low) / (high - low)
    return values[-1]


def clock_to_output(view, port, load):
    """Late delay from core_clk to an output at the ideal input slew and the given load, in ps."""
    body = view["pins"].get(port)
    if body is None:
        return None
    worst = None
    for _, arc in groups(body, "timing"):
        if 'related_pin : "core_clk"' not in arc or "sdf_cond" in arc:
            continue
        if not re.search(r"timing_type\s*:\s*(rising|falling)_edge", arc):
            continue
        for kind in ("cell_rise", "cell_fall"):
            found = table(arc, kind)
            if not found:
                continue
            template, rows = found
            variables, indices = view["templates"][template]
            slew_first = variables.get("variable_1") == "input_net_transition"
            loads = indices["index_2"] if slew_first else indices["index_1"]
            row = rows[0] if slew_first else [row[0] for row in rows]
            value = interpolate(loads, row, load)
            worst = value if worst is None else max(worst, value)
    return worst


def minimum_period(view, clock):
    body = view["pins"].get(clock, "")
    for _, arc in groups(body, "timing"):
        if "minimum_period" in arc:
            return max(float(value) for value in re.findall(r'values\s*\(\s*"([\d.]+)"', arc))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model-sdc", required=True)
    parser.add_argument("--functional-sdc", required=True)
    parser.add_argument("--lane-figures", nargs=2, required=True, help="clock check figures at SS and FF")
    parser.add_argument("--libs", nargs=3, help="SS, TT and FF views, if not those in --dir")
    arguments = parser.parse_args()
    view = lambda name: os.path.join(arguments.dir, name)

    ports = netlist_ports(arguments.netlist)
    die, def_pins = def_layout(arguments.def_file)
    print(f"views: {len(ports)} ports in {arguments.netlist}, die {die[0]:.3f} x {die[1]:.3f} um")

    # copies
    for name, source in (("turaco_rte.gds", arguments.gds), ("turaco_rte.spef", arguments.spef),
                         ("turaco_rte.v", arguments.netlist)):
        if not os.path.isfile(source):
            stop(f"missing input {source}")
        same = os.path.isfile(view(name)) and filecmp.cmp(view(name), source, shallow=False)
        judge(f"copy {name}", "equal to the final layout's" if same else "differs or missing", "equal", same)

    # abstract: size, pins on their edges, bands open
    size, lef_pins, obstructions = lef_abstract(view("turaco_rte.lef"))
    judge("lef_size_um", f"{size[0]:.3f} x {size[1]:.3f}", f"die {die[0]:.3f} x {die[1]:.3f}",
          abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3)
    placed = 0
    misses = []
    for port in ports:
        shapes = [box for layer, box in lef_pins.get(port, [])]
        edge = side_of(port)
        on_edge = {"south": lambda box: box[1] == 0, "north": lambda box: abs(box[3] - size[1]) < 1e-3,
                   "west": lambda box: box[0] == 0}[edge]
        at_def = def_pins.get(port)
        matches_def = at_def is not None and any(
            box[0] - 1e-3 <= at_def[0] <= box[2] + 1e-3 and box[1] - 1e-3 <= at_def[1] <= box[3] + 1e-3
            for box in shapes)
        if shapes and all(on_edge(box) for box in shapes) and matches_def:
            placed += 1
        else:
            misses.append(f"{port} ({edge})")
    judge("lef_signal_pins_on_edge", f"{placed} of {len(ports)}" + (f", first miss {misses[0]}" if misses else ""),
          "all, at the DEF's place", placed == len(ports) and len(ports) == 183)
    extra = sorted(set(lef_pins) - set(ports) - {"VDD", "VSS"})
    judge("lef_other_pins", ", ".join(extra) or "none", "none", not extra)
    supply = all(lef_pins.get(net) and all(layer == "M7" for layer, _ in lef_pins[net]) for net in ("VDD", "VSS"))
    judge("lef_supply_pins", " ".join(f"{net} {len(lef_pins.get(net, []))} M7 straps" for net in ("VDD", "VSS")),
          "on M7", supply)
    pitch = config_value(arguments.config, "M7_BAND_PITCH_UM")
    width = config_value(arguments.config, "M7_BAND_WIDTH_UM")
    bands = []
    x = die[0] - width
    while x + width > 0:
        bands.append((max(x, 0.0), x + width))
        x -= pitch
    m7_shapes = obstructions.get("M7", []) + [box for shapes in lef_pins.values() for layer, box in shapes
                                              if layer == "M7"]
    inside = [box for box in m7_shapes for low, high in bands if min(box[2], high) - max(box[0], low) > 1e-3]
    judge("lef_m7_bands_open", f"{len(bands)} bands, {len(inside)} of {len(m7_shapes)} M7 shapes inside",
          "none inside", not inside and len(m7_shapes) > 0)

    # timing views
    functional = read(arguments.functional_sdc)
    model = read(arguments.model_sdc)
    drivers = [line for line in model.splitlines() if line.strip().startswith("set_driving_cell")]
    judge("model_sdc_drivers", f"{len(drivers)} set_driving_cell lines", "none",
          not drivers and "set_driving_cell" in functional)
    paths = arguments.libs or [view(f"turaco_rte_{corner}.lib") for corner in CORNERS]
    views = {corner: liberty(path) for corner, path in zip(CORNERS, paths)}
    for corner, lib in views.items():
        missing = [port for port in ports if port not in lib["pins"]]
        judge(f"lib_{corner}_ports", f"{len(ports) - len(missing)} of {len(ports)}"
              + (f", first missing {missing[0]}" if missing else ""), "all", not missing)
        clocks = [clock for clock in CLOCKS if re.search(r"clock\s*:\s*true", lib["pins"].get(clock, ""))
                  and minimum_period(lib, clock)]
        judge(f"lib_{corner}_clocks", " ".join(clocks) or "none", " ".join(CLOCKS), len(clocks) == len(CLOCKS))
        judge(f"lib_{corner}_supply_voltage", f"{lib['voltage']} V, {lib['pg_pins']}, {lib['unit']}",
              f"{VOLTAGES[corner]} V, VDD VSS, 1ps",
              lib["voltage"] == VOLTAGES[corner] and set(lib["pg_pins"]) == {"VDD", "VSS"} and lib["unit"] == "1ps")

    # each corner's own figures: faster corners give shorter clock-to-output and period
    timer = {}
    for corner, path in zip(("SS", "FF"), arguments.lane_figures):
        for line in read(path).splitlines():
            words = line.split()
            if len(words) >= 6 and words[2] == "fclk" and words[1] == "func":
                if words[0] != corner:
                    stop(f"{path} holds corner {words[0]}, not {corner}")
                timer[(corner, words[3])] = float(words[5].split("=")[1])
    if len(timer) != 6:
        stop(f"{len(timer)} forwarded clock figures in {arguments.lane_figures}, 6 expected")
    load = float(re.search(r"set_load\s+([\d.]+)\s+\[get_ports\s+\{[^}]*dac_fclk", functional).group(1))
    for port in FORWARDED:
        delays = {corner: clock_to_output(views[corner], port, load) for corner in CORNERS}
        if None in delays.values():
            judge(f"lib_clock_to_output {port}", "no core_clk arc", "SS > TT > FF", False)
            continue
        ordered = delays["SS"] > delays["TT"] > delays["FF"]
        figure = ", ".join(f"{corner} {delays[corner]:.1f}" for corner in CORNERS)
        judge(f"lib_clock_to_output {port}", figure, "SS > TT > FF", ordered)
        for corner in ("SS", "FF"):
            measured = timer[(corner, port)]
            share = delays[corner] / measured - 1
            judge(f"lib_{corner}_matches_timer {port}", f"{delays[corner]:.1f} against {measured:.1f} ({share:+.1%})",
                  f"within {MATCH_SHARE:.0%}", abs(share) <= MATCH_SHARE)
    for clock in CLOCKS:
        periods = {corner: minimum_period(views[corner], clock) or 0.0 for corner in CORNERS}
        judge(f"lib_minimum_period {clock}", ", ".join(f"{corner} {periods[corner]:.1f}" for corner in CORNERS),
              "SS > TT > FF", periods["SS"] > periods["TT"] > periods["FF"] > 0)

    # constraints of each mode
    for mode, clocks in MODE_CLOCKS.items():
        text = read(view(f"turaco_rte_{mode}.sdc"))
        defined = re.findall(r"create(?:_generated)?_clock\s+-name\s+(\w+)", text)
        stands_alone = not re.search(r"^\s*source\b", text, re.M)
        judge(f"sdc_{mode}", f"clocks {' '.join(sorted(defined))}" + ("" if stands_alone else ", sources a file"),
              " ".join(sorted(clocks)), sorted(defined) == sorted(clocks) and stands_alone)

    print(f"views: {checks} checks, {failures} failed")
    print(f"views: {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
