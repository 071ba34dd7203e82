# Case generator for the detector slice bench

import argparse
import math
import os
import random
import sys
import time

import vd_model
from vd_model import ControlWrite, Entry, Pins

EPR4 = (1, 1, -1, -1)
PR4 = (1, 0, -1, 0)
TAIL_STEPS = 224
CONTROL_GUARD_STEPS = 64


def clamp8(value):
    return max(-128, min(127, int(round(value))))


def response_targets(taps, scale):
    targets = []
    for pattern in range(16):
        level = sum(tap * (2 * ((pattern >> age) & 1) - 1) for age, tap in enumerate(taps))
        targets.append(clamp8(scale * level))
    return targets


def transitions(pattern):
    return sum(((pattern >> k) ^ (pattern >> (k + 1))) & 1 for k in range(3))


class SetModel:
    def __init__(self, targets, weights, offsets, sigmas):
        self.targets = list(targets)
        self.weights = list(weights)
        self.offsets = list(offsets)
        self.sigmas = list(sigmas)

    def entries(self):
        return [Entry(t, w, o) for t, w, o in zip(self.targets, self.weights, self.offsets)]


class CaseBuilder:
    def __init__(self, name, rng, initial_shift, description):
        self.name = name
        self.rng = rng
        self.description = description
        self.stim = []
        self.transmitted = []
        self.patterns = []
        self.history = [rng.randrange(2) for _ in range(3)]
        self.control = [ControlWrite(0, initial_shift)]
        self.sets = {}
        self.current_set = 0
        self.sampler = None
        self.datasets = []
        self.store = [rng.getrandbits(32) for _ in range(256)]

    # Tables and store

    def define_set(self, number, model):
        self.sets[number] = model
        for pattern, entry in enumerate(model.entries()):
            spare = self.rng.getrandbits(10)
            self.store[16 * number + pattern] = vd_model.pack_entry(entry, spare)

    def gaussian_sampler(self, number):
        model = self.sets[number]
        return lambda pattern: clamp8(model.targets[pattern] + self.rng.gauss(0.0, model.sigmas[pattern]))

    # Pins

    def add_step(self, gate, valid):
        u1 = self.rng.randrange(2)
        u2 = self.rng.randrange(2)
        a, b, x = self.history[-3:]
        pattern0 = (a << 3) | (b << 2) | (x << 1) | u1
        pattern1 = ((pattern0 << 1) & 15) | u2
        self.history = [x, u1, u2]
        sampler = self.sampler or self.gaussian_sampler(self.current_set)
        self.stim.append(Pins(sampler(pattern0), sampler(pattern1), valid, gate, self.current_set))
        self.transmitted.append((u1 << 1) | u2)
        self.patterns.append((pattern0, pattern1))

    def gap(self, length, new_set=None, set_at=0, valid=None):
        for offset in range(length):
            if new_set is not None and offset == set_at:
                self.current_set = new_set
            self.add_step(0, self.rng.randrange(2) if valid is None else valid)

    def dataset(self, length, accepted, valid_low=(), set_change=None):
        start = len(self.stim)
        for offset in range(length):
            if set_change is not None and offset == set_change[0]:
                self.current_set = set_change[1]
            self.add_step(1, 0 if offset in valid_low else 1)
        self.datasets.append((start, length, accepted))

    def write_control(self, value):
        self.control.append(ControlWrite(len(self.stim), value))

    def tail(self):
        self.gap(TAIL_STEPS)

    @property
    def step(self):
        return len(self.stim)

    # Model run and self-checks

    def build(self, err_bits):
        self.check_control_guard()
        result = vd_model.run_case(self.stim, self.store, self.control, err_bits)
        for start, length, accepted in self.datasets:
            if accepted is None:
                continue
            seen = result.front.accepted[start]
            if seen != int(accepted):
                raise RuntimeError(f"{self.name}: dataset at step {start} "
                                   f"{'accepted' if seen else 'dropped'}, intended otherwise")
            if any(result.front.accepted[start:start + length]) != accepted:
                raise RuntimeError(f"{self.name}: dataset at step {start} partly accepted")
        if self.stim[-1].gate or not vd_model.settled(result, len(self.stim)):
            raise RuntimeError(f"{self.name}: case does not end quiet")
        return result

    def check_control_guard(self):
        rises = [k for k in range(1, len(self.stim)) if self.stim[k].gate and not self.stim[k - 1].gate]
        for write in self.control[1:]:
            if any(write.step <= k < write.step + CONTROL_GUARD_STEPS for k in rises):
                raise RuntimeError(f"{self.name}: gate rise within {CONTROL_GUARD_STEPS} steps "
                                   f"of the CONTROL write at step {write.step}")


# Error counts

def decision_errors(builder, result, first=0, last=None):
    last = len(builder.stim) if last is None else last
    errors = 0
    bits = 0
    for step in range(first, min(last, len(builder.stim) - vd_model.LATENCY)):
        if not result.front.live[step]:
            continue
        decided = (result.expect[step + vd_model.LATENCY] >> 16) & 3
        difference = decided ^ builder.transmitted[step]
        errors += (difference & 1) + (difference >> 1)
        bits += 2
    return errors, bits


def slicer_errors(builder, model, first, last):
    levels = sorted(set(model.targets))
    errors = 0
    for step in range(first, last):
        pins = builder.stim[step]
        for sample, pattern in zip((pins.sample0, pins.sample1), builder.patterns[step]):
            nearest = min(levels, key=lambda level: abs(level - sample))
            errors += nearest != model.targets[pattern]
    return errors, 2 * (last - first)


# Cases

def workload_set(sigma, scale):
    targets = response_targets(EPR4, scale)
    sigmas = [sigma * (1.0 + 0.2 * transitions(p)) for p in range(16)]
    weights = [max(1, min(63, round(16.0 * (sigma / s) ** 2))) for s in sigmas]
    offsets = [min(255, round(sigma * sigma * math.log((s / sigma) ** 2))) for s in sigmas]
    return SetModel(targets, weights, offsets, sigmas)


def case_workload(rng, err_bits=vd_model.DEFAULT_ERR_BITS):
    # Scale the channel to the error clip, as the equalizer's gain would, so that the
    # clip stays near 2.5 noise deviations at every ERR_BITS.
    gain = 2.0 ** (err_bits - 6)
    sigma = 12.5 * gain
    builder = CaseBuilder("workload", rng, 1,
                          "EPR4 channel with pattern-dependent noise, one long dataset and a short one")
    builder.define_set(7, workload_set(sigma, round(30 * gain)))
    builder.current_set = 7
    builder.gap(64)
    builder.dataset(12000, True)
    builder.control.append(ControlWrite(builder.step - 6000, 2))
    builder.gap(40)
    builder.dataset(600, True)
    builder.tail()
    return builder


def gaps_set(rng, taps, scale, sigma):
    targets = response_targets(taps, scale)
    weights = [rng.randint(10, 24) for _ in range(16)]
    offsets = [rng.randint(0, 40) for _ in range(16)]
    return SetModel(targets, weights, offsets, [sigma] * 16)


def case_gaps(rng):
    builder = CaseBuilder("gaps", rng, 2, "shortest gaps, gaps one cycle too short, set switching")
    builder.define_set(1, gaps_set(rng, EPR4, 30, 6.0))
    builder.define_set(2, gaps_set(rng, PR4, 60, 6.0))
    builder.define_set(5, gaps_set(rng, EPR4, 22, 5.0))
    builder.define_set(9, gaps_set(rng, (2, 1, -2, -1), 20, 6.0))
    builder.define_set(14, gaps_set(rng, PR4, 45, 4.0))
    builder.current_set = 1

    # Earliest dataset after the post-reset load
    builder.gap(18)
    builder.dataset(120, True)

    # One-cycle gap without a load
    builder.gap(1)
    builder.dataset(100, True)

    # Eighteen-cycle gap with a new set
    builder.gap(18, new_set=2)
    builder.dataset(100, True)

    # Seventeen cycles are one too few
    builder.gap(17, new_set=5)
    builder.dataset(80, False)

    # The load finished inside the dropped dataset
    builder.gap(1)
    builder.dataset(100, True)

    # One-cycle gap that needs a load
    builder.gap(1, new_set=9)
    builder.dataset(60, False)
    builder.gap(1)
    builder.dataset(90, True)

    # Set presented after the gate fall
    builder.gap(22, new_set=14, set_at=4)
    builder.dataset(100, True)
    builder.gap(21, new_set=1, set_at=4)
    builder.dataset(70, False)
    builder.gap(2)
    builder.dataset(90, True)

    # Back to a set loaded before
    builder.gap(18, new_set=2)
    builder.dataset(3, True)
    builder.gap(1)
    builder.dataset(1, True)
    builder.gap(18, new_set=9)
    builder.dataset(120, True)
    builder.tail()
    return builder


def extreme_set(rng, number):
    pick = [(-128, 0, 0), (127, 63, 255), (-128, 63, 0), (127, 0, 255),
            (0, 63, 255), (-128, 63, 255), (127, 63, 0), (0, 0, 0)]
    targets, weights, offsets = [], [], []
    for pattern in range(16):
        if pattern < len(pick) and number == 3:
            target, weight, offset = pick[pattern]
        else:
            target = rng.choice([-128, 127, rng.randint(-128, 127)])
            weight = rng.choice([0, 63, rng.randint(0, 63)])
            offset = rng.choice([0, 255, rng.randint(0, 255)])
        targets.append(target)
        weights.append(weight)
        offsets.append(offset)
    return SetModel(targets, weights, offsets, [20.0] * 16)


def case_extremes(rng):
    builder = CaseBuilder("extremes", rng, 0, "extreme samples and table values, bm_shift 0 to 3")
    builder.define_set(3, extreme_set(rng, 3))
    builder.define_set(11, extreme_set(rng, 11))
    builder.current_set = 3

    def extreme_sampler(pattern):
        choice = rng.random()
        if choice < 0.3:
            return -128
        if choice < 0.6:
            return 127
        return clamp8(builder.sets[builder.current_set].targets[pattern] + rng.gauss(0.0, 20.0))

    builder.sampler = extreme_sampler
    builder.gap(30)
    for shift, table in ((0, 3), (1, 11), (2, 3), (3, 11), (0, 11), (3, 3)):
        if shift != builder.control[-1].value:
            builder.write_control(shift)
        builder.gap(CONTROL_GUARD_STEPS + 6, new_set=table)
        builder.dataset(150, True)
    builder.tail()
    return builder


def case_valid_gap(rng):
    builder = CaseBuilder("valid_gap", rng, 1, "in_valid low inside accepted datasets")
    builder.define_set(6, gaps_set(rng, EPR4, 30, 8.0))
    builder.current_set = 6
    builder.gap(40, valid=1)
    builder.dataset(200, True, valid_low={0, 57, 120, 121, 199})
    builder.gap(5, valid=1)
    builder.dataset(150, True, valid_low=set(range(60, 70)))
    builder.gap(1, valid=0)
    builder.dataset(150, True)
    builder.tail()
    return builder


def case_gate_at_release(rng):
    builder = CaseBuilder("gate_at_release", rng, 1, "dataset running at the core reset release")
    builder.define_set(4, gaps_set(rng, EPR4, 28, 6.0))
    builder.current_set = 4
    builder.dataset(150, False)
    builder.gap(18)
    builder.dataset(200, True)
    builder.gap(1)
    builder.dataset(100, True)
    builder.tail()
    return builder


def random_set(rng):
    targets = [rng.randint(-128, 127) for _ in range(16)]
    weights = [rng.randint(0, 63) for _ in range(16)]
    offsets = [rng.randint(0, 255) for _ in range(16)]
    return SetModel(targets, weights, offsets, [rng.uniform(2.0, 25.0)] * 16)


def case_random(rng, index, steps):
    builder = CaseBuilder(f"random_{index}", rng, rng.randrange(4),
                          "random tables, set sequences and gap lengths")
    numbers = rng.sample(range(16), rng.randint(3, 6))
    for number in numbers:
        builder.define_set(number, random_set(rng))
    builder.current_set = rng.choice(numbers)
    valid_rate = 0.0 if index % 2 else 0.01
    builder.gap(rng.randint(1, 40))
    while builder.step < steps:
        add_random_dataset(builder, rng, numbers, valid_rate)
    builder.tail()
    return builder


def add_random_dataset(builder, rng, numbers, valid_rate):
    length = rng.choice([1, 2, 16, 17, 18, 19, 20, 25, 40, 70, 90])
    new_set = rng.choice(numbers) if rng.random() < 0.6 else None
    set_at = rng.randint(0, min(length - 1, 6))
    if length >= CONTROL_GUARD_STEPS + 2 and rng.random() < 0.7:
        builder.write_control(rng.randrange(4))
    builder.gap(length, new_set=new_set, set_at=set_at)
    run = rng.randint(1, 3) if rng.random() < 0.25 else rng.randint(20, 250)
    valid_low = {k for k in range(run) if rng.random() < valid_rate}
    set_change = None
    if run > 10 and rng.random() < 0.15:
        set_change = (rng.randint(1, run - 1), rng.choice(numbers))
    builder.dataset(run, None, valid_low=valid_low, set_change=set_change)


# Output

def summarize(builder, result):
    print(f"  {builder.description}")
    accepted = sum(1 for start, _, _ in builder.datasets if result.front.accepted[start])
    dropped = len(builder.datasets) - accepted
    print(f"  {len(builder.stim)} steps, {len(builder.datasets)} datasets "
          f"({accepted} accepted, {dropped} dropped), {len(result.front.loads)} loads, "
          f"{len(builder.control)} control entries, EVENTS {result.events:x}, STATUS {result.status:02x}")
    hits = ", ".join(f"{key} {value}" for key, value in sorted(result.coverage.items()))
    print(f"  {hits}")


def case_makers():
    makers = [("workload", case_workload),
              ("gaps", case_gaps),
              ("extremes", case_extremes),
              ("valid_gap", case_valid_gap),
              ("gate_at_release", case_gate_at_release)]
    for index in range(1, 5):
        makers.append((f"random_{index}", lambda rng, i=index: case_random(rng, i, 2200)))
    return makers


def report_workload(builder, result):
    start, length, _ = builder.datasets[0]
    errors, bits = decision_errors(builder, result, start, start + length)
    model = builder.sets[7]
    wrong, samples = slicer_errors(builder, model, start, start + length)
    print(f"  first dataset: slicer sample error rate {wrong / samples:.2e} ({wrong}/{samples}), "
          f"decision bit-error rate {errors / bits:.2e} ({errors}/{bits})")
    errors, bits = decision_errors(builder, result)
    print(f"  whole case: decision bit-error rate {errors / bits:.2e} ({errors}/{bits})")


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of the detector slice.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--err-bits", type=int, default=vd_model.DEFAULT_ERR_BITS)
    parser.add_argument("--out", help="folder for the cases (tests/cases at the default ERR_BITS)")
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()

    # Keep the committed cases at the default ERR_BITS apart from other widths
    if arguments.out is None:
        if arguments.err_bits != vd_model.DEFAULT_ERR_BITS:
            parser.error("--out is required when --err-bits is not the default")
        arguments.out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    total = 0
    for name, maker in case_makers():
        if arguments.only and name not in arguments.only:
            continue
        started = time.time()
        print(f"case {name}")
        rng = random.Random(f"{arguments.seed}/{name}")
        builder = maker(rng, arguments.err_bits) if name == "workload" else maker(rng)
        result = builder.build(arguments.err_bits)
        summarize(builder, result)
        if name == "workload":
            report_workload(builder, result)
        vd_model.save_case(os.path.join(arguments.out, name), builder.store, builder.stim,
                           builder.control, result)
        total += len(builder.stim)
        print(f"  written in {time.time() - started:.1f} s")
    print(f"{total} steps written to {os.path.normpath(arguments.out)} at ERR_BITS {arguments.err_bits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
