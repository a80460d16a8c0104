# Oxlip-RDP sign-off: what the configurations of the 1.41 GHz grade (oxlip_rdp.toml) and the
# 1.5 GHz grade (oxlip_rdp_1500.toml) share. Each names its own mode constraints.
patience = 2

# hand-off: the committed pin order files against those of the final layout
[[rebuilt]]
committed = "views/pins_*.csv"
built = "build/views/pins_*.csv"

# memory macros: the kit's LEF and Liberty, our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched by placement"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
stages = 2
reason = "both resets are asynchronous at the port and pass two synchroniser stages in their own domain. The port registers take the reset from the second stage, the rest of the domain from a third register behind it"

# bridge of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.req", "u_ring.u_node.reset_ack", "u_ring.u_core.answered", "u_rst_sync.chain[2]"]
stages = 2
reason = "the bridge's request, answer and reset acknowledge levels, and the core reset into the ring half, each pass a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.req_write", "u_ring.u_node.req_addr", "u_ring.u_node.req_wdata", "u_ring.u_core.rsp_refused_held", "u_ring.u_core.rsp_rdata_held"]
reason = "the request and response bundles are held stable from before their level rises, and are loaded only under the synchronised level"

# structure
[[allow]]
what = "unread_input"
names = ["smp_tdata[12]", "smp_tdata[13]", "smp_tdata[14]", "smp_tdata[15]", "smp_tdata[28]", "smp_tdata[29]", "smp_tdata[30]", "smp_tdata[31]"]
reason = "a sample word carries I in bits 11 to 0 and Q in bits 27 to 16, and the other bits are unused"
