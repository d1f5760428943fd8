#!/usr/bin/env python3
"""Routed against global-route hold slack per endpoint, from hold_ends.tcl.

Reads grt_MODE.txt and routed_MODE.txt from the working folder.
"""

import re

LINE = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)")
KINDS = {"SRAM pin": lambda name: "u_macro/" in name,
         "scan input": lambda name: name.endswith("/SI"),
         "data input": lambda name: name.endswith("/D")}


def load(path):
    slacks = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def summary(changes):
    changes = sorted(changes)
    count = len(changes)
    return "%d endpoints, median %.1f, 1%% %.1f, worst %.1f ps" % (
        count, changes[count // 2], changes[count // 100], changes[0])


for mode in ("shift", "func", "capture"):
    grt = load(f"grt_{mode}.txt")
    routed = load(f"routed_{mode}.txt")
    common = [name for name in grt if name in routed]
    print(mode, summary([routed[name] - grt[name] for name in common]))
    for kind, test in KINDS.items():
        print("  ", kind, summary([routed[name] - grt[name] for name in common if test(name)]))
    worst = sorted(common, key=lambda name: routed[name] - grt[name])[:5]
    for name in worst:
        print("   %s: %.1f ps on the global route, %.1f routed" % (name, grt[name], routed[name]))
    for margin in (8, 10, 12, 14):
        print("   under %d ps on the global route: %d endpoints" % (margin, sum(1 for value in grt.values() if value < margin)))
