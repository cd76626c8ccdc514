# Scan outputs off a netlist
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the level's top module")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    source, target, top = arguments.netlist, arguments.output, arguments.top
    try:
        text = open(source).read()
    except OSError as error:
        sys.exit(f"remove-scan-outputs: cannot read {source}: {error}")

    # port list: the name and its comma
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        found = " ".join(re.findall(r"^\s*module\s+(\w+)", text, re.M)) or "none"
        sys.exit(f"remove-scan-outputs: no module {top} in {source} (modules: {found})")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"remove-scan-outputs: {top} in {source} has no port scan_out")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # declaration: an inner wire of the same width
    text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove-scan-outputs: no declaration 'output [7:0] scan_out' in {source}")

    open(target, "w").write(text)
    print(f"remove-scan-outputs: {len(ports)} ports of {top} kept, scan_out made a wire in {target}")


if __name__ == "__main__":
    main()
