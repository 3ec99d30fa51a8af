include = ["signoff/egress_shaper.limits.toml", "signoff/egress_shaper_common.toml"]
design = "design.json"

# the routed layout; a flow stage's DEF can stand in with -D layout=build/layout/2_place
[vars]
layout = "build/layout/egress_shaper"

[files]
synth = "build/synth/egress_shaper.v"
def = "$layout.def"
gds = "$layout.gds"
