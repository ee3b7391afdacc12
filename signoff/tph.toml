include = ["signoff/tph.limits.toml", "signoff/tph.sources.toml", "signoff/tph.block.toml"]

# release 1.2: release 1.1's layout with a metal-only change, compared with
# the netlist of the changed RTL
[files]
synth = "build/tph_1_2/1_synth.v"
odb = "build/tph_1_2/6_final.odb"
gds = "build/tph_1_2/6_final.gds"

[frozen]
start = "build/tph/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.2 changes release 1.1 in metal only: spare cells are rewired, and every cell, its place, the fill, the pins and the outline stay as released"

# hand-off views, each compared with the copy that make views has just built
[[rebuilt]]
committed = "views/tph.lef"
built = "build/tph_1_2/views/tph.lef"

[[rebuilt]]
committed = "views/tph_ss.lib"
built = "build/tph_1_2/views/tph_ss.lib"

[[rebuilt]]
committed = "views/tph_ff.lib"
built = "build/tph_1_2/views/tph_ff.lib"

[[rebuilt]]
committed = "views/tph_func.sdc"
built = "build/tph_1_2/views/tph_func.sdc"

[[rebuilt]]
committed = "views/tph_capture.sdc"
built = "build/tph_1_2/views/tph_capture.sdc"

[[rebuilt]]
committed = "views/tph_shift.sdc"
built = "build/tph_1_2/views/tph_shift.sdc"

[[rebuilt]]
committed = "views/tph_scan_chains.txt"
built = "build/tph_1_2/views/tph_scan_chains.txt"
