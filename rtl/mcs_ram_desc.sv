// Descriptor memory
module mcs_ram_desc
  import mcs_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic [DESC_BITS-1:0]  write_desc,
  input  logic [ENTRY_BITS-1:0] write_next,
  output logic [DESC_BITS-1:0]  read_desc,
  output logic [ENTRY_BITS-1:0] read_next
);

  localparam int WORD_BITS = 64;
  localparam int SPARE_BITS = WORD_BITS - ENTRY_BITS - DESC_BITS;

  // the spare bits of the word are never read
  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_BITS-1:0] read_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [WORD_BITS-1:0] write_word;

  // pack the word as spare, next pointer, descriptor
  assign write_word = {{SPARE_BITS{1'b0}}, write_next, write_desc};
  assign read_desc = read_word[DESC_BITS-1:0];
  assign read_next = read_word[DESC_BITS +: ENTRY_BITS];

  fakeram_256x64 u_ram (
    .rd_out(read_word),
    .addr_in(entry),
    .we_in(write),
    .ce_in(enable),
    .clk(core_clk),
    .wd_in(write_word)
  );

endmodule
