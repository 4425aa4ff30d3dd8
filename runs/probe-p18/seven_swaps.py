#!/usr/bin/env python3
"""Writes the bench case seven_swaps, a 7-to-8 join in which every tone
makes seven swaps.

The group and joining line are those of the workload case. Each tone's
channel is drawn as the workload's weak tones are, and drawn again until
the reference model makes seven swaps in its join. Run from the repository
root.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "model"))

import gen_cases as cases  # noqa: E402
import qru_model as model  # noqa: E402

SEED = 7018
DRAWS = 1000


def tone_channel(rng, lines, line):
    for _ in range(DRAWS):
        h = cases.weak_channel(rng, line)
        state, _ = cases.build_state(h, lines)
        trial = state.copy()
        row, column = cases.join_vectors(h, lines, line)
        work = model.join_state(trial, len(lines), line, row, column)
        if work.swaps == 7 and not work.saturations:
            return state, row, column
    raise cases.GenerationError(f"no seven-swap channel in {DRAWS} draws")


def make_case():
    rng = random.Random(SEED)
    lines = cases.WORKLOAD_LINES
    line = cases.WORKLOAD_JOIN
    case = cases.Case("seven_swaps", "7-to-8 join of line 7, seven swaps on every tone")
    states = []
    beats = []
    for tone in range(model.TONES):
        state, row, column = tone_channel(rng, lines, line)
        states.append(state)
        beats.extend(cases.tone_beats(tone, row, column))
    case.load(states)
    case.start(len(lines), line)
    case.join_beats(beats)
    case.op(cases.OP_WAIT)
    case.op(cases.OP_END)

    cases.replay(case)
    swaps = {work.swaps for work in case.port.join_work[0]}
    if swaps != {7} or case.port.errors:
        raise cases.GenerationError(f"swaps {sorted(swaps)}, errors {case.port.errors:#x}")
    cases.check_saturation(case)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory", nargs="?", default=os.path.join("build", "probe-p18", "cases"))
    args = parser.parse_args()
    try:
        case = make_case()
    except cases.GenerationError as error:
        print(f"seven_swaps: {error}", file=sys.stderr)
        return 1
    cases.write_case(case, args.directory)
    print(cases.summary(case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
