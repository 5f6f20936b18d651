# Cloudbank-NOC sign-off settings of both revisions

# The design, its synthesized netlist and the guardian bench are set in each configuration.
patience = 4

# layout decks
[decks]
# Leave out the kit's extra rules, as a release over 10,000 cells does: their front-end and latch-up
# batches had not ended after four hours on this 5.4 mm2 die in run f02 (runs/f02.rst)
extra_rules = false

# message buffers and schedule table
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# own checks, each seen to fail on a planted fault
[[fault]]
name = "xprop_unreset_valid"
patch = "tests/faults/xprop_unreset_valid.patch"
command = "tests/xprop/run_xprop.sh"
says = "0 passed, 1 failed"

# scan chains, stitched after global placement; the RTL ties scan_out low and leaves scan_in unread
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched into the placed design, not the RTL"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["host0_htrans[0]", "host1_htrans[0]", "host2_htrans[0]", "host3_htrans[0]"]
reason = "the slave answers BUSY like IDLE and SEQ like NONSEQ, as AHB-Lite allows, so htrans[1] alone says whether a transfer is taken"

# clock-domain crossings (design plan, "Clocks, resets and modes" and "Resets of one domain")
[[crossing]]
scheme = "reset"
from = ["noc_rst_n"]
to = ["u_noc_reset.meta"]
modes = ["func"]
reason = "reset pin into its two-stage synchronizer, which the domain's registers see change only at a clk_noc edge"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset.meta"]
modes = ["func"]
reason = "reset pin into its two-stage synchronizer, which the domain's registers see change only at a clk_host edge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta"]
modes = ["func"]
reason = "reset pin into its two-stage synchronizer, which the domain's registers see change only at a pclk edge"

[[crossing]]
scheme = "reset"
from = ["u_host_reset.sync"]
modes = ["func"]
reason = "the host domain's reset clears the NoC side's host-up synchronizers, so the NoC side drops a host at once and sees its release two clk_noc edges later"

[[crossing]]
scheme = "other"
from = ["u_noc_reset.sync"]
to = ["u_apb_regs.u_noc_ready_sync.*"]
modes = ["func"]
reason = "the NoC domain's reset clears only the NoC-ready synchronizer of the APB slave; noc_ready, which has no reset, reads 0 from the first or second pclk edge after the clear, one edge before the cleared acknowledge can pass u_ack_sync, because the 8 ns bound on clk_noc to pclk paths keeps its clear within one pclk period of the clear of u_sched.u_regs.apb_ack_toggle; the release reaches noc_ready three pclk edges later, and the request toggle is cleared at pclk edges while noc_ready reads 0, so no request is sent before the NoC side is out of reset"

[[crossing]]
scheme = "reset"
from = ["u_noc_reset.sync"]
modes = ["func"]
reason = "the NoC domain's reset clears each interface's NoC-up synchronizer, so the host side drops the NoC at once and sees its release two clk_host edges later"

[[crossing]]
scheme = "synchroniser"
from = ["g_comm_if[*].u_comm_if.u_ahb.hs_request", "g_comm_if[*].u_comm_if.u_host_ports.host_enable", "g_comm_if[*].u_comm_if.u_host_ports.host_flip", "g_comm_if[*].u_comm_if.u_host_ports.host_pointer", "g_comm_if[*].u_comm_if.u_noc_ports.active", "g_comm_if[*].u_comm_if.u_noc_ports.g_port[*].ring_bank", "g_comm_if[*].u_comm_if.u_noc_ports.hs_acknowledge", "g_comm_if[*].u_comm_if.u_noc_ports.length_events", "g_comm_if[*].u_comm_if.u_noc_ports.overflow_events", "g_comm_if[*].u_comm_if.u_noc_ports.received", "g_comm_if[*].u_comm_if.u_noc_ports.select", "g_comm_if[*].u_comm_if.u_noc_ports.short_events", "u_apb_regs.apb_req_toggle", "u_sched.u_regs.apb_ack_toggle"]
reason = "handshake toggles, enable and flip levels, Gray-coded ring pointers and 3-bit Gray event counts, each bit into its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.apb_write", "u_apb_regs.apb_wdata", "u_apb_regs.apb_addr"]
reason = "APB request held stable from its toggle until the acknowledge returns; the NoC side reads it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_sched.u_regs.apb_err", "u_sched.u_regs.apb_rdata"]
reason = "APB response held stable from the acknowledge toggle until the next request, through a NoC reset too; the APB side reads it only after the synchronized acknowledge changes"

[[crossing]]
scheme = "qualified"
from = ["g_comm_if[*].u_comm_if.u_ahb.hs_port", "g_comm_if[*].u_comm_if.u_ahb.hs_time", "g_comm_if[*].u_comm_if.u_ahb.hs_clear"]
reason = "host handshake request (counter port, snapshot or clear) held stable from its toggle until the acknowledge returns; the NoC side acts only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["g_comm_if[*].u_comm_if.u_noc_ports.hs_data"]
reason = "handshake answer held stable from the acknowledge toggle until the next request; the host side reads it only after the synchronized acknowledge changes"

[[crossing]]
scheme = "other"
from = ["g_comm_if[*].u_comm_if.u_noc_ports.g_port[*].nbw_bank"]
to = ["g_comm_if[*].u_comm_if.u_host_ports.u_nbw_sync.meta"]
reason = "Gray-coded NBW counters, one bit changing per increment, multiplexed onto one synchronizer by the held read address, which is stable from two clk_host edges before the first stage samples; covered by the NBW model (model/nbw.m) and the state_ports run, not by this check"

[[crossing]]
scheme = "static"
from = ["g_comm_if[*].u_comm_if.u_host_ports.g_config[*].fields"]
reason = "a port's CFG word can be rewritten only while ENABLE and ACTIVE both read 0 (interface specification, Configuration and enable); the NoC side acts on it only while the port is active, or when it adopts the port, at the earliest two clk_noc edges after the write that set ENABLE, so it is stable whenever it is used; NoC registers that sample it every cycle may catch a change while the port is off, and nothing uses those values; the state_ports run rewrites it in every host access while the port is off and its slots run"

# Scan ports in func: the locked budgets name them only in shift. The constraints give them 2.0 ns in
# func too (scan_en is held at 0 there, so only scan_out's last flops and no functional path use them).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
