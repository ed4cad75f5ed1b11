bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_pkt_rx"),
  .REGISTER ("packet_q"),
  .COPIES (1),
  .FLOPS (32)
) u_duty_packet (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_pkt_rx.taken),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_pkt_rx"),
  .REGISTER ("k_minus1_q/rate_q/lock_q"),
  .COPIES (1),
  .FLOPS (4)
) u_duty_control (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_pkt_rx.control_write),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_pkt_rx"),
  .REGISTER ("hold_count_q"),
  .COPIES (1),
  .FLOPS (4)
) u_duty_hold_count (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_pkt_rx.hold_start | (u_pkt_rx.hold_count_q != 4'd0)),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_cone_table"),
  .REGISTER ("entry_q"),
  .COPIES (32),
  .FLOPS (24),
  .GATED (1'b1)
) u_duty_cone_entry (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_cone_table.entry_write),
  .gated_clk (u_cone_table.entry_clk)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_dispatch"),
  .REGISTER ("queue_*_q"),
  .COPIES (4),
  .FLOPS (45),
  .GATED (1'b1)
) u_duty_request_queue (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_dispatch.queue_write),
  .gated_clk (u_dispatch.queue_clk)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_dispatch"),
  .REGISTER ("write_pointer_q"),
  .COPIES (1),
  .FLOPS (2)
) u_duty_request_write_pointer (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_dispatch.req_valid),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_dispatch"),
  .REGISTER ("read_pointer_q"),
  .COPIES (1),
  .FLOPS (2)
) u_duty_request_read_pointer (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_dispatch.dispatch),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_dispatch"),
  .REGISTER ("engine_q"),
  .COPIES (1),
  .FLOPS (3)
) u_duty_engine_turn (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_dispatch.dispatch),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_dispatch"),
  .REGISTER ("engine_wait_q"),
  .COPIES (4),
  .FLOPS (2)
) u_duty_engine_wait (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    ({u_dispatch.engine_start[3] | (u_dispatch.engine_wait_q[3] != 2'd0), u_dispatch.engine_start[2] | (u_dispatch.engine_wait_q[2] != 2'd0), u_dispatch.engine_start[1] | (u_dispatch.engine_wait_q[1] != 2'd0), u_dispatch.engine_start[0] | (u_dispatch.engine_wait_q[0] != 2'd0)}),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_engine"),
  .REGISTER ("context_*_q"),
  .COPIES (4),
  .FLOPS (36),
  .ENGINE (1'b1)
) u_duty_engine_context (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    ({g_engine[3].u_engine.start, g_engine[2].u_engine.start, g_engine[1].u_engine.start, g_engine[0].u_engine.start}),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_engine"),
  .REGISTER ("evaluate_*_q"),
  .COPIES (4),
  .FLOPS (36),
  .ENGINE (1'b1)
) u_duty_engine_evaluate (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    ({g_engine[3].u_engine.stage_q[3], g_engine[2].u_engine.stage_q[3], g_engine[1].u_engine.stage_q[3], g_engine[0].u_engine.stage_q[3]}),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_engine"),
  .REGISTER ("done_*_q"),
  .COPIES (4),
  .FLOPS (10),
  .ENGINE (1'b1)
) u_duty_engine_done (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    ({g_engine[3].u_engine.stage_q[7], g_engine[2].u_engine.stage_q[7], g_engine[1].u_engine.stage_q[7], g_engine[0].u_engine.stage_q[7]}),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_packer"),
  .REGISTER ("queue_*_q"),
  .COPIES (12),
  .FLOPS (74),
  .GATED (1'b1)
) u_duty_result_queue (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_packer.queue_write),
  .gated_clk (u_packer.queue_clk)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_packer"),
  .REGISTER ("write_pointer_q"),
  .COPIES (1),
  .FLOPS (4)
) u_duty_result_write_pointer (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_packer.write_valid),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_packer"),
  .REGISTER ("read_pointer_q"),
  .COPIES (1),
  .FLOPS (4)
) u_duty_result_read_pointer (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_packer.pop),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_packer"),
  .REGISTER ("output_data_q"),
  .COPIES (1),
  .FLOPS (40)
) u_duty_output_data (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_packer.load),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_packer"),
  .REGISTER ("word_q"),
  .COPIES (1),
  .FLOPS (1)
) u_duty_output_word (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_packer.load),
  .gated_clk ('0)
);

bind ssu ssu_enable_monitor #(
  .UNIT ("ssu_packer"),
  .REGISTER ("output_valid_q"),
  .COPIES (1),
  .FLOPS (1)
) u_duty_output_valid (
  .clk       (clk_core),
  .rst_n     (rst_core_sync_n),
  .test_mode (test_mode),
  .enable    (u_packer.load | u_packer.taken),
  .gated_clk ('0)
);
