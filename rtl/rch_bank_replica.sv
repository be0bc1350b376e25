// Search bank replica shift register

module rch_bank_replica
  import rch_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_taps,
  input  logic             reset_n,
  input  logic             prime_start,
  input  logic             dwell_start,
  input  logic [10:0]      bank_base,
  input  logic             sample_shift,
  input  logic [15:0]      read_data,
  output logic             read_en,
  output logic [7:0]       read_addr,
  output logic             word_shift,
  output logic             busy,
  output logic [LANES-1:0] taps
);

  localparam int SLOTS = (LANES + 31) / 32;
  localparam int SPAN = 32 * SLOTS;
  localparam int PRIME_READS = SLOTS + 3;
  localparam int PRIME_LAST = SLOTS + 3;

  logic [10:0]        base;
  logic [10:0]        next_base;
  logic [4:0]         offset;
  logic               priming;
  logic [2:0]         prime_count;
  logic               prime_read;
  logic               stream_read;
  logic               captured;
  logic [4:0]         shift_count;
  logic               reload;
  logic [15:0]        word_now;
  logic [15:0]        word_prev;
  logic [31:0]        chip_pair;
  logic [63:0]        half_pair;
  logic [31:0]        aligned;
  logic [SPAN+31:0]   chain;

  // Choose the phase base of the replay to prime
  assign next_base = dwell_start ? bank_base : base + 11'(LANES);

  // Issue the priming reads, then one read after each word reload.
  // Priming ends SLOTS + 5 edges after the registered dwell start, in time for a first sample
  // 8 cycles later while LANES is at most 128. The reads run one word ahead of the taps, so the
  // last reads of a replay fetch words beyond the window that no lane uses.
  assign prime_read = priming && (prime_count < 3'(PRIME_READS));
  assign read_en = prime_read | stream_read;
  assign word_shift = priming && (prime_count >= 3'd3);
  assign reload = word_shift | (sample_shift && (shift_count == 5'd31));

  // Report pending reads and captures to the bank's clock gate
  assign busy = priming | stream_read | captured;

  // Sequence priming and the read pointer
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      base <= '0;
      offset <= '0;
      read_addr <= '0;
      priming <= 1'b0;
      prime_count <= '0;
      shift_count <= '0;
      stream_read <= 1'b0;
      captured <= 1'b0;
    end else begin
      stream_read <= sample_shift && (shift_count == 5'd31);
      captured <= read_en;
      if (prime_start) begin
        base <= next_base;
        offset <= next_base[4:0];
        read_addr <= {2'b00, next_base[10:5]};
        priming <= 1'b1;
        prime_count <= '0;
        shift_count <= '0;
      end else begin
        if (read_en) begin
          read_addr <= read_addr + 8'd1;
        end
        if (priming) begin
          prime_count <= prime_count + 3'd1;
        end
        if (priming && (prime_count == 3'(PRIME_LAST))) begin
          priming <= 1'b0;
        end
        if (sample_shift) begin
          shift_count <= shift_count + 5'd1;
        end
      end
    end
  end

  // Capture each store word and keep the one before it
  always_ff @(posedge clk_core) begin
    word_now <= read_data;
    if (captured) begin
      word_prev <= word_now;
    end
  end

  // Align two words to the phase base, two half chips per chip
  assign chip_pair = {word_now, word_prev};

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      half_pair[2*c] = chip_pair[c];
      half_pair[2*c+1] = chip_pair[c];
    end
  end

  assign aligned = 32'(half_pair >> offset);

  // Shift one half chip per sample, or one word while priming
  always_ff @(posedge clk_taps) begin
    for (int i = 0; i < SPAN; i++) begin
      chain[i] <= word_shift ? chain[i+32] : chain[i+1];
    end
    chain[SPAN+31:SPAN] <= reload ? aligned : {1'b0, chain[SPAN+31:SPAN+1]};
  end

  assign taps = chain[LANES-1:0];

endmodule
