// Buffer occupancy probe on the RTL

bind dmap workload_probe u_workload_probe (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk    ({lane_clk3, lane_clk2, lane_clk1, lane_clk0}),
    .lane_rst_n  ({lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0}),
    .lane_valid  ({lane_valid3, lane_valid2, lane_valid1, lane_valid0}),
    .write_gray  ({u_lane_buffer3.write_gray_q, u_lane_buffer2.write_gray_q,
                   u_lane_buffer1.write_gray_q, u_lane_buffer0.write_gray_q}),
    .read_freed  ({u_lane_buffer3.read_gray_q, u_lane_buffer2.read_gray_q,
                   u_lane_buffer1.read_gray_q, u_lane_buffer0.read_gray_q}),
    .read_gray   ({u_lane_buffer3.read_gray_lane, u_lane_buffer2.read_gray_lane,
                   u_lane_buffer1.read_gray_lane, u_lane_buffer0.read_gray_lane}),
    .ring_slots  (u_slot_accumulate.slots_used_q)
);
