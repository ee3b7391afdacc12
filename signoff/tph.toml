include = ["signoff/tph.limits.toml", "signoff/tph.sources.toml", "signoff/tph.block.toml"]

[files]
synth = "build/tph/1_synth.v"
odb = "build/tph/6_final.odb"
gds = "build/tph/6_final.gds"

# hand-off views, each compared with the copy that make views has just built
[[rebuilt]]
committed = "views/tph.lef"
built = "build/tph/views/tph.lef"

[[rebuilt]]
committed = "views/tph_ss.lib"
built = "build/tph/views/tph_ss.lib"

[[rebuilt]]
committed = "views/tph_ff.lib"
built = "build/tph/views/tph_ff.lib"

[[rebuilt]]
committed = "views/tph_func_ss.sdc"
built = "build/tph/views/tph_func_ss.sdc"

[[rebuilt]]
committed = "views/tph_func_ff.sdc"
built = "build/tph/views/tph_func_ff.sdc"

[[rebuilt]]
committed = "views/tph_capture_ss.sdc"
built = "build/tph/views/tph_capture_ss.sdc"

[[rebuilt]]
committed = "views/tph_capture_ff.sdc"
built = "build/tph/views/tph_capture_ff.sdc"

[[rebuilt]]
committed = "views/tph_shift_ss.sdc"
built = "build/tph/views/tph_shift_ss.sdc"

[[rebuilt]]
committed = "views/tph_shift_ff.sdc"
built = "build/tph/views/tph_shift_ff.sdc"

[[rebuilt]]
committed = "views/tph_scan_chains.txt"
built = "build/tph/views/tph_scan_chains.txt"
