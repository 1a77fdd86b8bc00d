# Port budgets beyond the specification's, crossings and inserted scan of the
# unit. The budgets and bounds are derived in constraints/swd_top.

# Every input is driven as if by a neighbour's port buffer, every output sees 5 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# While shifting, the link and bus ports keep their functional budgets on test_clk
[[timing.port]]
name = "cl_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "pf_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Test access port: the tester keeps 20% of the test_clk cycle on either side
[[timing.port]]
name = "test_tms"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "test_tdi"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "test_tdo"
output_ns = [0.0, 2.0]

# Scan chains while shifting
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement, so scan_out is not the RTL's, which ties scan_out[5:4] low and joins the tiles' chains in a row"

# Crossings between core_clk, fabric_clk and test_clk, bounded in
# constraints/swd_top/crossings.sdc
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req*", "u_regs.snapshot_req*", "u_regs.flush_req*"]
reason = "request levels of the four-phase handshakes, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.config_ack*", "u_regs.u_core.snapshot_ack*", "u_regs.u_core.cfg_valid*", "u_sequencer.flush_done*", "u_mbist.active*"]
reason = "acknowledge and status levels, core to fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_rst_n*"]
reason = "synchronised core reset, read as a flag in the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run*"]
reason = "MBIST run, a static level from the test access controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*", "u_mbist.fail*"]
reason = "MBIST status levels; done rises four cycles after the last fail update"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_data*"]
reason = "configuration held from its request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot_*"]
reason = "counter snapshot held from its acknowledge until the next request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data from the tester, read by the tiles' scan multiplexers only while scan_en is high; functional mode holds scan_en low"

[[crossing]]
scheme = "other"
from = ["test_rst_n"]
modes = ["func"]
reason = "test_rst_n is the test access controller's TRST: it clears the controller asynchronously, as IEEE 1149.1 defines, and reaches no other register. The tester releases it away from a rising test_clk edge or with test_clk stopped; the bench's test-reset runs do both and read IDCODE in the first cycle after"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "the reset synchronisers are off the scan chains, so shift keeps the functional structure"
