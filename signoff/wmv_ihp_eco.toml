# RELEASE 1.1
# The functional ECO on release 1.0's final routed database of wmv_ihp: the frame-fault counts become readable
# (ECO patches in eco/, applied to a copy under build/eco/src). The same locked limits as the base level.
include = "signoff/wmv_ihp.limits.toml"
design = "designs/wmv_ihp_eco.json"

[files]
synth = "build/wmv_ihp_eco/synth/wmv.v"
def = "build/wmv_ihp_eco/final/wmv.def"
gds = "build/wmv_ihp_eco/final/wmv.gds"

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
reason = "Scan flops are swapped in after the floorplan and the chains are stitched by location after global placement; the RTL ties scan_out low and leaves scan_in unread."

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
# The committed views are those that make eco-views builds from the ECO's final layout.
[[rebuilt]]
committed = "views/wmv_ihp_eco/wmv.lef"
built = "build/wmv_ihp_eco/views/wmv.lef"

[[rebuilt]]
committed = "views/wmv_ihp_eco/wmv_*.lib"
built = "build/wmv_ihp_eco/views/wmv_*.lib"

[[rebuilt]]
committed = "constraints/integration/wmv_ihp_eco/wmv_*.sdc"
built = "build/wmv_ihp_eco/views/wmv_*.sdc"

# POWER
[power]
workload = "test=workload"

# FROZEN
# The ECO starts from release 1.0's final database (its DEF), built by the same make from the committed files.
[frozen]
start = "build/wmv_ihp/final/wmv.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Released cells that the sweep removes
except = [
  "_26766_", "_26767_", "_26768_", "_26769_", "_26770_", "_26771_", "_26772_", "_26773_",
  "_26774_", "_26775_", "_26778_", "_26779_", "_26781_", "_26782_", "_26783_", "_26784_",
  "_26785_", "_26788_", "_26789_", "_26790_", "_26791_", "_26797_", "_26798_", "_26799_",
  "_26800_", "_26802_", "_26806_", "_26807_", "_26808_", "_26809_", "_26812_", "_26813_",
  "_26814_", "_26815_", "_26816_", "_26819_", "_26820_", "_26821_", "_26822_", "_26823_",
  "_26824_", "_26825_", "_26826_", "_26827_", "_26828_", "_26829_", "_26830_", "_26831_",
  "_26841_", "_26842_", "_26843_", "_26844_", "_26845_", "_26846_", "_26847_", "_26848_",
  "_26849_", "_26850_", "_26851_", "_26852_", "_26853_", "_26854_", "_26855_", "_26856_",
  "_26858_", "_26859_", "_26860_", "_26861_", "_26862_", "_26863_", "_26864_", "_26865_",
  "_26866_", "_26867_", "_26868_", "_26870_", "_26871_", "_26872_", "_26873_", "_26874_",
  "_26875_", "_26878_", "_26879_", "_26880_", "_26883_", "_26884_", "_26892_", "_26893_",
  "_26894_", "_26895_", "_26896_", "_26897_", "_26898_", "_26899_", "_26901_", "_26902_",
  "_26903_", "_26904_", "_26908_", "_26909_", "_26910_", "_26912_", "_26913_", "_26914_",
  "_26915_", "_26917_", "_26918_", "_26920_", "_26921_", "_26922_", "_26925_", "_26926_",
  "_26927_", "_26928_", "_26930_", "_26935_", "_26936_", "_26937_", "_26938_", "_26939_",
  "_26940_", "_26941_", "_26942_", "_26943_", "_26944_", "_26945_", "_26946_", "_26948_",
  "_26949_", "_26950_", "_26952_", "_26953_", "_26954_", "_26955_", "_26956_", "_26957_",
  "_26958_", "_26959_", "_26960_", "_26961_", "_26962_", "_26963_", "_26964_", "_26965_",
  "_26966_", "_26967_", "_26968_", "_26969_", "_26970_", "_26971_", "_26972_", "_26973_",
  "_26975_", "_26976_", "_26977_", "_26978_", "_26979_", "_26980_", "_26981_", "_26982_",
  "_26983_", "_26984_", "_26985_", "_26986_", "_26987_", "_26988_", "_26989_", "_26992_",
  "_26993_", "_26996_", "_26997_", "_26998_", "_26999_", "_27000_", "_27001_", "_27002_",
  "_27003_", "_27004_", "_27005_", "_27006_", "_27007_", "_27008_", "_27009_", "_27010_",
  "_27011_", "_27012_", "_27014_", "_27015_", "_27016_", "_27017_", "_27018_", "_27019_",
  "_27020_", "_27021_", "_27022_", "_27023_", "_27024_", "_27025_", "_27028_", "_27029_",
  "_27030_", "_27031_", "_27032_", "_27033_", "_27034_", "_27035_", "_27036_", "_27037_",
  "_27038_", "_27039_", "_27041_", "_27042_", "_27043_", "_27044_", "_27045_", "_27046_",
  "_27047_", "_27048_", "_27049_", "_27050_", "_27051_", "_27053_", "_27054_", "_27055_",
  "_27056_", "_27057_", "_27058_", "_27059_", "_27060_", "_27062_", "_27063_", "_27064_",
  "_27065_", "_27067_", "_27068_", "_27069_", "_27070_", "_27071_", "_27072_", "_27073_",
  "_27074_", "_27075_", "_27076_", "_27077_", "_27079_", "_27080_", "_27081_", "_27082_",
  "_27083_", "fanout10899", "fanout10909", "fanout10910", "fanout10919", "fanout10920", "fanout10970", "fanout11115",
  "fanout11116", "fanout11117", "fanout11122", "fanout11330", "fanout7063", "fanout7108", "fanout7109", "fanout7175",
  "fanout7183", "rebuffer2114", "rebuffer2118", "rebuffer2120", "rebuffer2235", "rebuffer2239", "rebuffer2338", "rebuffer2339",
  "rebuffer2340", "rebuffer2343", "rebuffer2345", "rebuffer2346", "rebuffer2347", "rebuffer2348", "rebuffer2349", "rebuffer2350",
  "rebuffer2351", "rebuffer2352", "rebuffer2353", "rebuffer2354", "rebuffer2355", "rebuffer2356", "rebuffer2357", "rebuffer2359",
  "rebuffer2360", "rebuffer4729", "rebuffer4730", "rebuffer5158", "rebuffer5196", "rebuffer5232", "rebuffer5233", "rebuffer5394",
  "rebuffer7770", "rebuffer7771", "rebuffer7772",
]
reason = "A late functional change on the signed-off layout: the new logic goes into free space, no cell of release 1.0 moves, and ports, pins and the clock tree stay as they are. The cells under except are the released read-select gates that the new logic replaces; with their loads gone they are swept, so they leave the placement (the list is the ECO stage's report, written by make eco-except)."

# ECO TARGETS
# Set before the sign-off run. Synthesis of the patched RTL gives 365 cells for the changed read select, which
# replace the released ones, so cells removed stay within that cone's size. The ECO's repair also takes in the metal
# fill's cost (settings of the functional ECO), which added 545 buffers on a trial run of the same stage. Cells added
# may exceed the cone and that repair by a fifth. Released cells neither move nor change size, since the ECO locks
# and holds them. The ECO takes up the wires of about 1,840 nets at new or removed cells; the router may re-wire
# neighbours of as many again, so rerouted nets stay under about twice that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 365

[[goal]]
figure = "nets_rerouted"
max = 3700
