module slc_sram_tag (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  // writes are blocked in scan mode so that shifting leaves the array intact
  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we & ~scan_mode),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
