// Weight ping-pong buffer

module ard_wbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         step_start,
  input  logic         abort,
  input  logic         rbeat_valid,
  input  logic [127:0] rbeat_data,
  output logic         half_release,

  input  logic         wbuf_pop,
  output logic         wbuf_valid,
  output logic [127:0] wbuf_data,

  output logic         half0_ce,
  output logic         half0_we,
  output logic [7:0]   half0_addr,
  output logic [127:0] half0_wdata,
  input  logic [127:0] half0_rdata,

  output logic         half1_ce,
  output logic         half1_we,
  output logic [7:0]   half1_addr,
  output logic [127:0] half1_wdata,
  input  logic [127:0] half1_rdata
);

  logic         flush;
  logic [8:0]   write_ptr_q;
  logic         write_ptr_load;
  logic         write_ptr_clk;
  logic [1:0]   full_q;
  logic [8:0]   fetch_ptr_q;
  logic         fetch_ptr_load;
  logic         fetch_ptr_clk;
  logic [8:0]   issue_ptr;
  logic         inflight_q;
  logic         pop_q;
  logic         pop;
  logic         capture_valid_q;
  logic [127:0] capture_q;
  logic         capture_clk;
  logic         capture_moves;
  logic         accept;
  logic [1:0]   items_next;
  logic         issue;
  logic         release_q;
  logic         bcast_valid_q;
  logic         bcast_clk;
  logic         write0;
  logic         write1;
  logic         read0;
  logic         read1;

  // Drop leftover beats when a step starts or ends early, as the aligner does
  assign flush = rst || step_start || abort;

  // Write pointer
  assign write_ptr_load = flush || rbeat_valid;

  ard_clock_gate u_write_ptr_gate (
    .clk     (clk),
    .en      (write_ptr_load),
    .test_en (scan_en),
    .gclk    (write_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk) begin
    if (flush) begin
      write_ptr_q <= 9'd0;
    end else begin
      write_ptr_q <= write_ptr_q + 9'd1;
    end
  end

  // Read pipeline steps
  assign pop = wbuf_pop && bcast_valid_q;
  assign capture_moves = capture_valid_q && (!bcast_valid_q || pop);
  assign accept = inflight_q && (!capture_valid_q || capture_moves);
  assign issue_ptr = fetch_ptr_q + {8'd0, accept};
  assign items_next = {1'b0, bcast_valid_q} + {1'b0, capture_valid_q} + {1'b0, accept} - {1'b0, pop};

  // Issue a read ahead of need while beats are being taken. A read that finds the capture register
  // still held is dropped and issued again, because the macro output may be used only in the cycle
  // after the read.
  always_comb begin
    issue = 1'b0;
    if (full_q[issue_ptr[8]]) begin
      if (items_next <= 2'd1) begin
        issue = 1'b1;
      end else if ((items_next == 2'd2) && (pop || pop_q)) begin
        issue = 1'b1;
      end
    end
  end

  // Half state and pipeline flags
  always_ff @(posedge clk) begin
    if (flush) begin
      full_q <= 2'b00;
      inflight_q <= 1'b0;
      pop_q <= 1'b0;
      capture_valid_q <= 1'b0;
      bcast_valid_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (rbeat_valid && (write_ptr_q[7:0] == 8'hff)) begin
        full_q[write_ptr_q[8]] <= 1'b1;
      end
      if (accept && (fetch_ptr_q[7:0] == 8'hff)) begin
        full_q[fetch_ptr_q[8]] <= 1'b0;
      end
      inflight_q <= issue;
      pop_q <= pop;
      capture_valid_q <= accept || (capture_valid_q && !capture_moves);
      bcast_valid_q <= capture_moves || (bcast_valid_q && !pop);
      release_q <= accept && (fetch_ptr_q[7:0] == 8'hff);
    end
  end

  assign half_release = release_q;
  assign wbuf_valid = bcast_valid_q;

  // Fetch pointer
  assign fetch_ptr_load = flush || accept;

  ard_clock_gate u_fetch_ptr_gate (
    .clk     (clk),
    .en      (fetch_ptr_load),
    .test_en (scan_en),
    .gclk    (fetch_ptr_clk)
  );

  always_ff @(posedge fetch_ptr_clk) begin
    if (flush) begin
      fetch_ptr_q <= 9'd0;
    end else begin
      fetch_ptr_q <= fetch_ptr_q + 9'd1;
    end
  end

  // Capture register between the macros
  ard_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= fetch_ptr_q[8] ? half1_rdata : half0_rdata;
  end

  // Weight broadcast register
  ard_clock_gate u_bcast_gate (
    .clk     (clk),
    .en      (capture_moves),
    .test_en (scan_en),
    .gclk    (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    wbuf_data <= capture_q;
  end

  // Macro controls
  assign write0 = rbeat_valid && !write_ptr_q[8];
  assign write1 = rbeat_valid && write_ptr_q[8];
  assign read0 = issue && !issue_ptr[8];
  assign read1 = issue && issue_ptr[8];

  assign half0_ce = write0 || read0;
  assign half0_we = write0;
  assign half0_addr = write0 ? write_ptr_q[7:0] : issue_ptr[7:0];
  assign half0_wdata = rbeat_data;

  assign half1_ce = write1 || read1;
  assign half1_we = write1;
  assign half1_addr = write1 ? write_ptr_q[7:0] : issue_ptr[7:0];
  assign half1_wdata = rbeat_data;

endmodule
