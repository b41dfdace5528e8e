import argparse

from . import dpd_model as dm
from . import loop

LOOP_DELAY = 40
GAINS = (3, 4, 5, 6, 7, 8, 9, 10)
STEPS = ((16, 7), (32, 7), (64, 7), (128, 7), (255, 7))
STARTS = ((1024, 0, 0, 0), (512, 0, 0, 0), (900, -200, 100, 0))
PASSES = 3
SETTLED_LSB = 4


def record(seed):
    banks = loop.template_bank()
    trace, _ = dm.run_transmit(banks, loop.preamble_cycles(seed))
    stream = loop.dac_stream(trace)
    start = loop.record_start(trace)
    return banks, stream, start


def fir_clips(banks, seed, coefs):
    cycles = loop.preamble_cycles(seed)
    cycles[0] = dict(cycles[0], coef_load=1, coef_new=list(coefs))
    _, model = dm.run_transmit(banks, cycles)
    return model.clipped, model.overshoot


def deviation(coefs):
    return max(abs(c - i) for c, i in zip(coefs, dm.identity_set(len(coefs))))


# GAIN RANGE

def gain_study(seed):
    banks, stream, start = record(seed)
    reference = stream[start:start + dm.RECORD_SAMPLES]
    print("Gain range: loop gain g, G = round(1024/g), loop delay %d, %d passes" % (LOOP_DELAY, PASSES + 1))
    print("deviation = largest |c_k - identity| after each pass, clips = FIR outputs clamped by the trained set")
    print()
    header = "%4s %5s %-18s %4s %5s  %-15s  %-40s %5s" % (
        "MU", "SHIFT", "start", "g", "G", "deviation", "energy per pass", "clips")
    print(header)
    print("-" * len(header))
    for mu, shift in STEPS:
        for coef_init in STARTS:
            for gain_tenths in GAINS:
                capture = loop.loop_capture(stream, start, LOOP_DELAY, gain_tenths)
                gain = loop.gain_code(gain_tenths)
                result = dm.train(reference, capture, LOOP_DELAY, gain, mu, shift, PASSES, list(coef_init))
                deviations = " ".join("%3d" % deviation(c) for c in result["pass_coefs"])
                energies = " ".join("%9d" % e for e in result["energy"][:PASSES + 1])
                clips, _ = fir_clips(banks, seed, result["coef_trained"])
                print("%4d %5d %-18s %4.1f %5d  %-15s  %-40s %5d" % (
                    mu, shift, ",".join(str(c) for c in coef_init), gain_tenths / 10, gain,
                    deviations, energies, clips))
        print()


def settle_summary(seed):
    banks, stream, start = record(seed)
    reference = stream[start:start + dm.RECORD_SAMPLES]
    print("Passes until every coefficient stays within %d LSB of identity (worst over gains and starts)" % SETTLED_LSB)
    print()
    print("clips = FIR outputs clamped when the trained set sends the same preamble, of %d" % (
        dm.LANES * len(loop.preamble_cycles(seed))))
    print("overshoot = largest amount by which a clamped output exceeded the 10-bit range, in LSB")
    print()
    print("%4s %5s %8s %13s %11s %10s" % ("MU", "SHIFT", "passes", "worst final", "worst clips", "overshoot"))
    for mu, shift in STEPS:
        worst_passes = 0
        worst_final = 0
        worst_clips = 0
        worst_overshoot = 0
        for coef_init in STARTS:
            for gain_tenths in GAINS:
                capture = loop.loop_capture(stream, start, LOOP_DELAY, gain_tenths)
                result = dm.train(reference, capture, LOOP_DELAY, loop.gain_code(gain_tenths),
                                  mu, shift, PASSES, list(coef_init))
                deviations = [deviation(c) for c in result["pass_coefs"]]
                settled = [p for p in range(PASSES + 1) if all(d <= SETTLED_LSB for d in deviations[p:])]
                needed = settled[0] + 1 if settled else PASSES + 2
                worst_passes = max(worst_passes, needed)
                worst_final = max(worst_final, deviations[-1])
                clips, overshoot = fir_clips(banks, seed, result["coef_trained"])
                worst_clips = max(worst_clips, clips)
                worst_overshoot = max(worst_overshoot, overshoot)
        shown = str(worst_passes) if worst_passes <= PASSES + 1 else "> %d" % (PASSES + 1)
        print("%4d %5d %8s %13d %11d %10d" % (mu, shift, shown, worst_final, worst_clips, worst_overshoot))
    print()


# FRACTIONAL LAG

def fraction_study(seed, mu, shift, gain_tenths=7):
    _, stream, start = record(seed)
    reference = stream[start:start + dm.RECORD_SAMPLES]
    gain = loop.gain_code(gain_tenths)
    print("Fractional lag: loop delay %d + f samples, g = %.1f, MU = %d, SHIFT = %d, %d passes" % (
        LOOP_DELAY, gain_tenths / 10, mu, shift, PASSES + 1))
    print("group delay at DC = sum(k c_k) / sum(c_k) of the trained set, in samples")
    print()
    header = "%6s %4s %3s %5s  %10s %-24s  %10s %-24s" % (
        "f", "lag", "f8", "edge", "aligned", "coefficients", "not aligned", "coefficients")
    print(header)
    print("-" * len(header))
    for frac16 in range(-8, 9, 2):
        capture = loop.loop_capture(stream, start, LOOP_DELAY, gain_tenths, frac16)
        aligned = dm.train(reference, capture, LOOP_DELAY, gain, mu, shift, PASSES, dm.identity_set(4))
        plain = dm.train(reference, capture, LOOP_DELAY, gain, mu, shift, PASSES, dm.identity_set(4),
                         use_alignment=False)
        print("%6.3f %4d %3d %5d  %10.3f %-24s  %10.3f %-24s" % (
            frac16 / 16, aligned["lag"], aligned["frac"], aligned["edge"],
            loop.group_delay(aligned["coef_trained"]), ",".join(map(str, aligned["coef_trained"])),
            loop.group_delay(plain["coef_trained"]), ",".join(map(str, plain["coef_trained"]))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mu", type=int, default=32)
    parser.add_argument("--shift", type=int, default=7)
    parser.add_argument("--detail", action="store_true", help="print every gain, step and start")
    args = parser.parse_args()
    settle_summary(args.seed)
    if args.detail:
        gain_study(args.seed)
    fraction_study(args.seed, args.mu, args.shift)


if __name__ == "__main__":
    main()
