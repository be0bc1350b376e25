// Search bank

module rch_bank
  import rch_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        bcast_valid,
  input  logic        bcast_first,
  input  logic        bcast_last,
  input  logic [7:0]  bcast_sample,
  input  logic        rep_wr_en,
  input  logic [7:0]  rep_wr_addr,
  input  logic [15:0] rep_wr_data,
  input  logic [1:0]  ctl_bank_id,
  input  logic        ctl_dwell_start,
  input  logic        ctl_dwell_first,
  input  logic        ctl_dwell_last,
  input  logic [3:0]  res_sel,
  output logic        res_busy,
  output logic [15:0] res_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int REPLAY_BITS = $clog2(REPLAYS);
  localparam int BANK_PHASES = LANES * REPLAYS;

  logic        reset_n;
  logic        in_reset;

  logic        in_valid;
  logic        in_last;
  logic [7:0]  in_sample;
  logic        in_rep_en;
  logic [7:0]  in_rep_addr;
  logic [15:0] in_rep_data;
  logic [1:0]  in_bank_id;
  logic        in_start;
  logic        in_first;
  logic        in_last_dwell;
  logic [3:0]  in_sel;

  logic        sample_valid;
  logic        sample_last;
  logic        replay_end;
  logic        replay_done;
  logic [REPLAY_BITS-1:0] replay;
  logic        prime_start;
  logic [10:0] bank_base;

  logic        dumping;
  logic        dump_odd;
  logic [LANE_BITS-1:0] dump_lane;
  logic        dump_busy;

  logic        clk_bank;
  logic        clk_taps;
  logic        clk_lanes;
  logic        clk_dump;
  logic        bank_active;
  logic        taps_busy;

  logic              replica_read;
  logic [7:0]        replica_read_addr;
  logic [15:0]       replica_rdata;
  logic              word_shift;
  logic [LANES-1:0]  taps;
  logic [15:0]       head_i;
  logic [15:0]       head_q;

  logic        energy_cs;
  logic        energy_we;
  logic [8:0]  energy_addr;
  logic [31:0] energy_word;
  logic [31:0] energy_next;
  logic [31:0] energy_rdata;
  logic [8:0]  write_addr;
  logic        write_slot;
  logic        final_write;
  logic [15:0] best_word;

  // Release the bank's reset one edge after the top's copy
  rch_reset_sync #(
    .STAGES (1)
  ) u_reset (
    .clk_core  (clk_core),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // Register the control inputs
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_rep_en <= 1'b0;
      in_bank_id <= '0;
      in_start <= 1'b0;
      in_first <= 1'b0;
      in_last_dwell <= 1'b0;
      in_sel <= '0;
    end else begin
      in_valid <= bcast_valid;
      in_last <= bcast_last;
      in_rep_en <= rep_wr_en;
      in_bank_id <= ctl_bank_id;
      in_start <= ctl_dwell_start;
      in_first <= ctl_dwell_first;
      in_last_dwell <= ctl_dwell_last;
      in_sel <= res_sel;
    end
  end

  // Register the data inputs
  always_ff @(posedge clk_core) begin
    in_sample <= bcast_sample;
    in_rep_addr <= rep_wr_addr;
    in_rep_data <= rep_wr_data;
  end

  // Raise busy as the first sample is taken, drop it with the last write and insertion
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      res_busy <= 1'b0;
    end else begin
      res_busy <= bcast_first | (res_busy & ~final_write);
    end
  end

  // Register the result word
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      res_data <= '0;
    end else begin
      res_data <= best_word;
    end
  end

  assign scan_out = '0;

  // Stage the sample controls beside the lane copies
  always_ff @(posedge clk_bank or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_last <= in_valid & in_last;
    end
  end

  assign replay_end = sample_valid & sample_last;

  // Count replays and prime the replica for the next one
  always_comb begin
    case (in_bank_id)
      2'd0: bank_base = 11'd0;
      2'd1: bank_base = 11'(BANK_PHASES);
      2'd2: bank_base = 11'(2 * BANK_PHASES);
      default: bank_base = 11'(3 * BANK_PHASES);
    endcase
  end

  assign prime_start = in_start | (replay_done & (replay != REPLAY_BITS'(REPLAYS - 1)));

  always_ff @(posedge clk_bank or negedge reset_n) begin
    if (!reset_n) begin
      replay_done <= 1'b0;
      replay <= '0;
    end else begin
      replay_done <= replay_end;
      if (in_start) begin
        replay <= '0;
      end else if (prime_start) begin
        replay <= replay + 1'b1;
      end
    end
  end

  // Shift the lanes out, one every two cycles, after the last sample
  always_ff @(posedge clk_bank or negedge reset_n) begin
    if (!reset_n) begin
      dumping <= 1'b0;
      dump_odd <= 1'b0;
      dump_lane <= '0;
    end else if (replay_end) begin
      dumping <= 1'b1;
      dump_odd <= 1'b0;
      dump_lane <= '0;
    end else if (dumping) begin
      dump_odd <= ~dump_odd;
      if (dump_odd) begin
        dump_lane <= dump_lane + 1'b1;
      end
      if (dump_odd && (dump_lane == LANE_BITS'(LANES - 1))) begin
        dumping <= 1'b0;
      end
    end
  end

  // Mark reset from a register, so that the gate enables below see no path
  // from the reset pin, which in the test modes arrives late in the cycle
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Gate the bank's control registers while no window load, dwell or dump is in progress.
  // The port registers, the reset marker and the memories stay on the free clock, so that a
  // start is seen. The three gates below take the free clock beside this one rather than
  // behind it: their enables lie inside this one's, and a second gate in series put 0.44 ns
  // more insertion delay on the lanes.
  assign bank_active = in_reset | in_start | in_rep_en | in_valid | sample_valid | replay_done
                     | dumping | dump_busy | taps_busy;

  rch_clock_gate u_gate_bank (
    .clk_core    (clk_core),
    .enable      (bank_active),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  // Gate the replica taps, the accumulators and the dump path.
  // The lane and dump gates also open during reset, because a simulator sees no reset edge at
  // time zero and would otherwise leave the registers behind a closed gate uncleared.
  rch_clock_gate u_gate_taps (
    .clk_core    (clk_core),
    .enable      (word_shift | sample_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_taps)
  );

  rch_clock_gate u_gate_lanes (
    .clk_core    (clk_core),
    .enable      (sample_valid | (dumping & dump_odd) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_lanes)
  );

  rch_clock_gate u_gate_dump (
    .clk_core    (clk_core),
    .enable      (dump_busy | (in_start & in_last_dwell) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_dump)
  );

  // Keep the window, written in the load and read for the taps
  rch_sram_256x16 u_replica (
    .clk_core (clk_core),
    .cs       (in_rep_en | replica_read),
    .we       (in_rep_en),
    .addr     (in_rep_en ? in_rep_addr : replica_read_addr),
    .wdata    (in_rep_data),
    .rdata    (replica_rdata)
  );

  rch_bank_replica u_taps (
    .clk_core     (clk_bank),
    .clk_taps     (clk_taps),
    .reset_n      (reset_n),
    .prime_start  (prime_start),
    .dwell_start  (in_start),
    .bank_base    (bank_base),
    .sample_shift (sample_valid),
    .read_data    (replica_rdata),
    .read_en      (replica_read),
    .read_addr    (replica_read_addr),
    .word_shift   (word_shift),
    .busy         (taps_busy),
    .taps         (taps)
  );

  // Accumulate the samples in the lanes
  rch_bank_lanes u_lanes (
    .clk_core        (clk_bank),
    .clk_lanes       (clk_lanes),
    .reset_n         (reset_n),
    .sample_in_valid (in_valid),
    .sample_in       (in_sample),
    .taps            (taps),
    .head_i          (head_i),
    .head_q          (head_q)
  );

  // Keep the energies, read and written on alternate cycles of the dump
  rch_sram_512x32 u_energy (
    .clk_core (clk_core),
    .cs       (energy_cs),
    .we       (energy_we),
    .addr     (energy_addr),
    .wdata    (energy_word),
    .rdata    (energy_rdata)
  );

  rch_bank_dump u_dump (
    .clk_core    (clk_bank),
    .clk_dump    (clk_dump),
    .reset_n     (reset_n),
    .dwell_start (in_start),
    .dwell_first (in_first),
    .dump_start  (replay_end),
    .dumping     (dumping),
    .dump_odd    (dump_odd),
    .head_i      (head_i),
    .head_q      (head_q),
    .read_data   (energy_rdata),
    .busy        (dump_busy),
    .energy_cs   (energy_cs),
    .energy_we   (energy_we),
    .energy_addr (energy_addr),
    .energy_word (energy_word),
    .energy_next (energy_next),
    .write_addr  (write_addr),
    .write_slot  (write_slot),
    .final_write (final_write)
  );

  // Keep the best four of the last dwell
  rch_bank_best u_best (
    .clk_dump    (clk_dump),
    .reset_n     (reset_n),
    .clear       (in_start & in_last_dwell),
    .insert      (write_slot & in_last_dwell),
    .energy_next (energy_next),
    .energy_word (energy_word),
    .phase_next  (bank_base + 11'(write_addr)),
    .select      (in_sel),
    .word        (best_word)
  );

endmodule
