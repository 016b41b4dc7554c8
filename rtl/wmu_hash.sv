// Bank select of a line address under the current hash and remap table
module wmu_hash
  import wmu_pkg::*;
(
  input  logic [ADDR_W-1:0]       addr,
  input  logic                    hash_select,
  input  logic [BANKS*BANK_W-1:0] remap,
  output logic [BANKS-1:0]        bank
);

  localparam int GROUPS = ADDR_W / BANK_W;

  logic [GROUPS:0][BANK_W-1:0] partial;
  logic [BANK_W-1:0] folded;
  logic [BANK_W-1:0] hash;
  logic [BANK_W-1:0] bank_index;

  // Fold the address in 3-bit groups, with the odd top bit into bit 0
  assign partial[0] = {{(BANK_W - 1){1'b0}}, addr[ADDR_W-1]};

  for (genvar group = 0; group < GROUPS; group++) begin : g_fold
    assign partial[group+1] = partial[group] ^ addr[group*BANK_W +: BANK_W];
  end

  assign folded = partial[GROUPS];

  assign hash = hash_select ? folded : addr[BANK_W-1:0];
  assign bank_index = remap[hash*BANK_W +: BANK_W];

  always_comb begin
    bank = '0;
    bank[bank_index] = 1'b1;
  end

endmodule
