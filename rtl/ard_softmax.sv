// Online softmax unit

module ard_softmax (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             score_valid,
  input  logic [1:0]       score_lane,
  input  logic [23:0]      score_value,
  input  logic             sm_clear,
  input  logic             sm_finish,
  output logic             sm_done,
  output logic [3:0][23:0] L_value,
  input  logic             prob_in_valid,
  input  logic [1:0]       prob_lane,
  input  logic [9:0]       prob_index,
  input  logic [23:0]      prob_score,
  output logic             prob_out_valid,
  output logic [1:0]       prob_out_lane,
  output logic [9:0]       prob_out_index,
  output logic [6:0]       prob_out_p
);

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_RESCALE = 2'd1;
  localparam logic [1:0] KIND_ADD = 2'd2;

  // Beam state
  logic [3:0]       empty_value;
  logic [3:0][23:0] max_value;
  logic [3:0][25:0] sum_value;

  // Capture the score stream
  logic        in_valid;
  logic [1:0]  in_lane;
  logic [23:0] in_value;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_lane <= score_lane;
    in_value <= score_value;
  end

  // Update stage A: compare with the running max.
  // The recurrence is spread over stages A to D: m is read in A and written at the end of B, S is read in B
  // and written at the end of D. Scores of one beam must therefore be at least three cycles apart.
  logic [23:0] a_max;
  logic [24:0] a_rise;
  logic [24:0] a_fall;

  assign a_max = max_value[in_lane];
  assign a_rise = {in_value[23], in_value} - {a_max[23], a_max};
  assign a_fall = {a_max[23], a_max} - {in_value[23], in_value};

  logic        b_valid;
  logic [1:0]  b_lane;
  logic [23:0] b_value;
  logic        b_empty;
  logic        b_greater;
  logic [16:0] b_rise;
  logic [16:0] b_fall;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_lane <= in_lane;
    b_value <= in_value;
    b_empty <= empty_value[in_lane];
    b_greater <= a_fall[24];
    b_rise <= a_rise[24:8];
    b_fall <= a_fall[24:8];
  end

  // Update stage B: exp lookup, read S
  logic [16:0] b_distance;
  logic [7:0]  b_k;
  logic [16:0] b_exp;
  logic [1:0]  b_kind;

  assign b_distance = b_greater ? b_rise : b_fall;
  assign b_k = (b_distance[16:8] != 9'd0) ? 8'd255 : b_distance[7:0];

  ard_exp_rom u_update_exp (
    .k     (b_k),
    .value (b_exp)
  );

  always_comb begin
    if (b_empty) begin
      b_kind = KIND_FIRST;
    end else if (b_greater) begin
      b_kind = KIND_RESCALE;
    end else begin
      b_kind = KIND_ADD;
    end
  end

  logic        c_valid;
  logic [1:0]  c_lane;
  logic [1:0]  c_kind;
  logic [25:0] c_sum;
  logic [16:0] c_exp;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_lane <= b_lane;
    c_kind <= b_kind;
    c_sum <= sum_value[b_lane];
    c_exp <= b_exp;
  end

  // Update stage C: S * e + 2^30 reduced to two rows, and the plain add.
  // The bias adds 32768 after the shift by 15. Rows are kept to 41 bits, enough for bits 40..15.
  logic [17:0][40:0] c_rows;
  logic [11:0][40:0] c_level1;
  logic [7:0][40:0]  c_level2;
  logic [5:0][40:0]  c_level3;
  logic [3:0][40:0]  c_level4;
  logic [2:0][40:0]  c_level5;
  logic [1:0][40:0]  c_level6;
  logic [25:0]       c_added;

  always_comb begin
    for (int row = 0; row < 17; row++) begin
      c_rows[row] = c_exp[row] ? (41'(c_sum) << row) : 41'd0;
    end
    c_rows[17] = 41'd1 << 30;
  end

  // Compress with carry-save adders
  for (genvar i = 0; i < 6; i++) begin : g_level1
    assign c_level1[2 * i] = c_rows[3 * i] ^ c_rows[3 * i + 1] ^ c_rows[3 * i + 2];
    assign c_level1[2 * i + 1] = ((c_rows[3 * i] & c_rows[3 * i + 1]) | (c_rows[3 * i] & c_rows[3 * i + 2])
                                  | (c_rows[3 * i + 1] & c_rows[3 * i + 2])) << 1;
  end

  for (genvar i = 0; i < 4; i++) begin : g_level2
    assign c_level2[2 * i] = c_level1[3 * i] ^ c_level1[3 * i + 1] ^ c_level1[3 * i + 2];
    assign c_level2[2 * i + 1] = ((c_level1[3 * i] & c_level1[3 * i + 1]) | (c_level1[3 * i] & c_level1[3 * i + 2])
                                  | (c_level1[3 * i + 1] & c_level1[3 * i + 2])) << 1;
  end

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign c_level3[2 * i] = c_level2[3 * i] ^ c_level2[3 * i + 1] ^ c_level2[3 * i + 2];
    assign c_level3[2 * i + 1] = ((c_level2[3 * i] & c_level2[3 * i + 1]) | (c_level2[3 * i] & c_level2[3 * i + 2])
                                  | (c_level2[3 * i + 1] & c_level2[3 * i + 2])) << 1;
  end

  assign c_level3[4] = c_level2[6];
  assign c_level3[5] = c_level2[7];

  for (genvar i = 0; i < 2; i++) begin : g_level4
    assign c_level4[2 * i] = c_level3[3 * i] ^ c_level3[3 * i + 1] ^ c_level3[3 * i + 2];
    assign c_level4[2 * i + 1] = ((c_level3[3 * i] & c_level3[3 * i + 1]) | (c_level3[3 * i] & c_level3[3 * i + 2])
                                  | (c_level3[3 * i + 1] & c_level3[3 * i + 2])) << 1;
  end

  assign c_level5[0] = c_level4[0] ^ c_level4[1] ^ c_level4[2];
  assign c_level5[1] = ((c_level4[0] & c_level4[1]) | (c_level4[0] & c_level4[2]) | (c_level4[1] & c_level4[2])) << 1;
  assign c_level5[2] = c_level4[3];

  assign c_level6[0] = c_level5[0] ^ c_level5[1] ^ c_level5[2];
  assign c_level6[1] = ((c_level5[0] & c_level5[1]) | (c_level5[0] & c_level5[2]) | (c_level5[1] & c_level5[2])) << 1;

  assign c_added = c_sum + {9'd0, c_exp};

  logic        d_valid;
  logic [1:0]  d_lane;
  logic [1:0]  d_kind;
  // Bits 6..0 of the carry row are zero. A carry row is the majority of three rows shifted by one, so it starts one
  // bit above the second-lowest start among them: at bit 2 in level 1 (rows from bits 0, 1 and 2), then at the
  // latest 3, 4, 5, 6 and 7 in levels 2 to 6. Bits 6..0 of the sum row therefore pass through the add without a
  // carry and never reach bits 40..15, so neither row registers them.
  logic [40:7] d_partial;
  logic [40:7] d_carry;
  logic [25:0] d_added;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_lane <= c_lane;
    d_kind <= c_kind;
    d_partial <= c_level6[0][40:7];
    d_carry <= c_level6[1][40:7];
    d_added <= c_added;
  end

  // Update stage D: rescaled sum, (S * e >> 15) + 32768
  logic [40:7] d_product;
  logic [25:0] d_next_sum;

  assign d_product = d_partial + d_carry;

  always_comb begin
    case (d_kind)
      KIND_FIRST: d_next_sum = 26'd32768;
      KIND_RESCALE: d_next_sum = d_product[40:15];
      default: d_next_sum = d_added;
    endcase
  end

  // Finish: read each beam once its last update has been written, one beam a cycle
  logic [3:0] beam_busy;
  logic [3:0] finish_left;
  logic [3:0] finish_ready;
  logic [1:0] finish_pick;
  logic       finish_issue;

  for (genvar beam = 0; beam < 4; beam++) begin : g_busy
    assign beam_busy[beam] = (in_valid & (in_lane == beam)) | (b_valid & (b_lane == beam))
                             | (c_valid & (c_lane == beam)) | (d_valid & (d_lane == beam));
  end

  assign finish_ready = finish_left & ~beam_busy;
  assign finish_issue = (finish_ready != 4'd0);

  always_comb begin
    finish_pick = 2'd0;
    for (int beam = 3; beam >= 0; beam--) begin
      if (finish_ready[beam]) begin
        finish_pick = beam[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      finish_left <= 4'd0;
    end else if (sm_finish) begin
      finish_left <= 4'hf;
    end else if (finish_issue) begin
      finish_left[finish_pick] <= 1'b0;
    end
  end

  logic        r_valid;
  logic        r_last;
  logic [1:0]  r_beam;
  logic [25:0] r_sum;
  logic [23:0] r_max;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= finish_issue;
    end
  end

  always_ff @(posedge clk) begin
    r_last <= (finish_left == (4'd1 << finish_pick));
    r_beam <= finish_pick;
    r_sum <= sum_value[finish_pick];
    r_max <= max_value[finish_pick];
  end

  // Finish stage 1: normalize S, e = floor(log2 S)
  logic [4:0]  r_exponent;
  logic [25:0] r_normal;

  always_comb begin
    r_exponent = 5'd15;
    for (int i = 0; i < 26; i++) begin
      if (r_sum[i]) begin
        r_exponent = i[4:0];
      end
    end
  end

  assign r_normal = r_sum << (5'd25 - r_exponent);

  logic        n_valid;
  logic        n_last;
  logic [1:0]  n_beam;
  logic [4:0]  n_exponent;
  logic [7:0]  n_fraction;
  logic [23:0] n_max;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      n_valid <= 1'b0;
    end else begin
      n_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    n_last <= r_last;
    n_beam <= r_beam;
    n_exponent <= r_exponent;
    n_fraction <= r_normal[24:17];
    n_max <= r_max;
  end

  // Finish stage 2: LN[f], and m + (e - 15) * LN2
  logic [11:0]        n_ln_fraction;
  logic signed [17:0] n_ln_integer;
  logic signed [24:0] n_base;

  ard_ln_rom u_ln (
    .f     (n_fraction),
    .value (n_ln_fraction)
  );

  assign n_ln_integer = $signed({1'b0, n_exponent} - 6'd15) * 18'sd2839;
  assign n_base = 25'($signed(n_max)) + 25'(n_ln_integer);

  logic               l_valid;
  logic               l_last;
  logic [1:0]         l_beam;
  logic [11:0]        l_ln_fraction;
  logic signed [24:0] l_base;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= n_valid;
    end
  end

  always_ff @(posedge clk) begin
    l_last <= n_last;
    l_beam <= n_beam;
    l_ln_fraction <= n_ln_fraction;
    l_base <= n_base;
  end

  // Finish stage 3: L = sat(m + (e - 15) * LN2 + LN[f], 24)
  logic signed [24:0] l_sum;
  logic [23:0]        l_result;

  assign l_sum = l_base + $signed({13'd0, l_ln_fraction});

  always_comb begin
    if (l_sum[24] != l_sum[23]) begin
      l_result = l_sum[24] ? 24'h800000 : 24'h7fffff;
    end else begin
      l_result = l_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      sm_done <= 1'b0;
    end else begin
      sm_done <= l_valid & l_last;
    end
  end

  // Beam registers, one gate per beam.
  // Every load is known a cycle ahead, so each gate enable comes straight from a register.
  logic clear_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_hold <= 1'b0;
    end else begin
      clear_hold <= sm_clear;
    end
  end

  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    logic gate_enable;
    logic max_load;
    logic sum_load;
    logic result_load;
    logic gated_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        gate_enable <= 1'b0;
      end else begin
        gate_enable <= sm_clear | (in_valid & (in_lane == beam)) | (c_valid & (c_lane == beam))
                       | (n_valid & (n_beam == beam));
      end
    end

    assign max_load = b_valid & (b_lane == beam);
    assign sum_load = d_valid & (d_lane == beam);
    assign result_load = l_valid & (l_beam == beam);

    ard_clock_gate u_gate (
      .clk     (clk),
      .en      (gate_enable | rst),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    logic        beam_empty;
    logic [23:0] beam_max;
    logic [25:0] beam_sum;
    logic [23:0] beam_result;

    always_ff @(posedge gated_clk) begin
      if (clear_hold) begin
        beam_empty <= 1'b1;
        beam_max <= 24'h800000;
      end else if (max_load) begin
        beam_empty <= 1'b0;
        if (b_empty || b_greater) begin
          beam_max <= b_value;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (clear_hold) begin
        beam_sum <= 26'd0;
      end else if (sum_load) begin
        beam_sum <= d_next_sum;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (result_load) begin
        beam_result <= l_result;
      end
    end

    assign empty_value[beam] = beam_empty;
    assign max_value[beam] = beam_max;
    assign sum_value[beam] = beam_sum;
    assign L_value[beam] = beam_result;
  end

  // Probability stage 1: L - s
  logic [23:0] p1_limit;
  logic [24:0] p1_distance;

  assign p1_limit = L_value[prob_lane];
  assign p1_distance = {p1_limit[23], p1_limit} - {prob_score[23], prob_score};

  logic        p2_valid;
  logic [1:0]  p2_lane;
  logic [9:0]  p2_index;
  logic [16:0] p2_distance;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= prob_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_lane <= prob_lane;
    p2_index <= prob_index;
    p2_distance <= p1_distance[24:8];
  end

  // Probability stage 2: k clamped at d = 0, p = min(EXP[k] >> 8, 127)
  logic [7:0]  p2_k;
  logic [16:0] p2_exp;

  always_comb begin
    if (p2_distance[16]) begin
      p2_k = 8'd0;
    end else if (p2_distance[15:8] != 8'd0) begin
      p2_k = 8'd255;
    end else begin
      p2_k = p2_distance[7:0];
    end
  end

  ard_exp_rom u_prob_exp (
    .k     (p2_k),
    .value (p2_exp)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      prob_out_valid <= 1'b0;
    end else begin
      prob_out_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    prob_out_lane <= p2_lane;
    prob_out_index <= p2_index;
    prob_out_p <= (p2_exp[16:8] > 9'd127) ? 7'd127 : p2_exp[14:8];
  end

endmodule
