module slc_set_state (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [8:0] lookup_bank_set,
  output logic [3:0] lookup_valid,
  input  logic       update_valid,
  input  logic [8:0] update_bank_set,
  input  logic       update_hit,
  input  logic [1:0] update_way,
  input  logic [3:0] update_clear,
  input  logic       install_write,
  input  logic [8:0] install_bank_set,
  output logic [1:0] install_victim,
  input  logic       invalidate_clear
);

  logic [511:0][3:0] set_valid;
  logic [511:0][2:0] set_plru;
  logic [3:0]        install_valid;
  logic [2:0]        install_plru;

  function automatic logic [2:0] plru_touch(input logic [2:0] plru, input logic [1:0] way);
    plru_touch = plru;
    plru_touch[0] = ~way[1];
    if (way[1])
      plru_touch[2] = ~way[0];
    else
      plru_touch[1] = ~way[0];
  endfunction

  // read ports
  assign lookup_valid = set_valid[lookup_bank_set];
  assign install_valid = set_valid[install_bank_set];
  assign install_plru = set_plru[install_bank_set];

  // victim, invalid ways first
  function automatic logic [1:0] victim_of(input logic [3:0] valid, input logic [2:0] plru);
    if (!valid[0])
      victim_of = 2'd0;
    else if (!valid[1])
      victim_of = 2'd1;
    else if (!valid[2])
      victim_of = 2'd2;
    else if (!valid[3])
      victim_of = 2'd3;
    else
      victim_of = {plru[0], plru[0] ? plru[2] : plru[1]};
  endfunction

  // the victim for the lookup's bank write; the state flops take their own group's copy below, so that the
  // 512-way read and the 512-way write do not share a path
  assign install_victim = victim_of(install_valid, install_plru);

  // predecoded set selects
  logic [31:0] update_index_group;
  logic [31:0] update_group;
  logic [15:0] update_member;
  logic [31:0] install_group;
  logic [15:0] install_member;

  always_comb begin
    update_index_group = '0;
    update_index_group[update_bank_set[8:4]] = 1'b1;
    update_group = '0;
    update_group[update_bank_set[8:4]] = update_valid;
    update_member = '0;
    update_member[update_bank_set[3:0]] = 1'b1;
    install_group = '0;
    install_group[install_bank_set[8:4]] = install_write;
    install_member = '0;
    install_member[install_bank_set[3:0]] = 1'b1;
  end

  // state flops, gated in groups of 16 sets
  for (genvar g = 0; g < 32; g++) begin : g_group
    logic group_enable;
    logic group_clk;

    // The gate opens for the group that the update stage addresses, whether or not it updates, because
    // update_valid waits on the tag compare and came too late for the gate. Unchanged sets reload their value.
    assign group_enable = reset | invalidate_clear | update_index_group[g] | install_group[g];

    // this group's own victim, read from its 16 sets by the low set bits: equal to install_victim wherever
    // the group installs, and read nowhere else
    logic [15:0][3:0] group_valid;
    logic [15:0][2:0] group_plru;
    logic [1:0]       group_victim;

    assign group_victim = victim_of(group_valid[install_bank_set[3:0]], group_plru[install_bank_set[3:0]]);

    slc_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar i = 0; i < 16; i++) begin : g_set
      localparam int SET = g * 16 + i;

      logic       update_here;
      logic       install_here;
      logic [3:0] valid_q;
      logic [2:0] plru_q;
      logic [3:0] valid_next;
      logic [2:0] plru_next;

      assign update_here = update_group[g] & update_member[i];
      assign install_here = install_group[g] & install_member[i];

      // The install's victim was chosen before this edge's hit, so its touch goes first and the hit's second.
      // An install into a way that the same edge clears for parity keeps the new line.
      always_comb begin
        valid_next = valid_q;
        plru_next = plru_q;
        if (update_here)
          valid_next = valid_next & ~update_clear;
        if (install_here) begin
          valid_next[group_victim] = 1'b1;
          plru_next = plru_touch(plru_next, group_victim);
        end
        if (update_here & update_hit)
          plru_next = plru_touch(plru_next, update_way);
        if (invalidate_clear)
          valid_next = 4'b0000;
      end

      always_ff @(posedge group_clk) begin
        if (reset) begin
          valid_q <= 4'b0000;
          plru_q <= 3'b000;
        end else begin
          valid_q <= valid_next;
          plru_q <= plru_next;
        end
      end

      assign set_valid[SET] = valid_q;
      assign set_plru[SET] = plru_q;
      assign group_valid[i] = valid_q;
      assign group_plru[i] = plru_q;
    end
  end

endmodule
