// Search bank lane accumulators

module rch_bank_lanes
  import rch_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_lanes,
  input  logic              reset_n,
  input  logic              sample_in_valid,
  input  logic [7:0]        sample_in,
  input  logic [LANES-1:0]  taps,
  output logic [15:0]       head_i,
  output logic [15:0]       head_q
);

  localparam int GROUPS = (LANES + 15) / 16;

  logic [GROUPS-1:0] group_valid;
  logic [7:0]        group_sample [GROUPS];
  logic [15:0]       acc_i [LANES];
  logic [15:0]       acc_q [LANES];

  // Copy the broadcast sample once for each group of 16 lanes
  always_ff @(posedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid[g] <= sample_in_valid;
      group_sample[g] <= sample_in;
    end
  end

  // Add or subtract the sample by the tap's chip, or shift toward the head in the dump
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int G = l / 16;

    logic        chip;
    logic [15:0] part_i;
    logic [15:0] part_q;
    logic [15:0] next_i;
    logic [15:0] next_q;

    assign chip = taps[l];
    assign part_i = {{12{group_sample[G][7]}}, group_sample[G][7:4]} ^ {16{chip}};
    assign part_q = {{12{group_sample[G][3]}}, group_sample[G][3:0]} ^ {16{chip}};

    if (l == LANES - 1) begin : g_tail
      assign next_i = '0;
      assign next_q = '0;
    end else begin : g_body
      assign next_i = acc_i[l+1];
      assign next_q = acc_q[l+1];
    end

    always_ff @(posedge clk_lanes or negedge reset_n) begin
      if (!reset_n) begin
        acc_i[l] <= '0;
        acc_q[l] <= '0;
      end else if (group_valid[G]) begin
        acc_i[l] <= acc_i[l] + part_i + 16'(chip);
        acc_q[l] <= acc_q[l] + part_q + 16'(chip);
      end else begin
        acc_i[l] <= next_i;
        acc_q[l] <= next_q;
      end
    end
  end

  assign head_i = acc_i[0];
  assign head_q = acc_q[0];

endmodule
