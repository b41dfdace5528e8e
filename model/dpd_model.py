RECORD_WORDS = 512
RECORD_SAMPLES = 8 * RECORD_WORDS
LANES = 8
LATENCY = 8
LAG_SPAN = 16
LAG_SAMPLES = 1024
TRAIN_FIRST = 8
TRAIN_LAST = 3591
UPDATE_DELAY = 6
ENERGY_SLOTS = 8
IDENTITY = 1024


# ARITHMETIC

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def identity_set(ntaps):
    return [IDENTITY] + [0] * (ntaps - 1)


# CHIPS AND WINDOWS

def chip_codes(chip_data):
    # Code 10 is reserved and is read as blank, so it never reaches a window.
    codes = []
    for index in range(4):
        code = (chip_data >> (2 * index)) & 3
        codes.append(0 if code == 2 else code)
    return codes


def chip_value(code):
    return {0: 0, 1: 1, 2: 0, 3: -1}[code]


def window_address(template_set, history):
    """history holds c[n-3], c[n-2], c[n-1], c[n] as 2-bit codes."""
    address = template_set << 8
    for position, code in enumerate(history):
        address |= code << (2 * (3 - position))
    return address


def split_word(word):
    return wrap(word & 0x3FF, 10), wrap((word >> 10) & 0x3FF, 10)


def join_word(even, odd):
    return to_unsigned(even, 10) | (to_unsigned(odd, 10) << 10)


# FIR

def fir_lane(coefs, samples, lane):
    """samples holds the previous beat's eight lanes, then this beat's."""
    total = 0
    for k, coef in enumerate(coefs):
        total += coef * samples[LANES + lane - k]
    rounded = (total + 512) >> 10
    return sat(rounded, 10), abs(rounded - sat(rounded, 10))


def fir_beat(coefs, previous, current):
    samples = list(previous) + list(current)
    outputs = []
    excess = []
    for lane in range(LANES):
        value, over = fir_lane(coefs, samples, lane)
        outputs.append(value)
        excess.append(over)
    return outputs, excess


# TRANSMIT

class Transmit:
    """Cycle model of the transmit stream from a dac_clk reset on.

    Call edge() once per dac_clk edge with the inputs sampled at that edge.
    Input keys: chip_valid, chip_data, chip_set, chip_pre, chip_last, tx_en,
    rec_armed, coef_load, coef_new (list of NTAPS ints). Missing keys are 0.
    """

    def __init__(self, banks, ntaps=4):
        self.banks = banks
        self.ntaps = ntaps
        self.edge_index = -1
        self.chip_ready = False
        self.last_set = 0
        self.history = [0, 0, 0]
        self.previous_x = [0] * LANES
        self.sets = [identity_set(ntaps), identity_set(ntaps)]
        self.active = 0
        self.pending = False
        self.held = None
        self.swap_edge = None
        self.first_beat = True
        self.beats = {}
        self.last_ready = None
        self.clipped = 0
        self.overshoot = 0

    def coef_load_ready(self, edge):
        return self.swap_edge is None or edge > self.swap_edge + 7

    def write_pending(self, coefs):
        self.sets[1 - self.active] = list(coefs)
        self.pending = True

    def beat_samples(self, codes, template_set):
        windows = self.history + codes
        samples = [0] * LANES
        for bank in range(4):
            address = window_address(template_set, windows[bank:bank + 4])
            even, odd = split_word(self.banks[bank][address])
            samples[2 * bank] = even
            samples[2 * bank + 1] = odd
        self.history = windows[4:]
        return samples

    def edge(self, inputs):
        self.edge_index += 1
        edge = self.edge_index
        get = lambda key: inputs.get(key, 0)
        events = {"edge": edge, "accepted": False, "rec_start": False}

        # ACCEPT OR BLANK BEAT
        ready_before = self.chip_ready
        if ready_before:
            self.last_ready = edge
        accepted = bool(ready_before and get("chip_valid"))
        if accepted:
            codes = chip_codes(get("chip_data"))
            self.last_set = get("chip_set") & 1
            if self.first_beat and self.pending:
                self.active = 1 - self.active
                self.pending = False
                self.swap_edge = edge
            self.first_beat = bool(get("chip_last"))
            events["accepted"] = True
            events["rec_start"] = bool(get("chip_pre") and get("rec_armed"))
        else:
            codes = [0, 0, 0, 0]

        # The pipeline stays gated with its registers at zero from a reset
        # until transmit is first enabled, so those beats carry no samples.
        if self.last_ready is None:
            current = [0] * LANES
            outputs = [0] * LANES
        else:
            current = self.beat_samples(codes, self.last_set)
            coefs = list(self.sets[self.active])
            outputs, excess = fir_beat(coefs, self.previous_x, current)
            self.clipped += sum(1 for over in excess if over)
            self.overshoot = max([self.overshoot] + excess)
        self.previous_x = current
        self.beats[edge] = outputs
        self.beats.pop(edge - LATENCY - 1, None)

        # COEFFICIENT LOADS
        if self.held is not None and self.coef_load_ready(edge):
            self.write_pending(self.held)
            self.held = None
        if get("coef_load"):
            coefs_new = [sat(value, 12) for value in get("coef_new")]
            if self.coef_load_ready(edge):
                self.write_pending(coefs_new)
                self.held = None
            else:
                self.held = coefs_new

        # DAC OUTPUT
        self.chip_ready = bool(get("tx_en"))
        # The bus follows the pipeline up to ten edges after the last ready edge.
        live = self.last_ready is not None and edge - self.last_ready <= 10
        launched = self.beats.get(edge - LATENCY)
        if live and launched is not None:
            events["dac"] = list(launched)
        else:
            events["dac"] = [0] * LANES
        events["chip_ready"] = self.chip_ready
        events["coef_active"] = list(self.sets[self.active])
        events["coef_pending"] = self.pending or self.held is not None
        events["coef_load_ready"] = self.coef_load_ready(edge + 1)
        return events


def run_transmit(banks, cycles, ntaps=4):
    model = Transmit(banks, ntaps)
    trace = [model.edge(inputs) for inputs in cycles]
    return trace, model


def words_to_samples(words):
    return [sample for word in words for sample in word]


def samples_to_words(samples):
    return [samples[LANES * w:LANES * w + LANES] for w in range(len(samples) // LANES)]


# CAPTURE SCALING

def scale_capture(code, gain):
    return sat((code * gain + 128) >> 8, 10)


# LAG SEARCH

def lag_search(reference, scaled, loop_delay):
    correlations = []
    for j in range(LAG_SPAN):
        lag = loop_delay - 8 + j
        correlations.append(sum(reference[n] * scaled[n + lag] for n in range(LAG_SAMPLES)))
    best = max(range(LAG_SPAN), key=lambda j: (correlations[j], -j))
    lag = loop_delay - 8 + best
    edge = best in (0, LAG_SPAN - 1)
    frac = 0
    if not edge:
        minus = correlations[best - 1]
        centre = correlations[best]
        plus = correlations[best + 1]
        numerator = plus - minus
        denominator = 2 * (2 * centre - minus - plus)
        # The first maximum is strictly above its left neighbour, so the
        # denominator is positive here and the three values are never equal.
        magnitude = sum(1 for q in range(1, 5) if 16 * abs(numerator) >= (2 * q - 1) * denominator)
        frac = magnitude if numerator >= 0 else -magnitude
    return {"lag": lag, "frac": frac, "edge": edge, "correlations": correlations}


# FRACTIONAL ALIGNMENT

def align_reference(reference, frac):
    aligned = list(reference)
    for n in range(TRAIN_FIRST, TRAIN_LAST + 1):
        neighbour = reference[n - 1] if frac >= 0 else reference[n + 1]
        aligned[n] = reference[n] + ((abs(frac) * (neighbour - reference[n]) + 4) >> 3)
    return aligned


# LMS TRAINER

def coef_view(weight):
    return sat((weight + 512) >> 10, 12)


def train(reference, capture, loop_delay, gain, mu, shift, passes, coef_init,
          use_alignment=True, keep_trace=False):
    """Lag search, fractional alignment and delayed LMS over one record.

    reference and capture are the 4,096 record samples (10-bit reference,
    8-bit raw capture). Returns lag, frac, edge, energy (8 slots) and
    coef_trained; keep_trace adds the coefficient view used for every sample.
    """
    ntaps = len(coef_init)
    scaled = [scale_capture(code, gain) for code in capture]
    search = lag_search(reference, scaled, loop_delay)
    lag = search["lag"]
    frac = search["frac"] if use_alignment else 0
    aligned = align_reference(reference, frac)
    rounding = (1 << (shift - 1)) if shift else 0
    weights = [IDENTITY * sat(coef, 12) for coef in coef_init]
    energy = [0] * ENERGY_SLOTS
    pass_coefs = []
    trace = []

    for run in range(passes + 1):
        in_flight = []
        total = 0
        for n in range(TRAIN_FIRST, TRAIN_LAST + 1):
            # Updates of n-5 to n-1 are still in the trainer's pipeline.
            while len(in_flight) >= UPDATE_DELAY:
                increments = in_flight.pop(0)
                weights = [sat(w + inc, 24) for w, inc in zip(weights, increments)]
            coefs = [coef_view(w) for w in weights]
            taps = [scaled[n + lag - k] for k in range(ntaps)]
            output = sat((sum(c * x for c, x in zip(coefs, taps)) + 512) >> 10, 11)
            error = aligned[n] - output
            total += error * error
            in_flight.append([(mu * error * x + rounding) >> shift for x in taps])
            if keep_trace:
                trace.append((run, n, coefs, error))
        while in_flight:
            increments = in_flight.pop(0)
            weights = [sat(w + inc, 24) for w, inc in zip(weights, increments)]
        energy[run] = min(total, (1 << 32) - 1)
        pass_coefs.append([coef_view(w) for w in weights])

    result = {
        "lag": lag,
        "frac": search["frac"],
        "edge": search["edge"],
        "correlations": search["correlations"],
        "energy": energy,
        "coef_trained": [coef_view(w) for w in weights],
        "weights": weights,
        "pass_coefs": pass_coefs,
    }
    if keep_trace:
        result["trace"] = trace
    return result


# MASK MONITOR

def goertzel(capture, bin_coef, limit):
    recurrence = [0, 0]
    for code in capture:
        previous, older = recurrence[-1], recurrence[-2]
        recurrence = [previous, wrap(code + ((bin_coef * previous + 8192) >> 14) - older, 24)]
    s1, s2 = recurrence[-1], recurrence[-2]
    t = (bin_coef * s1 + 8192) >> 14
    power_full = s1 * s1 + s2 * s2 - t * s2
    power = min((1 << 32) - 1, max(0, power_full) >> 16)
    return power, power > limit


def monitor(capture, bin_coefs, limits):
    powers = []
    flags = []
    for bin_coef, limit in zip(bin_coefs, limits):
        power, flag = goertzel(capture, wrap(bin_coef, 16), limit)
        powers.append(power)
        flags.append(flag)
    return powers, flags


# WORD PACKING

def pack_reference_word(lanes):
    word = 0
    for lane, sample in enumerate(lanes):
        word |= to_unsigned(sample, 10) << (10 * lane)
    return word


def pack_capture_word(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= to_unsigned(sample, 8) << (8 * index)
    return word
