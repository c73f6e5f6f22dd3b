# ==============================================================
# sundew_omb.common.toml  Sign-off settings shared by both releases
# ==============================================================

# Releases 1.0 (sundew_omb), 1.1 (sundew_omb_eco1) and 2.0
# (sundew_omb_1200) share the register files, the port settings that do
# not follow the clk_core period, scan, crossings and workload. The
# modes, whose constraints read the period, the scan ports' budget of
# half a period and the workload run, whose plusargs name the period in
# release 2.0, are in each release's own file.

# ------------------------------------------------------------
# Register files
# ------------------------------------------------------------
# The macros have no characterized power, and the specification fixes
# theirs as estimates (power.macro_mw), which sign-off adds to the
# Liberty's. Their views are run-time copies of the platform's with the
# placeholder clock-pin energies and leakage taken out, timing unchanged;
# the one typical view serves every corner.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib   = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]
lib   = { slow = "build/views/fakeregfile_32x46.lib", typical = "build/views/fakeregfile_32x46.lib", fast = "build/views/fakeregfile_32x46.lib" }

# ------------------------------------------------------------
# Ports outside the specification's budgets
# ------------------------------------------------------------
# Clock and reset pins see the same driver as the interfaces.
[[timing.port]]
name   = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_core_n"
driver = "BUFx2_ASAP7_75t_R"

# hresetn is a synchronous reset from the AHB system, timed as an AHB input.
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.125]
driver   = "BUFx2_ASAP7_75t_R"

# In shift mode every port is a tester pin.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted and stitched after placement"

# Chains pass from hclk flops to clk_core flops through a latch that
# holds the last bit for half a cycle.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock domains of a scan chain, transparent while the launching clock is low"

# An AHB-Lite slave treats SEQ like NONSEQ and BUSY like IDLE, so the
# low bit of HTRANS has no function here; the port stays for the bus.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which this slave answers alike"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two stages of the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request$*"]
reason = "four-phase request of the register bridge, from hclk into clk_core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.acknowledge$*"]
reason = "four-phase acknowledge of the register bridge, from clk_core into hclk through u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.stage2$*"]
reason = "core reset seen in hclk through u_core_reset_sync, so that the AHB side answers ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.address_hold*", "u_reg_bridge.write_hold*", "u_reg_bridge.wdata_hold*"]
reason = "held address and write data, stable from before the request rises until the acknowledge falls, taken by a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.rdata_hold*", "u_reg_bridge.error_hold*"]
reason = "held read data and error, stable from before the acknowledge rises until the next request, taken into the AHB response when the synchronized acknowledge completes the transfer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "test_mode hands rst_core_n straight to the synchronous reset of the scan flops, and the tester holds it steady while shifting"
