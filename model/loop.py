import math
import random

from . import dpd_model as dm


# TEMPLATES

def pulse(width):
    """Eight samples of a Gaussian-windowed monocycle, oldest chip last."""
    return [math.exp(-((t - 3.5) / width) ** 2) * math.sin(math.pi * (t - 3.5) / 2.2)
            for t in range(8)]


def template_bank(widths=(1.6, 1.2), peak=511):
    """Words for sets 0 and 1: each chip of the window adds its two samples.

    The shape is scaled so that the largest window reaches the peak code.
    """
    raw = []
    for width in widths:
        shape = pulse(width)
        for address in range(256):
            even = 0.0
            odd = 0.0
            for age in range(4):
                code = (address >> (2 * age)) & 3
                value = dm.chip_value(code)
                even += value * shape[2 * age]
                odd += value * shape[2 * age + 1]
            raw.append((even, odd))
    scale = peak / max(max(abs(e), abs(o)) for e, o in raw)
    words = [dm.join_word(round(e * scale), round(o * scale)) for e, o in raw]
    return [list(words) for _ in range(4)]


# CHIP STREAM

def preamble_cycles(seed, lead_beats=24, record_beats=dm.RECORD_WORDS + 24, blank_share=0.3):
    """Random ternary chips, chip_pre from beat lead_beats on, record armed."""
    generator = random.Random(seed)
    cycles = [{"tx_en": 1}]
    for beat in range(lead_beats + record_beats):
        data = 0
        for index in range(4):
            draw = generator.random()
            code = 0 if draw < blank_share else (1 if draw < (1 + blank_share) / 2 else 3)
            data |= code << (2 * index)
        cycles.append({"tx_en": 1, "chip_valid": 1, "chip_data": data,
                       "chip_set": 0, "chip_pre": int(beat >= lead_beats),
                       "rec_armed": 1})
    cycles += [{"tx_en": 1}] * 12
    return cycles


def dac_stream(trace):
    return dm.words_to_samples([event["dac"] for event in trace])


def record_start(trace):
    """Index in dac_stream() of reference sample 0."""
    first = [event["edge"] for event in trace if event["rec_start"]][0]
    return dm.LANES * (first + dm.LATENCY)


# LOOPBACK

def loop_capture(stream, start, delay, gain_tenths, frac16=0):
    """8-bit ADC codes of a linear loop, one per reference sample.

    The loop delays the DAC samples by delay + frac16/16 samples, with linear
    interpolation between the two nearest samples, and scales them by
    gain_tenths/10 and by 1/4 from 10-bit DAC codes to 8-bit ADC codes:

        v[m]  = (16 - |frac16|) s[i] + |frac16| s[i - sign(frac16)],  i = start + m - delay
        a8[m] = sat8(floor((gain_tenths v[m] + 320) / 640))

    which is g v / 64 rounded half up, with v in sixteenths of a DAC code.
    """
    step = 1 if frac16 >= 0 else -1
    capture = []
    for m in range(dm.RECORD_SAMPLES):
        index = start + m - delay
        value = (16 - abs(frac16)) * stream[index] + abs(frac16) * stream[index - step]
        capture.append(dm.sat((gain_tenths * value + 320) // 640, 8))
    return capture


def gain_code(gain_tenths):
    """G = round(1024 / g), half up."""
    return (2 * 10240 + gain_tenths) // (2 * gain_tenths)


def group_delay(coefs):
    return sum(k * c for k, c in enumerate(coefs)) / sum(coefs)
