// Masked key and CRC-16

module pcl_crc_lane
  import pcl_pkg::*;
(
  input  logic [KEY_W-1:0]  key,
  input  logic [MASK_W-1:0] mask,
  output logic [KEY_W-1:0]  masked_key,
  output logic [15:0]       crc
);

  assign masked_key = key & mask_bits(mask);

  // Shift the masked key in from bit 127 down, polynomial 0x1021, start 0xFFFF.
  always_comb begin
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      state = {state[14:0], 1'b0} ^ ((state[15] ^ masked_key[i]) ? 16'h1021 : 16'h0000);
    end
    crc = state;
  end

endmodule
