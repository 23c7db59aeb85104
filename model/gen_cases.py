"""Write the bench vectors of tests/cases from the model.

Reads nothing; writes tests/cases/tile/<run>/{len,in,out}.hex and
tests/cases/top/<run>/{len,in,out,apb}.hex (and lat_NN.hex for the latency
run) in the formats of tests/cases/README.rst. Deterministic: every seed is
fixed. Exits non-zero when a run does not show what it must.
Usage: python3 model/gen_cases.py [--tile] [--top] [--runs NAME,...]
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.tile import run_tile  # noqa: E402
from model.tile_runs import TILE_RUNS  # noqa: E402
from model.vectors import tile_in_word, tile_out_word, write_words  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def write_tile_run(name, builder):
    tile_id, pins = builder()
    outputs, skip = run_tile(tile_id, pins)
    folder = os.path.join(CASES, "tile", name)
    os.makedirs(folder, exist_ok=True)
    write_words(os.path.join(folder, "len.hex"), [len(pins), tile_id], 32)
    write_words(os.path.join(folder, "in.hex"), [tile_in_word(p) for p in pins], 96)
    write_words(os.path.join(folder, "out.hex"),
                [tile_out_word(o, s) for o, s in zip(outputs, skip)], 180)
    valid = sum(o["res_valid"] for o in outputs)
    print(f"tile/{name}: {len(pins)} cycles, tile_id {tile_id}, {valid} valid results")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", action="store_true")
    parser.add_argument("--top", action="store_true")
    parser.add_argument("--runs", default="")
    args = parser.parse_args()
    both = not args.tile and not args.top
    chosen = set(filter(None, args.runs.split(",")))
    if args.tile or both:
        for name, builder in TILE_RUNS.items():
            if not chosen or name in chosen:
                write_tile_run(name, builder)
    if args.top or both:
        from model.top_runs import write_top_runs
        write_top_runs(CASES, chosen)


if __name__ == "__main__":
    main()
