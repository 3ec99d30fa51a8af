include = "signoff/egress_shaper.limits.toml"
design = "design.json"

# clk_mac is divided from the PLL that gives clk_core, with rising edges aligned
related_clocks = [["clk_core", "clk_mac"]]

# the routed layout; a flow stage's DEF can stand in with -D layout=build/layout/2_place
[vars]
layout = "build/layout/egress_shaper"

[files]
synth = "build/synth/egress_shaper.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sram/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan, so the synthesized netlist has no chains"

# bumps on a 50 um grid, VDD and VSS alternating, each on the nearest M9 strap of its net
[power]
sources.VDD = [
  ["M9", 27.46, 25.0], ["M9", 124.66, 25.0], ["M9", 227.26, 25.0], ["M9", 324.46, 25.0],
  ["M9", 76.06, 75.0], ["M9", 173.26, 75.0], ["M9", 275.86, 75.0], ["M9", 373.06, 75.0],
  ["M9", 27.46, 125.0], ["M9", 124.66, 125.0], ["M9", 227.26, 125.0], ["M9", 324.46, 125.0],
  ["M9", 76.06, 175.0], ["M9", 173.26, 175.0], ["M9", 275.86, 175.0], ["M9", 373.06, 175.0],
  ["M9", 27.46, 225.0], ["M9", 124.66, 225.0], ["M9", 227.26, 225.0], ["M9", 324.46, 225.0],
]
sources.VSS = [
  ["M9", 73.36, 25.0], ["M9", 175.96, 25.0], ["M9", 273.16, 25.0], ["M9", 375.76, 25.0],
  ["M9", 24.76, 75.0], ["M9", 127.36, 75.0], ["M9", 224.56, 75.0], ["M9", 327.16, 75.0],
  ["M9", 73.36, 125.0], ["M9", 175.96, 125.0], ["M9", 273.16, 125.0], ["M9", 375.76, 125.0],
  ["M9", 24.76, 175.0], ["M9", 127.36, 175.0], ["M9", 224.56, 175.0], ["M9", 327.16, 175.0],
  ["M9", 73.36, 225.0], ["M9", 175.96, 225.0], ["M9", 273.16, 225.0], ["M9", 375.76, 225.0],
]

# toggle handshakes between pclk and the fast domains, one bit each
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core_config_sync.request_toggle", "u_core_config_sync.request_seen",
  "u_mac_config_sync.request_toggle", "u_mac_config_sync.request_seen",
  "u_snapshot_sync.request_toggle", "u_snapshot_sync.acknowledge_toggle",
  "u_link_error_sync.source_toggle",
]
gated_by = ["u_core_handshake_reset.hold_done", "u_mac_handshake_reset.hold_done"]
reason = "each toggle passes a two-flop synchronizer in the receiving domain, whose stages are also cleared until the handshake reset hold has run out"

# configuration images, loaded while the handshake holds them still
[[crossing]]
scheme = "qualified"
from = [
  "u_apb_regs.image_depth", "u_apb_regs.image_hold", "u_apb_regs.image_rate",
  "u_apb_regs.image_smooth_weight", "u_apb_regs.g_class_thr[*].drop", "u_apb_regs.g_class_thr[*].trim",
  "u_apb_regs.g_port_cfg[*].snap", "u_apb_regs.g_port_cfg[*].traffic_class",
]
reason = "the image is written only while no handshake is in flight, and the receiving clock gate opens on the synchronized request"

# snapshot clear, held with the snapshot request
[[crossing]]
scheme = "qualified"
from = ["u_snapshot_sync.clear_hold"]
reason = "clear is held from the request until the acknowledge returns, and is sampled on the synchronized request"

# counter snapshots read from pclk
[[crossing]]
scheme = "qualified"
from = ["u_front.u_counters.snap_counts", "u_front.u_counters.snap_used_cells", "u_front.u_counters.snap_used_desc"]
reason = "the snapshot registers change only at a snapshot, which completes through the acknowledge synchronizer before STATUS.snapshot_busy clears"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that reads it"

# APB inputs that no register uses
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the protection type is not decoded, and no register has a bit above 26"
