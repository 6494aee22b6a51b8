module slc_config_bridge (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ctrl_request,
  input  logic        base_request,
  input  logic        desc_request,
  output logic        ctrl_ack,
  output logic        base_ack,
  output logic        desc_ack,
  input  logic        ctrl_enable,
  input  logic        ctrl_parity_inject,
  input  logic        invalidate_request,
  input  logic [47:4] base_committed,
  input  logic [9:0]  desc_index,
  input  logic [63:0] desc_data,
  input  logic        lookup_idle,
  input  logic        invalidate_busy,
  input  logic        desc_write_done,
  output logic        enable,
  output logic        parity_inject,
  output logic [47:4] table_base,
  output logic        accept_hold,
  output logic        invalidate_start,
  output logic        invalidate_active,
  output logic        desc_write_valid,
  output logic [9:0]  desc_write_index,
  output logic [63:0] desc_write_data
);

  logic reload_pending;
  logic reload;
  logic ctrl_load;
  logic base_load;
  logic desc_load;
  logic desc_live;
  logic base_clock;
  logic desc_clock;

  // load conditions
  assign reload = !reset & reload_pending & lookup_idle;
  assign ctrl_load = !reset & !reload_pending & ctrl_request & !ctrl_ack;
  assign base_load = !reset & !reload_pending & base_request & !base_ack & lookup_idle;
  assign desc_load = !reset & !reload_pending & desc_request & !desc_ack & !desc_write_valid;

  // the acknowledges follow the request alone and ignore the main reset, so an acknowledge
  // raised just before a main reset still reaches the configuration side and is not repeated
  always_ff @(posedge clk) begin
    ctrl_ack <= ctrl_request & (ctrl_ack | ctrl_load);
    base_ack <= base_request & (base_ack | base_load);
    desc_ack <= desc_request & (desc_ack | (desc_write_done & desc_live));
  end

  // control copies and sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      reload_pending <= 1'b1;
      enable <= 1'b0;
      parity_inject <= 1'b0;
      invalidate_start <= 1'b0;
      accept_hold <= 1'b1;
      desc_write_valid <= 1'b0;
      desc_live <= 1'b0;
    end else begin
      if (reload)
        reload_pending <= 1'b0;

      if (reload || ctrl_load) begin
        enable <= ctrl_enable;
        parity_inject <= ctrl_parity_inject;
      end

      invalidate_start <= ctrl_load & invalidate_request;

      accept_hold <= (reload_pending & !reload) | (base_request & !base_ack & !base_load);

      if (desc_load)
        desc_write_valid <= 1'b1;
      else if (desc_write_done)
        desc_write_valid <= 1'b0;

      // a request dropped by the configuration reset is finished without an acknowledge
      if (desc_load)
        desc_live <= 1'b1;
      else if (desc_write_done || !desc_request)
        desc_live <= 1'b0;
    end
  end

  assign invalidate_active = invalidate_start | invalidate_busy;

  // table base copy
  slc_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (reset | reload | base_load),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock)
    table_base <= reset ? '0 : base_committed;

  // descriptor write copy, held for the core until desc_write_done
  slc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_load),
    .test_enable (scan_en),
    .gated_clk   (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc_write_index <= desc_index;
    desc_write_data <= desc_data;
  end

endmodule
