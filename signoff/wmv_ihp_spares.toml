# IHP PRODUCTION LAYOUT WITH SPARE CELLS
# Release 1.1's function laid out anew on IHP in release 1.0's outline and pins, with spare cells for a later
# metal-only fix (specification, section "IHP production layout with spare cells"). The RTL is the patched copy of
# the sources (ECO patches in eco/, applied under build/eco/src). The same locked limits as the released IHP level.
include = "signoff/wmv_ihp.limits.toml"
design = "designs/wmv_ihp_spares.json"

[files]
synth = "build/wmv_ihp_spares/synth/wmv.v"
def = "build/wmv_ihp_spares/final/wmv.def"
gds = "build/wmv_ihp_spares/final/wmv.gds"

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
files = ["build/eco/src/model/wmv_model_pkg.sv", "build/eco/src/tb/wmv_tb.sv"]
plusargs = ["+test=saturation"]

# DECKS
# The kit's density rules run on the filled GDS.
[decks]
density = true

# HAND-OFF VIEWS
# The committed views are those that make views builds from the final layout.
[[rebuilt]]
committed = "views/wmv_ihp_spares/wmv.lef"
built = "build/wmv_ihp_spares/views/wmv.lef"

[[rebuilt]]
committed = "views/wmv_ihp_spares/wmv_*.lib"
built = "build/wmv_ihp_spares/views/wmv_*.lib"

[[rebuilt]]
committed = "constraints/integration/wmv_ihp_spares/wmv_*.sdc"
built = "build/wmv_ihp_spares/views/wmv_*.sdc"

# POWER
[power]
workload = "test=workload"
