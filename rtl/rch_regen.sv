// Downlink regenerator

module rch_regen (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [17:0] nco_count,
  input  logic [31:0] nco_phase,
  input  logic        nco_chip,
  input  logic        nco_prev_chip,
  input  logic        nco_epoch,
  input  logic [8:0]  dac_amp,
  output logic [9:0]  dac_data,
  output logic [39:0] tlm_phase,
  output logic        tlm_epoch
);

  // Stages from the NCO state to the pins
  localparam int DEPTH = 5;

  logic [39:0] stamp [DEPTH];
  logic        epoch [DEPTH];
  logic [2:0]  sector;
  logic        chip_1;
  logic        same_1;
  logic [8:0]  amp_1;
  logic [8:0]  scaled_2;
  logic [8:0]  amp_2;
  logic        full_2;
  logic        zero_2;
  logic        chip_2;
  logic [8:0]  magnitude_3;
  logic        chip_3;
  logic [9:0]  value_4;

  // Carry the timestamp and the epoch at the same depth as the DAC sample
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        stamp[stage] <= '0;
        epoch[stage] <= 1'b0;
      end
    end else begin
      stamp[0] <= {nco_count, nco_phase[31:10]};
      epoch[0] <= nco_epoch;
      for (int stage = 1; stage < DEPTH; stage++) begin
        stamp[stage] <= stamp[stage-1];
        epoch[stage] <= epoch[stage-1];
      end
    end
  end

  assign tlm_phase = stamp[DEPTH-1];
  assign tlm_epoch = epoch[DEPTH-1];

  // Phase bits 31 to 29 of the captured state
  assign sector = stamp[0][21:19];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      chip_1 <= 1'b0;
      same_1 <= 1'b1;
      amp_1 <= '0;
      scaled_2 <= '0;
      amp_2 <= '0;
      full_2 <= 1'b1;
      zero_2 <= 1'b0;
      chip_2 <= 1'b0;
      magnitude_3 <= '0;
      chip_3 <= 1'b0;
      value_4 <= 10'd512;
      dac_data <= 10'd512;
    end else begin
      // Capture the chips and the amplitude with the state
      chip_1 <= nco_chip;
      same_1 <= nco_chip == nco_prev_chip;
      amp_1 <= dac_amp;

      // Scale the amplitude by 181/256 and decide the shape
      scaled_2 <= 9'((17'(amp_1) * 17'd181) >> 8);
      amp_2 <= amp_1;
      full_2 <= same_1 || sector >= 3'd2;
      zero_2 <= !same_1 && sector == 3'd0;
      chip_2 <= chip_1;

      // Pick the magnitude
      magnitude_3 <= full_2 ? amp_2 : (zero_2 ? 9'd0 : scaled_2);
      chip_3 <= chip_2;

      // Offset by the DAC midscale, chip 1 below it
      value_4 <= chip_3 ? 10'd512 - 10'(magnitude_3) : 10'd512 + 10'(magnitude_3);

      // Drive the converter from a register beside its pins
      dac_data <= value_4;
    end
  end

endmodule
