include = "signoff/wcp.limits.toml"
design = "design.json"
patience = 4

# The ECO changes no function, so its netlist is proved against the closed design's synthesis.
[files]
synth = "build/wcp/synth/wcp_synth.v"
odb = "build/wcp/kit_eco/final/wcp_eco.odb"
gds = "build/wcp/kit_eco/final/wcp_eco.gds"

# kit corners, extracted with the raised rules that scripts/kit_update.py derives
[[corner]]
name = "SS"
role = "slow"
rcx = "build/wcp/kit_update/rcx_patterns_raised.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/wcp/kit_update/rcx_patterns_raised.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/wcp/kit_update/rcx_patterns_raised.rules"

# hand-off views of the ECO database, committed as generated files (views/eco/README.rst)
[[rebuilt]]
committed = "views/eco/wcp.lef"
built = "build/wcp/kit_eco/views/wcp.lef"

[[rebuilt]]
committed = "views/eco/wcp_*.lib"
built = "build/wcp/kit_eco/views/wcp_*.lib"

# what the ECO keeps from the closed database
# Macro places and orientations are held by scripts/eco_check.tcl, because the placement item
# here would also hold every standard cell that the ECO swaps or moves.
[frozen]
start = "build/wcp/final/wcp_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]

# change figures of the ECO, recorded for each run
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

[power]
workload = "test=workload"

# The locked port budgets are for the functional mode. Shift mode keeps the
# same budgets on the functional ports, at its own period.
[[timing.port]]
name = "req*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports take the requester budget in both modes; clocks, resets and
# scan_en take the same driving cell
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["req0_addr[0]", "req0_addr[1]", "req0_addr[2]", "req0_addr[3]", "req0_addr[4]", "req0_addr[5]", "req1_addr[0]", "req1_addr[1]", "req1_addr[2]", "req1_addr[3]", "req1_addr[4]", "req1_addr[5]", "req2_addr[0]", "req2_addr[1]", "req2_addr[2]", "req2_addr[3]", "req2_addr[4]", "req2_addr[5]", "req3_addr[0]", "req3_addr[1]", "req3_addr[2]", "req3_addr[3]", "req3_addr[4]", "req3_addr[5]"]
reason = "a request addresses a 64-byte line, so address bits 5 to 0 are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hprot", "ahb_hburst"]
reason = "the AHB slave takes single transfers; HTRANS bit 1 tells an access from IDLE and BUSY, and protection and burst type do not change a register access"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has writable bits in these positions"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.run_meta"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.run_meta"]
reason = "fabric reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cdc_bridge.core_running", "u_cdc_bridge.fabric_running"]
reason = "each domain's reset state, synchronized into the other domain, aborts or holds the bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.ack", "u_cdc_bridge.request"]
reason = "four-phase handshake levels of the AHB bridge, two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_write", "u_cdc_bridge.held_wdata", "u_cdc_bridge.held_index"]
reason = "held stable by the fabric side while the request is high, and taken by the core side only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.access_rdata"]
reason = "held stable by the core side while the acknowledge is high, and taken by the fabric side only after the synchronized acknowledge rises"
