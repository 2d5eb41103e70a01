#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cubic_margin.py
# Where an inverted cubic coefficient bit first shows
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_vectors import adc_samples  # noqa: E402
from roc import SlotConfig, SlotRun, cic, epoch_of  # noqa: E402

CUBIC_WORDS = (3, 7, 11, 15)
FIELDS = ("direct Doppler", "specular Doppler", "direct carrier index",
          "bin carrier index", "direct mixed sample", "bin mixed sample")


def read_entry(path, slot):
    """Entry 0 of a slot from a coefficient file of 4 x 6 x 16 words."""
    lines = Path(path).read_text().splitlines()[1:]
    first = slot * 96
    return [int(line, 16) for line in lines[first:first + 16]]


def invert_cubic(words, bit):
    changed = list(words)
    for word in CUBIC_WORDS:
        changed[word] ^= 1 << bit
    return changed


def front_view(run):
    """Doppler words, carrier table indices and mixed samples of the sample
    just handled, from the state before its carrier step."""
    trace = run.trace[-1]
    return (trace["direct_doppler"] >> 21 & 0xFFFFFFFF,
            trace["specular_doppler"] >> 21 & 0xFFFFFFFF,
            trace["direct_phase"] >> 28,
            tuple(phase >> 28 for phase in trace["bin_phases"]),
            trace["direct_mixed"],
            tuple(trace["bin_mixed"]))


def main():
    parser = argparse.ArgumentParser(
        description="Run a slot with and without one cubic coefficient bit "
                    "inverted and report where its outputs first differ.")
    parser.add_argument("--coef", default="tests/cases/vectors_basic_coef.hex")
    parser.add_argument("--slot", type=int, default=3)
    parser.add_argument("--prn", type=int, default=30)
    parser.add_argument("--interval", type=int, default=1000)
    parser.add_argument("--bin-step", type=lambda text: int(text, 0),
                        default=0x00080000)
    parser.add_argument("--bit", type=int, default=16)
    parser.add_argument("--samples", type=int, default=160000)
    parser.add_argument("--direct-lags", type=int, default=4)
    parser.add_argument("--epoch-len", type=int, default=2_048_000)
    args = parser.parse_args()

    decimated = cic(adc_samples(10 * args.samples))
    words = read_entry(args.coef, args.slot)
    config = SlotConfig(args.slot, args.prn, args.interval, args.bin_step)
    runs = [SlotRun(config, [entry] * 6, start_epoch=0,
                    direct_lags=args.direct_lags, trace=True)
            for entry in (words, invert_cubic(words, args.bit))]

    first_seen = {}
    record = None
    last = -1
    for n, (sample_i, sample_q) in enumerate(decimated):
        last = n
        epoch, index = epoch_of(n, args.epoch_len)
        closed = [run.sample(sample_i, sample_q, epoch, index == 0)
                  for run in runs]
        views = [front_view(run) for run in runs]
        for field, good, bad in zip(FIELDS, *views):
            if good != bad and field not in first_seen:
                first_seen[field] = n
        for run in runs:
            run.trace.clear()
        if closed[0] != closed[1] and record is None:
            good, bad = closed[0][0], closed[1][0]
            word = next(w for w in range(len(good)) if good[w] != bad[w])
            record = (n // args.interval, n, word, good[word], bad[word],
                      sum(g != b for g, b in zip(good, bad)))
            break

    print(f"slot {args.slot}, PRN {args.prn + 1}, interval {args.interval}, "
          f"D3 bit {args.bit} inverted, coefficients {args.coef}")
    for field in FIELDS:
        where = first_seen.get(field)
        if where is None:
            print(f"  {field:22s} same up to sample {last}")
        else:
            print(f"  {field:22s} first differs at sample {where}")
    if record is None:
        print(f"  no record differs within {len(decimated)} samples")
        return 1
    number, last, word, good, bad, count = record
    print(f"  record {number} (samples {number * args.interval} to {last}) "
          f"differs first, at word {word}: {good:08x} against {bad:08x}, "
          f"{count} words in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
