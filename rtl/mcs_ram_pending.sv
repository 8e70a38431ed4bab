// Pending mask memory
module mcs_ram_pending
  import mcs_pkg::*;
(
  input  logic                  core_clk,

  // read port
  input  logic                  read_enable,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [DESTS-1:0]      read_data,

  // enqueue write port
  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [DESTS-1:0]      write_data,

  // write port for masks handed back by a slot
  input  logic                  restore_enable,
  input  logic [ENTRY_BITS-1:0] restore_entry,
  input  logic [DESTS-1:0]      restore_data
);

  localparam int ROW_BITS = ENTRY_BITS - 1;

  logic                read_odd;
  logic [DESTS-1:0]    even_data;
  logic [DESTS-1:0]    odd_data;
  logic                even_restore;
  logic                odd_restore;
  logic                even_write;
  logic                odd_write;
  logic [ROW_BITS-1:0] even_row;
  logic [ROW_BITS-1:0] odd_row;
  logic [DESTS-1:0]    even_wdata;
  logic [DESTS-1:0]    odd_wdata;

  // steer each write to the bank of its entry, a restore taking the bank first
  assign even_restore = restore_enable & ~restore_entry[0];
  assign odd_restore = restore_enable & restore_entry[0];
  assign even_write = even_restore | (write_enable & ~write_entry[0]);
  assign odd_write = odd_restore | (write_enable & write_entry[0]);
  assign even_row = even_restore ? restore_entry[ENTRY_BITS-1:1] : write_entry[ENTRY_BITS-1:1];
  assign odd_row = odd_restore ? restore_entry[ENTRY_BITS-1:1] : write_entry[ENTRY_BITS-1:1];
  assign even_wdata = even_restore ? restore_data : write_data;
  assign odd_wdata = odd_restore ? restore_data : write_data;

  // remember the bank being read
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_odd <= read_entry[0];
    end
  end

  assign read_data = read_odd ? odd_data : even_data;

  fakeregfile_128x64 u_bank_even (
    .rdata_out(even_data),
    .wdata_in(even_wdata),
    .raddr_in(read_entry[ENTRY_BITS-1:1]),
    .waddr_in(even_row),
    .wmask_in({DESTS{1'b1}}),
    .wen_in(even_write),
    .ren_in(read_enable & ~read_entry[0]),
    .wclk(core_clk),
    .rclk(core_clk)
  );

  fakeregfile_128x64 u_bank_odd (
    .rdata_out(odd_data),
    .wdata_in(odd_wdata),
    .raddr_in(read_entry[ENTRY_BITS-1:1]),
    .waddr_in(odd_row),
    .wmask_in({DESTS{1'b1}}),
    .wen_in(odd_write),
    .ren_in(read_enable & read_entry[0]),
    .wclk(core_clk),
    .rclk(core_clk)
  );

  // check that the two writes never meet in one bank
  always_ff @(posedge core_clk) begin
    if (restore_enable && write_enable) begin
      assert (restore_entry[0] != write_entry[0])
        else $error("pending mask writes collide in one bank");
    end
  end

endmodule
