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
