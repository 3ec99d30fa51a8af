include = ["signoff/egress_shaper.limits.toml", "signoff/egress_shaper_common.toml"]
design = "eco/lost_count_design.json"

# release 1.2's routed layout with the lost_count change
[vars]
layout = "build/eco/lost_count/layout/egress_shaper"

[files]
synth = "build/eco/lost_count/synth/egress_shaper.v"
def = "$layout.def"
gds = "$layout.gds"

# The change starts from the rebuilt routed DEF of release 1.2. Fill is
# taken out before the change's cells are placed and laid again after
# routing, into the sites that are still free; the frozen check compares no
# fill cell, and an except for FILLER_* matched no change on run P30.
[frozen]
start = "build/layout/egress_shaper.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ports, pins and outline keep the chip's floorplan and the abstract, and no released cell moves"

# goals of the change, derived in its run record before its first run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 739

[[goal]]
figure = "nets_rerouted"
max = 2280

# the lost-packet snapshot, read from pclk like the other snapshot registers
[[crossing]]
scheme = "qualified"
from = ["u_front.u_counters.u_lost_count.snap_lost"]
reason = "the register changes only at a snapshot, which completes through the acknowledge synchronizer before STATUS.snapshot_busy clears, and a read of LOST waits while it is set"
