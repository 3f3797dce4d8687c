# MODES
[[mode]]
name = "func"
sdc = ["constraints/manus_ra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manus_ra_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/manus_ra_capture.sdc"]

# TEST-MODE TIMING
# The shift phase counter runs on test_clk in every mode, so func times it too.
[[timing.clock]]
name = "test_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# In shift and capture the tester drives every functional port on test_clk, with the scan
# ports' budget.
[[timing.port]]
name = "rec_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outside shift the scan ports still carry the test budget, against the clock that ends the
# chains in that mode.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
# After global placement the flow also moves each core register to the gate of
# its shift group. Outside shift every group gate is enabled, so with scan_en
# held low the move leaves each register's clock and next state unchanged.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers before the power grid and the 16 chains are stitched after global placement; the RTL has the scan ports with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from the core tree to the APB tree of shift group 1; it feeds only a scan input"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte offset of word-aligned accesses, and write-data bits that no register field holds"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes a transfer on apb_psel and answers with a registered apb_pready no earlier than the access phase, so the phase is known without apb_penable"

[[allow]]
what = "unread_input"
names = ["rec_data[14]", "rec_data[15]", "rec_data[16]", "rec_data[17]", "rec_data[18]", "rec_data[19]", "rec_data[20]", "rec_data[21]", "rec_data[22]", "rec_data[23]", "rec_data[24]", "rec_data[25]"]
reason = "the page field of a record takes no part in the analysis (Manus-RA interface note, record word)"

# CLOCK-DOMAIN CROSSINGS
# Listed first, so that it takes the chain ends before the entries for held data.
[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "chain 7 ends in the APB domain, and scan_out carries a chain only in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack_apb", "u_apb.rb_req_apb", "u_apb.start_req_apb", "u_block.cfg_req", "u_block.rb_ack", "u_block.start_ack"]
reason = "request and acknowledge levels of the four-phase configuration, start and readback handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_block.status_format_error", "u_block.status_ready", "u_block.status_starting"]
reason = "STATUS levels read over APB; each bit is read alone, so a bit may lag the others by a cycle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_in_apb.first_stage", "u_core_reset_in_apb.second_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage", "u_apb_reset_in_core.first_stage", "u_apb_reset_in_core.second_stage"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_bit_threshold", "u_apb.cfg_block_threshold", "u_apb.cfg_budget"]
reason = "configuration held in the APB domain from before cfg_ack rises until cfg_req falls; the core loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rb_word_hold", "u_apb.rb_counter_select"]
reason = "readback address held in the APB domain while rb_req is high; the core uses it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_block.rb_data", "u_block.rb_error"]
reason = "readback answer held in the core while rb_ack is high; the APB side returns it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.second_stage"]
to = ["u_shift_phase.phase"]
reason = "asynchronous clear of the shift-phase counter; test_clk is stopped in functional mode and the counter's enables are then all forced on"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets static through capture"

# POWER
[power]
workload = "test=$workload"
mode = "$power_mode"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"
# The chip's TopMetal2 straps land on the TopMetal1 strap pair centred at 1/10, 3/10, 5/10, 7/10
# and 9/10 of the length, at mid-height.
sources.VDD = [["TopMetal1", 350.2, 435.0], ["TopMetal1", 1046.2, 435.0], ["TopMetal1", 1742.2, 435.0],
               ["TopMetal1", 2438.2, 435.0], ["TopMetal1", 3134.2, 435.0]]
sources.VSS = [["TopMetal1", 345.8, 435.0], ["TopMetal1", 1041.8, 435.0], ["TopMetal1", 1737.8, 435.0],
               ["TopMetal1", 2433.8, 435.0], ["TopMetal1", 3129.8, 435.0]]
