#!/usr/bin/env python3
# ============================================================================
# splice_routes.py    Routed nets of one DEF spliced into another
# ============================================================================
"""Replace the NETS entries of the listed nets in a DEF with those of a
second DEF of the same design, where those nets were routed alone, add
the wiring of branch nets to the nets that they extend, and leave every
other line as it is.

usage: splice_routes.py BASE.def ROUTED.def NETS.txt BRANCHES.txt OUT.def

NETS.txt holds a net name and its kind (new, rerouted or extended) at the
start of each line; new and rerouted nets take their entry from ROUTED.
BRANCHES.txt holds a branch net of ROUTED, the extended net of BASE that
it joins, and the old pin of that net on which it starts. The script stops
if a net is missing from either DEF, if a routed entry has no wiring, if
the entries of a net connect different pins, or if a branch connects a
pin that its net lacks.
"""

import re
import sys


def net_entries(lines):
    """Spans (first, last) of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    first = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if re.match(r"^NETS\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            if first is not None:
                sys.exit(f"splice_routes.py: entry {name} has no end")
            return entries
        if first is None:
            if not stripped:
                continue
            match = re.match(r"^-\s+(\S+)", stripped)
            if not match:
                sys.exit(f"splice_routes.py: unread line {index + 1}: {stripped[:60]}")
            first, name = index, match.group(1)
        if stripped.endswith(";"):
            if name in entries:
                sys.exit(f"splice_routes.py: net {name} appears twice")
            entries[name] = (first, index)
            first = None
    sys.exit("splice_routes.py: no complete NETS section")


def pins(lines):
    """The ( instance pin ) pairs of an entry, before its first option."""
    text = " ".join(line.strip() for line in lines)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wiring(lines):
    """The wiring of an entry as NEW items, without the closing ';'."""
    text = "\n".join(lines)
    start = text.find("+ ROUTED")
    if start < 0:
        return None
    body = text[start + len("+ ROUTED"):].rstrip()
    if not body.endswith(";"):
        sys.exit("splice_routes.py: an entry does not end with ';'")
    body = body[:-1].rstrip()
    if "+ " in body:
        sys.exit("splice_routes.py: an entry has options after its wiring")
    return "      NEW" + body


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    base_path, routed_path, nets_path, branches_path, out_path = sys.argv[1:]
    base = open(base_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    kinds = {}
    for line in open(nets_path):
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or words[1] not in ("new", "rerouted", "extended"):
            sys.exit(f"splice_routes.py: unread line in {nets_path}: {line.strip()}")
        kinds[words[0]] = words[1]
    names = [name for name, kind in kinds.items() if kind != "extended"]
    if not kinds:
        sys.exit(f"splice_routes.py: no nets in {nets_path}")
    branches = {}
    for line in open(branches_path):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or kinds.get(words[1]) != "extended":
            sys.exit(f"splice_routes.py: unread line in {branches_path}: {line.strip()}")
        branches.setdefault(words[1], []).append(words[0])
    for name, kind in kinds.items():
        if kind == "extended" and name not in branches:
            sys.exit(f"splice_routes.py: extended net {name} has no branch")

    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"splice_routes.py: net {name} is missing from a DEF")
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice_routes.py: net {name} has no wiring in {routed_path}")
        base_first, base_last = base_entries[name]
        if pins(base[base_first:base_last + 1]) != pins(entry):
            sys.exit(f"splice_routes.py: net {name} connects other pins in the two DEFs")
        replacements[base_first] = (base_last, entry)

    # An extended net keeps its entry, and each branch adds its wiring.
    # The branch's pins are the new pins and one old pin of the net.
    for name, branch_names in branches.items():
        if name not in base_entries:
            sys.exit(f"splice_routes.py: net {name} is missing from {base_path}")
        base_first, base_last = base_entries[name]
        entry = base[base_first:base_last + 1]
        net_pins = set(pins(entry))
        added = []
        for branch in branch_names:
            if branch not in routed_entries:
                sys.exit(f"splice_routes.py: branch {branch} is missing from {routed_path}")
            first, last = routed_entries[branch]
            branch_entry = routed[first:last + 1]
            if not set(pins(branch_entry)) <= net_pins:
                sys.exit(f"splice_routes.py: branch {branch} connects pins that {name} lacks")
            branch_wiring = wiring(branch_entry)
            if branch_wiring is None:
                sys.exit(f"splice_routes.py: branch {branch} has no wiring in {routed_path}")
            added.append(branch_wiring)
        if wiring(entry) is None:
            sys.exit(f"splice_routes.py: extended net {name} has no wiring in {base_path}")
        last_line = entry[-1].rstrip()
        entry = entry[:-1] + [last_line[:-1].rstrip()] + added
        entry[-1] = entry[-1] + " ;"
        replacements[base_first] = (base_last, entry)

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice_routes.py: {len(names)} nets replaced and {len(branches)} extended"
          f" in {out_path}")


if __name__ == "__main__":
    main()
