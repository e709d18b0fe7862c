#!/usr/bin/env python3
"""Counts the cells of a final DEF by the step of the flow that made them."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")

# name patterns of the flow's own cells; the first match wins
ORIGINS = (
    ("fill and decap", lambda name, cell: cell.startswith(("FILLER", "DECAP"))),
    ("taps and end caps", lambda name, cell: cell.startswith("TAPCELL")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda name, cell: re.match(r"(clkbuf_|clkload\d|delaybuf_|clk_)", name)),
    ("hold buffers", lambda name, cell: re.fullmatch(r"hold\d+", name)),
    ("port buffers", lambda name, cell: re.fullmatch(r"(input|output)\d+", name)),
    ("setup and slew repair", lambda name, cell: re.fullmatch(r"(load_slew|wire|rebuffer|split|clone|max_cap|max_length)\d+", name)),
    ("planned trunks and scan-enable tree", lambda name, cell: re.fullmatch(r"(trunk|scan_enable)_[\d_]+_cell", name)),
    ("scan flops", lambda name, cell: cell.startswith("SDF")),
    ("synthesized logic", lambda name, cell: re.search(r"(^|\.)_\d+_$", name)),
)
NOT_PLACED = ("fill and decap", "taps and end caps")


def main():
    parser = argparse.ArgumentParser(description="Cells of a final DEF by origin.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block's cell name, counted apart")
    arguments = parser.parse_args()
    if not arguments.def_file.is_file():
        print(f"cell_origins: FAIL, {arguments.def_file} not found")
        return 1

    counts = Counter()
    unclassified = []
    declared = None
    found = 0
    in_components = False
    for line in arguments.def_file.open():
        if line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        found += 1
        name, cell = match.group(1).replace("\\", ""), match.group(2)
        if cell in arguments.block:
            counts["hardened blocks"] += 1
            continue
        for origin, test in ORIGINS:
            if test(name, cell):
                counts[origin] += 1
                break
        else:
            unclassified.append(f"{name} ({cell})")
    if declared is None or found != declared:
        print(f"cell_origins: FAIL, {found} components read where the DEF declares {declared}")
        return 1
    if unclassified:
        print(f"cell_origins: FAIL, {len(unclassified)} cells of no known origin, such as {', '.join(unclassified[:5])}")
        return 1

    placed = sum(count for origin, count in counts.items() if origin not in NOT_PLACED + ("hardened blocks",))
    print(f"{arguments.def_file}: {found} components")
    for origin, _ in ORIGINS + (("hardened blocks", None),):
        if counts[origin]:
            share = "" if origin in NOT_PLACED + ("hardened blocks",) else f" {100.0 * counts[origin] / placed:5.1f}%"
            print(f"  {origin:<38} {counts[origin]:>7}{share}")
    print(f"  {'standard cells, taps and fill left out':<38} {placed:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
