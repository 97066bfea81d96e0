# ===========================================================================
# dtu_block.toml: sign-off settings shared by every level of dtu
# ===========================================================================

# ---------------------------------------------------------------------------
# Macro pins
# ---------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM view sets a 0.04 ns transition limit on address and mask pins that no cell meets; the constraints hold them to a realistic maximum transition"

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added in the layout flow; the RTL ties the scan outputs low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the sample-domain reset is asynchronous and reaches only its two reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in test modes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.req", "u_cdc.ack", "u_cdc.ready", "u_cdc.u_srst_sync.stage2_q", "u_model.pending", "u_model.late_sticky",
          "u_addr.guard_sticky"]
reason = "command request and acknowledge, the sample side's ready after its reset, SRST as the command sequencer has seen it, and the PENDING, LATE and GUARD status levels, each through a two-stage dtu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.g_stage[*].hi_q", "u_ahb.g_stage[*].lo_q", "u_cdc.cmd_q"]
reason = "the command word follows the write data only while the handshake is free, has no reset and holds from the hclk edge before the request rises until the handshake has returned to zero; the staging registers have no reset and take no write while the request is high, because the COMMAND holds the bus and a staging write after hresetn waits with its clock gate closed; the sample domain decodes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.hold_count", "u_cdc.hold_epoch"]
to     = ["u_cdc.snap_count", "u_cdc.snap_epoch"]
reason = "the held counts are loaded at the clk edge where a SNAPSHOT acts and raises the acknowledge, have no reset and hold until the next SNAPSHOT acts, which needs a new request; the AHB side copies them on its synchronized acknowledge, in HS_WAIT only"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.result_q", "u_cdc.lost_q"]
reason = "the command result and its LOST flag are set at the clk edge that raises the acknowledge and changed at most once, two clk edges later, when a sample-domain reset was seen at the action edge or the one after it; they have no reset and then hold until the next request acts; the AHB side reads them only together with its synchronized acknowledge, two hclk periods or more after it rises, into the slave's state, LOST and the snapshot gate"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave treats every transfer as a single access, so burst type, protection, lock and the SEQ/NONSEQ distinction do not change its answer"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

# The directed bench of the command handshake across resets, which catches
# the mutants of the handshake that the released bench leaves alive
[[extra_bench]]
top      = "dtu_handshake_tb"
files    = ["tb/dtu_handshake_tb.sv"]
plusargs = ["+test=fabric_snapshot", "+test=fabric_segment", "+test=fabric_cut_snapshot", "+test=fabric_request_edge",
            "+test=fabric_cut_waits", "+test=sample_timeload", "+test=sample_segment", "+test=sample_pulse",
            "+test=slow_fabric +hclk_period=97", "+test=slow_fabric +hclk_period=50", "+test=command_waits"]
