# Per-lane skew report
import argparse
import os
import re
import sys
import textwrap

CORNERS = ("SS", "FF")
DAC_LANES = (0, 1, 2)


def stop(message):
    print(f"lane-report: cannot run: {message}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def span(values):
    return f"{min(values):+.1f} to {max(values):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the part, for the title")
    parser.add_argument("--stage", required=True, help="name of the database, for the title")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    parser.add_argument("figures", nargs="+", help="figure files of the clock check, one a corner")
    arguments = parser.parse_args()

    adc = {}
    dac = {}
    fclk = {}
    for path in arguments.figures:
        if not os.path.isfile(path):
            stop(f"missing input {path}")
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 4:
                stop(f"unparsed line in {path}: {line.strip()}")
            corner, mode, kind, name = words[:4]
            if mode != arguments.mode:
                continue
            values = {}
            for word in words[4:]:
                key, _, value = word.partition("=")
                values[key] = value
            if kind == "adc":
                edge = "falling" if "second_sample" in values["endpoint"] else "rising"
                entry = adc.setdefault((corner, name, edge), {"data": [], "clock": [], "difference": []})
                for key in entry:
                    entry[key].append(float(values[key]))
            elif kind == "dac":
                dac[(corner, name)] = {key: float(value) for key, value in values.items()}
            elif kind == "fclk":
                fclk[(corner, name)] = (float(values["early"]), float(values["late"]))
            elif kind not in ("core_clk", "gated"):
                stop(f"unknown kind {kind} in {path}")

    corners = sorted({key[0] for key in adc}, key=CORNERS.index)
    if corners != list(CORNERS):
        stop(f"ADC figures for corners {corners}, not {list(CORNERS)}")
    if len(dac) != 2 * 60 or len(fclk) != 2 * 3:
        stop(f"{len(dac)} DAC bits and {len(fclk)} forwarded clocks, 120 and 6 expected")

    title = f"Turaco-RTE per-lane skew report, {arguments.level}, {arguments.stage}"
    text = [title, "=" * len(title), ""]
    text.append(textwrap.fill(
        f"Mode {arguments.mode}, at the SS and FF corners. Times in ps, from the timer with OCV derates, late and "
        "early. ADC: pin-to-flop data delay minus adc_fclk pin-to-flop clock delay, limit +-100 ps. DAC: each "
        "bit's switching time after the launching core_clk edge, minus the forwarded clock's insertion, which puts "
        "the midpoint between forwarded clock edges at 0; window +-150 ps.", width=78, break_on_hyphens=False))
    text.append("")

    # summary
    rows = []
    for corner in CORNERS:
        differences = [value for (c, _, _), entry in adc.items() if c == corner for value in entry["difference"]]
        rows.append([corner, "ADC", "adc_fclk", "-", span(differences)])
        for lane in DAC_LANES:
            early, late = fclk[(corner, f"dac_fclk[{lane}]")]
            offsets = [value for (c, name), entry in dac.items() if c == corner and name.startswith(f"dac{lane}_")
                       for value in (entry["window_early"], entry["window_late"])]
            rows.append([corner, f"DAC {lane}", f"dac_fclk[{lane}]", f"{early:.1f} to {late:.1f}", span(offsets)])
    text += ["Summary", "-" * 7, "", table(["corner", "lane", "clock", "fclk insertion", "skew or window"], rows), ""]

    # ADC bits
    rows = []
    for corner in CORNERS:
        for (c, name, edge), entry in sorted(adc.items()):
            if c != corner:
                continue
            rows.append([corner, name, edge, span(entry["data"]), span(entry["clock"]), span(entry["difference"])])
    text += ["ADC lane", "-" * 8, "", table(["corner", "bit", "flop edge", "data", "clock", "difference"], rows), ""]

    # DAC bits
    rows = []
    for corner in CORNERS:
        for (c, name), entry in sorted(dac.items(), key=lambda item: (item[0][0], item[0][1])):
            if c != corner:
                continue
            rows.append([corner, name, f"{entry['switch_min']:.1f}", f"{entry['switch_max']:.1f}",
                         f"{entry['window_early']:+.1f}", f"{entry['window_late']:+.1f}"])
    text += ["DAC lanes", "-" * 9, "",
             table(["corner", "bit", "switch early", "switch late", "window early", "window late"], rows), ""]

    with open(arguments.out, "w") as output:
        output.write("\n".join(text))
    print(f"lane-report: {len(adc)} ADC capture flops and {len(dac)} DAC bits written to {arguments.out}")


if __name__ == "__main__":
    main()
