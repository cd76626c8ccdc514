# Reference model checks
import filecmp
import json
import subprocess
import sys
from pathlib import Path

import pytest

import gen_vectors
import turaco_model as tm
from sine_table import sin10, cos10

ROOT = Path(__file__).resolve().parent.parent


def load_segment(model, bank, index, **fields):
    word = tm.segment_word(**fields)
    model.access(tm.KIND_WRITE, tm.ADDR_STAGE, word >> 32)
    model.access(tm.KIND_WRITE, bank + index, word & 0xFFFFFFFF)


def prepared_model(adc_start_frame=None):
    """Model in frame 0 with every oscillator off and table entry 0 set."""
    model = tm.Model(adc_start_frame=adc_start_frame)
    model.begin_frame(0)
    model.access(tm.KIND_WRITE, tm.ADDR_STAGE, 0)
    for k in range(tm.OSC_ENTRIES):
        model.access(tm.KIND_WRITE, tm.ADDR_OSC + k, 0)
    for base in tm.ADDR_TABLE:
        model.access(tm.KIND_WRITE, base, tm.table_word(phase=0, gain=4095))
    return model


def run_to(model, frame):
    while model.frame < frame:
        model.begin_frame(model.frame + 1)


# rounding and saturation

@pytest.mark.parametrize("total, shift, expected", [
    (5, 1, 3),          # 2.5 rounds up
    (-5, 1, -2),        # -2.5 rounds up
    (2, 2, 1),          # 0.5
    (-2, 2, 0),         # -0.5
    (-6, 2, -1),        # -1.5
    (3, 2, 1),          # 0.75
    (16384, 15, 1),     # half of 2**15
    (16383, 15, 0),
    (-16384, 15, 0),
    (-16385, 15, -1),
    (-7, 0, -7),        # shift 0 passes the sum through
])
def test_round_half_up(total, shift, expected):
    assert tm.round_shift(total, shift) == expected


@pytest.mark.parametrize("value, expected", [
    (511, 511), (512, 511), (10**6, 511),
    (-512, -512), (-513, -512), (-10**6, -512), (0, 0),
])
def test_saturation_bounds(value, expected):
    assert tm.saturate(value) == expected


def test_output_one_tap():
    params = tm.FrameParams(6)
    params.enable[0] = 1
    params.delay[0] = 3
    params.phasor[0] = [(2046, 0), (0, 2046), (1000, -1000)]
    params.shift = [0, 8, 11]
    samples = {0: (127, -128), 1: (1, 1)}
    y, saturated = tm.output_samples(samples, [params], 0, 5)
    # m = 3 selects x[0]: re = 127*2046, im = -128*2046
    assert y[0][3] == (511, -512)
    # antenna 1: re = 128*2046 = 261888 >> 8 = 1023, im = 127*2046 = 259842
    assert y[1][3] == (511, 511)
    assert tm.round_shift(259842, 8) == 1015
    # antenna 2: re = 127*1000 - (-128)(-1000) = -1000, im = -127000 - 128000
    assert y[2][3] == (tm.round_shift(-1000, 11), tm.round_shift(-255000, 11))
    assert y[2][3] == (0, -125)
    # m = 4 selects x[1] = (1, 1); antenna 0: re = 2046, im = 2046
    assert y[0][4] == (511, 511)
    assert saturated == [[3, 4], [3], []]
    # before the first stored sample every tap selects zero
    assert y[0][0] == (0, 0) and y[0][2] == (0, 0)


# sine table and phasors

def test_sin10_quadrants():
    assert [sin10(i) for i in (0, 256, 512, 768)] == [0, 2047, 0, -2047]
    assert [cos10(i) for i in (0, 256, 512, 768)] == [2047, 0, -2047, 0]
    assert sin10(128) == 1447       # 2047 * 0.7071 = 1447.45
    assert sin10(640) == -1447


def test_sin10_whole_table():
    import math
    for i in range(1024):
        value = 2047 * math.sin(2 * math.pi * i / 1024)
        expected = math.floor(abs(value) + 0.5) * (1 if value >= 0 else -1)
        assert sin10(i) == expected, i


@pytest.mark.parametrize("gain, table_gain, theta, expected", [
    (4095, 4095, 0, (2046, 0)),          # A = 2047
    (4095, 4095, 32768, (-2046, 0)),     # cos10(512) = -2047
    (4095, 4095, 16384, (0, 2046)),
    (4095, 4095, 49152, (0, -2046)),
    (2, 4095, 0, (0, 0)),                # A = 0
    (3, 4095, 0, (1, 0)),                # A = 1: (2047 + 1024) >> 11
    (4095, 2048, 8192, (723, 723)),      # A = 1023: (1023 * 1447 + 1024) >> 11
])
def test_phasor(gain, table_gain, theta, expected):
    assert tm.phasor(gain, table_gain, theta) == expected


def test_gain_product_extremes():
    assert (4095 * 4095) >> 13 == 2047
    assert (1 * 4095) >> 13 == 0


def test_oscillator_term_floors():
    assert tm.oscillator_term(4095, 16384) == 16372      # 4095 * 2047 / 512 = 16372.0
    assert tm.oscillator_term(4095, 49152) == -16373     # floor of -16372.0019
    assert tm.oscillator_term(1, 49152) == -4            # floor of -3.998


# motion engine

def test_dwell_and_restart():
    model = prepared_model()
    load_segment(model, tm.ADDR_BANK_B, 10, delay=100, gain=4095, next=11, dwell=2)
    load_segment(model, tm.ADDR_BANK_B, 11, delay=200, gain=4095, next=10, dwell=0)
    model.access(tm.KIND_WRITE, tm.ADDR_CTRL, 2)
    model.access(tm.KIND_WRITE, tm.ADDR_START, 10)
    run_to(model, 2)
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 1)
    run_to(model, 12)
    delays = [(p.enable[0], p.delay[0]) for p in model.params[:13]]
    # sampled at frame 3, effective in frame 4: 3 frames of 100, 1 of 200
    assert delays[3] == (0, 0)
    assert [d for _, d in delays[4:13]] == [100, 100, 100, 200, 100, 100, 100, 200, 100]
    assert all(e == 1 for e, _ in delays[4:13])

    # disable in frame 12, enable in frame 14: restart at START in frame 15
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 0)
    run_to(model, 14)
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 1)
    run_to(model, 20)
    params = model.params
    assert [p.enable[0] for p in params[13:17]] == [1, 0, 0, 1]
    assert params[14].delay[0] == params[13].delay[0]   # kept while disabled
    assert [p.delay[0] for p in params[16:20]] == [100, 100, 100, 200]


def test_phase_accumulates_from_restart():
    model = prepared_model()
    load_segment(model, tm.ADDR_BANK_B, 0, delay=5, gain=4095, phase_step=16384,
                 next=0, dwell=255)
    model.access(tm.KIND_WRITE, tm.ADDR_CTRL, 2)
    run_to(model, 2)
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 1)
    run_to(model, 8)
    # restart in frame 3, phase 16384 after it, phasors from frame 4
    assert [p.phasor[0][0] for p in model.params[4:8]] == [
        (0, 2046), (-2046, 0), (0, -2046), (2046, 0)]


def test_oscillator_frame_to_phasor():
    model = prepared_model()
    load_segment(model, tm.ADDR_BANK_B, 0, delay=5, gain=4095, next=0, dwell=255)
    model.access(tm.KIND_WRITE, tm.ADDR_CTRL, 2)
    run_to(model, 2)
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 1)
    run_to(model, 4)
    word = tm.oscillator_word(phase=16384, step=0, amp=512, owner=0, on=1)
    model.access(tm.KIND_WRITE, tm.ADDR_STAGE, word >> 32)
    model.access(tm.KIND_WRITE, tm.ADDR_OSC + 7, word & 0xFFFFFFFF)
    run_to(model, 9)
    # write in frame 4, stored by sweep 5, counted in sweep 6, phasors of 8
    theta = (512 * 2047) >> 9
    assert theta == 2047
    assert [p.phasor[0][0] for p in model.params[4:8]] == [(2046, 0)] * 4
    assert model.params[8].phasor[0][0] == tm.phasor(4095, 4095, theta)
    assert model.params[8].phasor[0][0] != (2046, 0)


def test_unwritten_oscillators_block_phasors():
    model = tm.Model()
    model.begin_frame(0)
    load_segment(model, tm.ADDR_BANK_B, 0, delay=5, gain=4095, next=0, dwell=255)
    model.access(tm.KIND_WRITE, tm.ADDR_CTRL, 2)
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 1)
    for base in tm.ADDR_TABLE:
        model.access(tm.KIND_WRITE, base, 0)
    with pytest.raises(tm.ModelError, match="oscillator"):
        run_to(model, 2)


def test_oscillator_read_rides_sweep():
    model = prepared_model()
    run_to(model, 1)
    word = tm.oscillator_word(phase=100, step=1000, amp=5, owner=1, on=1, spare=0xBEEF)
    model.access(tm.KIND_WRITE, tm.ADDR_STAGE, word >> 32)
    model.access(tm.KIND_WRITE, tm.ADDR_OSC + 63, word & 0xFFFFFFFF)
    run_to(model, 4)
    low = model.access(tm.KIND_READ, tm.ADDR_OSC + 63)
    assert not low.done
    run_to(model, 5)
    # stored unchanged by sweep 2, stepped in sweeps 3, 4 and 5
    assert low.value == (1000 << 16) | 3100
    assert model.access(tm.KIND_READ, tm.ADDR_STAGE).value == word >> 32


def test_delay_clamp():
    model = prepared_model(adc_start_frame=0)
    load_segment(model, tm.ADDR_BANK_B, 0, delay=1005, gain=1, next=1, dwell=0)
    load_segment(model, tm.ADDR_BANK_B, 1, delay=1006, gain=1, next=0, dwell=0)
    model.access(tm.KIND_WRITE, tm.ADDR_CTRL, 2)
    run_to(model, 2)
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 1)
    model.begin_frame(3)
    model.access(tm.KIND_WRITE, tm.ADDR_STATUS, 0x7F)
    assert model.next_params.delay[0] == 1005
    assert model.access(tm.KIND_READ, tm.ADDR_STATUS).value == 0x300
    model.begin_frame(4)
    assert model.next_params.delay[0] == 1005
    assert model.sticky["delay_clamped"] == 1
    # a STATUS read in the frame that sets the flag is a race
    with pytest.raises(tm.ModelError):
        model.access(tm.KIND_READ, tm.ADDR_STATUS)
    model.begin_frame(5)
    assert model.access(tm.KIND_READ, tm.ADDR_STATUS).value == 0x310
    model.access(tm.KIND_WRITE, tm.ADDR_STATUS, 0x10)
    assert model.access(tm.KIND_READ, tm.ADDR_STATUS).value == 0x300


def test_bank_swap_timing():
    model = prepared_model(adc_start_frame=0)
    load_segment(model, tm.ADDR_BANK_B, 0, delay=222, gain=1, next=0, dwell=255)
    # bank A is active after reset: a write to it is refused
    load_segment(model, tm.ADDR_BANK_A, 0, delay=111, gain=1, next=0, dwell=255)
    assert model.banks[0][0] is None
    assert model.sticky["active_write"] == 1
    run_to(model, 3)
    model.access(tm.KIND_WRITE, tm.ADDR_STATUS, 0x7F)
    assert model.access(tm.KIND_READ, tm.ADDR_STATUS).value == 0x100
    model.access(tm.KIND_WRITE, tm.ADDR_CTRL, 2)
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 1)
    assert model.access(tm.KIND_READ, tm.ADDR_STATUS).value == 0x500
    model.begin_frame(4)
    assert model.access(tm.KIND_READ, tm.ADDR_STATUS).value == 0x300
    load_segment(model, tm.ADDR_BANK_A, 0, delay=111, gain=1, next=0, dwell=255)
    assert model.banks[0][0] is not None
    model.access(tm.KIND_WRITE, tm.ADDR_CTRL, 2)
    run_to(model, 7)
    # swap written in frame 4 acts at frame 5 and sets frame 6's delays
    assert [p.delay[0] for p in model.params[4:8]] == [0, 222, 111, 111]


def test_register_map():
    model = prepared_model(adc_start_frame=0)
    assert model.access(tm.KIND_READ, tm.ADDR_ID).value == 0x52544503
    model.access(tm.KIND_WRITE, tm.ADDR_SCAT_EN, 0xFF)
    assert model.access(tm.KIND_READ, tm.ADDR_SCAT_EN).value == (1 << tm.N_SCAT_DEFAULT) - 1
    model.access(tm.KIND_WRITE, tm.ADDR_SHIFT, 0xFFFFF)
    assert model.access(tm.KIND_READ, tm.ADDR_SHIFT).value == 0xFFF
    assert model.access(tm.KIND_READ, tm.ADDR_CTRL).value == 0
    assert model.access(tm.KIND_READ, 0x0016).value == 0     # START6 with N_SCAT 6
    assert model.sticky["unmapped"] == 1


# lane test pattern

def test_lane_test_register():
    model = prepared_model(adc_start_frame=0)
    assert model.access(tm.KIND_READ, tm.ADDR_LANE_TEST).value == 0
    model.access(tm.KIND_WRITE, tm.ADDR_LANE_TEST, 0xFFFFFFF5)
    assert model.access(tm.KIND_READ, tm.ADDR_LANE_TEST).value == 0x5
    # bit 3 (mark) reads back from release 1.2; bits 31:4 read 0
    model.access(tm.KIND_WRITE, tm.ADDR_LANE_TEST, 0xFFFFFFFD)
    assert model.access(tm.KIND_READ, tm.ADDR_LANE_TEST).value == 0xD
    # 0x0006 is mapped from release 1.1 on
    assert model.sticky["unmapped"] == 0
    model.access(tm.KIND_READ, 0x0007)
    assert model.sticky["unmapped"] == 1
    assert tm.Model().lane_test == 0


def test_pattern_words():
    assert [tm.pattern_word(c) for c in range(4)] == [0x333, 0x0CC, 0x333, 0x0CC]
    # every bit toggles at every data change
    assert tm.PATTERN_EVEN ^ tm.PATTERN_ODD == 0x3FF
    # I/Q swap or reversed bus leaves both words unchanged
    for word in (tm.PATTERN_EVEN, tm.PATTERN_ODD):
        assert int(f"{word:010b}"[::-1], 2) == word


def test_lane_test_boundary():
    # N = 2: a write in even c enters at c + 2, in odd c at c + 3
    assert tm.lane_test_boundary(10) == 12
    assert tm.lane_test_boundary(11) == 14
    assert all(tm.lane_test_boundary(c) % 2 == 0 for c in range(100))


def test_lane_test_entry_and_exit():
    lanes = tm.LaneTest()
    lanes.write(10, 0x1)        # even: lane 0 from cycle 12
    lanes.write(21, 0x0)        # odd: echoes again from cycle 24
    assert [lanes.lanes(c) for c in range(10, 26)] == [0, 0] + [1] * 12 + [0, 0]
    echo = (5, -7)
    assert lanes.dac_word(11, 0, echo) == echo
    assert lanes.dac_word(12, 0, echo) == (0x333, 0x333)
    assert lanes.dac_word(13, 0, echo) == (0x0CC, 0x0CC)
    assert lanes.dac_word(12, 1, echo) == echo
    assert lanes.dac_word(24, 0, echo) == echo


def test_lane_test_phase_is_cycle_parity():
    for c in range(20, 24):
        lanes = tm.LaneTest()
        lanes.write(c, 0x7)
        entry = tm.lane_test_boundary(c)
        assert lanes.lanes(entry - 1) == 0 and lanes.lanes(entry) == 0x7
        # the word follows the cycle's parity, never the cycle of entry
        assert lanes.dac_word(entry, 2, (0, 0)) == (0x333, 0x333)


def test_lane_test_newest_value_decides():
    # writes in cycles 10 and 11: the value in effect at odd cycle 11 is the first
    lanes = tm.LaneTest()
    lanes.write(10, 0x1)
    lanes.write(11, 0x2)
    assert lanes.lanes(12) == 0x1 and lanes.lanes(13) == 0x1
    assert lanes.lanes(14) == 0x2
    # a value replaced before its odd cycle never shows
    lanes = tm.LaneTest()
    lanes.write(9, 0x4)
    lanes.write(10, 0x0)
    assert [lanes.lanes(c) for c in range(10, 16)] == [0] * 6


def test_lane_test_reset():
    lanes = tm.LaneTest()
    lanes.write(4, 0x7)
    assert lanes.lanes(6) == 0x7
    lanes.reset()
    assert lanes.lanes(1) == 0 and lanes.lanes(6) == 0


# marked lane test pattern (release 1.2)

def test_marked_codes_meet_properties():
    # the fault table from I_m and Q_m: right pair, 4 faults alone, 6 pairs
    codes = f"I_m 0x{tm.MARKED_I:03X}, Q_m 0x{tm.MARKED_Q:03X}"
    assert tm.marked_code_faults(tm.MARKED_I, tm.MARKED_Q) == [], codes
    rows = tm.fault_table(tm.MARKED_I, tm.MARKED_Q)
    assert len(rows) == 11
    assert len({pair for _, pair in rows}) == 11, codes


def test_fault_table_figures():
    # the table of the specification (section Lane test pattern)
    table = {" + ".join(faults) or "right": pair for faults, pair in tm.fault_table()}
    assert table == {
        "right": (0x332, 0x331),
        "wrong edge": (0x0CD, 0x0CE),
        "I/Q swap": (0x331, 0x332),
        "reversed I bus": (0x133, 0x331),
        "reversed Q bus": (0x332, 0x233),
        "wrong edge + I/Q swap": (0x0CE, 0x0CD),
        "wrong edge + reversed I bus": (0x2CC, 0x0CE),
        "wrong edge + reversed Q bus": (0x0CD, 0x1CC),
        "I/Q swap + reversed I bus": (0x233, 0x332),
        "I/Q swap + reversed Q bus": (0x331, 0x133),
        "reversed I bus + reversed Q bus": (0x133, 0x233),
    }
    # the swap acts first: the other order gives another pair
    assert tm.reverse_bits(tm.MARKED_Q) != tm.MARKED_Q


def test_every_fault_combination_distinct():
    # three and four faults together also give pairs of their own
    from itertools import combinations
    pairs = [tm.captured_pair(c) for n in range(5) for c in combinations(tm.FAULTS, n)]
    assert len(pairs) == 16 and len(set(pairs)) == 16


def test_property_check_rejects_bad_codes():
    # Q_m as the complement of I_m: wrong edge and I/Q swap capture one pair
    broken = tm.marked_code_faults(0x332, 0x0CD)
    assert "I_m equals the complement of Q_m" in broken
    assert "I/Q swap captures the pair of wrong edge" in broken
    # I_m as 0x333: a reversed I bus goes unseen
    broken = tm.marked_code_faults(0x333, 0x331)
    assert "I_m is an unmarked word" in broken
    assert "reversed I bus captures the pair of right" in broken
    assert tm.marked_code_faults(0x331, 0x331)


def test_marked_codes_are_smallest_change():
    # each clears one bit that 0x333 sets: I bit 0, Q bit 1
    assert tm.MARKED_I == tm.PATTERN_EVEN & ~0x001
    assert tm.MARKED_Q == tm.PATTERN_EVEN & ~0x002
    # neither may be 0x333, so one bit each is the least change
    assert all(tm.marked_code_faults(tm.PATTERN_EVEN, q) for q in range(1 << tm.DAC_BITS))


def test_marked_pattern_words():
    assert [tm.pattern_pair(c, 1) for c in range(2)] == [(0x332, 0x331), (0x0CD, 0x0CE)]
    assert [tm.pattern_pair(c, 0) for c in range(2)] == [(0x333, 0x333), (0x0CC, 0x0CC)]


def test_mark_set_and_cleared_in_pattern():
    lanes = tm.LaneTest()
    lanes.write(10, 0x1)        # lane 0 enters unmarked at 12
    lanes.write(20, 0x9)        # mark set in an even cycle: from 22
    lanes.write(31, 0x1)        # mark cleared in an odd cycle: from 34
    lanes.write(41, 0x9)        # set in an odd cycle: from 44
    lanes.write(50, 0x1)        # cleared in an even cycle: from 52
    echo = (3, 4)
    words = [lanes.dac_word(c, 0, echo) for c in range(10, 56)]
    marked = {22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 44, 45, 46, 47, 48, 49, 50, 51}
    for c, word in zip(range(10, 56), words):
        if c < 12:
            assert word == echo
        else:
            assert word == tm.pattern_pair(c, c in marked), c
    # the other lanes keep their echoes
    assert all(lanes.dac_word(c, 1, echo) == echo for c in range(10, 56))


def test_mark_before_entry_and_in_entry_write():
    # mark written while no lane is in the pattern changes nothing at the pins
    lanes = tm.LaneTest()
    lanes.write(10, 0x8)
    assert lanes.marked(12) == 1 and lanes.lanes(12) == 0
    assert lanes.dac_word(12, 2, (1, 1)) == (1, 1)
    lanes.write(21, 0xC)        # lane 2 enters at 24, marked from its first word
    assert lanes.dac_word(23, 2, (1, 1)) == (1, 1)
    assert lanes.dac_word(24, 2, (1, 1)) == (0x332, 0x331)
    # one write with bits 2:0 and 3: one boundary, entered marked
    lanes = tm.LaneTest()
    lanes.write(11, 0xF)
    assert [lanes.state(c) for c in (13, 14)] == [0x0, 0xF]
    assert [lanes.dac_word(c, a, (0, 0)) for c in (14, 15) for a in range(3)] == \
        [(0x332, 0x331)] * 3 + [(0x0CD, 0x0CE)] * 3


def test_mark_changed_at_exit():
    # exit and mark change at one boundary: echoes, and the next entry takes the mark then in effect
    lanes = tm.LaneTest()
    lanes.write(10, 0xF)
    lanes.write(30, 0x8)        # every lane leaves at 32, mark kept
    lanes.write(41, 0x0)        # mark cleared while no lane is in the pattern
    lanes.write(50, 0x2)        # lane 1 enters unmarked at 52
    assert lanes.dac_word(31, 1, (7, 7)) == (0x0CD, 0x0CE)
    assert lanes.dac_word(32, 1, (7, 7)) == (7, 7)
    assert lanes.dac_word(52, 1, (7, 7)) == (0x333, 0x333)


def test_mark_boundary_keeps_marked_bits():
    # at a mark boundary I bit 0 and Q bit 1 keep their level for one data change
    for first, second in ((0, 1), (1, 0)):
        before = tm.pattern_pair(1, first)
        after = tm.pattern_pair(2, second)
        assert before[0] ^ after[0] == 0x3FE
        assert before[1] ^ after[1] == 0x3FD
    # within one mark state every bit toggles
    for marked in (0, 1):
        a, b = tm.pattern_pair(0, marked), tm.pattern_pair(1, marked)
        assert a[0] ^ b[0] == 0x3FF and a[1] ^ b[1] == 0x3FF


def test_mark_reset():
    lanes = tm.LaneTest()
    lanes.write(4, 0xF)
    assert lanes.marked(6) == 1
    lanes.reset()
    assert lanes.marked(6) == 0
    lanes.write(4, 0x7)
    assert lanes.dac_word(6, 0, (0, 0)) == (0x333, 0x333)


# generator

def write_case(path, shift_frame):
    path.write_text(json.dumps({
        "run_frames": 20,
        "adc": {"bursts": [{"frames": [0, 21], "kind": "random", "amplitude": 9}]},
        "ops": [
            {"frame": 0, "write": "STAGE", "data": 0},
            {"frame": shift_frame, "write": "SHIFT", "data": 5},
            {"frame": "after", "adc_start": True},
        ]}))


def test_untimed_write_is_refused(tmp_path):
    # a SHIFT write that may reach the core in frame 0, 1 or 2
    write_case(tmp_path / "late.json", 0)
    with pytest.raises(tm.ModelError, match="timing"):
        gen_vectors.generate(tmp_path / "late.json", tmp_path)
    write_case(tmp_path / "timed.json", "after")
    gen_vectors.generate(tmp_path / "timed.json", tmp_path)
    params = (tmp_path / "timed" / "params.mem").read_text().splitlines()
    # STAGE ends by frame 2, SHIFT in frame 2 is sampled at 3, used from 4
    assert params[1 + (tm.N_SCAT_DEFAULT + 1) * 3] == "0" * 22
    assert params[1 + (tm.N_SCAT_DEFAULT + 1) * 4] == "0" * 21 + "5"


def test_saturation_read_during_events_is_refused():
    events = tm.SaturationEvents([[100, 200], [], []])
    with pytest.raises(tm.ModelError):
        events.check_quiet(0, 2)
    events.check_quiet(0, 5)
    assert events.count(0, 5) == 2


def test_generator_is_deterministic(tmp_path):
    script = ROOT / "model" / "gen_vectors.py"
    for out in ("first", "second"):
        subprocess.run([sys.executable, str(script), "delay", "oscillators",
                        "--out", str(tmp_path / out)], check=True)
    for case in ("delay", "oscillators"):
        match, mismatch, errors = filecmp.cmpfiles(
            tmp_path / "first" / case, tmp_path / "second" / case,
            ["host.mem", "params.mem", "adc.mem", "case.mem"], shallow=False)
        assert not mismatch and not errors
        # the committed vectors are current
        match, mismatch, errors = filecmp.cmpfiles(
            tmp_path / "first" / case, ROOT / "tb" / "vectors" / case,
            ["host.mem", "params.mem", "adc.mem", "case.mem"], shallow=False)
        assert not mismatch and not errors
