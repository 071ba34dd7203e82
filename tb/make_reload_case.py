# Reload and rewrite cases for the collision run

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import gen_cases  # noqa: E402
import vd_model  # noqa: E402


def case_reload(rng):
    # The bench spoils set 12 before the core reset, rewrites it in the first gap and writes reload
    # there, then writes reload again during the first dataset. The model sees the final store only.
    builder = gen_cases.CaseBuilder("reload", rng, 2,
                                    "long first gap for a rewrite and reload, reload during a dataset")
    builder.define_set(12, gen_cases.gaps_set(rng, gen_cases.EPR4, 30, 6.0))
    builder.current_set = 12
    builder.gap(320, valid=1)
    builder.dataset(300, True)
    builder.gap(40, valid=1)
    builder.dataset(200, True)
    builder.tail()
    return builder


def case_rewrite(rng):
    # The bench copies set 11 over set 10 during the first dataset and writes reload in the gap after
    # the second, so the first two datasets run on the old set 10 and the third on the new one.
    builder = gen_cases.CaseBuilder("rewrite", rng, 1,
                                    "active set rewritten in a dataset, old tables kept until a reload")
    builder.define_set(10, gen_cases.gaps_set(rng, gen_cases.EPR4, 30, 7.0))
    builder.define_set(11, gen_cases.gaps_set(rng, gen_cases.PR4, 45, 7.0))
    builder.current_set = 10
    builder.gap(40, valid=1)
    builder.dataset(600, True)
    builder.gap(40, valid=1)
    builder.dataset(300, True)
    swap_gap = builder.step
    builder.gap(100, valid=1)
    builder.sampler = builder.gaussian_sampler(11)
    builder.dataset(300, True)
    builder.tail()
    return builder, swap_gap


def build_rewrite(builder, swap_gap):
    # Run the model on the store before and after the rewrite and join the two expectations inside
    # the reload gap. The gap feeds zero branch metrics, so the state metrics become equal and every
    # decision word is zero there. Neither the later decisions nor the traceback through the gap then
    # depend on the earlier tables, and the joined expectation is what the slice gives.
    old_result = builder.build(vd_model.DEFAULT_ERR_BITS)
    new_store = list(builder.store)
    new_store[16 * 10:16 * 11] = builder.store[16 * 11:16 * 12]
    new_result = vd_model.run_case(builder.stim, new_store, builder.control)
    join = swap_gap + 50
    window = range(join - 16, join + 16)
    if any(old_result.front.live[step] for step in range(swap_gap, swap_gap + 100)):
        raise RuntimeError("rewrite: live step inside the reload gap")
    if any(old_result.decisions[edge] or new_result.decisions[edge] for edge in window):
        raise RuntimeError("rewrite: decisions not settled inside the reload gap")

    # Show that each dataset tells the old tables from the new
    for start, length, _ in builder.datasets:
        first = start + vd_model.LATENCY
        last = first + length
        differing = sum(old_word != new_word for old_word, new_word
                        in zip(old_result.expect[first:last], new_result.expect[first:last]))
        print(f"  dataset at step {start}: {differing} of {length} east words differ between the tables")
        if differing < length // 10:
            raise RuntimeError("rewrite: old and new tables give nearly the same outputs")

    # Join the expectations
    edge = join + vd_model.SURVIVOR_TO_OUTPUT
    old_result.expect = old_result.expect[:edge] + new_result.expect[edge:]
    return old_result


def write_case(base, name, builder, result):
    folder = os.path.normpath(os.path.join(base, name))
    gen_cases.summarize(builder, result)
    vd_model.save_case(folder, builder.store, builder.stim, builder.control, result)
    print(f"  written to {folder}")


def main():
    base = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "tests", "cases")

    # Reload case
    print("case reload")
    builder = case_reload(random.Random("1/reload"))
    write_case(base, "reload", builder, builder.build(vd_model.DEFAULT_ERR_BITS))

    # Rewrite case
    print("case rewrite")
    builder, swap_gap = case_rewrite(random.Random("1/rewrite"))
    write_case(base, "rewrite", builder, build_rewrite(builder, swap_gap))
    return 0


if __name__ == "__main__":
    sys.exit(main())
