# Turaco-RTE reference model

from sine_table import sin10, cos10

N_SCAT_DEFAULT = 4
LATENCY = 19
D_MAX = 1024 - LATENCY
FRAME_CYCLES = 64
ANTENNAS = 3
OSC_ENTRIES = 64
BANK_SEGMENTS = 1024
TABLE_ENTRIES = 256
ID_VALUE = 0x52544503      # release 1.2; 1.1 read 0x52544502, 1.0 read 0x52544501
SAT_COUNT_MAX = 0xFFFF

# register addresses
ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_STATUS = 0x0002
ADDR_SCAT_EN = 0x0003
ADDR_SHIFT = 0x0004
ADDR_FRAME = 0x0005
ADDR_LANE_TEST = 0x0006
ADDR_SAT_COUNT = 0x0008
ADDR_START = 0x0010
ADDR_STAGE = 0x0030
ADDR_BANK_A = 0x1000
ADDR_BANK_B = 0x1400
ADDR_OSC = 0x1800
ADDR_TABLE = (0x1C00, 0x1D00, 0x1E00)
ADDR_CAPTURE = 0x2000

REGISTER_NAMES = {
    "ID": ADDR_ID,
    "CTRL": ADDR_CTRL,
    "STATUS": ADDR_STATUS,
    "SCAT_EN": ADDR_SCAT_EN,
    "SHIFT": ADDR_SHIFT,
    "FRAME": ADDR_FRAME,
    "LANE_TEST": ADDR_LANE_TEST,
    "SAT_COUNT0": ADDR_SAT_COUNT,
    "SAT_COUNT1": ADDR_SAT_COUNT + 1,
    "SAT_COUNT2": ADDR_SAT_COUNT + 2,
    "STAGE": ADDR_STAGE,
}
REGISTER_NAMES.update({f"START{s}": ADDR_START + s for s in range(8)})

# STATUS bits
STICKY_BITS = {
    "eb_overflow": 0,
    "eb_underflow": 1,
    "eb_stall": 2,
    "unmapped": 3,
    "delay_clamped": 4,
    "active_write": 5,
    "tap_miss": 6,
}
BIT_EB_RUNNING = 8
BIT_ACTIVE_BANK = 9
BIT_SWAP_PENDING = 10
EB_FLAGS = ("eb_overflow", "eb_underflow", "eb_stall")

# host access kinds in host.mem
KIND_READ = 0
KIND_WRITE = 1
KIND_READ_NO_COMPARE = 2

# frames after the ADC start by which the elastic buffer runs
EB_SETTLE_FRAMES = 2

# lane test pattern
PATTERN_EVEN = 0x333
PATTERN_ODD = 0x0CC
LANE_TEST_DELAY = 2
LANE_TEST_MASK = 0xF
LANE_BITS = 0x7
MARK_BIT = 3
DAC_BITS = 10
DAC_MASK = (1 << DAC_BITS) - 1

# marked codes of even cycles (release 1.2); odd cycles carry their complements
MARKED_I = 0x332
MARKED_Q = 0x331


class ModelError(Exception):
    """A case that the model cannot predict exactly."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(total, shift):
    if shift == 0:
        return total
    return (total + (1 << (shift - 1))) >> shift


def saturate(value):
    return min(max(value, -512), 511)


def segment_fields(word):
    return {
        "delay": word & 0x3FF,
        "angle": (word >> 10) & 0xFF,
        "gain": (word >> 18) & 0xFFF,
        "phase_step": (word >> 30) & 0xFFFF,
        "next": (word >> 46) & 0x3FF,
        "dwell": (word >> 56) & 0xFF,
    }


def segment_word(delay=0, angle=0, gain=0, phase_step=0, next=0, dwell=0):
    return ((delay & 0x3FF)
            | (angle & 0xFF) << 10
            | (gain & 0xFFF) << 18
            | (phase_step & 0xFFFF) << 30
            | (next & 0x3FF) << 46
            | (dwell & 0xFF) << 56)


def oscillator_word(phase=0, step=0, amp=0, owner=0, on=0, spare=0):
    return ((phase & 0xFFFF)
            | (step & 0xFFFF) << 16
            | (amp & 0xFFF) << 32
            | (owner & 0x7) << 44
            | (on & 1) << 47
            | (spare & 0xFFFF) << 48)


def table_word(phase=0, gain=0, spare=0):
    return (phase & 0xFFFF) | (gain & 0xFFF) << 16 | (spare & 0xF) << 28


def phasor(gain, table_gain, theta):
    amplitude = (gain * table_gain) >> 13
    index = (theta & 0xFFFF) >> 6
    p_i = (amplitude * cos10(index) + 1024) >> 11
    p_q = (amplitude * sin10(index) + 1024) >> 11
    return p_i, p_q


def oscillator_term(amp, phase):
    return (amp * sin10((phase & 0xFFFF) >> 6)) >> 9


class FrameParams:
    """Parameters that apply to the output samples of one frame."""

    def __init__(self, n_scat):
        self.shift = [0, 0, 0]
        self.enable = [0] * n_scat
        self.delay = [0] * n_scat
        self.phasor = [[(0, 0)] * ANTENNAS for _ in range(n_scat)]

    def copy(self):
        other = FrameParams(len(self.enable))
        other.shift = list(self.shift)
        other.enable = list(self.enable)
        other.delay = list(self.delay)
        other.phasor = [list(row) for row in self.phasor]
        return other

    def key(self):
        return (tuple(self.shift), tuple(self.enable), tuple(self.delay),
                tuple(tuple(row) for row in self.phasor))


class ReadResult:
    """Read data, filled when the access completes."""

    def __init__(self):
        self.value = None
        self.done = False

    def set(self, value):
        self.value = value
        self.done = True


class Model:
    """Frame-level model of the motion engine and the register map."""

    def __init__(self, n_scat=N_SCAT_DEFAULT, adc_start_frame=None):
        if not 3 <= n_scat <= 6:
            raise ValueError("N_SCAT must be 3 to 6")
        self.n_scat = n_scat
        self.adc_start_frame = adc_start_frame
        self.frame = -1

        # registers
        self.scat_en = 0
        self.shift = 0
        self.start = [0] * n_scat
        self.stage = 0
        self.lane_test = 0
        self.sticky = {name: 0 for name in STICKY_BITS}
        for name in EB_FLAGS:
            self.sticky[name] = None
        self.sticky_set_frame = {}

        # macros; None marks a word never written
        self.banks = [[None] * BANK_SEGMENTS, [None] * BANK_SEGMENTS]
        self.oscillators = [None] * OSC_ENTRIES
        self.tables = [[None] * TABLE_ENTRIES for _ in range(ANTENNAS)]
        self.active_bank = 0
        self.swap_pending = 0

        # scatterer state
        self.cur = [0] * n_scat
        self.count = [0] * n_scat
        self.phase = [0] * n_scat
        self.angle = [0] * n_scat
        self.gain = [0] * n_scat
        self.enabled_last = [0] * n_scat
        self.osc_sum_last = [0] * n_scat

        # per frame outputs
        self.params = [FrameParams(n_scat)]
        self.next_params = FrameParams(n_scat)
        self.oscillator_queue = []
        self.saturation_source = None

    # frame sequencer

    def begin_frame(self, frame):
        """Cycle 0 events and the motion engine's work in this frame."""
        if frame != self.frame + 1:
            raise ValueError("frames must be run in order")
        self.frame = frame
        if frame > 0:
            self.params.append(self.next_params)
        upcoming = self.params[frame].copy()

        # cycle 0 sampling
        enable = [(self.scat_en >> s) & 1 for s in range(self.n_scat)]
        shift = self.shift
        upcoming.shift = [(shift >> (4 * a)) & 0xF for a in range(ANTENNAS)]
        if self.swap_pending:
            self.active_bank ^= 1
            self.swap_pending = 0

        # trajectory step
        for s in range(self.n_scat):
            if enable[s] and not self.enabled_last[s]:
                self.cur[s] = self.start[s]
                self.count[s] = 0
                self.phase[s] = 0
            if not enable[s]:
                continue
            word = self.banks[self.active_bank][self.cur[s]]
            if word is None:
                raise ModelError(
                    f"frame {frame}: scatterer {s} reads unwritten segment "
                    f"{self.cur[s]} of bank {'AB'[self.active_bank]}")
            seg = segment_fields(word)
            self.phase[s] = (self.phase[s] + seg["phase_step"]) & 0xFFFF
            if seg["delay"] > D_MAX:
                self.set_sticky("delay_clamped", frame, race=True)
            upcoming.delay[s] = min(seg["delay"], D_MAX)
            self.angle[s] = seg["angle"]
            self.gain[s] = seg["gain"]
            if self.count[s] == seg["dwell"]:
                self.cur[s] = seg["next"]
                self.count[s] = 0
            else:
                self.count[s] += 1

        # antenna tables and phasors
        for s in range(self.n_scat):
            if not enable[s]:
                continue
            if self.osc_sum_last[s] is None:
                raise ModelError(
                    f"frame {frame}: scatterer {s} uses an oscillator sum "
                    "that depends on unwritten oscillator entries")
            for a in range(ANTENNAS):
                entry = self.tables[a][self.angle[s]]
                if entry is None:
                    raise ModelError(
                        f"frame {frame}: scatterer {s} reads unwritten entry "
                        f"{self.angle[s]} of antenna table {a}")
                theta = self.phase[s] + self.osc_sum_last[s] + (entry & 0xFFFF)
                upcoming.phasor[s][a] = phasor(self.gain[s],
                                               (entry >> 16) & 0xFFF, theta)
        upcoming.enable = enable
        self.enabled_last = enable

        # oscillator sweep
        self.osc_sum_last = self.sweep(frame)
        self.next_params = upcoming

    def sweep(self, frame):
        queued = {}
        for item in self.oscillator_queue:
            if item[0] == frame:
                queued[item[2]] = item
        self.oscillator_queue = [i for i in self.oscillator_queue if i[0] > frame]

        sums = [0] * self.n_scat
        unknown = False
        for k in range(OSC_ENTRIES):
            entry = self.oscillators[k]
            if entry is None:
                unknown = True
                write_back = None
            elif (entry >> 47) & 1:
                new_phase = ((entry & 0xFFFF) + ((entry >> 16) & 0xFFFF)) & 0xFFFF
                amp = (entry >> 32) & 0xFFF
                owner = (entry >> 44) & 0x7
                if owner < self.n_scat:
                    sums[owner] = (sums[owner] + oscillator_term(amp, new_phase)) & 0xFFFF
                write_back = (entry & ~0xFFFF) | new_phase
            else:
                write_back = entry
            if k in queued:
                _, kind, _, data, result = queued[k]
                if kind == KIND_WRITE:
                    write_back = data
                else:
                    if write_back is None:
                        result.set(None)
                        self.stage = None
                    else:
                        result.set(write_back & 0xFFFFFFFF)
                        self.stage = write_back >> 32
            self.oscillators[k] = write_back
        if unknown:
            return [None] * self.n_scat
        return sums

    def set_sticky(self, name, frame, race=False):
        # a flag set by the motion engine races a STATUS read in its frame
        if race and not self.sticky[name]:
            self.sticky_set_frame[name] = frame
        self.sticky[name] = 1

    # host accesses

    def access(self, kind, addr, data=0):
        """One host access that reaches the core in the current frame."""
        result = ReadResult()
        write = kind == KIND_WRITE
        addr &= 0xFFFF
        data &= 0xFFFFFFFF

        if addr == ADDR_ID:
            self.read_only(write, result, ID_VALUE)
        elif addr == ADDR_CTRL:
            if write:
                if data & 1:
                    raise ModelError("CTRL.recentre moves the samples; not modelled")
                if data & 2:
                    self.swap_pending = 1
            else:
                result.set(0)
        elif addr == ADDR_STATUS:
            if write:
                for name, bit in STICKY_BITS.items():
                    if (data >> bit) & 1:
                        self.clear_sticky(name)
            else:
                result.set(self.status())
        elif addr == ADDR_SCAT_EN:
            if write:
                self.scat_en = data & ((1 << self.n_scat) - 1)
            else:
                result.set(self.scat_en)
        elif addr == ADDR_SHIFT:
            if write:
                self.shift = data & 0xFFF
            else:
                result.set(self.shift)
        elif addr == ADDR_FRAME:
            self.read_only(write, result, self.frame & 0xFFFFFFFF)
        elif addr == ADDR_LANE_TEST:
            if write:
                self.lane_test = data & LANE_TEST_MASK
            else:
                result.set(self.lane_test)
        elif ADDR_SAT_COUNT <= addr < ADDR_SAT_COUNT + ANTENNAS:
            antenna = addr - ADDR_SAT_COUNT
            if write:
                self.saturation_clear(antenna)
            else:
                result.set(self.saturation_read(antenna))
        elif ADDR_START <= addr < ADDR_START + self.n_scat:
            if write:
                self.start[addr - ADDR_START] = data & 0x3FF
            else:
                result.set(self.start[addr - ADDR_START])
        elif addr == ADDR_STAGE:
            if write:
                self.stage = data
            else:
                result.set(self.stage)
        elif ADDR_BANK_A <= addr < ADDR_BANK_A + 2 * BANK_SEGMENTS:
            bank = (addr - ADDR_BANK_A) >> 10
            index = addr & 0x3FF
            if write:
                if bank == self.active_bank:
                    self.set_sticky("active_write", self.frame)
                else:
                    self.banks[bank][index] = self.word_from_stage(data)
            else:
                self.read_word(result, self.banks[bank][index])
        elif ADDR_OSC <= addr < ADDR_OSC + OSC_ENTRIES:
            index = addr - ADDR_OSC
            word = self.word_from_stage(data) if write else None
            if any(item[0] == self.frame + 1 and item[2] == index
                   for item in self.oscillator_queue):
                raise ModelError(f"frame {self.frame}: two accesses to "
                                 f"oscillator {index} in one sweep")
            self.oscillator_queue.append((self.frame + 1, kind, index, word, result))
        elif any(base <= addr < base + TABLE_ENTRIES for base in ADDR_TABLE):
            table = (addr >> 8) - (ADDR_TABLE[0] >> 8)
            index = addr & 0xFF
            # The bench starts a frame's host list at cycle 0 and an access arrives
            # about 5 cycles after its launch, so a listed write arrives after cycle 3
            # and is read in the next frame (specification, section Antenna tables).
            if write:
                self.tables[table][index] = data
            else:
                result.set(self.tables[table][index])
        elif ADDR_CAPTURE <= addr < ADDR_CAPTURE + 256:
            if write:
                self.set_sticky("unmapped", self.frame)
            else:
                result.set(None)
                self.stage = None
        else:
            self.set_sticky("unmapped", self.frame)
            if not write:
                result.set(0)
        if write:
            result.set(0)
        return result

    def read_only(self, write, result, value):
        if not write:
            result.set(value)

    def word_from_stage(self, data):
        if self.stage is None:
            return None
        return (self.stage << 32) | data

    def read_word(self, result, word):
        if word is None:
            result.set(None)
            self.stage = None
        else:
            result.set(word & 0xFFFFFFFF)
            self.stage = word >> 32

    def clear_sticky(self, name):
        if name in EB_FLAGS:
            if not self.eb_settled():
                raise ModelError(
                    f"frame {self.frame}: STATUS cleared before the elastic "
                    "buffer has settled")
        self.sticky[name] = 0
        self.sticky_set_frame.pop(name, None)

    def eb_settled(self):
        return (self.adc_start_frame is not None
                and self.frame >= self.adc_start_frame + EB_SETTLE_FRAMES)

    def status(self):
        for name, frame in self.sticky_set_frame.items():
            if frame == self.frame:
                raise ModelError(
                    f"frame {self.frame}: STATUS read in the frame that sets "
                    f"{name}")
        value = 0
        for name, bit in STICKY_BITS.items():
            flag = self.sticky[name]
            if flag is None:
                return None
            value |= flag << bit
        if self.adc_start_frame is None or self.frame < self.adc_start_frame:
            running = 0
        elif self.eb_settled():
            running = 1
        else:
            return None
        value |= running << BIT_EB_RUNNING
        value |= self.active_bank << BIT_ACTIVE_BANK
        value |= self.swap_pending << BIT_SWAP_PENDING
        return value

    # saturation counts

    def saturation_clear(self, antenna):
        source = self.saturation_source
        if source is None:
            return
        source.check_quiet(antenna, self.frame)
        source.clear_frame[antenna] = self.frame

    def saturation_read(self, antenna):
        source = self.saturation_source
        if source is None:
            return None
        source.check_quiet(antenna, self.frame)
        return source.count(antenna, self.frame)

    def finish(self):
        """Params of the frame after the last one run."""
        self.params.append(self.next_params)
        return self.params


class SaturationEvents:
    """Cycles in which each antenna saturates, for SAT_COUNT reads."""

    GUARD = 16

    def __init__(self, cycles):
        self.cycles = cycles
        self.clear_frame = [None] * ANTENNAS

    def check_quiet(self, antenna, frame):
        low = frame * FRAME_CYCLES - self.GUARD
        high = (frame + 1) * FRAME_CYCLES + self.GUARD
        for cycle in self.cycles[antenna]:
            if low <= cycle < high:
                raise ModelError(
                    f"frame {frame}: SAT_COUNT{antenna} access meets a "
                    f"saturation in cycle {cycle}")

    def count(self, antenna, frame):
        low = 0
        if self.clear_frame[antenna] is not None:
            low = self.clear_frame[antenna] * FRAME_CYCLES
        high = frame * FRAME_CYCLES
        total = sum(1 for c in self.cycles[antenna] if low <= c < high)
        return min(total, SAT_COUNT_MAX)


# lane test pattern, cycle by cycle

def pattern_word(cycle):
    """Unmarked word on dac<a>_i and dac<a>_q of a lane in test pattern in this cycle."""
    return PATTERN_EVEN if cycle % 2 == 0 else PATTERN_ODD


def pattern_pair(cycle, marked, marked_i=MARKED_I, marked_q=MARKED_Q):
    """(i, q) of a lane in test pattern in this cycle, marked or not."""
    if not marked:
        return pattern_word(cycle), pattern_word(cycle)
    if cycle % 2 == 0:
        return marked_i, marked_q
    return marked_i ^ DAC_MASK, marked_q ^ DAC_MASK


def lane_test_boundary(cycle):
    """First cycle with the new lane state after a write performed in this cycle.

    The first even cycle at or after cycle + LANE_TEST_DELAY.
    """
    first = cycle + LANE_TEST_DELAY
    return first + (first % 2)


class LaneTest:
    """LANE_TEST writes by the cycle in which each is performed, from a core reset."""

    def __init__(self, marked_i=MARKED_I, marked_q=MARKED_Q):
        self.writes = []
        self.marked_i = marked_i
        self.marked_q = marked_q

    def write(self, cycle, data):
        if self.writes and cycle <= self.writes[-1][0]:
            raise ValueError("writes must be given in cycle order")
        self.writes.append((cycle, data & LANE_TEST_MASK))

    def reset(self):
        self.writes = []

    def value(self, cycle):
        """LANE_TEST in effect in this cycle: a write in cycle c acts from c + 1."""
        value = 0
        for write_cycle, data in self.writes:
            if write_cycle < cycle:
                value = data
        return value

    def state(self, cycle):
        """Bits 3:0 that rule this cycle: the value in effect at the odd cycle before the even cycle decides."""
        even = cycle - (cycle % 2)
        return self.value(even - 1) if even > 0 else 0

    def lanes(self, cycle):
        """Lanes in test pattern in this cycle."""
        return self.state(cycle) & LANE_BITS

    def marked(self, cycle):
        """Mark state of every lane in this cycle; it shows only on a lane in test pattern."""
        return (self.state(cycle) >> MARK_BIT) & 1

    def dac_word(self, cycle, antenna, echo):
        """(i, q) at lane antenna's pins in this cycle, from its echo sample."""
        if (self.lanes(cycle) >> antenna) & 1:
            return pattern_pair(cycle, self.marked(cycle), self.marked_i, self.marked_q)
        return echo


# wiring faults between a lane and its converter, seen at a rising dac_fclk edge

FAULTS = ("wrong edge", "I/Q swap", "reversed I bus", "reversed Q bus")


def reverse_bits(word, bits=DAC_BITS):
    """Bit k of the result is bit bits-1-k of word."""
    return int(f"{word:0{bits}b}"[::-1], 2)


def captured_pair(faults, marked_i=MARKED_I, marked_q=MARKED_Q):
    """(I, Q) that a rising dac_fclk edge captures under a set of wiring faults.

    The wrong edge takes the odd cycle's word, the complements. The swap acts
    first: a reversed I bus reverses the word that reaches the converter's I
    input, which is the Q word under a swap. The complement commutes with both.
    """
    unknown = set(faults) - set(FAULTS)
    if unknown:
        raise ValueError(f"unknown faults {sorted(unknown)}")
    i, q = marked_i, marked_q
    if "wrong edge" in faults:
        i, q = i ^ DAC_MASK, q ^ DAC_MASK
    if "I/Q swap" in faults:
        i, q = q, i
    if "reversed I bus" in faults:
        i = reverse_bits(i)
    if "reversed Q bus" in faults:
        q = reverse_bits(q)
    return i, q


def fault_table(marked_i=MARKED_I, marked_q=MARKED_Q):
    """Right pair, each fault alone and each pair of faults: 11 rows of (faults, (I, Q))."""
    rows = [((), captured_pair((), marked_i, marked_q))]
    rows += [((f,), captured_pair((f,), marked_i, marked_q)) for f in FAULTS]
    for n, first in enumerate(FAULTS):
        for second in FAULTS[n + 1:]:
            rows.append(((first, second), captured_pair((first, second), marked_i, marked_q)))
    return rows


def marked_code_faults(marked_i=MARKED_I, marked_q=MARKED_Q):
    """Properties of the specification that a pair of marked codes breaks; empty when it meets all."""
    broken = []
    codes = {"I_m": marked_i, "Q_m": marked_q}
    if marked_i == marked_q:
        broken.append("I_m equals Q_m")
    if marked_i == marked_q ^ DAC_MASK:
        broken.append("I_m equals the complement of Q_m")
    for name, code in codes.items():
        if code in (PATTERN_EVEN, PATTERN_ODD):
            broken.append(f"{name} is an unmarked word")
        if code == reverse_bits(code):
            broken.append(f"{name} equals its own bit reversal")
    if marked_i == reverse_bits(marked_q):
        broken.append("I_m equals the bit reversal of Q_m")
    if marked_q == reverse_bits(marked_i):
        broken.append("Q_m equals the bit reversal of I_m")
    rows = fault_table(marked_i, marked_q)
    seen = {}
    for faults, pair in rows:
        name = " + ".join(faults) or "right"
        if pair in seen:
            broken.append(f"{name} captures the pair of {seen[pair]}")
        else:
            seen[pair] = name
    return broken


# output function

def output_samples(samples, params, first, last, select_offset=0):
    """DAC samples y_a[m] for m in first..last-1.

    samples maps n to x[n] as (i, q); a missing n is zero. The frame of
    output m is the frame of cycle m + select_offset.
    Returns (y, saturated): y[a][m - first] = (i, q), saturated[a] a list of m.
    """
    y = [[] for _ in range(ANTENNAS)]
    saturated = [[] for _ in range(ANTENNAS)]
    for m in range(first, last):
        frame = (m + select_offset) // FRAME_CYCLES
        p = params[min(frame, len(params) - 1)]
        taps = []
        for s, enabled in enumerate(p.enable):
            if enabled:
                taps.append((samples.get(m - p.delay[s], (0, 0)), p.phasor[s]))
        for a in range(ANTENNAS):
            total_i = 0
            total_q = 0
            for (x_i, x_q), row in taps:
                p_i, p_q = row[a]
                total_i += x_i * p_i - x_q * p_q
                total_q += x_i * p_q + x_q * p_i
            r_i = round_shift(total_i, p.shift[a])
            r_q = round_shift(total_q, p.shift[a])
            out = (saturate(r_i), saturate(r_q))
            if out != (r_i, r_q):
                saturated[a].append(m)
            y[a].append(out)
    return y, saturated


# case schedules

def access_budget(addr):
    """Frames from its start by which an access has ended."""
    if ADDR_OSC <= addr < ADDR_OSC + OSC_ENTRIES:
        return 4
    if ADDR_TABLE[0] <= addr < ADDR_CAPTURE + 256:
        return 3
    return 2


def access_gap(addr):
    """Least frames between the arrival of an access and of the next one."""
    if ADDR_OSC <= addr < ADDR_OSC + OSC_ENTRIES:
        return 1
    return 0


def schedule(accesses, mode, rng=None):
    """Frame in which each access reaches the core.

    mode 'latest' lets every access take its whole budget, 'earliest' none
    of it, 'random' a seeded choice in between.
    """
    arrivals = []
    previous = None
    for frame, kind, addr, data in accesses:
        if previous is None:
            low = high = frame
        else:
            last_frame, last_addr = previous
            low = max(frame, last_frame + access_gap(last_addr))
            high = max(frame, last_frame + access_budget(last_addr))
        if mode == "earliest":
            arrival = low
        elif mode == "latest":
            arrival = high
        else:
            arrival = rng.randint(low, high)
        arrivals.append(arrival)
        previous = (arrival, addr)
    return arrivals


def run_case(accesses, frames, n_scat, adc_start_frame, arrivals,
             saturation=None):
    """Run the frame-level model. Returns (params, results)."""
    model = Model(n_scat, adc_start_frame)
    model.saturation_source = saturation
    results = []
    index = 0
    for frame in range(frames):
        model.begin_frame(frame)
        while index < len(accesses) and arrivals[index] == frame:
            _, kind, addr, data = accesses[index]
            results.append(model.access(kind, addr, data))
            index += 1
    if index < len(accesses):
        raise ModelError(f"access {index} arrives after the last frame")
    if model.oscillator_queue:
        raise ModelError("an oscillator access ends after the last frame")
    return model.finish(), results

