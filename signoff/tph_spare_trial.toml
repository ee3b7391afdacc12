include = ["signoff/tph.limits.toml", "signoff/tph.sources.toml", "signoff/tph.block.toml"]

# trial of the metal-only ECO stage on the release layout: two spare inverters
# in series ahead of one load of a control net, which changes no function
[files]
synth = "build/tph/1_synth.v"
odb = "build/tph_trial/6_final.odb"
gds = "build/tph_trial/6_final.gds"

[frozen]
start = "build/tph/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spare cells are rewired, and every cell, its place and the fill stay as released"
