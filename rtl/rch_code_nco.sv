// Code NCO and tracking code generators

module rch_code_nco
  import rch_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        run,
  input  logic        run_start,
  input  logic [31:0] rate,
  input  logic [17:0] load_at,
  input  logic [17:0] load_chip,
  input  logic [17:0] load_g1,
  input  logic [17:0] load_g2,
  input  logic [31:0] load_phase,
  input  logic        arm,
  output logic [17:0] count,
  output logic [31:0] phase,
  output logic        chip,
  output logic        prev_chip,
  output logic        next_chip,
  output logic        epoch,
  output logic        armed
);

  localparam logic [17:0] LAST_CHIP = 18'(CODE_LEN - 1);

  logic [17:0] g1;
  logic [17:0] g2;
  logic [31:0] phase_sum;
  logic        carry;
  logic        wrap;
  logic [17:0] count_step;
  logic        fire;
  logic        change;
  logic [17:0] count_next;
  logic [31:0] phase_next;
  logic [17:0] g1_next;
  logic [17:0] g2_next;

  // Advance the phase
  assign {carry, phase_sum} = {1'b0, phase} + {1'b0, rate};

  // Find the next chip count, wrapping after the code's last chip
  assign wrap = count >= LAST_CHIP;
  assign count_step = wrap ? 18'd0 : count + 18'd1;

  // Fire an armed load instead of the advance to its chip count
  assign fire = armed && run && !run_start && carry && count_step == load_at;

  // Choose the next state
  always_comb begin
    count_next = count;
    phase_next = phase;
    g1_next = g1;
    g2_next = g2;
    change = 1'b0;
    if (run_start) begin
      count_next = '0;
      phase_next = '0;
      g1_next = G1_SEED;
      g2_next = G2_SEED;
      change = 1'b1;
    end else if (run) begin
      phase_next = phase_sum;
      if (fire) begin
        count_next = load_chip;
        phase_next = load_phase;
        g1_next = load_g1;
        g2_next = load_g2;
        change = 1'b1;
      end else if (carry) begin
        count_next = count_step;
        g1_next = wrap ? G1_SEED : g1_step(g1);
        g2_next = wrap ? G2_SEED : g2_step(g2);
        change = 1'b1;
      end
    end
  end

  // Hold the NCO state and the chip before each change
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      phase <= '0;
      g1 <= G1_SEED;
      g2 <= G2_SEED;
      prev_chip <= 1'b0;
      epoch <= 1'b0;
    end else begin
      count <= count_next;
      phase <= phase_next;
      g1 <= g1_next;
      g2 <= g2_next;
      if (change) begin
        prev_chip <= chip;
      end
      epoch <= count_next == 18'd0 && count != 18'd0;
    end
  end

  // Arm the load, and disarm it when it fires
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (fire) begin
      armed <= 1'b0;
    end
  end

  // Take the current chip and the one after the next step
  assign chip = g1[0] ^ g2[0];
  assign next_chip = wrap ? G1_SEED[0] ^ G2_SEED[0] : g1[1] ^ g2[1];

endmodule
