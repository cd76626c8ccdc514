# SLVT share and M7 track use
import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

SLVT_LIMIT_PCT = 28.0
TOP_SHARE_LIMIT = 1.0 / 3.0
MACROS = ["fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64", "fakeram7_256x32"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def stop(message):
    print(f"final-layout-check: cannot run: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    if not match:
        stop(f"no {name} section")
    return match.group(0)


def hold_level(text, path, level):
    """Stop unless a DEF holds the level's design."""
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not match or match.group(1) != level:
        stop(f"{path} holds design {match.group(1) if match else 'none'}, not the level {level}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the part, which both DEFs must hold")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--placed-def", required=True, help="placed DEF, which holds the reserved M7 bands")
    parser.add_argument("--platform", required=True, help="platform folder of the kit")
    parser.add_argument("--out", required=True, help="figures file")
    arguments = parser.parse_args()

    for path in (arguments.layout, arguments.placed_def):
        if not os.path.isfile(path):
            stop(f"missing input {path}")
    print(f"final-layout-check: {arguments.level}, reading {arguments.layout}")
    text = open(arguments.layout).read()
    hold_level(text, arguments.layout, arguments.level)
    failures = 0
    figures = []

    def judge(name, figure, limit, passed):
        nonlocal failures
        failures += 0 if passed else 1
        figures.append(f"{name} {figure}")
        print(f"final-layout-check: {name:<26} {figure:<34} limit {limit:<10} {'pass' if passed else 'FAIL'}")

    # cells by threshold voltage
    counts = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    unknown = []
    components = section(text, "COMPONENTS")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
        master = match.group(1)
        if master in MACROS:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not flavour:
            unknown.append(master)
            continue
        counts[flavour.group(1)] += 1
    if unknown:
        stop(f"{len(unknown)} cells of no known flavour, such as {unknown[0]}")
    cells = sum(counts.values())
    if cells == 0:
        stop("no standard cells in the layout")
    share = 100.0 * counts["SL"] / cells
    print(f"final-layout-check: {cells} cells (SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}); "
          f"{physical} taps, fillers and decaps left out")
    judge("slvt_share_pct", f"{share:.2f} ({counts['SL']} of {cells})", f"<= {SLVT_LIMIT_PCT:g}",
          share <= SLVT_LIMIT_PCT)

    # reserved bands, as the floorplan laid them
    placed = open(arguments.placed_def).read()
    hold_level(placed, arguments.placed_def, arguments.level)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", placed)
    final_die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die or not final_die:
        stop("no DIEAREA")
    if die.groups() != final_die.groups():
        stop("the placed and the final layout have different outlines")
    die_y0, die_y1 = int(die.group(2)), int(die.group(4))
    bands = []
    for match in re.finditer(r"LAYER\s+M7\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section(placed, "BLOCKAGES")):
        x0, y0, x1, y1 = map(int, match.groups())
        if y0 <= die_y0 and y1 >= die_y1:
            bands.append((x0, x1))
    if not bands:
        stop(f"no reserved M7 band in {arguments.placed_def}")
    print(f"final-layout-check: {len(bands)} reserved M7 bands from the floorplan")

    # M7 tracks of the final layout
    track = re.search(r"TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+M7\s*;", text)
    if not track:
        stop("no vertical M7 tracks")
    first, count, step = map(int, track.groups())
    tracks = [first + index * step for index in range(count)]

    # every M7 shape: signal and supply wires, vias, pins
    lef = os.path.join(arguments.platform, "lef")
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = (
        [os.path.join(lef, "asap7_tech_1x_201209.lef")]
        + sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
        + [os.path.join(lef, f"{macro}.lef") for macro in MACROS])
    layout = kdb.Layout()
    layout.read(arguments.layout, options)
    top = layout.top_cell()
    shapes = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in ("M7", "M7.PIN"):
            shapes.insert(kdb.RecursiveShapeIterator(layout, top, index))
    if shapes.is_empty():
        stop("no M7 shape in the layout: the supply straps at least should be there")
    shapes.merge()
    scale = round(1 / layout.dbu / 1000)
    print(f"final-layout-check: {shapes.count()} merged M7 shapes")

    # shapes inside the bands
    band_region = kdb.Region([kdb.Box(x0 * scale, die_y0 * scale, x1 * scale, die_y1 * scale) for x0, x1 in bands])
    intruders = shapes & band_region
    judge("m7_shapes_in_bands", f"{intruders.count()} ({intruders.area() * layout.dbu ** 2:.3f} um2)", "0",
          intruders.is_empty())

    # A track is left for the top if no shape comes within half a wire width
    # and one spacing of its centre line (16 and 32 nm on M7), less 1 nm so
    # that a wire on the next track does not count.
    reach = 47 * scale
    free_in_bands = 0
    free_elsewhere = 0
    for x in tracks:
        window = kdb.Region(kdb.Box(x * scale - reach, die_y0 * scale, x * scale + reach, die_y1 * scale))
        if not (window & shapes).is_empty():
            continue
        if any(x0 <= x <= x1 for x0, x1 in bands):
            free_in_bands += 1
        else:
            free_elsewhere += 1
    top_share = free_in_bands / len(tracks)
    judge("m7_top_tracks", f"{free_in_bands} of {len(tracks)} ({100 * top_share:.1f}%)", ">= 33.3%",
          top_share >= TOP_SHARE_LIMIT)
    print(f"final-layout-check: {free_elsewhere} more tracks are free outside the bands (not reserved)")

    with open(arguments.out, "w") as output:
        output.write("\n".join(figures) + "\n")
    print(f"final-layout-check: {len(figures)} checks, {failures} failed")
    print("final-layout-check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
