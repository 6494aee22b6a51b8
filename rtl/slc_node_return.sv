module slc_node_return (
  input  logic         clk,
  input  logic [527:0] node_in,
  output logic [527:0] node_out
);

  logic [527:0] node_stage1;
  logic [527:0] node_stage2;

  // no enable and no reset, because traversal cannot hold a node back
  always_ff @(posedge clk) begin
    node_stage1 <= node_in;
    node_stage2 <= node_stage1;
  end

  assign node_out = node_stage2;

endmodule
