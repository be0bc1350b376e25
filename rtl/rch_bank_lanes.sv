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
  logic [4:0]        group_i_plus [GROUPS];
  logic [4:0]        group_i_minus [GROUPS];
  logic [4:0]        group_q_plus [GROUPS];
  logic [4:0]        group_q_minus [GROUPS];
  logic [4:0]        sample_i;
  logic [4:0]        sample_q;
  logic [15:0]       acc_i [LANES];
  logic [15:0]       acc_q [LANES];

  // Widen the sample parts so that -8 negates exactly
  assign sample_i = {sample_in[7], sample_in[7:4]};
  assign sample_q = {sample_in[3], sample_in[3:0]};

  // Copy the sample and its negation once for each group of 16 lanes
  always_ff @(posedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid[g] <= sample_in_valid;
      group_i_plus[g] <= sample_i;
      group_i_minus[g] <= -sample_i;
      group_q_plus[g] <= sample_q;
      group_q_minus[g] <= -sample_q;
    end
  end

  // Add or subtract the sample by the tap's chip, or shift toward the head in the dump.
  // The dump shifts zeros in behind the last lane, so every replay starts from zero without a clear.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int G = l / 16;

    logic [4:0]  part_i;
    logic [4:0]  part_q;
    logic [15:0] next_i;
    logic [15:0] next_q;

    assign part_i = taps[l] ? group_i_minus[G] : group_i_plus[G];
    assign part_q = taps[l] ? group_q_minus[G] : group_q_plus[G];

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
        acc_i[l] <= acc_i[l] + {{11{part_i[4]}}, part_i};
        acc_q[l] <= acc_q[l] + {{11{part_q[4]}}, part_q};
      end else begin
        acc_i[l] <= next_i;
        acc_q[l] <= next_q;
      end
    end
  end

  assign head_i = acc_i[0];
  assign head_q = acc_q[0];

endmodule
