// Charlock-RCH ranging channel

module rch_top (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        pkt_in_valid,
  input  logic [7:0]  pkt_in_data,
  output logic        pkt_in_ready,
  output logic        pkt_out_valid,
  output logic [7:0]  pkt_out_data,
  input  logic        pkt_out_ready,
  output logic [39:0] tlm_phase,
  output logic        tlm_epoch,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        ana_if_p,
  input  logic        ana_if_n,
  output logic        ana_dac_p,
  output logic        ana_dac_n
);

  // Resets
  logic        rst_core_n;
  logic [3:0]  bank_rst_n;

  // Converter
  logic [7:0]  adc_data;
  logic [9:0]  dac_data;

  // Configuration from the register file
  logic        run;
  logic        run_start;
  logic        track;
  logic [31:0] car_freq_value;
  logic        car_freq_wr;
  logic [31:0] if_word;
  logic [31:0] code_rate;
  logic [3:0]  fe_shift;
  logic [17:0] srch_chip;
  logic [17:0] srch_g1;
  logic [17:0] srch_g2;
  logic        srch_start;
  logic [3:0]  srch_dwells;
  logic [17:0] trk_at;
  logic [17:0] trk_chip;
  logic [17:0] trk_g1;
  logic [17:0] trk_g2;
  logic [31:0] trk_phase;
  logic        trk_arm;
  logic [15:0] trk_interval;
  logic [3:0]  trk_k1;
  logic [3:0]  trk_k2;
  logic [3:0]  trk_k3;
  logic [15:0] aid_ratio;
  logic [8:0]  dac_amp;
  logic        overruns_clear;
  logic        result_sent;

  // Front end
  logic        swap;
  logic [18:0] swap_fill;
  logic [15:0] overruns;
  logic        replay_last;
  logic        bcast_valid;
  logic        bcast_first;
  logic        bcast_last;
  logic [7:0]  bcast_sample;
  logic        dump_valid;
  logic [17:0] dump_i;
  logic [17:0] dump_q;

  // Code generator and search sequence
  logic        dwell_active;
  logic        replay_start;
  logic        rep_wr_en;
  logic [7:0]  rep_wr_addr;
  logic [15:0] rep_wr_data;
  logic        ctl_dwell_start;
  logic        ctl_dwell_first;
  logic        ctl_dwell_last;
  logic        srch_searching;
  logic        srch_start_waiting;
  logic        srch_result_waiting;
  logic        srch_start_ignored;
  logic [15:0] dwell_cycles;
  logic [17:0] res_window;
  logic [18:0] res_fill;
  logic [3:0]  res_dwells;

  // Tracking
  logic [31:0] car_freq_live;
  logic [31:0] car_step;
  logic        car_step_valid;
  logic [18:0] code_half;
  logic        trk_armed;
  logic [18:0] code_now;
  logic [31:0] car_live;
  logic [31:0] code_live;
  logic [31:0] trk_prompt;
  logic [17:0] nco_count;
  logic [31:0] nco_phase;
  logic        nco_chip;
  logic        nco_prev_chip;
  logic        nco_epoch;

  // Banks
  logic [3:0]  res_sel;
  logic [3:0]  bank_busy;
  logic [3:0]  bank_busy_q;
  logic [15:0] bank_res_data [4];
  logic [15:0] bank_res_data_q [4];

  // Release the top's reset on the clock
  rch_reset_sync #(
    .STAGES (2)
  ) u_reset_sync (
    .clk_core  (clk_core),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  // Give each bank its own registered reset copy
  rch_reset_sync #(
    .STAGES (1)
  ) u_bank_reset0 (
    .clk_core  (clk_core),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (bank_rst_n[0])
  );

  rch_reset_sync #(
    .STAGES (1)
  ) u_bank_reset1 (
    .clk_core  (clk_core),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (bank_rst_n[1])
  );

  rch_reset_sync #(
    .STAGES (1)
  ) u_bank_reset2 (
    .clk_core  (clk_core),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (bank_rst_n[2])
  );

  rch_reset_sync #(
    .STAGES (1)
  ) u_bank_reset3 (
    .clk_core  (clk_core),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (bank_rst_n[3])
  );

  // Converter macro
  rch_conv u_conv (
    .clk      (clk_core),
    .adc_data (adc_data),
    .dac_data (dac_data),
    .if_p     (ana_if_p),
    .if_n     (ana_if_n),
    .dac_p    (ana_dac_p),
    .dac_n    (ana_dac_n)
  );

  // Front end
  rch_frontend u_frontend (
    .clk_core       (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .adc_data       (adc_data),
    .run            (run),
    .run_start      (run_start),
    .car_freq_live  (car_freq_live),
    .car_step       (car_step),
    .car_step_valid (car_step_valid),
    .code_half      (code_half),
    .fe_shift       (fe_shift),
    .dwell_active   (dwell_active),
    .replay_start   (replay_start),
    .overruns_clear (overruns_clear),
    .swap           (swap),
    .swap_fill      (swap_fill),
    .overruns       (overruns),
    .replay_last    (replay_last),
    .bcast_valid    (bcast_valid),
    .bcast_first    (bcast_first),
    .bcast_last     (bcast_last),
    .bcast_sample   (bcast_sample),
    .dump_valid     (dump_valid),
    .dump_i         (dump_i),
    .dump_q         (dump_q)
  );

  // Code generator and search sequencer
  rch_codegen u_codegen (
    .clk_core            (clk_core),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .srch_chip           (srch_chip),
    .srch_g1             (srch_g1),
    .srch_g2             (srch_g2),
    .srch_start          (srch_start),
    .srch_dwells         (srch_dwells),
    .swap                (swap),
    .swap_fill           (swap_fill),
    .replay_last         (replay_last),
    .bank_busy           (bank_busy_q),
    .result_sent         (result_sent),
    .dwell_active        (dwell_active),
    .replay_start        (replay_start),
    .rep_wr_en           (rep_wr_en),
    .rep_wr_addr         (rep_wr_addr),
    .rep_wr_data         (rep_wr_data),
    .ctl_dwell_start     (ctl_dwell_start),
    .ctl_dwell_first     (ctl_dwell_first),
    .ctl_dwell_last      (ctl_dwell_last),
    .srch_searching      (srch_searching),
    .srch_start_waiting  (srch_start_waiting),
    .srch_result_waiting (srch_result_waiting),
    .srch_start_ignored  (srch_start_ignored),
    .dwell_cycles        (dwell_cycles),
    .res_window          (res_window),
    .res_fill            (res_fill),
    .res_dwells          (res_dwells)
  );

  // Tracking unit
  rch_tracking u_tracking (
    .clk_core       (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .run            (run),
    .run_start      (run_start),
    .track          (track),
    .car_freq_value (car_freq_value),
    .car_freq_wr    (car_freq_wr),
    .if_word        (if_word),
    .code_rate      (code_rate),
    .trk_at         (trk_at),
    .trk_chip       (trk_chip),
    .trk_g1         (trk_g1),
    .trk_g2         (trk_g2),
    .trk_phase      (trk_phase),
    .trk_arm        (trk_arm),
    .trk_interval   (trk_interval),
    .trk_k1         (trk_k1),
    .trk_k2         (trk_k2),
    .trk_k3         (trk_k3),
    .aid_ratio      (aid_ratio),
    .dump_valid     (dump_valid),
    .dump_i         (dump_i),
    .dump_q         (dump_q),
    .car_freq_live  (car_freq_live),
    .car_step       (car_step),
    .car_step_valid (car_step_valid),
    .code_half      (code_half),
    .trk_armed      (trk_armed),
    .code_now       (code_now),
    .car_live       (car_live),
    .code_live      (code_live),
    .trk_prompt     (trk_prompt),
    .nco_count      (nco_count),
    .nco_phase      (nco_phase),
    .nco_chip       (nco_chip),
    .nco_prev_chip  (nco_prev_chip),
    .nco_epoch      (nco_epoch)
  );

  // Downlink regenerator
  rch_regen u_regen (
    .clk_core      (clk_core),
    .rst_n         (rst_core_n),
    .nco_count     (nco_count),
    .nco_phase     (nco_phase),
    .nco_chip      (nco_chip),
    .nco_prev_chip (nco_prev_chip),
    .nco_epoch     (nco_epoch),
    .dac_amp       (dac_amp),
    .dac_data      (dac_data),
    .tlm_phase     (tlm_phase),
    .tlm_epoch     (tlm_epoch)
  );

  // Packets and registers
  rch_packet u_packet (
    .clk_core            (clk_core),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .pkt_in_valid        (pkt_in_valid),
    .pkt_in_data         (pkt_in_data),
    .pkt_in_ready        (pkt_in_ready),
    .pkt_out_valid       (pkt_out_valid),
    .pkt_out_data        (pkt_out_data),
    .pkt_out_ready       (pkt_out_ready),
    .srch_searching      (srch_searching),
    .srch_start_waiting  (srch_start_waiting),
    .srch_result_waiting (srch_result_waiting),
    .srch_start_ignored  (srch_start_ignored),
    .trk_armed           (trk_armed),
    .code_now            (code_now),
    .car_live            (car_live),
    .code_live           (code_live),
    .trk_prompt          (trk_prompt),
    .overruns            (overruns),
    .dwell_cycles        (dwell_cycles),
    .res_window          (res_window),
    .res_fill            (res_fill),
    .res_dwells          (res_dwells),
    .bank_res_data0      (bank_res_data_q[0]),
    .bank_res_data1      (bank_res_data_q[1]),
    .bank_res_data2      (bank_res_data_q[2]),
    .bank_res_data3      (bank_res_data_q[3]),
    .run                 (run),
    .run_start           (run_start),
    .track               (track),
    .car_freq_value      (car_freq_value),
    .car_freq_wr         (car_freq_wr),
    .if_word             (if_word),
    .code_rate           (code_rate),
    .fe_shift            (fe_shift),
    .srch_chip           (srch_chip),
    .srch_g1             (srch_g1),
    .srch_g2             (srch_g2),
    .srch_start          (srch_start),
    .srch_dwells         (srch_dwells),
    .trk_at              (trk_at),
    .trk_chip            (trk_chip),
    .trk_g1              (trk_g1),
    .trk_g2              (trk_g2),
    .trk_phase           (trk_phase),
    .trk_arm             (trk_arm),
    .trk_interval        (trk_interval),
    .trk_k1              (trk_k1),
    .trk_k2              (trk_k2),
    .trk_k3              (trk_k3),
    .aid_ratio           (aid_ratio),
    .dac_amp             (dac_amp),
    .overruns_clear      (overruns_clear),
    .result_sent         (result_sent),
    .res_sel             (res_sel)
  );

  // Search banks
  rch_bank u_bank0 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[0]),
    .bcast_valid     (bcast_valid),
    .bcast_first     (bcast_first),
    .bcast_last      (bcast_last),
    .bcast_sample    (bcast_sample),
    .rep_wr_en       (rep_wr_en),
    .rep_wr_addr     (rep_wr_addr),
    .rep_wr_data     (rep_wr_data),
    .ctl_bank_id     (2'd0),
    .ctl_dwell_start (ctl_dwell_start),
    .ctl_dwell_first (ctl_dwell_first),
    .ctl_dwell_last  (ctl_dwell_last),
    .res_sel         (res_sel),
    .res_busy        (bank_busy[0]),
    .res_data        (bank_res_data[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  rch_bank u_bank1 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[1]),
    .bcast_valid     (bcast_valid),
    .bcast_first     (bcast_first),
    .bcast_last      (bcast_last),
    .bcast_sample    (bcast_sample),
    .rep_wr_en       (rep_wr_en),
    .rep_wr_addr     (rep_wr_addr),
    .rep_wr_data     (rep_wr_data),
    .ctl_bank_id     (2'd1),
    .ctl_dwell_start (ctl_dwell_start),
    .ctl_dwell_first (ctl_dwell_first),
    .ctl_dwell_last  (ctl_dwell_last),
    .res_sel         (res_sel),
    .res_busy        (bank_busy[1]),
    .res_data        (bank_res_data[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  rch_bank u_bank2 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[2]),
    .bcast_valid     (bcast_valid),
    .bcast_first     (bcast_first),
    .bcast_last      (bcast_last),
    .bcast_sample    (bcast_sample),
    .rep_wr_en       (rep_wr_en),
    .rep_wr_addr     (rep_wr_addr),
    .rep_wr_data     (rep_wr_data),
    .ctl_bank_id     (2'd2),
    .ctl_dwell_start (ctl_dwell_start),
    .ctl_dwell_first (ctl_dwell_first),
    .ctl_dwell_last  (ctl_dwell_last),
    .res_sel         (res_sel),
    .res_busy        (bank_busy[2]),
    .res_data        (bank_res_data[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  rch_bank u_bank3 (
    .clk_core        (clk_core),
    .rst_n           (bank_rst_n[3]),
    .bcast_valid     (bcast_valid),
    .bcast_first     (bcast_first),
    .bcast_last      (bcast_last),
    .bcast_sample    (bcast_sample),
    .rep_wr_en       (rep_wr_en),
    .rep_wr_addr     (rep_wr_addr),
    .rep_wr_data     (rep_wr_data),
    .ctl_bank_id     (2'd3),
    .ctl_dwell_start (ctl_dwell_start),
    .ctl_dwell_first (ctl_dwell_first),
    .ctl_dwell_last  (ctl_dwell_last),
    .res_sel         (res_sel),
    .res_busy        (bank_busy[3]),
    .res_data        (bank_res_data[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Register the bank results once at the top
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_busy_q <= '0;
    end else begin
      bank_busy_q <= bank_busy;
    end
  end

  always_ff @(posedge clk_core) begin
    bank_res_data_q <= bank_res_data;
  end

endmodule
