// Binds of the gate probes, the load rules and their monitor.
bind ssu_clk_gate ssu_gate_probe u_gate_probe (.clk (clk), .enable (enable));

bind ssu ssu_gate_load_monitor u_gate_load_monitor (.clk (clk_core), .rst_n (rst_core_sync_n), .test_mode (test_mode));

// CONE ENTRIES
bind ssu_cone_table ssu_gate_rule #(.GATE ("g_entry[%0d].u_clk_gate"), .GROUPS (32), .WIDTH (24)) u_gate_rule (
  .clk   (clk),
  .rst_n (rst_n),
  .due   (write_enable ? 32'(1) << write_index : 32'(0)),
  .data  (write_data),
  .value (entry_q)
);

// REQUEST QUEUE ENTRIES
// One rule for each field, all on the gates of the entries
`define SSU_REQUEST_RULE(FIELD, BITS, DATA) \
  bind ssu_dispatch ssu_gate_rule #(.GATE ("g_queue[%0d].u_clk_gate"), .GROUPS (4), .WIDTH (BITS), .RESET_ZERO (1'b0)) \
    u_gate_rule_``FIELD (.clk (clk), .rst_n (rst_n), .due (req_valid ? 4'(1) << write_pointer_q : 4'(0)), \
                         .data (DATA), .value (queue_``FIELD``_q));

`SSU_REQUEST_RULE(low, 11, window_low)
`SSU_REQUEST_RULE(half_width, 8, half_width)
`SSU_REQUEST_RULE(pred_bend, 4, cone_entry[6:3])
`SSU_REQUEST_RULE(bend_width, 3, cone_entry[2:0])
`SSU_REQUEST_RULE(k_minus1, 2, req_k_minus1)
`SSU_REQUEST_RULE(first, ADDRESS_BITS, req_crossing)
`SSU_REQUEST_RULE(second, ADDRESS_BITS, address_next)
`SSU_REQUEST_RULE(two, 1, two_banks)

// RESULT QUEUE ENTRIES
`define SSU_RESULT_RULE(FIELD, BITS, DATA) \
  bind ssu_packer ssu_gate_rule #(.GATE ("g_queue[%0d].u_clk_gate"), .GROUPS (12), .WIDTH (BITS), .RESET_ZERO (1'b0)) \
    u_gate_rule_``FIELD (.clk (clk), .rst_n (rst_n), .due (write_valid ? 12'(1) << write_pointer_q : 12'(0)), \
                         .data (DATA), .value (queue_``FIELD``_q));

`SSU_RESULT_RULE(stubs, 64, write_stubs)
`SSU_RESULT_RULE(k_minus1, 2, write_k_minus1)
`SSU_RESULT_RULE(tag, 8, write_tag)
