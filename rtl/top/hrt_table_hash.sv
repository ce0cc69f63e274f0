// Table hash of a key as one parity tree per hash bit.
module hrt_table_hash (
  input  logic [140:0] key,
  output logic [10:0]  hash
);

  // The CRC starts from zero, so each hash bit is the parity of a fixed set of key bits. One
  // reduction per bit gives balanced XOR trees, where the bit-serial loop would give a chain.
  // The masks are kept in one flat vector, one 141-bit field per hash bit.
  function automatic logic [11*141-1:0] hash_masks();
    logic [11*141-1:0] masks;
    logic [10:0]       column;
    masks = '0;
    for (int key_bit = 0; key_bit < 141; key_bit++) begin
      column = hrt_pkg::table_hash(141'(1) << key_bit);
      for (int hash_bit = 0; hash_bit < 11; hash_bit++)
        masks[hash_bit * 141 + key_bit] = column[hash_bit];
    end
    return masks;
  endfunction

  localparam logic [11*141-1:0] MASKS = hash_masks();

  for (genvar hash_bit = 0; hash_bit < 11; hash_bit++) begin : g_bit
    assign hash[hash_bit] = ^(key & MASKS[hash_bit * 141 +: 141]);
  end

endmodule
