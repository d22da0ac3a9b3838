// ============================================================================
// tme_bank.sv                   List bank of one tile
// ============================================================================

module tme_bank
  import tme_pkg::*;
(
  input  logic                 clk,
  input  logic                 chip_enable,
  input  logic                 write_enable,
  input  logic [7:0]           address,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  fakeram7_256x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
