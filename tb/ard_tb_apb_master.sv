// APB master model
module ard_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // request from the sequencer
  int          request_count;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  // result of the last access
  int          done_count;
  logic [31:0] result_rdata;
  bit          result_slverr;
  bit          result_dropped;
  int          result_cycles;

  // observations
  longint cycle;
  longint setup_cycle;
  int     state;
  int     taken_count;

  logic        next_psel;
  logic        next_penable;
  logic        next_pwrite;
  logic [11:0] next_paddr;
  logic [31:0] next_pwdata;

  localparam int IDLE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;

  initial begin
    request_count = 0;
    request_write = 1'b0;
    request_addr = '0;
    request_wdata = '0;
    done_count = 0;
    result_rdata = '0;
    result_slverr = 1'b0;
    result_dropped = 1'b0;
    result_cycles = 0;
    cycle = 0;
    setup_cycle = 0;
    state = IDLE;
    taken_count = 0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    next_psel = 1'b0;
    next_penable = 1'b0;
    next_pwrite = 1'b0;
    next_paddr = '0;
    next_pwdata = '0;
  end

  // queue one access; it starts at the next falling edge seen idle
  task automatic request(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output int id);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_count++;
    id = request_count;
  endtask

  // start the setup phase of the pending request
  task automatic begin_setup();
    taken_count = request_count;
    state = SETUP;
    next_psel = 1'b1;
    next_penable = 1'b0;
    next_pwrite = request_write;
    next_paddr = request_addr;
    next_pwdata = request_wdata;
  endtask

  always @(posedge pclk) begin
    cycle <= cycle + 1;
    psel <= next_psel;
    penable <= next_penable;
    pwrite <= next_pwrite;
    paddr <= next_paddr;
    pwdata <= next_pwdata;
  end

  // sample in mid-cycle, decide the next cycle
  always @(negedge pclk) begin
    if (!presetn) begin
      // the master shares the bus reset, so an access in flight is abandoned
      if (state != IDLE) begin
        result_dropped = 1'b1;
        result_slverr = 1'b0;
        result_rdata = '0;
        result_cycles = int'(cycle - setup_cycle);
        done_count = taken_count;
      end
      state = IDLE;
      next_psel = 1'b0;
      next_penable = 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_count != done_count && request_count != taken_count)
            begin_setup();
        end
        SETUP: begin
          setup_cycle = cycle;
          state = ACCESS;
          next_penable = 1'b1;
        end
        default: begin
          if (pready) begin
            result_dropped = 1'b0;
            result_slverr = pslverr;
            result_rdata = prdata;
            result_cycles = int'(cycle + 1 - setup_cycle);
            done_count = taken_count;
            state = IDLE;
            next_psel = 1'b0;
            next_penable = 1'b0;
          end
        end
      endcase
    end
  end

endmodule
