// Test case vectors from the model
module ard_tb_case;

  logic [51:0]  regs [0:255];
  logic [267:0] enc [0:1023];
  logic [63:0]  steps [0:31];
  logic [31:0]  cand [0:511];
  logic [31:0]  score [0:1023];
  logic [15:0]  surv [0:31];
  logic [63:0]  beam [0:127];

  int    reg_count;
  int    enc_count;
  int    step_count;
  int    errors;

  initial begin
    reg_count = 0;
    enc_count = 0;
    step_count = 0;
    errors = 0;
  end

  // read one case directory; unused lines keep an all-ones end mark
  task automatic load(input string case_name);
    string dir;
    dir = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 256; i++) regs[i] = '1;
    for (int i = 0; i < 1024; i++) enc[i] = '1;
    for (int i = 0; i < 32; i++) steps[i] = '1;
    for (int i = 0; i < 512; i++) cand[i] = '0;
    for (int i = 0; i < 1024; i++) score[i] = '0;
    for (int i = 0; i < 32; i++) surv[i] = '0;
    for (int i = 0; i < 128; i++) beam[i] = '0;
    $readmemh({dir, "regs.hex"}, regs);
    $readmemh({dir, "enc_write.hex"}, enc);
    $readmemh({dir, "steps.hex"}, steps);
    $readmemh({dir, "cand.hex"}, cand);
    $readmemh({dir, "score.hex"}, score);
    $readmemh({dir, "surv.hex"}, surv);
    $readmemh({dir, "beam.hex"}, beam);
    reg_count = 0;
    while (reg_count < 256 && regs[reg_count] != '1)
      reg_count++;
    enc_count = 0;
    while (enc_count < 1024 && enc[enc_count][267:265] == 3'b000)
      enc_count++;
    step_count = 0;
    while (step_count < 32 && steps[step_count] != '1)
      step_count++;
    if (step_count == 0 || reg_count == 0) begin
      errors++;
      $display("[%0t] ERROR case: %s has no steps or no register writes", $realtime, dir);
    end
    $display("[%0t] case %s: %0d register writes, %0d encoder writes, %0d steps", $realtime, case_name, reg_count,
             enc_count, step_count);
  endtask

  // step fields
  function automatic logic [7:0] ctrl(input int s);
    return steps[s][63:56];
  endfunction

  function automatic logic [7:0] outcome(input int s);
    return steps[s][55:48];
  endfunction

  function automatic int cand_count(input int s);
    return int'(steps[s][47:40]);
  endfunction

  function automatic int score_count(input int s);
    return int'(steps[s][39:32]);
  endfunction

  function automatic int late_count(input int s);
    return int'(steps[s][31:24]);
  endfunction

  function automatic logic [7:0] err_bits(input int s);
    return steps[s][23:16];
  endfunction

  function automatic int token_pos(input int s);
    return int'(steps[s][15:8]);
  endfunction

  // register value written at step 0 (or the given default)
  function automatic logic [31:0] reg_value(input logic [11:0] addr, input logic [31:0] fallback);
    reg_value = fallback;
    for (int i = 0; i < reg_count; i++)
      if (regs[i][51:44] == 8'd0 && regs[i][43:32] == addr)
        reg_value = regs[i][31:0];
  endfunction

endmodule
