# Reload case for the collision run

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


def main():
    base = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "tests", "cases")
    folder = os.path.normpath(os.path.join(base, "reload"))
    print("case reload")
    builder = case_reload(random.Random("1/reload"))
    result = builder.build(vd_model.DEFAULT_ERR_BITS)
    gen_cases.summarize(builder, result)
    vd_model.save_case(folder, builder.store, builder.stim, builder.control, result)
    print(f"  written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
