// Top-k, CTC link and beam merge

module ard_topk (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             score_valid,
  input  logic [1:0]       score_lane,
  input  logic [9:0]       score_index,
  input  logic [23:0]      score_value,
  input  logic             score_dest,
  input  logic             tk_clear,
  input  logic             tk_send,
  input  logic             first_step,
  input  logic [3:0][23:0] beam_score,
  input  logic [7:0]       lambda_att,
  input  logic [7:0]       lambda_ctc,
  input  logic [23:0]      watchdog,
  input  logic             abort,
  input  logic [3:0][23:0] L_value,
  output logic             tk_done,
  output logic [3:0][1:0]  surv_parent,
  output logic [3:0][9:0]  surv_token,
  output logic [3:0][23:0] surv_score,
  output logic             tk_fail,
  output logic             tk_draining,
  output logic             err_score_index,
  output logic             err_watchdog,
  output logic [7:0]       merge_cycles,
  output logic             ctc_cand_valid,
  input  logic             ctc_cand_ready,
  output logic [3:0]       ctc_cand_index,
  output logic [9:0]       ctc_cand_token,
  input  logic             ctc_score_valid,
  output logic             ctc_score_ready,
  input  logic [3:0]       ctc_score_index,
  input  logic [23:0]      ctc_score_value,
  output logic             ctc_surv_valid,
  input  logic             ctc_surv_ready,
  output logic [15:0]      ctc_surv_index
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_SEND,
    STATE_WAIT,
    STATE_MERGE,
    STATE_SURV,
    STATE_DRAIN
  } state_t;

  state_t state;

  // Per-beam lists, candidate c = 4 * beam + rank
  logic [15:0]       list_valid;
  logic [15:0][23:0] list_value;
  logic [15:0][9:0]  list_token;

  // Compare with the lane's list as the score arrives; ties keep the earlier (lower) token.
  // The insert lands a cycle later, so scores of one beam must be at least two cycles apart.
  logic [3:0] arrival_beats;

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      arrival_beats[rank] = ~list_valid[4 * score_lane + rank]
                            | ($signed(score_value) > $signed(list_value[4 * score_lane + rank]));
    end
  end

  // Capture the vocabulary stream
  logic        capture_valid;
  logic [1:0]  capture_beam;
  logic [9:0]  capture_token;
  logic [23:0] capture_value;
  logic [3:0]  insert_beats;

  always_ff @(posedge clk) begin
    if (rst || tk_clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= score_valid & score_dest;
    end
  end

  always_ff @(posedge clk) begin
    capture_beam <= score_lane;
    capture_token <= score_index;
    capture_value <= score_value;
    insert_beats <= arrival_beats;
  end

  // Replace z by attlp = sat(z - L, 24); each beam list rotates over five cycles
  // The difference is registered, so it lands in the tail a cycle after its head left: five shifts with this
  // one-entry delay bring every attlp back to its own rank.
  logic [2:0] prepare_rank;
  logic       prepare_load;

  assign prepare_load = (state == STATE_PREPARE);

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare_rank <= 3'd0;
    end else if (state == STATE_IDLE) begin
      prepare_rank <= 3'd0;
    end else if (prepare_load) begin
      prepare_rank <= prepare_rank + 3'd1;
    end
  end

  // Candidate send
  logic [3:0] send_count;
  logic       send_loaded;
  logic [3:0] send_last;
  logic       send_load;
  logic       cand_handshake;
  logic       step_abort;

  assign cand_handshake = ctc_cand_valid & ctc_cand_ready;
  assign send_load = (state == STATE_SEND) & ~send_loaded & (~ctc_cand_valid | ctc_cand_ready) & ~step_abort;

  // List registers, one gate per beam
  for (genvar beam = 0; beam < 4; beam++) begin : g_list
    logic             insert_load;
    logic             gated_clk;
    logic [23:0]      beam_limit;
    logic [24:0]      prepare_difference;
    logic [24:0]      prepare_delta;
    logic [23:0]      prepare_attlp;
    logic [3:0]       beam_valid;
    logic [3:0][23:0] beam_value;
    logic [3:0][9:0]  beam_token;

    assign insert_load = capture_valid & (capture_beam == beam);
    assign beam_limit = L_value[beam];
    assign prepare_difference = {beam_value[0][23], beam_value[0]} - {beam_limit[23], beam_limit};

    always_comb begin
      if (prepare_delta[24] != prepare_delta[23]) begin
        prepare_attlp = prepare_delta[24] ? 24'h800000 : 24'h7fffff;
      end else begin
        prepare_attlp = prepare_delta[23:0];
      end
    end

    ard_clock_gate u_gate (
      .clk     (clk),
      .en      (insert_load | prepare_load | tk_clear | rst),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst || tk_clear) begin
        beam_valid <= 4'd0;
      end else if (insert_load) begin
        beam_valid <= {beam_valid[2:0], 1'b1};
      end
    end

    always_ff @(posedge gated_clk) begin
      if (insert_load) begin
        for (int rank = 0; rank < 4; rank++) begin
          if (insert_beats[rank]) begin
            if (rank == 0 || !insert_beats[(rank + 3) % 4]) begin
              beam_value[rank] <= capture_value;
              beam_token[rank] <= capture_token;
            end else begin
              beam_value[rank] <= beam_value[(rank + 3) % 4];
              beam_token[rank] <= beam_token[(rank + 3) % 4];
            end
          end
        end
      end else if (prepare_load) begin
        prepare_delta <= prepare_difference;
        beam_value[0] <= beam_value[1];
        beam_value[1] <= beam_value[2];
        beam_value[2] <= beam_value[3];
        beam_value[3] <= prepare_attlp;
      end
    end

    assign list_valid[4 * beam +: 4] = beam_valid;
    assign list_value[4 * beam +: 4] = beam_value;
    assign list_token[4 * beam +: 4] = beam_token;
  end

  // Candidate output registers.
  // The gate opens for the whole send window, so the port's ready input stays off the enable path.
  logic cand_gated_clk;
  logic cand_window;

  assign cand_window = (state == STATE_SEND) & ~send_loaded;

  ard_clock_gate u_cand_gate (
    .clk     (clk),
    .en      (cand_window | rst),
    .test_en (scan_en),
    .gclk    (cand_gated_clk)
  );

  always_ff @(posedge cand_gated_clk) begin
    if (send_load) begin
      ctc_cand_index <= send_count;
      ctc_cand_token <= list_token[send_count];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctc_cand_valid <= 1'b0;
    end else if (send_load) begin
      ctc_cand_valid <= 1'b1;
    end else if (cand_handshake) begin
      ctc_cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_count <= 4'd0;
      send_loaded <= 1'b0;
      send_last <= 4'd0;
    end else if (state == STATE_IDLE && tk_send) begin
      send_count <= 4'd0;
      send_loaded <= 1'b0;
      send_last <= first_step ? 4'd3 : 4'd15;
    end else if (send_load) begin
      send_count <= send_count + 4'd1;
      send_loaded <= (send_count == send_last);
    end
  end

  // Score capture at the port
  logic        link_valid;
  logic [3:0]  link_index;
  logic [23:0] link_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctc_score_ready <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      ctc_score_ready <= 1'b1;
      link_valid <= ctc_score_valid & ctc_score_ready;
    end
  end

  always_ff @(posedge clk) begin
    link_index <= ctc_score_index;
    link_value <= ctc_score_value;
  end

  // Check the index against the sent and received masks
  logic [15:0] sent_mask;
  logic [15:0] received_mask;
  logic [15:0] link_onehot;
  logic        link_accept;
  logic        link_merge;
  logic [15:0] expected_mask;
  logic        link_complete;

  assign link_onehot = 16'd1 << link_index;
  assign link_accept = link_valid & sent_mask[link_index] & ~received_mask[link_index];
  assign link_merge = link_accept & ((state == STATE_SEND) | (state == STATE_WAIT));
  assign expected_mask = (send_last == 4'd3) ? 16'h000f : 16'hffff;
  assign link_complete = link_merge & ((received_mask | link_onehot) == expected_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_mask <= 16'd0;
    end else if (state == STATE_IDLE && tk_send) begin
      sent_mask <= 16'd0;
    end else if (cand_handshake) begin
      sent_mask[ctc_cand_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      received_mask <= 16'd0;
    end else if (state == STATE_IDLE && tk_send) begin
      received_mask <= 16'd0;
    end else if (link_accept) begin
      received_mask[link_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_score_index <= 1'b0;
    end else begin
      err_score_index <= link_valid & ~link_accept;
    end
  end

  // Watchdog, counted from the last candidate handshake
  logic        last_handshake;
  logic [23:0] watch_count;
  logic        watch_expired;
  logic        watch_fire;
  logic        step_fail;
  logic        pipe_flush;
  logic        watch_gated_clk;

  assign last_handshake = cand_handshake & (ctc_cand_index == send_last) & (state == STATE_SEND);
  assign watch_fire = (state == STATE_WAIT) & watch_expired & ~link_complete;
  assign step_abort = abort & (state != STATE_IDLE) & (state != STATE_SURV) & (state != STATE_DRAIN);
  assign step_fail = watch_fire | step_abort;
  assign pipe_flush = watch_fire | step_abort;

  ard_clock_gate u_watch_gate (
    .clk     (clk),
    .en      (last_handshake | (state == STATE_WAIT) | rst),
    .test_en (scan_en),
    .gclk    (watch_gated_clk)
  );

  always_ff @(posedge watch_gated_clk) begin
    if (rst) begin
      watch_count <= 24'd0;
    end else if (last_handshake) begin
      watch_count <= 24'd1;
    end else begin
      watch_count <= watch_count + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || last_handshake) begin
      watch_expired <= 1'b0;
    end else if (state == STATE_WAIT) begin
      watch_expired <= (watchdog != 24'd0) & (watch_count == watchdog);
    end else begin
      watch_expired <= 1'b0;
    end
  end

  // Local copy of the weights, stable from tk_send to tk_done
  logic       survivor_clear;
  logic       weight_gated_clk;
  logic [7:0] weight_att;
  logic [7:0] weight_ctc;

  assign survivor_clear = (state == STATE_IDLE) & tk_send;

  ard_clock_gate u_weight_gate (
    .clk     (clk),
    .en      (survivor_clear | rst),
    .test_en (scan_en),
    .gclk    (weight_gated_clk)
  );

  always_ff @(posedge weight_gated_clk) begin
    weight_att <= lambda_att;
    weight_ctc <= lambda_ctc;
  end

  // Merge stage valids; a flushed entry is dropped at the survivor list, which only takes entries while merging
  logic [7:2] stage_valid;
  logic [7:2] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 6'd0;
      stage_last <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[6:2], link_merge};
      stage_last <= {stage_last[6:2], link_complete};
    end
  end

  // Merge stage 1: attlp lookup
  logic [3:0]  m2_index;
  logic [23:0] m2_attlp;
  logic [23:0] m2_ctc;

  always_ff @(posedge clk) begin
    m2_index <= link_index;
    m2_attlp <= list_value[link_index];
    m2_ctc <= link_value;
  end

  // Merge stage 2: weight products by bit pairs, value * weight[2k+1:2k]
  logic [3:0]              m3_index;
  logic signed [3:0][25:0] m3_att_pair;
  logic signed [3:0][25:0] m3_ctc_pair;

  always_ff @(posedge clk) begin
    m3_index <= m2_index;
    for (int pair = 0; pair < 4; pair++) begin
      m3_att_pair[pair] <= (weight_att[2 * pair] ? 26'($signed(m2_attlp)) : 26'd0)
                           + (weight_att[2 * pair + 1] ? (26'($signed(m2_attlp)) <<< 1) : 26'd0);
      m3_ctc_pair[pair] <= (weight_ctc[2 * pair] ? 26'($signed(m2_ctc)) : 26'd0)
                           + (weight_ctc[2 * pair + 1] ? (26'($signed(m2_ctc)) <<< 1) : 26'd0);
    end
  end

  // Merge stage 3: nibble products
  logic [3:0]              m4_index;
  logic signed [1:0][27:0] m4_att_nibble;
  logic signed [1:0][27:0] m4_ctc_nibble;

  always_ff @(posedge clk) begin
    m4_index <= m3_index;
    for (int nibble = 0; nibble < 2; nibble++) begin
      m4_att_nibble[nibble] <= 28'($signed(m3_att_pair[2 * nibble])) + (28'($signed(m3_att_pair[2 * nibble + 1])) <<< 2);
      m4_ctc_nibble[nibble] <= 28'($signed(m3_ctc_pair[2 * nibble])) + (28'($signed(m3_ctc_pair[2 * nibble + 1])) <<< 2);
    end
  end

  // Merge stage 4: full products, beam score and the rounding bit
  // rne(v, 8) = (v + 127 + v[8]) >> 8, so v[8] of v = att + ctc is formed here from the low bits alone.
  logic [3:0]         m5_index;
  logic signed [31:0] m5_att;
  logic signed [31:0] m5_ctc;
  logic [23:0]        m5_beam_score;
  logic               m5_odd;
  logic [8:0]         m4_att_low;
  logic [8:0]         m4_ctc_low;
  logic [8:0]         m4_weighted_low;

  assign m4_att_low = m4_att_nibble[0][8:0] + {m4_att_nibble[1][4:0], 4'd0};
  assign m4_ctc_low = m4_ctc_nibble[0][8:0] + {m4_ctc_nibble[1][4:0], 4'd0};
  assign m4_weighted_low = m4_att_low + m4_ctc_low;

  always_ff @(posedge clk) begin
    m5_index <= m4_index;
    m5_att <= 32'($signed(m4_att_nibble[0])) + (32'($signed(m4_att_nibble[1])) <<< 4);
    m5_ctc <= 32'($signed(m4_ctc_nibble[0])) + (32'($signed(m4_ctc_nibble[1])) <<< 4);
    m5_beam_score <= beam_score[m4_index[3:2]];
    m5_odd <= m4_weighted_low[8];
  end

  // Merge stage 5: score * 256 + att + ctc + 127 + odd, one carry-save step and one adder
  logic signed [35:0] m5_score_term;
  logic signed [35:0] m5_att_term;
  logic signed [35:0] m5_ctc_term;
  logic [35:0]        m5_save_sum;
  logic [35:0]        m5_save_carry;
  logic [35:0]        m5_total;
  logic [3:0]         m6_index;
  logic signed [27:0] m6_sum;

  assign m5_score_term = {{4{m5_beam_score[23]}}, m5_beam_score, 8'd127};
  assign m5_att_term = 36'(m5_att);
  assign m5_ctc_term = 36'(m5_ctc);
  assign m5_save_sum = m5_score_term ^ m5_att_term ^ m5_ctc_term;
  assign m5_save_carry = {(m5_score_term[34:0] & m5_att_term[34:0]) | (m5_score_term[34:0] & m5_ctc_term[34:0])
                          | (m5_att_term[34:0] & m5_ctc_term[34:0]), m5_odd};
  assign m5_total = m5_save_sum + m5_save_carry;

  always_ff @(posedge clk) begin
    m6_index <= m5_index;
    m6_sum <= m5_total[35:8];
  end

  // Merge stage 6: joint = sat(sum, 24)
  logic [23:0] m6_joint;
  logic [3:0]  m7_index;
  logic [23:0] m7_joint;

  always_comb begin
    if (m6_sum[27:23] != 5'b00000 && m6_sum[27:23] != 5'b11111) begin
      m6_joint = m6_sum[27] ? 24'h800000 : 24'h7fffff;
    end else begin
      m6_joint = m6_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    m7_index <= m6_index;
    m7_joint <= m6_joint;
  end

  // Merge stage 7: insert into the survivor list; ties go to the lower index
  logic       m7_valid;
  logic       m7_last;
  logic       merge_open;
  logic       survivor_load;
  logic [3:0]       survivor_valid;
  logic [3:0][3:0]  survivor_index;
  logic [3:0][23:0] survivor_joint;
  logic [3:0]       merge_beats;

  assign m7_valid = stage_valid[7];
  assign m7_last = stage_last[7];
  assign merge_open = (state == STATE_SEND) | (state == STATE_WAIT) | (state == STATE_MERGE);
  assign survivor_load = m7_valid & merge_open;

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      merge_beats[rank] = ~survivor_valid[rank]
                          | ($signed(m7_joint) > $signed(survivor_joint[rank]))
                          | ((m7_joint == survivor_joint[rank]) & (m7_index < survivor_index[rank]));
    end
  end

  logic survivor_gated_clk;

  ard_clock_gate u_survivor_gate (
    .clk     (clk),
    .en      (survivor_load | survivor_clear | rst),
    .test_en (scan_en),
    .gclk    (survivor_gated_clk)
  );

  always_ff @(posedge survivor_gated_clk) begin
    if (rst || survivor_clear) begin
      survivor_valid <= 4'd0;
    end else if (survivor_load) begin
      survivor_valid <= {survivor_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge survivor_gated_clk) begin
    if (survivor_load) begin
      for (int rank = 0; rank < 4; rank++) begin
        if (merge_beats[rank]) begin
          if (rank == 0 || !merge_beats[(rank + 3) % 4]) begin
            survivor_index[rank] <= m7_index;
            survivor_joint[rank] <= m7_joint;
          end else begin
            survivor_index[rank] <= survivor_index[(rank + 3) % 4];
            survivor_joint[rank] <= survivor_joint[(rank + 3) % 4];
          end
        end
      end
    end
  end

  assign ctc_surv_index = survivor_index;

  for (genvar rank = 0; rank < 4; rank++) begin : g_survivor
    assign surv_parent[rank] = survivor_index[rank][3:2];
    assign surv_score[rank] = survivor_joint[rank];
  end

  // Survivor transfer
  logic surv_handshake;

  assign surv_handshake = ctc_surv_valid & ctc_surv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctc_surv_valid <= 1'b0;
    end else if (m7_valid && m7_last && (state == STATE_MERGE) && !step_abort) begin
      ctc_surv_valid <= 1'b1;
    end else if (surv_handshake) begin
      ctc_surv_valid <= 1'b0;
    end
  end

  // Survivor tokens, gated open while the survivors are offered
  logic token_gated_clk;

  ard_clock_gate u_token_gate (
    .clk     (clk),
    .en      (ctc_surv_valid | rst),
    .test_en (scan_en),
    .gclk    (token_gated_clk)
  );

  always_ff @(posedge token_gated_clk) begin
    if (surv_handshake) begin
      for (int rank = 0; rank < 4; rank++) begin
        surv_token[rank] <= list_token[survivor_index[rank]];
      end
    end
  end

  // Merge interval, handshake cycle counted as 0
  logic merge_gated_clk;
  logic merge_window;

  assign merge_window = link_valid | (state == STATE_MERGE);

  ard_clock_gate u_merge_gate (
    .clk     (clk),
    .en      (merge_window | rst),
    .test_en (scan_en),
    .gclk    (merge_gated_clk)
  );

  always_ff @(posedge merge_gated_clk) begin
    if (rst) begin
      merge_cycles <= 8'd0;
    end else if (link_complete) begin
      merge_cycles <= 8'd2;
    end else if (state == STATE_MERGE && merge_cycles != 8'd255) begin
      merge_cycles <= merge_cycles + 8'd1;
    end
  end

  // Step state
  logic drain_done;

  assign drain_done = ~ctc_cand_valid & ~ctc_surv_valid & ((sent_mask & ~received_mask) == 16'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (tk_send) begin
            state <= STATE_PREPARE;
          end
        end
        STATE_PREPARE: begin
          if (step_abort) begin
            state <= STATE_IDLE;
          end else if (prepare_rank == 3'd4) begin
            state <= STATE_SEND;
          end
        end
        STATE_SEND: begin
          if (step_abort) begin
            state <= STATE_DRAIN;
          end else if (link_complete) begin
            state <= STATE_MERGE;
          end else if (last_handshake) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (pipe_flush) begin
            state <= STATE_DRAIN;
          end else if (link_complete) begin
            state <= STATE_MERGE;
          end
        end
        STATE_MERGE: begin
          if (step_abort) begin
            state <= STATE_DRAIN;
          end else if (m7_valid && m7_last) begin
            state <= STATE_SURV;
          end
        end
        STATE_SURV: begin
          if (surv_handshake) begin
            state <= STATE_IDLE;
          end
        end
        STATE_DRAIN: begin
          if (drain_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Step events
  always_ff @(posedge clk) begin
    if (rst) begin
      tk_done <= 1'b0;
      tk_fail <= 1'b0;
      err_watchdog <= 1'b0;
    end else begin
      tk_done <= surv_handshake & (state == STATE_SURV);
      tk_fail <= step_fail;
      err_watchdog <= watch_fire & ~step_abort;
    end
  end

  assign tk_draining = (state == STATE_DRAIN);

endmodule
