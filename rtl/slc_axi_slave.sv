module slc_axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_COLLECT,
    WRITE_PERFORM,
    WRITE_RESPONSE,
    READ_ADDRESS,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   awready_q;
  logic   wready_q;
  logic   arready_q;
  logic   bvalid_q;
  logic   rvalid_q;
  logic   address_accept;
  logic   data_accept;
  logic   read_accept;
  logic   write_complete;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;

  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept = axi_wvalid & axi_wready;
  assign read_accept = axi_arvalid & axi_arready;
  assign write_complete = (state == IDLE || state == WRITE_COLLECT) && (address_accept || !awready_q) && (data_accept || !wready_q);

  // transaction sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      case (state)
        IDLE,
        WRITE_COLLECT: begin
          if (address_accept)
            awready_q <= 1'b0;
          if (data_accept)
            wready_q <= 1'b0;
          if (write_complete && write_done) begin
            bvalid_q <= 1'b1;
            axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            state <= WRITE_RESPONSE;
          end else if (write_complete)
            state <= WRITE_PERFORM;
          else if (address_accept || data_accept)
            state <= WRITE_COLLECT;
          else if (state == IDLE && axi_arvalid) begin
            // a write offered in the same cycle has already won above
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            arready_q <= 1'b1;
            state <= READ_ADDRESS;
          end
        end

        WRITE_PERFORM: begin
          if (write_done) begin
            bvalid_q <= 1'b1;
            axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            bvalid_q <= 1'b0;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state <= IDLE;
          end
        end

        READ_ADDRESS: begin
          if (read_accept) begin
            arready_q <= 1'b0;
            rvalid_q <= 1'b1;
            axi_rdata <= read_data;
            axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
            state <= READ_RESPONSE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            rvalid_q <= 1'b0;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // write holding registers
  always_ff @(posedge clk) begin
    if (address_accept)
      held_address <= axi_awaddr[11:2];
    if (data_accept) begin
      held_data <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
  end

  // the write is presented in the cycle of its last handshake, so an ordinary register answers at the next edge
  assign write_address = address_accept ? axi_awaddr[11:2] : held_address;
  assign write_data = data_accept ? axi_wdata : held_data;
  assign write_strobe = data_accept ? axi_wstrb : held_strobe;
  assign write_valid = !reset && (write_complete || state == WRITE_PERFORM);
  assign read_address = axi_araddr[11:2];

  // handshake outputs stay low for as long as the reset is asserted
  assign axi_awready = awready_q & !reset;
  assign axi_wready = wready_q & !reset;
  assign axi_arready = arready_q & !reset;
  assign axi_bvalid = bvalid_q & !reset;
  assign axi_rvalid = rvalid_q & !reset;

endmodule
