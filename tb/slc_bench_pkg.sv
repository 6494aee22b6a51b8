`timescale 1ns/1ps

package slc_bench_pkg;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int LONG_AGO = -32'h3fff_ffff;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BASE_LO = 12'h008;
  localparam logic [11:0] REG_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_DESC_INDEX = 12'h010;
  localparam logic [11:0] REG_DESC_DATA_LO = 12'h014;
  localparam logic [11:0] REG_DESC_DATA_HI = 12'h018;
  localparam logic [11:0] REG_DESC_COMMIT = 12'h01C;
  localparam logic [11:0] REG_HIT_COUNT = 12'h020;
  localparam logic [11:0] REG_MISS_COUNT = 12'h024;
  localparam logic [11:0] REG_FILL_COUNT = 12'h028;
  localparam logic [11:0] REG_FILL_ERROR_COUNT = 12'h02C;
  localparam logic [11:0] REG_STALL_COUNT = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT = 12'h034;

  // identifier mapping
  function automatic logic [8:0] id_fold(logic [39:0] id);
    return id[17:9] ^ id[26:18] ^ id[35:27] ^ {5'b0, id[39:36]};
  endfunction

  function automatic logic [8:0] id_index(logic [39:0] id);
    return id[8:0] ^ id_fold(id);
  endfunction

  // identifier with a given tag that lands in bank and set
  function automatic logic [39:0] make_id(logic [30:0] tag, logic bank, logic [7:0] set);
    logic [39:0] id;
    id = {tag, 9'd0};
    id[8:0] = {bank, set} ^ id_fold(id);
    return id;
  endfunction

  // descriptor indices that the bench loads, spread over all four macros
  localparam int DESC_POOL = 64;

  function automatic logic [9:0] desc_pool_index(int k);
    return 10'((k * 347 + 21) % 1024);
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // entry word of lane k in the response with this serial number
  function automatic logic [31:0] fill_word(int serial, int k);
    logic [9:0] desc;
    desc = desc_pool_index(int'(mix32(32'(serial * 4 + k)) % DESC_POOL));
    return {desc, 20'(serial), 2'(k)};
  endfunction

endpackage
