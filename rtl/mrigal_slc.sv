module mrigal_slc #(
  parameter int WINDOW_DEPTH = 15
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,

  output logic         xlt_valid,
  input  logic         xlt_ready,
  output logic [191:0] xlt_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [2:0]   fill_req_tag,
  output logic [47:4]  fill_req_addr,

  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [2:0]   fill_rsp_tag,
  input  logic         fill_rsp_error,
  input  logic [127:0] fill_rsp_data,

  input  logic [527:0] node_in,
  output logic [527:0] node_out,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic        main_reset;
  logic        cfg_reset;

  logic        enable;
  logic        parity_inject;
  logic [47:4] table_base;
  logic        accept_hold;
  logic        lookup_idle;
  logic        invalidate_start;
  logic        invalidate_busy;
  logic        invalidate_active;
  logic        desc_write_valid;
  logic [9:0]  desc_write_index;
  logic [63:0] desc_write_data;
  logic        desc_write_done;
  logic        tracker_busy;

  logic        event_hit;
  logic        event_miss;
  logic        event_fill;
  logic        event_fill_error;
  logic        event_stall;
  logic        event_drop;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] fill_count;
  logic [31:0] fill_error_count;
  logic [31:0] stall_count;
  logic [31:0] drop_count;

  logic        write_valid;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_done;
  logic        write_error;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        read_error;

  logic        ctrl_enable;
  logic        ctrl_parity_inject;
  logic        invalidate_request;
  logic [47:4] base_committed;
  logic [9:0]  desc_index;
  logic [63:0] desc_data;
  logic        ctrl_request;
  logic        base_request;
  logic        desc_request;
  logic        ctrl_ack;
  logic        base_ack;
  logic        desc_ack;

  // resets
  slc_reset_sync u_main_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (main_reset)
  );

  slc_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .reset_n   (cfg_rst_n),
    .scan_mode (scan_mode),
    .reset     (cfg_reset)
  );

  // lookup core
  slc_core #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_core (
    .clk              (clk),
    .reset            (main_reset),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .xlt_valid        (xlt_valid),
    .xlt_ready        (xlt_ready),
    .xlt_data         (xlt_data),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_tag     (fill_req_tag),
    .fill_req_addr    (fill_req_addr),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (fill_rsp_ready),
    .fill_rsp_tag     (fill_rsp_tag),
    .fill_rsp_error   (fill_rsp_error),
    .fill_rsp_data    (fill_rsp_data),
    .enable           (enable),
    .parity_inject    (parity_inject),
    .table_base       (table_base),
    .accept_hold      (accept_hold),
    .lookup_idle      (lookup_idle),
    .invalidate_start (invalidate_start),
    .invalidate_busy  (invalidate_busy),
    .desc_write_valid (desc_write_valid),
    .desc_write_index (desc_write_index),
    .desc_write_data  (desc_write_data),
    .desc_write_done  (desc_write_done),
    .tracker_busy     (tracker_busy),
    .event_hit        (event_hit),
    .event_miss       (event_miss),
    .event_fill       (event_fill),
    .event_fill_error (event_fill_error),
    .event_stall      (event_stall),
    .event_drop       (event_drop)
  );

  // node-return stages
  slc_node_return u_node_return (
    .clk      (clk),
    .node_in  (node_in),
    .node_out (node_out)
  );

  // event counters
  slc_counters u_counters (
    .clk              (clk),
    .reset            (main_reset),
    .event_hit        (event_hit),
    .event_miss       (event_miss),
    .event_fill       (event_fill),
    .event_fill_error (event_fill_error),
    .event_stall      (event_stall),
    .event_drop       (event_drop),
    .hit_count        (hit_count),
    .miss_count       (miss_count),
    .fill_count       (fill_count),
    .fill_error_count (fill_error_count),
    .stall_count      (stall_count),
    .drop_count       (drop_count)
  );

  // configuration port
  slc_axi_slave u_axi_slave (
    .clk           (cfg_clk),
    .reset         (cfg_reset),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  slc_config_regs u_config_regs (
    .clk                (cfg_clk),
    .reset              (cfg_reset),
    .scan_en            (scan_en),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_done         (write_done),
    .write_error        (write_error),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_error         (read_error),
    .ctrl_enable        (ctrl_enable),
    .ctrl_parity_inject (ctrl_parity_inject),
    .invalidate_request (invalidate_request),
    .base_committed     (base_committed),
    .desc_index         (desc_index),
    .desc_data          (desc_data),
    .ctrl_request       (ctrl_request),
    .base_request       (base_request),
    .desc_request       (desc_request),
    .ctrl_ack           (ctrl_ack),
    .base_ack           (base_ack),
    .desc_ack           (desc_ack),
    .main_enable        (enable),
    .main_reset         (main_reset),
    .invalidate_active  (invalidate_active),
    .tracker_busy       (tracker_busy),
    .hit_count          (hit_count),
    .miss_count         (miss_count),
    .fill_count         (fill_count),
    .fill_error_count   (fill_error_count),
    .stall_count        (stall_count),
    .drop_count         (drop_count)
  );

  // main-domain side of the configuration handshakes
  slc_config_bridge u_config_bridge (
    .clk                (clk),
    .reset              (main_reset),
    .scan_en            (scan_en),
    .ctrl_request       (ctrl_request),
    .base_request       (base_request),
    .desc_request       (desc_request),
    .ctrl_ack           (ctrl_ack),
    .base_ack           (base_ack),
    .desc_ack           (desc_ack),
    .ctrl_enable        (ctrl_enable),
    .ctrl_parity_inject (ctrl_parity_inject),
    .invalidate_request (invalidate_request),
    .base_committed     (base_committed),
    .desc_index         (desc_index),
    .desc_data          (desc_data),
    .lookup_idle        (lookup_idle),
    .invalidate_busy    (invalidate_busy),
    .desc_write_done    (desc_write_done),
    .enable             (enable),
    .parity_inject      (parity_inject),
    .table_base         (table_base),
    .accept_hold        (accept_hold),
    .invalidate_start   (invalidate_start),
    .invalidate_active  (invalidate_active),
    .desc_write_valid   (desc_write_valid),
    .desc_write_index   (desc_write_index),
    .desc_write_data    (desc_write_data)
  );

  // the scan chains are stitched and scan_out is driven after synthesis
  assign scan_out = '0;

endmodule
