// APB to core register bridge

module ard_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,

  input  logic        clk,
  input  logic        core_rst,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        core_irq,
  output logic        req_sync,
  output logic        apb_rst_sync
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        irq_q;
  logic        ack_sync;
  logic        core_rst_seen;
  logic        irq_sync;
  logic        access;
  logic        start;
  logic        refuse;
  logic        answer;
  logic        fail;
  logic        finish;
  logic        request_clk;
  logic        prdata_load;
  logic        prdata_clk;

  // Core domain into APB domain
  ard_sync u_ack_sync (
    .clk (apb_pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  ard_sync u_core_rst_sync (
    .clk (apb_pclk),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  ard_sync u_irq_sync (
    .clk (apb_pclk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  // APB domain into core domain
  ard_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  ard_sync u_apb_rst_sync (
    .clk (clk),
    .d   (apb_rst),
    .q   (apb_rst_sync)
  );

  // Access phase events
  assign access = apb_psel && apb_penable && !pready_q;
  assign refuse = (state_q == IDLE) && access && core_rst_seen;
  assign start = (state_q == IDLE) && access && !core_rst_seen && !ack_sync;
  assign answer = (state_q == WAIT_ACK) && ack_sync && !core_rst_seen;
  assign fail = (state_q == WAIT_ACK) && core_rst_seen;
  assign finish = refuse || answer || fail;

  // Handshake state
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= finish;
      pslverr_q <= refuse || fail;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= WAIT_ACK;
            req_q <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (answer || fail) begin
            state_q <= WAIT_RELEASE;
            req_q <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Request held for the core
  ard_clock_gate u_request_gate (
    .clk     (apb_pclk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= apb_pwrite;
    req_addr <= apb_paddr[11:2];
    req_wdata <= apb_pwdata;
  end

  // Read data, zero for writes and refused accesses
  assign prdata_load = apb_rst || finish;

  ard_clock_gate u_prdata_gate (
    .clk     (apb_pclk),
    .en      (prdata_load),
    .test_en (scan_en),
    .gclk    (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (answer && !req_write && !apb_rst) begin
      apb_prdata <= rdata;
    end else begin
      apb_prdata <= 32'd0;
    end
  end

  // Interrupt, low in APB reset
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_irq = irq_q;

endmodule
