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
# The chip feeds the block from its bump array, one bump of each rail about every 43 um across and
# 50 um up the block, with the two rails offset by half a pitch. Each bump lands on the nearest M9
# strap of its rail, so the block is fed at these points rather than along all its straps.
sources.VDD = [["M9", 28.40, 25.0], ["M9", 71.60, 25.0], ["M9", 114.80, 25.0], ["M9", 28.40, 75.0], ["M9", 71.60, 75.0], ["M9", 114.80, 75.0], ["M9", 28.40, 125.0], ["M9", 71.60, 125.0], ["M9", 114.80, 125.0], ["M9", 28.40, 175.0], ["M9", 71.60, 175.0], ["M9", 114.80, 175.0]]
sources.VSS = [["M9", 47.36, 50.0], ["M9", 90.56, 50.0], ["M9", 133.76, 50.0], ["M9", 47.36, 100.0], ["M9", 90.56, 100.0], ["M9", 133.76, 100.0], ["M9", 47.36, 150.0], ["M9", 90.56, 150.0], ["M9", 133.76, 150.0], ["M9", 47.36, 195.0], ["M9", 90.56, 195.0], ["M9", 133.76, 195.0]]

# The event format leaves bits 47:32 unused by every type, and the event unit ignores them.
[[allow]]
what = "unread_input"
names = ["evt_data[32]", "evt_data[33]", "evt_data[34]", "evt_data[35]", "evt_data[36]", "evt_data[37]", "evt_data[38]", "evt_data[39]", "evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]"]
reason = "the interface description's event stream: no event type uses bits 47:32, and unused bits are ignored"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is synchronized in its own domain, asserted at once and released through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_request"]
reason = "the ring's write request stays up until the acknowledge is seen and enters the core through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.write_acknowledge"]
reason = "the core's acknowledge returns to the ring through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.realigned", "u_config.bad_event", "u_config.late_list", "u_config.row_error*", "u_core_retime.reset_out"]
reason = "sticky status bits and the core-in-reset level are each read alone, so each crosses to the ring through its own two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_address*", "u_ring.write_data*"]
reason = "the write is held in the ring while its request is up, and the core captures it on the synchronized request"
