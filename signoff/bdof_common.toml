# Cinnamon-BDOF: scan, crossings, reserved inputs and the register file model, shared by every revision

# Time-outs three times the default. Shift mode leaves scan_en free, so it times the capture paths beside the
# shift paths, and its single-threaded timing audit at SS ran past the default hour beside other runs.
patience = 3

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64_model.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is added in the layout: flops become SDFH scan flops after the floorplan and are stitched into 16 chains after global placement, and the RTL ties scan_out low"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request", "u_csr_bridge.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop bdof_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.acc_addr", "u_csr_bridge.acc_we", "u_csr_bridge.acc_wdata"]
reason = "address, write flag and data are held from the request until the acknowledge returns, and the clk half uses them only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.read_hold"]
reason = "read data stays in read_hold from the access until the next request, and the csr_clk half takes it a cycle after the synchronized acknowledge"

# Resets
# Each reset pin is asserted asynchronously and released through its own bdof_reset_sync.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.meta", "u_rst_core.held_n", "u_rst_port.meta", "u_rst_port.held_n", "u_rst_core_csr.meta",
      "u_rst_core_csr.held_n"]
modes = ["func"]
reason = "decode pipe reset, asynchronous assertion, released by the core and port reset synchronizers on clk, the port copy taking the core copy's release, and by the register bridge's synchronizer on csr_clk"

[[crossing]]
scheme = "reset"
from = ["pt_rst_n"]
to = ["u_rst_pt.meta", "u_rst_pt.held_n"]
modes = ["func"]
reason = "pass-through reset, asynchronous assertion, released by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_rst_csr.meta", "u_rst_csr.held_n"]
modes = ["func"]
reason = "register port reset, asynchronous assertion, released by its synchronizer on csr_clk"

[[crossing]]
scheme = "reset"
from = ["u_rst_csr.held_n", "u_rst_core_csr.held_n"]
to = ["u_csr_bridge.u_request_sync.meta"]
modes = ["func"]
reason = "both synchronized resets of the register bridge's csr_clk half clear the request level at the first stage of its synchronizer into clk, from their assertion"

# Resets in test mode
# Each synchronized reset follows its pin there, so rst_n reaches the register bridge's csr_clk flops and csr_rst_n
# the first stage of its request synchronizer on clk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core_csr.meta", "u_rst_core_csr.held_n"]
modes = ["shift"]
reason = "decode pipe reset into its synchronizer on csr_clk, asynchronous assertion"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_csr_bridge.request"]
modes = ["shift"]
reason = "rst_n clears the request level through its synchronizer's test-mode bypass; the tester holds each reset steady for a shift period around a change"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr_bridge.u_request_sync.meta"]
modes = ["shift"]
reason = "register port reset, through its synchronizer's test-mode bypass, clears the request level at the first stage of its synchronizer into clk"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]",
         "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]",
         "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]",
         "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "bits 63:42 of the command word are reserved and not stored"
