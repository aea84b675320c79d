#!/usr/bin/env python3
# ----------------------------------------------------------------------
# audit_banned.py    Don't-use cell audit of a netlist
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_cells import NetlistError, instances  # noqa: E402

# The kit update bans these cells in every flavour. They are typed here
# and not read from the kit update's output, so that a fault there
# cannot hide a banned instance.
BANNED_BASES = ("AOI333xp33", "OAI333xp33", "XOR2xp5", "XNOR2xp5")
FLAVOURS = ("R", "L", "SL", "SRAM")
BANNED = [f"{base}_ASAP7_75t_{flavour}" for base in BANNED_BASES for flavour in FLAVOURS]

KIT_CELL = re.compile(r"\b\w+_ASAP7_75t_\w+\b")

# The flow's list keeps these from synthesis and repair, but the final
# netlists hold them on purpose. Scan flops are swapped in by
# scan_swap.tcl and clock gates are instantiated by the RTL's
# clock_gate wrapper, so they are counted and not failed. The hold
# buffers HB1xp67 to HB4xp67 need no exception, because they are not on
# the list of the clock tree on, which eco.mk passes.
PLACED_BY_FLOW = ("SDF*", "ICG*")


def main():
    parser = argparse.ArgumentParser(description="Count banned and don't-use cells in a netlist.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--flow-dont-use", default="",
                        help="the flow's DONT_USE_CELLS patterns of its last stages")
    parser.add_argument("--kit-list", help="dont_use.mk of the kit update, to compare with the ban")
    args = parser.parse_args()

    failures = []
    try:
        found = instances(args.netlist)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1
    counts = Counter(cell for cell, _ in found)
    first = {}
    for cell, name in found:
        first.setdefault(cell, name)

    print(f"Don't-use audit of {args.netlist}: {len(found):,} instances of {len(counts)} cells")
    print()
    print("Banned by the kit update")
    for cell in BANNED:
        print(f"  {cell:<28} {counts[cell]:>7}")
        if counts[cell]:
            failures.append(f"{cell}: {counts[cell]} instance{'s' * (counts[cell] > 1)} "
                            f"(first {first[cell]})")

    if args.kit_list:
        try:
            listed = set(KIT_CELL.findall(Path(args.kit_list).read_text()))
        except OSError as error:
            failures.append(f"{args.kit_list}: {error.strerror}")
        else:
            if listed != set(BANNED):
                missing = sorted(set(BANNED) - listed)
                extra = sorted(listed - set(BANNED))
                failures.append(f"{args.kit_list} does not list the ban: "
                                f"missing {missing or 'none'}, extra {extra or 'none'}")

    # Every other cell on the list fails. A cell of the kit ban is on the
    # list too, and has failed above already.
    patterns = args.flow_dont_use.split()
    if patterns:
        barred = Counter()
        placed = Counter()
        for cell, count in counts.items():
            if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
                continue
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PLACED_BY_FLOW):
                placed[cell] = count
            else:
                barred[cell] = count
        print()
        print(f"Barred by the flow's don't-use list ({len(patterns)} patterns)")
        for cell, count in sorted(barred.items()):
            print(f"  {cell:<28} {count:>7}")
            if cell not in BANNED:
                failures.append(f"{cell}: {count} instance{'s' * (count > 1)} "
                                f"(first {first[cell]}), on the flow's don't-use list")
        if not barred:
            print(f"  {'none':<28} {0:>7}")
        print("Placed by the flow's own scripts (counted only)")
        for pattern in PLACED_BY_FLOW:
            matched = sum(count for cell, count in placed.items() if fnmatch.fnmatchcase(cell, pattern))
            print(f"  {pattern:<28} {matched:>7}")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"Don't-use audit: {len(failures)} failures")
        return 1
    print("Don't-use audit: pass, no banned or barred instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
