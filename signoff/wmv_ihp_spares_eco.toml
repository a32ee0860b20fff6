# RELEASE 1.4 ON THE IHP PRODUCTION LAYOUT
# The configuration lock as a metal-only change on the final layout of wmv_ihp_spares (specification, section
# "Metal-only ECO on the IHP production layout"). The RTL is release 1.1's patched copy with the lock's patches
# (eco/lock/, applied under build/lock/src). The same locked limits as the released IHP level.
include = "signoff/wmv_ihp.limits.toml"
design = "designs/wmv_ihp_spares_eco.json"

[files]
synth = "build/wmv_ihp_spares_eco/synth/wmv.v"
def = "build/wmv_ihp_spares_eco/final/wmv.def"
gds = "build/wmv_ihp_spares_eco/final/wmv.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wmv.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wmv.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "Each reset pin is asynchronous and is sampled as data by the two-flop synchronizer of its own domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level*", "u_register_file.ack_level*"]
reason = "Request and acknowledge levels of the four-phase register port handshake, each through a two-flop synchronizer in the receiving domain."

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_*", "u_register_file.read_data*"]
reason = "Held address, write data, write bit and read data. Each word is still while its level is up and is read only under the synchronized level: the clk side under request_sync, the cfg_clk side through the response gate that ack_sync opens."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, spare flops included; the RTL ties scan_out low and leaves scan_in unread."

# LONG RUNS
# The saturation run takes 2^24 cycles, so it runs on the RTL only, for coverage and mutants.
[[extra_bench]]
top = "wmv_tb"
files = ["build/lock/src/model/wmv_model_pkg.sv", "build/lock/src/tb/wmv_tb.sv"]
plusargs = ["+test=saturation"]

# DECKS
# The kit's density rules run on the filled GDS.
[decks]
density = true

# HAND-OFF VIEWS
# The committed views are those that make views builds from the final layout.
[[rebuilt]]
committed = "views/wmv_ihp_spares_eco/wmv.lef"
built = "build/wmv_ihp_spares_eco/views/wmv.lef"

[[rebuilt]]
committed = "views/wmv_ihp_spares_eco/wmv_*.lib"
built = "build/wmv_ihp_spares_eco/views/wmv_*.lib"

[[rebuilt]]
committed = "constraints/integration/wmv_ihp_spares_eco/wmv_*.sdc"
built = "build/wmv_ihp_spares_eco/views/wmv_*.sdc"

# POWER
[power]
workload = "test=workload"

# FROZEN
# The lock is made in metal and vias alone on the final layout of wmv_ihp_spares, built by the same make from the
# committed files. Every cell, fill included, keeps its master and place, and the layers below hold the cells'
# pins and rails, the power grid, and Via4 and Metal5 above the change's route.
# The check holds each via with the layers it joins, so a held Metal1 holds Via1 too, while a connection to a spare's
# open output or to a spare input that leaves its tie needs a Via1 of its own. The nets below are those whose Via1
# the change adds or takes away; every such via's Metal1 landing lies inside a cell's Metal1 pin, so the Metal1 mask
# is unchanged. make lock-held-layers compares the held masks of the two GDS files by XOR and must find them equal.
# No cell is listed.
[frozen]
start = "build/wmv_ihp_spares/final/wmv.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["eco_lock_*", "_00354_", "u_clk_reset_sync.stage_second", "spare_05_low"]
reason = "Nets whose Via1 the metal-only change adds or removes inside a cell's Metal1 pin (spare outputs, spare inputs taken off their tie, the nets that now reach them); the Metal1 mask is unchanged, as the held-mask XOR of the GDS shows."
