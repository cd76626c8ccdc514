#!/usr/bin/env python3
# Test vector generator
import argparse
import json
import random
import sys
from pathlib import Path

import turaco_model as tm

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
VECTOR_DIR = ROOT / "tb" / "vectors"
GENERATOR = "model/gen_vectors.py"

SCHEDULES = (("latest", None), ("earliest", None), ("random", 1), ("random", 2))

# ID of the part of each size: turaco_rte at 4, turaco_rte6 at 6
PART_IDS = {4: 0x52544503, 6: 0x52543601}

# ADC sample j enters x at n = 64 * start + offset + j; the first skip
# samples are lost while the elastic buffer starts; a saturation of output m
# is counted in cycle m + lag, and output m belongs to the frame of cycle
# m + select
ALIGNMENTS = (
    {"offset": 6, "skip": 6, "select": 6, "lag": 12},
    {"offset": 2, "skip": 0, "select": 0, "lag": 4},
    {"offset": 12, "skip": 10, "select": 12, "lag": 20},
    {"offset": 24, "skip": 16, "select": 3, "lag": 16},
)

PULSE_SHAPE = (20, 80, 127, 80, 20)
PULSE_DIRECTIONS = ((127, 0), (90, 90), (0, 127), (-90, 90),
                    (-127, 0), (-90, -90), (0, -127), (90, -90))


def log(message):
    print(f"gen_vectors: {message}", flush=True)


# case expansion

def register_address(name):
    if isinstance(name, int):
        return name
    if name in tm.REGISTER_NAMES:
        return tm.REGISTER_NAMES[name]
    return int(name, 0)


def interpolate(value, i, count):
    """Field i of count: scalar, [first, last] or {"cycle": [...]}."""
    if isinstance(value, dict):
        values = value["cycle"]
        return values[i % len(values)]
    if isinstance(value, list):
        first, last = value
        if count == 1:
            return first
        return first + (last - first) * i // (count - 1)
    return value


def index_range(index):
    if isinstance(index, list):
        return list(range(index[0], index[1] + 1))
    return [index]


class Expander:
    """Turns case operations into single host accesses."""

    def __init__(self):
        self.accesses = []
        self.compare = []
        self.stage = None
        self.latest = None
        self.adc_start = None

    def add(self, frame, kind, addr, data=0, compare=True):
        self.accesses.append((frame, kind, addr, data))
        self.compare.append(kind == tm.KIND_READ and compare)
        if addr == tm.ADDR_STAGE and kind == tm.KIND_WRITE:
            self.stage = data
        if kind != tm.KIND_WRITE and is_word_window(addr):
            self.stage = None
        if self.latest is None:
            arrival = frame
        else:
            arrival = max(frame, self.latest[0] + tm.access_budget(self.latest[1]))
        self.latest = (arrival, addr)

    def ended(self):
        """First frame by which every access so far has ended."""
        if self.latest is None:
            return 0
        return self.latest[0] + tm.access_budget(self.latest[1])

    def resolve(self, frame):
        """Frame as a number, "after[+K]" or "adc+K"."""
        if isinstance(frame, int):
            return frame
        base, _, extra = frame.partition("+")
        extra = int(extra) if extra else 0
        if base == "after":
            return self.ended() + extra
        if base == "adc":
            if self.adc_start is None:
                raise ValueError("frame relative to the ADC start before it is set")
            return self.adc_start + extra
        raise ValueError(f"bad frame {frame}")

    def write64(self, frame, addr, word):
        high = word >> 32
        if self.stage != high:
            self.add(frame, tm.KIND_WRITE, tm.ADDR_STAGE, high)
            frame += 2
        self.add(frame, tm.KIND_WRITE, addr, word & 0xFFFFFFFF)

    def read64(self, frame, addr, compare):
        kind = tm.KIND_READ if compare else tm.KIND_READ_NO_COMPARE
        self.add(frame, kind, addr, compare=compare)
        self.add(frame, kind, tm.ADDR_STAGE, compare=compare)
        self.stage = None

    def operation(self, op):
        frame = self.resolve(op["frame"])
        compare = op.get("check", True)
        if "adc_start" in op:
            self.adc_start = frame
        elif "write" in op:
            self.add(frame, tm.KIND_WRITE, register_address(op["write"]), op["data"])
        elif "read" in op:
            kind = tm.KIND_READ if compare else tm.KIND_READ_NO_COMPARE
            self.add(frame, kind, register_address(op["read"]), compare=compare)
        elif "segment" in op:
            spec = dict(op["segment"])
            base = bank_base(spec.pop("bank"))
            index = spec.pop("index")
            self.write64(frame, base + index, tm.segment_word(**spec))
        elif "trajectory" in op:
            self.trajectory(frame, op["trajectory"])
        elif "oscillator" in op:
            spec = dict(op["oscillator"])
            indices = index_range(spec.pop("index"))
            for i, k in enumerate(indices):
                fields = {name: interpolate(value, i, len(indices))
                          for name, value in spec.items()}
                self.write64(frame, tm.ADDR_OSC + k, tm.oscillator_word(**fields))
        elif "antenna" in op:
            spec = dict(op["antenna"])
            base = tm.ADDR_TABLE[spec.pop("table")]
            indices = index_range(spec.pop("index"))
            for i, k in enumerate(indices):
                fields = {name: interpolate(value, i, len(indices))
                          for name, value in spec.items()}
                self.add(frame, tm.KIND_WRITE, base + k, tm.table_word(**fields))
        elif "read_word" in op:
            spec = op["read_word"]
            space = spec["space"]
            if space == "osc":
                base = tm.ADDR_OSC
            elif space == "capture":
                base = tm.ADDR_CAPTURE
            else:
                base = bank_base(space)
            self.read64(frame, base + spec["index"], compare)
        else:
            raise ValueError(f"unknown operation {op}")

    def trajectory(self, frame, spec):
        base = bank_base(spec["bank"])
        first = spec["first"]
        count = spec["count"]
        last_next = spec.get("next_last", first)
        for i in range(count):
            fields = {name: interpolate(spec.get(name, 0), i, count)
                      for name in ("delay", "angle", "gain", "phase_step", "dwell")}
            fields["next"] = first + i + 1 if i < count - 1 else last_next
            self.write64(frame, base + first + i, tm.segment_word(**fields))


def is_word_window(addr):
    return (tm.ADDR_BANK_A <= addr < tm.ADDR_OSC + tm.OSC_ENTRIES
            or tm.ADDR_CAPTURE <= addr < tm.ADDR_CAPTURE + 256)


def bank_base(name):
    return {"A": tm.ADDR_BANK_A, "B": tm.ADDR_BANK_B}[name]


# ADC stimulus

def adc_samples(spec, start, frames):
    count = (frames + 1 - start) * tm.FRAME_CYCLES
    rng = random.Random(spec.get("seed", 1))
    samples = [(0, 0)] * count
    for burst in spec["bursts"]:
        first, last = burst["frames"]
        low = max(0, first * tm.FRAME_CYCLES)
        high = min(count, last * tm.FRAME_CYCLES)
        kind = burst["kind"]
        if kind == "random":
            amplitude = burst["amplitude"]
            for j in range(low, high):
                samples[j] = (rng.randint(-amplitude, amplitude),
                              rng.randint(-amplitude, amplitude))
        elif kind == "constant":
            value = tuple(burst["value"])
            for j in range(low, high):
                samples[j] = value
        elif kind == "pulses":
            period = burst["period"]
            amplitude = burst["amplitude"]
            noise = burst.get("noise", 0)
            for j in range(low, high):
                samples[j] = (rng.randint(-noise, noise), rng.randint(-noise, noise))
            for j in range(low, high - len(PULSE_SHAPE) + 1, period):
                cos_part, sin_part = PULSE_DIRECTIONS[rng.randrange(8)]
                for k, shape in enumerate(PULSE_SHAPE):
                    level = amplitude * shape // 127
                    noise_i, noise_q = samples[j + k]
                    samples[j + k] = (clip8(level * cos_part // 127 + noise_i),
                                      clip8(level * sin_part // 127 + noise_q))
        else:
            raise ValueError(f"unknown ADC burst kind {kind}")
    return samples


def clip8(value):
    return min(max(value, -128), 127)


def capture_samples(adc, start, alignment):
    base = start * tm.FRAME_CYCLES + alignment["offset"]
    return {base + j: value for j, value in enumerate(adc)
            if j >= alignment["skip"] and value != (0, 0)}


def saturation_cycles(params, samples, frames, alignment):
    first = min(samples) if samples else 0
    last = frames * tm.FRAME_CYCLES
    _, saturated = tm.output_samples(samples, params, first, last,
                                     alignment["select"])
    return [[m + alignment["lag"] for m in cycles] for cycles in saturated]


# vector files

def param_lines(params, n_scat):
    lines = []
    for p in params:
        shift = p.shift[0] | p.shift[1] << 4 | p.shift[2] << 8
        lines.append(f"{shift:022X}")
        for s in range(n_scat):
            word = p.enable[s] << 84 | p.delay[s] << 72
            for a in range(tm.ANTENNAS):
                p_i, p_q = p.phasor[s][a]
                word |= ((p_i & 0xFFF) << 12 | (p_q & 0xFFF)) << (48 - 24 * a)
            lines.append(f"{word:022X}")
    return lines


def write_file(path, header, lines):
    path.write_text("\n".join([header] + lines) + "\n")


def generate(case_path, out_dir, n_scat_override=None):
    name = case_path.stem
    case = json.loads(case_path.read_text())
    n_scat = n_scat_override or case.get("n_scat", tm.N_SCAT_DEFAULT)
    if n_scat not in PART_IDS:
        raise ValueError(f"{name}: no part has N_SCAT {n_scat}")
    # the model reads ID_VALUE; give it this part's ID for the case
    model_id = tm.ID_VALUE
    tm.ID_VALUE = PART_IDS[n_scat]
    try:
        generate_part(case, name, n_scat, out_dir)
    finally:
        tm.ID_VALUE = model_id


def generate_part(case, name, n_scat, out_dir):
    expander = Expander()
    for op in case["ops"]:
        expander.operation(op)
    accesses = expander.accesses
    start = expander.adc_start
    if start is None:
        raise ValueError(f"{name}: no adc_start operation")
    frames = start + case["run_frames"]
    adc = adc_samples(case["adc"], start, frames)
    log(f"{name}: N_SCAT {n_scat}, {frames} frames, ADC from frame {start}, "
        f"{len(accesses)} host accesses")

    # params under every schedule
    reference = None
    arrival_sets = []
    for mode, seed in SCHEDULES:
        arrivals = tm.schedule(accesses, mode, random.Random(seed))
        last = arrivals[-1] + tm.access_budget(accesses[-1][2]) if accesses else 0
        if last > frames:
            raise tm.ModelError(f"{name}: host accesses end by frame {last}, "
                                f"after the run of {frames} frames")
        params, _ = tm.run_case(accesses, frames, n_scat, start, arrivals)
        keys = [p.key() for p in params]
        if reference is None:
            reference = (params, keys)
        elif keys != reference[1]:
            frame = next(f for f, (a, b) in enumerate(zip(keys, reference[1])) if a != b)
            raise tm.ModelError(f"{name}: params of frame {frame} depend on "
                                f"host access timing ({mode} schedule)")
        arrival_sets.append((mode, arrivals))
    params = reference[0]
    log(f"{name}: params agree under {len(SCHEDULES)} access schedules")

    # read data under every schedule and sample alignment
    needs_saturation = any(tm.ADDR_SAT_COUNT <= a[2] < tm.ADDR_SAT_COUNT + 3
                           for a in accesses)
    alignments = ALIGNMENTS if needs_saturation else ALIGNMENTS[:1]
    expected = None
    for alignment in alignments:
        saturation = None
        if needs_saturation:
            samples = capture_samples(adc, start, alignment)
            cycles = saturation_cycles(params, samples, frames, alignment)
        for mode, arrivals in arrival_sets:
            if needs_saturation:
                saturation = tm.SaturationEvents(cycles)
            _, results = tm.run_case(accesses, frames, n_scat, start, arrivals,
                                     saturation)
            values = [r.value for r in results]
            if expected is None:
                expected = values
                continue
            for i, compare in enumerate(expander.compare):
                if compare and values[i] != expected[i]:
                    raise tm.ModelError(
                        f"{name}: read {i} of {accesses[i][2]:#06x} depends on "
                        f"timing ({mode} schedule, alignment {alignment})")
    if needs_saturation:
        log(f"{name}: SAT_COUNT reads agree under {len(alignments)} alignments")

    host_lines = []
    for i, (frame, kind, addr, data) in enumerate(accesses):
        if kind != tm.KIND_WRITE:
            if expander.compare[i] and expected[i] is None:
                raise tm.ModelError(f"{name}: read {i} of {addr:#06x} in frame "
                                    f"{frame} cannot be predicted")
            data = expected[i] or 0
        host_lines.append(f"{frame:04X}{kind:01X}{addr:04X}{data:08X}")
    host_lines.append("FFFF" + "0" * 13)

    # output statistics
    samples = capture_samples(adc, start, ALIGNMENTS[0])
    low = start * tm.FRAME_CYCLES
    high = frames * tm.FRAME_CYCLES
    outputs, saturated = tm.output_samples(samples, params, low, high,
                                           ALIGNMENTS[0]["select"])
    active = sum(1 for sample in outputs[0] if sample != (0, 0))
    rates = ", ".join(f"{100.0 * len(saturated[a]) / (high - low):.2f}%"
                      for a in range(tm.ANTENNAS))
    log(f"{name}: {active} of {high - low} antenna 0 samples nonzero, "
        f"saturated {rates}")

    folder = out_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// generated by {GENERATOR} from tests/cases/{name}.json"
    write_file(folder / "host.mem", header, host_lines)
    write_file(folder / "params.mem", header, param_lines(params, n_scat))
    write_file(folder / "adc.mem", header,
               [f"{i & 0xFF:02X}{q & 0xFF:02X}" for i, q in adc])
    case_values = (n_scat, len(params), start, len(adc), frames)
    write_file(folder / "case.mem", header, [f"{v:08X}" for v in case_values])
    log(f"{name}: wrote {folder}")


def main():
    parser = argparse.ArgumentParser(description="Write tb/vectors from tests/cases")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", type=Path, default=VECTOR_DIR)
    parser.add_argument("--n-scat", type=int, default=None)
    args = parser.parse_args()

    if args.cases:
        paths = [CASE_DIR / f"{name}.json" for name in args.cases]
    else:
        paths = sorted(CASE_DIR.glob("*.json"))
    if not paths:
        log("no cases found")
        return 1
    failed = 0
    for path in paths:
        try:
            generate(path, args.out, args.n_scat)
        except (tm.ModelError, ValueError, KeyError) as error:
            log(f"{path.stem}: FAILED: {error}")
            failed += 1
    log(f"{len(paths) - failed} cases written, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
