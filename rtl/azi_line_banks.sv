module azi_line_banks
  import azi_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  logic                                write_valid,
  input  logic [1:0]                          write_channel,
  input  logic [7:0]                          write_addr,
  input  logic [WORD_BITS-1:0]                write_data,
  input  logic [CHANNELS-1:0]                 read_enable,
  input  logic [CHANNELS-1:0][7:0]            read_addr,
  output logic [CHANNELS-1:0][WORD_BITS-1:0]  read_data
);

  logic [CHANNELS-1:0] write_enable;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
    logic [7:0] addr;

    assign write_enable[c] = write_valid && write_channel == 2'(c);
    assign addr = write_enable[c] ? write_addr : read_addr[c];

    azi_sram_256x48 u_sram (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (write_enable[c] | read_enable[c]),
      .write   (write_enable[c]),
      .addr    (addr),
      .wdata   (write_data),
      .rdata   (read_data[c])
    );

    // the top loads a line group only between rounds
    assert property (@(posedge core_clk) disable iff (!core_rst_n) !(write_enable[c] && read_enable[c]))
      else $error("line bank %0d: write meets tap read", c);
  end

endmodule
