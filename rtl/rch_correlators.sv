// Early, prompt and late correlators

module rch_correlators (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run_start,
  input  logic               half,
  input  logic               chip,
  input  logic               prev_chip,
  input  logic               next_chip,
  input  logic               dump_valid,
  input  logic [17:0]        dump_i,
  input  logic [17:0]        dump_q,
  input  logic [15:0]        interval,
  output logic               latch_valid,
  output logic signed [31:0] latch_ie,
  output logic signed [31:0] latch_qe,
  output logic               ip_negative,
  output logic signed [31:0] latch_qp,
  output logic signed [31:0] latch_il,
  output logic signed [31:0] latch_ql,
  output logic [31:0]        prompt
);

  // Index of each chip in the delay line, and of its I sum
  localparam int EARLY = 2;
  localparam int PROMPT = 1;
  localparam int LATE = 0;

  // Add or subtract a dump by its chip
  function automatic logic [31:0] correlate(input logic [31:0] sum, input logic [17:0] value,
                                            input logic sign);
    correlate = sum + (32'($signed(value)) ^ {32{sign}}) + 32'(sign);
  endfunction

  // Saturate a correlator sum to 16 bits
  function automatic logic [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -32'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  logic [2:0]  chips_now;
  logic [2:0]  chips_delay [3];
  logic [2:0]  chips;
  logic [15:0] dump_count;
  logic        interval_end;
  logic        sum_clk;
  logic        latch_clk;
  logic [31:0] sum [6];
  logic [31:0] sum_next [6];
  logic        latch_enable;

  // Pick the early, prompt and late chips of the current half chip
  assign chips_now[EARLY] = half ? next_chip : chip;
  assign chips_now[PROMPT] = chip;
  assign chips_now[LATE] = half ? chip : prev_chip;

  // Delay the chips by the three edges from a half chip's last NCO state to its dump
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      chips_delay[0] <= '0;
      chips_delay[1] <= '0;
      chips_delay[2] <= '0;
    end else begin
      chips_delay[0] <= chips_now;
      chips_delay[1] <= chips_delay[0];
      chips_delay[2] <= chips_delay[1];
    end
  end

  assign chips = chips_delay[2];

  // Count the dumps of the interval from dump 0
  assign interval_end = 17'(dump_count) + 17'd1 >= 17'(interval);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dump_count <= '0;
    end else if (run_start) begin
      dump_count <= '0;
    end else if (dump_valid) begin
      dump_count <= interval_end ? 16'd0 : dump_count + 16'd1;
    end
  end

  // Correlate the dump with the three chips
  for (genvar lag = 0; lag < 3; lag++) begin : g_lag
    assign sum_next[2*lag] = correlate(sum[2*lag], dump_i, chips[lag]);
    assign sum_next[2*lag+1] = correlate(sum[2*lag+1], dump_q, chips[lag]);
  end

  // Clock the sums only on a dump or a restart. This gate and the latch's
  // also open during reset, so that a simulation whose reset starts low at
  // time zero, with no falling edge, still clears their registers.
  rch_clock_gate u_sum_gate (
    .clk_core    (clk_core),
    .enable      (dump_valid || run_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        sum[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        sum[index] <= run_start || interval_end ? 32'd0 : sum_next[index];
      end
    end
  end

  // Latch the sums and show the prompt pair at the interval end
  assign latch_enable = dump_valid && interval_end && !run_start;

  rch_clock_gate u_latch_gate (
    .clk_core    (clk_core),
    .enable      (latch_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_ie <= '0;
      latch_qe <= '0;
      latch_qp <= '0;
      latch_il <= '0;
      latch_ql <= '0;
      ip_negative <= 1'b0;
      prompt <= '0;
    end else begin
      latch_ie <= sum_next[2*EARLY];
      latch_qe <= sum_next[2*EARLY+1];
      latch_qp <= sum_next[2*PROMPT+1];
      latch_il <= sum_next[2*LATE];
      latch_ql <= sum_next[2*LATE+1];
      ip_negative <= sum_next[2*PROMPT][31];
      prompt <= {saturate16(sum_next[2*PROMPT+1]), saturate16(sum_next[2*PROMPT])};
    end
  end

  // Mark the latch for the loop update
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      latch_valid <= 1'b0;
    end else begin
      latch_valid <= latch_enable;
    end
  end

endmodule
