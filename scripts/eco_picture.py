# Picture of a functional ECO's new cells over the start layout
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# standard cell libraries, one a threshold voltage
CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
MACRO_LEF_PATTERNS = ["fakeram*.lef", "fakeregfile*.lef"]
# cells without logic, left out of the picture
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}
FILLER_CLASS = "CORE SPACER"

# classes of new cells, tested in this order
NEW_FILLER = re.compile(r"^ECO_FILLER_")
PATCH = re.compile(r"^eco_")
NEW_REGISTER = re.compile(r"^(g_dac\[\d+\]\.u_dac_lane\.(phase|pattern_on)|u_csr\.lane_test)")
SPARE_FLOP = re.compile(r"^spare_.*_flop$")
SPARE = re.compile(r"^spare_")
# patch cell names: eco_<region>_<signal>
PATCH_REGION = re.compile(r"^eco_([a-z]+\d*)_")
REGION_LABELS = {"lane0": "DAC lane 0", "lane1": "DAC lane 1", "lane2": "DAC lane 2", "csr": "CSR block"}

# classes: key, legend label, colour; drawn in this order, the last on top
START = ("start", "start cells", "#d4d4d4")
MARKERS = [
    ("spare", "spare gates", "#ffa726"),
    ("spare_flop", "spare flops", "#8e24aa"),
    ("other", "other new cells", "#00acc1"),
    ("patch", "patch cells", "#e53935"),
    ("register", "new registers", "#1e3cff"),
]
# smallest marker side (um): the new cells are 0.2 to 1.4 um wide, about 1 px at 1,200 px
MARKER_SIZE = 1.5
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def stop(message):
    print(f"eco-picture: cannot run: {message}")
    sys.exit(1)


def say(message):
    print(f"eco-picture: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(path, masters):
    """Size and class of each MACRO in a LEF."""
    name = None
    found = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2:
                name = fields[1]
                entry = {"class": None, "size": None}
            elif name is None:
                continue
            elif fields[0] == "CLASS" and entry["class"] is None:
                entry["class"] = " ".join(fields[1:]).rstrip(" ;").strip()
            elif fields[0] == "SIZE" and entry["size"] is None:
                if len(fields) < 4 or fields[2] != "BY":
                    stop(f"{path}:{number}: unparsed SIZE line")
                try:
                    entry["size"] = (float(fields[1]), float(fields[3]))
                except ValueError:
                    stop(f"{path}:{number}: unparsed SIZE line")
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                if entry["class"] is None or entry["size"] is None:
                    stop(f"{path}: macro {name} has no CLASS or SIZE")
                if name in masters and masters[name] != entry:
                    stop(f"{path}: macro {name} differs from its earlier definition")
                masters[name] = entry
                found += 1
                name = None
    if not found:
        stop(f"{path}: no macros")
    return found


def read_def(path, masters):
    """Die, units and placed components of a DEF, up to END COMPONENTS."""
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    units = None
    die = None
    declared = None
    cells = {}
    statement = []
    inside = False
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not inside:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        units = int(fields[3])
                    except (IndexError, ValueError):
                        stop(f"{path}:{number}: unparsed UNITS line")
                elif fields[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in fields if re.match(r"^-?\d+$", value)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        stop(f"{path}:{number}: unparsed DIEAREA line")
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif fields[:1] == ["COMPONENTS"]:
                    if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                        stop(f"{path}:{number}: unparsed COMPONENTS line")
                    declared = int(fields[1])
                    inside = True
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                if statement:
                    stop(f"{path}:{number}: component statement without its ';'")
                finished = True
                break
            statement.extend(fields)
            if not statement or statement[-1] != ";":
                continue
            cell = parse_component(path, number, statement[:-1], units, masters)
            if cell["name"] in cells:
                stop(f"{path}:{number}: component {cell['name']} listed twice")
            cells[cell["name"]] = cell
            statement = []
    if units is None or die is None:
        stop(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    if declared is None:
        stop(f"{path}: no COMPONENTS section")
    if not finished:
        stop(f"{path}: no END COMPONENTS (file cut short?)")
    if len(cells) != declared:
        stop(f"{path}: COMPONENTS declares {declared}, {len(cells)} read")
    # a file still being written lacks its last line
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 256))
        tail = handle.read().decode(errors="replace").split()
    if tail[-2:] != ["END", "DESIGN"]:
        stop(f"{path}: does not end with END DESIGN (file cut short?)")
    return {"die": tuple(value / units for value in die), "cells": cells}


def parse_component(path, number, tokens, units, masters):
    if units is None:
        stop(f"{path}:{number}: COMPONENTS before UNITS")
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


def new_class(name):
    if NEW_FILLER.match(name):
        return "filler"
    if PATCH.match(name):
        return "patch"
    if NEW_REGISTER.match(name):
        return "register"
    if SPARE_FLOP.match(name):
        return "spare_flop"
    if SPARE.match(name):
        return "spare"
    return "other"


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def where(box, die):
    """Thirds of the die that hold a box's centre."""
    x = ((box[0] + box[2]) / 2 - die[0]) / (die[2] - die[0])
    y = ((box[1] + box[3]) / 2 - die[1]) / (die[3] - die[1])
    row = "south" if y < 1 / 3 else "north" if y > 2 / 3 else "middle"
    column = "west" if x < 1 / 3 else "east" if x > 2 / 3 else "centre"
    return f"{row} {column}"


def thirds(boxes, die):
    """Boxes by third of the die height."""
    counts = collections.Counter()
    for box in boxes:
        y = ((box[1] + box[3]) / 2 - die[1]) / (die[3] - die[1])
        counts["south" if y < 1 / 3 else "north" if y > 2 / 3 else "middle"] += 1
    return ", ".join(f"{row} {counts[row]}" for row in ("south", "middle", "north"))


def box_text(box):
    return (f"({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f}), "
            f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")


def main():
    parser = argparse.ArgumentParser(description="picture of a functional ECO's new cells")
    parser.add_argument("--start-def", required=True, help="final DEF before the ECO")
    parser.add_argument("--def", dest="eco_def", required=True, help="final DEF after the ECO")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell and macro LEFs")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--report", required=True, help="figures to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    arguments = parser.parse_args()

    # inputs; a failed run leaves no old picture behind
    for path in (arguments.png, arguments.report):
        if os.path.isfile(path):
            os.remove(path)
    lefs = [os.path.join(arguments.lef_dir, name) for name in CELL_LEFS]
    for path in lefs:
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
    say(f"{len(masters)} masters from {len(lefs)} LEFs")
    say(f"reading {arguments.start_def}")
    start = read_def(arguments.start_def, masters)
    say(f"{len(start['cells'])} components")
    say(f"reading {arguments.eco_def}")
    eco = read_def(arguments.eco_def, masters)
    say(f"{len(eco['cells'])} components")
    if start["die"] != eco["die"]:
        stop(f"die areas differ: {start['die']} and {eco['die']}")
    die = eco["die"]

    # classes by name
    before, after = start["cells"], eco["cells"]
    common = before.keys() & after.keys()
    members = collections.defaultdict(list)
    for name in sorted(after.keys() - before.keys()):
        members[new_class(name)].append(name)
    drawn_new = sum(len(members[key]) for key, _, _ in MARKERS)
    if drawn_new == 0:
        stop(f"no new cells found: {arguments.eco_def} adds no component to {arguments.start_def} "
             f"beside {len(members['filler'])} fillers")
    macros = sorted(name for name, cell in after.items() if cell["class"] == "BLOCK")
    start_cells = sorted(name for name in common
                         if after[name]["class"] not in PHYSICAL_CLASSES and after[name]["class"] != "BLOCK")

    # start cells removed, moved or changed
    def is_filler(cell):
        return cell["class"] == FILLER_CLASS

    removed = sorted(before.keys() - after.keys())
    removed_fillers = [name for name in removed if is_filler(before[name])]
    removed_cells = [name for name in removed if not is_filler(before[name])]
    moved = sorted(name for name in common
                   if (before[name]["origin"], before[name]["orientation"])
                   != (after[name]["origin"], after[name]["orientation"]))
    moved_fillers = [name for name in moved if is_filler(before[name])]
    moved_cells = [name for name in moved if not is_filler(before[name])]
    remastered = sorted(name for name in common if before[name]["master"] != after[name]["master"])
    say(f"start cells {len(start_cells)}, macros {len(macros)}, "
        + ", ".join(f"{label} {len(members[key])}" for key, label, _ in MARKERS)
        + f", new fillers {len(members['filler'])}")
    say(f"start components removed {len(removed)} ({len(removed_fillers)} fillers), "
        f"moved {len(moved)} ({len(moved_fillers)} fillers), other master {len(remastered)}")

    # report
    lines = [
        "# new cells of a functional ECO",
        f"start DEF {arguments.start_def}",
        f"ECO DEF {arguments.eco_def}",
        f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um; components start {len(before)}, ECO {len(after)}",
        f"class start cells (in both, no fillers, taps or decaps) {len(start_cells)}",
        f"class macros {len(macros)}",
    ]
    for key, label, _ in reversed(MARKERS):
        lines.append(f"class {label} {len(members[key])}")
    lines.append(f"class new fillers (ECO_FILLER_*, not drawn) {len(members['filler'])}")
    lines.append(f"new cells drawn {drawn_new}")
    lines.append(f"start components removed {len(removed)}: fillers {len(removed_fillers)}, "
                 f"other cells {len(removed_cells)}")
    lines.append(f"start components moved {len(moved)}: fillers {len(moved_fillers)}, other cells {len(moved_cells)}")
    lines.append(f"start components with another master {len(remastered)}")
    findings = []
    if removed_cells:
        findings.append(f"finding: {len(removed_cells)} non-filler start cells removed, e.g. {removed_cells[:5]}")
    if moved_cells:
        findings.append(f"finding: {len(moved_cells)} non-filler start cells moved, e.g. {moved_cells[:5]}")
    if remastered:
        findings.append(f"finding: {len(remastered)} start cells with another master, e.g. {remastered[:5]}")
    lines.extend(findings)

    # patch cells by region
    regions = collections.defaultdict(list)
    for name in members["patch"]:
        match = PATCH_REGION.match(name)
        regions[match.group(1) if match else "unnamed"].append(name)
    for region in sorted(regions):
        boxes = [after[name]["box"] for name in regions[region]]
        box = bounding(boxes)
        lines.append(f"patch region {region} ({REGION_LABELS.get(region, 'no known region')}) cells "
                     f"{len(regions[region])} box {box_text(box)}, its centre in the {where(box, die)} ninth of the die; "
                     f"cells by third of the die height: {thirds(boxes, die)}")
    for name in members["register"]:
        cell = after[name]
        lines.append(f"new register {name} {cell['master']} at ({cell['origin'][0]:.2f}, {cell['origin'][1]:.2f}) "
                     f"{where(cell['box'], die)}")
    groups = collections.Counter(re.sub(r"^(spare_\d+)_.*", r"\1", name)
                                 for name in members["spare"] + members["spare_flop"])
    if groups:
        lines.append(f"spare groups {len(groups)}, cells a group {min(groups.values())} to {max(groups.values())}")
    prefixes = collections.Counter(re.sub(r"\d+$", "", name) for name in members["other"])
    for prefix, count in sorted(prefixes.items()):
        group = [name for name in members["other"] if re.sub(r"\d+$", "", name) == prefix]
        masters_used = collections.Counter(after[name]["master"] for name in group)
        lines.append(f"other new {prefix}* {count} box {box_text(bounding([after[name]['box'] for name in group]))}; "
                     + ", ".join(f"{master} {number}" for master, number in sorted(masters_used.items())))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[3:]:
        say(line)

    # picture
    say(f"drawing {arguments.png}")
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    styles = [START] + MARKERS
    layer_of = {key: layout.layer(number, 0) for number, (key, _, _) in enumerate(styles, start=1)}
    outline_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    def marker(box):
        # centred, at least MARKER_SIZE a side
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half_width = max(box[2] - box[0], MARKER_SIZE) / 2
        half_height = max(box[3] - box[1], MARKER_SIZE) / 2
        return kdb.DBox(x - half_width, y - half_height, x + half_width, y + half_height)

    for name in start_cells:
        top.shapes(layer_of["start"]).insert(kdb.DBox(*after[name]["box"]))
    for key, _, _ in MARKERS:
        for name in members[key]:
            top.shapes(layer_of[key]).insert(marker(after[name]["box"]))
    top.shapes(outline_layer).insert(kdb.DBox(*die))
    for name in macros:
        top.shapes(macro_layer).insert(kdb.DBox(*after[name]["box"]))

    def text(string, x, y):
        # the viewer's own font, a fixed size in pixels
        top.shapes(text_layer).insert(kdb.DText(string, x, y))

    # legend, right of the die
    legend_x = die[2] + 6.0
    row = 4.8
    y = die[3] - 5.0
    text("release 1.1 ECO: new cells", legend_x, y)
    y -= 4.6
    text(f"Turaco-RTE, layout {os.path.basename(os.path.dirname(os.path.abspath(arguments.eco_def)))}", legend_x, y)
    y -= 3.4
    text(f"on release 1.0, layout {os.path.basename(os.path.dirname(os.path.abspath(arguments.start_def)))}",
         legend_x, y)
    y -= 6.0
    count_of = {key: len(members[key]) for key, _, _ in MARKERS}
    count_of["start"] = len(start_cells)
    for key, label, _ in [START] + list(reversed(MARKERS)):
        top.shapes(layer_of[key]).insert(kdb.DBox(legend_x, y, legend_x + 4.0, y + 3.0))
        top.shapes(macro_layer).insert(kdb.DBox(legend_x, y, legend_x + 4.0, y + 3.0))
        text(f"{label} ({count_of[key]})", legend_x + 5.4, y + 0.5)
        y -= row
    top.shapes(macro_layer).insert(kdb.DBox(legend_x, y, legend_x + 4.0, y + 3.0))
    text(f"macros ({len(macros)})", legend_x + 5.4, y + 0.5)
    y -= row
    text(f"new fillers ({len(members['filler'])}), not drawn", legend_x + 5.4, y + 0.5)
    y -= row + 1.0
    text(f"new cells drawn {MARKER_SIZE:.1f} um or more a side;", legend_x, y)
    y -= 3.8
    text("other new cells by name", legend_x, y)
    y -= 3.8
    text("  " + ", ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes.items())), legend_x, y)
    y -= 3.8
    text(f"{'finding: ' if moved_cells or removed_cells else ''}start cells moved {len(moved_cells)}, "
         f"removed {len(removed_cells)}", legend_x, y)
    y -= 3.8
    text("(fillers, taps and decaps aside)", legend_x, y)
    y -= 5.0
    for region in sorted(regions):
        box = bounding([after[name]["box"] for name in regions[region]])
        text(f"patch {REGION_LABELS.get(region, region)}: {len(regions[region])} cells,", legend_x, y)
        y -= 3.8
        text(f"  box {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um", legend_x, y)
        y -= 3.8
        text(f"  by third: {thirds([after[name]['box'] for name in regions[region]], die)}", legend_x, y)
        y -= 4.2
    y -= 1.0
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
    for number, (key, _, colour) in enumerate(styles, start=1):
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16) if key == "start" else 0x000000
        node.dither_pattern = 0
        node.width = 0 if key == "start" else 1
        view.insert_layer(view.end_layers(), node)
    for number, colour, fill, width in ((100, "#000000", False, 2), (101, "#000000", False, 2),
                                        (102, "#000000", True, 0)):
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    extent = kdb.DBox(die[0] - 1.5, die[1] - 1.5, legend_x + 70.0, die[3] + 1.5)
    height = int(round(arguments.width * extent.height() / extent.width()))
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, extent, False)
    if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
        stop(f"no picture written to {arguments.png}")
    for line in findings:
        say(line)
    say(f"wrote {arguments.png} ({arguments.width} x {height} px, {os.path.getsize(arguments.png) // 1024} KB) "
        f"and {arguments.report}")


if __name__ == "__main__":
    main()
