#!/usr/bin/env python3
# ============================================================================
# register_names.py : status queue register names of the base
# ============================================================================
"""Synthesis of the ECO's copy widens the status queue (four entries of
32 bits) to two rows of 64, while the base's netlist, which the ECO keeps,
names four rows of 32. Row w, bit b of the wide form is entry 2w + b / 32,
bit b % 32. The netlist is written with the base's names, so that
equivalence pairs each register with its own."""

import re
import sys

PATTERN = re.compile(r"\\status_entry\[(\d+)\]\[(\d+)\](\$\S*)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: register_names.py NETLIST OUT")
    text = open(sys.argv[1]).read()
    found = set()

    def rename(match):
        row, bit, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        found.add((row, bit))
        return "\\status_entry[%d][%d]%s" % (2 * row + bit // 32, bit % 32, rest)

    renamed = PATTERN.sub(rename, text)
    wide = {(row, bit) for row in range(2) for bit in range(64)}
    if found != wide:
        sys.exit("NAMES FAIL: status queue registers are not two rows of 64 bits "
                 "(%d names, %d outside)" % (len(found), len(found - wide)))
    with open(sys.argv[2], "w") as out:
        out.write(renamed)
    print("NAMES PASS: 128 status queue registers renamed to four rows of 32")


if __name__ == "__main__":
    main()
