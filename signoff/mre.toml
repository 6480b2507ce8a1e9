include = "signoff/mre.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mre.v"
def = "build/flow/final/mre.def"
gds = "build/flow/final/mre.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_slave.req", "u_control.u_sequencer.ack", "u_control.reset"]
reason = "four-phase control request and acknowledge, and the core-in-reset status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_slave.req_write", "u_control.u_slave.req_region", "u_control.u_slave.req_index", "u_control.u_slave.req_wdata"]
reason = "held request data, stable while the request is high and taken by the core once, after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_sequencer.rsp_data"]
reason = "held response data, written before the acknowledge rises and taken on hclk after the synchronized acknowledge"
