// Code generator and search sequencer

module rch_codegen (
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
  output logic        dwell_active,
  output logic        replay_start,
  output logic        rep_wr_en,
  output logic [7:0]  rep_wr_addr,
  output logic [15:0] rep_wr_data,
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

  logic        window_load;
  logic        window_from_snapshot;
  logic [17:0] window_chip;
  logic [17:0] window_g1;
  logic [17:0] window_g2;
  logic        load_done;

  // Sequence the dwells
  rch_search_seq u_sequencer (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .srch_chip            (srch_chip),
    .srch_g1              (srch_g1),
    .srch_g2              (srch_g2),
    .srch_start           (srch_start),
    .srch_dwells          (srch_dwells),
    .swap                 (swap),
    .swap_fill            (swap_fill),
    .replay_last          (replay_last),
    .bank_busy            (bank_busy),
    .result_sent          (result_sent),
    .load_done            (load_done),
    .window_load          (window_load),
    .window_from_snapshot (window_from_snapshot),
    .window_chip          (window_chip),
    .window_g1            (window_g1),
    .window_g2            (window_g2),
    .dwell_active         (dwell_active),
    .replay_start         (replay_start),
    .ctl_dwell_start      (ctl_dwell_start),
    .ctl_dwell_first      (ctl_dwell_first),
    .ctl_dwell_last       (ctl_dwell_last),
    .srch_searching       (srch_searching),
    .srch_start_waiting   (srch_start_waiting),
    .srch_result_waiting  (srch_result_waiting),
    .srch_start_ignored   (srch_start_ignored),
    .dwell_cycles         (dwell_cycles),
    .res_window           (res_window),
    .res_fill             (res_fill),
    .res_dwells           (res_dwells)
  );

  // Generate the window into the replica stores
  rch_window_gen u_window (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (window_load),
    .load_snapshot (window_from_snapshot),
    .start_chip    (window_chip),
    .start_g1      (window_g1),
    .start_g2      (window_g2),
    .rep_wr_en     (rep_wr_en),
    .rep_wr_addr   (rep_wr_addr),
    .rep_wr_data   (rep_wr_data),
    .load_done     (load_done)
  );

endmodule
