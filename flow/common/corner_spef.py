#!/usr/bin/env python3
"""One corner's parasitics from a level's nominal extraction.

The capacitance unit of the SPEF is scaled by the corner's factor: 1.12 at
the slow corner, 1.0 at the typical one and 0.88 at the fast one, the same
factors as the hand-off SPEF and flat timing use. Resistance is left as
extracted. The timing view of each corner is written on this file.
"""

import argparse
import re
import sys

SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
C_UNIT = re.compile(rb"^\*C_UNIT[ \t]+(\S+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", required=True, choices=sorted(SCALES))
    parser.add_argument("--spef", required=True, help="nominal extraction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.spef, "rb") as stream:
        text = stream.read()
    units = list(C_UNIT.finditer(text))
    if len(units) != 1:
        sys.exit(f"corner_spef: {args.spef} has {len(units)} C_UNIT lines, not one")
    match = units[0]
    try:
        unit = float(match.group(1))
    except ValueError:
        sys.exit(f"corner_spef: {args.spef}: C_UNIT value {match.group(1).decode()!r} is not a number")
    scaled = repr(unit * SCALES[args.corner]).encode()
    with open(args.out, "wb") as stream:
        stream.write(text[:match.start(1)] + scaled + text[match.end(1):])
    print(f"corner_spef: {args.out}: C_UNIT {match.group(1).decode()} x {SCALES[args.corner]} = {scaled.decode()}")


if __name__ == "__main__":
    main()
