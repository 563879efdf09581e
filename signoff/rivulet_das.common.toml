# Rivulet-DAS sign-off settings that every level shares: macros, scan, crossings and structure. The modes stand
# apart, since the speed grade reads its own func constraints.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and test_mode low"

# Scan inputs in mode func: held static by the chip outside test, timed against clk_core with a nominal 2 ns outside delay
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["stop_req"]
reason = "asynchronous handshake input from the chip, taken by a two-flop synchronizer in clk_core, and in revision 2.1 also by the status synchronizer in clk_apb"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.adc_wr_ptr_gray", "u_seg_reader.core_rd_ptr_gray", "u_out_writer.ob_wr_ptr_gray", "u_axis_tx.ob_rd_ptr_gray"]
reason = "Gray ring and output-buffer pointers; each side moves its pointer at most one step a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_seg_reader.ring_clr_req", "u_adc_capture.ring_clr_ack", "u_out_writer.ob_clr_req", "u_axis_tx.ob_clr_ack"]
reason = "four-phase pointer clear handshakes between the core and the ADC and output domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.adc_overrun", "u_adc_capture.clk_toggle", "u_axis_tx.clk_toggle"]
reason = "sticky overrun flag and clock-monitor toggles, levels that are held far longer than the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apply_req_q", "u_apb_regs.apply_ack_q", "u_apb_regs.snap_req_q", "u_apb_regs.snap_ack_q"]
reason = "four-phase request and acknowledge of the configuration transfer and the status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_clk_ctrl.core_rst_q", "u_rst_clk_ctrl.adc_rst_q", "u_rst_clk_ctrl.out_rst_q", "u_rst_clk_ctrl.adc_clk_lost", "u_rst_clk_ctrl.out_clk_lost", "u_seg_reader.stop_ack"]
reason = "status levels read over APB (domain reset states, clock monitors, stop acknowledge)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_config"]
reason = "held configuration copy, loaded into the core's working configuration only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_held"]
reason = "held status snapshot, copied into clk_apb only under the synchronized snapshot request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["por_n", "adc_clk_ok", "u_apb_regs.ctrl_reset_bits", "u_rst_clk_ctrl.adc_allow_q", "u_rst_clk_ctrl.out_allow_q", "u_rst_clk_ctrl.u_apb_reset_sync.stage2"]
reason = "reset sources and release permits, each taken by a reset synchronizer in the clock it resets"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_pprot*", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB4 inputs that no register uses: the protection bits, which the block ignores, and data bits and byte strobes above the widest writable field"

# Stages of the unwrapper's event pipeline, one-bit arrays [1:9] that the RTL comparison numbers from the far end
[[retimed]]
registers = ["u_unwrapper.pipe_valid", "u_unwrapper.pipe_start", "u_unwrapper.pipe_primed", "u_unwrapper.pipe_end", "u_unwrapper.pipe_abort"]
reason = "the RTL comparison reads each of these arrays as one vector with stage k at bit 9-k, while synthesis names the register of stage k pipe_*[k], so pairing by name would take the wrong stage. Listed, they are left unpaired and the comparison proves every other register and macro input of the unwrapper through them. Synthesis merges none of them and drops only stage 9, which only assertions read. The proof of the routed netlist against the RTL in the speed grade's sign-off recipes (make fast-equivalence-final, make fast31-equivalence) covers them too."
