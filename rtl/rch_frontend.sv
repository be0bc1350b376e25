// Front end

module rch_frontend (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  adc_data,
  input  logic        run,
  input  logic        run_start,
  input  logic [31:0] car_freq_live,
  input  logic [31:0] car_step,
  input  logic        car_step_valid,
  input  logic [18:0] code_half,
  input  logic [3:0]  fe_shift,
  input  logic        dwell_active,
  input  logic        replay_start,
  input  logic        overruns_clear,
  output logic        swap,
  output logic [18:0] swap_fill,
  output logic [15:0] overruns,
  output logic        replay_last,
  output logic        bcast_valid,
  output logic        bcast_first,
  output logic        bcast_last,
  output logic [7:0]  bcast_sample,
  output logic        dump_valid,
  output logic [17:0] dump_i,
  output logic [17:0] dump_q
);

  logic [3:0]  phase_index;
  logic [18:0] dump_half;
  logic        write_enable;
  logic        write_store;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        fill_store;
  logic        read_enable;
  logic        read_store;
  logic [8:0]  read_address;
  logic [1:0]  store_write;
  logic [1:0]  store_select;
  logic [8:0]  store_address [2];
  logic [31:0] store_data [2];

  // Carrier NCO
  rch_carrier_nco u_carrier (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .run         (run),
    .run_start   (run_start),
    .frequency   (car_freq_live),
    .step        (car_step),
    .step_valid  (car_step_valid),
    .phase_index (phase_index)
  );

  // Mixer and integrate-and-dump
  rch_mix_dump u_mix (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .adc_data    (adc_data),
    .run         (run),
    .phase_index (phase_index),
    .code_half   (code_half),
    .dump_valid  (dump_valid),
    .dump_i      (dump_i),
    .dump_q      (dump_q),
    .dump_half   (dump_half)
  );

  // Quantizer, packing and store fill
  rch_store_fill u_fill (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .dump_valid     (dump_valid),
    .dump_i         (dump_i),
    .dump_q         (dump_q),
    .dump_half      (dump_half),
    .fe_shift       (fe_shift),
    .dwell_active   (dwell_active),
    .overruns_clear (overruns_clear),
    .write_enable   (write_enable),
    .write_store    (write_store),
    .write_address  (write_address),
    .write_data     (write_data),
    .fill_store     (fill_store),
    .swap           (swap),
    .swap_fill      (swap_fill),
    .overruns       (overruns)
  );

  // Replay reader and broadcast register
  rch_replay_reader u_replay (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .replay_start (replay_start),
    .search_store (!fill_store),
    .read_data0   (store_data[0]),
    .read_data1   (store_data[1]),
    .read_enable  (read_enable),
    .read_store   (read_store),
    .read_address (read_address),
    .replay_last  (replay_last),
    .bcast_valid  (bcast_valid),
    .bcast_first  (bcast_first),
    .bcast_last   (bcast_last),
    .bcast_sample (bcast_sample)
  );

  // Route the fill writes and replay reads to the stores
  for (genvar store = 0; store < 2; store++) begin : g_store
    assign store_write[store] = write_enable && write_store == 1'(store);
    assign store_select[store] = store_write[store] || (read_enable && read_store == 1'(store));
    assign store_address[store] = store_write[store] ? write_address : read_address;
  end

  // Sample stores
  rch_sram_512x32 u_store0 (
    .clk_core (clk_core),
    .cs       (store_select[0]),
    .we       (store_write[0]),
    .addr     (store_address[0]),
    .wdata    (write_data),
    .rdata    (store_data[0])
  );

  rch_sram_512x32 u_store1 (
    .clk_core (clk_core),
    .cs       (store_select[1]),
    .we       (store_write[1]),
    .addr     (store_address[1]),
    .wdata    (write_data),
    .rdata    (store_data[1])
  );

endmodule
