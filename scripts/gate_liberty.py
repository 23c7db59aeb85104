"""Run-time copies of the kit's sequential Liberty for scan shift in the static timer.

Reads the kit's sequential Liberty of LVT and SLVT at each corner given, from
PLATFORM/lib/NLDM, and writes copies into OUT without the condition on the
clock gates' falling arc, as the hand-off constraint check does (the same
function of scripts/handoff_sdc_check.py). Prints each copy written. Exits 1,
with nothing printed, when a file can't be read or has no such condition.

    python3 scripts/gate_liberty.py --platform DIR --out DIR SS FF
"""

import argparse
import pathlib
import sys

from handoff_sdc_check import gate_liberty


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("corners", nargs="+", choices=("SS", "TT", "FF"))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    try:
        for corner in args.corners:
            gate_liberty(args.platform, corner, out)
    except (OSError, ValueError) as error:
        print(f"gate_liberty: {error}", file=sys.stderr)
        return 1
    for corner in args.corners:
        for flavour in ("LVT", "SLVT"):
            print(out / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib")
    return 0


if __name__ == "__main__":
    sys.exit(main())
