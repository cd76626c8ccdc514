# Picture and tables of a metal-only ECO: spare cells used, nets changed
import argparse
import collections
import glob
import hashlib
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# libraries
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
MACRO_LEF_PATTERNS = ["fakeram*.lef", "fakeregfile*.lef"]
# cells without logic, left out of the picture
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}

# spare cells: spare_<group>_<cell>, one tie net a group
SPARE = re.compile(r"^spare_(\d+)_(.+)$")
SPARE_CELLS = ["inverter0", "inverter1", "buffer0", "buffer1", "nand0", "nand1", "nand2", "nor0", "nor1", "nor2",
               "aoi21", "oai21", "aoi22", "oai22", "ao22_0", "ao22_1", "flop", "tie"]
SPARE_GROUPS = 42
TIE_NET = "eco_n_spare_{group}_low"
# kind by master, the table's columns; the tie cell is no kind of spare logic
KINDS = [("inverter", r"^INVx"), ("buffer", r"^BUFx"), ("NAND2", r"^NAND2x"), ("NOR2", r"^NOR2x"),
         ("AOI21", r"^AOI21x"), ("OAI21", r"^OAI21x"), ("AOI22", r"^AOI22x"), ("OAI22", r"^OAI22x"),
         ("AO22", r"^AO22x"), ("flop", r"^(SDF|DFF)"), ("tie", r"^TIE")]
TABLE_KINDS = [kind for kind, _ in KINDS if kind != "tie"]
# regions by spare group, as the spare plan places them
REGIONS = [(0, 3, "DAC lane 0"), (4, 5, "combiner 0"), (6, 9, "DAC lane 1"), (10, 11, "combiner 1"),
           (12, 15, "DAC lane 2"), (16, 17, "combiner 2"), (18, 20, "csr"), (21, 41, "grid")]
NEW_NET = re.compile(r"^eco_m_")

# styles: key, legend label, colour; drawn in this order, the last on top
START = ("start", "start cells", "#d4d4d4")
CELL_STYLES = [
    ("spare_unused", "spare cells unused", "#ffb74d"),
    ("moved_pins", "cells with pins moved", "#fdd835"),
    ("spare_used", "spare cells used", "#d50000"),
]
WIRE_STYLES = [
    ("M1", "#616161"), ("M2", "#00897b"), ("M3", "#7cb342"), ("M4", "#8e24aa"),
    ("M5", "#1565c0"), ("M6", "#6d4c41"), ("M7", "#000000"),
]
VIA_STYLE = ("via", "#000000")
# smallest marker side in the full view (um): cells are 0.2 to 1.4 um wide, 1 to 2 px at 1,600 px
MARKER_SIZE = 1.5
# via drawn as a square of this side (um); the picture needs no via geometry
VIA_SIDE = 0.036
# south edge inset: lanes below this height (um)
SOUTH_LIMIT = 10.0
# csr insets: cells near the register block's corner (um), clusters apart by more than CLUSTER_GAP
CSR_WINDOW = (90.0, 120.0, 110.0, 150.0)
CLUSTER_GAP = 8.0
# csr insets under the legend: gap between them, greatest height (um)
CSR_GAP = 4.0
CSR_HEIGHT = 80.0
# smallest csr window side (um), for some context
INSET_SIDE = 6.0
# first layer number of the inset wires
INSET_LAYERS = 50
TITLE = "Release 1.2 metal-only ECO: spare cells used and nets changed"


def stop(message):
    print(f"eco-picture: cannot run: {message}")
    sys.exit(1)


def say(message):
    print(f"eco-picture: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(path, masters):
    """Size, class and pin directions of each MACRO in a LEF."""
    name = None
    pin = None
    found = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                name = fields[1]
                entry = {"class": None, "size": None, "pins": {}}
                pin = None
            elif name is None:
                continue
            elif fields[0] == "PIN" and len(fields) == 2:
                pin = fields[1]
                entry["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and fields[0] == "DIRECTION":
                entry["pins"][pin]["direction"] = fields[1].rstrip(";")
            elif pin is not None and fields[0] == "USE":
                entry["pins"][pin]["use"] = fields[1].rstrip(";")
            elif pin is not None and fields[:2] == ["END", pin]:
                pin = None
            elif fields[0] == "CLASS" and entry["class"] is None and pin is None:
                entry["class"] = " ".join(fields[1:]).rstrip(" ;").strip()
            elif fields[0] == "SIZE" and entry["size"] is None and pin is None:
                if len(fields) < 4 or fields[2] != "BY":
                    stop(f"{path}:{number}: unparsed SIZE line")
                try:
                    entry["size"] = (float(fields[1]), float(fields[3]))
                except ValueError:
                    stop(f"{path}:{number}: unparsed SIZE line")
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                if entry["class"] is None or entry["size"] is None:
                    stop(f"{path}: macro {name} has no CLASS or SIZE")
                for pin_name, pin_entry in entry["pins"].items():
                    if pin_entry["direction"] is None:
                        stop(f"{path}: pin {pin_name} of {name} has no DIRECTION")
                if name in masters and masters[name] != entry:
                    stop(f"{path}: macro {name} differs from its earlier definition")
                masters[name] = entry
                found += 1
                name = None
    if not found:
        stop(f"{path}: no macros")
    return found


def read_layer_widths(path):
    """Default width (um) of each routing layer."""
    widths = {}
    layer = None
    routing = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer, routing = fields[1], False
            elif layer and fields[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and fields[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(fields[1])
            elif layer and fields == ["END", layer]:
                layer = None
    for name, _ in WIRE_STYLES:
        if name not in widths:
            stop(f"{path}: no WIDTH for routing layer {name}")
    return widths


def statements(path, handle, first_number, section):
    """Statements of a DEF section as token lists, up to END <section>."""
    tokens = []
    start = first_number
    number = first_number
    for line in handle:
        number += 1
        fields = line.split()
        if not fields:
            continue
        if fields[:2] == ["END", section] and not tokens:
            return number
        if not tokens:
            start = number
            if fields[0] != "-":
                stop(f"{path}:{number}: unparsed {section} line '{line.strip()[:60]}'")
        tokens.extend(fields)
        if tokens[-1] == ";":
            yield start, tokens[:-1]
            tokens = []
    stop(f"{path}: no END {section} (file cut short?)")


def read_def(path, masters, keep_routing):
    """Die, regions, components, nets and special nets of a DEF."""
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    design = {"units": None, "die": None, "regions": {}, "cells": {}, "nets": {}, "special": {}}
    counts = {}
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                try:
                    design["units"] = int(fields[3])
                except (IndexError, ValueError):
                    stop(f"{path}:{number}: unparsed UNITS line")
            elif fields[0] == "DIEAREA":
                numbers = [int(value) for value in fields if re.match(r"^-?\d+$", value)]
                if len(numbers) < 4 or len(numbers) % 2:
                    stop(f"{path}:{number}: unparsed DIEAREA line")
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif fields[0] in ("REGIONS", "COMPONENTS", "NETS", "SPECIALNETS") and len(fields) == 3:
                section = fields[0]
                if not fields[1].isdigit() or fields[2] != ";":
                    stop(f"{path}:{number}: unparsed {section} line")
                if design["units"] is None:
                    stop(f"{path}:{number}: {section} before UNITS")
                declared = int(fields[1])
                read = 0
                walker = statements(path, handle, number, section)
                while True:
                    try:
                        line_number, tokens = next(walker)
                    except StopIteration as end:
                        number = end.value
                        break
                    read += 1
                    if section == "REGIONS":
                        parse_region(path, line_number, tokens, design)
                    elif section == "COMPONENTS":
                        cell = parse_component(path, line_number, tokens, design["units"], masters)
                        if cell["name"] in design["cells"]:
                            stop(f"{path}:{line_number}: component {cell['name']} listed twice")
                        design["cells"][cell["name"]] = cell
                    elif section == "NETS":
                        net = parse_net(path, line_number, tokens, keep_routing)
                        if net["name"] in design["nets"]:
                            stop(f"{path}:{line_number}: net {net['name']} listed twice")
                        design["nets"][net["name"]] = net
                    else:
                        name = unescape(tokens[1])
                        design["special"][name] = hashlib.sha1(" ".join(tokens).encode()).hexdigest()
                if read != declared:
                    stop(f"{path}: {section} declares {declared}, {read} read")
                counts[section] = read
            elif fields[:2] == ["END", "DESIGN"]:
                counts["END DESIGN"] = number
    if design["units"] is None or design["die"] is None:
        stop(f"{path}: no UNITS or DIEAREA")
    for section in ("COMPONENTS", "NETS", "SPECIALNETS", "END DESIGN"):
        if section not in counts:
            stop(f"{path}: no {section} (file cut short?)")
    units = design["units"]
    design["die"] = tuple(value / units for value in design["die"])
    return design


def parse_region(path, number, tokens, design):
    units = design["units"]
    numbers = [int(value) for value in tokens[2:] if re.match(r"^-?\d+$", value)]
    if len(numbers) < 4:
        stop(f"{path}:{number}: unparsed region {' '.join(tokens[:3])}")
    design["regions"][tokens[1]] = tuple(value / units for value in numbers[:4])


def parse_component(path, number, tokens, units, masters):
    if len(tokens) < 3 or tokens[0] != "-":
        stop(f"{path}:{number}: unparsed component {' '.join(tokens[:4])}")
    name, master = unescape(tokens[1]), tokens[2]
    if master not in masters:
        stop(f"{path}:{number}: master {master} of {name} is in no LEF read")
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            stop(f"{path}:{number}: unparsed component {name} at '{' '.join(tokens[index:index + 3])}'")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            group = tokens[index + 2:index + 7]
            if (len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTATIONS
                    or not all(re.match(r"^-?\d+$", value) for value in group[1:3])):
                stop(f"{path}:{number}: unparsed placement of {name}")
            place = (int(group[1]) / units, int(group[2]) / units, group[4], keyword)
            index += 7
        elif keyword in ("SOURCE", "REGION", "WEIGHT", "EEQMASTER"):
            index += 3
        else:
            stop(f"{path}:{number}: unknown component keyword {keyword} of {name}")
    if place is None:
        stop(f"{path}:{number}: component {name} is not placed")
    width, height = masters[master]["size"]
    x, y, orientation, status = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return {"name": name, "master": master, "class": masters[master]["class"], "orientation": orientation,
            "status": status, "origin": (x, y), "box": (x, y, x + width, y + height)}


# net keywords with one value, no routing
NET_SINGLE = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "SHIELDNET",
              "XTALK", "FREQUENCY"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def parse_net(path, number, tokens, keep_routing):
    """Pins and routing segments of one NETS statement."""
    if len(tokens) < 2 or tokens[0] != "-":
        stop(f"{path}:{number}: unparsed net {' '.join(tokens[:3])}")
    name = unescape(tokens[1])
    pins = set()
    segments = []
    index = 2
    count = len(tokens)
    # pins
    while index < count and tokens[index] == "(":
        if index + 3 >= count or tokens[index + 3] != ")":
            stop(f"{path}:{number}: unparsed pin of net {name}")
        pins.add((unescape(tokens[index + 1]), tokens[index + 2]))
        index += 4
        if tokens[index:index + 2] == ["+", "SYNTHESIZED"]:
            index += 2
    # options and routing
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            stop(f"{path}:{number}: unparsed net {name} at '{' '.join(tokens[index:index + 3])}'")
        keyword = tokens[index + 1]
        if keyword in NET_SINGLE:
            index += 3
        elif keyword in ROUTING:
            index = parse_routing(path, number, name, tokens, index + 2, keyword, segments)
        else:
            stop(f"{path}:{number}: unknown net keyword {keyword} of {name}")
    canonical = sorted(segment["key"] for segment in segments)
    digest = hashlib.sha1("\n".join(canonical).encode()).hexdigest()
    net = {"name": name, "pins": frozenset(pins), "routing": digest, "segments": len(segments)}
    if keep_routing:
        net["wires"] = segments
    return net


def parse_routing(path, number, name, tokens, index, status, segments):
    """Wire and via statements from ROUTED to the next '+' or the end."""
    count = len(tokens)
    first = True
    while index < count and tokens[index] != "+":
        if not first:
            if tokens[index] != "NEW":
                stop(f"{path}:{number}: unparsed routing of {name} at '{' '.join(tokens[index:index + 3])}'")
            index += 1
        first = False
        if index >= count:
            stop(f"{path}:{number}: routing of {name} ends after NEW")
        layer = tokens[index]
        index += 1
        elements = []
        rule = ""
        previous = None
        while index < count and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "TAPER":
                rule = "TAPER"
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                rule += f" {token} {tokens[index + 1]}"
                index += 2
            elif token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                if virtual:
                    index += 1
                close = tokens.index(")", index) if ")" in tokens[index:index + 6] else -1
                values = tokens[index + 1:close] if close > 0 else []
                if len(values) not in (2, 3):
                    stop(f"{path}:{number}: unparsed point in routing of {name}")
                try:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                except (TypeError, ValueError):
                    stop(f"{path}:{number}: unparsed point in routing of {name}")
                previous = (x, y)
                elements.append(("virtual" if virtual else "point", x, y, extension))
                index = close + 1
            elif token == "RECT":
                values = tokens[index + 1:index + 7]
                if len(values) != 6 or values[0] != "(" or values[5] != ")" or previous is None:
                    stop(f"{path}:{number}: unparsed RECT in routing of {name}")
                try:
                    elements.append(("rect", *(int(value) for value in values[1:5])))
                except ValueError:
                    stop(f"{path}:{number}: unparsed RECT in routing of {name}")
                index += 7
            elif re.match(r"^[A-Za-z_][\w\-\[\]]*$", token):
                if previous is None:
                    stop(f"{path}:{number}: via {token} before any point in routing of {name}")
                orientation = ""
                if index + 1 < count and tokens[index + 1] in ORIENTATIONS:
                    orientation = tokens[index + 1]
                    index += 1
                elements.append(("via", token, orientation))
                index += 1
            else:
                stop(f"{path}:{number}: unparsed routing of {name} at '{token}'")
        if not elements or elements[0][0] not in ("point", "virtual"):
            stop(f"{path}:{number}: routing statement of {name} on {layer} without a point")
        key = f"{status} {layer}{(' ' + rule.strip()) if rule else ''} " + " ".join(
            ",".join("" if value is None else str(value) for value in element) for element in elements)
        segments.append({"layer": layer, "elements": elements, "key": key})
    return index


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    stop(f"spare cell master {master} is no known kind")


def region_of(group):
    for low, high, label in REGIONS:
        if low <= group <= high:
            return label
    stop(f"spare group {group} is in no region")


def spare_cells(cells):
    """Spare cells by name: group, cell, kind."""
    spares = {}
    for name, cell in cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, member = int(match.group(1)), match.group(2)
        if member not in SPARE_CELLS:
            stop(f"spare {name} is no known spare cell")
        spares[name] = {"group": group, "cell": member, "kind": kind_of(cell["master"]),
                        "region": region_of(group)}
    return spares


def pin_nets(design):
    """Net of each (instance, pin)."""
    owner = {}
    for net in design["nets"].values():
        for pin in net["pins"]:
            owner[pin] = net["name"]
    return owner


def spare_use(name, spare, cell, masters, owner, nets):
    """Whether a spare cell is in the logic, and why."""
    tie = TIE_NET.format(group=spare["group"])
    pins = masters[cell["master"]]["pins"]
    reasons = []
    if spare["kind"] == "flop":
        if owner.get((name, "D")) != tie:
            reasons.append(f"D on {owner.get((name, 'D'), 'no net')}")
    elif spare["kind"] == "tie":
        for pin, entry in pins.items():
            if entry["direction"] == "OUTPUT":
                net = owner.get((name, pin))
                if net != tie:
                    reasons.append(f"{pin} on {net or 'no net'}")
                elif any(not (other == "PIN" or SPARE.match(other)
                              and int(SPARE.match(other).group(1)) == spare["group"])
                         for other, _ in nets[tie]["pins"]):
                    reasons.append(f"{tie} reaches other cells")
    else:
        for pin, entry in sorted(pins.items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = owner.get((name, pin))
            if entry["direction"] == "INPUT" and net != tie:
                reasons.append(f"{pin} on {net or 'no net'}")
            elif entry["direction"] == "OUTPUT" and net is not None:
                reasons.append(f"{pin} drives {net}")
    return reasons


def cell_changes(before, after):
    """Cells added, removed, renamed, moved or given another master."""
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    # a rename: one cell gone, one come, same master, place and orientation
    spot = {}
    for name in removed:
        cell = before[name]
        spot.setdefault((cell["master"], cell["origin"], cell["orientation"]), []).append(name)
    renamed = []
    for name in list(added):
        cell = after[name]
        key = (cell["master"], cell["origin"], cell["orientation"])
        if spot.get(key):
            old = spot[key].pop()
            renamed.append(f"{old} -> {name}")
            added.remove(name)
            removed.remove(old)
    common = sorted(before.keys() & after.keys())
    moved = [name for name in common
             if (before[name]["origin"], before[name]["orientation"])
             != (after[name]["origin"], after[name]["orientation"])]
    remastered = [f"{name} {before[name]['master']} -> {after[name]['master']}" for name in common
                  if before[name]["master"] != after[name]["master"]]
    status = collections.Counter(f"{before[name]['status']} -> {after[name]['status']}" for name in common
                                 if before[name]["status"] != after[name]["status"])
    return {"added": added, "removed": removed, "renamed": renamed, "moved": moved,
            "remastered": remastered}, status


def wire_shapes(segments, units, widths):
    """Boxes (um) of wires, patches and vias, by layer."""
    shapes = collections.defaultdict(list)
    lengths = collections.Counter()
    for segment in segments:
        layer = segment["layer"]
        half = widths.get(layer, 0.032) / 2
        last = None
        for element in segment["elements"]:
            if element[0] in ("point", "virtual"):
                x, y = element[1] / units, element[2] / units
                if element[0] == "point" and last is not None and (x, y) != last:
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    shapes[layer].append((x0 - half, y0 - half, x1 + half, y1 + half))
                    lengths[layer] += (x1 - x0) + (y1 - y0)
                last = (x, y)
            elif element[0] == "rect":
                shapes[layer].append((last[0] + element[1] / units, last[1] + element[2] / units,
                                      last[0] + element[3] / units, last[1] + element[4] / units))
            elif element[0] == "via":
                side = VIA_SIDE / 2
                shapes["via"].append((last[0] - side, last[1] - side, last[0] + side, last[1] + side))
    return shapes, lengths


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description="picture and tables of a metal-only ECO")
    parser.add_argument("--start-def", required=True, help="final DEF before the ECO")
    parser.add_argument("--def", dest="eco_def", required=True, help="final DEF after the ECO")
    parser.add_argument("--lef-dir", required=True, help="folder of the technology, cell and macro LEFs")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--report", required=True, help="tables to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    arguments = parser.parse_args()

    # inputs; a failed run leaves no old picture or report behind
    for path in (arguments.png, arguments.report):
        if os.path.isfile(path):
            os.remove(path)
    lefs = [os.path.join(arguments.lef_dir, name) for name in CELL_LEFS]
    tech_lef = os.path.join(arguments.lef_dir, TECH_LEF)
    for path in lefs + [tech_lef]:
        if not os.path.isfile(path):
            stop(f"missing input {path}")
    for pattern in MACRO_LEF_PATTERNS:
        found = sorted(glob.glob(os.path.join(arguments.lef_dir, pattern)))
        if not found:
            stop(f"no {pattern} in {arguments.lef_dir}")
        lefs.extend(found)
    for path in (arguments.start_def, arguments.eco_def):
        if not os.path.isfile(path):
            stop(f"missing input {path}")
    masters = {}
    for path in lefs:
        read_lef(path, masters)
    widths = read_layer_widths(tech_lef)
    say(f"{len(masters)} masters from {len(lefs)} LEFs, {len(widths)} routing layers")
    say(f"reading start {arguments.start_def}")
    start = read_def(arguments.start_def, masters, keep_routing=False)
    say(f"start: {len(start['cells'])} components, {len(start['nets'])} nets, {len(start['special'])} special nets")
    say(f"reading final {arguments.eco_def}")
    final = read_def(arguments.eco_def, masters, keep_routing=True)
    say(f"final: {len(final['cells'])} components, {len(final['nets'])} nets, {len(final['special'])} special nets")
    if start["die"] != final["die"]:
        stop(f"die areas differ: {start['die']} and {final['die']}")
    if start["units"] != final["units"]:
        stop(f"DEF units differ: {start['units']} and {final['units']}")
    die = final["die"]
    units = final["units"]
    before, after = start["cells"], final["cells"]

    # precondition: cells as they were
    changes, status = cell_changes(before, after)
    say("cells: " + ", ".join(f"{key} {len(value)}" for key, value in changes.items())
        + "; placement status changed " + (", ".join(f"{key} {value}" for key, value in sorted(status.items()))
                                           or "none"))
    if any(changes.values()):
        print("eco-picture: not a metal-only change: the final DEF differs from the start in its cells "
              "(the picture's precondition; the sign-off's frozen check judges the layout)")
        for key, value in changes.items():
            for entry in value[:10]:
                print(f"eco-picture:   {key}: {entry}")
            if len(value) > 10:
                print(f"eco-picture:   {key}: {len(value) - 10} more")
        sys.exit(1)

    # spares
    spares = spare_cells(after)
    if spares.keys() != spare_cells(before).keys():
        stop("the spare cells differ between start and final")
    findings = []
    groups = collections.Counter(spare["group"] for spare in spares.values())
    if len(groups) != SPARE_GROUPS or set(groups.values()) != {len(SPARE_CELLS)}:
        findings.append(f"finding: {len(groups)} spare groups of {min(groups.values(), default=0)} to "
                        f"{max(groups.values(), default=0)} cells, the plan has {SPARE_GROUPS} of {len(SPARE_CELLS)}")
    for group in groups:
        if TIE_NET.format(group=group) not in final["nets"]:
            stop(f"no tie net {TIE_NET.format(group=group)} in the final DEF")
    owner_before, owner_after = pin_nets(start), pin_nets(final)
    used = {}
    used_before = []
    for name in sorted(spares, key=lambda item: (spares[item]["group"], SPARE_CELLS.index(spares[item]["cell"]))):
        if use_reasons := spare_use(name, spares[name], after[name], masters, owner_after, final["nets"]):
            used[name] = use_reasons
        if spare_use(name, spares[name], before[name], masters, owner_before, start["nets"]):
            used_before.append(name)
    if used_before:
        findings.append(f"finding: {len(used_before)} spare cells already in the logic at the start, "
                        f"e.g. {used_before[:5]}")
    used_new = [name for name in used if name not in used_before]
    say(f"spare cells {len(spares)} in {len(groups)} groups; used {len(used_new)}")

    # pins of start cells on other nets
    moved_pins = []
    for pin in sorted(owner_before.keys() | owner_after.keys()):
        instance = pin[0]
        if instance == "PIN" or instance in spares:
            continue
        if owner_before.get(pin) != owner_after.get(pin):
            moved_pins.append((pin, owner_before.get(pin), owner_after.get(pin)))
    moved_cells = sorted({pin[0] for pin, _, _ in moved_pins})
    say(f"pins of start cells on another net {len(moved_pins)}, in {len(moved_cells)} cells")

    # changed nets
    nets_added = sorted(final["nets"].keys() - start["nets"].keys())
    nets_removed = sorted(start["nets"].keys() - final["nets"].keys())
    nets_pins, nets_routing = [], []
    for name in sorted(start["nets"].keys() & final["nets"].keys()):
        old, new = start["nets"][name], final["nets"][name]
        if old["pins"] != new["pins"]:
            nets_pins.append(name)
        elif old["routing"] != new["routing"]:
            nets_routing.append(name)
    changed = sorted(nets_added + nets_pins + nets_routing)
    special_changed = sorted(name for name in start["special"].keys() | final["special"].keys()
                             if start["special"].get(name) != final["special"].get(name))
    unnamed = [name for name in nets_added if not NEW_NET.match(name)]
    if unnamed:
        findings.append(f"finding: {len(unnamed)} new nets not named eco_m_*, e.g. {unnamed[:5]}")
    say(f"changed nets {len(changed) + len(nets_removed)}: new {len(nets_added)}, pins changed {len(nets_pins)}, "
        f"routing only {len(nets_routing)}, removed {len(nets_removed)}; special nets changed {len(special_changed)}")
    wires = collections.defaultdict(list)
    layer_length = collections.Counter()
    net_figures = {}
    for name in changed:
        shapes, lengths = wire_shapes(final["nets"][name]["wires"], units, widths)
        for layer, boxes in shapes.items():
            wires[layer].extend(boxes)
        layer_length.update(lengths)
        net_figures[name] = lengths
    off_layers = sorted(layer for layer in layer_length if layer not in ("M2", "M3", "M4", "M5", "M6"))
    if off_layers:
        findings.append(f"finding: changed nets have wires on {', '.join(off_layers)}, outside M2 to M6")

    # report
    lines = [
        "# Metal-only ECO: spare cells used and nets changed",
        f"start DEF {os.path.abspath(arguments.start_def)}",
        f"final DEF {os.path.abspath(arguments.eco_def)}",
        f"LEF folder {os.path.abspath(arguments.lef_dir)}",
        f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um; components start {len(before)}, final {len(after)}; "
        f"nets start {len(start['nets'])}, final {len(final['nets'])}",
        "",
        "## Cells (the picture's precondition; the sign-off's frozen check judges the layout)",
        "cells " + ", ".join(f"{key} {len(value)}" for key, value in changes.items()),
        "placement status changed (not a move): "
        + (", ".join(f"{key} {value}" for key, value in sorted(status.items())) or "none"),
        "",
        f"## Used spare cells: {len(used_new)} of {len(spares)}",
        "rule: a gate is used when an input leaves its group's tie net or its output drives a net;",
        "a flop when D leaves the tie net; a tie cell when its net reaches other cells",
        f"{'group':>5}  {'cell':<10} {'region':<11} {'master':<20} nets on its pins",
    ]
    for name in used_new:
        spare = spares[name]
        cell = after[name]
        pins = masters[cell["master"]]["pins"]
        nets_text = " ".join(f"{pin}={owner_after.get((name, pin), '-')}" for pin in sorted(pins)
                             if pins[pin]["use"] not in ("POWER", "GROUND"))
        lines.append(f"{spare['group']:>5}  {spare['cell']:<10} {spare['region']:<11} {cell['master']:<20} {nets_text}")
    lines += ["", "## Spare cells left (unused) by region",
              f"{'region':<11} {'groups':>6} " + " ".join(f"{kind:>8}" for kind in TABLE_KINDS)
              + f" {'total':>6} {'used':>5}"]
    totals = collections.Counter()
    for low, high, label in REGIONS:
        left = collections.Counter(spare["kind"] for name, spare in spares.items()
                                   if spare["region"] == label and name not in used)
        taken = sum(1 for name in used_new if spares[name]["region"] == label)
        row_total = sum(left[kind] for kind in TABLE_KINDS)
        totals.update({kind: left[kind] for kind in TABLE_KINDS})
        totals["total"] += row_total
        totals["used"] += taken
        lines.append(f"{label:<11} {f'{low}-{high}':>6} " + " ".join(f"{left[kind]:>8}" for kind in TABLE_KINDS)
                     + f" {row_total:>6} {taken:>5}")
    lines.append(f"{'all':<11} {f'0-{SPARE_GROUPS - 1}':>6} " + " ".join(f"{totals[kind]:>8}" for kind in TABLE_KINDS)
                 + f" {totals['total']:>6} {totals['used']:>5}")
    ties_used = [name for name in used_new if spares[name]["kind"] == "tie"]
    lines.append(f"tie cells (not counted above) {sum(1 for s in spares.values() if s['kind'] == 'tie')}, "
                 f"used {len(ties_used)}")
    lines += ["", f"## Pins of start cells on another net: {len(moved_pins)} in {len(moved_cells)} cells"]
    for (instance, pin), old, new in moved_pins:
        lines.append(f"{instance} {pin} ({after[instance]['master']}): {old or 'no net'} -> {new or 'no net'}")
    lines += ["", f"## Changed nets: {len(changed) + len(nets_removed)}",
              f"new {len(nets_added)}, pin list changed {len(nets_pins)}, routing only changed {len(nets_routing)}, "
              f"removed {len(nets_removed)}; special nets changed {len(special_changed)}",
              "final wire length of the changed nets by layer: "
              + ", ".join(f"{layer} {layer_length[layer]:.2f} um" for layer in sorted(layer_length)),
              f"{'net':<40} {'change':<13} wire length by layer (um)"]
    for name in changed:
        change = "new" if name in nets_added else "pins" if name in nets_pins else "routing"
        lengths = net_figures[name]
        lines.append(f"{name:<40} {change:<13} "
                     + (", ".join(f"{layer} {lengths[layer]:.2f}" for layer in sorted(lengths)) or "no wire"))
    for name in nets_removed:
        lines.append(f"{name:<40} {'removed':<13} -")
    for name in special_changed:
        lines.append(f"{name:<40} {'special':<13} -")
    if findings:
        lines += [""] + findings
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"used spare cells by region: " + ", ".join(
        f"{label} {sum(1 for name in used_new if spares[name]['region'] == label)}" for _, _, label in REGIONS))
    say(f"spare cells left {totals['total']} (ties aside): "
        + ", ".join(f"{kind} {totals[kind]}" for kind in TABLE_KINDS))
    for line in findings:
        say(line)

    # picture
    say(f"drawing {arguments.png}")
    start_cells = [after[name]["box"] for name in sorted(after)
                   if after[name]["class"] not in PHYSICAL_CLASSES and after[name]["class"] != "BLOCK"
                   and name not in spares and name not in moved_cells]
    macros = [after[name]["box"] for name in sorted(after) if after[name]["class"] == "BLOCK"]
    boxes = {
        "start": start_cells,
        "spare_unused": [after[name]["box"] for name in spares if name not in used],
        "moved_pins": [after[name]["box"] for name in moved_cells],
        "spare_used": [after[name]["box"] for name in used],
    }
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    wire_keys = [layer for layer, _ in WIRE_STYLES]
    styles = ([(START[0], START[2], "cell")] + [(key, colour, "cell") for key, _, colour in CELL_STYLES]
              + [(layer, colour, "wire") for layer, colour in WIRE_STYLES] + [(VIA_STYLE[0], VIA_STYLE[1], "wire")])
    layer_of = {key: layout.layer(number, 0) for number, (key, _, _) in enumerate(styles, start=1)}
    # inset wires: own layers, thinner lines
    inset_layer_of = {key: layout.layer(INSET_LAYERS + number, 0) for number, (key, _, shape) in
                      enumerate(styles, start=1) if shape == "wire"}
    outline_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    title_layer = layout.layer(103, 0)
    window_layer = layout.layer(104, 0)

    def marker(box):
        # centred, at least MARKER_SIZE a side
        x, y = centre(box)
        half_width = max(box[2] - box[0], MARKER_SIZE) / 2
        half_height = max(box[3] - box[1], MARKER_SIZE) / 2
        return kdb.DBox(x - half_width, y - half_height, x + half_width, y + half_height)

    def text(string, x, y):
        # the viewer's own font, a fixed size in pixels
        top.shapes(text_layer).insert(kdb.DText(string, x, y))

    # full view
    for box in boxes["start"]:
        top.shapes(layer_of["start"]).insert(kdb.DBox(*box))
    for key, _, _ in CELL_STYLES:
        for box in boxes[key]:
            top.shapes(layer_of[key]).insert(marker(box))
    for layer in wire_keys + ["via"]:
        for box in wires.get(layer, []):
            top.shapes(layer_of[layer]).insert(kdb.DBox(*box))
    top.shapes(outline_layer).insert(kdb.DBox(*die))
    for box in macros:
        top.shapes(macro_layer).insert(kdb.DBox(*box))

    # lane insets: each lane region's south edge
    south = [box for key in ("spare_used", "moved_pins") for box in boxes[key] if centre(box)[1] < SOUTH_LIMIT]
    windows = []
    lanes = sorted((region for name, region in final["regions"].items() if name.startswith("lane_dac")),
                   key=lambda region: region[0])
    for number, region in enumerate(lanes):
        members = [box for box in south if region[0] <= centre(box)[0] <= region[2]]
        if members:
            low = max(die[1], bounding(members)[1] - 1.0)
            high = min(SOUTH_LIMIT, bounding(members)[3] + 1.0)
            windows.append((f"DAC lane {number}", (region[0] - 0.5, low, region[2] + 0.5, high)))
    covered = [box for box in south if any(inside(centre(box), window) for _, window in windows)]
    if len(covered) != len(south):
        rest = [box for box in south if box not in covered]
        box = bounding(rest)
        windows.append(("south edge", (box[0] - 1.0, box[1] - 1.0, box[2] + 1.0, box[3] + 1.0)))
    # csr corner: one window a cluster of cells, clusters apart by more than CLUSTER_GAP in y
    near = (CSR_WINDOW[0] - 10, CSR_WINDOW[1] - 10, CSR_WINDOW[2] + 10, CSR_WINDOW[3] + 10)
    north = sorted((box for key in ("spare_used", "moved_pins") for box in boxes[key] if inside(centre(box), near)),
                   key=lambda box: box[1])
    clusters = []
    for box in north:
        if clusters and box[1] - bounding(clusters[-1])[3] <= CLUSTER_GAP:
            clusters[-1].append(box)
        else:
            clusters.append([box])
    csr_windows = []
    for number, cluster in enumerate(clusters):
        box = bounding(cluster)
        x, y = centre(box)
        half_width = max(box[2] - box[0] + 2.0, INSET_SIDE) / 2
        half_height = max(box[3] - box[1] + 2.0, INSET_SIDE) / 2
        csr_windows.append((f"csr {number + 1}", (x - half_width, y - half_height, x + half_width, y + half_height)))

    # layout of the sheet (um): die, legend right of it, csr inset under the legend, lane insets below, one a row
    legend_x = die[2] + 6.0
    sheet_right = legend_x + 80.0
    row_width = sheet_right - die[0]
    lane_scale = min((row_width / (window[2] - window[0]) for _, window in windows), default=1.0)
    placed = []
    y = die[1] - 10.0
    for label, window in windows:
        y -= (window[3] - window[1]) * lane_scale
        placed.append((label, window, lane_scale, (die[0], y)))
        y -= 10.0
    # csr windows side by side under the legend, bottoms on the die's
    if csr_windows:
        column = sheet_right - 6.0 - legend_x - CSR_GAP * (len(csr_windows) - 1)
        csr_scale = min(column / sum(window[2] - window[0] for _, window in csr_windows),
                        CSR_HEIGHT / max(window[3] - window[1] for _, window in csr_windows))
        x = legend_x
        for label, window in csr_windows:
            placed.append((label, window, csr_scale, (x, die[1] + 2.0)))
            x += (window[2] - window[0]) * csr_scale + CSR_GAP

    def clip(box, window):
        return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))

    for index, (label, window, scale, origin) in enumerate(placed):
        letter = chr(ord("A") + index)

        def move(box):
            return kdb.DBox(origin[0] + (box[0] - window[0]) * scale, origin[1] + (box[1] - window[1]) * scale,
                            origin[0] + (box[2] - window[0]) * scale, origin[1] + (box[3] - window[1]) * scale)

        for key in ["start"] + [key for key, _, _ in CELL_STYLES]:
            for box in boxes[key]:
                part = clip(box, window)
                if part[0] < part[2] and part[1] < part[3]:
                    top.shapes(layer_of[key]).insert(move(part))
        for layer in wire_keys + ["via"]:
            for box in wires.get(layer, []):
                part = clip(box, window)
                if part[0] <= part[2] and part[1] <= part[3]:
                    top.shapes(inset_layer_of[layer]).insert(move(part))
        for box in macros:
            part = clip(box, window)
            if part[0] < part[2] and part[1] < part[3]:
                top.shapes(macro_layer).insert(move(part))
        frame = move(window)
        top.shapes(outline_layer).insert(frame)
        top.shapes(window_layer).insert(kdb.DBox(*window))
        top.shapes(text_layer).insert(kdb.DText(letter, window[0] - 3.0, window[3] - 2.0))
        top.shapes(text_layer).insert(kdb.DText(f"{letter}: {label}, {scale:.1f}x, um", frame.left, frame.top + 4.6))
        top.shapes(text_layer).insert(kdb.DText(f"x {window[0]:.1f}-{window[2]:.1f}, y {window[1]:.1f}-{window[3]:.1f}",
                                                frame.left, frame.top + 1.0))

    # title
    generator = kdb.TextGenerator.default_generator()
    title = generator.text(TITLE, layout.dbu, 6.0)
    title_box = title.bbox()
    shift = kdb.Trans(int(round(die[0] / layout.dbu)) - title_box.left,
                      int(round((die[3] + 4.0) / layout.dbu)) - title_box.bottom)
    top.shapes(title_layer).insert(title.transformed(shift))
    title_top = die[3] + 4.0 + title_box.height() * layout.dbu

    # legend, right of the die
    row = 4.8
    y = die[3] - 5.0
    text(f"Turaco-RTE, layout {os.path.basename(os.path.dirname(os.path.abspath(arguments.eco_def)))}", legend_x, y)
    y -= 3.6
    text(f"on release 1.1, layout {os.path.basename(os.path.dirname(os.path.abspath(arguments.start_def)))}",
         legend_x, y)
    y -= 6.0
    count_of = {key: len(value) for key, value in boxes.items()}
    for key, label, colour in [START] + list(reversed(CELL_STYLES)):
        top.shapes(layer_of[key]).insert(kdb.DBox(legend_x, y, legend_x + 4.0, y + 3.0))
        top.shapes(macro_layer).insert(kdb.DBox(legend_x, y, legend_x + 4.0, y + 3.0))
        ties = sum(1 for name, spare in spares.items() if spare["kind"] == "tie" and name not in used)
        note = f", {ties} ties among them" if key == "spare_unused" else ""
        text(f"{label} ({count_of[key]}{note})", legend_x + 5.4, y + 0.5)
        y -= row
    top.shapes(macro_layer).insert(kdb.DBox(legend_x, y, legend_x + 4.0, y + 3.0))
    text(f"macros ({len(macros)})", legend_x + 5.4, y + 0.5)
    y -= row
    text(f"changed nets ({len(changed)}), final wires:", legend_x, y + 0.5)
    y -= row
    swatch_x = legend_x
    for layer, colour in WIRE_STYLES:
        if layer_length[layer] <= 0:
            continue
        top.shapes(layer_of[layer]).insert(kdb.DBox(swatch_x, y + 1.2, swatch_x + 4.0, y + 1.8))
        text(layer, swatch_x + 4.6, y + 0.5)
        swatch_x += 12.0
    y -= row + 1.0
    text(f"cells drawn {MARKER_SIZE:.1f} um or more a side;", legend_x, y)
    y -= 3.8
    text("insets A to " + chr(ord("A") + len(placed) - 1) + ": true cell sizes", legend_x, y)
    y -= 3.8
    text(f"cells added, removed, moved or resized 0", legend_x, y)
    y -= 3.8
    text(f"pins of start cells moved {len(moved_pins)}", legend_x, y)
    y -= 3.8
    text(f"spares left {totals['total']} of {totals['total'] + totals['used']} (ties aside)", legend_x, y)
    y -= 3.8
    text(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um", legend_x, y)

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
    for number, (key, colour, shape) in enumerate(styles, start=1):
        for source, width in ((number, 0 if key == "start" else 2 if shape == "wire" else 1),
                              (INSET_LAYERS + number, 1)):
            if source > INSET_LAYERS and shape != "wire":
                continue
            node = klay.LayerPropertiesNode()
            node.source = f"{source}/0@{index + 1}"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(colour[1:], 16) if key == "start" or shape == "wire" else 0x000000
            node.dither_pattern = 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
    for number, colour, fill, width in ((100, "#000000", False, 2), (101, "#000000", False, 2),
                                        (102, "#000000", True, 0), (103, "#000000", True, 0),
                                        (104, "#000000", False, 1)):
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    bottom = min(origin[1] for _, _, _, origin in placed) - 1.5
    extent = kdb.DBox(die[0] - 1.5, bottom, sheet_right + 1.5, title_top + 2.0)
    height = int(round(arguments.width * extent.height() / extent.width()))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, extent, False)
    if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
        stop(f"no picture written to {arguments.png}")
    say(f"wrote {arguments.png} ({arguments.width} x {height} px, {os.path.getsize(arguments.png) // 1024} KB) "
        f"and {arguments.report}")


if __name__ == "__main__":
    main()
