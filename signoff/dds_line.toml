# dds_line: the implementation's side of sign-off
include = ["signoff/dds_line.limits.toml", "signoff/power_feeds.toml", "signoff/dds_line.design.toml"]
design = "design.json"
patience = 4

# Power window, by the figures that the workload run prints. Sign-off's power and IR drop are those
# of full load; `-D power_from=idle_start_ns -D power_to=idle_end_ns` gives the idle window.
[vars]
# Folder of the spare cells' sign-off constraints; an ECO's configuration names its own
spares_sdc = "signoff"
power_from = "load_start_ns"
power_to = "load_end_ns"

# The feed points come from signoff/power_feeds.toml, which is generated
[power]
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Full-load power of release 1.1, typical corner, 10% below release 1.0's 85.96 mW
[[goal]]
figure = "power_mw"
max = 77.4

# Full-load power of release 1.2 with its spares, at most 1% over release 1.1's 79.42 mW (run 017).
# It has a figure name of its own, so that the row for release 1.1's goal cannot cover it.
[[goal]]
figure = "power_release_1_2_mw"
value = "power_mw"
max = 80.2

# Over 10,000 cells a release leaves IHP's extra rules out, and so do working runs
[decks]
extra_rules = false
