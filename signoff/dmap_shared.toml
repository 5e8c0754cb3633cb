# Ledsham-DMAP sign-off settings shared by the release and its ECO

[[mode]]
name = "func"
sdc = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the RTL ties scan_out low"

# Registers that synthesis merged
[[retimed]]
registers = ["u_symbol_scorer.maximum_q", "u_symbol_scorer.difference_q", "u_symbol_scorer.e_index_q", "u_slot_accumulate.open_next_q", "u_slot_accumulate.update_slot_q", "u_lane_buffer*.write_binary_q", "u_flux_update.background_q", "tag_open_sel"]
reason = "Yosys merges registers that always hold equal values: copies in the scorer's compare tree and the accumulator's pipeline, and the top bit of each lane buffer's binary and Gray write pointers, so these RTL registers have no partner of their own in the netlist"

# Reserved input bits
[[allow]]
what = "unread_input"
names = ["lane_data0[30]", "lane_data1[30]", "lane_data2[30]", "lane_data3[30]"]
reason = "bit 30 of an event word is reserved and ignored by the block, as the interface specification states"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer*.write_gray_q", "u_lane_buffer*.drop_gray_q", "u_lane_buffer*.read_gray_q"]
reason = "Gray write pointer and drop counter of each lane buffer into core_clk, Gray read pointer (counting a valid head word as read) into the lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q", "u_control_regs.core_ack"]
reason = "request and acknowledge levels of the register port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_lane_buffer*.g_word[*].word_q"]
to = ["u_lane_buffer*.head_word", "u_lane_buffer*.newest_time"]
reason = "a lane word is read on core_clk only below the synchronized write pointer, at least one core cycle after it was written, and the head register holds it until it is popped"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we_q", "u_reg_port.held_addr_q", "u_reg_port.held_wdata_q"]
to = ["u_reg_port.core_we", "u_reg_port.core_addr", "u_reg_port.core_wdata"]
reason = "write enable, address and write data are loaded on reg_clk in the cycle the request rises and held until after the acknowledge; the core_clk capture flops beside the request synchronizer load them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control_regs.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "the core holds the read data while the acknowledge is high, and reg_clk takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_q", "u_lane_buffer*.u_flush_sync.stage*_q", "u_lane_buffer*.u_lane_reset.stage*_q", "u_reg_port.u_core_running.stage*_q", "u_llr_output.u_port_reset.stage*_q"]
reason = "core reset: synchronized on assertion and release in core_clk, and taken into each lane's reset and flush synchronizers and the register port's core-running synchronizer and the LLR output's port reset synchronizer, which clears the llr_valid flip-flop at once"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
to = ["u_lane_buffer*.u_lane_reset.stage*_q", "u_lane_buffer*.u_flush_sync.stage*_q"]
reason = "lane reset: synchronized in its lane clock, and seen by core_clk through the lane buffer's flush synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reg_reset.stage*_q", "u_reg_port.u_reg_reset_sync.stage*_q"]
reason = "register port reset: synchronized in reg_clk, and into core_clk for the register port's core side"

# Coverage exclusions
[[coverage.exclude]]
module = "reg_port"
text = ["default: begin"]
reason = "state_q is a three-bit enum of six states, and its reset and every case arm assign only those six, so codes 6 and 7 never occur in the RTL and the default arm is reached from no port"
