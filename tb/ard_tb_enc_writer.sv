// Encoder NPU write model
module ard_tb_enc_writer (
  input  logic         clk,
  input  logic         rst_n,
  output logic         enc_valid,
  input  logic         enc_ready,
  output logic [8:0]   enc_addr,
  output logic [255:0] enc_data
);

  // queued writes
  logic [8:0]   queue_addr [$];
  logic [255:0] queue_data [$];

  // settings from the sequencer
  int gap_percent;
  int give_up_cycles;
  bit expect_closed;
  bit expect_open;

  // observations
  longint cycle;
  int     accepted;
  int     withdrawn;
  int     errors;
  int     waited;
  int     since_reset;

  logic         next_valid;
  logic [8:0]   next_addr;
  logic [255:0] next_data;

  initial begin
    gap_percent = 0;
    give_up_cycles = 0;
    expect_closed = 1'b0;
    expect_open = 1'b0;
    cycle = 0;
    accepted = 0;
    withdrawn = 0;
    errors = 0;
    waited = 0;
    since_reset = 0;
    enc_valid = 1'b0;
    enc_addr = '0;
    enc_data = '0;
    next_valid = 1'b0;
    next_addr = '0;
    next_data = '0;
  end

  // report a check failure
  task automatic flag(input string text);
    errors++;
    $display("[%0t] ERROR enc: %s", $realtime, text);
  endtask

  task automatic push(input logic [8:0] addr, input logic [255:0] data);
    queue_addr.push_back(addr);
    queue_data.push_back(data);
  endtask

  function automatic bit idle();
    return queue_addr.size() == 0 && !enc_valid && !next_valid;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    enc_valid <= next_valid;
    enc_addr <= next_addr;
    enc_data <= next_data;
  end

  // sample in mid-cycle, decide the next cycle
  always @(negedge clk) begin
    if (rst_n && expect_closed && enc_ready)
      flag("enc_ready high while an utterance is open");
    // ready may stay low while the reset release passes the synchronizer
    if (rst_n && since_reset > 8 && expect_open && !enc_ready)
      flag("enc_ready low with no utterance open");
    if (!rst_n) begin
      since_reset = 0;
      queue_addr.delete();
      queue_data.delete();
      next_valid = 1'b0;
      waited = 0;
    end else begin
      if (since_reset < 1000)
        since_reset++;
      if (enc_valid && enc_ready) begin
        accepted++;
        waited = 0;
        next_valid = 1'b0;
      end else if (enc_valid) begin
        waited++;
        if (give_up_cycles > 0 && waited >= give_up_cycles) begin
          withdrawn++;
          waited = 0;
          next_valid = 1'b0;
        end
      end
      if (!(enc_valid && !enc_ready && next_valid) && queue_addr.size() > 0 && $urandom_range(99) >= gap_percent) begin
        next_valid = 1'b1;
        next_addr = queue_addr.pop_front();
        next_data = queue_data.pop_front();
      end
    end
  end

endmodule
