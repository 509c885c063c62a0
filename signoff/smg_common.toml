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
# 50 um up the block, with the two rails offset by half a pitch. Each bump's pad, 16 um across, lands on
# the M9 strap of its rail below it, so the block is fed at nine points 2 um apart along that strap.
sources.VDD = [
  ["M9", 28.40, 17.0], ["M9", 28.40, 19.0], ["M9", 28.40, 21.0], ["M9", 28.40, 23.0], ["M9", 28.40, 25.0], ["M9", 28.40, 27.0], ["M9", 28.40, 29.0], ["M9", 28.40, 31.0], ["M9", 28.40, 33.0],
  ["M9", 71.60, 17.0], ["M9", 71.60, 19.0], ["M9", 71.60, 21.0], ["M9", 71.60, 23.0], ["M9", 71.60, 25.0], ["M9", 71.60, 27.0], ["M9", 71.60, 29.0], ["M9", 71.60, 31.0], ["M9", 71.60, 33.0],
  ["M9", 114.80, 17.0], ["M9", 114.80, 19.0], ["M9", 114.80, 21.0], ["M9", 114.80, 23.0], ["M9", 114.80, 25.0], ["M9", 114.80, 27.0], ["M9", 114.80, 29.0], ["M9", 114.80, 31.0], ["M9", 114.80, 33.0],
  ["M9", 28.40, 67.0], ["M9", 28.40, 69.0], ["M9", 28.40, 71.0], ["M9", 28.40, 73.0], ["M9", 28.40, 75.0], ["M9", 28.40, 77.0], ["M9", 28.40, 79.0], ["M9", 28.40, 81.0], ["M9", 28.40, 83.0],
  ["M9", 71.60, 67.0], ["M9", 71.60, 69.0], ["M9", 71.60, 71.0], ["M9", 71.60, 73.0], ["M9", 71.60, 75.0], ["M9", 71.60, 77.0], ["M9", 71.60, 79.0], ["M9", 71.60, 81.0], ["M9", 71.60, 83.0],
  ["M9", 114.80, 67.0], ["M9", 114.80, 69.0], ["M9", 114.80, 71.0], ["M9", 114.80, 73.0], ["M9", 114.80, 75.0], ["M9", 114.80, 77.0], ["M9", 114.80, 79.0], ["M9", 114.80, 81.0], ["M9", 114.80, 83.0],
  ["M9", 28.40, 117.0], ["M9", 28.40, 119.0], ["M9", 28.40, 121.0], ["M9", 28.40, 123.0], ["M9", 28.40, 125.0], ["M9", 28.40, 127.0], ["M9", 28.40, 129.0], ["M9", 28.40, 131.0], ["M9", 28.40, 133.0],
  ["M9", 71.60, 117.0], ["M9", 71.60, 119.0], ["M9", 71.60, 121.0], ["M9", 71.60, 123.0], ["M9", 71.60, 125.0], ["M9", 71.60, 127.0], ["M9", 71.60, 129.0], ["M9", 71.60, 131.0], ["M9", 71.60, 133.0],
  ["M9", 114.80, 117.0], ["M9", 114.80, 119.0], ["M9", 114.80, 121.0], ["M9", 114.80, 123.0], ["M9", 114.80, 125.0], ["M9", 114.80, 127.0], ["M9", 114.80, 129.0], ["M9", 114.80, 131.0], ["M9", 114.80, 133.0],
  ["M9", 28.40, 167.0], ["M9", 28.40, 169.0], ["M9", 28.40, 171.0], ["M9", 28.40, 173.0], ["M9", 28.40, 175.0], ["M9", 28.40, 177.0], ["M9", 28.40, 179.0], ["M9", 28.40, 181.0], ["M9", 28.40, 183.0],
  ["M9", 71.60, 167.0], ["M9", 71.60, 169.0], ["M9", 71.60, 171.0], ["M9", 71.60, 173.0], ["M9", 71.60, 175.0], ["M9", 71.60, 177.0], ["M9", 71.60, 179.0], ["M9", 71.60, 181.0], ["M9", 71.60, 183.0],
  ["M9", 114.80, 167.0], ["M9", 114.80, 169.0], ["M9", 114.80, 171.0], ["M9", 114.80, 173.0], ["M9", 114.80, 175.0], ["M9", 114.80, 177.0], ["M9", 114.80, 179.0], ["M9", 114.80, 181.0], ["M9", 114.80, 183.0],
]
sources.VSS = [
  ["M9", 47.36, 42.0], ["M9", 47.36, 44.0], ["M9", 47.36, 46.0], ["M9", 47.36, 48.0], ["M9", 47.36, 50.0], ["M9", 47.36, 52.0], ["M9", 47.36, 54.0], ["M9", 47.36, 56.0], ["M9", 47.36, 58.0],
  ["M9", 90.56, 42.0], ["M9", 90.56, 44.0], ["M9", 90.56, 46.0], ["M9", 90.56, 48.0], ["M9", 90.56, 50.0], ["M9", 90.56, 52.0], ["M9", 90.56, 54.0], ["M9", 90.56, 56.0], ["M9", 90.56, 58.0],
  ["M9", 133.76, 42.0], ["M9", 133.76, 44.0], ["M9", 133.76, 46.0], ["M9", 133.76, 48.0], ["M9", 133.76, 50.0], ["M9", 133.76, 52.0], ["M9", 133.76, 54.0], ["M9", 133.76, 56.0], ["M9", 133.76, 58.0],
  ["M9", 47.36, 92.0], ["M9", 47.36, 94.0], ["M9", 47.36, 96.0], ["M9", 47.36, 98.0], ["M9", 47.36, 100.0], ["M9", 47.36, 102.0], ["M9", 47.36, 104.0], ["M9", 47.36, 106.0], ["M9", 47.36, 108.0],
  ["M9", 90.56, 92.0], ["M9", 90.56, 94.0], ["M9", 90.56, 96.0], ["M9", 90.56, 98.0], ["M9", 90.56, 100.0], ["M9", 90.56, 102.0], ["M9", 90.56, 104.0], ["M9", 90.56, 106.0], ["M9", 90.56, 108.0],
  ["M9", 133.76, 92.0], ["M9", 133.76, 94.0], ["M9", 133.76, 96.0], ["M9", 133.76, 98.0], ["M9", 133.76, 100.0], ["M9", 133.76, 102.0], ["M9", 133.76, 104.0], ["M9", 133.76, 106.0], ["M9", 133.76, 108.0],
  ["M9", 47.36, 142.0], ["M9", 47.36, 144.0], ["M9", 47.36, 146.0], ["M9", 47.36, 148.0], ["M9", 47.36, 150.0], ["M9", 47.36, 152.0], ["M9", 47.36, 154.0], ["M9", 47.36, 156.0], ["M9", 47.36, 158.0],
  ["M9", 90.56, 142.0], ["M9", 90.56, 144.0], ["M9", 90.56, 146.0], ["M9", 90.56, 148.0], ["M9", 90.56, 150.0], ["M9", 90.56, 152.0], ["M9", 90.56, 154.0], ["M9", 90.56, 156.0], ["M9", 90.56, 158.0],
  ["M9", 133.76, 142.0], ["M9", 133.76, 144.0], ["M9", 133.76, 146.0], ["M9", 133.76, 148.0], ["M9", 133.76, 150.0], ["M9", 133.76, 152.0], ["M9", 133.76, 154.0], ["M9", 133.76, 156.0], ["M9", 133.76, 158.0],
  ["M9", 47.36, 187.0], ["M9", 47.36, 189.0], ["M9", 47.36, 191.0], ["M9", 47.36, 193.0], ["M9", 47.36, 195.0], ["M9", 47.36, 195.5],
  ["M9", 90.56, 187.0], ["M9", 90.56, 189.0], ["M9", 90.56, 191.0], ["M9", 90.56, 193.0], ["M9", 90.56, 195.0], ["M9", 90.56, 195.5],
  ["M9", 133.76, 187.0], ["M9", 133.76, 189.0], ["M9", 133.76, 191.0], ["M9", 133.76, 193.0], ["M9", 133.76, 195.0], ["M9", 133.76, 195.5],
]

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
reason = "each reset is synchronized in its own domain, and cfg_rst_n on clk too for the pixel streams' alignment count, asserted at once and released through two flops"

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
