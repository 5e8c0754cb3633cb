# Ledsham-DMAP functional ECO sign-off configuration
# The ECO on release 1.4's final database, with the patched RTL, bench and cases under build/eco/src.
include = ["signoff/dmap.limits.toml", "signoff/dmap_power.toml", "signoff/dmap_shared.toml"]
name = "dmap_eco"
design = "build/eco/src/design_eco.json"
patience = 4

[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/eco/final/6_final.odb"
gds = "build/eco/final/6_final.gds"

# Release 1.4 as built by make from the unchanged flow
[frozen]
start = "build/dmap/final/6_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the functional ECO only adds cells and takes over spare cells; no cell, port or pin of release 1.4 moves"

# Committed hand-off views of release 1.5, equal to those that make eco-views writes
[[rebuilt]]
committed = "views/dmap.lef"
built = "build/eco/views/dmap.lef"

[[rebuilt]]
committed = "views/dmap_*.lib"
built = "build/eco/views/dmap_*.lib"

[[rebuilt]]
committed = "views/dmap_clocks.txt"
built = "build/eco/views/dmap_clocks.txt"

[[rebuilt]]
committed = "views/dmap_pins.txt"
built = "build/eco/views/dmap_pins.txt"
