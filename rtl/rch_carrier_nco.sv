// Carrier NCO

module rch_carrier_nco (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        run,
  input  logic        run_start,
  input  logic [31:0] frequency,
  input  logic [31:0] step,
  input  logic        step_valid,
  output logic [3:0]  phase_index
);

  logic [31:0] phase;
  logic [31:0] step_term;

  // Add the loop's phase step once, on top of the advance
  assign step_term = step_valid ? step : 32'd0;

  // Restart at the front end start and hold while stopped
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (run_start) begin
      phase <= '0;
    end else if (run) begin
      phase <= phase + frequency + step_term;
    end
  end

  assign phase_index = phase[31:28];

endmodule
