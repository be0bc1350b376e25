// Replica window generator

module rch_window_gen
  import rch_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        load_snapshot,
  input  logic [17:0] start_chip,
  input  logic [17:0] start_g1,
  input  logic [17:0] start_g2,
  output logic        rep_wr_en,
  output logic [7:0]  rep_wr_addr,
  output logic [15:0] rep_wr_data,
  output logic        load_done
);

  typedef logic [15:0][17:0] restart_table_t;

  // Index of the word that holds the code's last chip
  localparam logic [13:0] LAST_WORD = 14'(CODE_LEN / 16 - 1);

  // Step the first generator sixteen chips
  function automatic logic [17:0] g1_step16(input logic [17:0] state);
    logic [17:0] value;
    value = state;
    for (int step = 0; step < 16; step++) begin
      value = g1_step(value);
    end
    return value;
  endfunction

  // Step the second generator sixteen chips
  function automatic logic [17:0] g2_step16(input logic [17:0] state);
    logic [17:0] value;
    value = state;
    for (int step = 0; step < 16; step++) begin
      value = g2_step(value);
    end
    return value;
  endfunction

  // List the first generator's states at chips 0 to 15
  function automatic restart_table_t g1_restart_table();
    logic [17:0] value;
    value = G1_SEED;
    for (int chip = 0; chip < 16; chip++) begin
      g1_restart_table[chip] = value;
      value = g1_step(value);
    end
  endfunction

  // List the second generator's states at chips 0 to 15
  function automatic restart_table_t g2_restart_table();
    logic [17:0] value;
    value = G2_SEED;
    for (int chip = 0; chip < 16; chip++) begin
      g2_restart_table[chip] = value;
      value = g2_step(value);
    end
  endfunction

  localparam restart_table_t G1_RESTART = g1_restart_table();
  localparam restart_table_t G2_RESTART = g2_restart_table();
  localparam logic [15:0] SEED_CHIPS = G1_SEED[15:0] ^ G2_SEED[15:0];

  // Mark the word bits that lie past the code end
  function automatic logic [15:0] wrap_mask(input logic [3:0] offset);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      wrap_mask[bit_index] = (bit_index + 32'(offset)) >= 16;
    end
  endfunction

  // Place the restarted code's first chips past the code end
  function automatic logic [15:0] wrap_chips(input logic [3:0] offset);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      wrap_chips[bit_index] = SEED_CHIPS[(bit_index + 32'(offset)) % 16];
    end
  endfunction

  logic        active;
  logic [6:0]  word_index;
  logic [17:0] chip;
  logic [17:0] state1;
  logic [17:0] state2;
  logic        at_end;
  logic [15:0] mask;
  logic [15:0] restart_chips;
  logic [17:0] snapshot_chip;
  logic [17:0] snapshot_g1;
  logic [17:0] snapshot_g2;
  logic [17:0] source_chip;
  logic [17:0] source_g1;
  logic [17:0] source_g2;
  logic [17:0] chip_next;
  logic [17:0] state1_next;
  logic [17:0] state2_next;
  logic        at_end_next;
  logic [15:0] word;
  logic        in_reset;
  logic        step_clk;
  logic        snapshot_clk;
  logic        count_clk;

  // Select the window start
  assign source_chip = load_snapshot ? snapshot_chip : start_chip;
  assign source_g1 = load_snapshot ? snapshot_g1 : start_g1;
  assign source_g2 = load_snapshot ? snapshot_g2 : start_g2;

  // Advance one word, restarting from the seeds inside the last word.
  // The chip count keeps its low four bits across the restart, since the
  // code length is a multiple of 16.
  always_comb begin
    if (load) begin
      chip_next = source_chip;
      state1_next = source_g1;
      state2_next = source_g2;
      at_end_next = source_chip[17:4] == LAST_WORD;
    end else if (at_end) begin
      chip_next = {14'd0, chip[3:0]};
      state1_next = G1_RESTART[chip[3:0]];
      state2_next = G2_RESTART[chip[3:0]];
      at_end_next = 1'b0;
    end else begin
      chip_next = {chip[17:4] + 14'd1, chip[3:0]};
      state1_next = g1_step16(state1);
      state2_next = g2_step16(state2);
      at_end_next = chip[17:4] == LAST_WORD - 14'd1;
    end
  end

  // Mark reset from a register, so that no gate enable sees the reset pin
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Gate the generators, the snapshot and the word count between windows.
  // The count's gate also opens during reset, because a simulator sees no
  // reset edge at time zero and would leave its registers uncleared.
  rch_clock_gate u_step_gate (
    .clk_core    (clk_core),
    .enable      (load | active),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  rch_clock_gate u_snapshot_gate (
    .clk_core    (clk_core),
    .enable      (active & (word_index == 7'd64)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  rch_clock_gate u_count_gate (
    .clk_core    (clk_core),
    .enable      (load | active | in_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Step the generators
  always_ff @(posedge step_clk) begin
    chip <= chip_next;
    state1 <= state1_next;
    state2 <= state2_next;
    at_end <= at_end_next;
    mask <= at_end_next ? wrap_mask(chip_next[3:0]) : 16'd0;
    restart_chips <= wrap_chips(chip_next[3:0]);
  end

  // Count the window words
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word_index <= '0;
    end else if (load) begin
      active <= 1'b1;
      word_index <= '0;
    end else if (active) begin
      active <= word_index != 7'd127;
      word_index <= word_index + 7'd1;
    end
  end

  // Keep the state at chip 1,024 for the next window
  always_ff @(posedge snapshot_clk) begin
    snapshot_chip <= chip;
    snapshot_g1 <= state1;
    snapshot_g2 <= state2;
  end

  // Form the word from both generators and the restart chips
  assign word = ((state1[15:0] ^ state2[15:0]) & ~mask) | (restart_chips & mask);

  // Drive the replica stores
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rep_wr_en <= 1'b0;
      load_done <= 1'b0;
    end else begin
      rep_wr_en <= active;
      load_done <= active && word_index == 7'd127;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_wr_addr <= '0;
      rep_wr_data <= '0;
    end else if (active) begin
      rep_wr_addr <= {1'b0, word_index};
      rep_wr_data <= word;
    end
  end

endmodule
