// Sousse-ARD requantize unit

module ard_requant
  import ard_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        op_valid,
  input  logic [2:0]  op_mode,
  input  logic [15:0] op_scale,
  input  logic [4:0]  op_shift,
  input  logic        op_relu,
  input  logic        op_residual,
  input  logic        op_write,
  input  logic        op_score,
  input  logic        op_dest,
  input  logic [9:0]  op_index,
  input  logic [4:0]  op_pos,
  input  logic        op_wide,
  input  logic        op_last,
  input  logic [7:0]  op_addr,

  input  logic [31:0] res_value0,
  input  logic [31:0] res_value1,
  input  logic [31:0] res_value2,
  input  logic [31:0] res_value3,
  input  logic [7:0]  res_x0,
  input  logic [7:0]  res_x1,
  input  logic [7:0]  res_x2,
  input  logic [7:0]  res_x3,

  output logic [3:0]       wb_lane_valid,
  output logic [3:0][23:0] wb_lane_data,
  output logic [3:0]       wb_lane_commit,
  output logic [3:0][4:0]  wb_lane_pos,
  output logic [3:0]       wb_lane_wide,
  output logic        wb_commit,
  output logic        wb_last,
  output logic [7:0]  wb_addr,

  output logic        score_valid,
  output logic [1:0]  score_lane,
  output logic [9:0]  score_index,
  output logic [23:0] score_value,
  output logic        score_dest,

  output logic        prob_in_valid,
  output logic [1:0]  prob_lane,
  output logic [9:0]  prob_index,
  output logic [23:0] prob_score,
  input  logic        prob_out_valid,
  input  logic [1:0]  prob_out_lane,
  input  logic [9:0]  prob_out_index,
  input  logic [6:0]  prob_out_p,

  output logic        busy
);

  // Tag fields carried beside the data: lane, write, score, dest, index, pos, wide, last, addr
  localparam int TAG_BITS = 30;

  logic [TAG_BITS-1:0] op_tag;
  assign op_tag = {2'd0, op_write, op_score, op_dest, op_index, op_pos, op_wide, op_last, op_addr};

  // Hold the row operation for lanes 1 to 3
  logic               serial_active;
  logic [1:0]         serial_lane;
  logic [2:0]         hold_mode;
  logic [15:0]        hold_scale;
  logic [4:0]         hold_shift;
  logic               hold_relu;
  logic               hold_residual;
  logic [TAG_BITS-1:0] hold_tag;
  logic               hold_gclk;

  ard_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (op_valid | rst),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_mode <= op_mode;
    hold_scale <= op_scale;
    hold_shift <= op_shift;
    hold_relu <= op_relu;
    hold_residual <= op_residual;
    hold_tag <= op_tag;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      serial_active <= 1'b0;
      serial_lane <= 2'd0;
    end else if (op_valid) begin
      serial_active <= 1'b1;
      serial_lane <= 2'd1;
    end else if (serial_active) begin
      serial_active <= (serial_lane != 2'd3);
      serial_lane <= serial_lane + 2'd1;
    end
  end

  // Receive the lane results beside the unit
  logic [31:0]        rx_value [4];
  logic [7:0]         rx_x [4];

  always_ff @(posedge clk) begin
    rx_value[0] <= res_value0;
    rx_value[1] <= res_value1;
    rx_value[2] <= res_value2;
    rx_value[3] <= res_value3;
    rx_x[0] <= res_x0;
    rx_x[1] <= res_x1;
    rx_x[2] <= res_x2;
    rx_x[3] <= res_x3;
  end

  // Select the current element
  logic               cur_valid;
  logic [1:0]         cur_lane;
  logic [2:0]         cur_mode;
  logic [15:0]        cur_scale;
  logic [4:0]         cur_shift;
  logic               cur_relu;
  logic               cur_residual;
  logic [TAG_BITS-1:0] cur_tag;
  logic [31:0]        cur_value;
  logic [7:0]         cur_x;
  logic [15:0]        norm_scale [4];
  logic [4:0]         norm_shift [4];

  assign cur_valid = op_valid | serial_active;
  assign cur_lane = op_valid ? 2'd0 : serial_lane;
  assign cur_mode = op_valid ? op_mode : hold_mode;
  assign cur_relu = op_valid ? op_relu : hold_relu;
  assign cur_residual = op_valid ? op_residual : hold_residual;

  always_comb begin
    cur_tag = op_valid ? op_tag : hold_tag;
    cur_tag[TAG_BITS-1 -: 2] = cur_lane;
  end

  always_comb begin
    if (cur_mode == ARD_RQ_NORM_APPLY) begin
      cur_scale = norm_scale[cur_lane];
      cur_shift = norm_shift[cur_lane];
    end else begin
      cur_scale = op_valid ? op_scale : hold_scale;
      cur_shift = op_valid ? op_shift : hold_shift;
    end
  end

  assign cur_value = rx_value[cur_lane];
  assign cur_x = rx_x[cur_lane];

  // Stage 0: capture the lane result
  logic               s0_valid;
  logic [2:0]         s0_mode;
  logic [15:0]        s0_scale;
  logic [4:0]         s0_shift;
  logic               s0_relu;
  logic               s0_residual;
  logic [TAG_BITS-1:0] s0_tag;
  logic [31:0]        s0_value;
  logic [7:0]         s0_x;
  logic               s0_gclk;

  ard_clock_gate u_s0_gate (
    .clk     (clk),
    .en      (cur_valid | rst),
    .test_en (scan_en),
    .gclk    (s0_gclk)
  );

  always_ff @(posedge s0_gclk) begin
    s0_mode <= cur_mode;
    s0_scale <= cur_scale;
    s0_shift <= cur_shift;
    s0_relu <= cur_relu;
    s0_residual <= cur_residual;
    s0_tag <= cur_tag;
    s0_value <= cur_value;
    s0_x <= cur_x;
  end

  // Stage 1: nibble products of each value byte and the scale
  logic               s1_valid;
  logic               s1_prob;
  logic [2:0]         s1_mode;
  logic [4:0]         s1_shift;
  logic               s1_relu;
  logic               s1_residual;
  logic [TAG_BITS-1:0] s1_tag;
  logic [23:0]        s1_value;
  logic [7:0]         s1_x;
  logic [19:0]        s1_low [4];
  logic [19:0]        s1_high [3];
  logic signed [20:0] s1_high_top;
  logic               s1_gclk;

  ard_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (s0_valid | rst),
    .test_en (scan_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_mode <= s0_mode;
    s1_shift <= s0_shift;
    s1_relu <= s0_relu;
    s1_residual <= s0_residual;
    s1_tag <= s0_tag;
    s1_value <= s0_value[23:0];
    s1_x <= s0_x;
    for (int i = 0; i < 4; i++) begin
      s1_low[i] <= s0_value[8*i +: 4] * s0_scale;
    end
    for (int i = 0; i < 3; i++) begin
      s1_high[i] <= s0_value[8*i+4 +: 4] * s0_scale;
    end
    s1_high_top <= $signed(s0_value[31:28]) * $signed({1'b0, s0_scale});
  end

  // Stage 2: byte products, norm exponent
  logic               s2_valid;
  logic               s2_prob;
  logic [2:0]         s2_mode;
  logic [4:0]         s2_shift;
  logic               s2_relu;
  logic               s2_residual;
  logic [TAG_BITS-1:0] s2_tag;
  logic [23:0]        s2_value;
  logic [7:0]         s2_x;
  logic [23:0]        s2_part [3];
  logic signed [25:0] s2_part_top;
  logic [14:0]        s2_mean;
  logic [3:0]         s2_exponent;
  logic               s2_gclk;
  logic [14:0]        s1_mean;
  logic [3:0]         s1_exponent;

  assign s1_mean = s1_value[21:7];

  always_comb begin
    s1_exponent = 4'd0;
    for (int i = 1; i < 15; i++) begin
      if (s1_mean[i]) begin
        s1_exponent = 4'(i);
      end
    end
  end

  ard_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid | rst),
    .test_en (scan_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_mode <= s1_mode;
    s2_shift <= s1_shift;
    s2_relu <= s1_relu;
    s2_residual <= s1_residual;
    s2_tag <= s1_tag;
    s2_value <= s1_value;
    s2_x <= s1_x;
    for (int i = 0; i < 3; i++) begin
      s2_part[i] <= {4'd0, s1_low[i]} + {s1_high[i], 4'd0};
    end
    s2_part_top <= $signed({6'd0, s1_low[3]}) + ($signed(26'(s1_high_top)) <<< 4);
    s2_mean <= s1_mean;
    s2_exponent <= s1_exponent;
  end

  // Stage 3: half products
  logic               s3_valid;
  logic               s3_prob;
  logic [2:0]         s3_mode;
  logic [4:0]         s3_shift;
  logic               s3_relu;
  logic               s3_residual;
  logic [TAG_BITS-1:0] s3_tag;
  logic [23:0]        s3_value;
  logic [7:0]         s3_x;
  logic [32:0]        s3_half_low;
  logic signed [34:0] s3_half_high;
  logic               s3_gclk;

  ard_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid | rst),
    .test_en (scan_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_mode <= s2_mode;
    s3_shift <= s2_shift;
    s3_relu <= s2_relu;
    s3_residual <= s2_residual;
    s3_tag <= s2_tag;
    s3_value <= s2_value;
    s3_x <= s2_x;
    s3_half_low <= {9'd0, s2_part[0]} + {1'd0, s2_part[1], 8'd0};
    s3_half_high <= $signed({11'd0, s2_part[2]}) + ($signed(35'(s2_part_top)) <<< 8);
  end

  // Send the stored score to the softmax
  assign prob_in_valid = s3_prob;
  assign prob_lane = s3_tag[TAG_BITS-1 -: 2];
  assign prob_index = s3_tag[24:15];
  assign prob_score = s3_value;

  // Stage 4: full product
  logic               s4_valid;
  logic [2:0]         s4_mode;
  logic [4:0]         s4_shift;
  logic               s4_relu;
  logic               s4_residual;
  logic [TAG_BITS-1:0] s4_tag;
  logic [7:0]         s4_x;
  logic signed [47:0] s4_product;
  logic               s4_gclk;

  ard_clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_valid | rst),
    .test_en (scan_en),
    .gclk    (s4_gclk)
  );

  always_ff @(posedge s4_gclk) begin
    s4_mode <= s3_mode;
    s4_shift <= s3_shift;
    s4_relu <= s3_relu;
    s4_residual <= s3_residual;
    s4_tag <= s3_tag;
    s4_x <= s3_x;
    s4_product <= $signed({15'd0, s3_half_low}) + ($signed(48'(s3_half_high)) <<< 16);
  end

  // Stage 5: shift with round half to even
  logic               s5_valid;
  logic [2:0]         s5_mode;
  logic               s5_relu;
  logic               s5_residual;
  logic [TAG_BITS-1:0] s5_tag;
  logic [7:0]         s5_x;
  logic signed [47:0] s5_quotient;
  logic               s5_round_up;
  logic               s5_gclk;
  logic signed [48:0] s4_extended;
  logic signed [48:0] s4_shifted;
  logic [47:0]        s4_below_mask;
  logic               s4_sticky;

  assign s4_extended = {s4_product, 1'b0};
  assign s4_shifted = s4_extended >>> s4_shift;
  assign s4_below_mask = ~({48{1'b1}} << s4_shift) >> 1;
  assign s4_sticky = |(s4_product & s4_below_mask);

  ard_clock_gate u_s5_gate (
    .clk     (clk),
    .en      (s4_valid | rst),
    .test_en (scan_en),
    .gclk    (s5_gclk)
  );

  always_ff @(posedge s5_gclk) begin
    s5_mode <= s4_mode;
    s5_relu <= s4_relu;
    s5_residual <= s4_residual;
    s5_tag <= s4_tag;
    s5_x <= s4_x;
    s5_quotient <= s4_shifted[48:1];
    s5_round_up <= s4_shifted[0] & (s4_sticky | s4_shifted[1]);
  end

  // Read the table for a norm setup
  // The store lands a cycle after stage 2, long before the first apply of that lane reads it.
  logic [20:0] s2_mean_scaled;
  logic [6:0]  s2_table_index;
  logic        s2_setup;
  logic        setup_valid;
  logic [1:0]  setup_lane;
  logic [15:0] s2_table_value;
  logic [15:0] setup_table_value;
  logic        setup_zero;
  logic [2:0]  setup_exponent;

  assign s2_mean_scaled = {s2_mean, 6'd0} >> s2_exponent;
  assign s2_table_index = {s2_exponent[0], s2_mean_scaled[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= s2_setup;
    end
  end

  // The table is read in stage 2 and its value registered, the structure that synthesis gives a table behind a
  // registered index; with the index registered instead, the final netlist had no register for the RTL's index
  // (run 18's rtl check).
  ard_rsqrt_rom u_rsqrt_rom (
    .idx   (s2_table_index),
    .value (s2_table_value)
  );

  always_ff @(posedge s3_gclk) begin
    setup_lane <= s2_tag[TAG_BITS-1 -: 2];
    setup_table_value <= s2_table_value;
    setup_zero <= (s2_mean == 15'd0);
    setup_exponent <= s2_exponent[3:1];
  end

  // Store the norm scale and shift of one lane
  logic        norm_gclk;

  ard_clock_gate u_norm_gate (
    .clk     (clk),
    .en      (setup_valid | rst),
    .test_en (scan_en),
    .gclk    (norm_gclk)
  );

  always_ff @(posedge norm_gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (setup_lane == 2'(lane)) begin
        norm_scale[lane] <= setup_zero ? 16'd0 : setup_table_value;
        norm_shift[lane] <= 5'd10 + 5'(setup_exponent);
      end
    end
  end

  // Stage 6: round, saturate, rectify
  logic               s6_valid;
  logic               s6_residual;
  logic [TAG_BITS-1:0] s6_tag;
  logic [7:0]         s6_x;
  logic [23:0]        s6_result;
  logic               s6_gclk;
  logic signed [25:0] s5_rounded;
  logic               s5_high_same;
  logic               s5_fits8;
  logic               s5_fits24;
  logic [23:0]        s5_result;

  // Round on the low 25 bits; a quotient beyond 25 bits saturates either way
  assign s5_rounded = {s5_quotient[24], s5_quotient[24:0]} + 26'(s5_round_up);
  assign s5_high_same = (s5_quotient[47:24] == {24{s5_quotient[24]}});
  assign s5_fits8 = s5_high_same && (s5_rounded[25:7] == {19{s5_rounded[7]}});
  assign s5_fits24 = s5_high_same && (s5_rounded[25:23] == {3{s5_rounded[23]}});

  always_comb begin
    if (s5_mode == ARD_RQ_PROB) begin
      s5_result = {17'd0, prob_out_p};
    end else if (s5_mode == ARD_RQ_SCORE) begin
      if (s5_fits24) begin
        s5_result = s5_rounded[23:0];
      end else begin
        s5_result = s5_quotient[47] ? 24'h800000 : 24'h7fffff;
      end
    end else begin
      if (s5_fits8) begin
        s5_result = {{16{s5_rounded[7]}}, s5_rounded[7:0]};
      end else begin
        s5_result = s5_quotient[47] ? 24'hffff80 : 24'h00007f;
      end
      if (s5_relu && s5_result[23]) begin
        s5_result = 24'd0;
      end
    end
  end

  ard_clock_gate u_s6_gate (
    .clk     (clk),
    .en      (s5_valid | rst),
    .test_en (scan_en),
    .gclk    (s6_gclk)
  );

  always_ff @(posedge s6_gclk) begin
    s6_residual <= s5_residual;
    s6_tag <= s5_tag;
    s6_x <= s5_x;
    s6_result <= s5_result;
  end

  // Stage 7: residual add, outputs
  logic        s7_valid;
  logic [8:0]  s6_sum;
  logic [23:0] s6_output;
  logic [1:0]  s6_lane;
  logic        out_gclk;
  logic [TAG_BITS-1:0] s7_tag;

  assign s6_sum = {s6_x[7], s6_x} + {s6_result[7], s6_result[7:0]};
  assign s6_lane = s6_tag[TAG_BITS-1 -: 2];

  always_comb begin
    s6_output = s6_result;
    if (s6_residual) begin
      if (s6_sum[8] == s6_sum[7]) begin
        s6_output = {{16{s6_sum[7]}}, s6_sum[7:0]};
      end else begin
        s6_output = s6_sum[8] ? 24'hffff80 : 24'h00007f;
      end
    end
  end

  ard_clock_gate u_out_gate (
    .clk     (clk),
    .en      (s6_valid | rst),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  // One write-back copy for each lane, one for the score stream
  always_ff @(posedge out_gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      wb_lane_data[lane] <= s6_output;
    end
    score_value <= s6_output;
    s7_tag <= s6_tag;
  end

  assign score_lane = s7_tag[TAG_BITS-1 -: 2];
  assign score_index = s7_tag[24:15];
  assign score_dest = s7_tag[25];

  // Commit after the last lane
  // The last lane's write-back valid is the commit's cue. A register of its own had the same input and reset, and
  // synthesis merged the two (run 18).
  logic       commit_gclk;

  ard_clock_gate u_commit_gate (
    .clk     (clk),
    .en      (wb_lane_valid[3] | rst),
    .test_en (scan_en),
    .gclk    (commit_gclk)
  );

  always_ff @(posedge commit_gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      wb_lane_pos[lane] <= s7_tag[14:10];
      wb_lane_wide[lane] <= s7_tag[9];
    end
    wb_last <= s7_tag[8];
    wb_addr <= s7_tag[7:0];
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s1_prob <= 1'b0;
      s2_valid <= 1'b0;
      s2_prob <= 1'b0;
      s2_setup <= 1'b0;
      s3_valid <= 1'b0;
      s3_prob <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      wb_lane_valid <= 4'd0;
      score_valid <= 1'b0;
      wb_lane_commit <= 4'd0;
      wb_commit <= 1'b0;
    end else begin
      s0_valid <= cur_valid;
      s1_valid <= s0_valid;
      s1_prob <= s0_valid && (s0_mode == ARD_RQ_PROB);
      s2_valid <= s1_valid;
      s2_prob <= s1_prob;
      s2_setup <= s1_valid && (s1_mode == ARD_RQ_NORM_SETUP);
      s3_valid <= s2_valid;
      s3_prob <= s2_prob;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      for (int lane = 0; lane < 4; lane++) begin
        wb_lane_valid[lane] <= s6_valid && s6_tag[27] && (s6_lane == 2'(lane));
      end
      score_valid <= s6_valid && s6_tag[26];
      wb_lane_commit <= {4{wb_lane_valid[3]}};
      wb_commit <= wb_lane_valid[3];
    end
  end

  assign busy = cur_valid | s0_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid |
                wb_commit;

endmodule
