# dds_line after a metal-only ECO: the release's limits and the design's sign-off entries, on the ECO's
# own build.
# One ECO a run, by its folder's name: `signoff run signoff/dds_line_eco.toml -D eco=eco_drill_state`.
# The ECO's folder adds its [frozen] table and its own goals (signoff.toml there).
include = ["signoff/dds_line.limits.toml", "signoff/power_feeds.toml", "signoff/dds_line.design.toml",
           "$eco_dir/signoff.toml"]
name = "$eco"
design = "build/eco/$eco/design.json"
patience = 4

[vars]
eco = "eco_drill_gates"
eco_dir = "tests/cases/$eco"
# The spare constraints that flow/eco_metal.py writes: the release's, less the spare flip-flops used
spares_sdc = "build/eco/$eco/signoff"
power_from = "load_start_ns"
power_to = "load_end_ns"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

# The patched RTL's synthesis, and the changed layout
[files]
synth = "build/eco/$eco/synth.v"
odb = "build/eco/$eco/final.odb"
gds = "build/eco/$eco/final.gds"

# Over 10,000 cells a release leaves IHP's extra rules out, and so do working runs
[decks]
extra_rules = false

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The release's full-load power bound holds after the change too
[[goal]]
figure = "power_release_1_2_mw"
value = "power_mw"
max = 80.2
