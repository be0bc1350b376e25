// Converter macro stub
module rch_conv (
    input  wire       clk,
    output wire [7:0] adc_data,
    input  wire [9:0] dac_data,
    input  wire       if_p,
    input  wire       if_n,
    output wire       dac_p,
    output wire       dac_n
);
endmodule
