"""Summary of a core_clk sink table: spread, gated pins and late branches."""

import argparse
import statistics
import sys


def read_table(path):
    """Return the sinks of a table written by clock_table.tcl."""
    sinks = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"clock-table: {path}:{number}: {len(fields)} fields, not 4")
            kind, pin, late, chain = fields
            if kind not in ("flop", "macro", "gated"):
                sys.exit(f"clock-table: {path}:{number}: unknown kind {kind}")
            cells = []
            for entry in chain.split(" "):
                parts = entry.split(",")
                if len(parts) != 7:
                    sys.exit(f"clock-table: {path}:{number}: chain entry {entry!r} unparsed")
                cells.append(parts)
            sinks.append({"kind": kind, "pin": pin, "late": float(late), "chain": cells})
    if len(sinks) < 1000:
        sys.exit(f"clock-table: {path} holds {len(sinks)} sinks")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--late", type=int, default=12, help="late registers listed")
    parser.add_argument("--branches", type=int, default=12, help="late and early leaf branches listed")
    args = parser.parse_args()
    sinks = read_table(args.table)

    lates = [sink["late"] for sink in sinks]
    latest = max(sinks, key=lambda sink: sink["late"])
    earliest = min(sinks, key=lambda sink: sink["late"])
    print(f"sinks {len(sinks)}: late {min(lates):.1f} to {max(lates):.1f} ps, skew {max(lates) - min(lates):.1f} ps")
    print(f"  latest {latest['kind']} {latest['pin']} {latest['late']:.1f}; earliest {earliest['kind']} {earliest['pin']} {earliest['late']:.1f}")
    for kind in ("flop", "macro", "gated"):
        values = [sink["late"] for sink in sinks if sink["kind"] == kind]
        if values:
            print(f"  {kind:5s} {len(values):5d}: {min(values):.1f} to {max(values):.1f} ps, mean {statistics.mean(values):.1f}")
    flops = sorted(sink["late"] for sink in sinks if sink["kind"] == "flop")
    for share in (0.001, 0.01, 0.99, 0.999):
        print(f"  flop {share * 100:5.1f}% point {flops[int(share * (len(flops) - 1))]:.1f} ps")

    print("gated and macro pins, with their gate or copy and its driver")
    for sink in sorted((s for s in sinks if s["kind"] != "flop"), key=lambda s: s["late"]):
        gate, driver = sink["chain"][0], sink["chain"][1] if len(sink["chain"]) > 1 else None
        text = f"  {sink['late']:6.1f} {sink['pin']:58s} {gate[1]} at ({gate[2]}, {gate[3]}) in {gate[6]}"
        if driver:
            text += f"; from {driver[0]} {driver[1]} at ({driver[2]}, {driver[3]}) fanout {driver[4]} wire {driver[5]} um in {driver[6]}"
        print(text)

    branches = {}
    for sink in sinks:
        if sink["kind"] != "flop":
            continue
        leaf = sink["chain"][0]
        branches.setdefault(leaf[0], {"leaf": leaf, "above": sink["chain"][1:], "late": []})["late"].append(sink["late"])
    print(f"leaf branches {len(branches)}")
    ordered = sorted(branches.values(), key=lambda branch: max(branch["late"]))
    def show(branch):
        leaf = branch["leaf"]
        parent = branch["above"][0] if branch["above"] else None
        text = (f"  {min(branch['late']):6.1f}..{max(branch['late']):6.1f} {leaf[0]} {leaf[1]} at ({leaf[2]}, {leaf[3]}) "
                f"fanout {leaf[4]} wire {leaf[5]} um in {leaf[6]}")
        if parent:
            text += f"; parent {parent[0]} {parent[1]} fanout {parent[4]} wire {parent[5]} in {parent[6]}"
        text += f"; depth {len(branch['above']) + 1}"
        print(text)
    print(" latest")
    for branch in reversed(ordered[-args.branches:]):
        show(branch)
    print(" earliest")
    for branch in ordered[:args.branches]:
        show(branch)

    # registers by the tree's second level below the root: {name: [lates]}
    upper = {}
    for sink in sinks:
        if sink["kind"] != "flop" or len(sink["chain"]) < 3:
            continue
        cell = sink["chain"][-3]
        entry = upper.setdefault(cell[0], {"cell": cell, "late": [], "gated": 0})
        entry["late"].append(sink["late"])
        if any(link[1].startswith("ICG") for link in sink["chain"]):
            entry["gated"] += 1
    print(f"registers by second-level branch ({len(upper)} branches)")
    for entry in sorted(upper.values(), key=lambda e: -max(e["late"])):
        cell = entry["cell"]
        print(f"  {min(entry['late']):6.1f}..{max(entry['late']):6.1f} mean {statistics.mean(entry['late']):6.1f} "
              f"{len(entry['late']):5d} flops ({entry['gated']} behind register clock gates) below {cell[0]} {cell[1]} "
              f"at ({cell[2]}, {cell[3]}) fanout {cell[4]} wire {cell[5]} um in {cell[6]}")

    print("latest registers")
    for sink in sorted((s for s in sinks if s["kind"] == "flop"), key=lambda s: -s["late"])[:args.late]:
        print(f"  {sink['late']:6.1f} {sink['pin']} via {' < '.join(cell[0] + '(' + cell[6] + ')' for cell in sink['chain'][:3])}")


if __name__ == "__main__":
    main()
