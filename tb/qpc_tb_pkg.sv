// ---------------------------------------------------------------------------
// qpc_tb_pkg.sv : mapping, default contents and types of the testbench
// ---------------------------------------------------------------------------

package qpc_tb_pkg;

  // =========================================================================
  // Sizes
  // =========================================================================

  localparam int LINE_BYTES            = 32;
  localparam int FIELDS                = 8;
  localparam int ROB_ENTRIES           = 8;
  localparam int FILL_REQUEST_CREDITS  = 8;
  localparam int FILL_RESPONSE_CREDITS = 4;
  localparam int HIT_LATENCY           = 7;
  localparam int PAYLOAD_STAGES        = 8;
  localparam int CORE_RESET_CYCLES     = 8;
  localparam int APB_RESET_CYCLES      = 4;
  localparam int TAG_CLEAR_CYCLES      = 128;
  localparam real CONFIG_FOLLOW_NS     = 200.0;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_FIELD_OWNER = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_SNAPSHOT    = 12'h010;
  localparam logic [11:0] REG_TX_HITS     = 12'h020;
  localparam logic [11:0] REG_TX_MISSES   = 12'h024;
  localparam logic [11:0] REG_TX_EVICTS   = 12'h028;
  localparam logic [11:0] REG_RX_HITS     = 12'h030;
  localparam logic [11:0] REG_RX_MISSES   = 12'h034;
  localparam logic [11:0] REG_RX_EVICTS   = 12'h038;

  localparam logic [31:0] ID_VALUE          = 32'h5150_4331;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0001;
  localparam logic [31:0] FIELD_OWNER_RESET = 32'h0000_00F0;

  // =========================================================================
  // Types
  // =========================================================================

  // One request as presented on an engine port
  typedef struct packed {
    logic         write;
    logic [23:0]  qpn;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [15:0]  gap;
    logic [31:0]  id;
  } request_t;

  // Line image of one engine after its n-th write to a queue pair.
  // Per lane: the 1-based number of its last write, and how many writes of
  // the other engine were known to be visible when that write was accepted.
  typedef struct packed {
    logic [255:0]      data;
    logic [31:0]       lanes;
    logic [31:0][15:0] lane_number;
    logic [31:0][15:0] lane_visible;
  } image_t;

  // Read waiting for its response
  typedef struct packed {
    logic [31:0] id;
    logic [23:0] qpn;
    logic [31:0] own_writes;
    logic [31:0] other_low;
    logic [63:0] accept_cycle;
  } expected_t;

  // Fill request held by the context fetch unit model
  typedef struct packed {
    logic [23:0]  qpn;
    logic [255:0] data;
    logic [63:0]  due;
    logic         held;
    logic         stray;
  } fill_t;

  // Message seen on the fill link
  typedef struct packed {
    logic [63:0]  cycle;
    logic         kind;
    logic [23:0]  qpn;
    logic [7:0]   dirty;
    logic [255:0] data;
  } message_t;

  // Accepted request, for the return timing
  typedef struct packed {
    logic        engine;
    logic        write;
    logic [23:0] qpn;
    logic        hit;
  } accepted_t;

  // Read of one engine, in acceptance order. Hit: the line is resident and
  // nothing is pending at its place. Settled: no request was waiting for a
  // fill or a miss register when it was accepted.
  typedef struct packed {
    logic [31:0] id;
    logic [23:0] qpn;
    logic [63:0] accept;
    logic        hit;
    logic        settled;
  } timed_read_t;

  // Request that can still miss, replay or wait for a fill
  typedef struct packed {
    logic [31:0] id;
    logic [23:0] qpn;
    logic [63:0] accept;
  } unsettled_t;

  // =========================================================================
  // Address mapping
  // =========================================================================

  function automatic logic [2:0] fold(input logic [12:0] tag);
    return tag[2:0] ^ tag[5:3] ^ tag[8:6] ^ tag[11:9] ^ {2'b00, tag[12]};
  endfunction

  function automatic int slice_of(input logic [23:0] qpn);
    return int'(qpn[3:1] ^ fold(qpn[23:11]));
  endfunction

  function automatic int bank_of(input logic [23:0] qpn);
    return int'(qpn[0]);
  endfunction

  function automatic int index_of(input logic [23:0] qpn);
    return int'(qpn[10:4]);
  endfunction

  // Slice, bank and index as one key
  function automatic int place_of(input logic [23:0] qpn);
    return slice_of(qpn) * 256 + bank_of(qpn) * 128 + index_of(qpn);
  endfunction

  function automatic logic [23:0] make_qpn(input int tag, input int slice, input int index, input int bank);
    logic [12:0] tag_bits;
    logic [2:0]  slice_bits;
    tag_bits   = 13'(tag);
    slice_bits = 3'(slice) ^ fold(tag_bits);
    return {tag_bits, 7'(index), slice_bits, 1'(bank)};
  endfunction

  // =========================================================================
  // Default contents of the context fetch unit
  // =========================================================================

  function automatic logic [255:0] default_line(input logic [23:0] qpn);
    logic [255:0] line;
    logic [31:0]  hash;
    for (int lane = 0; lane < LINE_BYTES; lane++) begin
      hash = {8'h00, qpn} * 32'h9E37_79B1 + (lane + 1) * 32'h85EB_CA77;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2C1B_3C6D;
      hash = hash ^ (hash >> 13);
      line[8 * lane +: 8] = hash[31:24] ^ hash[7:0];
    end
    return line;
  endfunction

  // =========================================================================
  // Masks and lines
  // =========================================================================

  function automatic logic [31:0] lanes_of_fields(input logic [7:0] fields);
    logic [31:0] lanes;
    for (int field = 0; field < FIELDS; field++)
      lanes[4 * field +: 4] = {4{fields[field]}};
    return lanes;
  endfunction

  function automatic logic [7:0] fields_of_lanes(input logic [31:0] lanes);
    logic [7:0] fields;
    for (int field = 0; field < FIELDS; field++)
      fields[field] = |lanes[4 * field +: 4];
    return fields;
  endfunction

  function automatic logic [255:0] merge_line(input logic [255:0] line, input logic [255:0] data, input logic [31:0] lanes);
    for (int lane = 0; lane < LINE_BYTES; lane++)
      if (lanes[lane])
        line[8 * lane +: 8] = data[8 * lane +: 8];
    return line;
  endfunction

endpackage
