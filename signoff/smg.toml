include = "signoff/smg.limits.toml"
design = "design.json"

[files]
synth = "build/smg/synth/smg.v"
odb = "build/smg/final.odb"
gds = "build/smg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The specification gives the scan ports a budget only in shift. In func the chains are held by scan_en,
# and the ports keep the shift budget, half of their clock's period outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, on ports that the RTL declares with its outputs tied low"

[power]
workload = "test=workload"
