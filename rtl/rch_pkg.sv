// Charlock-RCH shared constants

package rch_pkg;

  // Search bank size
  localparam int LANES = 48;
  localparam int REPLAYS = 512 / LANES;

  // Code length and generator seeds
  localparam int CODE_LEN = 261888;
  localparam logic [17:0] G1_SEED = 18'h3FFFF;
  localparam logic [17:0] G2_SEED = 18'h155D3;

  // Step the first generator, x^18 + x^7 + 1
  function automatic logic [17:0] g1_step(input logic [17:0] state);
    g1_step = {state[0] ^ state[7], state[17:1]};
  endfunction

  // Step the second generator, x^18 + x^10 + x^7 + x^5 + 1
  function automatic logic [17:0] g2_step(input logic [17:0] state);
    g2_step = {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
  endfunction

endpackage
