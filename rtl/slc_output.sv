module slc_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         d_valid,
  input  logic [191:0] d_output,
  output logic         space_available,
  output logic         xlt_valid,
  input  logic         xlt_ready,
  output logic [191:0] xlt_data
);

  logic [2:0]        slot_valid;
  logic [2:0][191:0] slot_data;
  logic              pop;
  logic [2:0]        shifted_valid;
  logic [2:0]        insert;

  // output register and two skid slots, slot 0 drives the port
  assign xlt_valid = slot_valid[0] & ~reset;
  assign xlt_data = slot_data[0];
  assign pop = xlt_valid & xlt_ready;

  // stage d may issue only while the slots can take every record in flight
  assign space_available = ~slot_valid[1] | (~slot_valid[2] & ~d_valid);

  assign shifted_valid = pop ? {1'b0, slot_valid[2:1]} : slot_valid;
  assign insert[0] = d_valid & ~shifted_valid[0];
  assign insert[1] = d_valid & shifted_valid[0] & ~shifted_valid[1];
  assign insert[2] = d_valid & shifted_valid[1] & ~shifted_valid[2];

  always_ff @(posedge clk) begin
    if (reset)
      slot_valid <= 3'b000;
    else
      slot_valid <= shifted_valid | insert;
  end

  always_ff @(posedge clk) begin
    if (insert[0])
      slot_data[0] <= d_output;
    else if (pop)
      slot_data[0] <= slot_data[1];
  end

  always_ff @(posedge clk) begin
    if (insert[1])
      slot_data[1] <= d_output;
    else if (pop)
      slot_data[1] <= slot_data[2];
  end

  always_ff @(posedge clk) begin
    if (insert[2])
      slot_data[2] <= d_output;
  end

endmodule
