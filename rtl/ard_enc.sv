// Encoder memory port and broadcast

module ard_enc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic [8:0]   enc_addr,
  input  logic [255:0] enc_data,

  input  logic         utt_open,
  input  logic         enc_count_clear,
  output logic [9:0]   enc_words,

  input  logic         enc_rd_en,
  input  logic         enc_rd_kv,
  input  logic [7:0]   enc_rd_addr,
  output logic [255:0] enc_bcast,

  output logic         key_ce,
  output logic         key_we,
  output logic [7:0]   key_addr,
  output logic [255:0] key_wdata,
  input  logic [255:0] key_rdata,

  output logic         value_ce,
  output logic         value_we,
  output logic [7:0]   value_addr,
  output logic [255:0] value_wdata,
  input  logic [255:0] value_rdata
);

  logic         ready_q;
  logic         accept;
  logic         write_valid_q;
  logic [8:0]   write_addr_q;
  logic [255:0] write_data_q;
  logic         write_clk;
  logic         key_write;
  logic         value_write;
  logic         key_read;
  logic         value_read;
  logic         key_read_q;
  logic         value_read_q;
  logic         capture_kv_q;
  logic         capture_valid_q;
  logic [255:0] key_capture_q;
  logic [255:0] value_capture_q;
  logic         key_capture_clk;
  logic         value_capture_clk;
  logic         bcast_clk;
  logic [9:0]   words_q;
  logic         words_load;
  logic         words_clk;

  // Port ready
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !utt_open;
    end
  end

  assign enc_ready = ready_q;
  assign accept = enc_valid && ready_q;

  // Write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept;
    end
  end

  ard_clock_gate u_write_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= enc_addr;
    write_data_q <= enc_data;
  end

  // Macro controls
  assign key_write = write_valid_q && !write_addr_q[8];
  assign value_write = write_valid_q && write_addr_q[8];
  assign key_read = enc_rd_en && !enc_rd_kv;
  assign value_read = enc_rd_en && enc_rd_kv;

  assign key_ce = key_write || key_read;
  assign key_we = key_write;
  assign key_addr = key_write ? write_addr_q[7:0] : enc_rd_addr;
  assign key_wdata = write_data_q;

  assign value_ce = value_write || value_read;
  assign value_we = value_write;
  assign value_addr = value_write ? write_addr_q[7:0] : enc_rd_addr;
  assign value_wdata = write_data_q;

  // Read pipeline flags
  always_ff @(posedge clk) begin
    if (rst) begin
      key_read_q <= 1'b0;
      value_read_q <= 1'b0;
      capture_valid_q <= 1'b0;
      capture_kv_q <= 1'b0;
    end else begin
      key_read_q <= key_read;
      value_read_q <= value_read;
      capture_valid_q <= key_read_q || value_read_q;
      capture_kv_q <= value_read_q;
    end
  end

  // Capture registers beside the macros
  ard_clock_gate u_key_capture_gate (
    .clk     (clk),
    .en      (key_read_q),
    .test_en (scan_en),
    .gclk    (key_capture_clk)
  );

  always_ff @(posedge key_capture_clk) begin
    key_capture_q <= key_rdata;
  end

  ard_clock_gate u_value_capture_gate (
    .clk     (clk),
    .en      (value_read_q),
    .test_en (scan_en),
    .gclk    (value_capture_clk)
  );

  always_ff @(posedge value_capture_clk) begin
    value_capture_q <= value_rdata;
  end

  // Broadcast register
  ard_clock_gate u_bcast_gate (
    .clk     (clk),
    .en      (capture_valid_q),
    .test_en (scan_en),
    .gclk    (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    enc_bcast <= capture_kv_q ? value_capture_q : key_capture_q;
  end

  // Accepted word count
  assign words_load = rst || enc_count_clear || (accept && (words_q != 10'd1023));

  ard_clock_gate u_words_gate (
    .clk     (clk),
    .en      (words_load),
    .test_en (scan_en),
    .gclk    (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (rst) begin
      words_q <= 10'd0;
    end else if (enc_count_clear) begin
      words_q <= {9'd0, accept};
    end else begin
      words_q <= words_q + 10'd1;
    end
  end

  assign enc_words = words_q;

endmodule
