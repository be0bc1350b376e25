// Search bank dump and energy path

module rch_bank_dump (
  input  logic        clk_core,
  input  logic        clk_dump,
  input  logic        reset_n,
  input  logic        dwell_start,
  input  logic        dwell_first,
  input  logic        dump_start,
  input  logic        dumping,
  input  logic        dump_odd,
  input  logic [15:0] head_i,
  input  logic [15:0] head_q,
  input  logic [31:0] read_data,
  output logic        busy,
  output logic        energy_cs,
  output logic        energy_we,
  output logic [8:0]  energy_addr,
  output logic [31:0] energy_word,
  output logic [31:0] energy_next,
  output logic [8:0]  write_addr,
  output logic        write_slot,
  output logic        final_write
);

  logic [6:0]  token;
  logic        read_slot;
  logic [8:0]  read_addr;

  logic signed [7:0]  square_high;
  logic        [7:0]  square_low;
  logic        [13:0] product_high;
  logic signed [16:0] product_cross;
  logic        [15:0] product_low;
  logic        [29:0] square;
  logic        [29:0] square_prev;
  logic        [16:0] energy_low;
  logic        [13:0] energy_high_a;
  logic        [13:0] energy_high_b;
  logic        [13:0] energy_high;
  logic        [31:0] read_data_reg;
  logic        [31:0] stored;
  logic        [16:0] sum_low;
  logic        [16:0] sum_high;
  logic        [15:0] total_low;
  logic        [15:0] total_high;
  logic               saturated;

  // Follow each lane through the pipeline, one token per lane
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      token <= '0;
      busy <= 1'b0;
      read_addr <= '0;
      write_addr <= '0;
    end else begin
      token <= {token[5:0], dumping & ~dump_odd};
      if (dump_start) begin
        busy <= 1'b1;
      end else if (final_write) begin
        busy <= 1'b0;
      end
      if (dwell_start) begin
        read_addr <= '0;
        write_addr <= '0;
      end else begin
        if (read_slot) begin
          read_addr <= read_addr + 9'd1;
        end
        if (write_slot) begin
          write_addr <= write_addr + 9'd1;
        end
      end
    end
  end

  // Read each lane's stored energy, and write the sum five cycles later
  assign read_slot = token[1];
  assign write_slot = token[6];
  assign final_write = token[6] & ~token[4];
  assign energy_cs = (read_slot & ~dwell_first) | write_slot;
  assign energy_we = write_slot;
  assign energy_addr = write_slot ? write_addr : read_addr;

  // Split the head accumulator, I then Q, into a signed upper and an unsigned lower byte
  assign square_high = dump_odd ? head_q[15:8] : head_i[15:8];
  assign square_low = dump_odd ? head_q[7:0] : head_i[7:0];

  // Form the partial products
  always_ff @(posedge clk_dump) begin
    product_high <= 14'(square_high * square_high);
    product_cross <= square_high * $signed({1'b0, square_low});
    product_low <= square_low * square_low;
  end

  // Combine them into the square, and keep the I square for its Q partner
  always_ff @(posedge clk_dump) begin
    square <= {product_high, product_low} + 30'($signed({product_cross, 9'd0}));
    square_prev <= square;
  end

  // Add the two squares in halves
  always_ff @(posedge clk_dump) begin
    energy_low <= {1'b0, square_prev[15:0]} + {1'b0, square[15:0]};
    energy_high_a <= square_prev[29:16];
    energy_high_b <= square[29:16];
  end

  // Capture the store output straight into a register
  always_ff @(posedge clk_dump) begin
    read_data_reg <= read_data;
  end

  // Take the stored energy as zero in the first dwell
  assign stored = dwell_first ? 32'd0 : read_data_reg;

  // Finish the energy and add the lower half of the stored value
  always_ff @(posedge clk_dump) begin
    energy_high <= energy_high_a + energy_high_b + 14'(energy_low[16]);
    sum_low <= {1'b0, stored[15:0]} + {1'b0, energy_low[15:0]};
  end

  // Add the upper half and note an overflow
  assign sum_high = {1'b0, stored[31:16]} + {3'b000, energy_high} + 17'(sum_low[16]);

  always_ff @(posedge clk_dump) begin
    total_low <= sum_low[15:0];
    total_high <= sum_high[15:0];
    saturated <= sum_high[16];
  end

  // Saturate at 2^32 - 1 and hold the word for the write
  assign energy_next = saturated ? 32'hFFFF_FFFF : {total_high, total_low};

  always_ff @(posedge clk_dump) begin
    energy_word <= energy_next;
  end

endmodule
