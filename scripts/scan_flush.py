# Scan chain flush on a netlist
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
FLAVOURS = ("L", "SL")


def stop(message):
    print(f"scan-flush: cannot run: {message}")
    sys.exit(1)


def read_netlist(path, top):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != [top]:
        stop(f"{path} holds modules {' '.join(modules) or 'none'}, not the flat {top}")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*(?:\..*?)?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        instances[name.strip()] = (cell, pins)
    cells = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s", text, re.M))
    parsed = sum(1 for cell, _ in instances.values() if "_ASAP7_75t_" in cell)
    if cells != parsed:
        stop(f"parsed {parsed} of {cells} cell instances in {path}")
    return instances


def pass_through(cell):
    return re.match(r"^(BUF|INV|CKINV|HB)", cell) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the level's top, which the netlist and the bench hold")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True, help="platform folder of the kit")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True, help="folder for the models and the run")
    parser.add_argument("--simulate", required=True, help="simulator command, to which files and plusargs are added")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.bench] + arguments.macros:
        if not os.path.isfile(path):
            stop(f"missing input {path}")

    # netlist
    print(f"scan-flush: {arguments.top}, reading {arguments.netlist}")
    instances = read_netlist(arguments.netlist, arguments.top)
    if len(instances) < 1000:
        stop(f"the netlist holds {len(instances)} instances")
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    flops = [name for name, (cell, _) in instances.items() if cell.startswith("SDF")]
    print(f"scan-flush: {len(instances)} instances, {len(flops)} scan flops")

    # Clock pin of a flop back to its port; returns the number of inversions.
    def clock_inversions(net):
        inversions = 0
        for _ in range(100):
            if net not in drivers:
                return inversions
            name, _pin = drivers[net]
            cell, pins = instances[name]
            if cell.startswith("ICG"):
                net = pins["CLK"]
            elif pass_through(cell):
                inversions += "INV" in cell
                net = pins["A"]
            else:
                stop(f"clock of a flop passes {cell} {name}")
        stop("clock path too deep")

    # Next scan inputs from a net through buffers and inverters.
    def chain_loads(net, inversions):
        found = []
        stack = [(net, inversions)]
        while stack:
            current, odd = stack.pop()
            if re.fullmatch(r"scan_out\[\d\]", current):
                found.append(("port", current, odd))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", name, odd))
                elif pass_through(cell) and pin == "A":
                    stack.append((pins["Y"], odd ^ ("INV" in cell)))
        return found

    # trace each chain
    plusargs = []
    traced = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        order = []
        odd = 0
        ended = None
        while ended is None:
            found = chain_loads(net, odd)
            if len(found) != 1:
                stop(f"chain {chain} has {len(found)} loads after {len(order)} flops")
            kind, name, odd = found[0]
            if kind == "port":
                ended = name
                break
            if name in traced:
                stop(f"chain {chain} reaches {name} twice")
            traced.add(name)
            order.append(name)
            odd ^= 1
            net = instances[name][1]["QN"]
        if ended != f"scan_out[{chain}]":
            stop(f"chain {chain} ends at {ended}")
        if not order:
            stop(f"chain {chain} holds no flop")
        falling = []
        for name in order:
            cell, pins = instances[name]
            falling.append(cell.startswith("SDFL") != (clock_inversions(pins["CLK"]) % 2 == 1))
        leading = falling.index(False) if False in falling else len(falling)
        if any(falling[leading:]):
            stop(f"chain {chain} has a falling-edge flop after a rising-edge one")

        # A bit that enters a falling-edge flop first is half a cycle ahead.
        delay = len(order) if leading else len(order) + 1
        print(f"scan-flush: chain {chain}: {len(order)} flops, {leading} falling first, "
              f"{'inverting' if odd else 'not inverting'}, expected after {delay} cycles")
        plusargs += [f"+delay{chain}={delay}", f"+invert{chain}={odd}", f"+length{chain}={len(order)}"]
    if len(traced) != len(flops):
        stop(f"{len(flops) - len(traced)} scan flops are on no chain")

    # cell models of every flavour
    # The kit's models name the RVT cells only; LVT and SLVT copies are made for
    # the run, without the primitives, which the RVT files already define.
    models = os.path.join(arguments.work, "models")
    os.makedirs(models, exist_ok=True)
    kit = os.path.join(arguments.platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        stop(f"found {len(sources)} cell model files in {kit}")
    originals = sources + [os.path.join(kit, "empty.v")]
    files = list(originals)
    for flavour in FLAVOURS:
        for source in originals:
            text = open(source).read()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = os.path.join(models, f"{flavour}_{os.path.basename(source)}")
            open(target, "w").write(text)
            files.append(target)

    # simulation
    command = shlex.split(arguments.simulate) + files + arguments.macros + [arguments.netlist, arguments.bench] + plusargs
    log = os.path.join(arguments.work, "scan_flush.log")
    print(f"scan-flush: simulating, log in {log}")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    lines = [line.rstrip() for line in open(log) if line.startswith("scan-flush:")]
    for line in lines:
        print(line)
    passed = result.returncode == 0 and "scan-flush: PASS" in lines
    if not lines:
        print("scan-flush: the simulation printed nothing of the bench")
        for line in open(log).read().splitlines()[-20:]:
            print(f"  {line}")
    print(f"scan-flush: {'PASS' if passed else 'FAIL'} (simulator exit {result.returncode})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
