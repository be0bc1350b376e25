// Held-word replay reader, a deliberately late variant for the latency check's failing case

module rch_replay_reader (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        replay_start,
  input  logic        search_store,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        read_enable,
  output logic        read_store,
  output logic [8:0]  read_address,
  output logic        replay_last,
  output logic        bcast_valid,
  output logic        bcast_first,
  output logic        bcast_last,
  output logic [7:0]  bcast_sample
);

  logic [10:0] sample_index;
  logic        reading;
  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_store;
  logic [1:0]  fetch_lane;
  logic [31:0] word0;
  logic [31:0] word1;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_store;
  logic [1:0]  word_lane;
  logic [31:0] word;

  // Step through the stored samples on consecutive cycles
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_store <= 1'b0;
      sample_index <= '0;
      replay_last <= 1'b0;
    end else if (replay_start) begin
      reading <= 1'b1;
      read_store <= search_store;
      sample_index <= '0;
      replay_last <= 1'b0;
    end else if (reading) begin
      reading <= sample_index != 11'd2047;
      sample_index <= sample_index + 11'd1;
      replay_last <= sample_index == 11'd2046;
    end
  end

  // Read each word once, at its first sample, and let the store output hold
  // it for the other three. Sample 3 of a word then reaches the banks 6
  // cycles after the read, while the registers from the store output to the
  // banks are the same three as in the design.
  assign read_enable = reading && sample_index[1:0] == 2'd0;
  assign read_address = sample_index[10:2];

  // Capture both store outputs beside their pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word0 <= '0;
      word1 <= '0;
    end else begin
      word0 <= read_data0;
      word1 <= read_data1;
    end
  end

  // Follow each read to the broadcast register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_store <= 1'b0;
      fetch_lane <= '0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_store <= 1'b0;
      word_lane <= '0;
      bcast_valid <= 1'b0;
      bcast_first <= 1'b0;
      bcast_last <= 1'b0;
    end else begin
      fetch_valid <= reading;
      fetch_first <= reading && sample_index == 11'd0;
      fetch_last <= replay_last;
      fetch_store <= read_store;
      fetch_lane <= sample_index[1:0];
      word_valid <= fetch_valid;
      word_first <= fetch_first;
      word_last <= fetch_last;
      word_store <= fetch_store;
      word_lane <= fetch_lane;
      bcast_valid <= word_valid;
      bcast_first <= word_first;
      bcast_last <= word_last;
    end
  end

  // Select the sample into the broadcast register
  assign word = word_store ? word1 : word0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bcast_sample <= '0;
    end else if (word_valid) begin
      bcast_sample <= word[8*word_lane+:8];
    end
  end

endmodule
