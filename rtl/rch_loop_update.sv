// Carrier loop and delay-lock loop update

module rch_loop_update (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               latch_valid,
  input  logic signed [31:0] latch_ie,
  input  logic signed [31:0] latch_qe,
  input  logic               ip_negative,
  input  logic signed [31:0] latch_qp,
  input  logic signed [31:0] latch_il,
  input  logic signed [31:0] latch_ql,
  input  logic               track,
  input  logic [31:0]        car_freq_value,
  input  logic               car_freq_wr,
  input  logic [31:0]        if_word,
  input  logic [31:0]        code_rate,
  input  logic [3:0]         k1,
  input  logic [3:0]         k2,
  input  logic [3:0]         k3,
  input  logic [15:0]        aid_ratio,
  output logic [31:0]        car_freq_live,
  output logic [31:0]        car_step,
  output logic               car_step_valid,
  output logic [31:0]        code_live
);

  // Wait counts of the update's steps, counted down from the edge after the latch to the update
  localparam logic [3:0] UPDATE_WAIT = 4'd12;
  localparam logic [3:0] SCALE_STEP = 4'd11;
  localparam logic [3:0] MULTIPLY_FIRST = 4'd10;
  localparam logic [3:0] MULTIPLY_LAST = 4'd3;
  localparam logic [3:0] APPLY_STEP = 4'd2;

  localparam logic [31:0] CODE_RATE_RESET = 32'h06DBD0A6;

  // Give plus or minus a magnitude, short of the one that completes a complement
  function automatic logic [33:0] plus_magnitude(input logic [31:0] value);
    plus_magnitude = value[31] ? ~34'($signed(value)) : 34'($signed(value));
  endfunction

  function automatic logic [33:0] minus_magnitude(input logic [31:0] value);
    minus_magnitude = value[31] ? 34'($signed(value)) : ~34'($signed(value));
  endfunction

  logic               input_clk;
  logic               settings_clk;
  logic               scale_clk;
  logic               multiply_clk;
  logic [3:0]         wait_count;
  logic               apply;
  logic               multiply_first;
  logic [2:0]         digit_index;
  logic [16:0]        ratio_bits;
  logic [2:0]         booth_bits;
  logic [32:0]        multiple;
  logic [51:0]        addend;
  logic [51:0]        start;

  logic [2:0]         ones;
  logic signed [31:0] disc_carrier;
  logic signed [33:0] disc_delay;
  logic signed [31:0] freq_step;
  logic [3:0]         shift_phase;
  logic [3:0]         shift_delay;
  logic [31:0]        freq_base;
  logic [31:0]        doppler_base;

  logic [31:0]        new_freq;
  logic signed [31:0] doppler;
  logic [31:0]        dll;
  logic [15:0]        ratio;
  logic [51:0]        product;
  logic [31:0]        adjust;
  logic [31:0]        adjust_next;

  // Count from the latch to the update edge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      apply <= 1'b0;
    end else begin
      if (latch_valid) begin
        wait_count <= UPDATE_WAIT;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
      apply <= wait_count == APPLY_STEP;
    end
  end

  // Form both discriminators from the latched sums. The loop's gates also
  // open during reset, as the correlators' do.
  assign ones = 3'(latch_ie[31]) + 3'(latch_qe[31]) + 3'(!latch_il[31]) + 3'(!latch_ql[31]);

  rch_clock_gate u_input_gate (
    .clk_core    (clk_core),
    .enable      (latch_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_carrier <= '0;
      disc_delay <= '0;
    end else begin
      disc_carrier <= ip_negative ? -latch_qp : latch_qp;
      disc_delay <= plus_magnitude(latch_ie) + plus_magnitude(latch_qe) + minus_magnitude(latch_il)
                  + minus_magnitude(latch_ql) + 34'(ones);
    end
  end

  // Take the settings, the live frequency and the scaled frequency step one edge after the latch
  rch_clock_gate u_settings_gate (
    .clk_core    (clk_core),
    .enable      (wait_count == UPDATE_WAIT || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_phase <= '0;
      freq_step <= '0;
      shift_delay <= '0;
      ratio <= '0;
      freq_base <= '0;
      doppler_base <= '0;
    end else begin
      shift_phase <= k1;
      freq_step <= disc_carrier >>> k2;
      shift_delay <= k3;
      ratio <= aid_ratio;
      freq_base <= car_freq_live;
      doppler_base <= car_freq_live - if_word;
    end
  end

  // Scale the discriminators
  rch_clock_gate u_scale_gate (
    .clk_core    (clk_core),
    .enable      (wait_count == SCALE_STEP || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      car_step <= '0;
      new_freq <= '0;
      doppler <= '0;
      dll <= '0;
    end else begin
      car_step <= disc_carrier <<< shift_phase;
      new_freq <= freq_base + freq_step;
      doppler <= doppler_base + freq_step;
      dll <= 32'(disc_delay >>> shift_delay);
    end
  end

  // Multiply the Doppler part by the ratio, one radix-4 Booth digit a step from the top.
  // The sum starts from the delay-lock correction, so that bits 51 to 20 end as aid plus dll.
  assign multiply_first = wait_count == MULTIPLY_FIRST;
  assign digit_index = wait_count[2:0] - MULTIPLY_LAST[2:0];
  assign ratio_bits = {ratio, 1'b0};
  assign booth_bits = ratio_bits[2*digit_index+:3];
  assign multiple = booth_bits[1] == booth_bits[0] ? 33'($signed(doppler)) <<< 1 : 33'($signed(doppler));
  assign addend = booth_bits == 3'b000 || booth_bits == 3'b111 ? 52'd0
                : booth_bits[2] ? ~52'($signed(multiple)) : 52'($signed(multiple));
  assign start = multiply_first ? 52'(dll) << 6 : product << 2;

  rch_clock_gate u_multiply_gate (
    .clk_core    (clk_core),
    .enable      ((wait_count >= MULTIPLY_LAST && wait_count <= MULTIPLY_FIRST) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= start + addend + 52'(booth_bits[2] && booth_bits != 3'b111);
    end
  end

  // Apply the update, where a CAR_FREQ write at the same edge wins
  assign car_step_valid = apply && track;
  assign adjust_next = !track ? 32'd0 : (apply ? product[51:20] : adjust);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      car_freq_live <= '0;
      adjust <= '0;
      code_live <= CODE_RATE_RESET;
    end else begin
      if (car_freq_wr) begin
        car_freq_live <= car_freq_value;
      end else if (car_step_valid) begin
        car_freq_live <= new_freq;
      end
      adjust <= adjust_next;
      code_live <= code_rate + adjust_next;
    end
  end

endmodule
