// Masked key and CRC-16

module pcl_crc_lane
  import pcl_pkg::*;
(
  input  logic [KEY_W-1:0]  key,
  input  logic [MASK_W-1:0] mask,
  output logic [KEY_W-1:0]  masked_key,
  output logic [15:0]       crc
);

  function automatic logic [15:0] serial(input logic [KEY_W-1:0] data, input logic [15:0] start);
    logic [15:0] state;
    state = start;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      state = {state[14:0], 1'b0} ^ ((state[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return state;
  endfunction

  function automatic logic [KEY_W-1:0] taps(input int bit_index);
    logic [15:0] column;
    for (int i = 0; i < KEY_W; i++) begin
      column = serial(KEY_W'(1) << i, 16'h0000);
      taps[i] = column[bit_index];
    end
  endfunction

  // CRC of an all-zero key, folded in as a constant
  localparam logic [15:0] EMPTY = serial('0, 16'hFFFF);

  assign masked_key = key & mask_bits(mask);

  // Take each CRC bit as the parity of the key bits that reach it.
  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [KEY_W-1:0] TAPS = taps(j);
    assign crc[j] = EMPTY[j] ^ (^(masked_key & TAPS));
  end

endmodule
