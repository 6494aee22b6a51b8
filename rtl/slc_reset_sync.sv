module slc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= !reset_n;
    stage2 <= stage1;
  end

  // scan mode takes the pin straight through so the tester sets reset in one cycle
  assign reset = scan_mode ? !reset_n : stage2;

endmodule
