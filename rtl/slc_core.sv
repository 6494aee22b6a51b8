module slc_core #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,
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
  input  logic         enable,
  input  logic         parity_inject,
  input  logic [47:4]  table_base,
  input  logic         accept_hold,
  output logic         lookup_idle,
  input  logic         invalidate_start,
  output logic         invalidate_busy,
  input  logic         desc_write_valid,
  input  logic [9:0]   desc_write_index,
  input  logic [63:0]  desc_write_data,
  output logic         desc_write_done,
  output logic         tracker_busy,
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_fill,
  output logic         event_fill_error,
  output logic         event_stall,
  output logic         event_drop
);

  localparam int CREDIT_BITS = $clog2(WINDOW_DEPTH + 1);

  logic                   accept;
  logic                   lookup_empty;
  logic                   invalidate_clear;
  logic [CREDIT_BITS-1:0] credit;
  logic                   entry_release;

  logic [39:0]       match_id;
  logic [7:0]        entry_match;
  logic [7:0]        entry_free;
  logic [7:0]        entry_pending;
  logic [7:0]        entry_ready;
  logic [7:0][32:0]  entry_result;
  logic [7:0][8:0]   entry_bank_set;
  logic [7:0][4:0]   entry_tag_low;

  logic              alloc_valid;
  logic [2:0]        alloc_index;
  logic [39:0]       alloc_id;
  logic [8:0]        alloc_bank_set;
  logic [47:4]       alloc_address;

  logic              broadcast_valid;
  logic [2:0]        broadcast_index;
  logic [31:0]       broadcast_word;
  logic              broadcast_error;

  logic              install_bank_busy;
  logic              install_take;
  logic              install_forced;
  logic [8:0]        install_bank_set;
  logic [33:0]       install_tag_word;
  logic [31:0]       install_entry_word;

  logic              write_valid;
  logic [127:0]      write_record;
  logic [8:0]        write_bank_set;
  logic [2:0]        write_tracker_index;
  logic              write_word_ready;

  logic              issue_valid;
  logic [127:0]      issue_record;
  logic              issue_advance;
  logic              space_available;
  logic              d_valid;
  logic [191:0]      d_output;

  logic              lookup_hit;
  logic              lookup_miss;
  logic              lookup_stall;
  logic              tracker_fill;
  logic              tracker_fill_error;
  logic              tracker_drop;

  // window credit, free entries less the records in stages a to m
  always_ff @(posedge clk) begin
    if (reset)
      credit <= CREDIT_BITS'(WINDOW_DEPTH);
    else
      credit <= credit - CREDIT_BITS'(accept) + CREDIT_BITS'(entry_release);
  end

  // invalidate waits for the lookup and every fill to finish
  assign lookup_idle = lookup_empty & ~tracker_busy;
  assign invalidate_clear = invalidate_busy & lookup_idle;

  always_ff @(posedge clk) begin
    if (reset)
      invalidate_busy <= 1'b0;
    else if (invalidate_clear)
      invalidate_busy <= 1'b0;
    else if (invalidate_start)
      invalidate_busy <= 1'b1;
  end

  slc_lookup u_lookup (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .enable              (enable),
    .accept_hold         (accept_hold),
    .invalidate_busy     (invalidate_busy),
    .invalidate_clear    (invalidate_clear),
    .credit_available    (credit != '0),
    .table_base          (table_base),
    .accept              (accept),
    .lookup_empty        (lookup_empty),
    .match_id            (match_id),
    .entry_match         (entry_match),
    .entry_free          (entry_free),
    .entry_ready         (entry_ready),
    .entry_result        (entry_result),
    .broadcast_valid     (broadcast_valid),
    .broadcast_index     (broadcast_index),
    .broadcast_word      (broadcast_word),
    .broadcast_error     (broadcast_error),
    .alloc_valid         (alloc_valid),
    .alloc_index         (alloc_index),
    .alloc_id            (alloc_id),
    .alloc_bank_set      (alloc_bank_set),
    .alloc_address       (alloc_address),
    .install_bank_busy   (install_bank_busy),
    .install_take        (install_take),
    .install_forced      (install_forced),
    .install_bank_set    (install_bank_set),
    .install_tag_word    (install_tag_word),
    .install_entry_word  (install_entry_word),
    .write_valid         (write_valid),
    .write_record        (write_record),
    .write_bank_set      (write_bank_set),
    .write_tracker_index (write_tracker_index),
    .write_word_ready    (write_word_ready),
    .event_hit           (lookup_hit),
    .event_miss          (lookup_miss),
    .event_stall         (lookup_stall)
  );

  slc_miss_tracker u_tracker (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .parity_inject      (parity_inject),
    .match_id           (match_id),
    .entry_match        (entry_match),
    .entry_free         (entry_free),
    .entry_pending      (entry_pending),
    .entry_ready        (entry_ready),
    .entry_result       (entry_result),
    .entry_bank_set     (entry_bank_set),
    .entry_tag_low      (entry_tag_low),
    .busy               (tracker_busy),
    .alloc_valid        (alloc_valid),
    .alloc_index        (alloc_index),
    .alloc_id           (alloc_id),
    .alloc_bank_set     (alloc_bank_set),
    .alloc_address      (alloc_address),
    .fill_req_valid     (fill_req_valid),
    .fill_req_ready     (fill_req_ready),
    .fill_req_tag       (fill_req_tag),
    .fill_req_addr      (fill_req_addr),
    .fill_rsp_valid     (fill_rsp_valid),
    .fill_rsp_ready     (fill_rsp_ready),
    .fill_rsp_tag       (fill_rsp_tag),
    .fill_rsp_error     (fill_rsp_error),
    .fill_rsp_data      (fill_rsp_data),
    .broadcast_valid    (broadcast_valid),
    .broadcast_index    (broadcast_index),
    .broadcast_word     (broadcast_word),
    .broadcast_error    (broadcast_error),
    .install_bank_busy  (install_bank_busy),
    .install_take       (install_take),
    .install_forced     (install_forced),
    .install_bank_set   (install_bank_set),
    .install_tag_word   (install_tag_word),
    .install_entry_word (install_entry_word),
    .event_fill         (tracker_fill),
    .event_fill_error   (tracker_fill_error),
    .event_drop         (tracker_drop)
  );

  slc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_valid         (write_valid),
    .write_record        (write_record),
    .write_bank_set      (write_bank_set),
    .write_tracker_index (write_tracker_index),
    .write_word_ready    (write_word_ready),
    .write_allocated     (alloc_valid),
    .tracker_pending     (entry_pending),
    .tracker_bank_set    (entry_bank_set),
    .tracker_tag_low     (entry_tag_low),
    .broadcast_valid     (broadcast_valid),
    .broadcast_index     (broadcast_index),
    .broadcast_word      (broadcast_word),
    .broadcast_error     (broadcast_error),
    .issue_advance       (issue_advance),
    .issue_valid         (issue_valid),
    .issue_record        (issue_record),
    .entry_release       (entry_release)
  );

  slc_desc_table u_desc_table (
    .clk              (clk),
    .reset            (reset),
    .scan_mode        (scan_mode),
    .issue_valid      (issue_valid),
    .issue_record     (issue_record),
    .space_available  (space_available),
    .issue_advance    (issue_advance),
    .d_valid          (d_valid),
    .d_output         (d_output),
    .desc_write_valid (desc_write_valid),
    .desc_write_index (desc_write_index),
    .desc_write_data  (desc_write_data),
    .desc_write_done  (desc_write_done)
  );

  slc_output u_output (
    .clk             (clk),
    .reset           (reset),
    .d_valid         (d_valid),
    .d_output        (d_output),
    .space_available (space_available),
    .xlt_valid       (xlt_valid),
    .xlt_ready       (xlt_ready),
    .xlt_data        (xlt_data)
  );

  // event pulses are registered, one cycle after the event
  always_ff @(posedge clk) begin
    if (reset) begin
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_fill <= 1'b0;
      event_fill_error <= 1'b0;
      event_stall <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      event_hit <= lookup_hit;
      event_miss <= lookup_miss;
      event_fill <= tracker_fill;
      event_fill_error <= tracker_fill_error;
      event_stall <= lookup_stall;
      event_drop <= tracker_drop;
    end
  end

endmodule
