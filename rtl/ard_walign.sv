// Sousse-ARD weight byte aligner

module ard_walign
  import ard_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        clear,

  input  logic                        wbuf_valid,
  input  logic [127:0]                wbuf_data,
  output logic                        wbuf_pop,

  input  logic                        take,
  input  logic [3:0]                  take_count,
  output logic [5:0]                  avail,
  output logic [3:0][8*ARD_LANE_MULTS-1:0] weight_data
);

  localparam int M = ARD_LANE_MULTS;

  logic [127:0] entry [3];
  logic [1:0]   beats;
  logic [3:0]   offset;
  logic         beat_in;
  logic [4:0]   offset_sum;
  logic         advance;
  logic [1:0]   beats_left;
  logic [1:0]   beats_next;

  assign avail = {beats, 4'd0} - {2'd0, offset};
  assign beat_in = wbuf_pop && wbuf_valid;
  assign offset_sum = {1'b0, offset} + (take ? {1'b0, take_count} : 5'd0);
  assign advance = offset_sum[4];
  assign beats_left = beats - {1'b0, advance};
  assign beats_next = beats_left + {1'b0, beat_in};

  // Beat queue, oldest in entry 0
  // The queue data follows the queue state a cycle later, so the sequencer's take decision only reaches
  // a few registered selects and never the 384 data flops.
  logic         queue_gclk;
  logic         rx_gclk;
  logic [127:0] rx_wbuf_data;
  logic [2:0]   fill_q;
  logic         shift_q;
  logic         take_q;
  logic [3:0]   take_count_q;
  logic [3:0]   offset_q;
  logic [127:0] entry_next [3];

  ard_clock_gate u_rx_gate (
    .clk     (clk),
    .en      (beat_in | rst),
    .test_en (scan_en),
    .gclk    (rx_gclk)
  );

  always_ff @(posedge rx_gclk) begin
    rx_wbuf_data <= wbuf_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= 3'd0;
      shift_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        fill_q[i] <= beat_in && (beats_left == 2'(i));
      end
      shift_q <= advance;
      take_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    take_count_q <= take_count;
    offset_q <= offset;
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (fill_q[i]) begin
        entry_next[i] = rx_wbuf_data;
      end else if (shift_q && (i < 2)) begin
        entry_next[i] = entry[i+1];
      end else begin
        entry_next[i] = entry[i];
      end
    end
  end

  ard_clock_gate u_queue_gate (
    .clk     (clk),
    .en      ((|fill_q) | shift_q | rst),
    .test_en (scan_en),
    .gclk    (queue_gclk)
  );

  always_ff @(posedge queue_gclk) begin
    for (int i = 0; i < 3; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  // Queue state and registered pop
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beats <= 2'd0;
      offset <= 4'd0;
      wbuf_pop <= 1'b0;
    end else begin
      beats <= beats_next;
      offset <= offset_sum[3:0];
      wbuf_pop <= (beats_next != 2'd3);
    end
  end

  // Extract the chunk
  logic [255:0]   window;
  logic [8*M-1:0] chunk;

  assign window = {entry[1], entry[0]} >> {offset_q, 3'b000};

  always_comb begin
    chunk = window[8*M-1:0];
    for (int i = 0; i < M; i++) begin
      if (4'(i) >= take_count_q) begin
        chunk[8*i +: 8] = 8'd0;
      end
    end
  end

  // Delay to meet the lane operands
  logic [8*M-1:0] delay1;
  logic [8*M-1:0] delay2;
  logic [8*M-1:0] delay3;
  logic           valid1;
  logic           valid2;
  logic           valid3;
  logic           gclk1;
  logic           gclk2;
  logic           gclk3;
  logic           gclk4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= take_q;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  ard_clock_gate u_delay1_gate (
    .clk     (clk),
    .en      (take_q | rst),
    .test_en (scan_en),
    .gclk    (gclk1)
  );

  ard_clock_gate u_delay2_gate (
    .clk     (clk),
    .en      (valid1 | rst),
    .test_en (scan_en),
    .gclk    (gclk2)
  );

  ard_clock_gate u_delay3_gate (
    .clk     (clk),
    .en      (valid2 | rst),
    .test_en (scan_en),
    .gclk    (gclk3)
  );

  ard_clock_gate u_out_gate (
    .clk     (clk),
    .en      (valid3 | rst),
    .test_en (scan_en),
    .gclk    (gclk4)
  );

  always_ff @(posedge gclk1) begin
    delay1 <= chunk;
  end

  always_ff @(posedge gclk2) begin
    delay2 <= delay1;
  end

  always_ff @(posedge gclk3) begin
    delay3 <= delay2;
  end

  // One output copy for each lane
  always_ff @(posedge gclk4) begin
    for (int lane = 0; lane < 4; lane++) begin
      weight_data[lane] <= delay3;
    end
  end

endmodule
