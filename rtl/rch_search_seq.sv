// Search sequencer

module rch_search_seq
  import rch_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [17:0] srch_chip,
  input  logic [17:0] srch_g1,
  input  logic [17:0] srch_g2,
  input  logic        srch_start,
  input  logic [3:0]  srch_dwells,
  input  logic        swap,
  input  logic [18:0] swap_fill,
  input  logic        replay_last,
  input  logic [3:0]  bank_busy,
  input  logic        result_sent,
  input  logic        load_done,
  output logic        window_load,
  output logic        window_from_snapshot,
  output logic [17:0] window_chip,
  output logic [17:0] window_g1,
  output logic [17:0] window_g2,
  output logic        dwell_active,
  output logic        replay_start,
  output logic        ctl_dwell_start,
  output logic        ctl_dwell_first,
  output logic        ctl_dwell_last,
  output logic        srch_searching,
  output logic        srch_start_waiting,
  output logic        srch_result_waiting,
  output logic        srch_start_ignored,
  output logic [15:0] dwell_cycles,
  output logic [17:0] res_window,
  output logic [18:0] res_fill,
  output logic [3:0]  res_dwells
);

  localparam int REPLAY_BITS = $clog2(REPLAYS);

  // Cycles from ctl_dwell_start to replay_start. With the replay reader's
  // two edges to its first read and three more to the banks, the first
  // bcast_first reaches the banks 8 edges after ctl_dwell_start.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETTLE,
    REPLAY,
    DRAIN,
    BETWEEN
  } state_t;

  state_t                 state;
  logic [2:0]             settle_count;
  logic [REPLAY_BITS-1:0] replay_index;
  logic [3:0]             dwell_index;
  logic [3:0]             start_dwells;
  logic [15:0]            dwell_count;
  logic                   search_begin;
  logic                   load_request;
  logic                   banks_idle;
  logic                   start_take;
  logic                   last_drain;
  logic                   in_reset;
  logic                   start_clk;
  logic                   result_clk;

  // Begin a remembered search at the first swap once the last result is out
  assign search_begin = state == IDLE && swap && srch_start_waiting && !srch_result_waiting;

  // Load the window at each dwell's swap
  assign load_request = search_begin || (state == BETWEEN && swap);

  // Register the load ahead of the window generator. The swap comes from
  // the fill unit in the neck, and its decision fanned out to about 110
  // generator registers in the same cycle, 0.47 ns past the period in
  // run R11.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      window_load <= 1'b0;
      window_from_snapshot <= 1'b0;
    end else begin
      window_load <= load_request;
      window_from_snapshot <= state == BETWEEN;
    end
  end

  // Refuse a start while another one waits
  assign srch_start_ignored = srch_start && srch_start_waiting;

  assign banks_idle = bank_busy == 4'd0;

  // Mark reset from a register, so that no gate enable sees the reset pin
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Gate the start parameters and the result reference between their loads.
  // Both gates also open during reset, because a simulator sees no reset
  // edge at time zero and would leave their registers uncleared.
  assign start_take = srch_start && !srch_start_waiting;
  assign last_drain = state == DRAIN && replay_index == REPLAY_BITS'(REPLAYS - 1);

  rch_clock_gate u_start_gate (
    .clk_core    (clk_core),
    .enable      (start_take | in_reset),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  rch_clock_gate u_result_gate (
    .clk_core    (clk_core),
    .enable      (search_begin | last_drain | in_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Remember one start with its parameters
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      srch_start_waiting <= 1'b0;
    end else if (start_take) begin
      srch_start_waiting <= 1'b1;
    end else if (search_begin) begin
      srch_start_waiting <= 1'b0;
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_chip <= '0;
      window_g1 <= G1_SEED;
      window_g2 <= G2_SEED;
      start_dwells <= '0;
    end else if (start_take) begin
      window_chip <= srch_chip;
      window_g1 <= srch_g1;
      window_g2 <= srch_g2;
      start_dwells <= srch_dwells;
    end
  end

  // Keep the result reference of the running search
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_window <= '0;
      res_fill <= '0;
      res_dwells <= '0;
      dwell_cycles <= '0;
    end else begin
      if (search_begin) begin
        res_window <= window_chip;
        res_fill <= swap_fill;
        res_dwells <= start_dwells;
      end
      if (last_drain && banks_idle) begin
        dwell_cycles <= dwell_count;
      end
    end
  end

  // Count the dwell from its swap
  always_ff @(posedge clk_core) begin
    if (load_request) begin
      dwell_count <= 16'd2;
    end else begin
      dwell_count <= dwell_count + 16'd1;
    end
  end

  // Step through load, replays and drains
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      replay_index <= '0;
      dwell_index <= '0;
      dwell_active <= 1'b0;
      replay_start <= 1'b0;
      ctl_dwell_start <= 1'b0;
      ctl_dwell_first <= 1'b0;
      ctl_dwell_last <= 1'b0;
      srch_searching <= 1'b0;
      srch_result_waiting <= 1'b0;
    end else begin
      replay_start <= 1'b0;
      ctl_dwell_start <= 1'b0;

      // Clear the result once its packet is out
      if (result_sent) begin
        srch_result_waiting <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (search_begin) begin
            state <= LOAD;
            dwell_index <= '0;
            dwell_active <= 1'b1;
            srch_searching <= 1'b1;
          end
        end

        LOAD: begin
          if (load_done) begin
            state <= SETTLE;
            settle_count <= SETTLE_CYCLES;
            replay_index <= '0;
            ctl_dwell_start <= 1'b1;
            ctl_dwell_first <= dwell_index == 4'd0;
            ctl_dwell_last <= dwell_index == res_dwells - 4'd1;
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            state <= REPLAY;
            replay_start <= 1'b1;
          end
        end

        REPLAY: begin
          if (replay_last) begin
            state <= DRAIN;
          end
        end

        // Wait after the last read until every bank has finished its dump
        DRAIN: begin
          if (banks_idle) begin
            if (replay_index != REPLAY_BITS'(REPLAYS - 1)) begin
              state <= REPLAY;
              replay_index <= replay_index + 1'b1;
              replay_start <= 1'b1;
            end else if (ctl_dwell_last) begin
              state <= IDLE;
              dwell_active <= 1'b0;
              srch_searching <= 1'b0;
              srch_result_waiting <= 1'b1;
            end else begin
              state <= BETWEEN;
              dwell_active <= 1'b0;
              dwell_index <= dwell_index + 4'd1;
            end
          end
        end

        BETWEEN: begin
          if (swap) begin
            state <= LOAD;
            dwell_active <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
