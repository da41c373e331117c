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
  logic [3:0][23:0] max_value;
  logic [3:0][25:0] sum_value;

  // Update stage A: compare with the running max.
  // S is read here and written back at the end of stage D, so scores of one beam must be at least
  // four cycles apart.
  logic [23:0] a_max;
  logic [25:0] a_sum;
  logic        a_empty;
  logic        a_greater;
  logic [24:0] a_rise;
  logic [24:0] a_fall;
  logic [24:0] a_distance;
  logic [7:0]  a_k;
  logic [1:0]  a_kind;

  assign a_max = max_value[score_lane];
  assign a_sum = sum_value[score_lane];
  assign a_empty = (a_sum == 26'd0);
  assign a_rise = {score_value[23], score_value} - {a_max[23], a_max};
  assign a_fall = {a_max[23], a_max} - {score_value[23], score_value};
  assign a_greater = a_fall[24];
  assign a_distance = a_greater ? a_rise : a_fall;
  assign a_k = (a_distance[24:16] != 9'd0) ? 8'd255 : a_distance[15:8];

  always_comb begin
    if (a_empty) begin
      a_kind = KIND_FIRST;
    end else if (a_greater) begin
      a_kind = KIND_RESCALE;
    end else begin
      a_kind = KIND_ADD;
    end
  end

  // Update stage B: exp lookup
  logic        b_valid;
  logic [1:0]  b_beam;
  logic [1:0]  b_kind;
  logic [7:0]  b_k;
  logic [25:0] b_sum;
  logic [16:0] b_exp;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_beam <= score_lane;
    b_kind <= a_kind;
    b_k <= a_k;
    b_sum <= a_sum;
  end

  ard_exp_rom u_update_exp (
    .k     (b_k),
    .value (b_exp)
  );

  // Update stage C: partial products and plain add
  logic        c_valid;
  logic [1:0]  c_beam;
  logic [1:0]  c_kind;
  logic [25:0] c_sum;
  logic [16:0] c_exp;
  logic [34:0] c_product_low;
  logic [33:0] c_product_high;
  logic [25:0] c_added;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_beam <= b_beam;
    c_kind <= b_kind;
    c_sum <= b_sum;
    c_exp <= b_exp;
  end

  // Split the 26x17 product over two stages for timing
  logic        d_valid;
  logic [1:0]  d_beam;
  logic [1:0]  d_kind;
  logic [34:0] d_product_low;
  logic [33:0] d_product_high;
  logic [25:0] d_added;

  assign c_product_low = c_sum * c_exp[8:0];
  assign c_product_high = c_sum * c_exp[16:9];
  assign c_added = c_sum + {9'd0, c_exp};

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_beam <= c_beam;
    d_kind <= c_kind;
    d_product_low <= c_product_low;
    d_product_high <= c_product_high;
    d_added <= c_added;
  end

  // Update stage D: rescaled sum, (S * e >> 15) + 32768
  logic [42:0] d_product;
  logic [42:0] d_biased;
  logic [25:0] d_rescaled;
  logic [25:0] d_next_sum;

  assign d_product = {8'd0, d_product_low} + {d_product_high, 9'd0};
  assign d_biased = d_product + 43'h0004000_0000;
  assign d_rescaled = d_biased[40:15];

  always_comb begin
    case (d_kind)
      KIND_FIRST: d_next_sum = 26'd32768;
      KIND_RESCALE: d_next_sum = d_rescaled;
      default: d_next_sum = d_added;
    endcase
  end

  // Finish sequence, one beam a cycle once stages B and C are empty
  logic       finish_pending;
  logic       finish_start;
  logic       finish_active;
  logic [1:0] finish_beam;

  assign finish_start = (sm_finish | finish_pending) & ~score_valid & ~b_valid & ~finish_active;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      finish_pending <= 1'b0;
    end else if (finish_start) begin
      finish_pending <= 1'b0;
    end else if (sm_finish) begin
      finish_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      finish_active <= 1'b0;
      finish_beam <= 2'd0;
    end else if (finish_start) begin
      finish_active <= 1'b1;
      finish_beam <= 2'd0;
    end else if (finish_active) begin
      finish_active <= (finish_beam != 2'd3);
      finish_beam <= finish_beam + 2'd1;
    end
  end

  // Finish stage 0: select the beam; the first read may meet the last write in stage D
  logic [25:0] f0_sum;

  assign f0_sum = (d_valid && d_beam == finish_beam) ? d_next_sum : sum_value[finish_beam];

  logic        f1_valid;
  logic [1:0]  f1_beam;
  logic [25:0] f1_sum;
  logic [23:0] f1_max;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= finish_active;
    end
  end

  always_ff @(posedge clk) begin
    f1_beam <= finish_beam;
    f1_sum <= f0_sum;
    f1_max <= max_value[finish_beam];
  end

  // Finish stage 1: normalize S, e = floor(log2 S)
  logic [4:0]  f1_exponent;
  logic [25:0] f1_normal;

  always_comb begin
    f1_exponent = 5'd15;
    for (int i = 0; i < 26; i++) begin
      if (f1_sum[i]) begin
        f1_exponent = i[4:0];
      end
    end
  end

  assign f1_normal = f1_sum << (5'd25 - f1_exponent);

  logic        f2_valid;
  logic [1:0]  f2_beam;
  logic [4:0]  f2_exponent;
  logic [7:0]  f2_fraction;
  logic [23:0] f2_max;

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_beam <= f1_beam;
    f2_exponent <= f1_exponent;
    f2_fraction <= f1_normal[24:17];
    f2_max <= f1_max;
  end

  // Finish stage 2: L = sat(m + (e - 15) * LN2 + LN[f], 24)
  logic [11:0]        f2_ln_fraction;
  logic signed [17:0] f2_ln_integer;
  logic signed [17:0] f2_ln;
  logic signed [24:0] f2_sum;
  logic [23:0]        f2_result;

  ard_ln_rom u_ln (
    .f     (f2_fraction),
    .value (f2_ln_fraction)
  );

  assign f2_ln_integer = $signed({1'b0, f2_exponent} - 6'd15) * 18'sd2839;
  assign f2_ln = f2_ln_integer + $signed({6'd0, f2_ln_fraction});
  assign f2_sum = 25'($signed(f2_max)) + 25'(f2_ln);

  always_comb begin
    if (f2_sum[24] != f2_sum[23]) begin
      f2_result = f2_sum[24] ? 24'h800000 : 24'h7fffff;
    end else begin
      f2_result = f2_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sm_clear) begin
      sm_done <= 1'b0;
    end else begin
      sm_done <= f2_valid & (f2_beam == 2'd3);
    end
  end

  // Beam registers, one gate per beam
  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    logic        max_load;
    logic        sum_load;
    logic        result_load;
    logic        gated_clk;

    assign max_load = score_valid & (score_lane == beam) & (a_empty | a_greater);
    assign sum_load = d_valid & (d_beam == beam);
    assign result_load = f2_valid & (f2_beam == beam);

    ard_clock_gate u_gate (
      .clk     (clk),
      .en      (sm_clear | max_load | sum_load | result_load | rst),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    logic [23:0] beam_max;
    logic [25:0] beam_sum;
    logic [23:0] beam_result;

    always_ff @(posedge gated_clk) begin
      if (sm_clear) begin
        beam_max <= 24'h800000;
      end else if (max_load) begin
        beam_max <= score_value;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (sm_clear) begin
        beam_sum <= 26'd0;
      end else if (sum_load) begin
        beam_sum <= d_next_sum;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (result_load) begin
        beam_result <= f2_result;
      end
    end

    assign max_value[beam] = beam_max;
    assign sum_value[beam] = beam_sum;
    assign L_value[beam] = beam_result;
  end

  // Probability stage 1: k from L - s, clamped at d = 0
  logic [23:0] p1_limit;
  logic [24:0] p1_distance;
  logic [7:0]  p1_k;

  assign p1_limit = L_value[prob_lane];
  assign p1_distance = {p1_limit[23], p1_limit} - {prob_score[23], prob_score};

  always_comb begin
    if (p1_distance[24]) begin
      p1_k = 8'd0;
    end else if (p1_distance[23:16] != 8'd0) begin
      p1_k = 8'd255;
    end else begin
      p1_k = p1_distance[15:8];
    end
  end

  logic       p2_valid;
  logic [1:0] p2_lane;
  logic [9:0] p2_index;
  logic [7:0] p2_k;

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
    p2_k <= p1_k;
  end

  // Probability stage 2: p = min(EXP[k] >> 8, 127)
  logic [16:0] p2_exp;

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
