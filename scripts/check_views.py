# Hand-off view check
import argparse
import filecmp
import hashlib
import os
import re
import struct
import sys

CORNERS = ("SS", "TT", "FF")
VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
CLOCKS = ("core_clk", "adc_fclk", "reg_clk")
MODE_CLOCKS = {"func": CLOCKS + ("dac_fclk0", "dac_fclk1", "dac_fclk2"), "shift": CLOCKS}
FORWARDED = ("dac_fclk[0]", "dac_fclk[1]", "dac_fclk[2]")
# The clock check's insertion holds the SDC's driver on core_clk and its
# slew, and the derates, all of which the view's output arcs leave out: 15 ps
# (FF) to 30 ps (SS) more on route4.
MATCH_SHARE = 0.10
# Port arcs against the layout's own timing: 3 ps or 3%, the larger. Read at the
# constraints' slews and loads, the tables gave the timer's figures to 0.01 ps
# (setup and hold, on a table point) and 0.9 ps (clock-to-output, between load
# points 5.76 and 23.04 fF). 3 ps leaves room for coarser load steps, 3% for
# long arcs; a 5% derate on a clock-to-output arc stays outside.
ARC_PS = 3.0
ARC_SHARE = 0.03
ARC_GROUPS = (("adc_setup", "setup", "adc_fclk"), ("adc_hold", "hold", "adc_fclk"),
              ("dac_late", "late", "core_clk"), ("dac_early", "early", "core_clk"),
              ("fclk_late", "late", "core_clk"), ("fclk_early", "early", "core_clk"))
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
# The timing model writes its delay arcs without the block's OCV derates and
# its check arcs with them. The top derates the model's delay arcs as it does
# its own cells, so a delay arc is compared after the SDC's derate.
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


def netlist_ports(path, level):
    text = read(path)
    header = re.search(rf"^module\s+{level}\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z_]\w*\s+\w+\s*\()", text, re.S | re.M)
    if not header:
        stop(f"no module {level} in {path}")
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if modules != [level]:
        stop(f"{path} holds modules {', '.join(modules)}, not {level} alone")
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


def check_name(what, path, found, expected):
    """A view must carry the level's name; a view of another part cannot be checked."""
    if found != expected:
        stop(f"{what} in {path} is {found or 'missing'}, not {expected}")


def gds_top_cells(path):
    """Structures that no other structure references."""
    data = open(path, "rb").read()
    defined, referenced = set(), set()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, at)
        if length < 4:
            stop(f"{path}: record of {length} bytes at byte {at}")
        if kind in (0x0606, 0x1206):
            name = data[at + 4:at + length].rstrip(b"\0").decode("ascii", "replace")
            (defined if kind == 0x0606 else referenced).add(name)
        elif kind == 0x0400:
            break
        at += length
    if not defined:
        stop(f"no structures in {path}")
    return sorted(defined - referenced)


def spef_design(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return None


def lef_abstract(path):
    size = None
    pins = {}
    directions = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    macros = []
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macros.append(words[1])
        elif words[0] == "SIZE":
            size = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "DIRECTION" and pin and len(words) > 1:
            directions[pin] = words[1].lower()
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
    return macros, size, pins, directions, obstructions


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
    buses = {name: own_direction(body) for name, body in groups(text, "bus")}
    pins = {}
    directions = {}
    for name, body in groups(text, "pin"):
        pins[name] = body
        directions[name] = own_direction(body) or buses.get(name.split("[")[0])
    pg_pins = [name for name, _ in groups(text, "pg_pin")]
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    return {"library": library.group(1) if library else None, "cells": cells,
            "text": text, "templates": templates, "pins": pins, "directions": directions, "pg_pins": pg_pins,
            "voltage": float(voltage.group(1)) if voltage else None, "unit": unit.group(1) if unit else None,
            "early_note": EARLY_NOTE in text}


def own_direction(body):
    """Direction of a pin or bus group itself, ahead of its inner groups."""
    match = re.search(r"\bdirection\s*:\s*(\w+)", body.split("{")[0])
    return match.group(1) if match else None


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


def linear(points, values, x):
    """Linear interpolation, extrapolated from the end segments."""
    if len(points) != len(values) or not points:
        stop(f"table of {len(values)} values on an axis of {len(points)} points")
    if len(points) == 1:
        return values[0]
    at = 1
    while at < len(points) - 1 and x > points[at]:
        at += 1
    low, high = points[at - 1], points[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - low) / (high - low)


def arc_tables(view, port, related, timing_type, early):
    """The timing groups of a pin against a clock of one type, late or early."""
    found = []
    for _, arc in groups(view["pins"].get(port, ""), "timing"):
        if not re.search(rf'related_pin\s*:\s*"?{re.escape(related)}"?\s*;', arc):
            continue
        if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", arc):
            continue
        if ("sdf_cond" in arc) != early:
            continue
        found.append(arc)
    return found


def lookup(view, arc, kind, values, where):
    """Value of one table of an arc at the given slews and load."""
    match = re.search(rf"\b{kind}\s*\(\s*(\w+)\s*\)\s*\{{(.*?)\}}", arc, re.S)
    if not match:
        return None
    template, body = match.groups()
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]*)"', body.split("values")[-1])]
    if template == "scalar":
        return rows[0][0]
    if template not in view["templates"]:
        stop(f"{where}: no template {template}")
    variables, indices = view["templates"][template]
    indices = dict(indices)
    indices.update({key: [float(value) for value in values_text.split(",")]
                    for key, values_text in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)})
    axes = []
    for number in ("1", "2"):
        variable = variables.get(f"variable_{number}")
        if variable is None:
            continue
        if variable not in values:
            stop(f"{where}: table on {variable}, for which the timer gives no figure")
        axes.append((indices[f"index_{number}"], values[variable]))
    if len(axes) == 1:
        if len(rows) != 1:
            stop(f"{where}: {len(rows)} rows in a table of one axis")
        return linear(axes[0][0], rows[0], axes[0][1])
    if len(axes) != 2 or len(rows) != len(axes[0][0]):
        stop(f"{where}: {len(rows)} rows against {len(axes[0][0]) if axes else 0} points")
    column = [linear(axes[1][0], row, axes[1][1]) for row in rows]
    return linear(axes[0][0], column, axes[0][1])


def port_timing(path, corner):
    """Figures of the layout's timing script: arcs, port slews and loads."""
    figures = {}
    slews = {}
    loads = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            value = float(words[6])
        except (IndexError, ValueError):
            stop(f"unparsed line {number} of {path}: {line}")
        if words[0] != corner:
            stop(f"{path} holds corner {words[0]}, not {corner}")
        kind, port = words[1], words[2]
        if kind == "slew" and words[4] in ("max", "min") and words[5] in ("rise", "fall"):
            slews[(port, words[4], words[5])] = value
        elif kind == "load":
            loads[port] = value
        elif kind in ("setup", "hold", "late", "early") and words[4] in ("rising", "falling") \
                and words[5] in ("rise", "fall"):
            figures[(kind, port, words[3], words[4], words[5])] = value
        else:
            stop(f"unparsed line {number} of {path}: {line}")
    if not figures:
        stop(f"no arc figures in {path}")
    return figures, slews, loads


def arc_group(kind, port):
    if kind in ("setup", "hold"):
        return f"adc_{kind}"
    return f"{'fclk' if port.startswith('dac_fclk') else 'dac'}_{kind}"


def derates(sdc_text):
    """Global late and early derates of the SDC, equal on cells and nets."""
    found = {}
    for line in sdc_text.splitlines():
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([\d.]+)\s*$", line)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    if len(found) != 4 or found[("late", "cell")] != found[("late", "net")] \
            or found[("early", "cell")] != found[("early", "net")]:
        stop(f"the model SDC's global derates are not one late and one early factor: {found}")
    return {"late": found[("late", "cell")], "early": found[("early", "cell")]}


def check_arcs(corner, lib, path, ports, derate):
    """The view's converter-lane arcs against the layout's timing at one corner."""
    figures, slews, loads = port_timing(path, corner)
    if any(kind == "early" for kind, *_ in figures) and not lib["early_note"]:
        stop(f"the {corner} view does not say which timing groups hold early times")
    scope = {"adc": [port for port in ports if re.match(r"adc_[iq]\[", port)],
             "dac": [port for port in ports if re.match(r"dac\d_[iq]\[", port)],
             "fclk": [port for port in ports if re.match(r"dac_fclk\[", port)]}
    if [len(scope[name]) for name in ("adc", "dac", "fclk")] != [16, 60, 3]:
        stop(f"{len(scope['adc'])} ADC, {len(scope['dac'])} DAC and {len(scope['fclk'])} forwarded clock ports "
             "in the netlist, not 16, 60 and 3")
    results = {name: {"checked": 0, "within": 0, "worst": None, "missing": []} for name, _, _ in ARC_GROUPS}
    for key, measured in sorted(figures.items()):
        kind, port, clock, edge, transition = key
        group = arc_group(kind, port)
        if port not in ports or group not in results:
            stop(f"figure for {port} in {path}, which is no converter-lane port")
        clock_edge = "rise" if edge == "rising" else "fall"
        try:
            if kind in ("setup", "hold"):
                timing_type, table_kind, early = f"{kind}_{edge}", f"{transition}_constraint", False
                values = {"related_pin_transition": slews[(clock, "min" if kind == "setup" else "max", clock_edge)],
                          "constrained_pin_transition": slews[(port, "max" if kind == "setup" else "min", transition)]}
            else:
                timing_type, table_kind, early = f"{edge}_edge", f"cell_{transition}", kind == "early"
                values = {"input_net_transition": slews[(clock, "max" if kind == "late" else "min", clock_edge)],
                          "total_output_net_capacitance": loads[port]}
        except KeyError as missing:
            stop(f"no slew or load {missing} in {path}")
        where = f"{corner} {port} {timing_type}{' early' if early else ''} {table_kind}"
        arcs = arc_tables(lib, port, clock, timing_type, early)
        if len(arcs) > 1:
            stop(f"{where}: {len(arcs)} timing groups")
        result = results[group]
        result["checked"] += 1
        value = lookup(lib, arcs[0], table_kind, values, where) if arcs else None
        if value is None:
            result["missing"].append(f"{port} {edge} {transition}")
            print(f"arc: {corner} {kind:<5} {port:<12} {clock:<8} {edge:<7} {transition:<4} view none "
                  f"timer {measured:8.2f} miss")
            continue
        written = value
        if kind in derate:
            value *= derate[kind]
        difference = value - measured
        limit = max(ARC_PS, ARC_SHARE * abs(measured))
        within = abs(difference) <= limit
        result["within"] += within
        if result["worst"] is None or abs(difference) > abs(result["worst"][0]):
            result["worst"] = (difference, f"{port} {edge} {transition}")
        print(f"arc: {corner} {kind:<5} {port:<12} {clock:<8} {edge:<7} {transition:<4} view {written:8.2f} "
              f"derated {value:8.2f} timer {measured:8.2f} difference {difference:+7.2f} limit {limit:5.2f} {'pass' if within else 'miss'}")
    # each port's figures, and no arc of the view left out
    for name, kind, clock in ARC_GROUPS:
        group_ports = scope[name.split("_")[0]]
        result = results[name]
        for port in group_ports:
            measured = {(edge, transition) for (k, p, c, edge, transition) in figures if k == kind and p == port}
            needed = 4 if kind in ("setup", "hold") else 2
            if len(measured) < needed:
                result["missing"].append(f"{port}: {len(measured)} timer figures")
            for _, arc in groups(lib["pins"].get(port, ""), "timing"):
                if not re.search(rf'related_pin\s*:\s*"?{re.escape(clock)}"?\s*;', arc) \
                        or ("sdf_cond" in arc) != (kind == "early"):
                    continue
                pattern = rf"timing_type\s*:\s*{kind}_(rising|falling)\s*;" if kind in ("setup", "hold") \
                    else r"timing_type\s*:\s*(rising|falling)_edge\s*;"
                edge = re.search(pattern, arc)
                if not edge:
                    continue
                for transition in ("rise", "fall"):
                    table_kind = f"{transition}_constraint" if kind in ("setup", "hold") else f"cell_{transition}"
                    if re.search(rf"\b{table_kind}\s*\(", arc) and (edge.group(1), transition) not in measured:
                        result["missing"].append(f"{port} {edge.group(1)} {transition} only in the view")
        worst = result["worst"]
        figure = f"{result['within']} of {result['checked']}"
        if worst:
            figure += f", worst {worst[0]:+.1f} ps {worst[1]}"
        if result["missing"]:
            figure += f", {len(result['missing'])} unmatched ({result['missing'][0]})"
        judge(f"lib_{corner}_{name}", figure, f"{ARC_PS:g} ps or {ARC_SHARE:.0%}, the larger",
              result["checked"] > 0 and result["within"] == result["checked"] and not result["missing"])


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
    parser.add_argument("--port-timing", nargs=3, required=True,
                        help="the final layout's port timing at SS, TT and FF")
    parser.add_argument("--libs", nargs=3, help="SS, TT and FF views, if not those in --dir")
    parser.add_argument("--level", default="turaco_rte",
                        help="the part: top module, LEF macro, Liberty and GDS cell, and the views' file names")
    arguments = parser.parse_args()
    level = arguments.level
    view = lambda name: os.path.join(arguments.dir, name)

    ports = netlist_ports(arguments.netlist, level)
    die, def_pins = def_layout(arguments.def_file)
    print(f"views: {len(ports)} ports in {arguments.netlist}, die {die[0]:.3f} x {die[1]:.3f} um")

    # copies
    for name, source in ((f"{level}.gds", arguments.gds), (f"{level}.spef", arguments.spef),
                         (f"{level}.v", arguments.netlist)):
        if not os.path.isfile(source):
            stop(f"missing input {source}")
        same = os.path.isfile(view(name)) and filecmp.cmp(view(name), source, shallow=False)
        judge(f"copy {name}", "equal to the final layout's" if same else "differs or missing", "equal", same)

    # each view names the level's cell; a missing copy has failed above
    if os.path.isfile(view(f"{level}.v")):
        netlist_ports(view(f"{level}.v"), level)
    if os.path.isfile(view(f"{level}.gds")):
        check_name("the GDS top cell", view(f"{level}.gds"), " ".join(gds_top_cells(view(f"{level}.gds"))), level)
    if os.path.isfile(view(f"{level}.spef")):
        check_name("the SPEF design", view(f"{level}.spef"), spef_design(view(f"{level}.spef")), level)

    # per-lane skew report, both corners; its figures are the clock check's, judged there
    lanes = read(view("lane_skew.rst"))
    for corner in ("SS", "FF"):
        if len(re.findall(rf"^{corner}\s+(ADC|DAC [012])\s", lanes, re.M)) != 4:
            stop(f"the lane report {view('lane_skew.rst')} lacks the four {corner} lanes of its summary")

    # abstract: size, pins on their edges, bands open
    macros, size, lef_pins, lef_directions, obstructions = lef_abstract(view(f"{level}.lef"))
    check_name("the LEF macro", view(f"{level}.lef"), " ".join(macros), level)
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
    turned = [port for port in ports if lef_directions.get(port) != ports[port]]
    judge("lef_directions", f"{len(ports) - len(turned)} of {len(ports)} as in the netlist"
          + (f", first miss {turned[0]} {lef_directions.get(turned[0], 'none')}" if turned else ""),
          "all", not turned)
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
    paths = arguments.libs or [view(f"{level}_{corner}.lib") for corner in CORNERS]
    views = {corner: liberty(path) for corner, path in zip(CORNERS, paths)}
    for (corner, lib), path in zip(views.items(), paths):
        check_name(f"the {corner} library", path, lib["library"], f"{level}_{corner}")
        check_name(f"the {corner} cell", path, " ".join(lib["cells"]), level)
    for corner, lib in views.items():
        missing = [port for port in ports if port not in lib["pins"]]
        extra = sorted(set(lib["pins"]) - set(ports))
        judge(f"lib_{corner}_ports", f"{len(ports) - len(missing)} of {len(ports)}"
              + (f", first missing {missing[0]}" if missing else "")
              + (f", {len(extra)} extra, first {extra[0]}" if extra else ", none extra"),
              "all, none extra", not missing and not extra)
        turned = [port for port in ports if port in lib["pins"] and lib["directions"].get(port) != ports[port]]
        judge(f"lib_{corner}_directions", f"{len(ports) - len(missing) - len(turned)} of {len(ports)} as in the netlist"
              + (f", first miss {turned[0]} {lib['directions'].get(turned[0])}" if turned else ""),
              "all", not turned and not missing)
        clocks = [clock for clock in CLOCKS if re.search(r"clock\s*:\s*true", lib["pins"].get(clock, ""))
                  and minimum_period(lib, clock)]
        judge(f"lib_{corner}_clocks", " ".join(clocks) or "none", " ".join(CLOCKS), len(clocks) == len(CLOCKS))
        judge(f"lib_{corner}_supply_voltage", f"{lib['voltage']} V, {lib['pg_pins']}, {lib['unit']}",
              f"{VOLTAGES[corner]} V, VDD VSS, 1ps",
              lib["voltage"] == VOLTAGES[corner] and set(lib["pg_pins"]) == {"VDD", "VSS"} and lib["unit"] == "1ps")

    # converter-lane arcs against the final layout's own timing at each corner
    for corner, path in zip(CORNERS, arguments.port_timing):
        check_arcs(corner, views[corner], path, ports, derates(model))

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
        text = read(view(f"{level}_{mode}.sdc"))
        design = re.search(r"^current_design\s+(\S+)", text, re.M)
        check_name(f"the {mode} design", view(f"{level}_{mode}.sdc"), design.group(1) if design else None, level)
        defined = re.findall(r"create(?:_generated)?_clock\s+-name\s+(\w+)", text)
        stands_alone = not re.search(r"^\s*source\b", text, re.M)
        judge(f"sdc_{mode}", f"clocks {' '.join(sorted(defined))}" + ("" if stands_alone else ", sources a file"),
              " ".join(sorted(clocks)), sorted(defined) == sorted(clocks) and stands_alone)

    # measured latency, from the same netlist
    report = view("latency.rst")
    if not os.path.isfile(report):
        judge("latency_report", "missing", "present", False)
    else:
        text = read(report)
        digest = hashlib.sha256(open(arguments.netlist, "rb").read()).hexdigest()[:16]
        named = re.search(rf"``[^`]*6_final\.v``\s*\n\s*-\s*([0-9a-f]{{16}})", text)
        verdict = re.search(r"^Verdict\n-+\n\n(PASS|FAIL)\b", text, re.M)
        worst = re.findall(r"^   \* - (SS|FF)\n     - ([\d.]+)\n     - (\d+)\n", text, re.M)
        same = bool(named) and named.group(1) == digest
        figure = (", ".join(f"{corner} {ns} ns ({cycles} cycles)" for corner, ns, cycles in worst)
                  + f"; netlist {'same' if same else 'differs'}; {verdict.group(1) if verdict else 'no verdict'}")
        judge("latency_report", figure, "SS and FF, this netlist, PASS",
              same and verdict is not None and verdict.group(1) == "PASS" and len(worst) == 2)

    print(f"views: {checks} checks, {failures} failed")
    print(f"views: {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
