# RELEASE 1.1
# The functional ECO on release 1.0's final routed database of wmv_asap7: the frame-fault counts become readable
# (ECO patches in eco/, applied to a copy under build/eco/src). The same locked limits as the base level.
include = "signoff/wmv_asap7.limits.toml"
design = "designs/wmv_asap7_eco.json"

[files]
synth = "build/wmv_asap7_eco/synth/wmv.v"
def = "build/wmv_asap7_eco/final/wmv.def"
gds = "build/wmv_asap7_eco/final/wmv.gds"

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

# HAND-OFF VIEWS
# The committed views are those that make eco-views builds from the ECO's final layout.
[[rebuilt]]
committed = "views/wmv_asap7_eco/wmv.lef"
built = "build/wmv_asap7_eco/views/wmv.lef"

[[rebuilt]]
committed = "views/wmv_asap7_eco/wmv_*.lib"
built = "build/wmv_asap7_eco/views/wmv_*.lib"

[[rebuilt]]
committed = "constraints/integration/wmv_asap7_eco/wmv_*.sdc"
built = "build/wmv_asap7_eco/views/wmv_*.sdc"

# POWER
[power]
workload = "test=workload"

# FROZEN
# The ECO starts from release 1.0's final database (its DEF), built by the same make from the committed files.
[frozen]
start = "build/wmv_asap7/final/wmv.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Released cells that the sweep removes
except = [
  "_24322_", "_24323_", "_24324_", "_24329_", "_24330_", "_24331_", "_24332_", "_24333_",
  "_24335_", "_24336_", "_24337_", "_24338_", "_24339_", "_24340_", "_24501_", "_24502_",
  "_24503_", "_24504_", "_24505_", "_24506_", "_24507_", "_24508_", "_24509_", "_24512_",
  "_24513_", "_24514_", "_24515_", "_24516_", "_24517_", "_24518_", "_24519_", "_24520_",
  "_24521_", "_24524_", "_24525_", "_24526_", "_24527_", "_24528_", "_24529_", "_24530_",
  "_24531_", "_24532_", "_24533_", "_24534_", "_24535_", "_24536_", "_24537_", "_24538_",
  "_24539_", "_24540_", "_24541_", "_24542_", "_24543_", "_24544_", "_24545_", "_24546_",
  "_24547_", "_24548_", "_24549_", "_24550_", "_24551_", "_24552_", "_24553_", "_24554_",
  "_24555_", "_24556_", "_24557_", "_24558_", "_24559_", "_24560_", "_24561_", "_24562_",
  "_24563_", "_24564_", "_24565_", "_24566_", "_24567_", "_24568_", "_24569_", "_24570_",
  "_24571_", "_24572_", "_24573_", "_24574_", "_24575_", "_24576_", "_24577_", "_24578_",
  "_24579_", "_24580_", "_24581_", "_24582_", "_24583_", "_24584_", "_24585_", "_24586_",
  "_24587_", "_24588_", "_24589_", "_24590_", "_24591_", "_24592_", "_24593_", "_24594_",
  "_24595_", "_24596_", "_24597_", "_24598_", "_24599_", "_24600_", "_24601_", "_24602_",
  "_24603_", "_24604_", "_24605_", "_24606_", "_24607_", "_24608_", "_24609_", "_24610_",
  "_24611_", "_24612_", "_24613_", "_24614_", "_24615_", "_24616_", "_24617_", "_24618_",
  "_24619_", "_24620_", "_24621_", "_24622_", "_24623_", "_24624_", "_24625_", "_24626_",
  "_24627_", "_24628_", "_24629_", "_24630_", "_24631_", "_24632_", "_24633_", "_24634_",
  "_24635_", "_24636_", "_24637_", "_24638_", "_24639_", "_24640_", "_24641_", "_24642_",
  "_24643_", "_24644_", "_24645_", "_24646_", "_24647_", "_24648_", "_24649_", "_24650_",
  "_24651_", "_24652_", "_24653_", "_24654_", "_24655_", "_24656_", "_24657_", "_24658_",
  "_24659_", "_24660_", "_24661_", "_24662_", "_24663_", "_24664_", "_24665_", "_24666_",
  "_24667_", "_24668_", "_24669_", "_24670_", "_24671_", "_24672_", "_24673_", "_24674_",
  "_24675_", "_24676_", "_24677_", "_24678_", "_24679_", "_24680_", "_24681_", "_24682_",
  "_24683_", "_24684_", "_24685_", "_24686_", "_24687_", "rebuffer1605", "rebuffer1606", "rebuffer1607",
  "rebuffer1608", "rebuffer1609", "rebuffer1610", "rebuffer1611",
]
reason = "A late functional change on the signed-off layout: the new logic goes into free space, no cell of release 1.0 moves, and ports, pins and the clock tree stay as they are. The cells under except are the released read-select gates that the new logic replaces; with their loads gone they are swept, so they leave the placement (the list is the ECO stage's report, written by make eco-except)."

# ECO TARGETS
# Set before the sign-off run. Synthesis of the patched RTL gives 251 cells for the changed read select, which
# replace the released ones. Cells added may exceed that cone by a fifth for repair buffers and antenna diodes. The
# cells removed are the released version of the same select, so they stay within the cone's size. Released cells neither move nor change size, since the ECO locks and holds them.
# The ECO takes up the wires of the 649 nets at new or removed cells; the router may re-wire neighbours of as
# many again, so rerouted nets stay under about twice that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 251

[[goal]]
figure = "nets_rerouted"
max = 1400
