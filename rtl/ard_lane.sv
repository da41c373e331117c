// Sousse-ARD beam lane

module ard_lane
  import ard_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        mem_valid,
  input  logic                        mem_write,
  input  logic [7:0]                  mem_addr,
  input  logic                        load_a,
  input  logic                        load_a_enc,
  input  logic                        load_b,
  input  logic                        load_pack,
  input  logic                        load_pack_copy,
  input  logic                        load_x,
  input  logic [4:0]                  load_x_pos,

  input  logic                        chunk_valid,
  input  logic                        chunk_first,
  input  logic                        chunk_last,
  input  logic                        chunk_weight,
  input  logic                        chunk_elem,
  input  logic                        chunk_wide,
  input  logic [4:0]                  chunk_offset,
  input  logic [3:0]                  chunk_count,
  input  logic [8*ARD_LANE_MULTS-1:0] weight_data,
  input  logic [255:0]                enc_bcast,

  input  logic                        emb_valid,
  input  logic [1:0]                  emb_beam,
  input  logic [2:0]                  emb_beat,
  input  logic [127:0]                emb_data,

  input  logic                        wb_valid,
  input  logic [23:0]                 wb_data,
  input  logic                        wb_commit,
  input  logic [4:0]                  wb_pos,
  input  logic                        wb_wide,

  input  logic [255:0]                copy_word,

  output logic [31:0]                 res_value,
  output logic [7:0]                  res_x,
  output logic [255:0]                cap_word
);

  localparam int M = ARD_LANE_MULTS;
  localparam int GROUPS = (M + 3) / 4;

  // Receive the sequencer commands and embedding beats beside the macro
  logic         rx_mem_valid;
  logic         rx_mem_write;
  logic [7:0]   rx_mem_addr;
  logic         rx_load_a;
  logic         rx_load_a_enc;
  logic         rx_load_b;
  logic         rx_load_pack;
  logic         rx_load_pack_copy;
  logic         rx_load_x;
  logic [4:0]   rx_load_x_pos;
  logic         rx_emb_valid;
  logic [1:0]   rx_emb_beam;
  logic [2:0]   rx_emb_beat;
  logic [127:0] rx_emb_data;
  logic         rx_emb_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_mem_valid <= 1'b0;
      rx_mem_write <= 1'b0;
      rx_load_a <= 1'b0;
      rx_load_a_enc <= 1'b0;
      rx_load_b <= 1'b0;
      rx_load_pack <= 1'b0;
      rx_load_pack_copy <= 1'b0;
      rx_load_x <= 1'b0;
      rx_emb_valid <= 1'b0;
    end else begin
      rx_mem_valid <= mem_valid;
      rx_mem_write <= mem_write;
      rx_load_a <= load_a;
      rx_load_a_enc <= load_a_enc;
      rx_load_b <= load_b;
      rx_load_pack <= load_pack;
      rx_load_pack_copy <= load_pack_copy;
      rx_load_x <= load_x;
      rx_emb_valid <= emb_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_mem_addr <= mem_addr;
    rx_load_x_pos <= load_x_pos;
    rx_emb_beam <= emb_beam;
    rx_emb_beat <= emb_beat;
  end

  ard_clock_gate u_rx_emb_gate (
    .clk     (clk),
    .en      (emb_valid | rst),
    .test_en (scan_en),
    .gclk    (rx_emb_gclk)
  );

  always_ff @(posedge rx_emb_gclk) begin
    rx_emb_data <= emb_data;
  end

  // Register the cache operation beside the macro
  logic       emb_here;
  logic       emb_store;
  logic       ctl_ce;
  logic       ctl_we;
  logic [7:0] ctl_addr;
  logic       ctl_load_a;
  logic       ctl_load_a_enc;
  logic       ctl_load_b;
  logic       ctl_load_pack;
  logic       ctl_load_pack_copy;
  logic       ctl_load_x;
  logic [4:0] ctl_load_x_pos;

  assign emb_here = rx_emb_valid && (rx_emb_beam == LANE);
  assign emb_store = emb_here && rx_emb_beat[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_ce <= 1'b0;
      ctl_we <= 1'b0;
      ctl_load_a <= 1'b0;
      ctl_load_a_enc <= 1'b0;
      ctl_load_b <= 1'b0;
      ctl_load_pack <= 1'b0;
      ctl_load_pack_copy <= 1'b0;
      ctl_load_x <= 1'b0;
    end else begin
      ctl_ce <= rx_mem_valid || emb_store;
      ctl_we <= rx_mem_write || emb_store;
      ctl_load_a <= rx_load_a;
      ctl_load_a_enc <= rx_load_a_enc;
      ctl_load_b <= rx_load_b;
      ctl_load_pack <= rx_load_pack;
      ctl_load_pack_copy <= rx_load_pack_copy;
      ctl_load_x <= rx_load_x;
    end
  end

  always_ff @(posedge clk) begin
    ctl_addr <= emb_store ? (ARD_ADDR_X + 8'(rx_emb_beat[2:1])) : rx_mem_addr;
    ctl_load_x_pos <= rx_load_x_pos;
  end

  // Cache macro
  logic [255:0] pack_word;
  logic [255:0] read_word;

  ard_sram_256x256 u_cache (
    .clk   (clk),
    .ce    (ctl_ce),
    .we    (ctl_we),
    .addr  (ctl_addr),
    .wdata (pack_word),
    .rdata (read_word)
  );

  // Follow the read to its destination
  logic       read_pending;
  logic       dest1_a;
  logic       dest1_a_enc;
  logic       dest1_b;
  logic       dest1_pack;
  logic       dest1_pack_copy;
  logic       dest1_x;
  logic       dest2_a;
  logic       dest2_a_enc;
  logic       dest2_b;
  logic       dest2_pack;
  logic       dest2_pack_copy;
  logic       dest2_x;
  logic       dest3_pack_copy;
  logic       dest4_pack_copy;
  logic       dest5_pack_copy;
  logic [4:0] dest1_x_pos;
  logic [4:0] dest2_x_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      dest1_a <= 1'b0;
      dest1_a_enc <= 1'b0;
      dest1_b <= 1'b0;
      dest1_pack <= 1'b0;
      dest1_pack_copy <= 1'b0;
      dest1_x <= 1'b0;
      dest2_a <= 1'b0;
      dest2_a_enc <= 1'b0;
      dest2_b <= 1'b0;
      dest2_pack <= 1'b0;
      dest2_pack_copy <= 1'b0;
      dest2_x <= 1'b0;
      dest3_pack_copy <= 1'b0;
      dest4_pack_copy <= 1'b0;
      dest5_pack_copy <= 1'b0;
    end else begin
      read_pending <= ctl_ce && !ctl_we;
      dest1_a <= ctl_load_a;
      dest1_a_enc <= ctl_load_a_enc;
      dest1_b <= ctl_load_b;
      dest1_pack <= ctl_load_pack;
      dest1_pack_copy <= ctl_load_pack_copy;
      dest1_x <= ctl_load_x;
      dest2_a <= dest1_a;
      dest2_a_enc <= dest1_a_enc;
      dest2_b <= dest1_b;
      dest2_pack <= dest1_pack;
      dest2_pack_copy <= dest1_pack_copy;
      dest2_x <= dest1_x;
      dest3_pack_copy <= dest2_pack_copy;
      dest4_pack_copy <= dest3_pack_copy;
      dest5_pack_copy <= dest4_pack_copy;
    end
  end

  always_ff @(posedge clk) begin
    dest1_x_pos <= ctl_load_x_pos;
    dest2_x_pos <= dest1_x_pos;
  end

  // Capture the macro output
  logic capture_gclk;

  ard_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_pending | rst),
    .test_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    cap_word <= read_word;
  end

  // Operand registers
  logic [255:0] operand_a;
  logic [255:0] operand_b;
  logic [7:0]   x_byte;
  logic         a_gclk;
  logic         b_gclk;
  logic         x_gclk;

  ard_clock_gate u_a_gate (
    .clk     (clk),
    .en      (dest2_a | dest2_a_enc | rst),
    .test_en (scan_en),
    .gclk    (a_gclk)
  );

  always_ff @(posedge a_gclk) begin
    operand_a <= dest2_a_enc ? enc_bcast : cap_word;
  end

  ard_clock_gate u_b_gate (
    .clk     (clk),
    .en      (dest2_b | rst),
    .test_en (scan_en),
    .gclk    (b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    operand_b <= cap_word;
  end

  ard_clock_gate u_x_gate (
    .clk     (clk),
    .en      (dest2_x | rst),
    .test_en (scan_en),
    .gclk    (x_gclk)
  );

  always_ff @(posedge x_gclk) begin
    x_byte <= cap_word[8*dest2_x_pos +: 8];
  end

  // Receive the parent word of the cache copy
  logic [255:0] rx_copy_word;
  logic         rx_copy_gclk;

  ard_clock_gate u_rx_copy_gate (
    .clk     (clk),
    .en      (dest4_pack_copy | rst),
    .test_en (scan_en),
    .gclk    (rx_copy_gclk)
  );

  always_ff @(posedge rx_copy_gclk) begin
    rx_copy_word <= copy_word;
  end

  // Register the chunk operation and weight bytes
  // The offset is registered decoded, one select bit a chunk, byte and slot, to keep its fanout off the operand muxes.
  localparam int CHUNKS = (32 + M - 1) / M;

  logic [CHUNKS-1:0]  chunk_select;
  logic [31:0]        byte_select;
  logic [7:0]         slot_select;
  logic [CHUNKS-1:0]  ck_chunk_select;
  logic [31:0]        ck_byte_select;
  logic [7:0]         ck_slot_select;
  logic               ck_valid;
  logic               ck_first;
  logic               ck_last;
  logic               ck_weight;
  logic               ck_elem;
  logic               ck_wide;
  logic [3:0]         ck_count;
  logic [8*M-1:0]     weight_bytes;
  logic               weight_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ck_valid <= 1'b0;
    end else begin
      ck_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    ck_first <= chunk_first;
    ck_last <= chunk_last;
    ck_weight <= chunk_weight;
    ck_elem <= chunk_elem;
    ck_wide <= chunk_wide;
    ck_chunk_select <= chunk_select;
    ck_byte_select <= byte_select;
    ck_slot_select <= slot_select;
    ck_count <= chunk_count;
  end

  // Decode the chunk offset
  always_comb begin
    for (int k = 1; k < CHUNKS; k++) begin
      chunk_select[k] = (chunk_offset == 5'(k * M));
    end
    chunk_select[0] = ~|chunk_select[CHUNKS-1:1];
    for (int j = 0; j < 32; j++) begin
      byte_select[j] = (chunk_offset == 5'(j));
    end
    for (int k = 0; k < 8; k++) begin
      slot_select[k] = (chunk_offset[4:2] == 3'(k));
    end
  end

  ard_clock_gate u_weight_gate (
    .clk     (clk),
    .en      (chunk_valid | rst),
    .test_en (scan_en),
    .gclk    (weight_gclk)
  );

  always_ff @(posedge weight_gclk) begin
    weight_bytes <= weight_data;
  end

  // Align M bytes of each operand; chunks start at multiples of M within a word
  logic [8*M*CHUNKS-1:0] padded_a;
  logic [8*M*CHUNKS-1:0] padded_b;
  logic [8*M-1:0]        chunk_a;
  logic [8*M-1:0]        chunk_b;
  logic [7:0]            element_low;
  logic [15:0]           element_high;
  logic [8*M-1:0]        side_a;
  logic [8*M-1:0]        side_b;

  assign padded_a = (8*M*CHUNKS)'(operand_a);
  assign padded_b = (8*M*CHUNKS)'(operand_b);

  always_comb begin
    chunk_a = '0;
    chunk_b = '0;
    for (int k = 0; k < CHUNKS; k++) begin
      chunk_a = chunk_a | ({8*M{ck_chunk_select[k]}} & padded_a[8*M*k +: 8*M]);
      chunk_b = chunk_b | ({8*M{ck_chunk_select[k]}} & padded_b[8*M*k +: 8*M]);
    end
  end

  // Select one element: any byte, or a 24-bit score in a 4-byte slot
  always_comb begin
    element_low = 8'd0;
    element_high = 16'd0;
    for (int j = 0; j < 32; j++) begin
      element_low = element_low | ({8{ck_byte_select[j]}} & operand_a[8*j +: 8]);
    end
    for (int k = 0; k < 8; k++) begin
      element_high = element_high | ({16{ck_slot_select[k]}} & operand_a[32*k+8 +: 16]);
    end
  end

  always_comb begin
    if (ck_elem) begin
      side_a = (8*M)'({element_high, element_low});
    end else if (ck_weight) begin
      side_a = weight_bytes;
    end else begin
      side_a = chunk_a;
    end
    side_b = chunk_b;
    for (int i = 0; i < M; i++) begin
      if (4'(i) >= ck_count) begin
        side_a[8*i +: 8] = 8'd0;
        side_b[8*i +: 8] = 8'd0;
      end
    end
  end

  // S0 operand staging
  logic           s0_valid;
  logic           s0_first;
  logic           s0_last;
  logic           s0_elem;
  logic           s0_wide;
  logic [8*M-1:0] s0_a;
  logic [8*M-1:0] s0_b;
  logic           s0_gclk;

  ard_clock_gate u_s0_gate (
    .clk     (clk),
    .en      (ck_valid | rst),
    .test_en (scan_en),
    .gclk    (s0_gclk)
  );

  always_ff @(posedge s0_gclk) begin
    s0_first <= ck_first;
    s0_last <= ck_last;
    s0_wide <= ck_wide;
    s0_a <= side_a;
    s0_b <= side_b;
  end

  // S1 multiply
  logic               p_valid;
  logic               p_first;
  logic               p_last;
  logic signed [15:0] product [M];
  logic               p_gclk;
  logic               s0_mac;

  assign s0_mac = s0_valid && !s0_elem;

  ard_clock_gate u_p_gate (
    .clk     (clk),
    .en      (s0_mac | rst),
    .test_en (scan_en),
    .gclk    (p_gclk)
  );

  always_ff @(posedge p_gclk) begin
    p_first <= s0_first;
    p_last <= s0_last;
    for (int i = 0; i < M; i++) begin
      product[i] <= $signed(s0_a[8*i +: 8]) * $signed(s0_b[8*i +: 8]);
    end
  end

  // S2 adder tree, first level: groups of four
  logic               t1_valid;
  logic               t1_first;
  logic               t1_last;
  logic signed [17:0] group_sum [GROUPS];
  logic signed [17:0] group_next [GROUPS];
  logic               t1_gclk;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = 18'sd0;
      for (int i = 0; i < 4; i++) begin
        if (4 * g + i < M) begin
          group_next[g] = group_next[g] + 18'(product[4 * g + i]);
        end
      end
    end
  end

  ard_clock_gate u_t1_gate (
    .clk     (clk),
    .en      (p_valid | rst),
    .test_en (scan_en),
    .gclk    (t1_gclk)
  );

  always_ff @(posedge t1_gclk) begin
    t1_first <= p_first;
    t1_last <= p_last;
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= group_next[g];
    end
  end

  // S2 adder tree, second level
  logic               t2_valid;
  logic               t2_first;
  logic               t2_last;
  logic signed [19:0] tree_sum;
  logic signed [19:0] tree_next;
  logic               t2_gclk;

  always_comb begin
    tree_next = 20'sd0;
    for (int g = 0; g < GROUPS; g++) begin
      tree_next = tree_next + 20'(group_sum[g]);
    end
  end

  ard_clock_gate u_t2_gate (
    .clk     (clk),
    .en      (t1_valid | rst),
    .test_en (scan_en),
    .gclk    (t2_gclk)
  );

  always_ff @(posedge t2_gclk) begin
    t2_first <= t1_first;
    t2_last <= t1_last;
    tree_sum <= tree_next;
  end

  // S3 accumulate in two 16-bit halves; the low half's carry enters the high half a cycle later
  logic        [31:0] accumulator;
  logic               acc_carry;
  logic        [16:0] acc_low_next;
  logic        [15:0] acc_high_next;
  logic               acc_gclk;
  logic               acc_done;

  assign acc_low_next = {1'b0, t2_first ? 16'd0 : accumulator[15:0]} + {1'b0, tree_sum[15:0]};
  assign acc_high_next = (t2_first ? 16'd0 : accumulator[31:16]) + {{12{tree_sum[19]}}, tree_sum[19:16]} +
                         {15'd0, acc_carry && !t2_first};

  ard_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (t2_valid | rst),
    .test_en (scan_en),
    .gclk    (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    accumulator <= {acc_high_next, acc_low_next[15:0]};
    acc_carry <= acc_low_next[16];
  end

  // Pipeline valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_elem <= 1'b0;
      p_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      s0_valid <= ck_valid;
      s0_elem <= ck_valid && ck_elem;
      p_valid <= s0_mac;
      t1_valid <= p_valid;
      t2_valid <= t1_valid;
      acc_done <= t2_valid && t2_last;
    end
  end

  // Row result for the requantize unit
  logic        s0_element;
  logic [31:0] element_value;
  logic        result_gclk;

  assign s0_element = s0_valid && s0_elem;
  assign element_value = s0_wide ? {{8{s0_a[23]}}, s0_a[23:0]} : {{24{s0_a[7]}}, s0_a[7:0]};

  ard_clock_gate u_result_gate (
    .clk     (clk),
    .en      (acc_done | s0_element | rst),
    .test_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    res_value <= s0_element ? element_value : {accumulator[31:16] + {15'd0, acc_carry}, accumulator[15:0]};
    res_x <= x_byte;
  end

  // Register the write-back bus
  logic        wbq_mine;
  logic [23:0] wbq_data;
  logic        wbq_commit;
  logic [4:0]  wbq_pos;
  logic        wbq_wide;
  logic [23:0] hold_data;
  logic        hold_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wbq_mine <= 1'b0;
      wbq_commit <= 1'b0;
    end else begin
      wbq_mine <= wb_valid;
      wbq_commit <= wb_commit;
    end
  end

  always_ff @(posedge clk) begin
    wbq_data <= wb_data;
    wbq_pos <= wb_pos;
    wbq_wide <= wb_wide;
  end

  ard_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (wbq_mine | rst),
    .test_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_data <= wbq_data;
  end

  // Write packer
  logic         pack_gclk;
  logic         pack_load;
  logic [255:0] pack_next;
  logic [7:0]   pack_shift;

  assign pack_load = emb_here | dest2_pack | dest5_pack_copy | wbq_commit;

  // Place write-back bytes by shift and mask, not by an indexed part-select write. Yosys reads that
  // write as a shift by a negative amount, which Verilator evaluates as zero in the Verilog Yosys writes.
  assign pack_shift = {wbq_pos, 3'b000};

  always_comb begin
    pack_next = pack_word;
    if (emb_here) begin
      if (rx_emb_beat[0]) begin
        pack_next[255:128] = rx_emb_data;
      end else begin
        pack_next[127:0] = rx_emb_data;
      end
    end else if (dest2_pack) begin
      pack_next = cap_word;
    end else if (dest5_pack_copy) begin
      pack_next = rx_copy_word;
    end else if (wbq_wide) begin
      pack_next = (pack_word & ~(256'hff_ffff << pack_shift)) | (256'(hold_data) << pack_shift);
    end else begin
      pack_next = (pack_word & ~(256'hff << pack_shift)) | (256'(hold_data[7:0]) << pack_shift);
    end
  end

  ard_clock_gate u_pack_gate (
    .clk     (clk),
    .en      (pack_load | rst),
    .test_en (scan_en),
    .gclk    (pack_gclk)
  );

  always_ff @(posedge pack_gclk) begin
    pack_word <= pack_next;
  end

endmodule
