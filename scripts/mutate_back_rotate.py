#!/usr/bin/env python3
# ----------------------------------------------------------------
# mutate_back_rotate.py
# Back rotation with one bit of its sum forced high
# ----------------------------------------------------------------

import argparse
import sys

DIFFERENCE = "sum_t'(i_cos) - sum_t'(q_sin)"
ROUNDING = " + sum_t'(256)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="tile_back_rotate.sv")
    parser.add_argument("--bit", type=int, default=7, help="bit of the difference held at 1")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    target = DIFFERENCE + ROUNDING
    if text.count(target) != 1:
        print(f"mutant equivalence: FAIL, '{target}' is not found exactly once in {args.source}")
        return 1

    forced = f"(({DIFFERENCE}) | sum_t'(2 ** {args.bit})){ROUNDING}"
    with open(args.output, "w") as output:
        output.write(text.replace(target, forced))
    print(f"mutant equivalence: bit {args.bit} of the difference held at 1 in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
