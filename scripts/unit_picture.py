# Placement picture coloured by unit
import argparse
import collections
import csv
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# units: key, legend label, colour, name prefixes below the level's own path
# The longest matching prefix wins, so a sub-unit stands before its parent's rest.
# Tap engines, combiners and DAC lanes are counted from the netlist.
FRONT_UNITS = [
    ("capture", "capture buffer", "#fdd835", ["u_capture_buffer."]),
    ("elastic", "elastic buffer, ADC lane", "#8d6e63", ["u_elastic_buffer.", "u_adc_lane.", "u_adc_reset."]),
]
# one colour a tap engine, up to the requirements' six
TAP_COLOURS = ["#0d47a1", "#42a5f5", "#00bcd4", "#7986cb", "#90caf9", "#26a69a"]
COMBINER_COLOURS = ["#e53935", "#ff9800", "#f48fb1"]
DAC_COLOURS = ["#6a1b9a", "#ba68c8", "#d500f9"]
# the architecture's three antennas: one combiner and one DAC lane each
ANTENNAS = 3
BACK_UNITS = [
    ("motion", "motion engine, control", "#004d40", ["u_motion_engine."]),
    ("stepper", "trajectory stepper", "#2e7d32", ["u_motion_engine.u_stepper."]),
    ("sweep", "oscillator sweep", "#9ccc65", ["u_motion_engine.u_sweep."]),
    ("phasor", "phasor unit", "#c0ca33", ["u_motion_engine.u_phasor."]),
    ("regport", "register port", "#b8860b", ["u_reg_port.", "u_reg_reset."]),
    ("csr", "CSR block", "#f0e68c", ["u_csr."]),
    ("reset", "core reset synchroniser", "#263238", ["u_core_reset."]),
]
# indexed units: netlist path, key, legend label
INDEXED = (("g_tap", "tap", "tap engine"), ("g_combiner", "combiner", "antenna combiner"), ("g_dac", "dac", "DAC lane"))
# A unit's first path segment, after the level's own path (u_rte. in the derivative).
UNIT_TOP = re.compile(r"(?:^|\.)((?:" + "|".join(path for path, _, _ in INDEXED) + r")\[\d+\]|"
                      + "|".join(sorted({prefix.split(".")[0] for _, _, _, prefixes in FRONT_UNITS + BACK_UNITS
                                          for prefix in prefixes})) + r")\.")
# filled from the netlist's count
UNITS = []
# the level's own path, set from the netlist
LEVEL = [""]
# Units whose registers take their inputs straight from another unit's logic
# (dac_lane.sv holds flops only): their registers claim no logic by fan-out, so
# the combiner's shift and saturation stage stays with the combiner.
INPUT_REGISTERED = {"dac0", "dac1", "dac2"}
CLOCK = ("clock", "clock buffers", "#616161")
REPAIR = ("repair", "repair and port buffers", "#bdbdbd")
UNASSIGNED = ("unassigned", "not assigned", "#000000")

# cells outside the units
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|macro_clock_\d+$|adc_capture_buffer_)")
REPAIR_NAME = re.compile(r"^((rebuffer|hold|input|output|load_slew|split|wire|max_length|fanout)\d+|\S+_scan_buffer)$")
# cells that synthesis or repair named without a path
PATHLESS_NAME = re.compile(r"^(_\d+_|remap\d+|clockgate\$_\d+)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
# room for an overlay label left of its box, about 16 characters in the legend's font
LABEL_UM = 35.0
MACRO_LABELS = {
    "fakeram_256x64": "traj",
    "fakeram7_256x32": "tab",
    "fakeregfile_64x64": "osc",
    "fakeregfile_128x64": "cap",
}


def stop(message):
    print(f"unit-picture: cannot run: {message}")
    sys.exit(1)


def say(message):
    print(f"unit-picture: {message}", flush=True)


def build_units(taps):
    """The unit table for a netlist of the given number of tap engines."""
    if not 1 <= taps <= len(TAP_COLOURS):
        stop(f"{taps} tap engines in the netlist, the picture takes 1 to {len(TAP_COLOURS)}")
    indexed = []
    for (path, key, label), count, colours in zip(INDEXED, (taps, ANTENNAS, ANTENNAS),
                                                   (TAP_COLOURS, COMBINER_COLOURS, DAC_COLOURS)):
        indexed += [(f"{key}{index}", f"{label} {index}", colours[index], [f"{path}[{index}]."])
                    for index in range(count)]
    UNITS[:] = FRONT_UNITS + indexed + BACK_UNITS


def level_prefix(names):
    """The level's own path in front of every unit path: empty, or the wrapper's instance name."""
    found = collections.Counter()
    for name in names:
        match = UNIT_TOP.search(name)
        if match:
            found[name[:match.start(1)]] += 1
    if not found:
        stop("no cell carries a unit path")
    if len(found) > 1:
        stop("unit paths stand under several paths: "
             + ", ".join(f"'{prefix}' {count}" for prefix, count in found.most_common(3)))
    return next(iter(found))


def local(name):
    """A cell name below the level's own path."""
    return name[len(LEVEL[0]):] if name.startswith(LEVEL[0]) else name



def count_units(names):
    """Indexes of the tap engines, combiners and DAC lanes that the netlist names."""
    counts = {}
    for path, key, label in INDEXED:
        indexes = sorted({int(match.group(1)) for name in names
                          for match in [re.match(rf"^{path}\[(\d+)\]\.", name)] if match})
        if indexes != list(range(len(indexes))):
            gaps = sorted(set(range(max(indexes) + 1)) - set(indexes)) if indexes else []
            stop(f"{label}s {', '.join(str(index) for index in indexes)} in the netlist: "
                 f"{label} {', '.join(str(index) for index in gaps)} missing")
        counts[key] = len(indexes)
    return counts


def unit_of_name(name):
    name = local(name)
    best = None
    for key, _, _, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (key, len(prefix))
    return best[0] if best else None


def read_cells(path):
    cells = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["name", "master", "type", "status", "x0", "y0", "x1", "y1"]:
            stop(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 8:
                stop(f"{path}:{number}: {len(row)} fields, 8 expected")
            try:
                box = tuple(float(value) for value in row[4:])
            except ValueError:
                stop(f"{path}:{number}: unparsed coordinates {row[4:]}")
            if row[0] in cells:
                stop(f"{path}:{number}: cell {row[0]} listed twice")
            cells[row[0]] = {"master": row[1], "type": row[2], "status": row[3], "box": box}
    if not cells:
        stop(f"{path}: no cells")
    return cells


def read_nets(path, cells):
    nets = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) < 2 or fields[1] not in ("SIGNAL", "CLOCK"):
                stop(f"{path}:{number}: unparsed line")
            drivers, loads = [], []
            for pin in fields[2:]:
                owner, _, direction = pin.rpartition(":")
                if direction not in ("INPUT", "OUTPUT", "INOUT"):
                    stop(f"{path}:{number}: pin {pin} has no direction")
                if owner.startswith("port:"):
                    # a block input drives the net; an output loads it
                    continue
                cell = owner.rpartition("/")[0]
                if cell not in cells:
                    stop(f"{path}:{number}: pin of unknown cell {cell}")
                (drivers if direction == "OUTPUT" else loads).append(cell)
            nets.append((fields[0], drivers, loads))
    if not nets:
        stop(f"{path}: no nets")
    return nets


def read_outline(path):
    outline = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for row in reader:
            if len(row) != 5:
                stop(f"{path}: unparsed line {row}")
            outline[row[0]] = tuple(float(value) for value in row[1:])
    if "die" not in outline:
        stop(f"{path}: no die area")
    return outline


def netlist_names(path):
    """Instance names of a netlist."""
    instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[\w$]+)\s*\(")
    names = set()
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        stop(f"{path}: no instances found")
    return names


def netlist_prefixes(names, logic_names):
    """Hierarchy prefixes of the netlist's instances; the netlist must hold the layout's cells."""
    missing = logic_names - names
    extra = names - logic_names
    prefixes = collections.Counter()
    for name in names:
        name = local(name)
        if PATHLESS_NAME.match(name) or not re.match(r"^(u_|g_)", name):
            continue
        parts = re.sub(r"\$.*", "", name).split(".")
        # the unit's path: one level, or two where the second is a unit
        depth = 2 if len(parts) > 2 and re.match(r"^u_", parts[1]) else 1
        prefixes[".".join(parts[:depth])] += 1
    return missing, extra, prefixes


def downstream(cell, driven, grey, memo):
    """Loads of a cell, through clock and repair buffers."""
    if cell in memo:
        return memo[cell]
    memo[cell] = set()
    found = set()
    for net in driven.get(cell, ()):
        for load in net:
            if load in grey:
                found |= downstream(load, driven, grey, memo)
            else:
                found.add(load)
    memo[cell] = found
    return found


def upstream(cell, feeding, grey, memo):
    """Drivers of a cell, through clock and repair buffers."""
    if cell in memo:
        return memo[cell]
    memo[cell] = set()
    found = set()
    for driver in feeding.get(cell, ()):
        if driver in grey:
            found |= upstream(driver, feeding, grey, memo)
        else:
            found.add(driver)
    memo[cell] = found
    return found


def spread(labels, method, candidates, neighbours, tag, silent=()):
    """Label cells in rounds by the majority of their labelled neighbours."""
    rounds = 0
    while True:
        new = {}
        for cell in candidates:
            if cell in labels:
                continue
            votes = collections.Counter(labels[other] for other in neighbours(cell)
                                        if other in labels and not (other in silent))
            if votes:
                top = max(votes.values())
                new[cell] = sorted(key for key, count in votes.items() if count == top)[0]
        if not new:
            return rounds
        rounds += 1
        for cell, key in new.items():
            labels[cell] = key
            method[cell] = tag


def read_spans(path):
    """Worst path and buses from the spans report."""
    spans = {"path": None, "path_pins": [], "buses": {}, "sinks": collections.defaultdict(list), "widest": None}
    number_pattern = r"-?[0-9.]+"
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] in ("group_worst", "bus_bit", "bus_missing"):
                continue
            match = None
            if fields[0] == "path" and fields[1] == "slack":
                match = re.match(rf"^path slack ({number_pattern}) group (\S+) start (\S+) end (\S+) pins (\d+)$", line)
                if match:
                    spans["path"] = {"slack": float(match.group(1)), "group": match.group(2),
                                     "start": match.group(3), "end": match.group(4)}
            elif fields[0] == "path" and fields[1] == "span":
                match = re.match(rf"^path span ({number_pattern}) box (.+)$", line)
                if match and spans["path"]:
                    spans["path"]["span"] = float(match.group(1))
                    spans["path"]["box"] = tuple(float(value) for value in match.group(2).split())
            elif fields[0] == "path_pin" and len(fields) == 4:
                match = True
                spans["path_pins"].append((fields[1], float(fields[2]), float(fields[3])))
            elif fields[0] == "bus":
                match = re.match(rf"^bus tap (\d+) combiner (\d+) bits (\d+) longest ({number_pattern}) \((\S+)\) "
                                 rf"wire_max ({number_pattern}|-) box (\S+) (\S+) (\S+) (\S+) \(.*\) "
                                 rf"slack ({number_pattern}) end (\S+) scan_sinks (\d+)$", line)
                if match:
                    key = (int(match.group(1)), int(match.group(2)))
                    spans["buses"][key] = {
                        "bits": int(match.group(3)), "longest": float(match.group(4)), "longest_bit": match.group(5),
                        "wire": None if match.group(6) == "-" else float(match.group(6)),
                        "box": tuple(float(match.group(i)) for i in range(7, 11)),
                        "slack": float(match.group(11)), "end": match.group(12)}
            elif fields[0] == "bus_sink" and len(fields) == 8:
                match = True
                spans["sinks"][(int(fields[2]), int(fields[4]))].append((fields[5], float(fields[6]), float(fields[7])))
            elif fields[0] == "widest":
                match = re.match(r"^widest tap (\d+) combiner (\d+) bits", line)
                if match:
                    spans["widest"] = (int(match.group(1)), int(match.group(2)))
            if not match:
                stop(f"{path}:{number}: unparsed line")
    if not spans["path"] or "span" not in spans["path"] or not spans["path_pins"]:
        stop(f"{path}: no worst path")
    if not spans["buses"] or not spans["widest"]:
        stop(f"{path}: no buses")
    return spans


def cell_of_pin(pin):
    """Instance of a timing pin; a port has none."""
    return pin.rpartition("/")[0] if "/" in pin else None


def register_groups(cells, names):
    """Places of the tap engines' stream buffers and rotators, and of the combiner-to-DAC links."""
    # bits per antenna in tap_engine.sv: rotator_sample 16, partial products 20, products 21
    width = {"rotator_sample": 16, "product_ii": 20, "product_qq": 20, "product_iq": 20, "product_qi": 20,
             "product_re": 21, "product_im": 21}
    pattern = re.compile(r"^g_tap\[(\d+)\]\.u_tap_engine\.(\w+)\[(\d+)\]")
    groups = collections.defaultdict(list)
    for name in names:
        match = pattern.match(local(name))
        if not match:
            continue
        tap, register, bit = int(match.group(1)), match.group(2), int(match.group(3))
        if register == "slot_data":
            groups[f"tap {tap} stream buffers"].append(name)
        elif register in width:
            groups[f"tap {tap} rotator {bit // width[register]}"].append(name)

    def place(group):
        xs = [(cells[name]["box"][0] + cells[name]["box"][2]) / 2 for name in group]
        ys = [(cells[name]["box"][1] + cells[name]["box"][3]) / 2 for name in group]
        return sum(xs) / len(xs), sum(ys) / len(ys), xs, ys

    lines = []
    for key in sorted(groups):
        x, y, xs, ys = place(groups[key])
        lines.append(f"group {key:<24} registers {len(groups[key]):>4} mean ({x:6.1f}, {y:6.1f}) "
                     f"x {percentile(xs, 0.05):6.1f}..{percentile(xs, 0.95):6.1f} "
                     f"y {percentile(ys, 0.05):6.1f}..{percentile(ys, 0.95):6.1f}")
    for lane in range(ANTENNAS):
        combiner = [name for name in names if local(name).startswith(f"g_combiner[{lane}].")]
        dac = [name for name in names if local(name).startswith(f"g_dac[{lane}].")]
        if combiner and dac:
            cx, cy, _, _ = place(combiner)
            dx, dy, _, _ = place(dac)
            lines.append(f"link combiner {lane} to DAC lane {lane}: named cells' means ({cx:.1f}, {cy:.1f}) and "
                         f"({dx:.1f}, {dy:.1f}), {abs(cx - dx) + abs(cy - dy):.1f} um apart")
    return lines


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def span_lines(spans, labels, grey, cells):
    """Units of the worst path and of the bus sinks."""
    def unit(cell):
        if cell is None:
            return "port"
        if cell not in cells:
            stop(f"spans name cell {cell}, which the layout lacks")
        return labels.get(cell) or grey.get(cell) or UNASSIGNED[0]

    lines = []
    path = spans["path"]
    start, end = cell_of_pin(path["start"]), cell_of_pin(path["end"])
    on_path = collections.Counter(unit(cell_of_pin(pin)) for pin, _, _ in spans["path_pins"][1:-1])
    # stage 1 takes sample and phasor into the partial products, stage 2 adds them
    stage = None
    if start and end and local(start).split(".")[0] == local(end).split(".")[0] and local(start).startswith("g_tap["):
        if re.search(r"\.(rotator_sample|phasor_active)\[", start) and re.search(r"\.product_(ii|qq|iq|qi)\[", end):
            stage = "first stage (partial products)"
        elif re.search(r"\.product_(ii|qq|iq|qi)\[", start) and re.search(r"\.product_(re|im)\[", end):
            stage = "second stage (sum and difference)"
    start_xy = spans["path_pins"][0][1:]
    end_xy = spans["path_pins"][-1][1:]
    lines.append(f"path slack {path['slack']:.2f} ps ({path['group']}); start {path['start']} unit {unit(start)} "
                 f"at ({start_xy[0]:.2f}, {start_xy[1]:.2f}); end {path['end']} unit {unit(end)} "
                 f"at ({end_xy[0]:.2f}, {end_xy[1]:.2f})")
    box = path["box"]
    lines.append(f"path span {path['span']:.2f} um start to end; pins' box ({box[0]:.2f}, {box[1]:.2f}) "
                 f"({box[2]:.2f}, {box[3]:.2f}), {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um; "
                 f"{len(spans['path_pins'])} pins; cells on it by unit: "
                 + ", ".join(f"{key} {count}" for key, count in sorted(on_path.items())))
    lines.append(f"path in the tap engine's complex multiply: {'yes, ' + stage if stage else 'no'}")
    by_combiner = collections.defaultdict(list)
    for (tap, combiner), bus in sorted(spans["buses"].items()):
        sinks = spans["sinks"].get((tap, combiner), [])
        if not sinks:
            stop(f"bus of tap {tap} to combiner {combiner} lists no sinks")
        sink_units = collections.Counter(unit(cell_of_pin(pin)) for pin, _, _ in sinks)
        box = bus["box"]
        # no routes on a placed layout
        wire = "-" if bus["wire"] is None else f"{bus['wire']:.2f} um"
        lines.append(f"bus tap {tap} combiner {combiner} bits {bus['bits']} longest {bus['longest']:.2f} um "
                     f"({bus['longest_bit']}) wire_max {wire} box {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um "
                     f"slack {bus['slack']:.2f} ps sinks by unit: "
                     + ", ".join(f"{key} {count}" for key, count in sorted(sink_units.items())))
        by_combiner[combiner].append(bus)
    for combiner, buses in sorted(by_combiner.items()):
        boxes = [bus["box"] for bus in buses]
        lines.append(f"combiner {combiner} inputs bits {sum(bus['bits'] for bus in buses)} "
                     f"longest {max(bus['longest'] for bus in buses):.2f} um box "
                     f"{max(b[2] for b in boxes) - min(b[0] for b in boxes):.2f} x "
                     f"{max(b[3] for b in boxes) - min(b[1] for b in boxes):.2f} um "
                     f"slack {min(bus['slack'] for bus in buses):.2f} ps")
    tap, combiner = spans["widest"]
    lines.append(f"widest bus tap {tap} combiner {combiner}: every bus is "
                 f"{sorted({bus['bits'] for bus in spans['buses'].values()})} bits; the tie goes to the longest span")
    return lines


def main():
    parser = argparse.ArgumentParser(description="placement picture coloured by unit")
    parser.add_argument("--dump", required=True, help="folder of the cell and net dump")
    parser.add_argument("--netlist", required=True, help="the layout's Verilog netlist")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--report", required=True, help="figures to write")
    parser.add_argument("--spans", help="spans report of the worst path and the buses, drawn over the picture")
    parser.add_argument("--title", default="final layout", help="layout named in the picture")
    parser.add_argument("--level", default="turaco_rte", help="the part's top module, named in the picture")
    parser.add_argument("--tap-engines", type=int, help="the part's N_SCAT, which the netlist's count must equal")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()

    for name in ("cells.csv", "nets.txt", "outline.csv"):
        if not os.path.isfile(os.path.join(arguments.dump, name)):
            stop(f"missing input {os.path.join(arguments.dump, name)}")
    if not os.path.isfile(arguments.netlist):
        stop(f"missing input {arguments.netlist}")

    say(f"reading {arguments.dump}")
    cells = read_cells(os.path.join(arguments.dump, "cells.csv"))
    nets = read_nets(os.path.join(arguments.dump, "nets.txt"), cells)
    outline = read_outline(os.path.join(arguments.dump, "outline.csv"))
    macros = {name for name, cell in cells.items() if cell["type"] == "BLOCK"}
    logic = {name for name, cell in cells.items() if cell["type"] in LOGIC_TYPES}
    unknown_types = {cell["type"] for cell in cells.values()} - LOGIC_TYPES - PHYSICAL_TYPES - {"BLOCK"}
    if unknown_types:
        stop(f"cell types of no known kind: {sorted(unknown_types)}")
    say(f"{len(logic)} logic cells, {len(macros)} macros, {len(nets)} nets")

    # units of the netlist: the level's own path, then tap engines, combiners, DAC lanes
    say(f"reading {arguments.netlist}")
    names = netlist_names(arguments.netlist)
    LEVEL[0] = level_prefix(names)
    counts = count_units({local(name) for name in names})
    say(f"unit paths {'below ' + LEVEL[0] if LEVEL[0] else 'at the top'}: {counts['tap']} tap engines, "
        f"{counts['combiner']} combiners, {counts['dac']} DAC lanes")
    if counts["combiner"] != ANTENNAS or counts["dac"] != ANTENNAS:
        stop(f"{counts['combiner']} combiners and {counts['dac']} DAC lanes in the netlist, not {ANTENNAS} of each")
    if arguments.tap_engines is not None and counts["tap"] != arguments.tap_engines:
        stop(f"{counts['tap']} tap engines in the netlist, the part has {arguments.tap_engines}")
    build_units(counts["tap"])

    # netlist against the layout
    missing, extra, prefixes = netlist_prefixes(names, logic | macros)
    if missing or extra:
        stop(f"netlist and layout differ: {len(missing)} layout cells not in the netlist, "
             f"{len(extra)} netlist instances not in the layout")

    # labels by name
    labels = {}
    method = {}
    grey = {}
    pathless = set()
    strange = []
    for name in logic | macros:
        key = unit_of_name(name)
        if key:
            labels[name] = key
            method[name] = "name"
        elif CLOCK_NAME.match(name):
            grey[name] = CLOCK[0]
        elif REPAIR_NAME.match(name):
            grey[name] = REPAIR[0]
        elif re.match(r"^(u|g)_\w+", local(name)):
            # a unit path that the table lacks
            strange.append(name)
        else:
            pathless.add(name)
    if strange:
        stop(f"{len(strange)} cells carry a unit path of no unit in the table, e.g. {sorted(strange)[:3]}")
    unlabelled_macros = sorted(name for name in macros if name not in labels)
    if unlabelled_macros:
        stop(f"macros of no unit: {unlabelled_macros}")
    for key, label, _, _ in UNITS:
        if key not in labels.values():
            stop(f"no cell carries the path of unit {label}")

    # labels by connection
    # Logic goes to the unit whose registers it feeds, nearest first; what feeds
    # only ports or other pathless logic goes to the unit that drives it.
    driven = collections.defaultdict(list)
    feeding = collections.defaultdict(list)
    for _, drivers, loads in nets:
        for driver in drivers:
            driven[driver].append(loads)
            for load in loads:
                feeding[load].append(driver)
    down_memo, up_memo = {}, {}
    loads_of = {}
    drivers_of = {}
    for cell in pathless:
        loads_of[cell] = downstream(cell, driven, grey, down_memo)
        drivers_of[cell] = upstream(cell, feeding, grey, up_memo)
    silent = {cell for cell, key in labels.items() if key in INPUT_REGISTERED}
    fanout_rounds = spread(labels, method, pathless, lambda cell: loads_of[cell], "fanout", silent)
    fanin_rounds = spread(labels, method, pathless, lambda cell: drivers_of[cell], "fanin")
    unassigned = sorted(cell for cell in pathless if cell not in labels)
    say(f"by name {sum(1 for cell in logic if method.get(cell) == 'name')}, "
        f"by fan-out {sum(1 for value in method.values() if value == 'fanout')} ({fanout_rounds} rounds), "
        f"by fan-in {sum(1 for value in method.values() if value == 'fanin')} ({fanin_rounds} rounds), "
        f"clock {sum(1 for value in grey.values() if value == 'clock')}, "
        f"repair {sum(1 for value in grey.values() if value == 'repair')}, not assigned {len(unassigned)}")

    # figures by unit
    def centre(cell):
        x0, y0, x1, y1 = cells[cell]["box"]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def area(cell):
        x0, y0, x1, y1 = cells[cell]["box"]
        return (x1 - x0) * (y1 - y0)

    members = collections.defaultdict(list)
    for cell in logic:
        members[labels.get(cell) or grey.get(cell) or UNASSIGNED[0]].append(cell)
    lines = [
        f"# unit figures of {arguments.title}",
        "# cells by name, fan-out and fan-in; area of the standard cells (um2); "
        "cell centres: mean, and 5th to 95th percentile in x and y (um)",
    ]
    below = f" below {LEVEL[0]}" if LEVEL[0] else ""
    lines.append(f"prefixes in the netlist{below}: " + ", ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes.items())))
    table = [(key, label) for key, label, _, _ in UNITS] + [CLOCK[:2], REPAIR[:2], UNASSIGNED[:2]]
    for key, label in table:
        group = members.get(key, [])
        if not group:
            lines.append(f"unit {key:<10} {label:<26} cells 0")
            continue
        xs = [centre(cell)[0] for cell in group]
        ys = [centre(cell)[1] for cell in group]
        counts = collections.Counter(method.get(cell, "-") for cell in group)
        named = [centre(cell) for cell in group if method.get(cell) == "name"]
        if named:
            named_place = (f" named cells mean ({sum(x for x, _ in named) / len(named):6.1f}, "
                           f"{sum(y for _, y in named) / len(named):6.1f}) "
                           f"x {percentile([x for x, _ in named], 0.05):6.1f}..{percentile([x for x, _ in named], 0.95):6.1f} "
                           f"y {percentile([y for _, y in named], 0.05):6.1f}..{percentile([y for _, y in named], 0.95):6.1f}")
        else:
            named_place = ""
        lines.append(
            f"unit {key:<10} {label:<26} cells {len(group):>6} (name {counts['name']}, fan-out {counts['fanout']}, "
            f"fan-in {counts['fanin']}) area {sum(area(cell) for cell in group):8.1f} "
            f"mean ({sum(xs) / len(xs):6.1f}, {sum(ys) / len(ys):6.1f}) "
            f"x {percentile(xs, 0.05):6.1f}..{percentile(xs, 0.95):6.1f} y {percentile(ys, 0.05):6.1f}..{percentile(ys, 0.95):6.1f};"
            f"{named_place}")
    lines.extend(register_groups(cells, sorted(name for name in logic if method.get(name) == "name")))
    for name in sorted(macros):
        x0, y0, x1, y1 = cells[name]["box"]
        lines.append(f"macro {name} {cells[name]['master']} unit {labels[name]} "
                     f"box ({x0:.1f}, {y0:.1f}) ({x1:.1f}, {y1:.1f})")
    lines.append(f"assigned by name {sum(1 for cell in logic if method.get(cell) == 'name')}, "
                 f"by fan-out {sum(1 for cell in logic if method.get(cell) == 'fanout')}, "
                 f"by fan-in {sum(1 for cell in logic if method.get(cell) == 'fanin')}, "
                 f"clock buffers {len(members.get('clock', []))}, repair and port buffers {len(members.get('repair', []))}, "
                 f"not assigned {len(unassigned)} of {len(logic)} logic cells")
    odd = sorted(name for name in pathless if not PATHLESS_NAME.match(name))
    if odd:
        lines.append(f"names of no known pattern, assigned by connection: {len(odd)}, e.g. {odd[:5]}")
    for cell in unassigned[:20]:
        lines.append(f"not assigned: {cell} {cells[cell]['master']}")
    spans = None
    if arguments.spans:
        if not os.path.isfile(arguments.spans):
            stop(f"missing input {arguments.spans}")
        spans = read_spans(arguments.spans)
        lines.extend(span_lines(spans, labels, grey, cells))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        if line.startswith(("unit ", "assigned", "names", "prefixes", "path", "bus", "combiner", "widest", "group",
                            "link")):
            say(line)

    # picture
    say(f"drawing {arguments.png}")
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    styles = [(key, label, colour) for key, label, colour, _ in UNITS] + [CLOCK, REPAIR, UNASSIGNED]
    layer_of = {}
    for index, (key, _, _) in enumerate(styles):
        layer_of[key] = layout.layer(index + 1, 0)
    outline_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    def box(x0, y0, x1, y1):
        return kdb.DBox(x0, y0, x1, y1)

    for cell in logic:
        key = labels.get(cell) or grey.get(cell) or UNASSIGNED[0]
        top.shapes(layer_of[key]).insert(box(*cells[cell]["box"]))
    die = outline["die"]
    top.shapes(outline_layer).insert(box(*die))

    def text(string, x, y, right=False):
        # the viewer's own font, a fixed size in pixels
        label = kdb.DText(string, x, y)
        if right:
            label.halign = kdb.HAlign.HAlignRight
        top.shapes(text_layer).insert(label)

    for name in sorted(macros):
        x0, y0, x1, y1 = cells[name]["box"]
        top.shapes(macro_layer).insert(box(x0, y0, x1, y1))
        # kind on one line, index below it
        label = MACRO_LABELS.get(cells[name]["master"], cells[name]["master"])
        index = re.findall(r"\[(\d+)\]", name)
        text(label, x0 + 0.6, y1 - 3.6)
        if index:
            text(index[-1], x0 + 0.6, y1 - 7.0)

    # legend, right of the die
    legend_x = die[2] + 6.0
    row = 4.8
    y = die[3] - 5.0
    # Turaco-RTE, Turaco-RTE6
    first, _, rest = arguments.level.partition("_")
    text(f"{first.capitalize()}-{rest.upper()}", legend_x, y)
    y -= 4.6
    text(arguments.title, legend_x, y)
    y -= 3.4
    text("standard cells by unit", legend_x, y)
    y -= 6.0
    count_of = {key: len(members.get(key, [])) for key, _, _ in styles}
    for key, label, _ in styles:
        top.shapes(layer_of[key]).insert(box(legend_x, y, legend_x + 4.0, y + 3.0))
        top.shapes(macro_layer).insert(box(legend_x, y, legend_x + 4.0, y + 3.0))
        text(f"{label} ({count_of[key]})", legend_x + 5.4, y + 0.5)
        y -= row
    y -= 1.0
    top.shapes(macro_layer).insert(box(legend_x, y, legend_x + 4.0, y + 3.0))
    text(f"macro ({len(macros)})", legend_x + 5.4, y + 0.5)
    for line in ("traj trajectory bank, tab antenna", "table, osc oscillator file,", "cap capture buffer"):
        y -= 3.8
        text(line, legend_x, y)
    y -= 5.0
    text(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um", legend_x, y)

    # worst path and widest bus over the cells
    def label(string, x0, x1, y):
        # left of its box, or right of it where the die's west edge would cut it
        if x0 - die[0] < LABEL_UM:
            text(string, x1 + 1.5, y)
        else:
            text(string, x0 - 1.5, y, right=True)

    overlay_layer = layout.layer(103, 0)
    if spans:
        points = [kdb.DPoint(x, y) for _, x, y in spans["path_pins"]]
        top.shapes(overlay_layer).insert(kdb.DPath(points, 0.8))
        x0, y0, x1, y1 = spans["path"]["box"]
        label("worst setup path", x0, x1, y1 - 2.0)
        bus = spans["buses"][spans["widest"]]
        x0, y0, x1, y1 = bus["box"]
        frame = [kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1), kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)]
        top.shapes(overlay_layer).insert(kdb.DPath(frame, 0.6))
        label("widest bus", x0, x1, y0)
        y -= 4.0
        top.shapes(overlay_layer).insert(kdb.DBox(legend_x, y, legend_x + 4.0, y + 3.0))
        text(f"worst setup path ({spans['path']['slack']:+.1f} ps),", legend_x + 5.4, y + 0.5)
        y -= 3.8
        text(f"box of the widest bus (tap {spans['widest'][0]}", legend_x + 5.4, y + 0.5)
        y -= 3.8
        text(f"to combiner {spans['widest'][1]})", legend_x + 5.4, y + 0.5)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (key, _, colour) in enumerate(styles, start=1):
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    for number, colour, fill, width in ((100, "#000000", False, 2), (101, "#000000", False, 2), (102, "#000000", True, 0),
                                        (103, "#ff0000", True, 1)):
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    # the legend may reach below a small die
    extent = kdb.DBox(die[0] - 1.5, min(die[1], y - 1.0) - 1.5, legend_x + 72.0, die[3] + 1.5)
    height = int(round(arguments.width * extent.height() / extent.width()))
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, extent, False)
    if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
        stop(f"no picture written to {arguments.png}")
    say(f"wrote {arguments.png} ({arguments.width} x {height} px) and {arguments.report}")


if __name__ == "__main__":
    main()
