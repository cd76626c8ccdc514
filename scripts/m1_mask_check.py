# M1 mask of a metal-only change: start and final DEF against the cells' pins
"""Compares the M1 geometry of two routed DEFs.

The M1 mask is the union of the cells' M1 shapes, the M1 wires and the M1
enclosures of vias. Cells and places are those of the start (the frozen check
holds them). The mask is unchanged when no M1 wire differs and every V1 via that
is new or gone has its M1 enclosure inside the M1 shape of the cell pin below
it. Exit 0 only then; a parse failure, a missing via or macro, or any other
difference exits 1.
"""
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as kdb

CELL_LEFS = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
TECH_LEF = "asap7_tech_1x_201209.lef"
MACRO_LEF_PATTERNS = ["fakeram*.lef", "fakeregfile*.lef"]
LAYER = "M1"
ROW_BUCKET = 2000  # DEF units per bucket of the instance index


def fail(message):
    print(f"m1-mask-check: FAIL: {message}")
    sys.exit(1)


def read_lef(paths):
    """Macros (size, M1 shapes by pin) and vias (M1 rectangles) of LEF files, in microns."""
    macros = {}
    vias = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = via = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": collections.defaultdict(list)}
                    macros[words[1]] = macro
                    pin = layer = None
                elif words[0] == "VIA" and macro is None and len(words) >= 2 and words[1] not in ("RULE",):
                    via = []
                    vias[words[1]] = via
                    layer = None
                elif words[0] == "SIZE" and macro is not None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "OBS" and macro is not None:
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer == LAYER:
                    box = tuple(float(value) for value in words[1:5])
                    if macro is not None and pin is not None:
                        macro["pins"][pin].append(box)
                    elif via is not None:
                        via.append(box)
                elif words[0] == "END" and len(words) == 2:
                    if macro is not None and words[1] == pin:
                        pin = None
                    elif via is not None and len(words) == 2 and words[1] in vias:
                        via = None
                    elif macro is not None and words[1] in macros and macros[words[1]] is macro:
                        macro = None
    return macros, vias


def read_def(path, vias_from_lef):
    """Components and the M1 wires and M1-touching vias of every net."""
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS")
    dbu = int(units.group(1))
    # via name: M1 rectangles, or None for a generated via whose shapes are not read
    vias = dict((name, [tuple(round(v * dbu) for v in box) for box in boxes]) for name, boxes in vias_from_lef.items())
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            if "+ VIARULE" in body:
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
                if not layers:
                    fail(f"{path}: generated via {name} has no LAYERS")
                vias[name] = None if LAYER in (layers.group(1), layers.group(3)) else []
                continue
            vias[name] = [tuple(int(v) for v in match.group(2, 3, 4, 5)) for match in
                          re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
                          if match.group(1) == LAYER]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS")
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            fail(f"{path}: component {match.group(1)} is not placed")
        components[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    wires = set()
    via_places = set()
    all_wires = set()
    all_vias = set()
    for name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not section:
            fail(f"{path}: no {name}")
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\sNEW\s", section.group(1)):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] == "-":
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif word in vias:
                    if not points:
                        fail(f"{path}: via {word} without a point")
                    all_vias.add((word, points[-1][0], points[-1][1]))
                    if vias[word] is None or vias[word]:
                        via_places.add((word, points[-1][0], points[-1][1]))
                    index += 1
                elif word == ";":
                    break
                elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                elif word == "+":
                    break
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if layer == LAYER:
                        fail(f"{path}: an M1 patch (RECT) is not read")
                    index = words.index(")", index) + 1
                elif word in ("VIRTUAL", "TAPER"):
                    index += 1
                elif word in ("TAPERRULE", "STYLE"):
                    index += 2
                elif word.isdigit() and not points:
                    index += 1  # width of a special wire
                else:
                    fail(f"{path}: {name} word {word} after layer {layer} is not read")
            if len(points) >= 2:
                all_wires.add((layer, tuple(points)))
                if layer == LAYER:
                    wires.add((layer, tuple(points)))
    return dbu, components, wires, via_places, vias, all_wires, all_vias


def transformed(box, size, x, y, orient, dbu):
    """A macro rectangle (microns) at a DEF place and orientation, in DEF units."""
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    else:
        fail(f"orientation {orient} is not read")
    return kdb.Box(x + round(corners[0] * dbu), y + round(corners[1] * dbu), x + round(corners[2] * dbu), y + round(corners[3] * dbu))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = [os.path.join(args.lef_dir, TECH_LEF)] + [os.path.join(args.lef_dir, name) for name in CELL_LEFS]
    for pattern in MACRO_LEF_PATTERNS:
        lefs += sorted(glob.glob(os.path.join(args.lef_dir, pattern)))
    macros, lef_vias = read_lef(lefs)
    if "VIA12" not in lef_vias:
        fail("the technology LEF has no VIA12")
    print(f"m1-mask-check: {len(macros)} macros, {len(lef_vias)} vias from LEF")

    dbu, start_components, start_wires, start_vias, vias, start_all_wires, start_all_vias = read_def(args.start_def, lef_vias)
    print(f"m1-mask-check: start {len(start_components)} cells, {len(start_wires)} M1 wires, {len(start_vias)} vias on M1")
    final_dbu, final_components, final_wires, final_vias, final_via_defs, final_all_wires, final_all_vias = read_def(args.final_def, lef_vias)
    print(f"m1-mask-check: final {len(final_components)} cells, {len(final_wires)} M1 wires, {len(final_vias)} vias on M1")
    if final_dbu != dbu:
        fail("the two DEFs have different units")
    if final_components != start_components:
        fail("cells differ between the two DEFs")

    lines = []
    problems = 0
    for wire in sorted(start_wires ^ final_wires):
        problems += 1
        lines.append(f"M1 wire {'gone' if wire in start_wires else 'new'}: {wire[1]}")

    # instances by row bucket, for the cells under a via
    buckets = collections.defaultdict(list)
    for name, (master, x, y, orient) in start_components.items():
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF macro {master}")
        height = round(macros[master]["size"][1] * dbu)
        for bucket in range(y // ROW_BUCKET, (y + height) // ROW_BUCKET + 1):
            buckets[bucket].append(name)

    changed = sorted((place, "gone") for place in start_vias - final_vias)
    changed += sorted((place, "new") for place in final_vias - start_vias)
    covered = 0
    for (via, vx, vy), status in changed:
        boxes = (vias if status == "gone" else final_via_defs)[via]
        if boxes is None:
            fail(f"generated via {via} changed at {vx} {vy}, and its shapes are not read")
        enclosure = kdb.Region([kdb.Box(vx + b[0], vy + b[1], vx + b[2], vy + b[3]) for b in boxes])
        home = None
        for name in buckets[vy // ROW_BUCKET]:
            master, x, y, orient = start_components[name]
            macro = macros[master]
            for pin, pin_boxes in macro["pins"].items():
                shapes = kdb.Region([transformed(b, macro["size"], x, y, orient, dbu) for b in pin_boxes])
                if (enclosure - shapes).is_empty():
                    home = f"{name}/{pin}"
                    break
            if home:
                break
        if home:
            covered += 1
            lines.append(f"{via} {status} at {vx / dbu:.3f} {vy / dbu:.3f}: inside {home}")
        else:
            problems += 1
            lines.append(f"{via} {status} at {vx / dbu:.3f} {vy / dbu:.3f}: M1 enclosure outside every pin")

    new = len(final_vias - start_vias)
    gone = len(start_vias - final_vias)
    summary = (f"M1 wires changed {len(start_wires ^ final_wires)}; vias on M1 new {new}, gone {gone}; "
               f"enclosures inside a cell pin {covered} of {len(changed)}")
    # every layer's changed wires and vias: the masks of the revision
    layer_changes = collections.Counter(layer for layer, _ in start_all_wires ^ final_all_wires)
    via_changes = collections.Counter(via for via, _, _ in start_all_vias ^ final_all_vias)
    layer_lines = [f"wires on {layer} new or gone: {count}" for layer, count in sorted(layer_changes.items())]
    layer_lines += [f"vias {via} new or gone: {count}" for via, count in sorted(via_changes.items())]
    with open(args.report, "w") as report:
        report.write("# M1 mask: start and final DEF\n")
        report.write(f"# start {args.start_def}\n# final {args.final_def}\n")
        report.write("\n".join(lines) + "\n")
        report.write(summary + "\n")
        report.write("\n".join(layer_lines) + "\n")
    print(f"m1-mask-check: {summary}; list in {args.report}")
    for line in layer_lines:
        print(f"m1-mask-check: {line}")
    if problems:
        fail(f"{problems} changes of the M1 mask")
    print("m1-mask-check: PASS, the M1 mask is unchanged")


if __name__ == "__main__":
    main()
