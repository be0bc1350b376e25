// Status packet sender

module rch_packet_tx (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pkt_out_ready,
  output logic        pkt_out_valid,
  output logic [7:0]  pkt_out_data,
  input  logic        read_capture,
  input  logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        response_loaded,
  input  logic        srch_result_waiting,
  input  logic [17:0] res_window,
  input  logic [18:0] res_fill,
  input  logic [3:0]  res_dwells,
  output logic        result_sent,
  output logic [3:0]  res_sel,
  input  logic [15:0] bank_res_data0,
  input  logic [15:0] bank_res_data1,
  input  logic [15:0] bank_res_data2,
  input  logic [15:0] bank_res_data3
);

  localparam logic [7:0] HEADER_RESPONSE = 8'h82;
  localparam logic [7:0] HEADER_RESULT = 8'hA0;
  localparam logic [6:0] RESPONSE_LAST = 7'd5;
  localparam logic [6:0] RESULT_LAST = 7'd103;
  localparam logic [6:0] FIRST_WORD_BYTE = 7'd8;

  // Words held or in flight from the banks. Four cover the round trip of
  // res_sel to the banks and back at one word every two bytes.
  localparam int FIFO_DEPTH = 4;

  // Pipeline stages from res_sel to the top's res_data registers
  localparam int RESULT_LATENCY = 4;

  logic        response_pending;
  logic        result_older;
  logic        result_busy;
  logic        result_ready;
  logic        result_load;
  logic        sending_result;
  logic [6:0]  byte_index;
  logic [39:0] response_bytes;
  logic        transfer;
  logic        last_byte;
  logic [7:0]  next_byte;
  logic        word_high;

  logic        requesting;
  logic [1:0]  request_part;
  logic [1:0]  request_entry;
  logic [1:0]  request_bank;
  logic [2:0]  reserved;
  logic        issue;
  logic        pop;
  logic [RESULT_LATENCY-1:0]      tag_valid;
  logic [RESULT_LATENCY-1:0][1:0] tag_bank;
  logic [15:0] arriving_word;
  logic [FIFO_DEPTH-1:0][15:0] fifo_word;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [15:0] fifo_head;

  logic        in_reset;
  logic        send_clk;
  logic        request_clk;
  logic [FIFO_DEPTH-1:0] entry_clk;

  // Choose the next packet, a response first unless the result waited longer
  assign result_ready = srch_result_waiting && !result_busy;
  assign response_loaded = !pkt_out_valid && response_pending && !(result_ready && result_older);
  assign result_load = !pkt_out_valid && result_ready && !response_loaded;

  assign transfer = pkt_out_valid && pkt_out_ready;
  assign last_byte = byte_index == (sending_result ? RESULT_LAST : RESPONSE_LAST);

  // Queue the read response as its data is captured
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      result_older <= 1'b0;
    end else begin
      if (read_capture) begin
        response_pending <= 1'b1;
        result_older <= result_ready;
      end else if (response_loaded) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Mark the result as taken until the sequencer drops it
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      result_busy <= 1'b0;
    end else if (result_load) begin
      result_busy <= 1'b1;
    end else if (!srch_result_waiting) begin
      result_busy <= 1'b0;
    end
  end

  // Mark reset from a register, so that no gate enable sees the reset pin
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Gate the packet bytes while no packet is waiting or on the stream.
  // The send and request gates also open during reset, because a simulator
  // sees no reset edge at time zero and would leave their registers uncleared.
  rch_clock_gate u_send_gate (
    .clk_core    (clk_core),
    .enable      (pkt_out_valid | response_pending | result_ready | in_reset),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  // Pick the byte that follows the one on the stream
  assign word_high = byte_index[0] == 1'b0;

  always_comb begin
    if (!sending_result) begin
      next_byte = response_bytes[7:0];
    end else begin
      case (byte_index)
        7'd0:    next_byte = res_window[7:0];
        7'd1:    next_byte = res_window[15:8];
        7'd2:    next_byte = {6'd0, res_window[17:16]};
        7'd3:    next_byte = res_fill[8:1];
        7'd4:    next_byte = res_fill[16:9];
        7'd5:    next_byte = {res_fill[0], 5'd0, res_fill[18:17]};
        7'd6:    next_byte = {4'd0, res_dwells};
        default: next_byte = word_high ? fifo_head[15:8] : fifo_head[7:0];
      endcase
    end
  end

  // Flag the result's last byte
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
    end else begin
      result_sent <= transfer && sending_result && last_byte;
    end
  end

  // Send the packet bytes
  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_out_valid <= 1'b0;
      pkt_out_data <= '0;
      sending_result <= 1'b0;
      byte_index <= '0;
    end else begin
      if (response_loaded) begin
        pkt_out_valid <= 1'b1;
        pkt_out_data <= HEADER_RESPONSE;
        sending_result <= 1'b0;
        byte_index <= '0;
      end else if (result_load) begin
        pkt_out_valid <= 1'b1;
        pkt_out_data <= HEADER_RESULT;
        sending_result <= 1'b1;
        byte_index <= '0;
      end else if (transfer) begin
        pkt_out_valid <= !last_byte;
        pkt_out_data <= next_byte;
        byte_index <= byte_index + 7'd1;
      end
    end
  end

  // Shift out the response address and data
  always_ff @(posedge send_clk) begin
    if (response_loaded) begin
      response_bytes <= {read_data, read_address};
    end else if (transfer) begin
      response_bytes <= {8'd0, response_bytes[39:8]};
    end
  end

  // Gate the requests and the queue pointers outside a result packet
  rch_clock_gate u_request_gate (
    .clk_core    (clk_core),
    .enable      (requesting | result_ready | (tag_valid != '0) | (pkt_out_valid & sending_result) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Request the bank words in packet order, bank by bank, entry by entry
  assign issue = requesting && reserved != 3'(FIFO_DEPTH);

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      request_part <= '0;
      request_entry <= '0;
      request_bank <= '0;
      res_sel <= '0;
    end else if (result_load) begin
      requesting <= 1'b1;
      request_part <= '0;
      request_entry <= '0;
      request_bank <= '0;
    end else if (issue) begin
      res_sel <= {request_entry, request_part};
      if (request_part != 2'd2) begin
        request_part <= request_part + 2'd1;
      end else begin
        request_part <= '0;
        request_entry <= request_entry + 2'd1;
        if (request_entry == 2'd3) begin
          request_bank <= request_bank + 2'd1;
          requesting <= request_bank != 2'd3;
        end
      end
    end
  end

  // Follow each request to the top's res_data registers
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bank <= '0;
    end else begin
      tag_valid <= {tag_valid[RESULT_LATENCY-2:0], issue};
      tag_bank <= {tag_bank[RESULT_LATENCY-2:0], request_bank};
    end
  end

  always_comb begin
    case (tag_bank[RESULT_LATENCY-1])
      2'd0:    arriving_word = bank_res_data0;
      2'd1:    arriving_word = bank_res_data1;
      2'd2:    arriving_word = bank_res_data2;
      default: arriving_word = bank_res_data3;
    endcase
  end

  // Queue the arriving words, popping each with its upper byte
  assign pop = transfer && sending_result && byte_index >= FIRST_WORD_BYTE && word_high;
  assign fifo_head = fifo_word[fifo_read];

  // Clock each queue entry only when a word arrives for it
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic [15:0] entry_word;

    rch_clock_gate u_entry_gate (
      .clk_core    (clk_core),
      .enable      (tag_valid[RESULT_LATENCY-1] & (fifo_write == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_word <= arriving_word;
    end

    assign fifo_word[entry] = entry_word;
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      reserved <= '0;
    end else begin
      if (tag_valid[RESULT_LATENCY-1]) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

endmodule
