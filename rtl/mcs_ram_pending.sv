// Pending mask memory
module mcs_ram_pending
  import mcs_pkg::*;
(
  input  logic                  core_clk,

  // read port
  input  logic                  read_enable,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [DESTS-1:0]      read_data,

  // write port
  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [DESTS-1:0]      write_data
);

  logic             read_odd;
  logic [DESTS-1:0] even_data;
  logic [DESTS-1:0] odd_data;

  // remember the bank being read
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_odd <= read_entry[0];
    end
  end

  assign read_data = read_odd ? odd_data : even_data;

  fakeregfile_128x64 u_bank_even (
    .rdata_out(even_data),
    .wdata_in(write_data),
    .raddr_in(read_entry[ENTRY_BITS-1:1]),
    .waddr_in(write_entry[ENTRY_BITS-1:1]),
    .wmask_in({DESTS{1'b1}}),
    .wen_in(write_enable & ~write_entry[0]),
    .ren_in(read_enable & ~read_entry[0]),
    .wclk(core_clk),
    .rclk(core_clk)
  );

  fakeregfile_128x64 u_bank_odd (
    .rdata_out(odd_data),
    .wdata_in(write_data),
    .raddr_in(read_entry[ENTRY_BITS-1:1]),
    .waddr_in(write_entry[ENTRY_BITS-1:1]),
    .wmask_in({DESTS{1'b1}}),
    .wen_in(write_enable & write_entry[0]),
    .ren_in(read_enable & read_entry[0]),
    .wclk(core_clk),
    .rclk(core_clk)
  );

endmodule
