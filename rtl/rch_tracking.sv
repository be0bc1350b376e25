// Tracking unit

module rch_tracking (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        run_start,
  input  logic        track,
  input  logic [31:0] car_freq_value,
  input  logic        car_freq_wr,
  input  logic [31:0] if_word,
  input  logic [31:0] code_rate,
  input  logic [17:0] trk_at,
  input  logic [17:0] trk_chip,
  input  logic [17:0] trk_g1,
  input  logic [17:0] trk_g2,
  input  logic [31:0] trk_phase,
  input  logic        trk_arm,
  input  logic [15:0] trk_interval,
  input  logic [3:0]  trk_k1,
  input  logic [3:0]  trk_k2,
  input  logic [3:0]  trk_k3,
  input  logic [15:0] aid_ratio,
  input  logic        dump_valid,
  input  logic [17:0] dump_i,
  input  logic [17:0] dump_q,
  output logic [31:0] car_freq_live,
  output logic [31:0] car_step,
  output logic        car_step_valid,
  output logic [18:0] code_half,
  output logic        trk_armed,
  output logic [18:0] code_now,
  output logic [31:0] car_live,
  output logic [31:0] code_live,
  output logic [31:0] trk_prompt,
  output logic [17:0] nco_count,
  output logic [31:0] nco_phase,
  output logic        nco_chip,
  output logic        nco_prev_chip,
  output logic        nco_epoch
);

  logic               next_chip;
  logic               latch_valid;
  logic signed [31:0] latch_ie;
  logic signed [31:0] latch_qe;
  logic               ip_negative;
  logic signed [31:0] latch_qp;
  logic signed [31:0] latch_il;
  logic signed [31:0] latch_ql;

  // Code NCO with the tracking load
  rch_code_nco u_nco (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .run        (run),
    .run_start  (run_start),
    .rate       (code_live),
    .load_at    (trk_at),
    .load_chip  (trk_chip),
    .load_g1    (trk_g1),
    .load_g2    (trk_g2),
    .load_phase (trk_phase),
    .arm        (trk_arm),
    .count      (nco_count),
    .phase      (nco_phase),
    .chip       (nco_chip),
    .prev_chip  (nco_prev_chip),
    .next_chip  (next_chip),
    .epoch      (nco_epoch),
    .armed      (trk_armed)
  );

  // Correlators
  rch_correlators u_correlators (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .run_start   (run_start),
    .half        (nco_phase[31]),
    .chip        (nco_chip),
    .prev_chip   (nco_prev_chip),
    .next_chip   (next_chip),
    .dump_valid  (dump_valid),
    .dump_i      (dump_i),
    .dump_q      (dump_q),
    .interval    (trk_interval),
    .latch_valid (latch_valid),
    .latch_ie    (latch_ie),
    .latch_qe    (latch_qe),
    .ip_negative (ip_negative),
    .latch_qp    (latch_qp),
    .latch_il    (latch_il),
    .latch_ql    (latch_ql),
    .prompt      (trk_prompt)
  );

  // Loop update and live rate words
  rch_loop_update u_loop (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .latch_valid    (latch_valid),
    .latch_ie       (latch_ie),
    .latch_qe       (latch_qe),
    .ip_negative    (ip_negative),
    .latch_qp       (latch_qp),
    .latch_il       (latch_il),
    .latch_ql       (latch_ql),
    .track          (track),
    .car_freq_value (car_freq_value),
    .car_freq_wr    (car_freq_wr),
    .if_word        (if_word),
    .code_rate      (code_rate),
    .k1             (trk_k1),
    .k2             (trk_k2),
    .k3             (trk_k3),
    .aid_ratio      (aid_ratio),
    .car_freq_live  (car_freq_live),
    .car_step       (car_step),
    .car_step_valid (car_step_valid),
    .code_live      (code_live)
  );

  // Show the NCO state to the front end and the registers
  assign code_half = {nco_count, nco_phase[31]};
  assign code_now = {nco_phase[31], nco_count};
  assign car_live = car_freq_live;

endmodule
