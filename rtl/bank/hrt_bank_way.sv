// One way of the bank: its two SRAMs, read-data register, lookup copy and key compare.
module hrt_bank_way (
  input  logic         clk,
  input  logic         sram_enable,
  input  logic         sram_write,
  input  logic [7:0]   sram_address,
  input  logic [255:0] write_data,
  input  logic         capture_sram,
  input  logic         copy_fill,
  input  logic         copy_update,
  input  logic [255:0] pending_data,
  input  logic         forward,
  input  logic [127:0] compare_key_low,
  input  logic [12:0]  next_key_high,
  input  logic [140:0] copy_key,
  output logic [255:0] entry,
  output logic         match,
  output logic [255:0] copy_entry,
  output logic         copy_match
);

  logic [255:0] sram_data;
  logic [255:0] read_data;
  logic [255:0] copy_data;
  logic         pending_high_match;
  logic         sram_high_match;
  logic         held_high_match;
  logic         high_match;

  // SRAMS
  hrt_sram_256x128 u_sram_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data[127:0]),
    .read_data  (sram_data[127:0])
  );

  hrt_sram_256x128 u_sram_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data[255:128]),
    .read_data  (sram_data[255:128])
  );

  // READ DATA REGISTER
  // A read that found its bucket and this way in the pending register takes the
  // pending entry. The pending data register cannot change between the read and the
  // compare, so taking it here instead of in the compare cycle gives the same entry.
  always_ff @(posedge clk) begin
    if (forward) begin
      read_data <= pending_data;
    end
    else if (capture_sram) begin
      read_data <= sram_data;
    end
  end

  // LOOKUP COPY
  // The pending entry wins over the SRAM data, because the read that fills the copy
  // was made before it could drain.
  always_ff @(posedge clk) begin
    if (copy_update) begin
      copy_data <= pending_data;
    end
    else if (copy_fill) begin
      copy_data <= sram_data;
    end
  end

  // HIGH WORD COMPARE
  // The valid bit and the key bits of the high word are compared one cycle early, on
  // each value that the read-data register can take, and the register keeps the one
  // that it takes. The two words' SRAMs sit in different channels: compared after the
  // register, these bits crossed to the low word's compare and its result crossed
  // back to the way select, and the lookup result missed setup at SS by 69.0 ps
  // (run bank-S8).
  assign pending_high_match = pending_data[hrt_pkg::E_VALID] && pending_data[hrt_pkg::E_KEY_HI:128] == next_key_high;
  assign sram_high_match = sram_data[hrt_pkg::E_VALID] && sram_data[hrt_pkg::E_KEY_HI:128] == next_key_high;
  assign held_high_match = read_data[hrt_pkg::E_VALID] && read_data[hrt_pkg::E_KEY_HI:128] == next_key_high;

  always_ff @(posedge clk) begin
    if (forward) begin
      high_match <= pending_high_match;
    end
    else if (capture_sram) begin
      high_match <= sram_high_match;
    end
    else begin
      high_match <= held_high_match;
    end
  end

  // KEY COMPARES
  // A lookup answered from the copy is compared on the copy one cycle after its hit,
  // which leaves the read-data register to an operation that reads in the same cycle.
  assign entry = read_data;
  assign match = high_match && entry[127:hrt_pkg::E_KEY_LO] == compare_key_low;
  assign copy_entry = copy_data;
  assign copy_match = copy_data[hrt_pkg::E_VALID] && copy_data[hrt_pkg::E_KEY_HI:hrt_pkg::E_KEY_LO] == copy_key;

endmodule
