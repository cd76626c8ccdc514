# Memory clock gates marked on the layout picture
import argparse
import re
import sys

import klayout.lay as klay

# The picture shows the die with a 4 um margin at 0.3 um a pixel (flow/picture.tcl).
MARGIN_UM = 4.0
RESOLUTION_UM = 0.3
RING_PIXELS = (9, 12)
COLOUR = 0xFFFFEB3B


def stop(message):
    print(f"mark-gates: cannot run: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--gates", type=int, default=13)
    arguments = parser.parse_args()

    # die and gate places from the DEF
    text = open(arguments.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        stop(f"no UNITS or DIEAREA in {arguments.def_path}")
    dbu = float(units.group(1))
    die_x0 = int(die.group(1)) / dbu
    die_y1 = int(die.group(4)) / dbu
    # by the end of their names, after any level path (u_rte. in the derivative)
    gates = re.findall(r"- (\S*u_clock_gate\.u_cell) ICG\w+\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
    print(f"mark-gates: {len(gates)} memory clock gates in {arguments.def_path}")
    if len(gates) != arguments.gates:
        stop(f"found {len(gates)} memory clock gates, not {arguments.gates}")

    # a ring round each gate
    picture = klay.PixelBuffer.read_png(arguments.png)
    width, height = picture.width(), picture.height()
    for name, x, y in gates:
        column = (int(x) / dbu - die_x0 + 1.3 + MARGIN_UM) / RESOLUTION_UM
        row = (die_y1 + MARGIN_UM - int(y) / dbu - 0.135) / RESOLUTION_UM
        inner, outer = RING_PIXELS
        for dy in range(-outer, outer + 1):
            for dx in range(-outer, outer + 1):
                if not inner * inner <= dx * dx + dy * dy <= outer * outer:
                    continue
                px, py = int(round(column + dx)), int(round(row + dy))
                if 0 <= px < width and 0 <= py < height:
                    picture.set_pixel(px, py, COLOUR)
    picture.write_png(arguments.png)
    print(f"mark-gates: {len(gates)} rings drawn on {arguments.png}")


if __name__ == "__main__":
    main()
