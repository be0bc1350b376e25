// Packet unit

module rch_packet #(
  parameter logic [7:0] LAYOUT_REVISION = 8'h02
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pkt_in_valid,
  input  logic [7:0]  pkt_in_data,
  output logic        pkt_in_ready,
  output logic        pkt_out_valid,
  output logic [7:0]  pkt_out_data,
  input  logic        pkt_out_ready,
  input  logic        srch_searching,
  input  logic        srch_start_waiting,
  input  logic        srch_result_waiting,
  input  logic        srch_start_ignored,
  input  logic        trk_armed,
  input  logic [18:0] code_now,
  input  logic [31:0] car_live,
  input  logic [31:0] code_live,
  input  logic [31:0] trk_prompt,
  input  logic [15:0] overruns,
  input  logic [15:0] dwell_cycles,
  input  logic [17:0] res_window,
  input  logic [18:0] res_fill,
  input  logic [3:0]  res_dwells,
  input  logic [15:0] bank_res_data0,
  input  logic [15:0] bank_res_data1,
  input  logic [15:0] bank_res_data2,
  input  logic [15:0] bank_res_data3,
  output logic        run,
  output logic        run_start,
  output logic        track,
  output logic [31:0] car_freq_value,
  output logic        car_freq_wr,
  output logic [31:0] if_word,
  output logic [31:0] code_rate,
  output logic [3:0]  fe_shift,
  output logic [17:0] srch_chip,
  output logic [17:0] srch_g1,
  output logic [17:0] srch_g2,
  output logic        srch_start,
  output logic [3:0]  srch_dwells,
  output logic [17:0] trk_at,
  output logic [17:0] trk_chip,
  output logic [17:0] trk_g1,
  output logic [17:0] trk_g2,
  output logic [31:0] trk_phase,
  output logic        trk_arm,
  output logic [15:0] trk_interval,
  output logic [3:0]  trk_k1,
  output logic [3:0]  trk_k2,
  output logic [3:0]  trk_k3,
  output logic [15:0] aid_ratio,
  output logic [8:0]  dac_amp,
  output logic        overruns_clear,
  output logic        result_sent,
  output logic [3:0]  res_sel
);

  logic        response_loaded;
  logic        write_valid;
  logic        read_valid;
  logic        bad_opcode;
  logic [7:0]  address;
  logic [31:0] data;
  logic        read_capture;
  logic [31:0] read_data;

  // Parse the command stream
  rch_packet_rx u_receiver (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .pkt_in_valid    (pkt_in_valid),
    .pkt_in_data     (pkt_in_data),
    .pkt_in_ready    (pkt_in_ready),
    .response_loaded (response_loaded),
    .write_valid     (write_valid),
    .read_valid      (read_valid),
    .bad_opcode      (bad_opcode),
    .address         (address),
    .data            (data)
  );

  // Hold the registers and status
  rch_regfile #(
    .LAYOUT_REVISION (LAYOUT_REVISION)
  ) u_registers (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write_valid         (write_valid),
    .read_valid          (read_valid),
    .bad_opcode          (bad_opcode),
    .address             (address),
    .data                (data),
    .srch_searching      (srch_searching),
    .srch_start_waiting  (srch_start_waiting),
    .srch_result_waiting (srch_result_waiting),
    .srch_start_ignored  (srch_start_ignored),
    .result_sent         (result_sent),
    .trk_armed           (trk_armed),
    .code_now            (code_now),
    .car_live            (car_live),
    .code_live           (code_live),
    .trk_prompt          (trk_prompt),
    .overruns            (overruns),
    .dwell_cycles        (dwell_cycles),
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
    .read_capture        (read_capture),
    .read_data           (read_data)
  );

  // Send responses and search results
  rch_packet_tx u_sender (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .pkt_out_ready       (pkt_out_ready),
    .pkt_out_valid       (pkt_out_valid),
    .pkt_out_data        (pkt_out_data),
    .read_capture        (read_capture),
    .read_address        (address),
    .read_data           (read_data),
    .response_loaded     (response_loaded),
    .srch_result_waiting (srch_result_waiting),
    .res_window          (res_window),
    .res_fill            (res_fill),
    .res_dwells          (res_dwells),
    .result_sent         (result_sent),
    .res_sel             (res_sel),
    .bank_res_data0      (bank_res_data0),
    .bank_res_data1      (bank_res_data1),
    .bank_res_data2      (bank_res_data2),
    .bank_res_data3      (bank_res_data3)
  );

endmodule
