# Ledsham-DMAP sign-off configuration
include = ["signoff/dmap.limits.toml", "signoff/dmap_power.toml", "signoff/dmap_shared.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dmap/synth/1_2_yosys.v"
odb = "build/dmap/final/6_final.odb"
gds = "build/dmap/final/6_final.gds"

# Committed hand-off views, equal to those that make views writes from the final database
[[rebuilt]]
committed = "views/dmap.lef"
built = "build/dmap/views/dmap.lef"

[[rebuilt]]
committed = "views/dmap_*.lib"
built = "build/dmap/views/dmap_*.lib"

[[rebuilt]]
committed = "views/dmap_clocks.txt"
built = "build/dmap/views/dmap_clocks.txt"

[[rebuilt]]
committed = "views/dmap_pins.txt"
built = "build/dmap/views/dmap_pins.txt"
