# Detector slice reference model

import argparse
import os
import sys
from collections import Counter
from dataclasses import dataclass, field
from typing import NamedTuple

LATENCY = 202
ACS_DELAY = 6
BLOCK_STEPS = 64
TRACEBACK_START = 130
SURVIVOR_TO_OUTPUT = 196
LOAD_EDGES = 17
CONTROL_SETTLE_STEPS = 60
HOLD_EDGES = 64
METRIC_MASK = 0xFFF
METRIC_LIMIT = 1023
BRANCH_LIMIT = 511
DEFAULT_ERR_BITS = 5


class Pins(NamedTuple):
    sample0: int
    sample1: int
    valid: int
    gate: int
    set: int


class Entry(NamedTuple):
    target: int
    weight: int
    offset: int


class ControlWrite(NamedTuple):
    step: int
    value: int


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_pins(pins):
    word = (pins.set & 0xF) << 18
    word |= (pins.gate & 1) << 17
    word |= (pins.valid & 1) << 16
    word |= (pins.sample1 & 0xFF) << 8
    word |= pins.sample0 & 0xFF
    return word


def unpack_pins(word):
    return Pins(sample0=to_signed8(word),
                sample1=to_signed8(word >> 8),
                valid=(word >> 16) & 1,
                gate=(word >> 17) & 1,
                set=(word >> 18) & 0xF)


def pack_entry(entry, spare=0):
    word = entry.target & 0xFF
    word |= (entry.weight & 0x3F) << 8
    word |= (entry.offset & 0xFF) << 14
    word |= (spare & 0x3FF) << 22
    return word


def unpack_entry(word):
    return Entry(target=to_signed8(word),
                 weight=(word >> 8) & 0x3F,
                 offset=(word >> 14) & 0xFF)


def pack_output(gate, valid, decision, sample1, sample0):
    word = (gate & 1) << 19
    word |= (valid & 1) << 18
    word |= (decision & 3) << 16
    word |= (sample1 & 0xFF) << 8
    word |= sample0 & 0xFF
    return word


# Branch metric unit

def clip_error(error, err_bits):
    limit = (1 << (err_bits - 1)) - 1
    return max(-limit, min(limit, error))


def pattern_metric(sample, target, weight, offset, err_bits, coverage=None):
    error = sample - target
    clipped = clip_error(error, err_bits)
    metric = ((weight * clipped * clipped) >> 4) + offset
    if coverage is not None:
        coverage["error_clip"] += clipped != error
        coverage["metric_saturation"] += metric > METRIC_LIMIT
    return min(METRIC_LIMIT, metric)


def branch_metrics(sample0, sample1, targets, weights, offsets, shift, err_bits, coverage=None):
    metric0 = [pattern_metric(sample0, targets[p], weights[p], offsets[p], err_bits, coverage)
               for p in range(16)]
    metric1 = [pattern_metric(sample1, targets[p], weights[p], offsets[p], err_bits, coverage)
               for p in range(16)]
    result = []
    for i in range(32):
        total = (metric0[i >> 1] + metric1[i & 15]) >> shift
        if coverage is not None:
            coverage["branch_saturation"] += total > BRANCH_LIMIT
        result.append(min(BRANCH_LIMIT, total))
    if coverage is not None:
        coverage[f"shift_{shift}"] += 1
    return result


# Add-compare-select

def metric_less(first, second):
    return ((first - second) & METRIC_MASK) >> 11 == 1


def predecessor(state, d):
    return 2 * d + (state >> 2)


def acs_step(metrics, branch, coverage=None):
    new_metrics = []
    decisions = 0
    for state in range(8):
        best_d = 0
        best = None
        for d in range(4):
            unwrapped = metrics[predecessor(state, d)] + branch[8 * d + state]
            if coverage is not None:
                coverage["metric_wrap"] += unwrapped > METRIC_MASK
            candidate = unwrapped & METRIC_MASK
            if best is None or metric_less(candidate, best):
                best = candidate
                best_d = d
        new_metrics.append(best)
        decisions |= best_d << (2 * state)
    return new_metrics, decisions


# Block traceback

def trace_block(decisions, block):
    first = BLOCK_STEPS * block
    state = 0
    pairs = [0] * BLOCK_STEPS
    for step in range(first + 2 * BLOCK_STEPS - 1, first - 1, -1):
        if step < first + BLOCK_STEPS:
            pairs[step - first] = state & 3
        d = (decisions[step] >> (2 * state)) & 3
        state = predecessor(state, d)
    return pairs


def decode_survivor_steps(decisions, last_step):
    decoded = []
    for block in range(last_step // BLOCK_STEPS + 1):
        decoded.extend(trace_block(decisions, block))
    return decoded[:last_step + 1]


# Control register writes

def control_shift(control, step):
    value = control[0].value & 3 if control else 0
    for write in control[1:]:
        if step >= write.step + CONTROL_SETTLE_STEPS:
            value = write.value & 3
        elif step >= write.step:
            raise ValueError(f"dataset accepted at step {step} within "
                             f"{CONTROL_SETTLE_STEPS} steps of the CONTROL write at step {write.step}")
    return value


# Acceptance and table loads

@dataclass
class FrontEnd:
    accepted: list = field(default_factory=list)
    live: list = field(default_factory=list)
    shift: list = field(default_factory=list)
    tables_after: list = field(default_factory=list)
    events_after: list = field(default_factory=list)
    status_after: list = field(default_factory=list)
    loads: list = field(default_factory=list)


def run_front_end(stim, store, control, total_edges):
    result = FrontEnd()

    # Reset values
    valid_q, gate_q, set_q = 0, 1, 0
    gate1 = 1
    acc = 0
    shift_current = 0
    tables_valid = 0
    load_active = 0
    load_set = 0
    load_edge = 0
    loaded_set = 0
    reload_pending = 1
    wreq_seen = 1
    tables = [None] * 16
    events = 0

    for edge in range(total_edges):
        pins = stim[min(edge, len(stim) - 1)]

        # Accept a gate rise
        rise = gate_q and not gate1
        load_wanted = (not tables_valid) or set_q != loaded_set or reload_pending
        ready = tables_valid and not load_active and not load_wanted
        if rise and ready:
            shift_current = control_shift(control, edge - 1)
        acc_next = gate_q and (ready if rise else acc)
        live_next = acc_next and valid_q

        # Flag events
        if rise and not ready:
            events |= 2
        if acc_next and not valid_q:
            events |= 1

        # Load the working tables
        load_start = load_wanted and not load_active and not gate_q and not wreq_seen
        if load_active:
            offset = edge - load_edge
            if 2 <= offset <= LOAD_EDGES:
                pattern = offset - 2
                tables[pattern] = unpack_entry(store[16 * load_set + pattern])
            if offset == LOAD_EDGES:
                load_active = 0
                tables_valid = 1
                loaded_set = load_set
        if load_start:
            load_active = 1
            load_set = set_q
            load_edge = edge
            reload_pending = 0
            result.loads.append((edge, set_q))
        wreq_seen = 0

        # Record the S1 word of step edge - 1
        acc = acc_next
        if edge >= 1:
            result.accepted.append(int(acc))
            result.live.append(int(live_next))
            result.shift.append(shift_current)
        result.tables_after.append(tuple(tables))
        result.events_after.append(events)
        result.status_after.append((load_active << 5) | (tables_valid << 4) | loaded_set)

        # Capture the pins
        gate1 = gate_q
        valid_q, gate_q, set_q = pins.valid, pins.gate, pins.set

    return result


# Whole slice

@dataclass
class CaseResult:
    expect: list
    events: int
    status: int
    front: FrontEnd
    decisions: list
    decoded: list
    coverage: Counter


def step_branch_metrics(step, stim, front, err_bits, coverage):
    if not front.live[step]:
        return [0] * 32
    target_table = front.tables_after[step]
    weight_table = front.tables_after[step + 2]
    offset_table = front.tables_after[step + 3]
    if None in target_table or None in weight_table or None in offset_table:
        raise ValueError(f"live step {step} reads an unloaded table entry")
    pins = stim[step]
    return branch_metrics(pins.sample0, pins.sample1,
                          [entry.target for entry in target_table],
                          [entry.weight for entry in weight_table],
                          [entry.offset for entry in offset_table],
                          front.shift[step], err_bits, coverage)


def run_case(stim, store, control, err_bits=DEFAULT_ERR_BITS, hold_edges=HOLD_EDGES):
    if not 5 <= err_bits <= 7:
        raise ValueError("ERR_BITS must be 5, 6 or 7")
    steps = len(stim)
    total_edges = steps + hold_edges
    coverage = Counter()
    front = run_front_end(stim, store, control, total_edges)

    # Run the ACS over every edge
    metrics = [0] * 8
    decisions = []
    for edge in range(total_edges):
        if edge < ACS_DELAY:
            branch = [0] * 32
        else:
            branch = step_branch_metrics(edge - ACS_DELAY, stim, front, err_bits, coverage)
        metrics, word = acs_step(metrics, branch, coverage)
        decisions.append(word)

    # Trace back and assemble the east outputs
    last_output_step = steps - 1 - SURVIVOR_TO_OUTPUT
    decoded = decode_survivor_steps(decisions, last_output_step) if last_output_step >= 0 else []
    expect = []
    for edge in range(steps):
        if edge < LATENCY:
            expect.append(0)
            continue
        step = edge - LATENCY
        pins = stim[step]
        expect.append(pack_output(front.accepted[step], front.live[step],
                                  decoded[edge - SURVIVOR_TO_OUTPUT],
                                  pins.sample1, pins.sample0))

    return CaseResult(expect=expect,
                      events=front.events_after[-1],
                      status=front.status_after[-1],
                      front=front,
                      decisions=decisions,
                      decoded=decoded,
                      coverage=coverage)


def settled(result, steps):
    # The bench reads EVENTS and STATUS some cycles after the last step, holding the last pins.
    status_end = result.front.status_after[steps - 1]
    events_end = result.front.events_after[steps - 1]
    return (status_end == result.status and events_end == result.events
            and not (status_end >> 5) & 1)


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def load_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    store = read_hex(os.path.join(folder, "store.hex"))
    stim = [unpack_pins(word) for word in read_hex(os.path.join(folder, "stim.hex"))]
    control_words = read_hex(os.path.join(folder, "control.hex"))
    control = [ControlWrite(word >> 8, word & 0xFF) for word in control_words[:meta[1]]]
    expect = read_hex(os.path.join(folder, "expect.hex"))
    return meta, store, stim, control, expect


def save_case(folder, store, stim, control, result):
    os.makedirs(folder, exist_ok=True)
    meta = [len(stim), len(control), result.events, result.status]
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    write_hex(os.path.join(folder, "store.hex"), store, 8)
    write_hex(os.path.join(folder, "stim.hex"), [pack_pins(pins) for pins in stim], 6)
    write_hex(os.path.join(folder, "expect.hex"), result.expect, 5)
    control_words = [(write.step << 8) | (write.value & 0xFF) for write in control] or [0]
    write_hex(os.path.join(folder, "control.hex"), control_words, 8)


def check_case(folder, err_bits=DEFAULT_ERR_BITS):
    meta, store, stim, control, expect = load_case(folder)
    problems = []
    if len(stim) != meta[0] or len(expect) != meta[0] or len(store) != 256:
        problems.append("file lengths disagree with meta.hex")
        return problems
    result = run_case(stim, store, control, err_bits)
    for edge, (model_word, file_word) in enumerate(zip(result.expect, expect)):
        if model_word != file_word:
            problems.append(f"edge {edge}: model {model_word:05x}, file {file_word:05x}")
            if len(problems) >= 10:
                break
    if result.events != meta[2]:
        problems.append(f"EVENTS: model {result.events:x}, file {meta[2]:x}")
    if result.status != meta[3]:
        problems.append(f"STATUS: model {result.status:02x}, file {meta[3]:02x}")
    if not settled(result, len(stim)):
        problems.append("EVENTS or STATUS still changing after the last step")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check case folders against the reference model.")
    parser.add_argument("cases", nargs="+", help="case folders (tests/cases/NAME)")
    parser.add_argument("--err-bits", type=int, default=DEFAULT_ERR_BITS)
    arguments = parser.parse_args()
    failures = 0
    for folder in arguments.cases:
        problems = check_case(folder, arguments.err_bits)
        print(f"{folder}: {'agrees with the model' if not problems else 'MISMATCH'}")
        for problem in problems:
            print(f"  {problem}")
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
