// Command packet parser

module rch_packet_rx (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        pkt_in_valid,
  input  logic [7:0]  pkt_in_data,
  output logic        pkt_in_ready,
  input  logic        response_loaded,
  output logic        write_valid,
  output logic        read_valid,
  output logic        bad_opcode,
  output logic [7:0]  address,
  output logic [31:0] data
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;

  typedef enum logic [1:0] {
    OPCODE,
    WRITE_ADDRESS,
    WRITE_DATA,
    READ_ADDRESS
  } state_t;

  state_t     state;
  logic [1:0] data_count;
  logic [1:0] settle_count;
  logic       read_busy;
  logic       accept;
  logic       read_accept;
  logic       read_busy_next;

  assign accept = pkt_in_valid && pkt_in_ready;
  assign read_accept = accept && state == READ_ADDRESS;

  // Hold the stream off from a read until its response is offered
  assign read_busy_next = (read_busy || read_accept) && !response_loaded;

  // Keep ready low for four cycles after reset, until the banks are out of it
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      read_busy <= 1'b0;
      pkt_in_ready <= 1'b0;
    end else begin
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      read_busy <= read_busy_next;
      pkt_in_ready <= settle_count == 2'd3 && !read_busy_next;
    end
  end

  // Parse the packet bytes
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= OPCODE;
      data_count <= '0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      bad_opcode <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      bad_opcode <= 1'b0;
      if (accept) begin
        case (state)
          OPCODE: begin
            if (pkt_in_data == OPCODE_WRITE) begin
              state <= WRITE_ADDRESS;
            end else if (pkt_in_data == OPCODE_READ) begin
              state <= READ_ADDRESS;
            end else begin
              bad_opcode <= 1'b1;
            end
          end

          WRITE_ADDRESS: begin
            state <= WRITE_DATA;
            data_count <= '0;
          end

          WRITE_DATA: begin
            data_count <= data_count + 2'd1;
            if (data_count == 2'd3) begin
              state <= OPCODE;
              write_valid <= 1'b1;
            end
          end

          READ_ADDRESS: begin
            state <= OPCODE;
            read_valid <= 1'b1;
          end
        endcase
      end
    end
  end

  // Capture address and data, least significant byte first
  always_ff @(posedge clk_core) begin
    if (accept && (state == WRITE_ADDRESS || state == READ_ADDRESS)) begin
      address <= pkt_in_data;
    end
    if (accept && state == WRITE_DATA) begin
      data <= {pkt_in_data, data[31:8]};
    end
  end

endmodule
