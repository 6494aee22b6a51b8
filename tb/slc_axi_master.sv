`timescale 1ns/1ps

module slc_axi_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  // outputs change a little after the edge, because a task resumed by the edge can run before the logic it drives
  localparam realtime DRIVE = 0.05;

  logic [31:0] state;
  int aborts;
  bit aw_taken;
  bit w_taken;
  bit ar_taken;
  bit b_taken;
  bit r_taken;
  bit chaos;
  int bready_pct;
  bit rready_hold;

  function automatic logic [31:0] rnd();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  always @(negedge cfg_rst_n)
    aborts++;

  always @(posedge cfg_clk) begin : noise
    logic [31:0] r;
    if (chaos) begin
      r = rnd();
      axi_awvalid <= r[0];
      axi_wvalid <= r[1];
      axi_arvalid <= r[2];
      axi_bready <= r[3];
      axi_rready <= r[4];
      axi_awaddr <= r[16:5];
      axi_araddr <= r[28:17];
      axi_wstrb <= r[3:0];
      axi_wdata <= rnd();
    end
  end

  task automatic idle();
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    axi_arvalid <= 0;
    axi_bready <= 1;
    axi_rready <= 1;
  endtask

  task automatic set_bready();
    logic [31:0] r;
    r = rnd();
    axi_bready <= (r % 100) < 32'(bready_pct);
  endtask

  // skew > 0 delays W behind AW by that many cycles, skew < 0 the reverse
  task automatic reseed(int s);
    state = 32'h2545_f491 ^ 32'(s * 104729 + 3);
  endtask

  // now = 1 offers the transfer at once, before the next edge
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int skew,
                       input bit now, output logic [1:0] resp, output bit ok);
    int a0;
    int n;
    bit aw_done;
    bit w_done;
    a0 = aborts;
    aw_done = 0;
    w_done = 0;
    ok = 0;
    resp = 2'b11;
    n = 0;
    if (!now) begin
      @(posedge cfg_clk);
      #(DRIVE);
    end
    if (skew >= 0) begin
      axi_awvalid <= 1;
      axi_awaddr <= addr;
    end
    if (skew <= 0) begin
      axi_wvalid <= 1;
      axi_wdata <= data;
      axi_wstrb <= strb;
    end
    while (!(aw_done && w_done)) begin
      @(posedge cfg_clk);
      n++;
      aw_taken = axi_awvalid && axi_awready;
      w_taken = axi_wvalid && axi_wready;
      #(DRIVE);
      if (aborts != a0) begin
        idle();
        return;
      end
      if (aw_taken) begin
        aw_done = 1;
        axi_awvalid <= 0;
      end
      if (w_taken) begin
        w_done = 1;
        axi_wvalid <= 0;
      end
      if (!aw_done && !axi_awvalid && n >= -skew) begin
        axi_awvalid <= 1;
        axi_awaddr <= addr;
      end
      if (!w_done && !axi_wvalid && n >= skew) begin
        axi_wvalid <= 1;
        axi_wdata <= data;
        axi_wstrb <= strb;
      end
    end
    set_bready();
    forever begin
      @(posedge cfg_clk);
      b_taken = axi_bvalid && axi_bready;
      resp = axi_bresp;
      #(DRIVE);
      if (aborts != a0) begin
        idle();
        return;
      end
      if (b_taken) begin
        ok = 1;
        axi_bready <= 1;
        return;
      end
      set_bready();
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit ok);
    int a0;
    bit ar_done;
    a0 = aborts;
    ar_done = 0;
    ok = 0;
    data = 0;
    resp = 2'b11;
    @(posedge cfg_clk);
    #(DRIVE);
    axi_arvalid <= 1;
    axi_araddr <= addr;
    axi_rready <= !rready_hold;
    forever begin
      @(posedge cfg_clk);
      ar_taken = axi_arvalid && axi_arready;
      r_taken = axi_rvalid && axi_rready;
      data = axi_rdata;
      resp = axi_rresp;
      #(DRIVE);
      if (aborts != a0) begin
        idle();
        return;
      end
      if (ar_taken) begin
        ar_done = 1;
        axi_arvalid <= 0;
      end
      if (r_taken) begin
        ok = 1;
        return;
      end
    end
  endtask

  // write and read offered in one cycle, and held through any reset
  task automatic write_read(input logic [11:0] waddr, input logic [31:0] data, input logic [3:0] strb,
                            input logic [11:0] raddr, output logic [31:0] rdata, output logic [1:0] bresp,
                            output logic [1:0] rresp);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    @(posedge cfg_clk);
    #(DRIVE);
    axi_awvalid <= 1;
    axi_awaddr <= waddr;
    axi_wvalid <= 1;
    axi_wdata <= data;
    axi_wstrb <= strb;
    axi_arvalid <= 1;
    axi_araddr <= raddr;
    axi_bready <= 1;
    axi_rready <= 1;
    while (!(b_done && r_done)) begin
      @(posedge cfg_clk);
      aw_taken = axi_awvalid && axi_awready;
      w_taken = axi_wvalid && axi_wready;
      ar_taken = axi_arvalid && axi_arready;
      b_taken = axi_bvalid && axi_bready;
      r_taken = axi_rvalid && axi_rready;
      if (b_taken && aw_done && w_done && !b_done) begin
        b_done = 1;
        bresp = axi_bresp;
      end
      if (r_taken && ar_done && !r_done) begin
        r_done = 1;
        rdata = axi_rdata;
        rresp = axi_rresp;
      end
      #(DRIVE);
      if (aw_taken) begin
        aw_done = 1;
        axi_awvalid <= 0;
      end
      if (w_taken) begin
        w_done = 1;
        axi_wvalid <= 0;
      end
      if (ar_taken) begin
        ar_done = 1;
        axi_arvalid <= 0;
      end
    end
  endtask

  initial begin
    state = 32'h2545_f491;
    aborts = 0;
    chaos = 0;
    bready_pct = 100;
    rready_hold = 0;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 1;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 1;
  end

endmodule
