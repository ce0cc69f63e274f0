// Lookup ingress: input register at the pins, table hash, and the lookup half of the spine head.
module hrt_ingress (
  input  logic           clk,
  input  logic           rst,
  input  logic           upper_active,    // banks 4 to 7 in the hash
  input  logic [7:0]     bank_blocked,    // flagged for a sweep or in switched reset

  input  logic           lkp_valid,
  input  logic [11:0]    lkp_vrf,
  input  logic [127:0]   lkp_addr,
  input  logic           lkp_ipv6,

  output logic           input_valid,     // first stage of the result valid delay
  output logic [7:0]     head_valid,      // one-hot bank
  output logic [7:0]     head_bucket,
  output logic [140:0]   head_key
);

  logic         valid_q;
  logic [140:0] key_q;
  logic [10:0]  hash;
  logic [2:0]   bank;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= 1'b0;
    else
      valid_q <= lkp_valid;
  end

  always_ff @(posedge clk) begin
    key_q <= {lkp_ipv6, lkp_vrf, lkp_addr};
  end

  assign input_valid = valid_q;

  // HASH AND BANK MASK
  hrt_table_hash u_hash (
    .key  (key_q),
    .hash (hash)
  );

  assign bank = {hash[10] & upper_active, hash[9:8]};

  // SPINE HEAD
  // A lookup of a blocked bank never reaches it, so it returns a miss.
  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= '0;
    else
      head_valid <= valid_q ? ((8'b1 << bank) & ~bank_blocked) : 8'b0;
  end

  always_ff @(posedge clk) begin
    head_bucket <= hash[7:0];
    head_key <= key_q;
  end

endmodule
