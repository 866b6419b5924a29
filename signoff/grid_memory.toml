# Grid memory top sign-off configuration

include = "signoff/grid_memory.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/grid_memory/1_synth.v"
odb = "build/grid_memory/6_final.odb"
gds = "build/grid_memory/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "bank_tile"
lef = "build/grid_memory/abstracts/bank_tile.lef"
gds = "build/bank_tile/6_final.gds"
lib = { slow = "build/bank_tile/views/bank_tile_SS.lib", typical = "build/bank_tile/views/bank_tile_TT.lib", fast = "build/bank_tile/views/bank_tile_FF.lib" }

[[macro]]
name = "transfer_unit"
lef = "build/grid_memory/abstracts/transfer_unit.lef"
gds = "build/transfer_unit/6_final.gds"
lib = { slow = "build/transfer_unit/views/transfer_unit_SS.lib", typical = "build/transfer_unit/views/transfer_unit_TT.lib", fast = "build/transfer_unit/views/transfer_unit_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/grid_memory.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grid_memory.shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# Core reset into its synchroniser in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["reset_block.core_reset_synchronizer.first_stage_reg"]
modes = ["func"]
reason = "core_rst_n is asynchronous at the pin and reaches only the two-flop core reset synchroniser"

# Chain inputs into the partitions in functional mode
# The partitions are timed by their views here, so the checker cannot see that scan_enable
# holds each partition's first scan multiplexer on its functional input.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["tile[*].bank.scan_in", "transfer.scan_in"]
modes = ["func"]
reason = "in functional mode scan_enable is 0, so a partition's chain input reaches only the deselected input of its first scan multiplexer; shift mode times the chains"

# Core reset state into the fabric clock
# Synthesis names the second core reset stage after the crossing's port that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["ahb_crossing.core_reset_n_reg"]
to = ["reset_block.core_state_synchronizer.first_stage_reg"]
reason = "the synchronised core reset is a level that the two-flop core state synchroniser carries to the AHB slave"

# Transfer request into the core clock
# Synthesis names the slave's request flop after the crossing's port that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["ahb_crossing.request_reg"]
to = ["ahb_crossing.request_synchronizer.first_stage_reg"]
reason = "the request is a level held until the acknowledge returns, taken by a two-flop synchroniser"

# Transfer acknowledge into the fabric clock
[[crossing]]
scheme = "synchroniser"
from = ["ahb_crossing.acknowledge_reg"]
to = ["ahb_slave.acknowledge_synchronizer.first_stage_reg"]
reason = "the acknowledge is a level held until the request falls, taken by a two-flop synchroniser"

# Held address, direction and write data into the core clock
# Synthesis names the slave's request_address, request_write and request_write_data flops
# after the access signals that they drive.
[[crossing]]
scheme = "qualified"
from = ["access_address*", "access_write_reg", "access_write_data*"]
reason = "the slave loads them before it raises the request and holds them until the acknowledge returns, and the core uses them only while its synchronised request is high"

# Held read data into the fabric clock
[[crossing]]
scheme = "qualified"
from = ["ahb_crossing.acknowledge_read_data*"]
reason = "the core loads the read data as it raises the acknowledge and holds it until the next request, and the slave takes it only once its synchronised acknowledge is high"

# AHB-Lite inputs that the slave ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every beat is a single word transfer, so burst, protection, lock, the BUSY code and the byte offset are ignored, as the interface description states"

# Scan port budgets in functional mode: 40% of the core period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

# Port budgets during scan shift: 40% of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Bumps of 16 um on a 50 um grid for each supply, written by scripts/bump_sources.tcl from the floorplan
[power]
sources.VDD = [["M9", 8.250, 19.000], ["M9", 8.250, 22.000], ["M9", 8.250, 25.000], ["M9", 8.250, 28.000], ["M9", 8.250, 31.000], ["M9", 58.250, 19.000], ["M9", 58.250, 22.000], ["M9", 58.250, 25.000], ["M9", 58.250, 28.000], ["M9", 58.250, 31.000], ["M9", 108.250, 19.000], ["M9", 108.250, 22.000], ["M9", 108.250, 25.000], ["M9", 108.250, 28.000], ["M9", 108.250, 31.000], ["M9", 158.250, 19.000], ["M9", 158.250, 22.000], ["M9", 158.250, 25.000], ["M9", 158.250, 28.000], ["M9", 158.250, 31.000], ["M9", 208.250, 19.000], ["M9", 208.250, 22.000], ["M9", 208.250, 25.000], ["M9", 208.250, 28.000], ["M9", 208.250, 31.000], ["M9", 258.250, 19.000], ["M9", 258.250, 22.000], ["M9", 258.250, 25.000], ["M9", 258.250, 28.000], ["M9", 258.250, 31.000], ["M9", 8.250, 69.000], ["M9", 8.250, 72.000], ["M9", 8.250, 75.000], ["M9", 8.250, 78.000], ["M9", 8.250, 81.000], ["M9", 58.250, 69.000], ["M9", 58.250, 72.000], ["M9", 58.250, 75.000], ["M9", 58.250, 78.000], ["M9", 58.250, 81.000], ["M9", 108.250, 69.000], ["M9", 108.250, 72.000], ["M9", 108.250, 75.000], ["M9", 108.250, 78.000], ["M9", 108.250, 81.000], ["M9", 158.250, 69.000], ["M9", 158.250, 72.000], ["M9", 158.250, 75.000], ["M9", 158.250, 78.000], ["M9", 158.250, 81.000], ["M9", 208.250, 69.000], ["M9", 208.250, 72.000], ["M9", 208.250, 75.000], ["M9", 208.250, 78.000], ["M9", 208.250, 81.000], ["M9", 258.250, 69.000], ["M9", 258.250, 72.000], ["M9", 258.250, 75.000], ["M9", 258.250, 78.000], ["M9", 258.250, 81.000], ["M9", 8.250, 119.000], ["M9", 8.250, 122.000], ["M9", 8.250, 125.000], ["M9", 8.250, 128.000], ["M9", 8.250, 131.000], ["M9", 58.250, 119.000], ["M9", 58.250, 122.000], ["M9", 58.250, 125.000], ["M9", 58.250, 128.000], ["M9", 58.250, 131.000], ["M9", 108.250, 119.000], ["M9", 108.250, 122.000], ["M9", 108.250, 125.000], ["M9", 108.250, 128.000], ["M9", 108.250, 131.000], ["M9", 158.250, 119.000], ["M9", 158.250, 122.000], ["M9", 158.250, 125.000], ["M9", 158.250, 128.000], ["M9", 158.250, 131.000], ["M9", 208.250, 119.000], ["M9", 208.250, 122.000], ["M9", 208.250, 125.000], ["M9", 208.250, 128.000], ["M9", 208.250, 131.000], ["M9", 258.250, 119.000], ["M9", 258.250, 122.000], ["M9", 258.250, 125.000], ["M9", 258.250, 128.000], ["M9", 258.250, 131.000], ["M9", 8.250, 169.000], ["M9", 8.250, 172.000], ["M9", 8.250, 175.000], ["M9", 8.250, 178.000], ["M9", 8.250, 181.000], ["M9", 58.250, 169.000], ["M9", 58.250, 172.000], ["M9", 58.250, 175.000], ["M9", 58.250, 178.000], ["M9", 58.250, 181.000], ["M9", 108.250, 169.000], ["M9", 108.250, 172.000], ["M9", 108.250, 175.000], ["M9", 108.250, 178.000], ["M9", 108.250, 181.000], ["M9", 158.250, 169.000], ["M9", 158.250, 172.000], ["M9", 158.250, 175.000], ["M9", 158.250, 178.000], ["M9", 158.250, 181.000], ["M9", 208.250, 169.000], ["M9", 208.250, 172.000], ["M9", 208.250, 175.000], ["M9", 208.250, 178.000], ["M9", 208.250, 181.000], ["M9", 258.250, 169.000], ["M9", 258.250, 172.000], ["M9", 258.250, 175.000], ["M9", 258.250, 178.000], ["M9", 258.250, 181.000], ["M9", 8.250, 219.000], ["M9", 8.250, 222.000], ["M9", 8.250, 225.000], ["M9", 8.250, 228.000], ["M9", 8.250, 231.000], ["M9", 58.250, 219.000], ["M9", 58.250, 222.000], ["M9", 58.250, 225.000], ["M9", 58.250, 228.000], ["M9", 58.250, 231.000], ["M9", 108.250, 219.000], ["M9", 108.250, 222.000], ["M9", 108.250, 225.000], ["M9", 108.250, 228.000], ["M9", 108.250, 231.000], ["M9", 158.250, 219.000], ["M9", 158.250, 222.000], ["M9", 158.250, 225.000], ["M9", 158.250, 228.000], ["M9", 158.250, 231.000], ["M9", 208.250, 219.000], ["M9", 208.250, 222.000], ["M9", 208.250, 225.000], ["M9", 208.250, 228.000], ["M9", 208.250, 231.000], ["M9", 258.250, 219.000], ["M9", 258.250, 222.000], ["M9", 258.250, 225.000], ["M9", 258.250, 228.000], ["M9", 258.250, 231.000], ["M9", 8.250, 269.000], ["M9", 8.250, 272.000], ["M9", 8.250, 275.000], ["M9", 8.250, 278.000], ["M9", 8.250, 281.000], ["M9", 58.250, 269.000], ["M9", 58.250, 272.000], ["M9", 58.250, 275.000], ["M9", 58.250, 278.000], ["M9", 58.250, 281.000], ["M9", 108.250, 269.000], ["M9", 108.250, 272.000], ["M9", 108.250, 275.000], ["M9", 108.250, 278.000], ["M9", 108.250, 281.000], ["M9", 158.250, 269.000], ["M9", 158.250, 272.000], ["M9", 158.250, 275.000], ["M9", 158.250, 278.000], ["M9", 158.250, 281.000], ["M9", 208.250, 269.000], ["M9", 208.250, 272.000], ["M9", 208.250, 275.000], ["M9", 208.250, 278.000], ["M9", 208.250, 281.000], ["M9", 258.250, 269.000], ["M9", 258.250, 272.000], ["M9", 258.250, 275.000], ["M9", 258.250, 278.000], ["M9", 258.250, 281.000], ["M9", 8.250, 319.000], ["M9", 8.250, 322.000], ["M9", 8.250, 325.000], ["M9", 58.250, 319.000], ["M9", 58.250, 322.000], ["M9", 58.250, 325.000], ["M9", 108.250, 319.000], ["M9", 108.250, 322.000], ["M9", 108.250, 325.000], ["M9", 158.250, 319.000], ["M9", 158.250, 322.000], ["M9", 158.250, 325.000], ["M9", 208.250, 319.000], ["M9", 208.250, 322.000], ["M9", 208.250, 325.000], ["M9", 258.250, 319.000], ["M9", 258.250, 322.000], ["M9", 258.250, 325.000]]
sources.VSS = [["M9", 39.500, 19.000], ["M9", 39.500, 22.000], ["M9", 39.500, 25.000], ["M9", 39.500, 28.000], ["M9", 39.500, 31.000], ["M9", 89.500, 19.000], ["M9", 89.500, 22.000], ["M9", 89.500, 25.000], ["M9", 89.500, 28.000], ["M9", 89.500, 31.000], ["M9", 139.500, 19.000], ["M9", 139.500, 22.000], ["M9", 139.500, 25.000], ["M9", 139.500, 28.000], ["M9", 139.500, 31.000], ["M9", 189.500, 19.000], ["M9", 189.500, 22.000], ["M9", 189.500, 25.000], ["M9", 189.500, 28.000], ["M9", 189.500, 31.000], ["M9", 239.500, 19.000], ["M9", 239.500, 22.000], ["M9", 239.500, 25.000], ["M9", 239.500, 28.000], ["M9", 239.500, 31.000], ["M9", 289.500, 19.000], ["M9", 289.500, 22.000], ["M9", 289.500, 25.000], ["M9", 289.500, 28.000], ["M9", 289.500, 31.000], ["M9", 39.500, 69.000], ["M9", 39.500, 72.000], ["M9", 39.500, 75.000], ["M9", 39.500, 78.000], ["M9", 39.500, 81.000], ["M9", 89.500, 69.000], ["M9", 89.500, 72.000], ["M9", 89.500, 75.000], ["M9", 89.500, 78.000], ["M9", 89.500, 81.000], ["M9", 139.500, 69.000], ["M9", 139.500, 72.000], ["M9", 139.500, 75.000], ["M9", 139.500, 78.000], ["M9", 139.500, 81.000], ["M9", 189.500, 69.000], ["M9", 189.500, 72.000], ["M9", 189.500, 75.000], ["M9", 189.500, 78.000], ["M9", 189.500, 81.000], ["M9", 239.500, 69.000], ["M9", 239.500, 72.000], ["M9", 239.500, 75.000], ["M9", 239.500, 78.000], ["M9", 239.500, 81.000], ["M9", 289.500, 69.000], ["M9", 289.500, 72.000], ["M9", 289.500, 75.000], ["M9", 289.500, 78.000], ["M9", 289.500, 81.000], ["M9", 39.500, 119.000], ["M9", 39.500, 122.000], ["M9", 39.500, 125.000], ["M9", 39.500, 128.000], ["M9", 39.500, 131.000], ["M9", 89.500, 119.000], ["M9", 89.500, 122.000], ["M9", 89.500, 125.000], ["M9", 89.500, 128.000], ["M9", 89.500, 131.000], ["M9", 139.500, 119.000], ["M9", 139.500, 122.000], ["M9", 139.500, 125.000], ["M9", 139.500, 128.000], ["M9", 139.500, 131.000], ["M9", 189.500, 119.000], ["M9", 189.500, 122.000], ["M9", 189.500, 125.000], ["M9", 189.500, 128.000], ["M9", 189.500, 131.000], ["M9", 239.500, 119.000], ["M9", 239.500, 122.000], ["M9", 239.500, 125.000], ["M9", 239.500, 128.000], ["M9", 239.500, 131.000], ["M9", 289.500, 119.000], ["M9", 289.500, 122.000], ["M9", 289.500, 125.000], ["M9", 289.500, 128.000], ["M9", 289.500, 131.000], ["M9", 39.500, 169.000], ["M9", 39.500, 172.000], ["M9", 39.500, 175.000], ["M9", 39.500, 178.000], ["M9", 39.500, 181.000], ["M9", 89.500, 169.000], ["M9", 89.500, 172.000], ["M9", 89.500, 175.000], ["M9", 89.500, 178.000], ["M9", 89.500, 181.000], ["M9", 139.500, 169.000], ["M9", 139.500, 172.000], ["M9", 139.500, 175.000], ["M9", 139.500, 178.000], ["M9", 139.500, 181.000], ["M9", 189.500, 169.000], ["M9", 189.500, 172.000], ["M9", 189.500, 175.000], ["M9", 189.500, 178.000], ["M9", 189.500, 181.000], ["M9", 239.500, 169.000], ["M9", 239.500, 172.000], ["M9", 239.500, 175.000], ["M9", 239.500, 178.000], ["M9", 239.500, 181.000], ["M9", 289.500, 169.000], ["M9", 289.500, 172.000], ["M9", 289.500, 175.000], ["M9", 289.500, 178.000], ["M9", 289.500, 181.000], ["M9", 39.500, 219.000], ["M9", 39.500, 222.000], ["M9", 39.500, 225.000], ["M9", 39.500, 228.000], ["M9", 39.500, 231.000], ["M9", 89.500, 219.000], ["M9", 89.500, 222.000], ["M9", 89.500, 225.000], ["M9", 89.500, 228.000], ["M9", 89.500, 231.000], ["M9", 139.500, 219.000], ["M9", 139.500, 222.000], ["M9", 139.500, 225.000], ["M9", 139.500, 228.000], ["M9", 139.500, 231.000], ["M9", 189.500, 219.000], ["M9", 189.500, 222.000], ["M9", 189.500, 225.000], ["M9", 189.500, 228.000], ["M9", 189.500, 231.000], ["M9", 239.500, 219.000], ["M9", 239.500, 222.000], ["M9", 239.500, 225.000], ["M9", 239.500, 228.000], ["M9", 239.500, 231.000], ["M9", 289.500, 219.000], ["M9", 289.500, 222.000], ["M9", 289.500, 225.000], ["M9", 289.500, 228.000], ["M9", 289.500, 231.000], ["M9", 39.500, 269.000], ["M9", 39.500, 272.000], ["M9", 39.500, 275.000], ["M9", 39.500, 278.000], ["M9", 39.500, 281.000], ["M9", 89.500, 269.000], ["M9", 89.500, 272.000], ["M9", 89.500, 275.000], ["M9", 89.500, 278.000], ["M9", 89.500, 281.000], ["M9", 139.500, 269.000], ["M9", 139.500, 272.000], ["M9", 139.500, 275.000], ["M9", 139.500, 278.000], ["M9", 139.500, 281.000], ["M9", 189.500, 269.000], ["M9", 189.500, 272.000], ["M9", 189.500, 275.000], ["M9", 189.500, 278.000], ["M9", 189.500, 281.000], ["M9", 239.500, 269.000], ["M9", 239.500, 272.000], ["M9", 239.500, 275.000], ["M9", 239.500, 278.000], ["M9", 239.500, 281.000], ["M9", 289.500, 269.000], ["M9", 289.500, 272.000], ["M9", 289.500, 275.000], ["M9", 289.500, 278.000], ["M9", 289.500, 281.000], ["M9", 39.500, 319.000], ["M9", 39.500, 322.000], ["M9", 39.500, 325.000], ["M9", 89.500, 319.000], ["M9", 89.500, 322.000], ["M9", 89.500, 325.000], ["M9", 139.500, 319.000], ["M9", 139.500, 322.000], ["M9", 139.500, 325.000], ["M9", 189.500, 319.000], ["M9", 189.500, 322.000], ["M9", 189.500, 325.000], ["M9", 239.500, 319.000], ["M9", 239.500, 322.000], ["M9", 239.500, 325.000], ["M9", 289.500, 319.000], ["M9", 289.500, 322.000], ["M9", 289.500, 325.000]]
