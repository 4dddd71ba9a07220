#!/usr/bin/env python3
"""Copy of the testbench whose random draws follow sign-off's simulator.

random_hit() in the bench draws four random numbers inside one argument
list, and a simulator may evaluate arguments in any order. Sign-off's
simulator evaluates them right to left, the project's simulator left to
right, so the two make different hits from the same seed. This writes a copy
of the bench's files into DST in which the four draws are made one by one,
right to left, so that the project's simulator runs the stimulus of
sign-off's runs. The copy is a build product and is never committed.

Exit 2 when the line is not found exactly once: the copy would then not be
what it claims.
"""

import os
import re
import shutil
import sys

PATTERN = re.compile(
    r"^(?P<indent>\s*)return make_hit\(stamp, 10'\(random32\(\)\), 5'\(random32\(\)\), "
    r"9'\(random32\(\)\), timeout, 11'\(random32\(\)\)\);$", re.M)

REPLACEMENT = (
    "{i}logic [31:0] draw_a, draw_b, draw_c, draw_d;\n"
    "{i}// right to left, as sign-off's simulator evaluates the arguments\n"
    "{i}draw_d = random32();\n"
    "{i}draw_c = random32();\n"
    "{i}draw_b = random32();\n"
    "{i}draw_a = random32();\n"
    "{i}return make_hit(stamp, 10'(draw_a), 5'(draw_b), 9'(draw_c), timeout, 11'(draw_d));")


def main():
    if len(sys.argv) != 3:
        print("usage: tb_draw_order.py SRC_DIR DST_DIR", file=sys.stderr)
        sys.exit(2)
    src, dst = sys.argv[1], sys.argv[2]
    os.makedirs(dst, exist_ok=True)
    names = sorted(n for n in os.listdir(src) if n.endswith(".sv"))
    if "evb_tb.sv" not in names:
        print(f"tb_draw_order: {src}/evb_tb.sv is missing", file=sys.stderr)
        sys.exit(2)
    for name in names:
        shutil.copyfile(os.path.join(src, name), os.path.join(dst, name))
    path = os.path.join(dst, "evb_tb.sv")
    text = open(path).read()
    matches = PATTERN.findall(text)
    if len(matches) != 1:
        print(f"tb_draw_order: random_hit's draws found {len(matches)} times in {src}/evb_tb.sv, "
              "expected once", file=sys.stderr)
        sys.exit(2)
    text = PATTERN.sub(lambda m: REPLACEMENT.format(i=m.group("indent")), text)
    open(path, "w").write(text)
    print(f"tb_draw_order: {dst} holds {len(names)} bench files, random_hit's draws right to left")


if __name__ == "__main__":
    main()
