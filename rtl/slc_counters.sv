module slc_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_fill,
  input  logic        event_fill_error,
  input  logic        event_stall,
  input  logic        event_drop,
  output logic [31:0] hit_count,
  output logic [31:0] miss_count,
  output logic [31:0] fill_count,
  output logic [31:0] fill_error_count,
  output logic [31:0] stall_count,
  output logic [31:0] drop_count
);

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_count <= '0;
      miss_count <= '0;
      fill_count <= '0;
      fill_error_count <= '0;
      stall_count <= '0;
      drop_count <= '0;
    end else begin
      if (event_hit)
        hit_count <= hit_count + 32'd1;
      if (event_miss)
        miss_count <= miss_count + 32'd1;
      if (event_fill)
        fill_count <= fill_count + 32'd1;
      if (event_fill_error)
        fill_error_count <= fill_error_count + 32'd1;
      if (event_stall)
        stall_count <= stall_count + 32'd1;
      if (event_drop)
        drop_count <= drop_count + 32'd1;
    end
  end

endmodule
