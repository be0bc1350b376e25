// ADC capture, mixer and integrate-and-dump

module rch_mix_dump (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [7:0]  adc_data,
  input  logic        run,
  input  logic [3:0]  phase_index,
  input  logic [18:0] code_half,
  output logic        dump_valid,
  output logic [17:0] dump_i,
  output logic [17:0] dump_q,
  output logic [18:0] dump_half
);

  // Look up the cosine of a carrier phase sector
  function automatic logic signed [3:0] cosine(input logic [3:0] index);
    case (index)
      4'd0:    cosine = 4'sd7;
      4'd1:    cosine = 4'sd6;
      4'd2:    cosine = 4'sd5;
      4'd3:    cosine = 4'sd3;
      4'd4:    cosine = 4'sd0;
      4'd5:    cosine = -4'sd3;
      4'd6:    cosine = -4'sd5;
      4'd7:    cosine = -4'sd6;
      4'd8:    cosine = -4'sd7;
      4'd9:    cosine = -4'sd6;
      4'd10:   cosine = -4'sd5;
      4'd11:   cosine = -4'sd3;
      4'd12:   cosine = 4'sd0;
      4'd13:   cosine = 4'sd3;
      4'd14:   cosine = 4'sd5;
      default: cosine = 4'sd6;
    endcase
  endfunction

  logic signed [7:0]  sample;
  logic               running;
  logic               running_last;
  logic [18:0]        half_last;
  logic               half_changed;
  logic signed [10:0] product_i;
  logic signed [10:0] product_q;
  logic               product_valid;
  logic               product_start;
  logic               product_close;
  logic [18:0]        product_half;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  // Capture the converter output beside its pins, and mark the samples of a run
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      half_last <= '0;
      running <= 1'b0;
      running_last <= 1'b0;
    end else begin
      sample <= adc_data;
      half_last <= code_half;
      running <= run;
      running_last <= running;
    end
  end

  assign half_changed = code_half != half_last;

  // Mix with the carrier, Q against minus the sine, and find where a half chip begins and ends
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      product_half <= '0;
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_close <= 1'b0;
    end else begin
      product_i <= 11'(sample * cosine(phase_index));
      product_q <= 11'(sample * cosine(phase_index + 4'd4));
      product_half <= half_last;
      product_valid <= running;
      product_start <= running && (!running_last || half_changed);
      product_close <= running && running_last && half_changed;
    end
  end

  // Integrate each half chip, restarting at its first sample
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (product_start) begin
      sum_i <= 18'(product_i);
      sum_q <= 18'(product_q);
    end else if (product_valid) begin
      sum_i <= sum_i + 18'(product_i);
      sum_q <= sum_q + 18'(product_q);
    end
  end

  // Dump the finished half chip
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_i <= '0;
      dump_q <= '0;
      dump_half <= '0;
    end else begin
      dump_valid <= product_close;
      if (product_close) begin
        dump_i <= sum_i;
        dump_q <= sum_q;
        dump_half <= product_half;
      end
    end
  end

endmodule
