// Register file

module rch_regfile
  import rch_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        read_valid,
  input  logic        bad_opcode,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  input  logic        srch_searching,
  input  logic        srch_start_waiting,
  input  logic        srch_result_waiting,
  input  logic        srch_start_ignored,
  input  logic        result_sent,
  input  logic        trk_armed,
  input  logic [18:0] code_now,
  input  logic [31:0] car_live,
  input  logic [31:0] code_live,
  input  logic [31:0] trk_prompt,
  input  logic [15:0] overruns,
  input  logic [15:0] dwell_cycles,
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
  output logic        read_capture,
  output logic [31:0] read_data
);

  // Register addresses
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_CAR_FREQ     = 8'h03;
  localparam logic [7:0] ADDR_IF_WORD      = 8'h04;
  localparam logic [7:0] ADDR_CODE_RATE    = 8'h05;
  localparam logic [7:0] ADDR_FE_SHIFT     = 8'h06;
  localparam logic [7:0] ADDR_SRCH_CHIP    = 8'h07;
  localparam logic [7:0] ADDR_SRCH_G1      = 8'h08;
  localparam logic [7:0] ADDR_SRCH_G2      = 8'h09;
  localparam logic [7:0] ADDR_SRCH_START   = 8'h0A;
  localparam logic [7:0] ADDR_TRK_AT       = 8'h0B;
  localparam logic [7:0] ADDR_TRK_CHIP     = 8'h0C;
  localparam logic [7:0] ADDR_TRK_G1       = 8'h0D;
  localparam logic [7:0] ADDR_TRK_G2       = 8'h0E;
  localparam logic [7:0] ADDR_TRK_PHASE    = 8'h0F;
  localparam logic [7:0] ADDR_TRK_ARM      = 8'h10;
  localparam logic [7:0] ADDR_TRK_CFG      = 8'h11;
  localparam logic [7:0] ADDR_AID_RATIO    = 8'h12;
  localparam logic [7:0] ADDR_CODE_NOW     = 8'h13;
  localparam logic [7:0] ADDR_CODE_LIVE    = 8'h14;
  localparam logic [7:0] ADDR_TRK_PROMPT   = 8'h15;
  localparam logic [7:0] ADDR_OVERRUNS     = 8'h16;
  localparam logic [7:0] ADDR_DAC_AMP      = 8'h17;
  localparam logic [7:0] ADDR_DWELL_CYCLES = 8'h18;

  // Layout revision in the low byte of ID, which each build sets
`ifndef RCH_LAYOUT_REVISION
`define RCH_LAYOUT_REVISION 6
`endif
  localparam logic [7:0] LAYOUT_REVISION = 8'(`RCH_LAYOUT_REVISION);
  localparam logic [31:0] ID_VALUE = {24'h524348, LAYOUT_REVISION};
  localparam logic [31:0] CODE_RATE_RESET = 32'h06DBD0A6;
  localparam logic [31:0] TRK_CFG_RESET = 32'h08C60400;
  localparam logic [17:0] CHIP_LIMIT = 18'(CODE_LEN - 1);

  logic        register_enable;
  logic        register_clock;
  logic        chip_valid;
  logic        chip_write;
  logic        start_zero;
  logic        chip_rejected;
  logic        start_ignored;
  logic        bad_opcode_seen;
  logic        status_clear;
  logic [1:0]  read_delay;
  logic [6:0]  status;
  logic [31:0] read_value;

  // Clock the configuration registers only for a write. The gate also
  // opens during reset, so that a simulation whose reset starts low at
  // time zero, with no falling edge, still clears these registers.
  assign register_enable = write_valid || !rst_n;

  rch_clock_gate u_clock_gate (
    .clk_core    (clk_core),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  // Check chip values against the code length
  assign chip_valid = data[17:0] <= CHIP_LIMIT;
  assign chip_write = address == ADDR_SRCH_CHIP || address == ADDR_TRK_AT || address == ADDR_TRK_CHIP;

  // Write the configuration registers
  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      if_word <= '0;
      code_rate <= CODE_RATE_RESET;
      fe_shift <= 4'd3;
      srch_chip <= '0;
      srch_g1 <= G1_SEED;
      srch_g2 <= G2_SEED;
      trk_at <= '0;
      trk_chip <= '0;
      trk_g1 <= G1_SEED;
      trk_g2 <= G2_SEED;
      trk_phase <= '0;
      {trk_k3, trk_k2, trk_k1, trk_interval} <= TRK_CFG_RESET[27:0];
      aid_ratio <= '0;
      dac_amp <= 9'd400;
    end else if (write_valid) begin
      case (address)
        ADDR_CTRL: begin
          run <= data[0];
        end
        ADDR_IF_WORD: begin
          if_word <= data;
        end
        ADDR_CODE_RATE: begin
          code_rate <= data;
        end
        ADDR_FE_SHIFT: begin
          fe_shift <= data[3:0];
        end
        ADDR_SRCH_CHIP: begin
          if (chip_valid) begin
            srch_chip <= data[17:0];
          end
        end
        ADDR_SRCH_G1: begin
          srch_g1 <= data[17:0];
        end
        ADDR_SRCH_G2: begin
          srch_g2 <= data[17:0];
        end
        ADDR_TRK_AT: begin
          if (chip_valid) begin
            trk_at <= data[17:0];
          end
        end
        ADDR_TRK_CHIP: begin
          if (chip_valid) begin
            trk_chip <= data[17:0];
          end
        end
        ADDR_TRK_G1: begin
          trk_g1 <= data[17:0];
        end
        ADDR_TRK_G2: begin
          trk_g2 <= data[17:0];
        end
        ADDR_TRK_PHASE: begin
          trk_phase <= data;
        end
        ADDR_TRK_CFG: begin
          {trk_k3, trk_k2, trk_k1, trk_interval} <= data[27:0];
        end
        ADDR_AID_RATIO: begin
          aid_ratio <= data[15:0];
        end
        ADDR_DAC_AMP: begin
          dac_amp <= data[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the tracking mode on the free clock. It steers the whole loop
  // update, and behind the gate its paths into the loop started 0.2 ns
  // later than their capture registers (run R23).
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      track <= 1'b0;
    end else if (write_valid && address == ADDR_CTRL) begin
      track <= data[1];
    end
  end

  // Pass write-only values straight from the command, which holds them
  // until two edges after the write
  assign car_freq_value = data;
  assign srch_dwells = data[3:0];

  // Raise the command pulses
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      car_freq_wr <= 1'b0;
      srch_start <= 1'b0;
      start_zero <= 1'b0;
      trk_arm <= 1'b0;
    end else begin
      run_start <= write_valid && address == ADDR_CTRL && data[0] && !run;
      car_freq_wr <= write_valid && address == ADDR_CAR_FREQ;
      srch_start <= write_valid && address == ADDR_SRCH_START && data[3:0] != 4'd0;
      start_zero <= write_valid && address == ADDR_SRCH_START && data[3:0] == 4'd0;
      trk_arm <= write_valid && address == ADDR_TRK_ARM;
    end
  end

  // Clear OVERRUNS at a + 1, with the other register writes
  assign overruns_clear = write_valid && address == ADDR_OVERRUNS;

  // Set the sticky status bits, which win over a clearing write
  assign status_clear = write_valid && address == ADDR_STATUS;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      chip_rejected <= 1'b0;
      start_ignored <= 1'b0;
      bad_opcode_seen <= 1'b0;
    end else begin
      if (write_valid && chip_write && !chip_valid) begin
        chip_rejected <= 1'b1;
      end else if (status_clear && data[3]) begin
        chip_rejected <= 1'b0;
      end
      if (start_zero || srch_start_ignored) begin
        start_ignored <= 1'b1;
      end else if (status_clear && data[4]) begin
        start_ignored <= 1'b0;
      end
      if (bad_opcode) begin
        bad_opcode_seen <= 1'b1;
      end else if (status_clear && data[5]) begin
        bad_opcode_seen <= 1'b0;
      end
    end
  end

  // Clear RESULT_WAITING with the packet's last byte, one edge ahead of the sequencer
  assign status = {
    trk_armed,
    bad_opcode_seen,
    start_ignored,
    chip_rejected,
    srch_result_waiting && !result_sent,
    srch_start_waiting,
    srch_searching
  };

  // Select the read value
  always_comb begin
    case (address)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {30'd0, track, run};
      ADDR_STATUS:       read_value = {25'd0, status};
      ADDR_CAR_FREQ:     read_value = car_live;
      ADDR_IF_WORD:      read_value = if_word;
      ADDR_CODE_RATE:    read_value = code_rate;
      ADDR_FE_SHIFT:     read_value = {28'd0, fe_shift};
      ADDR_SRCH_CHIP:    read_value = {14'd0, srch_chip};
      ADDR_SRCH_G1:      read_value = {14'd0, srch_g1};
      ADDR_SRCH_G2:      read_value = {14'd0, srch_g2};
      ADDR_TRK_AT:       read_value = {14'd0, trk_at};
      ADDR_TRK_CHIP:     read_value = {14'd0, trk_chip};
      ADDR_TRK_G1:       read_value = {14'd0, trk_g1};
      ADDR_TRK_G2:       read_value = {14'd0, trk_g2};
      ADDR_TRK_PHASE:    read_value = trk_phase;
      ADDR_TRK_CFG:      read_value = {4'd0, trk_k3, trk_k2, trk_k1, trk_interval};
      ADDR_AID_RATIO:    read_value = {16'd0, aid_ratio};
      ADDR_CODE_NOW:     read_value = {13'd0, code_now};
      ADDR_CODE_LIVE:    read_value = code_live;
      ADDR_TRK_PROMPT:   read_value = trk_prompt;
      ADDR_OVERRUNS:     read_value = {16'd0, overruns};
      ADDR_DAC_AMP:      read_value = {23'd0, dac_amp};
      ADDR_DWELL_CYCLES: read_value = {16'd0, dwell_cycles};
      default:           read_value = 32'd0;
    endcase
  end

  // Sample the value that holds after the second edge of the read
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], read_valid};
    end
  end

  assign read_capture = read_delay[1];

  always_ff @(posedge clk_core) begin
    if (read_capture) begin
      read_data <= read_value;
    end
  end

endmodule
