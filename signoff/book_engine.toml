# Book engine sign-off configuration
include = ["signoff/book_engine.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Give every tool four times its time-out, for 100,000 flat cells, ten SRAMs and four modes at three corners
patience = 4

[files]
synth = "build/synth/book_engine.v"
odb = "build/final/book_engine.odb"
gds = "build/final/book_engine.gds"

# Overwrite model of the macro
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_lane1_off"
sdc = ["constraints/func_lane1_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the eight chains after synthesis"

# Scan-mode clamp enable
[[crossing]]
scheme = "other"
from = ["pwr_lane1_rail_good"]
modes = ["scan_shift", "scan_capture"]
reason = "in scan mode the rail-good port drives the lane 1 clamp enable directly, and the tester holds it static for the whole test"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset port enters both clock domains through its own sync_2ff and is used only as a synchronous reset after it"

# Rail inputs
[[crossing]]
scheme = "synchroniser"
from = ["pwr_lane1_off_req", "pwr_lane1_rail_good"]
reason = "inputs from the chip power switch controller, each synchronized into clk by a sync_2ff in power_control"

# APB request and acknowledge, by their register names in the flat netlist
[[crossing]]
scheme = "synchroniser"
from = ["request_reg"]
reason = "four-phase request from the pclk bridge, seen by register_file through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg"]
reason = "four-phase acknowledge from register_file, seen by the bridge through u_acknowledge_sync"

# APB held transfer and response
[[crossing]]
scheme = "qualified"
from = ["request_address*", "request_write*", "request_wdata*"]
reason = "held by the bridge from before request rises until acknowledge is seen, and captured by register_file only when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["response_rdata*", "response_error*"]
reason = "held by register_file from before acknowledge rises until request falls, and taken by the bridge only when its synchronized acknowledge rises"

# Constant outputs
[[allow]]
what = "constant_output"
names = [
  "recovery*_req_data[37]", "recovery*_req_data[38]", "recovery*_req_data[39]",
  "recovery*_req_data[40]", "recovery*_req_data[41]", "recovery*_req_data[42]",
  "recovery*_req_data[43]", "recovery*_req_data[44]", "recovery*_req_data[45]",
  "recovery*_req_data[46]", "recovery*_req_data[47]", "recovery*_req_data[48]",
  "recovery*_req_data[49]", "recovery*_req_data[50]", "recovery*_req_data[51]",
  "recovery*_req_data[52]", "recovery*_req_data[53]", "recovery*_req_data[54]",
  "recovery*_req_data[55]", "recovery*_req_data[56]", "recovery*_req_data[57]",
  "recovery*_req_data[58]", "recovery*_req_data[59]", "recovery*_req_data[60]",
  "recovery*_req_data[61]", "recovery*_req_data[62]", "recovery*_req_data[63]"
]
reason = "bits 63 to 37 of a snapshot request are 0 by the request format (Book engine interface description, Recovery port); the lane drives them with constants"

# Power from the sustained workload. The bump feed points of VDD, VDD_L1 and VSS come from
# signoff/power_sources.toml, which scripts/power_sources.py writes from the final database.
[power]
workload = "test=workload"
