module slc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // asserted at once from the pin, released through both stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // scan mode takes the pin straight through so the tester sets reset in one cycle
  assign reset = scan_mode ? !reset_n : stage2;

endmodule
