include = "signoff/wcp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wcp/synth/wcp_synth.v"
odb = "build/wcp/final/wcp_final.odb"
gds = "build/wcp/final/wcp_final.gds"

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
