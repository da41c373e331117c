// AXI4 read master for embeddings and weights

module ard_axi_rd (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [31:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [127:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,

  input  logic             step_start,
  input  logic [3:0][9:0]  step_tokens,
  input  logic [31:8]      ebase,
  input  logic [31:8]      wbase,
  input  logic             abort,
  output logic             axi_error,
  output logic             axi_idle,
  output logic             emb_done,

  output logic             emb_valid,
  output logic [1:0]       emb_beam,
  output logic [2:0]       emb_beat,
  output logic [127:0]     emb_data,

  output logic             rbeat_valid,
  output logic [127:0]     rbeat_data,
  input  logic             half_release
);

  localparam logic [10:0] WEIGHT_BURSTS = 11'd1152;

  logic         rready_q;
  logic         beat_fire;
  logic         beat_ok;
  logic         stopping_q;
  logic         error_q;
  logic [5:0]   emb_beats_q;
  logic         emb_beat_now;
  logic         emb_valid_q;
  logic [4:0]   emb_index_q;
  logic         weight_valid_q;
  logic         last_q;
  logic [127:0] data_q;
  logic         data_clk;
  logic         emb_done_q;
  logic [2:0]   emb_bursts_q;
  logic [10:0]  weight_bursts_q;
  logic [31:8]  weight_addr_q;
  logic [1:0]   credit_q;
  logic [3:0]   issued_q;
  logic         idle_q;
  logic         ar_free;
  logic         issue_emb;
  logic         issue_weight;
  logic         issue;
  logic         take_half;
  logic         burst_done;
  logic [9:0]   emb_token;
  logic [31:7]  emb_addr;
  logic         arvalid_q;
  logic [31:0]  araddr_q;
  logic [3:3]   arlen_q;
  logic         ar_clk;
  logic         count_clk;
  logic         count_load;
  logic [3:0]   issued_next;
  logic         emb_count_load;
  logic         emb_count_clk;
  logic         burst_count_load;
  logic         burst_count_clk;
  logic         credit_load;
  logic         credit_clk;

  // Read data channel, always ready out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
    end
  end

  assign axi_rready = rready_q;
  assign beat_fire = axi_rvalid && rready_q;
  assign beat_ok = beat_fire && (axi_rresp == 2'b00) && !stopping_q && !abort;
  assign emb_beat_now = !emb_beats_q[5];

  // Classify each beat as it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      emb_valid_q <= 1'b0;
      weight_valid_q <= 1'b0;
      last_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      emb_valid_q <= beat_ok && emb_beat_now;
      weight_valid_q <= beat_ok && !emb_beat_now;
      last_q <= beat_fire && axi_rlast;
      error_q <= beat_fire && (axi_rresp != 2'b00) && !stopping_q && !abort;
    end
  end

  // Data register at the pins
  ard_clock_gate u_data_gate (
    .clk     (clk),
    .en      (beat_fire),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= axi_rdata;
    emb_index_q <= emb_beats_q[4:0];
  end

  assign emb_valid = emb_valid_q;
  assign emb_beam = emb_index_q[4:3];
  assign emb_beat = emb_index_q[2:0];
  assign emb_data = data_q;
  assign rbeat_valid = weight_valid_q;
  assign rbeat_data = data_q;
  assign axi_error = error_q;

  // Drain state
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      stopping_q <= 1'b0;
      emb_done_q <= 1'b0;
    end else begin
      if (abort || (beat_fire && (axi_rresp != 2'b00))) begin
        stopping_q <= 1'b1;
      end
      if (emb_valid_q && (emb_index_q == 5'd31)) begin
        emb_done_q <= 1'b1;
      end
    end
  end

  assign emb_done = emb_done_q;

  // Embedding beat count
  assign emb_count_load = rst || step_start || (beat_fire && emb_beat_now);

  ard_clock_gate u_emb_count_gate (
    .clk     (clk),
    .en      (emb_count_load),
    .test_en (scan_en),
    .gclk    (emb_count_clk)
  );

  always_ff @(posedge emb_count_clk) begin
    if (rst || step_start) begin
      emb_beats_q <= 6'd0;
    end else begin
      emb_beats_q <= emb_beats_q + 6'd1;
    end
  end

  // Issue order: four embedding rows, then weight bursts by whole halves
  assign ar_free = !arvalid_q || axi_arready;
  assign issue_emb = !emb_bursts_q[2];
  assign issue_weight = emb_bursts_q[2] && (weight_bursts_q != WEIGHT_BURSTS) && ((weight_bursts_q[3:0] != 4'd0) || (credit_q != 2'd0));
  assign issue = ar_free && !stopping_q && !abort && !issued_q[3] && (issue_emb || issue_weight);
  assign take_half = issue && !issue_emb && (weight_bursts_q[3:0] == 4'd0);
  assign burst_done = last_q;

  assign emb_token = step_tokens[emb_bursts_q[1:0]];
  assign emb_addr = {ebase, 1'b0} + {15'd0, emb_token};

  // Burst counters
  assign burst_count_load = rst || step_start || issue;

  ard_clock_gate u_burst_count_gate (
    .clk     (clk),
    .en      (burst_count_load),
    .test_en (scan_en),
    .gclk    (burst_count_clk)
  );

  always_ff @(posedge burst_count_clk) begin
    if (rst) begin
      emb_bursts_q <= 3'd4;
      weight_bursts_q <= WEIGHT_BURSTS;
      weight_addr_q <= 24'd0;
    end else if (step_start) begin
      emb_bursts_q <= 3'd0;
      weight_bursts_q <= 11'd0;
      weight_addr_q <= wbase;
    end else if (issue_emb) begin
      emb_bursts_q <= emb_bursts_q + 3'd1;
    end else begin
      weight_bursts_q <= weight_bursts_q + 11'd1;
      weight_addr_q <= weight_addr_q + 24'd1;
    end
  end

  // Free buffer halves
  assign credit_load = rst || step_start || take_half || half_release;

  ard_clock_gate u_credit_gate (
    .clk     (clk),
    .en      (credit_load),
    .test_en (scan_en),
    .gclk    (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      credit_q <= 2'd0;
    end else if (step_start) begin
      credit_q <= 2'd2;
    end else begin
      credit_q <= credit_q - {1'b0, take_half} + {1'b0, half_release};
    end
  end

  // Address channel registers at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid_q <= 1'b0;
    end else if (ar_free) begin
      arvalid_q <= issue;
    end
  end

  ard_clock_gate u_ar_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (issue_emb) begin
      araddr_q <= {emb_addr, 7'd0};
      arlen_q[3] <= 1'b0;
    end else begin
      araddr_q <= {weight_addr_q, 8'd0};
      arlen_q[3] <= 1'b1;
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = araddr_q;
  // A burst is 8 beats (an embedding row) or 16 (a weight block): ARLEN is 7 or 15, and only bit 3 needs a register
  // (kept as bit 3, so that it goes by its port's bit). Bits 2..0 registered as well were constant flops that
  // synthesis removed, leaving the final netlist without the RTL's registers for them (run 18's rtl check).
  assign axi_arlen = {4'd0, arlen_q[3], 3'd7};

  // Bursts issued and not yet ended by their last beat
  assign issued_next = issued_q + {3'd0, issue} - {3'd0, burst_done};
  assign count_load = rst || issue || burst_done;

  ard_clock_gate u_count_gate (
    .clk     (clk),
    .en      (count_load),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      issued_q <= 4'd0;
    end else begin
      issued_q <= issued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= (issued_next == 4'd0);
    end
  end

  assign axi_idle = idle_q;

endmodule
