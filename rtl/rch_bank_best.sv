// Search bank best four

module rch_bank_best (
  input  logic        clk_dump,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        insert,
  input  logic [31:0] energy_next,
  input  logic [31:0] energy_word,
  input  logic [10:0] phase_next,
  input  logic [3:0]  select,
  output logic [15:0] word
);

  logic [31:0] energy [4];
  logic [10:0] phase [4];
  logic [3:0]  above_high;
  logic [3:0]  equal_high;
  logic [3:0]  above_low;
  logic [3:0]  above;
  logic [10:0] new_phase;

  // Compare the next energy with each entry, in halves
  always_ff @(posedge clk_dump) begin
    for (int i = 0; i < 4; i++) begin
      above_high[i] <= energy_next[31:16] > energy[i][31:16];
      equal_high[i] <= energy_next[31:16] == energy[i][31:16];
      above_low[i] <= energy_next[15:0] > energy[i][15:0];
    end
    new_phase <= phase_next;
  end

  // Place a new entry below every entry of equal or greater energy
  assign above = above_high | (equal_high & above_low);

  always_ff @(posedge clk_dump or negedge reset_n) begin
    if (!reset_n) begin
      energy[0] <= '0;
      phase[0] <= '0;
    end else if (clear) begin
      energy[0] <= '0;
      phase[0] <= '0;
    end else if (insert && above[0]) begin
      energy[0] <= energy_word;
      phase[0] <= new_phase;
    end
  end

  for (genvar i = 1; i < 4; i++) begin : g_entry
    always_ff @(posedge clk_dump or negedge reset_n) begin
      if (!reset_n) begin
        energy[i] <= '0;
        phase[i] <= '0;
      end else if (clear) begin
        energy[i] <= '0;
        phase[i] <= '0;
      end else if (insert && above[i-1]) begin
        energy[i] <= energy[i-1];
        phase[i] <= phase[i-1];
      end else if (insert && above[i]) begin
        energy[i] <= energy_word;
        phase[i] <= new_phase;
      end
    end
  end

  // Select the result word
  always_comb begin
    case (select[1:0])
      2'd0: word = energy[select[3:2]][15:0];
      2'd1: word = energy[select[3:2]][31:16];
      2'd2: word = {5'd0, phase[select[3:2]]};
      default: word = '0;
    endcase
  end

endmodule
