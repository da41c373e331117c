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

  output logic        wb_valid,
  output logic [1:0]  wb_lane,
  output logic [23:0] wb_data,
  output logic        wb_commit,
  output logic [4:0]  wb_pos,
  output logic        wb_wide,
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

  always_comb begin
    case (cur_lane)
      2'd0: cur_value = res_value0;
      2'd1: cur_value = res_value1;
      2'd2: cur_value = res_value2;
      default: cur_value = res_value3;
    endcase
  end

  always_comb begin
    case (cur_lane)
      2'd0: cur_x = res_x0;
      2'd1: cur_x = res_x1;
      2'd2: cur_x = res_x2;
      default: cur_x = res_x3;
    endcase
  end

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

  // Stage 1: partial products of each value byte and the scale
  logic               s1_valid;
  logic               s1_prob;
  logic [2:0]         s1_mode;
  logic [4:0]         s1_shift;
  logic               s1_relu;
  logic               s1_residual;
  logic [TAG_BITS-1:0] s1_tag;
  logic [23:0]        s1_value;
  logic [7:0]         s1_x;
  logic signed [25:0] s1_part [4];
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
    for (int i = 0; i < 3; i++) begin
      s1_part[i] <= $signed({1'b0, s0_value[8*i +: 8]}) * $signed({1'b0, s0_scale});
    end
    s1_part[3] <= $signed(s0_value[31:24]) * $signed({1'b0, s0_scale});
  end

  // Send the stored score to the softmax
  assign prob_in_valid = s1_prob;
  assign prob_lane = s1_tag[TAG_BITS-1 -: 2];
  assign prob_index = s1_tag[24:15];
  assign prob_score = s1_value;

  // Stage 2: full product, norm exponent
  logic               s2_valid;
  logic [2:0]         s2_mode;
  logic [4:0]         s2_shift;
  logic               s2_relu;
  logic               s2_residual;
  logic [TAG_BITS-1:0] s2_tag;
  logic [7:0]         s2_x;
  logic signed [47:0] s2_product;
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
    s2_x <= s1_x;
    s2_product <= 48'(s1_part[0]) + (48'(s1_part[1]) <<< 8) + (48'(s1_part[2]) <<< 16) + (48'(s1_part[3]) <<< 24);
    s2_mean <= s1_mean;
    s2_exponent <= s1_exponent;
  end

  // Stage 3: shift with round half to even, norm table
  logic               s3_valid;
  logic [2:0]         s3_mode;
  logic               s3_relu;
  logic               s3_residual;
  logic [TAG_BITS-1:0] s3_tag;
  logic [7:0]         s3_x;
  logic signed [47:0] s3_quotient;
  logic               s3_round_up;
  logic               s3_gclk;
  logic signed [48:0] s2_extended;
  logic signed [48:0] s2_shifted;
  logic [47:0]        s2_below_mask;
  logic               s2_sticky;

  assign s2_extended = {s2_product, 1'b0};
  assign s2_shifted = s2_extended >>> s2_shift;
  assign s2_below_mask = ~({48{1'b1}} << s2_shift) >> 1;
  assign s2_sticky = |(s2_product & s2_below_mask);

  ard_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid | rst),
    .test_en (scan_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_mode <= s2_mode;
    s3_relu <= s2_relu;
    s3_residual <= s2_residual;
    s3_tag <= s2_tag;
    s3_x <= s2_x;
    s3_quotient <= s2_shifted[48:1];
    s3_round_up <= s2_shifted[0] & (s2_sticky | s2_shifted[1]);
  end

  // Store the norm scale and shift of one lane
  logic [20:0] s2_mean_scaled;
  logic [6:0]  s2_table_index;
  logic [15:0] s2_table_value;
  logic        s2_setup;
  logic        norm_gclk;

  assign s2_mean_scaled = {s2_mean, 6'd0} >> s2_exponent;
  assign s2_table_index = {s2_exponent[0], s2_mean_scaled[5:0]};

  ard_rsqrt_rom u_rsqrt_rom (
    .idx   (s2_table_index),
    .value (s2_table_value)
  );

  ard_clock_gate u_norm_gate (
    .clk     (clk),
    .en      (s2_setup | rst),
    .test_en (scan_en),
    .gclk    (norm_gclk)
  );

  always_ff @(posedge norm_gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (s2_tag[TAG_BITS-1 -: 2] == 2'(lane)) begin
        norm_scale[lane] <= (s2_mean == 15'd0) ? 16'd0 : s2_table_value;
        norm_shift[lane] <= 5'd10 + 5'(s2_exponent[3:1]);
      end
    end
  end

  // Stage 4: round, saturate, rectify
  logic               s4_valid;
  logic               s4_residual;
  logic [TAG_BITS-1:0] s4_tag;
  logic [7:0]         s4_x;
  logic [23:0]        s4_result;
  logic               s4_gclk;
  logic signed [25:0] s3_rounded;
  logic               s3_high_same;
  logic               s3_fits8;
  logic               s3_fits24;
  logic [23:0]        s3_result;

  // Round on the low 25 bits; a quotient beyond 25 bits saturates either way
  assign s3_rounded = {s3_quotient[24], s3_quotient[24:0]} + 26'(s3_round_up);
  assign s3_high_same = (s3_quotient[47:24] == {24{s3_quotient[24]}});
  assign s3_fits8 = s3_high_same && (s3_rounded[25:7] == {19{s3_rounded[7]}});
  assign s3_fits24 = s3_high_same && (s3_rounded[25:23] == {3{s3_rounded[23]}});

  always_comb begin
    if (s3_mode == ARD_RQ_PROB) begin
      s3_result = {17'd0, prob_out_p};
    end else if (s3_mode == ARD_RQ_SCORE) begin
      if (s3_fits24) begin
        s3_result = s3_rounded[23:0];
      end else begin
        s3_result = s3_quotient[47] ? 24'h800000 : 24'h7fffff;
      end
    end else begin
      if (s3_fits8) begin
        s3_result = {{16{s3_rounded[7]}}, s3_rounded[7:0]};
      end else begin
        s3_result = s3_quotient[47] ? 24'hffff80 : 24'h00007f;
      end
      if (s3_relu && s3_result[23]) begin
        s3_result = 24'd0;
      end
    end
  end

  ard_clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_valid | rst),
    .test_en (scan_en),
    .gclk    (s4_gclk)
  );

  always_ff @(posedge s4_gclk) begin
    s4_residual <= s3_residual;
    s4_tag <= s3_tag;
    s4_x <= s3_x;
    s4_result <= s3_result;
  end

  // Stage 5: residual add, outputs
  logic        s5_valid;
  logic [8:0]  s4_sum;
  logic [23:0] s4_output;
  logic        out_gclk;
  logic [TAG_BITS-1:0] s5_tag;

  assign s4_sum = {s4_x[7], s4_x} + {s4_result[7], s4_result[7:0]};

  always_comb begin
    s4_output = s4_result;
    if (s4_residual) begin
      if (s4_sum[8] == s4_sum[7]) begin
        s4_output = {{16{s4_sum[7]}}, s4_sum[7:0]};
      end else begin
        s4_output = s4_sum[8] ? 24'hffff80 : 24'h00007f;
      end
    end
  end

  ard_clock_gate u_out_gate (
    .clk     (clk),
    .en      (s4_valid | rst),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    wb_data <= s4_output;
    s5_tag <= s4_tag;
  end

  assign wb_lane = s5_tag[TAG_BITS-1 -: 2];
  assign score_lane = s5_tag[TAG_BITS-1 -: 2];
  assign score_index = s5_tag[24:15];
  assign score_value = wb_data;
  assign score_dest = s5_tag[25];

  // Commit after the last lane
  logic       commit_gclk;
  logic       s5_commit_next;


  ard_clock_gate u_commit_gate (
    .clk     (clk),
    .en      (s5_commit_next | rst),
    .test_en (scan_en),
    .gclk    (commit_gclk)
  );

  always_ff @(posedge commit_gclk) begin
    wb_pos <= s5_tag[14:10];
    wb_wide <= s5_tag[9];
    wb_last <= s5_tag[8];
    wb_addr <= s5_tag[7:0];
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s1_prob <= 1'b0;
      s2_valid <= 1'b0;
      s2_setup <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      wb_valid <= 1'b0;
      s5_commit_next <= 1'b0;
      score_valid <= 1'b0;
      wb_commit <= 1'b0;
    end else begin
      s0_valid <= cur_valid;
      s1_valid <= s0_valid;
      s1_prob <= s0_valid && (s0_mode == ARD_RQ_PROB);
      s2_valid <= s1_valid;
      s2_setup <= s1_valid && (s1_mode == ARD_RQ_NORM_SETUP);
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      wb_valid <= s4_valid && s4_tag[27];
      s5_commit_next <= s4_valid && s4_tag[27] && (s4_tag[TAG_BITS-1 -: 2] == 2'd3);
      score_valid <= s4_valid && s4_tag[26];
      wb_commit <= s5_commit_next;
    end
  end

  assign busy = cur_valid | s0_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | wb_commit;

endmodule
