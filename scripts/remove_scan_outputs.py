# Scan outputs off a netlist
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: remove_scan_outputs.py NETLIST OUTPUT")
    source, target = sys.argv[1], sys.argv[2]
    try:
        text = open(source).read()
    except OSError as error:
        sys.exit(f"remove-scan-outputs: cannot read {source}: {error}")

    # port list: the name and its comma
    header = re.search(r"module\s+turaco_rte\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove-scan-outputs: no module turaco_rte")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("remove-scan-outputs: turaco_rte has no port scan_out")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # declaration: an inner wire of the same width
    text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("remove-scan-outputs: no declaration 'output [7:0] scan_out'")

    open(target, "w").write(text)
    print(f"remove-scan-outputs: {len(ports)} ports kept, scan_out made a wire in {target}")


if __name__ == "__main__":
    main()
