# Albatross-RAN top: sign-off configuration
# The bump feed points follow the power grid and are written by its flow
include = ["signoff/ran_top.limits.toml", "signoff/ran_top.bumps.toml"]
design = "designs/ran_top.json"
# The top holds 48,000 cells of its own and eight tiles: every tool gets three times its time-out
patience = 3

# Power of the virus window of the workload run, whose ends the bench prints
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Each tile counts at its power in the virus window at the typical corner, 11.24 mW in run virus-01, and not at the
# 9.52 mW of its own sign-off run, whose workload loads it less
[power.macro_mw]
ran_tile = 11.3

# Views of the routed tile, from the tile flow (make ran_tile-routed-views)
[vars]
tile_views = "build/ran_tile/views"

[files]
synth = "build/ran_top/synth.v"
odb = "build/ran_top/final.odb"
gds = "build/ran_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ran_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ran_top_shift.sdc"]

# Port budgets
# The scan ports are timed at the functional clocks too, like the leaf ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Hub SRAMs
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Tile, hardened on its own
[[macro]]
name = "ran_tile"
lef = "$tile_views/ran_tile.lef"
gds = "$tile_views/ran_tile.gds"
lib = { slow = "$tile_views/ran_tile_slow.lib", typical = "$tile_views/ran_tile_typical.lib", fast = "$tile_views/ran_tile_fast.lib" }

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_request_fifo.write_pointer_gray", "*u_request_fifo.read_pointer_gray",
        "*u_response_fifo.write_pointer_gray", "*u_response_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_core_handshake.state", "*u_host_handshake.state"]
reason = "reset handshake states in Gray order, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_request_fifo.g_entry*entry_data", "*u_response_fifo.g_entry*entry_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

# Asynchronous resets
# host_rst_n withdraws host_req_ready and host_rsp_valid at once, and the host side takes every handshake from
# those two outputs, so it agrees with the port. The reset bound times these paths for a host edge 1 ns after the
# assertion, and the synchronized reset clears all of them two host edges later.
[[crossing]]
scheme = "other"
from = ["host_rst_n"]
to = ["*u_host_if.request_ready", "*u_host_if.response_valid", "*u_host_if.pending", "*u_host_if.errors",
      "*u_host_if.host_rsp_data", "*u_host_if.host_rsp_status", "*u_request_fifo.write_pointer",
      "*u_request_fifo.write_pointer_gray", "*u_request_fifo.g_entry*u_entry_gate.u_icg",
      "*u_response_fifo.read_pointer", "*u_response_fifo.read_pointer_gray", "*u_response_fifo.read_select",
      "*u_host_if.u_output_gate.u_icg"]
reason = "host port ready and valid gated by the raw reset, and the handshakes behind them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
reason = "outside pins, synchronized in both clock domains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and the hub's chains are stitched after placement"
