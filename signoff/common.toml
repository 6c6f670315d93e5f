# ------------------------------------------------------------------------------
# common.toml             Modes, scan, clocks and crossings of both levels
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fmux.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fmux.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fmux.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Clocks and ports in the modes that the locked limits leave out
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "tclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_samp*"
modes          = ["shift"]
period_ns      = 9.1146
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_cell*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name      = "cell_ready*"
modes     = ["func", "capture"]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = "cell_*"
modes    = ["capture"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ifft_*"
modes     = ["capture"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 4.1]

[[timing.port]]
name      = "up_*"
modes     = ["capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "apb_*"
modes     = ["capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Clock-domain crossings (FMUX specification, section 10)
# ------------------------------------------------------------------------------

# In shift every register takes tclk, and in capture one domain is pulsed per
# pattern, but the controllers' clock muxes have a select from a flop, so the
# search sees each fast domain's registers on both clocks there. The
# functional crossings are judged in func, where test_mode holds the muxes.
[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["*"]
reason = "test modes: every register shifts on tclk, and a capture pulses one domain only, so no functional crossing carries data"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "scan_out carries shift data, which the tester reads only in shift, where the chain's flops run on tclk"

[[crossing]]
scheme = "synchroniser"
from   = ["sfn_strobe"]
to     = ["u_samp_path.u_sched.u_strobe_sync.sync_meta"]
reason = "the SFN strobe has no clock at the pin"

[[crossing]]
scheme = "synchroniser"
from   = ["g_channel[*].u_sym_buf.write_gray", "g_channel[*].u_sym_buf.read_gray", "g_channel[*].u_sym_buf.read_bin"]
reason = "ring pointers in Gray code; the top bit of the read pointer is the same in binary and Gray, and synthesis shares the flop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_load_cell.req", "u_regs.u_load_samp.req", "u_regs.u_clear_cell.req", "u_regs.u_clear_samp.req",
          "u_regs.u_cell_load.ack", "u_regs.u_samp_load.ack", "u_regs.u_cell_clear.ack", "u_regs.u_samp_clear.ack",
          "u_regs.channel[*].u_table.req", "g_channel[*].u_sym_buf.tbl_ack"]
reason = "request and acknowledge of the four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cell_flags", "u_regs.samp_flags", "g_channel[*].u_mapper.running", "u_samp_path.u_sched.primed",
          "u_samp_path.u_sched.sched_state"]
reason = "status flags, one synchronizer a flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_occ_cell.u_capture_enable", "u_occ_samp.u_capture_enable"]
reason = "capture enables are loaded by scan on tclk and read by the controllers in their own domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_samp_n", "rst_cell_n", "presetn"]
reason = "reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_cell_reset.reset_sync", "u_samp_reset.reset_sync"]
reason = "a fast domain's reset is synchronized again for the ring reset of the other fast domain and for the in-reset status"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.channel[*].hold_*", "u_regs.hold_enable", "u_regs.hold_clear_cell", "u_regs.hold_clear_samp",
          "u_regs.hold_sf_period"]
reason = "configuration, enables and flag clears are held in pclk and taken by the load or clear handshake in the fast domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.tbl_addr", "u_regs.tbl_wdata", "u_regs.tbl_write", "g_channel[*].u_sym_buf.tbl_rdata"]
reason = "table address, data and direction are held for the table handshake, and read data is held until its acknowledge"

[[crossing]]
scheme = "static"
from   = ["u_pclk_gate.pulse_done", "u_pclk_gate.u_capture_enable"]
to     = ["u_pclk_gate.u_gate.u_cell.GATE"]
reason = "the pclk domain's capture flops change only on tclk, which is stopped in func"
