# Clock-domain crossings of the top

# Register port, clk_reg to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_host.request"]
to = ["u_reg_core.u_request_sync.stage1"]
reason = "request flag of the register port, two-flop synchronizer in the core half"

[[crossing]]
scheme = "qualified"
from = ["u_reg_host.request_write", "u_reg_host.request_addr", "u_reg_host.request_wdata"]
to = ["u_reg_core.write_q", "u_reg_core.addr_q", "u_reg_core.wdata_q"]
reason = "held access, stable from before the request flag rises until done returns; the core takes it only once the synchronized flag is seen"

# Register port, clk_core to clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_done"]
to = ["u_reg_host.u_done_sync.stage1"]
reason = "done flag of the register port, two-flop synchronizer in the host half"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
to = ["u_reg_host.reg_rdata"]
reason = "held read data, stable while done is high; the host half takes it only once the synchronized done flag is seen"

# Power handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_power.request_q"]
to = ["u_pwr_req_sync.stage1"]
reason = "power request into clk_reg; the synchronizer's last stage drives pwr_req, so the request crosses once"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_ack"]
to = ["u_power.u_ack_sync.stage1"]
reason = "acknowledge of the power controller, an outside pin, seen by the sequencer only through this synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "slices_off"]
reason = "asserted at any time and released through two-flop reset synchronizers, rst_reg_n in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["scan_shift"]
reason = "test mode bypasses the reset synchronizers, so the reset pins act on the flops directly and are held inactive through shift"
