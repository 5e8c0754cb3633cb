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
registers = ["u_lane_buffer*.write_binary_q[4]"]
reason = "a Gray code keeps the top bit of its binary count, so write_binary_q[4] and write_gray_q[4] load the same bit of write_next on the same enable and reset, and Yosys keeps only write_gray_q[4]"

[[retimed]]
registers = ["u_lane_buffer*.newest_valid_q"]
reason = "newest_seen_q loads the next value of newest_valid_q masked with flush, and flush clears newest_valid_q in the same cycle, so the two are equal in every cycle and Yosys keeps only newest_seen_q"

[[retimed]]
registers = ["u_flux_update.background_q[1]"]
reason = "the background is either all ones or the guard count shifted left by two, so its two low bits are always equal, and Yosys keeps only background_q[0]"

[[retimed]]
registers = ["u_slot_accumulate.open_next_q[1]", "u_slot_accumulate.open_next_q[2]", "u_slot_accumulate.open_next_q[3]", "u_slot_accumulate.open_next_q[4]", "u_slot_accumulate.open_next_q[5]",
             "u_slot_accumulate.open_next_q[6]", "u_slot_accumulate.open_next_q[7]", "u_slot_accumulate.open_next_q[8]", "u_slot_accumulate.open_next_q[9]", "u_slot_accumulate.open_next_q[10]",
             "u_slot_accumulate.open_next_q[11]", "u_slot_accumulate.open_next_q[12]", "u_slot_accumulate.open_next_q[13]", "u_slot_accumulate.open_next_q[14]", "u_slot_accumulate.open_next_q[15]"]
reason = "bits 15 to 1 of open_next_q and complete_from_q clear at reset and at a marker and load head_symbol_next_q when a symbol opens, so Yosys keeps only those of complete_from_q. Bit 0 has its own flip-flop because open_next_q resets to 1"

[[retimed]]
registers = ["u_slot_accumulate.update_slot_q[1]"]
reason = "the ring base steps by 20 from 0, so the two low bits of ring_base_q and open_base_q are always 0 and update_addr_q[0] loads head_slot_q[1] on the same enable as update_slot_q[1], and Yosys keeps only update_addr_q[0]"

[[retimed]]
registers = ["tag_open_sel"]
reason = "the accumulator's tag_open_sel_q, which drives tag_open_sel, resets to 0 and loads cb_select when a symbol opens, exactly as open_tag_q does, so Yosys keeps only open_tag_q"

[[retimed]]
registers = ["u_symbol_scorer.e_index_q[0][2]", "u_symbol_scorer.e_index_q[0][3]", "u_symbol_scorer.e_index_q[0][4]", "u_symbol_scorer.e_index_q[0][5]", "u_symbol_scorer.e_index_q[0][6]", "u_symbol_scorer.e_index_q[0][7]",
             "u_symbol_scorer.e_index_q[2][2]", "u_symbol_scorer.e_index_q[2][3]", "u_symbol_scorer.e_index_q[2][4]", "u_symbol_scorer.e_index_q[2][5]", "u_symbol_scorer.e_index_q[2][6]", "u_symbol_scorer.e_index_q[2][7]",
             "u_symbol_scorer.e_index_q[3][2]", "u_symbol_scorer.e_index_q[3][3]", "u_symbol_scorer.e_index_q[3][4]", "u_symbol_scorer.e_index_q[3][5]", "u_symbol_scorer.e_index_q[3][6]", "u_symbol_scorer.e_index_q[3][7]"]
reason = "each e_index_q[j] loads 4 * d_group_q + j, so bits 7 to 2 hold d_group_q for every codeword, and Yosys keeps them only in e_index_q[1]"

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
