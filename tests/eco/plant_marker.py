#!/usr/bin/env python3
# ============================================================================
# plant_marker.py    Short between two held nets in a spliced DEF
# ============================================================================
"""Copy an M4 wire of one net of the old layout into another, in place.

The two nets keep wires on M4, a layer that revision B's ECO holds, and
neither is a net that the ECO routes, so the router's check of the DEF finds
a short that no net of the ECO may mend. The ECO's route stage must then
fail. Used by ``make eco-plant-test DESIGN=hunan_pce8_b``.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_marker.py DEF ROUTED_NETS")
    def_file, routed_file = sys.argv[1:]
    routed = {line.split()[0] for line in open(routed_file) if line.strip()}
    lines = open(def_file).read().split("\n")

    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    segment = re.compile(r"^\s*(\+ ROUTED|NEW) M4 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*(;?)$")

    # The first two nets, in the DEF's order, that the ECO leaves alone and
    # that have a straight M4 wire
    chosen = []
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        header = re.match(r"^\s*- (\S+)", line)
        if header:
            name = header.group(1)
            continue
        match = segment.match(line)
        if not match or name in routed or (chosen and chosen[-1][0] == name):
            continue
        # The copy goes after a wire inside the second net's routing
        if chosen and (match.group(1) != "NEW" or match.group(6)):
            continue
        chosen.append((name, index, match))
        if len(chosen) == 2:
            break
    if len(chosen) != 2:
        sys.exit("plant_marker.py: found no two held nets with an M4 wire")

    (first, _, wire), (second, at, _) = chosen
    x1, y1, x2, y2 = wire.group(2, 3, 4, 5)
    copy = f"      NEW M4 ( {x1} {y1} ) ( {x2} {y2} )"
    lines.insert(at + 1, copy)
    open(def_file, "w").write("\n".join(lines))
    print(f"planted the M4 wire of {first} ( {x1} {y1} ) ( {x2} {y2} ) into {second}")


if __name__ == "__main__":
    main()
