#!/usr/bin/env python3
"""Placed cells of a database by origin, from their names and masters (run with openroad -python)."""

import collections
import re
import sys

from openroad import Design, Tech

RULES = [
    ("SRAM macros", lambda name, master: master.isBlock()),
    ("filler", lambda name, master: re.search(r"fill|decap", master.getName())),
    ("clock tree buffers", lambda name, master: re.match(r"clkbuf_|clkload|delaybuf_|clkbal_", name)),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("repair buffers", lambda name, master: re.match(r"place|fanout|rebuffer|split|wire|max_length|max_cap", name)),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("antenna diodes", lambda name, master: "antenna" in master.getName()),
    ("cloned registers and gates", lambda name, master: "_clone_" in name),
    ("tie cells", lambda name, master: "tie" in master.getName()),
    ("flip-flops", lambda name, master: re.search(r"dfrbp", master.getName())),
    ("clock gates", lambda name, master: "lgcp" in master.getName()),
    ("buffers and inverters from synthesis", lambda name, master: re.match(r"sg13g2_(buf|inv)_", master.getName())),
    ("logic", lambda name, master: True),
]

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python scripts/cell_breakdown.py DATABASE")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"ERROR: no design in {sys.argv[1]}")

counts = collections.Counter()
for inst in block.getInsts():
    group = next(label for label, rule in RULES if rule(inst.getName(), inst.getMaster()))
    counts[group] += 1
placed = sum(count for group, count in counts.items() if group not in ("filler", "SRAM macros"))
for group, count in counts.most_common():
    print(f"{group:40s} {count:7d}")
print(f"{'standard cells without fillers':40s} {placed:7d}")
