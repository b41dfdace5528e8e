import filecmp
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import dpd_model as dm  # noqa: E402
from model import gen_cases  # noqa: E402


# HELPERS

def empty_banks():
    return [[0] * 512 for _ in range(4)]


def marked_banks():
    """Every word says which bank and address it came from."""
    banks = empty_banks()
    for bank in range(4):
        for address in range(1, 512):
            banks[bank][address] = dm.join_word(address % 400 + 100 * bank, -(address % 400) - 1)
    return banks


def beat(data, template_set=0, last=0):
    return {"tx_en": 1, "chip_valid": 1, "chip_data": data, "chip_set": template_set, "chip_last": last}


IDLE = {"tx_en": 1}


def expected_word(banks, addresses):
    lanes = []
    for bank, address in enumerate(addresses):
        lanes += list(dm.split_word(banks[bank][address]))
    return lanes


# ARITHMETIC

def test_saturation_and_wrap():
    assert dm.sat(600, 10) == 511
    assert dm.sat(-600, 10) == -512
    assert dm.wrap(1 << 23, 24) == -(1 << 23)
    assert dm.wrap((1 << 24) + 5, 24) == 5


def test_reserved_code_is_blank():
    assert dm.chip_codes(0b11_10_01_00) == [0, 1, 0, 3]


def test_window_address():
    assert dm.window_address(1, [1, 0, 3, 1]) == 0b1_01_00_11_01


# TRANSMIT

def test_single_chip_latency_and_lanes():
    banks = marked_banks()
    cycles = [IDLE, beat(0b01)] + [IDLE] * 10
    trace, _ = dm.run_transmit(banks, cycles)
    accepted = [event["edge"] for event in trace if event["accepted"]]
    assert accepted == [1]
    assert trace[8]["dac"] == [0] * 8
    # chip 0 = +1 sits at age 0, 1, 2 and 3 in banks 0 to 3
    assert trace[9]["dac"] == [1, -2, 104, -5, 216, -17, 364, -65]


def test_blank_beats_keep_the_set():
    banks = marked_banks()
    cycles = [IDLE, beat(0b01_00_00_00, template_set=1)] + [IDLE] * 10
    trace, _ = dm.run_transmit(banks, cycles)
    # the tail beat reads windows 260, 272, 320 and 256 of set 1
    assert trace[10]["dac"] == expected_word(banks, [260, 272, 320, 256])


def test_reserved_code_sends_blank():
    banks = marked_banks()
    reserved, _ = dm.run_transmit(banks, [IDLE, beat(0b10_10_10_10)] + [IDLE] * 10)
    assert reserved[9]["dac"] == expected_word(banks, [0, 0, 0, 0])


def test_fir_rounding_and_history():
    banks = empty_banks()
    banks[0][1] = dm.join_word(300, -301)
    banks[3][64] = dm.join_word(-3, 511)
    cycles = [{"tx_en": 1, "coef_load": 1, "coef_new": [1024, 512, -1, 0]}, beat(0b01)] + [IDLE] * 10
    trace, _ = dm.run_transmit(banks, cycles)
    # lane 1: (-301*1024 + 300*512 - 0 + 512) >> 10 = -150.5 -> -151 (arithmetic shift)
    # lane 2: (0 - 301*512 - 300 + 512) >> 10 = -150.3 -> -151
    # lane 6: (-3*1024 + 512) >> 10 = -2.5 -> -3;  lane 7: (511*1024 - 3*512 + 512) >> 10 = 510
    assert trace[9]["dac"] == [300, -151, -151, 0, 0, 0, -3, 510]


def test_drain_zeroes_the_bus_at_e_plus_11():
    banks = empty_banks()
    banks[0][0] = dm.join_word(7, 7)  # a blank window that is not zero shows the pipeline
    cycles = [IDLE] * 3 + [{"tx_en": 0}] * 20
    trace, _ = dm.run_transmit(banks, cycles)
    last_ready = 3
    assert trace[last_ready + 10]["dac"][0] == 7
    assert trace[last_ready + 11]["dac"] == [0] * 8


def test_enable_during_drain_keeps_the_bus():
    banks = empty_banks()
    banks[0][0] = dm.join_word(7, 7)
    cycles = [{"tx_en": 0}] * 4 + [IDLE] * 3 + [{"tx_en": 0}] * 5 + [IDLE] * 10
    trace, _ = dm.run_transmit(banks, cycles)
    # chip_ready first rises at edge 4, so the first blank beat is read at edge 5
    # and launched at edge 13; the drain of edges 8 to 12 never zeroes the bus
    assert [trace[e]["dac"][0] for e in range(0, 22)] == [0] * 13 + [7] * 9


def test_swap_on_first_beat_of_next_packet():
    banks = empty_banks()
    banks[0][1] = dm.join_word(512 - 1, 0)
    half = [512, 0, 0, 0]
    cycles = [IDLE, beat(0b01), {"tx_en": 1, "coef_load": 1, "coef_new": half}, beat(0b01, last=1),
              beat(0b01), IDLE] + [IDLE] * 10
    trace, model = dm.run_transmit(banks, cycles)
    assert [trace[e]["dac"][0] for e in (9, 11, 12)] == [511, 511, 256]
    assert model.swap_edge == 4


def test_load_during_swap_window_is_held():
    banks = empty_banks()
    cycles = [{"tx_en": 1, "coef_load": 1, "coef_new": [512, 0, 0, 0]}, beat(0b01, last=1),
              {"tx_en": 1, "coef_load": 1, "coef_new": [256, 0, 0, 0]}] + [IDLE] * 12
    trace, _ = dm.run_transmit(banks, cycles)
    ready = [trace[e]["coef_load_ready"] for e in range(0, 10)]
    # swap at edge 1, window edges 1 to 8, so edge 9 takes a load again
    assert ready == [True] + [False] * 7 + [True, True]
    assert trace[8]["coef_pending"] is True
    assert trace[9]["coef_active"] == [512, 0, 0, 0]


# TRAINER

def test_capture_scaling():
    assert dm.scale_capture(127, 1024) == 508
    assert dm.scale_capture(-128, 4095) == -512
    assert dm.scale_capture(-3, 1463) == -17  # (-4389 + 128) >> 8 = -16.6 -> -17


def correlation_inputs(values, loop_delay):
    """A unit reference at n = 0 makes C_j equal to the scaled capture at lag d_j."""
    reference = [0] * dm.RECORD_SAMPLES
    reference[0] = 1
    scaled = [0] * dm.RECORD_SAMPLES
    for j, value in enumerate(values):
        scaled[loop_delay - 8 + j] = value
    return reference, scaled


def test_lag_fraction_rule():
    values = [0] * 16
    values[5:8] = [6, 10, 8]
    reference, scaled = correlation_inputs(values, 20)
    search = dm.lag_search(reference, scaled, 20)
    # num = 2, den = 12: 16*2 = 32 >= 12 but < 36, so f8 = +1
    assert (search["lag"], search["frac"], search["edge"]) == (18, 1, False)
    values[5:8] = [10, 6, -20]
    reference, scaled = correlation_inputs(values, 20)
    search = dm.lag_search(reference, scaled, 20)
    # j* = 5 now: Cm = 0, C0 = 10, Cp = 6, so num = 6, den = 28 and 96 >= 84, f8 = +2
    assert (search["lag"], search["frac"]) == (17, 2)


def test_lag_edge_and_first_maximum():
    values = [9] + [3] * 14 + [9]
    reference, scaled = correlation_inputs(values, 30)
    search = dm.lag_search(reference, scaled, 30)
    assert (search["lag"], search["frac"], search["edge"]) == (22, 0, True)


def test_fractional_alignment():
    reference = [0] * dm.RECORD_SAMPLES
    reference[9], reference[10], reference[11] = 100, 200, 60
    assert dm.align_reference(reference, 3)[10] == 163  # 200 + ((3*-100 + 4) >> 3) = 200 - 37
    assert dm.align_reference(reference, -2)[10] == 165  # 200 + ((2*-140 + 4) >> 3) = 200 - 35


def sparse_record(marks, loop_delay=16, code=5):
    reference = [10] * dm.RECORD_SAMPLES
    capture = [0] * dm.RECORD_SAMPLES
    for sample in marks:
        capture[sample] = code
    return reference, capture


def test_delayed_update_by_hand():
    # Marks at offsets 0, 5 and 11 from n0 + d; a = 20, r = 10, MU = 255, SHIFT = 0.
    # Sample n0 + 5 still sees c0 = 1024 (the n0 update lands at n0 + 6), and
    # n0 + 11 sees c0 = 924 and c1..c3 = 100 from the two earlier marks.
    lag = 8
    start = 2000
    reference, capture = sparse_record([start, start + 5, start + 11])
    result = dm.train(reference, capture, 16, 1024, 255, 0, 0, [1024, 0, 0, 0])
    assert (result["lag"], result["edge"]) == (lag, True)
    assert result["coef_trained"] == [885, 139, 139, 139]
    assert result["energy"][0] == 358256


def test_pass_boundary_applies_updates():
    lag = 8
    reference, capture = sparse_record([dm.TRAIN_LAST + lag])
    result = dm.train(reference, capture, 16, 1024, 255, 0, 1, [1024, 0, 0, 0])
    assert result["pass_coefs"] == [[974, 0, 0, 0], [929, 0, 0, 0]]
    assert result["energy"][:3] == [358400, 358381, 0]


def test_energy_saturates():
    reference = [-512] * dm.RECORD_SAMPLES
    capture = [127] * dm.RECORD_SAMPLES
    result = dm.train(reference, capture, 8, 1024, 0, 5, 0, [2047] * 4)
    # y clamps at 1023, e = -1535 and 3584 e^2 = 8.4e9 is over 32 bits
    assert result["energy"][0] == (1 << 32) - 1


# MONITOR

def test_goertzel_quarter_rate_bin():
    capture = [(100, 0, -100, 0)[m % 4] for m in range(dm.RECORD_SAMPLES)]
    # K = 0: s[2j] = (-1)^j 100 (j + 1), so s1 = 0, s2 = -204800 and P = 204800^2
    power, flag = dm.goertzel(capture, 0, 639999)
    assert (power, flag) == (640000, True)
    assert dm.monitor(capture, [0, 0, 0, 0], [640000] * 4) == ([640000] * 4, [False] * 4)


# VECTORS

def test_vectors_match_the_model(tmp_path):
    gen_cases.write_all(str(tmp_path))
    written = sorted(os.listdir(tmp_path))
    committed = sorted(name for name in os.listdir(gen_cases.DEFAULT_DIR) if name.startswith("lms_"))
    assert written == committed
    match, mismatch, errors = filecmp.cmpfiles(gen_cases.DEFAULT_DIR, tmp_path, written, shallow=False)
    assert (mismatch, errors) == ([], [])
