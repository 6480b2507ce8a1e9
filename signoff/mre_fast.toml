include = "signoff/mre_fast.limits.toml"
name = "mre_fast"
design = "build/design/mre_fast.json"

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

# Release 2.0 must drop in where release 1.1 sits, so its ports, pin shapes, pin order and outline
# are held to the 1.1 floorplan, which make release11-floorplan rebuilds from that release's commit
[frozen]
start = "build/release11/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/mre_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_shift.sdc"]

# Static drop, fed at the chip's bump landings on M9. Each net's bumps lie on a 50 um grid centred
# on the die, the two nets in alternate columns 25 um apart, each bump on the nearest M9 strap of its
# net (flow/bumps.py prints these from the routed DEF).
[power]
mode = "func"
sources.VDD = [
  ["M9", 11.840, 13.560],
  ["M9", 11.840, 63.560],
  ["M9", 11.840, 113.560],
  ["M9", 11.840, 163.560],
  ["M9", 63.680, 13.560],
  ["M9", 63.680, 63.560],
  ["M9", 63.680, 113.560],
  ["M9", 63.680, 163.560],
  ["M9", 115.520, 13.560],
  ["M9", 115.520, 63.560],
  ["M9", 115.520, 113.560],
  ["M9", 115.520, 163.560],
  ["M9", 141.440, 13.560],
  ["M9", 141.440, 63.560],
  ["M9", 141.440, 113.560],
  ["M9", 141.440, 163.560],
  ["M9", 193.280, 13.560],
  ["M9", 193.280, 63.560],
  ["M9", 193.280, 113.560],
  ["M9", 193.280, 163.560],
  ["M9", 245.120, 13.560],
  ["M9", 245.120, 63.560],
  ["M9", 245.120, 113.560],
  ["M9", 245.120, 163.560],
]
sources.VSS = [
  ["M9", 34.560, 13.560],
  ["M9", 34.560, 63.560],
  ["M9", 34.560, 113.560],
  ["M9", 34.560, 163.560],
  ["M9", 86.400, 13.560],
  ["M9", 86.400, 63.560],
  ["M9", 86.400, 113.560],
  ["M9", 86.400, 163.560],
  ["M9", 138.240, 13.560],
  ["M9", 138.240, 63.560],
  ["M9", 138.240, 113.560],
  ["M9", 138.240, 163.560],
  ["M9", 190.080, 13.560],
  ["M9", 190.080, 63.560],
  ["M9", 190.080, 113.560],
  ["M9", 190.080, 163.560],
  ["M9", 216.000, 13.560],
  ["M9", 216.000, 63.560],
  ["M9", 216.000, 113.560],
  ["M9", 216.000, 163.560],
  ["M9", 267.840, 13.560],
  ["M9", 267.840, 63.560],
  ["M9", 267.840, 113.560],
  ["M9", 267.840, 163.560],
]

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

[[mutants.keep]]
module = "mre_clock_gate"
reason = "the clock gate is the kit's cell; simulated as written so that gated registers and macros see their inputs before the gated edge"

[[mutants.keep]]
module = "mre_ram_256x64"
reason = "the wrapper holds only the macro and its clock gate"

[[mutants.keep]]
module = "mre_ram_256x128"
reason = "the wrapper holds only the macro and its clock gate"

[[mutants.keep]]
module = "mre_ram_64x256"
reason = "the wrapper holds only the macro and its clock gate"

[[mutants.keep]]
module = "mre_regfile_64x64"
reason = "the wrapper holds only the macro and its two clock gates"

[[allow]]
what = "unread_input"
names = ["haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]"]
reason = "the AHB-Lite slave decodes haddr[19:0] and htrans[1] only, and the interface specification leaves hburst and hprot unused"

# A routed group's copy to its source port that is sent must fail the bench's run of the source-port
# rule
[[fault]]
patch = "tests/faults/source_rule.patch"
fails = "bench:run/test=source_port"

# Walks that read nodes in any order after a group or node write must fail the bench's ordering run
[[fault]]
patch = "tests/faults/walk_order.patch"
fails = "bench:run/test=ordering"

# A drain that misses a walk whose group read is issued in the cycle in which the core takes the
# DRAIN write must fail the bench's drain run
[[fault]]
patch = "tests/faults/drain_same_cycle.patch"
fails = "bench:run/test=drain"

# A routed IPv4 copy whose profile keeps the TTL that is edited all the same must fail the bench's
# keep-TTL run
[[fault]]
patch = "tests/faults/keep_ttl.patch"
fails = "bench:run/test=keep_ttl"
