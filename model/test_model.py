# Reference model self-test

import os
import random
import shutil
import subprocess
import sys
import tempfile
import traceback

import gen_cases
import vd_model
from vd_model import ControlWrite, Entry, Pins

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect_equal(seen, wanted, what):
    if seen != wanted:
        raise AssertionError(f"{what}: got {seen!r}, expected {wanted!r}")


# Arithmetic

@test
def arithmetic_by_hand():
    expect_equal(vd_model.clip_error(-255, 6), -31, "clip at ERR_BITS 6")
    expect_equal(vd_model.clip_error(255, 5), 15, "clip at ERR_BITS 5")
    expect_equal(vd_model.clip_error(255, 7), 63, "clip at ERR_BITS 7")
    expect_equal(vd_model.clip_error(-30, 6), -30, "no clip")
    expect_equal(vd_model.pattern_metric(-128, 127, 63, 255, 6), 1023, "metric saturation")
    expect_equal(vd_model.pattern_metric(10, 0, 16, 5, 6), 105, "unit weight")
    expect_equal(vd_model.pattern_metric(3, 0, 5, 0, 6), 2, "weight truncation")
    expect_equal(vd_model.pattern_metric(-100, -128, 0, 200, 6), 200, "zero weight")
    expect_equal(vd_model.pattern_metric(127, -128, 16, 0, 7), 1023, "ERR_BITS 7 saturation")
    expect_equal(vd_model.pattern_metric(127, -128, 16, 0, 5), 225, "ERR_BITS 5 clip")
    targets = [0] * 16
    weights = [63] * 16
    offsets = [255] * 16
    for shift, wanted in ((0, 511), (1, 511), (2, 511), (3, 255)):
        metrics = vd_model.branch_metrics(-128, 127, targets, weights, offsets, shift, 6)
        expect_equal(metrics, [wanted] * 32, f"branch metric at shift {shift}")
    targets[5] = 20
    weights[5] = 16
    offsets[5] = 3
    wanted = [255] * 32
    for index in (5, 10, 11, 21):
        wanted[index] = 128
    metrics = vd_model.branch_metrics(20, 20, targets, weights, offsets, 3, 6)
    expect_equal(metrics, wanted, "pattern indices i >> 1 and i & 15")


@test
def packing_round_trip():
    entry = Entry(-77, 45, 201)
    word = vd_model.pack_entry(entry, 0x3FF)
    expect_equal(word >> 22, 0x3FF, "spare bits")
    expect_equal(vd_model.unpack_entry(word), entry, "entry fields")
    pins = Pins(-128, 127, 1, 0, 13)
    expect_equal(vd_model.pack_pins(pins), 0x357F80, "pin word")
    expect_equal(vd_model.unpack_pins(vd_model.pack_pins(pins)), pins, "pin fields")
    expect_equal(vd_model.pack_output(1, 0, 2, -1, 5), 0xaff05, "output word")


# Add-compare-select

@test
def modulo_compare_and_tie():
    expect_equal(vd_model.metric_less(4095, 0), True, "wrapped less")
    expect_equal(vd_model.metric_less(0, 4095), False, "wrapped greater")
    expect_equal(vd_model.metric_less(7, 7), False, "equal")
    expect_equal(vd_model.metric_less(2047, 0), False, "half range")
    metrics, decisions = vd_model.acs_step([0] * 8, [0] * 32)
    expect_equal((metrics, decisions), ([0] * 8, 0), "all ties go to d = 0")
    branch = [5] * 8 + [1] * 8 + [9] * 8 + [1] * 8
    metrics, decisions = vd_model.acs_step([0] * 8, branch)
    expect_equal(decisions, 0x5555, "tie between d = 1 and d = 3 goes to d = 1")
    start = [4090, 4095, 3, 10, 4000, 0, 2, 1]
    metrics, decisions = vd_model.acs_step(start, [0] * 32)
    expect_equal(metrics, [4000] * 4 + [4095] * 4, "least metric across the wrap")
    expect_equal([(decisions >> (2 * s)) & 3 for s in range(8)], [2, 2, 2, 2, 0, 0, 0, 0], "winner d")


def unbounded_acs(metrics, branch):
    new_metrics = []
    decisions = []
    for state in range(8):
        candidates = [metrics[vd_model.predecessor(state, d)] + branch[8 * d + state] for d in range(4)]
        best = min(candidates)
        new_metrics.append(best)
        decisions.append(candidates.index(best))
    return new_metrics, decisions


@test
def wrapped_acs_matches_unbounded():
    rng = random.Random(11)
    wrapped = [0] * 8
    exact = [0] * 8
    widest = 0
    for step in range(40000):
        mode = step // 5000 % 4
        if mode == 0:
            branch = [rng.randrange(512) for _ in range(32)]
        elif mode == 1:
            branch = [rng.choice([0, 511]) for _ in range(32)]
        elif mode == 2:
            branch = [rng.choice([0, 0, 1, 511]) for _ in range(32)]
        else:
            branch = [0] * 32 if rng.random() < 0.2 else [rng.randrange(8) * 73 for _ in range(32)]
        wrapped, word = vd_model.acs_step(wrapped, branch)
        candidates = [exact[vd_model.predecessor(s, d)] + branch[8 * d + s] for s in range(8) for d in range(4)]
        widest = max(widest, max(candidates) - min(candidates))
        exact, decisions = unbounded_acs(exact, branch)
        expect_equal([(word >> (2 * s)) & 3 for s in range(8)], decisions, f"decisions at step {step}")
        expect_equal(wrapped, [value & 0xFFF for value in exact], f"metrics at step {step}")
    if widest > 1533:
        raise AssertionError(f"candidate spread {widest} exceeds 1533")
    print(f"    widest candidate spread {widest}, metrics wrapped {max(exact) // 4096} times")


# Traceback against the transmitted bits

def noiseless_builder(seed):
    rng = random.Random(seed)
    builder = gen_cases.CaseBuilder("noiseless", rng, 0, "noiseless channel")
    shapes = [(gen_cases.EPR4, 30), (gen_cases.PR4, 60), ((2, 1, -2, -1), 20), ((1, 2, 1, 0), 25)]
    for number, (taps, scale) in zip((0, 3, 8, 15), shapes):
        targets = gen_cases.response_targets(taps, scale)
        weights = [rng.randint(4, 63) for _ in range(16)]
        builder.define_set(number, gen_cases.SetModel(targets, weights, [100] * 16, [0.0] * 16))
    builder.current_set = 0
    builder.gap(20)
    builder.dataset(700, True)
    builder.gap(1)
    builder.dataset(300, True)
    builder.write_control(1)
    builder.gap(70, new_set=3)
    builder.dataset(500, True)
    builder.gap(18, new_set=8)
    builder.dataset(400, True)
    builder.write_control(3)
    builder.gap(80, new_set=15, set_at=9)
    builder.dataset(600, True)
    builder.write_control(2)
    builder.gap(100, new_set=0)
    builder.dataset(64, True)
    builder.gap(2)
    builder.dataset(200, True)
    builder.tail()
    return builder


def decision_mismatches(builder, expect, live):
    mismatches = []
    for step, transmitted in enumerate(builder.transmitted[:len(expect) - vd_model.LATENCY]):
        if live[step] and (expect[step + vd_model.LATENCY] >> 16) & 3 != transmitted:
            mismatches.append(step)
    return mismatches


@test
def noiseless_decisions_equal_transmitted_bits():
    for err_bits in (5, 6, 7):
        for seed in (1, 2, 3):
            builder = noiseless_builder(seed)
            result = builder.build(err_bits)
            live_steps = sum(result.front.live[:len(builder.stim) - vd_model.LATENCY])
            mismatches = decision_mismatches(builder, result.expect, result.front.live)
            if mismatches:
                raise AssertionError(f"ERR_BITS {err_bits} seed {seed}: {len(mismatches)} wrong "
                                     f"decisions, first at step {mismatches[0]}")
            if result.coverage["metric_wrap"] == 0:
                raise AssertionError("state metrics never wrapped")
            print(f"    ERR_BITS {err_bits} seed {seed}: {live_steps} live steps decided correctly")


@test
def noiseless_check_sees_a_flipped_decision():
    builder = noiseless_builder(1)
    result = builder.build(6)
    expect = list(result.expect)
    step = 900
    expect[step + vd_model.LATENCY] ^= 1 << 16
    expect_equal(decision_mismatches(builder, expect, result.front.live), [step], "flipped decision")


# Memory schedule, simulated word by word

class ScheduleError(Exception):
    pass


def literal_outputs(stim, front, decisions, steps, traceback_start=vd_model.TRACEBACK_START):
    banks = [[None] * 256 for _ in range(4)]
    reversal = [[None] * 64 for _ in range(2)]
    delay = [None] * 256
    delay_read = {}
    pointer = {}
    outputs = []

    for edge in range(steps):
        # Register the east outputs from pre-edge contents
        if edge < vd_model.LATENCY:
            outputs.append(0)
        else:
            survivor = edge - vd_model.SURVIVOR_TO_OUTPUT
            block, position = divmod(survivor, 64)
            slot = reversal[block % 2][position]
            if slot is None or slot[0] != (block, position) or slot[2] >= edge:
                raise ScheduleError(f"edge {edge}: reversal buffer holds {slot}")
            read = delay_read.get(edge - 1)
            if read is None or read[0] != edge - vd_model.LATENCY:
                raise ScheduleError(f"edge {edge}: sample delay read {read}")
            step = read[0]
            outputs.append(vd_model.pack_output(*read[1], slot[1], stim[step].sample1, stim[step].sample0))

        # Capture a survivor write
        accessed = set()
        written = edge - 2
        if written >= 1 and written % 2 == 1:
            block, offset = divmod(written, 64)
            word = decisions[written - 1] | (decisions[written] << 16)
            address = 32 * ((block // 4) % 8) + offset // 2
            banks[block % 4][address] = ((block, offset // 2), word, edge)
            accessed.add(block % 4)

        # Capture a traceback read and step the pointer
        if edge >= traceback_start:
            block, index = divmod(edge - traceback_start, 64)
            source = block + 1 if index < 32 else block
            word_index = 31 - index if index < 32 else 63 - index
            bank = source % 4
            if bank in accessed:
                raise ScheduleError(f"edge {edge}: bank {bank} read and written together")
            entry = banks[bank][32 * ((source // 4) % 8) + word_index]
            if entry is None or entry[0] != (source, word_index) or entry[2] >= edge:
                raise ScheduleError(f"edge {edge}: bank {bank} word holds {entry}, "
                                    f"wanted block {source} word {word_index}")
            if index == 0:
                pointer[block] = 0
            state = pointer[block]
            for half in (1, 0):
                step_decisions = (entry[1] >> (16 * half)) & 0xFFFF
                if index >= 32:
                    position = 2 * word_index + half
                    reversal[block % 2][position] = ((block, position), state & 3, edge + 2)
                state = vd_model.predecessor(state, (step_decisions >> (2 * state)) & 3)
            pointer[block] = state

        # Capture the sample delay write and read
        step = edge - 3
        if step >= 0:
            word = (front.accepted[step], front.live[step])
            delay[edge % 256] = (step, word, edge)
        read_address = (edge - 198) % 256
        if read_address == edge % 256:
            raise ScheduleError(f"edge {edge}: delay read and write at one address")
        entry = delay[read_address]
        if edge >= vd_model.LATENCY - 1:
            if entry is None or entry[2] >= edge:
                raise ScheduleError(f"edge {edge}: delay word {entry} not written yet")
            delay_read[edge] = entry[:2]

    return outputs


def literal_check(builder, result, traceback_start=vd_model.TRACEBACK_START):
    outputs = literal_outputs(builder.stim, result.front, result.decisions, len(builder.stim),
                              traceback_start)
    differing = [edge for edge, (a, b) in enumerate(zip(outputs, result.expect)) if a != b]
    return differing


@test
def memory_schedule_matches_model():
    for name in ("random_1", "valid_gap"):
        maker = dict(gen_cases.case_makers())[name]
        builder = maker(random.Random(f"schedule/{name}"))
        result = builder.build(6)
        differing = literal_check(builder, result)
        if differing:
            raise AssertionError(f"{name}: {len(differing)} edges differ, first {differing[0]}")
        print(f"    {name}: {len(builder.stim)} edges agree word by word")


@test
def memory_schedule_check_sees_a_late_traceback():
    builder = gen_cases.case_valid_gap(random.Random("schedule/late"))
    result = builder.build(6)
    try:
        literal_check(builder, result, vd_model.TRACEBACK_START - 1)
    except ScheduleError as error:
        print(f"    early traceback refused: {error}")
        return
    raise AssertionError("traceback one edge early went unnoticed")


# Acceptance rules

def pins_run(pattern, set_changes=None, valid_low=()):
    stim = []
    current = 0
    set_changes = set_changes or {}
    for step, gate in enumerate(pattern):
        current = set_changes.get(step, current)
        stim.append(Pins(step % 7, -(step % 5), 0 if step in valid_low else 1, gate, current))
    return stim


def gate_pattern(*segments):
    pattern = []
    for level, length in segments:
        pattern += [level] * length
    return pattern


def store_with_sets():
    return [vd_model.pack_entry(Entry((word * 37) % 256 - 128, word % 64, (word * 11) % 256))
            for word in range(256)]


def accepted_at(stim, step, control=None):
    result = vd_model.run_case(stim, store_with_sets(), control or [ControlWrite(0, 0)])
    return result.front.accepted[step], result


@test
def earliest_acceptance_after_reset():
    for rise in (17, 18):
        stim = pins_run(gate_pattern((0, rise), (1, 30), (0, 260)), {0: 4})
        accepted, result = accepted_at(stim, rise)
        expect_equal(accepted, int(rise >= 18), f"rise at step {rise}")
        expect_equal(result.events, 0 if rise >= 18 else 2, f"EVENTS for rise at {rise}")
        expect_equal(result.status, 0x14, "STATUS")


@test
def dataset_at_release_dropped_without_flag():
    for gap in (17, 18):
        stim = pins_run(gate_pattern((1, 40), (0, gap), (1, 30), (0, 260)), {0: 9})
        accepted, result = accepted_at(stim, 40 + gap)
        expect_equal(result.front.accepted[:40], [0] * 40, "dataset at the release")
        expect_equal(accepted, int(gap >= 18), f"gap {gap} after the release")
        expect_equal(result.events, 0 if gap >= 18 else 2, f"EVENTS after gap {gap}")


@test
def shortest_gaps():
    base = [(0, 20), (1, 30)]
    cases = [
        (1, None, 1),
        (1, 0, 0),
        (17, 0, 0),
        (18, 0, 1),
        (22, 4, 1),
        (21, 4, 0),
        (2, None, 1),
    ]
    for gap, set_offset, wanted in cases:
        pattern = gate_pattern(*base, (0, gap), (1, 30), (0, 260))
        changes = {0: 2}
        if set_offset is not None:
            changes[50 + set_offset] = 6
        stim = pins_run(pattern, changes)
        accepted, result = accepted_at(stim, 50 + gap)
        expect_equal(result.front.accepted[20], 1, "first dataset")
        expect_equal(accepted, wanted, f"gap {gap} with set at offset {set_offset}")
        expect_equal((result.events >> 1) & 1, 1 - wanted, f"dropped flag for gap {gap}")
        expect_equal(result.status, 0x16 if set_offset is not None else 0x12, "STATUS")


@test
def set_change_inside_a_dataset():
    pattern = gate_pattern((0, 20), (1, 60), (0, 18), (1, 30), (0, 260))
    stim = pins_run(pattern, {0: 1, 50: 12})
    result = vd_model.run_case(stim, store_with_sets(), [ControlWrite(0, 0)])
    expect_equal(result.front.accepted[20:80], [1] * 60, "dataset keeps running")
    expect_equal(result.front.accepted[98], 1, "next dataset after the load")
    expect_equal([entry[1] for entry in result.front.loads], [1, 12], "loads")
    expect_equal(result.front.loads[1][0], 81, "load starts at the first gate-low edge")


@test
def valid_gap_and_output_timing():
    pattern = gate_pattern((0, 20), (1, 40), (0, 300))
    stim = pins_run(pattern, {0: 3}, valid_low={20, 35})
    result = vd_model.run_case(stim, store_with_sets(), [ControlWrite(0, 0)])
    expect_equal(result.events, 1, "EVENTS")
    expect_equal(result.expect[:vd_model.LATENCY], [0] * vd_model.LATENCY, "mask")
    for step in (19, 20, 21, 35, 59, 60):
        word = result.expect[step + vd_model.LATENCY]
        gate = int(20 <= step < 60)
        valid = int(gate and step not in (20, 35))
        expect_equal(word >> 18, (gate << 1) | valid, f"gate and valid of step {step}")
        expect_equal(word & 0xFFFF, vd_model.pack_pins(stim[step]) & 0xFFFF, f"samples of step {step}")


@test
def bm_shift_sampled_at_acceptance():
    pattern = gate_pattern((0, 20), (1, 100), (0, 70), (1, 50), (0, 260))
    stim = pins_run(pattern, {0: 2})
    control = [ControlWrite(0, 3), ControlWrite(60, 1), ControlWrite(125, 2)]
    result = vd_model.run_case(stim, store_with_sets(), control)
    expect_equal(set(result.front.shift[20:120]), {3}, "first dataset keeps the initial value")
    expect_equal(set(result.front.shift[190:240]), {2}, "second dataset takes the last write")
    try:
        vd_model.run_case(stim, store_with_sets(), [ControlWrite(0, 0), ControlWrite(150, 1)])
    except ValueError:
        return
    raise AssertionError("a CONTROL write 40 steps before an acceptance went unnoticed")


def gap_rule_acceptance(stim):
    loaded = None
    first_low = None
    previous_gate = 1
    accepted = {}
    for step, pins in enumerate(stim):
        if not pins.gate and previous_gate:
            first_low = step
        if pins.gate and not previous_gate:
            presented = step
            while presented > 0 and stim[presented - 1].set == pins.set:
                presented -= 1
            if pins.set == loaded:
                accepted[step] = 1
            else:
                start = max(first_low, presented)
                accepted[step] = int(step >= start + 18)
                if start < step:
                    loaded = pins.set
        previous_gate = pins.gate
    return accepted


@test
def acceptance_follows_gap_rule():
    for name, _ in gen_cases.case_makers():
        _, store, stim, control, _ = vd_model.load_case(os.path.join(CASES, name))
        result = vd_model.run_case(stim, store, control)
        rule = gap_rule_acceptance(stim)
        for step, wanted in rule.items():
            expect_equal(result.front.accepted[step], wanted, f"{name}: gate rise at step {step}")
        print(f"    {name}: {len(rule)} gate rises, {sum(rule.values())} accepted")


# Committed cases

@test
def committed_cases_agree_with_model():
    for name, _ in gen_cases.case_makers():
        problems = vd_model.check_case(os.path.join(CASES, name))
        if problems:
            raise AssertionError(f"{name}: {problems[0]}")
        print(f"    {name} agrees")


@test
def committed_cases_regenerate_identically():
    generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, generator, "--out", scratch], check=True,
                       stdout=subprocess.DEVNULL)
        for name, _ in gen_cases.case_makers():
            for file_name in ("meta.hex", "store.hex", "stim.hex", "expect.hex", "control.hex"):
                with open(os.path.join(scratch, name, file_name)) as fresh:
                    with open(os.path.join(CASES, name, file_name)) as committed:
                        if fresh.read() != committed.read():
                            raise AssertionError(f"{name}/{file_name} differs from a fresh run")
    print("    every case file matches a fresh run with seed 1")


@test
def case_check_sees_a_changed_word():
    source = os.path.join(CASES, "valid_gap")
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "valid_gap")
        shutil.copytree(source, copy)
        path = os.path.join(copy, "expect.hex")
        lines = open(path).read().split("\n")
        lines[400] = f"{int(lines[400], 16) ^ 0x10000:05x}"
        open(path, "w").write("\n".join(lines))
        problems = vd_model.check_case(copy)
    if not problems or not problems[0].startswith("edge 400:"):
        raise AssertionError(f"changed word reported as {problems}")
    print(f"    {problems[0]}")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        print(f"test {function.__name__}")
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"  FAIL {error}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print("  pass")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
