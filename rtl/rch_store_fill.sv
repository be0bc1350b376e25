// Sample store fill and swap

module rch_store_fill (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_start,
  input  logic        dump_valid,
  input  logic [17:0] dump_i,
  input  logic [17:0] dump_q,
  input  logic [18:0] dump_half,
  input  logic [3:0]  fe_shift,
  input  logic        dwell_active,
  input  logic        overruns_clear,
  output logic        write_enable,
  output logic        write_store,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        fill_store,
  output logic        swap,
  output logic [18:0] swap_fill,
  output logic [15:0] overruns
);

  // Shift right arithmetically and saturate to -7 to +7
  function automatic logic [3:0] quantize(input logic [17:0] value, input logic [3:0] shift);
    logic signed [17:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 18'sd7) begin
      quantize = 4'd7;
    end else if (shifted < -18'sd7) begin
      quantize = 4'b1001;
    end else begin
      quantize = shifted[3:0];
    end
  endfunction

  logic [10:0] dump_index;
  logic [7:0]  packed_sample;
  logic [3:0]  byte_clk;
  logic        block_end;
  logic        overrun;
  logic [18:0] fill_start;

  assign packed_sample = {quantize(dump_i, fe_shift), quantize(dump_q, fe_shift)};
  assign block_end = dump_valid && dump_index == 11'd2047;
  assign overrun = block_end && dwell_active;

  // Gate each byte of the packing register on its own dump, and open the
  // gates during reset, as the correlators do
  for (genvar lane = 0; lane < 4; lane++) begin : g_byte
    logic [7:0] byte_value;

    rch_clock_gate u_gate (
      .clk_core    (clk_core),
      .enable      ((dump_valid && dump_index[1:0] == 2'(lane)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clk[lane])
    );

    always_ff @(posedge byte_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        byte_value <= '0;
      end else begin
        byte_value <= packed_sample;
      end
    end

    assign write_data[8*lane+:8] = byte_value;
  end

  // Count the dumps of the block from the front end start
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dump_index <= '0;
    end else if (run_start) begin
      dump_index <= '0;
    end else if (dump_valid) begin
      dump_index <= dump_index + 11'd1;
    end
  end

  // Write each word after its fourth sample
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_store <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable <= dump_valid && dump_index[1:0] == 2'd3;
      write_store <= fill_store;
      write_address <= dump_index[10:2];
    end
  end

  // Latch the half chip of the block's first dump
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fill_start <= '0;
    end else if (dump_valid && dump_index == 11'd0) begin
      fill_start <= dump_half;
    end
  end

  // Swap the stores at the block end unless a dwell holds the other one
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fill_store <= 1'b0;
      swap <= 1'b0;
      swap_fill <= '0;
    end else begin
      swap <= block_end && !dwell_active;
      if (block_end && !dwell_active) begin
        fill_store <= !fill_store;
        swap_fill <= fill_start;
      end
    end
  end

  // Count dropped blocks, saturating, with a clear that loses no overrun
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      overruns <= '0;
    end else if (overruns_clear) begin
      overruns <= {15'd0, overrun};
    end else if (overrun && overruns != 16'hFFFF) begin
      overruns <= overruns + 16'd1;
    end
  end

endmodule
