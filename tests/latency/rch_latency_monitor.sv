// Broadcast latency monitor

module rch_latency_monitor #(
  parameter int LIMIT = 4
);

  // Store read behind a sample, as it moves down the broadcast path
  typedef struct packed {
    logic        valid;
    logic        store;
    logic [8:0]  address;
    logic [31:0] read_edge;
    logic [31:0] word;
    logic [10:0] index;
    logic [7:0]  sample;
  } sample_tag;

  localparam int REPORTS = 10;
  localparam int AGES = 16;

  // Design signals
  logic        clk;
  logic        reader_rst_n;
  logic [1:0]  store_enable;
  logic [1:0]  store_read;
  logic [8:0]  store_address [2];
  logic [31:0] store_output [2];
  logic [31:0] capture [2];
  logic        bcast_valid;
  logic        bcast_first;
  logic [7:0]  bcast_sample;
  logic [3:0]  bank_valid;
  logic [7:0]  bank_sample [4];

  assign clk = rch_tb.dut.clk_core;
  assign reader_rst_n = rch_tb.dut.u_frontend.u_replay.rst_n;

  // Store macro pins
  assign store_enable[0] = rch_tb.dut.u_frontend.u_store0.u_macro.A_MEN;
  assign store_read[0] = rch_tb.dut.u_frontend.u_store0.u_macro.A_REN;
  assign store_address[0] = rch_tb.dut.u_frontend.u_store0.u_macro.A_ADDR;
  assign store_output[0] = rch_tb.dut.u_frontend.u_store0.u_macro.A_DOUT;
  assign store_enable[1] = rch_tb.dut.u_frontend.u_store1.u_macro.A_MEN;
  assign store_read[1] = rch_tb.dut.u_frontend.u_store1.u_macro.A_REN;
  assign store_address[1] = rch_tb.dut.u_frontend.u_store1.u_macro.A_ADDR;
  assign store_output[1] = rch_tb.dut.u_frontend.u_store1.u_macro.A_DOUT;

  // Capture registers beside the stores
  assign capture[0] = rch_tb.dut.u_frontend.u_replay.word0;
  assign capture[1] = rch_tb.dut.u_frontend.u_replay.word1;

  // Broadcast register
  assign bcast_valid = rch_tb.dut.bcast_valid;
  assign bcast_first = rch_tb.dut.bcast_first;
  assign bcast_sample = rch_tb.dut.bcast_sample;

  // Bank input registers
  assign bank_valid[0] = rch_tb.dut.u_bank0.in_valid;
  assign bank_valid[1] = rch_tb.dut.u_bank1.in_valid;
  assign bank_valid[2] = rch_tb.dut.u_bank2.in_valid;
  assign bank_valid[3] = rch_tb.dut.u_bank3.in_valid;
  assign bank_sample[0] = rch_tb.dut.u_bank0.in_sample;
  assign bank_sample[1] = rch_tb.dut.u_bank1.in_sample;
  assign bank_sample[2] = rch_tb.dut.u_bank2.in_sample;
  assign bank_sample[3] = rch_tb.dut.u_bank3.in_sample;

  // Tags after the last edge
  sample_tag store_tag [2];
  sample_tag capture_tag [2];
  sample_tag broadcast_tag;
  sample_tag bank_tag [4];

  // Pins and outputs as they stood before the last edge
  logic [1:0]  enable_before;
  logic [1:0]  read_before;
  logic [8:0]  address_before [2];
  logic [31:0] output_before [2];

  // Results
  int limit;
  int edge_number;
  bit index_known;
  logic [10:0] sample_index;
  longint captures;
  longint bank_captures [4];
  longint store_captures [2];
  int bank_largest [4];
  int store_largest [2];
  longint age_count [AGES];
  int late_count;
  int late_edges;
  int model_count;

  initial begin
    limit = LIMIT;
    if ($value$plusargs("latency_max=%d", limit)) begin
      $display("LATENCY limit set to %0d cycles by +latency_max", limit);
    end
    edge_number = 0;
    index_known = 1'b0;
    sample_index = '0;
    captures = 0;
    late_count = 0;
    late_edges = 0;
    model_count = 0;
    enable_before = '0;
    read_before = '0;
    broadcast_tag = '0;
    for (int store = 0; store < 2; store++) begin
      store_tag[store] = '0;
      capture_tag[store] = '0;
      address_before[store] = '0;
      output_before[store] = '0;
      store_captures[store] = 0;
      store_largest[store] = -1;
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_tag[bank] = '0;
      bank_captures[bank] = 0;
      bank_largest[bank] = -1;
    end
    for (int age = 0; age < AGES; age++) begin
      age_count[age] = 0;
    end
  end

  // Report a place where the design does not move samples as the monitor follows them
  task automatic model_fault(input string text);
    model_count++;
    if (model_count <= REPORTS) begin
      $display("LATENCY FAIL edge %0d: %s", edge_number, text);
    end
  endtask

  // Follow the samples one edge at a time, half a period after the edge, when
  // every register holds what it took at the edge. Every tag moves from the
  // state before the edge, as the registers do.
  always @(negedge clk) begin
    sample_tag store_next [2];
    sample_tag capture_next [2];
    sample_tag broadcast_next;
    sample_tag bank_next [4];
    int source;
    int age;
    logic [1:0] lane;
    string late_banks;
    int late_age;
    sample_tag late_tag;

    edge_number++;

    if (!reader_rst_n) begin
      // Clear every tag while the reader is in reset
      broadcast_tag = '0;
      index_known = 1'b0;
      for (int store = 0; store < 2; store++) begin
        store_tag[store] = '0;
        capture_tag[store] = '0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        bank_tag[bank] = '0;
      end
    end else begin
      // Tag a store output with the edge of its last read
      for (int store = 0; store < 2; store++) begin
        store_next[store] = store_tag[store];
        if (enable_before[store] && read_before[store]) begin
          store_next[store] = '0;
          store_next[store].valid = 1'b1;
          store_next[store].store = 1'(store);
          store_next[store].address = address_before[store];
          store_next[store].read_edge = edge_number;
        end
      end

      // Take each store output into its capture register at every edge
      for (int store = 0; store < 2; store++) begin
        capture_next[store] = store_tag[store];
        capture_next[store].word = output_before[store];
        if (store_tag[store].valid && capture[store] !== output_before[store]) begin
          model_fault($sformatf("capture register of store %0d holds %h, the store output before the edge was %h",
                                store, capture[store], output_before[store]));
        end
      end

      // Load the broadcast register from the store read last, when bcast_valid follows
      broadcast_next = broadcast_tag;
      if (bcast_valid) begin
        if (bcast_first) begin
          sample_index = '0;
          index_known = 1'b1;
        end else begin
          sample_index = sample_index + 11'd1;
        end
        source = 0;
        if (capture_tag[1].valid && (!capture_tag[0].valid || capture_tag[1].read_edge > capture_tag[0].read_edge)) begin
          source = 1;
        end
        lane = sample_index[1:0];
        broadcast_next = capture_tag[source];
        broadcast_next.index = sample_index;
        broadcast_next.sample = capture_tag[source].word[8*lane+:8];
        if (!capture_tag[source].valid) begin
          model_fault("the broadcast register took a sample with no store read behind it");
        end else if (!index_known) begin
          model_fault("the broadcast register took a sample before any bcast_first");
        end else if (capture_tag[source].address != sample_index[10:2]) begin
          model_fault($sformatf("sample %0d came from address %0d of store %0d, expected address %0d",
                                sample_index, capture_tag[source].address, source, sample_index[10:2]));
        end else if (bcast_sample !== broadcast_next.sample) begin
          model_fault($sformatf("sample %0d is %h on bcast_sample, byte %0d of store %0d's word is %h",
                                sample_index, bcast_sample, lane, source, broadcast_next.sample));
        end
      end

      // Take the broadcast register into every bank's input register at every edge
      for (int bank = 0; bank < 4; bank++) begin
        bank_next[bank] = broadcast_tag;
      end

      // Check the age of each sample that a bank takes
      late_banks = "";
      late_age = 0;
      late_tag = '0;
      if (bank_valid != 4'b0000 && bank_valid != 4'b1111) begin
        model_fault($sformatf("the banks take a sample in different cycles (in_valid %b for banks 3 to 0)", bank_valid));
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_valid[bank]) begin
          if (!bank_next[bank].valid) begin
            model_fault($sformatf("u_bank%0d took a sample with no store read behind it", bank));
            continue;
          end
          if (bank_sample[bank] !== bank_next[bank].sample) begin
            model_fault($sformatf("u_bank%0d took %h, sample %0d on the broadcast was %h",
                                  bank, bank_sample[bank], bank_next[bank].index, bank_next[bank].sample));
          end
          age = edge_number - int'(bank_next[bank].read_edge);
          captures++;
          bank_captures[bank]++;
          store_captures[bank_next[bank].store]++;
          age_count[age < AGES ? age : AGES - 1]++;
          if (age > bank_largest[bank]) begin
            bank_largest[bank] = age;
          end
          if (age > store_largest[bank_next[bank].store]) begin
            store_largest[bank_next[bank].store] = age;
          end
          if (age > limit) begin
            late_count++;
            late_banks = {late_banks, $sformatf(" u_bank%0d", bank)};
            late_age = age;
            late_tag = bank_next[bank];
          end
        end
      end

      // Name the banks that took a sample late at this edge
      if (late_banks != "") begin
        late_edges++;
        if (late_edges <= REPORTS) begin
          $display("LATENCY FAIL edge %0d:%s took sample %0d (store %0d, address %0d, byte %0d) %0d cycles after its read at edge %0d, limit %0d",
                   edge_number, late_banks, late_tag.index, late_tag.store, late_tag.address,
                   late_tag.index[1:0], late_age, late_tag.read_edge, limit);
        end
      end

      store_tag = store_next;
      capture_tag = capture_next;
      broadcast_tag = broadcast_next;
      bank_tag = bank_next;
    end

    // Keep the pins and outputs that the next edge samples
    for (int store = 0; store < 2; store++) begin
      enable_before[store] = store_enable[store];
      read_before[store] = store_read[store];
      address_before[store] = store_address[store];
      output_before[store] = store_output[store];
    end
  end

  // Name an age, or none where nothing was taken
  function automatic string age_text(input int age);
    return age < 0 ? "none" : $sformatf("%0d", age);
  endfunction

  // Report the run
  final begin
    string ages;
    int largest;
    ages = "";
    for (int age = 0; age < AGES; age++) begin
      if (age_count[age] > 0 && age == AGES - 1) begin
        ages = {ages, $sformatf(" %0d or more cycles %0d,", age, age_count[age])};
      end else if (age_count[age] > 0) begin
        ages = {ages, $sformatf(" %0d cycles %0d,", age, age_count[age])};
      end
    end
    largest = -1;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_largest[bank] > largest) begin
        largest = bank_largest[bank];
      end
    end
    $display("LATENCY checked %0d bank captures: u_bank0 %0d, u_bank1 %0d, u_bank2 %0d, u_bank3 %0d; from u_store0 %0d, u_store1 %0d",
             captures, bank_captures[0], bank_captures[1], bank_captures[2], bank_captures[3],
             store_captures[0], store_captures[1]);
    $display("LATENCY largest age by bank: u_bank0 %s, u_bank1 %s, u_bank2 %s, u_bank3 %s",
             age_text(bank_largest[0]), age_text(bank_largest[1]), age_text(bank_largest[2]), age_text(bank_largest[3]));
    $display("LATENCY largest age by store: u_store0 %s, u_store1 %s",
             age_text(store_largest[0]), age_text(store_largest[1]));
    $display("LATENCY ages:%s", ages == "" ? " none" : ages.substr(0, ages.len() - 2));

    // Give the verdict
    if (model_count > 0) begin
      $display("LATENCY FAIL: %0d places where the design does not move samples as the monitor follows them",
               model_count);
    end
    if (captures == 0) begin
      $display("LATENCY FAIL: no bank took a sample, so nothing was checked");
    end else if (late_count > 0) begin
      $display("LATENCY FAIL: %0d bank captures more than %0d cycles after their read, the largest %0d cycles",
               late_count, limit, largest);
    end else if (model_count == 0) begin
      $display("LATENCY PASS: every bank took every sample at most %0d cycles after its read, the largest %0d cycles",
               limit, largest);
    end
  end

endmodule
