// ---------------------------------------------------------------------------
// qpc_top_tb.sv : self-checking testbench of the context cache top
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module qpc_top_tb;

  import qpc_tb_pkg::*;

  // =========================================================================
  // Clocks
  // =========================================================================

  real  period_ns;
  logic clk;
  logic pclk;

  initial begin
    period_ns = 0.84;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Odd offset so that the two clocks never share an edge pattern
  initial begin
    pclk = 1'b0;
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // =========================================================================
  // Design under test
  // =========================================================================

  logic          rst_n;
  logic          presetn;
  logic          scan_en;
  logic [8:0]    scan_in;
  wire  [8:0]    scan_out;

  wire           tx_req_valid;
  wire           tx_req_ready;
  wire  [23:0]   tx_req_qpn;
  wire           tx_req_write;
  wire  [255:0]  tx_req_data;
  wire  [31:0]   tx_req_mask;
  wire           tx_rsp_valid;
  wire  [255:0]  tx_rsp_data;

  wire           rx_req_valid;
  wire           rx_req_ready;
  wire  [23:0]   rx_req_qpn;
  wire           rx_req_write;
  wire  [255:0]  rx_req_data;
  wire  [31:0]   rx_req_mask;
  wire           rx_rsp_valid;
  wire  [255:0]  rx_rsp_data;

  logic [1023:0] pl_in_data;
  logic [63:0]   pl_in_side;
  wire  [1023:0] pl_out_data;
  wire  [63:0]   pl_out_side;

  wire           fl_req_valid;
  wire           fl_req_kind;
  wire  [23:0]   fl_req_qpn;
  wire  [7:0]    fl_req_dirty;
  wire  [255:0]  fl_req_data;
  wire           fl_req_credit;
  wire           fl_rsp_valid;
  logic [23:0]   fl_rsp_qpn;
  logic [255:0]  fl_rsp_data;
  wire           fl_rsp_credit;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  qpc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_req_valid  (tx_req_valid),
    .tx_req_ready  (tx_req_ready),
    .tx_req_qpn    (tx_req_qpn),
    .tx_req_write  (tx_req_write),
    .tx_req_data   (tx_req_data),
    .tx_req_mask   (tx_req_mask),
    .tx_rsp_valid  (tx_rsp_valid),
    .tx_rsp_data   (tx_rsp_data),
    .rx_req_valid  (rx_req_valid),
    .rx_req_ready  (rx_req_ready),
    .rx_req_qpn    (rx_req_qpn),
    .rx_req_write  (rx_req_write),
    .rx_req_data   (rx_req_data),
    .rx_req_mask   (rx_req_mask),
    .rx_rsp_valid  (rx_rsp_valid),
    .rx_rsp_data   (rx_rsp_data),
    .pl_in_data    (pl_in_data),
    .pl_in_side    (pl_in_side),
    .pl_out_data   (pl_out_data),
    .pl_out_side   (pl_out_side),
    .fl_req_valid  (fl_req_valid),
    .fl_req_kind   (fl_req_kind),
    .fl_req_qpn    (fl_req_qpn),
    .fl_req_dirty  (fl_req_dirty),
    .fl_req_data   (fl_req_data),
    .fl_req_credit (fl_req_credit),
    .fl_rsp_valid  (fl_rsp_valid),
    .fl_rsp_qpn    (fl_rsp_qpn),
    .fl_rsp_data   (fl_rsp_data),
    .fl_rsp_credit (fl_rsp_credit),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // =========================================================================
  // Run state
  // =========================================================================

  string   test_name;
  int      seed;
  longint  cycle;
  longint  max_cycles;
  longint  last_activity;
  int      error_count;
  bit      finishing;
  bit      trace;
  event    start_test;
  bit      test_finished;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================

  logic [63:0] random_state;
  logic [63:0] payload_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int word = 0; word < 8; word++)
      line[32 * word +: 32] = random32();
    return line;
  endfunction

  function automatic logic [31:0] payload32();
    payload_state = payload_state ^ (payload_state << 13);
    payload_state = payload_state ^ (payload_state >> 7);
    payload_state = payload_state ^ (payload_state << 17);
    return payload_state[63:32];
  endfunction

  // =========================================================================
  // Reference model of the line contents
  // =========================================================================

  // Contents at the last core reset, writes of each engine since then, and
  // per engine the number of its writes that a returned read has shown to be
  // visible to the other engine.
  logic [255:0] cfu_store  [int];
  logic [255:0] base_store [int];
  image_t       history    [2][int][$];
  int           visible    [2][int];

  function automatic logic [255:0] store_of(input logic [23:0] qpn);
    if (cfu_store.exists(int'(qpn)))
      return cfu_store[int'(qpn)];
    return default_line(qpn);
  endfunction

  function automatic logic [255:0] base_of(input logic [23:0] qpn);
    if (base_store.exists(int'(qpn)))
      return base_store[int'(qpn)];
    return default_line(qpn);
  endfunction

  function automatic int writes_of(input int engine, input logic [23:0] qpn);
    if (history[engine].exists(int'(qpn)))
      return history[engine][int'(qpn)].size();
    return 0;
  endfunction

  function automatic int visible_of(input int engine, input logic [23:0] qpn);
    if (visible[engine].exists(int'(qpn)))
      return visible[engine][int'(qpn)];
    return 0;
  endfunction

  function automatic image_t image_of(input int engine, input logic [23:0] qpn, input int count);
    if (count == 0)
      return '0;
    return history[engine][int'(qpn)][count - 1];
  endfunction

  function automatic void model_write(input int engine, input logic [23:0] qpn, input logic [255:0] data, input logic [31:0] mask);
    image_t image;
    int     count;
    count = writes_of(engine, qpn);
    image = image_of(engine, qpn, count);
    for (int lane = 0; lane < LINE_BYTES; lane++) begin
      if (mask[lane]) begin
        image.data[8 * lane +: 8]  = data[8 * lane +: 8];
        image.lanes[lane]          = 1'b1;
        image.lane_number[lane]    = 16'(count + 1);
        image.lane_visible[lane]   = 16'(visible_of(1 - engine, qpn));
      end
    end
    history[engine][int'(qpn)].push_back(image);
  endfunction

  // A read sees every earlier write of its own engine and a prefix of the
  // other engine's writes, bounded below by reads of the other engine that
  // had returned before it was accepted and above by its own response.
  // Where both engines wrote a lane, the order of the two writes is free
  // unless a returned read fixed it.
  function automatic bit model_read_allowed(input int engine, input expected_t entry, input logic [255:0] got,
                                            output logic [255:0] shown);
    image_t       own;
    image_t       other_image;
    logic [255:0] base;
    logic [7:0]   value;
    logic [7:0]   own_value;
    logic [7:0]   other_value;
    int           other;
    int           high;
    bit           lane_ok;
    bit           line_ok;
    other = 1 - engine;
    own   = image_of(engine, entry.qpn, int'(entry.own_writes));
    base  = base_of(entry.qpn);
    high  = writes_of(other, entry.qpn);
    shown = base;
    for (int count = int'(entry.other_low); count <= high; count++) begin
      other_image = image_of(other, entry.qpn, count);
      line_ok = 1'b1;
      for (int lane = 0; lane < LINE_BYTES; lane++) begin
        value       = got[8 * lane +: 8];
        own_value   = own.data[8 * lane +: 8];
        other_value = other_image.data[8 * lane +: 8];
        if (own.lanes[lane] && other_image.lanes[lane]) begin
          if (other_image.lane_number[lane] <= own.lane_visible[lane])
            lane_ok = value == own_value;
          else if (own.lane_number[lane] <= other_image.lane_visible[lane])
            lane_ok = value == other_value;
          else
            lane_ok = value == own_value || value == other_value;
          if (count == high)
            shown[8 * lane +: 8] = own_value;
        end else if (own.lanes[lane]) begin
          lane_ok = value == own_value;
          if (count == high)
            shown[8 * lane +: 8] = own_value;
        end else if (other_image.lanes[lane]) begin
          lane_ok = value == other_value;
          if (count == high)
            shown[8 * lane +: 8] = other_value;
        end else begin
          lane_ok = value == base[8 * lane +: 8];
        end
        if (!lane_ok)
          line_ok = 1'b0;
      end
      if (line_ok)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Line value when every write of both engines has taken effect and no
  // lane was written by both
  function automatic logic [255:0] settled_line(input logic [23:0] qpn);
    logic [255:0] line;
    image_t       image;
    line = base_of(qpn);
    for (int engine = 0; engine < 2; engine++) begin
      image = image_of(engine, qpn, writes_of(engine, qpn));
      line  = merge_line(line, image.data, image.lanes);
    end
    return line;
  endfunction

  // =========================================================================
  // Engine drivers
  // =========================================================================

  request_t  pending       [2][$];
  request_t  current       [2];
  bit        current_valid [2];
  bit        accepted_now  [2];
  int        next_id;

  logic          engine_valid [2];
  logic [23:0]   engine_qpn   [2];
  logic          engine_write [2];
  logic [255:0]  engine_data  [2];
  logic [31:0]   engine_mask  [2];

  assign tx_req_valid = engine_valid[0] & rst_n;
  assign tx_req_qpn   = engine_qpn[0];
  assign tx_req_write = engine_write[0];
  assign tx_req_data  = engine_data[0];
  assign tx_req_mask  = engine_mask[0];
  assign rx_req_valid = engine_valid[1] & rst_n;
  assign rx_req_qpn   = engine_qpn[1];
  assign rx_req_write = engine_write[1];
  assign rx_req_data  = engine_data[1];
  assign rx_req_mask  = engine_mask[1];

  // Random traffic
  bit          traffic_on         [2];
  logic [23:0] traffic_pool       [2][$];
  int          traffic_busy_pct   [2];
  int          traffic_write_pct  [2];
  int          traffic_any_pct    [2];
  int          traffic_zero_pct;
  int          traffic_partial_pct;
  bit          junk_on;
  logic [7:0]  field_owner_apb;

  function automatic int enqueue(input int engine, input bit write, input logic [23:0] qpn, input logic [255:0] data,
                               input logic [31:0] mask, input int gap);
    request_t request;
    request.write = write;
    request.qpn   = qpn;
    request.data  = write ? data : 256'd0;
    request.mask  = write ? mask : 32'd0;
    request.gap   = 16'(gap);
    request.id    = 32'(next_id);
    next_id++;
    pending[engine].push_back(request);
    return int'(request.id);
  endfunction

  function automatic int read_of(input int engine, input logic [23:0] qpn, input int gap = 0);
    return enqueue(engine, 1'b0, qpn, 256'd0, 32'd0, gap);
  endfunction

  function automatic int write_of(input int engine, input logic [23:0] qpn, input logic [255:0] data,
                                  input logic [31:0] mask, input int gap = 0);
    return enqueue(engine, 1'b1, qpn, data, mask, gap);
  endfunction

  function automatic logic [7:0] own_fields(input int engine);
    return engine == 1 ? field_owner_apb : ~field_owner_apb;
  endfunction

  function automatic logic [31:0] random_mask(input int engine);
    logic [7:0]  allowed;
    logic [7:0]  fields;
    logic [31:0] lanes;
    allowed = chance(traffic_any_pct[engine]) ? 8'hFF : own_fields(engine);
    if (allowed == 8'h00)
      allowed = 8'hFF;
    fields = 8'(random32()) & allowed;
    while (fields == 8'h00)
      fields = 8'(random32()) & allowed;
    lanes = lanes_of_fields(fields);
    if (chance(traffic_partial_pct))
      lanes = lanes & random32();
    if (chance(traffic_zero_pct))
      lanes = 32'd0;
    return lanes;
  endfunction

  function automatic void traffic_request(input int engine);
    logic [23:0] qpn;
    bit          write;
    int          gap;
    qpn   = traffic_pool[engine][random_below(traffic_pool[engine].size())];
    write = chance(traffic_write_pct[engine]);
    gap   = chance(traffic_busy_pct[engine]) ? 0 : random_range(1, 4);
    if (write)
      void'(write_of(engine, qpn, random_line(), random_mask(engine), gap));
    else
      void'(read_of(engine, qpn, gap));
  endfunction

  // Requests change on the falling edge, half a cycle from the sampling edge
  logic mid_ready        [2];
  logic mid_rsp_valid    [2];
  logic mid_fl_req_valid;
  logic mid_fl_rsp_credit;
  bit   mid_sampled;

  always @(negedge clk) begin
    mid_ready[0]      = tx_req_ready;
    mid_ready[1]      = rx_req_ready;
    mid_rsp_valid[0]  = tx_rsp_valid;
    mid_rsp_valid[1]  = rx_rsp_valid;
    mid_fl_req_valid  = fl_req_valid;
    mid_fl_rsp_credit = fl_rsp_credit;
    mid_sampled       = rst_n;

    for (int engine = 0; engine < 2; engine++) begin
      if (!rst_n) begin
        current_valid[engine] = 1'b0;
        accepted_now[engine]  = 1'b0;
      end else begin
        if (accepted_now[engine]) begin
          current_valid[engine] = 1'b0;
          accepted_now[engine]  = 1'b0;
        end
        if (!current_valid[engine]) begin
          if (pending[engine].size() == 0 && traffic_on[engine] && traffic_pool[engine].size() > 0)
            traffic_request(engine);
          if (pending[engine].size() > 0) begin
            if (pending[engine][0].gap != 16'd0) begin
              request_t head;
              head = pending[engine][0];
              head.gap = head.gap - 16'd1;
              pending[engine][0] = head;
            end else begin
              current[engine]       = pending[engine].pop_front();
              current_valid[engine] = 1'b1;
            end
          end
        end
      end
      engine_valid[engine] = current_valid[engine];
      if (current_valid[engine]) begin
        engine_qpn[engine]   = current[engine].qpn;
        engine_write[engine] = current[engine].write;
        engine_data[engine]  = current[engine].data;
        engine_mask[engine]  = current[engine].mask;
      end else if (junk_on) begin
        engine_qpn[engine]   = 24'(random32());
        engine_write[engine] = random32() % 2 == 0;
        engine_data[engine]  = random_line();
        engine_mask[engine]  = random32();
      end
    end
  end

  // =========================================================================
  // Context fetch unit model
  // =========================================================================

  fill_t        cfu_fills        [$];
  longint       credit_due       [$];
  int           cfu_rsp_credits;
  int           dut_req_credits;
  int           stray_count;
  bit           cfu_hold_fills;
  bit           cfu_stall_credits;
  int           fill_delay_min;
  int           fill_delay_max;
  int           credit_delay_max;
  logic [23:0]  resident_at      [int];
  bit           eviction_open    [int];
  int           qpn_owner        [int];
  logic [7:0]   written_fields   [int];
  message_t     message_log      [$];
  longint       message_count;
  longint       fill_count_total;

  logic         cfu_rsp_valid_q;
  logic         cfu_req_credit_q;

  assign fl_rsp_valid  = cfu_rsp_valid_q & rst_n;
  assign fl_req_credit = cfu_req_credit_q & rst_n;

  // Counts since the last core reset
  longint accepted_since_reset [2];
  longint reads_since_reset [2];
  longint responses_since_reset [2];
  longint fills_since_reset;
  longint evictions_since_reset;
  longint fills_by     [2];
  longint evictions_by [2];
  bit     attribution_exact;

  // First request of each engine after a core reset must miss
  bit          first_pending      [2];
  bit          first_fill_wanted  [2];
  logic [23:0] first_qpn          [2];
  longint      first_cycle        [2];

  function automatic int fills_outstanding_in_slice(input int slice);
    int count;
    count = 0;
    foreach (cfu_fills[index])
      if (!cfu_fills[index].stray && slice_of(cfu_fills[index].qpn) == slice)
        count++;
    return count;
  endfunction

  function automatic bit fill_outstanding(input logic [23:0] qpn, input bit by_place);
    foreach (cfu_fills[index]) begin
      if (cfu_fills[index].stray)
        continue;
      if (by_place ? place_of(cfu_fills[index].qpn) == place_of(qpn) : cfu_fills[index].qpn == qpn)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void cfu_message(input logic kind, input logic [23:0] qpn, input logic [7:0] dirty, input logic [255:0] data);
    message_t     message;
    fill_t        fill;
    logic [255:0] stored;
    int           place;
    int           engine;
    place = place_of(qpn);
    message.cycle = 64'(cycle);
    message.kind  = kind;
    message.qpn   = qpn;
    message.dirty = dirty;
    message.data  = data;
    message_log.push_back(message);
    if (message_log.size() > 4096)
      void'(message_log.pop_front());
    message_count++;

    if (kind == 1'b0) begin
      if (dirty != 8'd0 || data != 256'd0)
        fail($sformatf("fill request for qpn %06h carries dirty %02h and nonzero data", qpn, dirty));
      if (fill_outstanding(qpn, 1'b0))
        fail($sformatf("second fill request for qpn %06h while one is outstanding", qpn));
      else if (fill_outstanding(qpn, 1'b1))
        fail($sformatf("fill request for qpn %06h while a fill of the same slice, bank and index is outstanding", qpn));
      if (fills_outstanding_in_slice(slice_of(qpn)) >= 2)
        fail($sformatf("third outstanding fill in slice %0d", slice_of(qpn)));
      fills_since_reset++;
      fill_count_total++;
      if (fills_since_reset > accepted_since_reset[0] + accepted_since_reset[1])
        fail($sformatf("fill request for qpn %06h with more fills than accepted requests since reset", qpn));
      engine = qpn_owner.exists(int'(qpn)) ? qpn_owner[int'(qpn)] : -1;
      if (engine < 0) begin
        attribution_exact = 1'b0;
      end else begin
        fills_by[engine]++;
        if (eviction_open.exists(place) && eviction_open[place])
          evictions_by[engine]++;
      end
      eviction_open[place] = 1'b0;
      resident_at[place]   = qpn;
      for (int side = 0; side < 2; side++)
        if (first_fill_wanted[side] && first_qpn[side] == qpn)
          first_fill_wanted[side] = 1'b0;
      fill.qpn   = qpn;
      fill.data  = store_of(qpn);
      fill.due   = 64'(cycle + random_range(fill_delay_min, fill_delay_max));
      fill.held  = cfu_hold_fills;
      fill.stray = 1'b0;
      cfu_fills.push_back(fill);
    end else begin
      if (dirty == 8'd0)
        fail($sformatf("eviction of qpn %06h with no dirty field", qpn));
      if (!resident_at.exists(place) || resident_at[place] != qpn)
        fail($sformatf("eviction of qpn %06h, which was not filled into its line since reset", qpn));
      if (fill_outstanding(qpn, 1'b1))
        fail($sformatf("eviction of qpn %06h while a fill of its line is outstanding", qpn));
      if (eviction_open.exists(place) && eviction_open[place])
        fail($sformatf("second eviction on the line of qpn %06h before its fill request", qpn));
      if (!written_fields.exists(int'(qpn)) || (dirty & ~written_fields[int'(qpn)]) != 8'd0)
        fail($sformatf("eviction of qpn %06h marks dirty %02h, fields written since reset %02h", qpn, dirty,
                       written_fields.exists(int'(qpn)) ? written_fields[int'(qpn)] : 8'd0));
      stored = store_of(qpn);
      for (int field = 0; field < FIELDS; field++) begin
        if (!dirty[field] && data[32 * field +: 32] != stored[32 * field +: 32])
          fail($sformatf("eviction of qpn %06h: clean field %0d is %08h, the fetch unit holds %08h",
                         qpn, field, data[32 * field +: 32], stored[32 * field +: 32]));
      end
      cfu_store[int'(qpn)] = merge_line(stored, data, lanes_of_fields(dirty));
      resident_at.delete(place);
      eviction_open[place] = 1'b1;
      evictions_since_reset++;
    end
  endfunction

  // Responses and request credits go out on the falling edge
  always @(negedge clk) begin
    int     chosen;
    longint best;
    cfu_req_credit_q = 1'b0;
    cfu_rsp_valid_q  = 1'b0;
    if (junk_on) begin
      fl_rsp_qpn  = 24'(random32());
      fl_rsp_data = random_line();
    end
    if (rst_n) begin
      if (!cfu_stall_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        cfu_req_credit_q = 1'b1;
        void'(credit_due.pop_front());
      end
      if (cfu_rsp_credits > 0) begin
        chosen = -1;
        best   = 0;
        foreach (cfu_fills[index]) begin
          if (!cfu_fills[index].held && longint'(cfu_fills[index].due) <= cycle) begin
            if (chosen < 0 || longint'(cfu_fills[index].due) < best || (longint'(cfu_fills[index].due) == best && chance(50))) begin
              chosen = index;
              best   = longint'(cfu_fills[index].due);
            end
          end
        end
        if (chosen >= 0) begin
          cfu_rsp_valid_q = 1'b1;
          fl_rsp_qpn      = cfu_fills[chosen].qpn;
          fl_rsp_data     = cfu_fills[chosen].data;
          if (cfu_fills[chosen].stray)
            stray_count++;
          cfu_fills.delete(chosen);
          cfu_rsp_credits--;
        end
      end
    end
  end

  function automatic void cfu_release(input logic [23:0] qpn, input longint at_cycle);
    fill_t fill;
    bit    found;
    found = 1'b0;
    foreach (cfu_fills[index]) begin
      if (!found && !cfu_fills[index].stray && cfu_fills[index].qpn == qpn) begin
        fill = cfu_fills[index];
        fill.held = 1'b0;
        fill.due  = 64'(at_cycle);
        cfu_fills[index] = fill;
        found = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("no outstanding fill of qpn %06h to release", qpn));
  endfunction

  function automatic void cfu_release_all(input longint at_cycle);
    fill_t fill;
    foreach (cfu_fills[index]) begin
      fill = cfu_fills[index];
      if (fill.held) begin
        fill.held = 1'b0;
        fill.due  = 64'(at_cycle);
        cfu_fills[index] = fill;
      end
    end
  endfunction

  function automatic void cfu_send_stray(input logic [23:0] qpn);
    fill_t fill;
    fill.qpn   = qpn;
    fill.data  = random_line();
    fill.due   = 64'(cycle);
    fill.held  = 1'b0;
    fill.stray = 1'b1;
    cfu_fills.push_back(fill);
  endfunction

  // =========================================================================
  // Results by request
  // =========================================================================

  longint       accept_cycle_of   [int];
  longint       response_cycle_of [int];
  logic [255:0] response_of       [int];
  expected_t    expected          [2][$];
  longint       window_start;
  longint       window_end;
  longint       window_accepts    [2];
  longint       window_latency_max;

  // =========================================================================
  // Conflict stall
  // =========================================================================

  // A read and a request of the other engine that are accepted in one cycle,
  // to one slice and bank but to different lines, meet in S1, and one of the
  // two is held for a cycle. Each such read opens an episode: the read and
  // up to seven later reads of its engine, as long as the model expects
  // each to hit with no other cause of delay. Every read of the episode is
  // scheduled at the hit latency after its acceptance and at least one cycle
  // after the read before it, starting from the response that precedes the
  // episode. The stall of the episode is the largest lateness of a response
  // against that schedule, and it must not exceed one cycle.
  // conflict_stall_cycles is the largest stall of the run.
  //
  // A read has no other cause of delay when its line is resident, when no
  // request waits for a fill or a miss register as it is accepted, and when
  // from 16 cycles before it to 2 cycles after it no request that can miss
  // is accepted, its engine sends no write, no write goes to its slice, and
  // no other request of the other engine goes to its slice and bank within
  // 2 cycles of it. No fill response may arrive within 8 cycles of it.
  // Anything less lets a replay, a full input queue or a fill answer delay
  // it in the request queue, the slice or the reorder buffer.

  accepted_t   accepted_at [longint][$];
  logic [7:0]  filled_at   [longint];
  timed_read_t timed_reads [2][$];
  unsettled_t  unsettled   [8][$];
  int          stall_episodes;
  longint      stall_worst;

  function automatic bit place_pending(input logic [23:0] qpn);
    foreach (unsettled[slice_of(qpn)][index])
      if (place_of(unsettled[slice_of(qpn)][index].qpn) == place_of(qpn))
        return 1'b1;
    return 1'b0;
  endfunction

  // Before the model takes the request
  function automatic void time_request(input int engine, input request_t request);
    accepted_t   entry;
    timed_read_t read;
    unsettled_t  waiting;
    int          place;
    int          slice;
    place = place_of(request.qpn);
    slice = slice_of(request.qpn);
    entry.engine = 1'(engine);
    entry.write  = request.write;
    entry.qpn    = request.qpn;
    entry.hit    = resident_at.exists(place) && resident_at[place] == request.qpn && !fill_outstanding(request.qpn, 1'b1)
                   && !place_pending(request.qpn);
    accepted_at[cycle].push_back(entry);
    if (!request.write) begin
      read.id      = request.id;
      read.qpn     = request.qpn;
      read.accept  = 64'(cycle);
      read.hit     = entry.hit;
      read.settled = 1'b1;
      for (int other = 0; other < 8; other++)
        if (unsettled[other].size() != 0)
          read.settled = 1'b0;
      timed_reads[engine].push_back(read);
    end
    if (!entry.hit) begin
      waiting.id     = request.id;
      waiting.qpn    = request.qpn;
      waiting.accept = 64'(cycle);
      unsettled[slice].push_back(waiting);
    end
  endfunction

  function automatic void time_fill(input logic [23:0] qpn);
    int slice;
    slice = slice_of(qpn);
    if (!filled_at.exists(cycle))
      filled_at[cycle] = 8'd0;
    filled_at[cycle][slice] = 1'b1;
    for (int index = unsettled[slice].size() - 1; index >= 0; index--)
      if (unsettled[slice][index].qpn == qpn && longint'(unsettled[slice][index].accept) < cycle)
        unsettled[slice].delete(index);
  endfunction

  function automatic void time_response(input logic [31:0] id, input logic [23:0] qpn);
    int slice;
    slice = slice_of(qpn);
    for (int index = unsettled[slice].size() - 1; index >= 0; index--)
      if (unsettled[slice][index].id == id)
        unsettled[slice].delete(index);
  endfunction

  function automatic void timing_clear();
    accepted_at.delete();
    filled_at.delete();
    for (int engine = 0; engine < 2; engine++)
      timed_reads[engine].delete();
    for (int slice = 0; slice < 8; slice++)
      unsettled[slice].delete();
  endfunction

  function automatic bit read_conflicts(input int engine, input timed_read_t read);
    accepted_t other;
    longint    accept;
    accept = longint'(read.accept);
    if (!accepted_at.exists(accept))
      return 1'b0;
    foreach (accepted_at[accept][index]) begin
      other = accepted_at[accept][index];
      if (int'(other.engine) != engine && other.qpn != read.qpn && slice_of(other.qpn) == slice_of(read.qpn)
          && bank_of(other.qpn) == bank_of(read.qpn))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The first read of an episode shares its cycle with the other engine's
  // request to its slice, which is the conflict itself
  function automatic bit read_clean(input int engine, input timed_read_t read, input bit first);
    accepted_t other;
    longint    accept;
    int        slice;
    bit        same_slice;
    accept = longint'(read.accept);
    slice  = slice_of(read.qpn);
    if (!read.hit || !read.settled || !response_cycle_of.exists(int'(read.id)))
      return 1'b0;
    for (longint at = accept - 8; at <= accept + 8; at++)
      if (filled_at.exists(at))
        return 1'b0;
    for (longint at = accept - 16; at <= accept + 2; at++) begin
      if (!accepted_at.exists(at))
        continue;
      foreach (accepted_at[at][index]) begin
        other      = accepted_at[at][index];
        same_slice = slice_of(other.qpn) == slice;
        if (at == accept && (int'(other.engine) == engine || (first && same_slice)))
          continue;
        if (!other.hit)
          return 1'b0;
        if (other.write && (same_slice || (int'(other.engine) == engine && at <= accept)))
          return 1'b0;
        if (int'(other.engine) != engine && same_slice && bank_of(other.qpn) == bank_of(read.qpn) && at >= accept - 2)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void measure_episode(input int engine, input int start, input longint previous);
    timed_read_t read;
    longint      schedule;
    longint      lateness;
    longint      stall;
    string       reads;
    schedule = previous;
    stall    = 0;
    reads    = "";
    for (int index = start; index < start + 8 && index < timed_reads[engine].size(); index++) begin
      read = timed_reads[engine][index];
      if (index > start && !read_clean(engine, read, 1'b0))
        break;
      schedule = longint'(read.accept) + HIT_LATENCY > schedule + 1 ? longint'(read.accept) + HIT_LATENCY : schedule + 1;
      lateness = response_cycle_of[int'(read.id)] - schedule;
      if (lateness > stall)
        stall = lateness;
      reads = {reads, $sformatf(" %06h %0d-%0d", read.qpn, read.accept, response_cycle_of[int'(read.id)])};
    end
    stall_episodes++;
    if (stall > stall_worst)
      stall_worst = stall;
    if (stall > 1)
      fail($sformatf("%s read held by a bank conflict delays its engine's responses by %0d cycles (qpn accepted-returned:%s)",
                     engine == 1 ? "rx" : "tx", stall, reads));
  endfunction

  // In a quiet state, when every response and fill of the episodes is known
  function automatic void measure_stalls();
    timed_read_t read;
    longint      previous;
    for (int engine = 0; engine < 2; engine++) begin
      previous = -1;
      for (int index = 0; index < timed_reads[engine].size(); index++) begin
        read = timed_reads[engine][index];
        if (!response_cycle_of.exists(int'(read.id)))
          break;
        if (read_conflicts(engine, read) && read_clean(engine, read, 1'b1))
          measure_episode(engine, index, previous);
        previous = response_cycle_of[int'(read.id)];
      end
    end
    timing_clear();
  endfunction

  // =========================================================================
  // Reset tracking
  // =========================================================================

  bit      core_reset_seen;
  bit      apb_reset_seen;
  int      edges_in_reset;
  longint  edges_since_release;
  bit      apb_up_since_release;
  bit      reset_event;
  int      core_resets;
  longint  release_cycle;
  real     disabled_from_ns;
  bit      fixed_ready_check;
  logic    fixed_ready_value;

  function automatic void core_reset_asserted();
    core_reset_seen = 1'b1;
    reset_event     = 1'b1;
    core_resets++;
    for (int engine = 0; engine < 2; engine++) begin
      if (first_fill_wanted[engine] && cycle - first_cycle[engine] > 400)
        fail($sformatf("first request of engine %0d after reset (qpn %06h) sent no fill request", engine, first_qpn[engine]));
      pending[engine].delete();
      expected[engine].delete();
      current_valid[engine]         = 1'b0;
      accepted_now[engine]          = 1'b0;
      accepted_since_reset[engine]  = 0;
      reads_since_reset[engine]     = 0;
      responses_since_reset[engine] = 0;
      fills_by[engine]              = 0;
      evictions_by[engine]          = 0;
      first_pending[engine]         = 1'b1;
      first_fill_wanted[engine]     = 1'b0;
    end
    base_store = cfu_store;
    history[0].delete();
    history[1].delete();
    visible[0].delete();
    visible[1].delete();
    cfu_fills.delete();
    credit_due.delete();
    resident_at.delete();
    eviction_open.delete();
    written_fields.delete();
    cfu_rsp_credits       = FILL_RESPONSE_CREDITS;
    dut_req_credits       = FILL_REQUEST_CREDITS;
    stray_count           = 0;
    fills_since_reset     = 0;
    evictions_since_reset = 0;
    attribution_exact     = 1'b1;
    timing_clear();
  endfunction

  always @(negedge rst_n)
    core_reset_asserted();

  always @(posedge rst_n) begin
    reset_event          = 1'b1;
    apb_up_since_release = presetn;
    edges_since_release  = 0;
    release_cycle        = cycle;
  end

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
  end

  always @(posedge presetn) begin
    apb_up_since_release = 1'b1;
  end

  // =========================================================================
  // Core monitor
  // =========================================================================

  logic [1087:0] payload_ring [16];
  longint        payload_cycles;

  function automatic logic port_ready(input int engine);
    return engine == 1 ? rx_req_ready : tx_req_ready;
  endfunction

  function automatic logic port_rsp_valid(input int engine);
    return engine == 1 ? rx_rsp_valid : tx_rsp_valid;
  endfunction

  function automatic logic [255:0] port_rsp_data(input int engine);
    return engine == 1 ? rx_rsp_data : tx_rsp_data;
  endfunction

  function automatic void accept_request(input int engine);
    request_t    request;
    expected_t   entry;
    logic [23:0] qpn;
    request = current[engine];
    qpn     = engine == 1 ? rx_req_qpn : tx_req_qpn;
    if (!current_valid[engine] || qpn != request.qpn)
      fail($sformatf("engine %0d accepted a request that the bench did not present", engine));
    accepted_now[engine] = 1'b1;
    accepted_since_reset[engine]++;
    accept_cycle_of[int'(request.id)] = cycle;
    if (trace)
      $display("TRACE %0d %s accept %s qpn %06h mask %08h id %0d", cycle, engine == 1 ? "rx" : "tx",
               request.write ? "write" : "read", request.qpn, request.mask, request.id);
    if (first_pending[engine]) begin
      first_pending[engine]     = 1'b0;
      first_fill_wanted[engine] = request.mask != 32'd0 || !request.write;
      first_qpn[engine]         = request.qpn;
      first_cycle[engine]       = cycle;
    end
    if (window_start > 0 && cycle > window_start && cycle <= window_end)
      window_accepts[engine]++;
    time_request(engine, request);
    if (request.write) begin
      if (!written_fields.exists(int'(request.qpn)))
        written_fields[int'(request.qpn)] = 8'd0;
      written_fields[int'(request.qpn)] |= fields_of_lanes(request.mask);
      model_write(engine, request.qpn, request.data, request.mask);
    end else begin
      reads_since_reset[engine]++;
      entry.id           = request.id;
      entry.qpn          = request.qpn;
      entry.own_writes   = 32'(writes_of(engine, request.qpn));
      entry.other_low    = 32'(visible_of(1 - engine, request.qpn));
      entry.accept_cycle = 64'(cycle);
      expected[engine].push_back(entry);
    end
  endfunction

  function automatic void take_response(input int engine);
    expected_t    entry;
    logic [255:0] got;
    logic [255:0] shown;
    longint       latency;
    got = port_rsp_data(engine);
    if (expected[engine].size() == 0) begin
      fail($sformatf("engine %0d response with no read outstanding", engine));
      return;
    end
    entry = expected[engine].pop_front();
    if (trace)
      $display("TRACE %0d %s response qpn %06h id %0d", cycle, engine == 1 ? "rx" : "tx", entry.qpn, entry.id);
    responses_since_reset[engine]++;
    time_response(entry.id, entry.qpn);
    response_cycle_of[int'(entry.id)] = cycle;
    response_of[int'(entry.id)]       = got;
    latency = cycle - longint'(entry.accept_cycle);
    if (window_start > 0 && longint'(entry.accept_cycle) > window_start && longint'(entry.accept_cycle) <= window_end
        && latency > window_latency_max)
      window_latency_max = latency;
    if (!model_read_allowed(engine, entry, got, shown))
      fail($sformatf("%s read of qpn %06h accepted in cycle %0d returned\n      %064h\n  a value such as\n      %064h\n  was expected",
                     engine == 1 ? "rx" : "tx", entry.qpn, entry.accept_cycle, got, shown));
    if (int'(entry.own_writes) > visible_of(engine, entry.qpn))
      visible[engine][int'(entry.qpn)] = int'(entry.own_writes);
  endfunction

  always @(posedge clk) begin
    logic [1087:0] payload_now;
    bit            stable;
    cycle++;

    // Reset state of the core side
    if (!rst_n) begin
      edges_in_reset++;
      edges_since_release = 0;
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
    end

    // Outputs launch on the rising edge only
    stable = core_reset_seen && rst_n && mid_sampled && !reset_event;
    if (stable) begin
      for (int engine = 0; engine < 2; engine++) begin
        if (port_ready(engine) !== mid_ready[engine])
          fail($sformatf("engine %0d ready changed between clock edges", engine));
        if (port_rsp_valid(engine) !== mid_rsp_valid[engine])
          fail($sformatf("engine %0d response valid changed between clock edges", engine));
      end
      if (fl_req_valid !== mid_fl_req_valid)
        fail("fl_req_valid changed between clock edges");
      if (fl_rsp_credit !== mid_fl_rsp_credit)
        fail("fl_rsp_credit changed between clock edges");
    end
    reset_event = 1'b0;

    // Nothing accepted or emitted in reset from the third edge on
    if (core_reset_seen && !rst_n && edges_in_reset >= 3) begin
      if (tx_req_ready !== 1'b0 || rx_req_ready !== 1'b0)
        fail("request port ready during core reset");
      if (tx_rsp_valid !== 1'b0 || rx_rsp_valid !== 1'b0)
        fail("response valid during core reset");
      if (fl_req_valid !== 1'b0)
        fail("fl_req_valid during core reset");
      if (fl_rsp_credit !== 1'b0)
        fail("fl_rsp_credit during core reset");
    end

    // Tag clear and configuration come before the first ready
    if (core_reset_seen && rst_n) begin
      for (int engine = 0; engine < 2; engine++) begin
        if (port_ready(engine) === 1'b1) begin
          if (edges_since_release <= TAG_CLEAR_CYCLES)
            fail($sformatf("engine %0d ready %0d cycles after core reset release, before the tags can be cleared",
                           engine, edges_since_release));
          if (!apb_up_since_release)
            fail($sformatf("engine %0d ready with no configuration since core reset release (APB side in reset)", engine));
          if (disabled_from_ns >= 0.0 && $realtime >= disabled_from_ns)
            fail($sformatf("engine %0d ready while CTRL.ENABLE is 0", engine));
        end
        if (fixed_ready_check && port_ready(engine) !== fixed_ready_value)
          fail($sformatf("engine %0d ready changed while the APB side was in reset", engine));
      end
    end

    // Payload bus: eight stages, no reset
    payload_now = {pl_in_side, pl_in_data};
    payload_cycles++;
    if (payload_cycles > PAYLOAD_STAGES + 1) begin
      if ({pl_out_side, pl_out_data} !== payload_ring[(payload_cycles - PAYLOAD_STAGES) % 16])
        fail("pl_out does not equal pl_in of eight cycles earlier");
    end
    payload_ring[payload_cycles % 16] = payload_now;

    if (tx_req_valid || rx_req_valid || tx_rsp_valid || rx_rsp_valid || fl_req_valid || fl_rsp_valid || fl_req_credit
        || fl_rsp_credit || !rst_n)
      last_activity = cycle;

    if (core_reset_seen && rst_n) begin
      // Requests
      for (int engine = 0; engine < 2; engine++)
        if ((engine == 1 ? rx_req_valid : tx_req_valid) && port_ready(engine))
          accept_request(engine);

      // Responses, after the requests of the same edge
      for (int engine = 0; engine < 2; engine++)
        if (port_rsp_valid(engine) === 1'b1)
          take_response(engine);

      for (int engine = 0; engine < 2; engine++) begin
        if (expected[engine].size() > ROB_ENTRIES)
          fail($sformatf("engine %0d has %0d reads outstanding, more than the reorder buffer holds",
                         engine, expected[engine].size()));
        if (expected[engine].size() > 0 && cycle - longint'(expected[engine][0].accept_cycle) == 4000)
          fail($sformatf("engine %0d read of qpn %06h accepted in cycle %0d has no response after 4000 cycles",
                         engine, expected[engine][0].qpn, expected[engine][0].accept_cycle));
      end

      // Fill link
      if (fl_req_valid === 1'b1) begin
        if (dut_req_credits <= 0)
          fail("fill link message sent with no request credit");
        dut_req_credits--;
        if (trace)
          $display("TRACE %0d message kind %0d qpn %06h dirty %02h", cycle, fl_req_kind, fl_req_qpn, fl_req_dirty);
        cfu_message(fl_req_kind, fl_req_qpn, fl_req_dirty, fl_req_data);
        credit_due.push_back(cycle + random_range(0, credit_delay_max));
      end
      if (fl_req_credit)
        dut_req_credits++;
      if (fl_rsp_valid)
        time_fill(fl_rsp_qpn);
      if (trace && fl_rsp_valid)
        $display("TRACE %0d fill response qpn %06h", cycle, fl_rsp_qpn);
      if (trace && fl_rsp_credit === 1'b1)
        $display("TRACE %0d response credit back", cycle);
      if (fl_rsp_credit === 1'b1) begin
        if (cfu_rsp_credits >= FILL_RESPONSE_CREDITS)
          fail("fill response credit returned with no response owed");
        else
          cfu_rsp_credits++;
      end
    end

    if (error_count >= 40 && !finishing)
      finish_run();
    if (cycle >= max_cycles && !finishing) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // =========================================================================
  // Payload driver
  // =========================================================================

  always @(negedge clk) begin
    for (int word = 0; word < 32; word++)
      pl_in_data[32 * word +: 32] = payload32();
    pl_in_side[31:0]  = payload32();
    pl_in_side[63:32] = payload32();
  end

  // =========================================================================
  // APB master and monitor
  // =========================================================================

  bit   apb_hold_in_reset;
  bit   apb_direct;
  event apb_done_event;
  int   apb_edges_in_reset;
  real  apb_done_ns;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_edges_in_reset++;
      if (apb_reset_seen && apb_edges_in_reset >= 3 && apb_pready !== 1'b0)
        fail("apb_pready is 1 while the APB side is in reset");
    end else begin
      apb_edges_in_reset = 0;
    end
  end

  // One process drives the bus, so that callers stay small
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] number;
  } apb_request_t;

  apb_request_t apb_requests  [$];
  int           apb_requested;
  logic [31:0]  apb_rdata_of  [int];
  bit           apb_slverr_of [int];
  bit           apb_done_of   [int];

  initial begin
    apb_request_t request;
    @(negedge pclk);
    forever begin
      if (apb_requests.size() == 0) begin
        if (!apb_direct) begin
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite  = 1'b0;
        end
        @(negedge pclk);
      end else begin
        request = apb_requests.pop_front();
        if (!presetn && !apb_hold_in_reset) begin
          apb_rdata_of[int'(request.number)]  = 32'd0;
          apb_slverr_of[int'(request.number)] = 1'b0;
          apb_done_of[int'(request.number)]   = 1'b0;
        end else begin
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite  = request.write;
          apb_paddr   = request.address;
          apb_pwdata  = request.wdata;
          @(negedge pclk);
          apb_penable = 1'b1;
          forever begin
            @(posedge pclk);
            if (presetn && apb_pready === 1'b1) begin
              apb_rdata_of[int'(request.number)]  = apb_prdata;
              apb_slverr_of[int'(request.number)] = apb_pslverr;
              apb_done_of[int'(request.number)]   = 1'b1;
              apb_done_ns = $realtime;
              -> apb_done_event;
              break;
            end
            if (!presetn && !apb_hold_in_reset) begin
              apb_rdata_of[int'(request.number)]  = 32'd0;
              apb_slverr_of[int'(request.number)] = 1'b0;
              apb_done_of[int'(request.number)]   = 1'b0;
              break;
            end
          end
          @(negedge pclk);
          apb_penable = 1'b0;
        end
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    apb_request_t request;
    int           number;
    number = apb_requested;
    apb_requested++;
    request.write   = write;
    request.address = address;
    request.wdata   = wdata;
    request.number  = 32'(number);
    apb_requests.push_back(request);
    while (!apb_done_of.exists(number))
      @(negedge pclk);
    rdata  = apb_rdata_of[number];
    slverr = apb_slverr_of[number];
    done   = apb_done_of[number];
    apb_rdata_of.delete(number);
    apb_slverr_of.delete(number);
    apb_done_of.delete(number);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected = 1'b0);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    apb_access(1'b1, address, data, rdata, slverr, done);
    if (!done)
      fail($sformatf("APB write of %03h did not complete", address));
    else if (slverr != error_expected)
      fail($sformatf("APB write of %03h: pslverr %0d, expected %0d", address, slverr, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    bit slverr;
    bit done;
    apb_access(1'b0, address, 32'd0, data, slverr, done);
    if (!done)
      fail($sformatf("APB read of %03h did not complete", address));
    else if (slverr != error_expected)
      fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, slverr, error_expected));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  // =========================================================================
  // Test utilities
  // =========================================================================

  int next_tag;

  function automatic logic [23:0] fresh_qpn(input int slice, input int index, input int bank);
    next_tag++;
    return make_qpn(next_tag, slice, index, bank);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ns(input real time_ns);
    if (time_ns > 0.0)
      #(time_ns);
  endtask

  function automatic bit engines_idle();
    for (int engine = 0; engine < 2; engine++)
      if (pending[engine].size() != 0 || current_valid[engine] || expected[engine].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic traffic_stop();
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
  endtask

  // Everything accepted has completed and every credit is back. A write
  // that missed is not visible at the ports until its fill request, so the
  // link must also have been silent for a while.
  task automatic wait_quiet(input string what, input int limit = 6000);
    int waited;
    traffic_stop();
    waited = 0;
    while (!(engines_idle() && cfu_fills.size() == 0 && credit_due.size() == 0 && !cfu_rsp_valid_q
             && cycle - last_activity >= 40)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no quiet state after %0d cycles (pending %0d/%0d, reads %0d/%0d, fills %0d)", what, limit,
                       pending[0].size(), pending[1].size(), expected[0].size(), expected[1].size(), cfu_fills.size()));
        return;
      end
    end
    measure_stalls();
    if (cfu_rsp_credits + stray_count < FILL_RESPONSE_CREDITS)
      fail($sformatf("%s: the top holds back %0d fill response credits", what, FILL_RESPONSE_CREDITS - cfu_rsp_credits));
  endtask

  task automatic wait_response(input int id, input string what, input int limit = 3000);
    int waited;
    waited = 0;
    while (!response_cycle_of.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no response to request %0d after %0d cycles", what, id, limit));
        return;
      end
    end
  endtask

  task automatic wait_accept(input int id, input string what, input int limit = 3000);
    int waited;
    waited = 0;
    while (!accept_cycle_of.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: request %0d not accepted after %0d cycles", what, id, limit));
        return;
      end
    end
  endtask

  task automatic wait_ready(input string what, input int limit = 3000);
    int waited;
    waited = 0;
    while (!(rst_n && tx_req_ready === 1'b1 && rx_req_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: request ports not ready after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic touch(input int engine, input logic [23:0] qpn);
    int id;
    id = read_of(engine, qpn);
    wait_response(id, "touch");
  endtask

  function automatic longint latency_of(input int id);
    if (!response_cycle_of.exists(id) || !accept_cycle_of.exists(id))
      return -1;
    return response_cycle_of[id] - accept_cycle_of[id];
  endfunction

  task automatic expect_line(input int id, input logic [255:0] value, input string what);
    wait_response(id, what);
    if (response_of.exists(id) && response_of[id] !== value)
      fail($sformatf("%s: read returned\n      %064h\n  expected\n      %064h", what, response_of[id], value));
  endtask

  function automatic bit accepted_together(input int first, input int second, input string what);
    if (!accept_cycle_of.exists(first) || !accept_cycle_of.exists(second) || accept_cycle_of[first] != accept_cycle_of[second]) begin
      fail($sformatf("%s: the two requests were not accepted in one cycle", what));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int count_messages(input logic kind, input logic [23:0] qpn, input longint since);
    int count;
    count = 0;
    foreach (message_log[index])
      if (message_log[index].kind == kind && message_log[index].qpn == qpn && longint'(message_log[index].cycle) >= since)
        count++;
    return count;
  endfunction

  function automatic bit find_eviction(input logic [23:0] qpn, input longint since, output message_t found);
    foreach (message_log[index]) begin
      if (message_log[index].kind == 1'b1 && message_log[index].qpn == qpn && longint'(message_log[index].cycle) >= since) begin
        found = message_log[index];
        return 1'b1;
      end
    end
    found = '0;
    return 1'b0;
  endfunction

  // =========================================================================
  // Counters and configuration
  // =========================================================================

  task automatic snapshot(output logic [31:0] values [6], input string what);
    logic [31:0] status;
    int          polls;
    apb_write(REG_SNAPSHOT, 32'd1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 100);
    if (status[1])
      fail($sformatf("%s: STATUS.SNAP_BUSY still 1 after %0d reads", what, polls));
    apb_read(REG_TX_HITS,   values[0]);
    apb_read(REG_TX_MISSES, values[1]);
    apb_read(REG_TX_EVICTS, values[2]);
    apb_read(REG_RX_HITS,   values[3]);
    apb_read(REG_RX_MISSES, values[4]);
    apb_read(REG_RX_EVICTS, values[5]);
  endtask

  // Exact comparison in a quiet state
  task automatic check_counters(input string what);
    logic [31:0] values [6];
    snapshot(values, what);
    if (longint'(values[0]) + longint'(values[1]) != accepted_since_reset[0])
      fail($sformatf("%s: TX_HITS %0d + TX_MISSES %0d, but %0d tx requests were accepted", what, values[0], values[1],
                     accepted_since_reset[0]));
    if (longint'(values[3]) + longint'(values[4]) != accepted_since_reset[1])
      fail($sformatf("%s: RX_HITS %0d + RX_MISSES %0d, but %0d rx requests were accepted", what, values[3], values[4],
                     accepted_since_reset[1]));
    if (longint'(values[1]) + longint'(values[4]) != fills_since_reset)
      fail($sformatf("%s: TX_MISSES %0d + RX_MISSES %0d, but %0d fill requests were sent", what, values[1], values[4],
                     fills_since_reset));
    if (longint'(values[2]) + longint'(values[5]) != evictions_since_reset)
      fail($sformatf("%s: TX_EVICTS %0d + RX_EVICTS %0d, but %0d evictions were sent", what, values[2], values[5],
                     evictions_since_reset));
    if (attribution_exact) begin
      if (longint'(values[1]) != fills_by[0] || longint'(values[4]) != fills_by[1])
        fail($sformatf("%s: misses tx %0d rx %0d, fills caused by tx %0d rx %0d", what, values[1], values[4],
                       fills_by[0], fills_by[1]));
      if (longint'(values[2]) != evictions_by[0] || longint'(values[5]) != evictions_by[1])
        fail($sformatf("%s: evictions tx %0d rx %0d, caused by tx %0d rx %0d", what, values[2], values[5],
                       evictions_by[0], evictions_by[1]));
    end
    note($sformatf("%s: counters tx %0d/%0d/%0d rx %0d/%0d/%0d (hits/misses/evictions)", what,
                   values[0], values[1], values[2], values[3], values[4], values[5]));
  endtask

  // Bounds while traffic runs
  task automatic check_counters_live(input string what);
    logic [31:0] values [6];
    longint      responses_before [2];
    longint      fills_before;
    longint      evictions_before;
    int          resets_before;
    resets_before = core_resets;
    for (int engine = 0; engine < 2; engine++)
      responses_before[engine] = responses_since_reset[engine];
    fills_before     = fills_since_reset;
    evictions_before = evictions_since_reset;
    snapshot(values, what);
    if (core_resets != resets_before)
      return;
    for (int engine = 0; engine < 2; engine++) begin
      longint counted;
      counted = longint'(values[3 * engine]) + longint'(values[3 * engine + 1]);
      if (counted < responses_before[engine] || counted > accepted_since_reset[engine])
        fail($sformatf("%s: engine %0d hits + misses %0d outside %0d .. %0d", what, engine, counted,
                       responses_before[engine], accepted_since_reset[engine]));
    end
    if (longint'(values[1]) + longint'(values[4]) < fills_before ||
        longint'(values[1]) + longint'(values[4]) > fills_since_reset + 16)
      fail($sformatf("%s: misses %0d outside %0d .. %0d", what, values[1] + values[4], fills_before, fills_since_reset + 16));
    if (longint'(values[2]) + longint'(values[5]) < evictions_before ||
        longint'(values[2]) + longint'(values[5]) > evictions_since_reset + 16)
      fail($sformatf("%s: evictions %0d outside %0d .. %0d", what, values[2] + values[5], evictions_before,
                     evictions_since_reset + 16));
  endtask

  task automatic set_field_owner(input logic [7:0] owner);
    apb_write(REG_FIELD_OWNER, {24'd0, owner});
    field_owner_apb = owner;
    wait_ns(CONFIG_FOLLOW_NS + 10.0);
  endtask

  // Both engines write one common field of a resident line in one cycle:
  // the owner goes first, so the other engine's data is left in the field.
  task automatic check_owner(input logic [7:0] owner, input string what);
    logic [23:0]  qpn;
    logic [255:0] tx_data;
    logic [255:0] rx_data;
    logic [255:0] value;
    int           field;
    int           tx_id;
    int           rx_id;
    int           id;
    field = random_below(FIELDS);
    qpn   = fresh_qpn(random_below(8), random_below(128), random_below(2));
    touch(0, qpn);
    wait_quiet({what, ": touch"});
    tx_data = random_line();
    rx_data = random_line();
    tx_id = write_of(0, qpn, tx_data, lanes_of_fields(8'(1 << field)));
    rx_id = write_of(1, qpn, rx_data, lanes_of_fields(8'(1 << field)));
    wait_quiet({what, ": writes"});
    void'(accepted_together(tx_id, rx_id, what));
    value = base_of(qpn);
    value = merge_line(value, owner[field] ? tx_data : rx_data, lanes_of_fields(8'(1 << field)));
    id = read_of(0, qpn);
    expect_line(id, value, $sformatf("%s: field %0d owned by %s", what, field, owner[field] ? "rx" : "tx"));
    wait_quiet(what);
  endtask

  task automatic check_status(input bit init_done, input string what);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[0] !== init_done)
      fail($sformatf("%s: STATUS.INIT_DONE is %0d, expected %0d", what, status[0], init_done));
  endtask

  task automatic check_registers_reset(input string what);
    apb_expect(REG_ID,          ID_VALUE,          what);
    apb_expect(REG_CTRL,        CTRL_RESET,        what);
    apb_expect(REG_FIELD_OWNER, FIELD_OWNER_RESET, what);
    apb_expect(REG_TX_HITS,     32'd0,             what);
    apb_expect(REG_TX_MISSES,   32'd0,             what);
    apb_expect(REG_TX_EVICTS,   32'd0,             what);
    apb_expect(REG_RX_HITS,     32'd0,             what);
    apb_expect(REG_RX_MISSES,   32'd0,             what);
    apb_expect(REG_RX_EVICTS,   32'd0,             what);
  endtask

  // =========================================================================
  // Traffic profiles
  // =========================================================================

  function automatic void profile_clear();
    for (int engine = 0; engine < 2; engine++) begin
      traffic_pool[engine].delete();
      traffic_busy_pct[engine]  = 100;
      traffic_write_pct[engine] = 50;
      traffic_any_pct[engine]   = 0;
    end
    traffic_zero_pct    = 0;
    traffic_partial_pct = 0;
  endfunction

  function automatic void pool_add(input int engine, input logic [23:0] qpn, input bit shared);
    traffic_pool[engine].push_back(qpn);
    if (shared)
      qpn_owner.delete(int'(qpn));
    else
      qpn_owner[int'(qpn)] = engine;
  endfunction

  // Queue pairs that collide on one slice, bank and index, on one bank,
  // and spread over the other slices
  function automatic void profile_mixed(input int shared_count, input int conflict_tags);
    int slice;
    slice = random_below(8);
    profile_clear();
    for (int engine = 0; engine < 2; engine++) begin
      for (int tag = 0; tag < conflict_tags; tag++)
        pool_add(engine, fresh_qpn(slice, 9 + engine, 1), 1'b0);
      pool_add(engine, fresh_qpn(slice, 20 + engine, 1), 1'b0);
      pool_add(engine, fresh_qpn(slice, 30 + engine, 0), 1'b0);
      pool_add(engine, fresh_qpn((slice + 1 + engine) % 8, 40, engine), 1'b0);
      pool_add(engine, fresh_qpn((slice + 4 + engine) % 8, 41, 1 - engine), 1'b0);
    end
    for (int index = 0; index < shared_count; index++) begin
      logic [23:0] qpn;
      qpn = index % 2 == 0 ? fresh_qpn(slice, 9, 1) : fresh_qpn(random_below(8), 50 + index, random_below(2));
      pool_add(0, qpn, 1'b1);
      pool_add(1, qpn, 1'b1);
    end
  endfunction

  // Read every queue pair of the pools from both engines in turn
  task automatic sweep_pools(input string what);
    logic [23:0] seen [int];
    traffic_stop();
    wait_quiet({what, ": before sweep"});
    for (int engine = 0; engine < 2; engine++)
      for (int index = 0; index < traffic_pool[engine].size(); index++)
        seen[int'(traffic_pool[engine][index])] = traffic_pool[engine][index];
    for (int pass = 0; pass < 3; pass++) begin
      foreach (seen[key])
        void'(read_of(pass % 2, seen[key]));
      wait_quiet({what, ": sweep"});
    end
  endtask

  // =========================================================================
  // Test: sustained workload
  // =========================================================================

  task automatic test_workload();
    logic [23:0] tx_qpn;
    logic [23:0] rx_qpn;
    real         tx_gps;
    real         rx_gps;
    real         worse;
    int          window;
    window = 2000;
    tx_qpn = fresh_qpn(2, 17, 0);
    rx_qpn = fresh_qpn(5, 33, 1);
    if (slice_of(tx_qpn) == slice_of(rx_qpn))
      fail("workload queue pairs share a slice");

    profile_clear();
    pool_add(0, tx_qpn, 1'b0);
    pool_add(1, rx_qpn, 1'b0);
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(300);

    window_start       = cycle;
    window_end         = cycle + window;
    window_accepts[0]  = 0;
    window_accepts[1]  = 0;
    window_latency_max = 0;
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    fill_count_total = 0;
    wait_cycles(window);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    if (fill_count_total != 0)
      fail($sformatf("workload: %0d fill requests while both queue pairs were resident", fill_count_total));
    wait_quiet("workload");

    tx_gps = real'(window_accepts[0]) / (real'(window) * period_ns);
    rx_gps = real'(window_accepts[1]) / (real'(window) * period_ns);
    worse  = tx_gps < rx_gps ? tx_gps : rx_gps;
    note($sformatf("workload: tx %0d rx %0d requests accepted in %0d cycles (%0.4f and %0.4f per ns)",
                   window_accepts[0], window_accepts[1], window, tx_gps, rx_gps));
    for (int engine = 0; engine < 2; engine++)
      if (window_accepts[engine] != window)
        fail($sformatf("workload: %s hit stream accepted in %0d of %0d cycles, not in every cycle",
                       engine == 1 ? "rx" : "tx", window_accepts[engine], window));
    $display("FIGURE lookups_gps %0.4f", worse);
    $display("FIGURE hit_latency_cycles %0d", window_latency_max);
    sweep_pools("workload");
    for (int slice = 0; slice < 8; slice++)
      read_stream(slice, 200);
    check_counters("workload");
  endtask

  // Read hits of both engines in one slice, one queue pair each, in every
  // cycle. Even slices take both engines on one line, odd slices one line in
  // each bank.
  task automatic read_stream(input int slice, input int window);
    logic [23:0] qpn [2];
    string       what;
    what   = $sformatf("read stream in slice %0d", slice);
    qpn[0] = fresh_qpn(slice, 60 + slice, (slice / 2) % 2);
    qpn[1] = slice % 2 == 0 ? qpn[0] : fresh_qpn(slice, 60 + slice, 1 - (slice / 2) % 2);

    profile_clear();
    for (int engine = 0; engine < 2; engine++) begin
      pool_add(engine, qpn[engine], qpn[0] == qpn[1]);
      traffic_write_pct[engine] = 0;
      touch(engine, qpn[engine]);
    end
    wait_quiet({what, ": setup"});

    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    window_start       = cycle + 4;
    window_end         = window_start + window;
    window_accepts[0]  = 0;
    window_accepts[1]  = 0;
    window_latency_max = 0;
    wait_cycles(window + 4);
    wait_quiet(what);

    for (int engine = 0; engine < 2; engine++)
      if (window_accepts[engine] != window)
        fail($sformatf("%s: %s reads of qpn %06h accepted in %0d of %0d cycles, not in every cycle", what,
                       engine == 1 ? "rx" : "tx", qpn[engine], window_accepts[engine], window));
    if (window_latency_max != HIT_LATENCY)
      fail($sformatf("%s: read hits returned after up to %0d cycles", what, window_latency_max));
  endtask

  // =========================================================================
  // Test: random mixed traffic
  // =========================================================================

  task automatic test_random();
    int rounds;
    case (seed % 3)
      1: begin
        profile_mixed(4, 3);
        fill_delay_min   = 1;
        fill_delay_max   = 30;
        credit_delay_max = 4;
      end
      2: begin
        set_field_owner(8'(random32()));
        profile_mixed(6, 2);
        traffic_any_pct[0]  = 25;
        traffic_any_pct[1]  = 25;
        traffic_partial_pct = 30;
        traffic_zero_pct    = 3;
        fill_delay_min      = 5;
        fill_delay_max      = 90;
        credit_delay_max    = 12;
      end
      default: begin
        profile_mixed(3, 5);
        traffic_busy_pct[0] = 70;
        traffic_busy_pct[1] = 85;
        traffic_write_pct[0] = 35;
        traffic_write_pct[1] = 65;
        traffic_partial_pct = 20;
        fill_delay_min      = 0;
        fill_delay_max      = 6;
        credit_delay_max    = 2;
      end
    endcase
    junk_on = 1'b1;
    rounds  = 6;
    for (int round = 0; round < rounds; round++) begin
      traffic_on[0] = 1'b1;
      traffic_on[1] = 1'b1;
      fork
        wait_cycles(700);
        begin
          wait_cycles(random_range(50, 300));
          case (round % 3)
            0: check_counters_live($sformatf("random round %0d", round));
            1: begin
              cfu_stall_credits = 1'b1;
              wait_cycles(random_range(40, 120));
              cfu_stall_credits = 1'b0;
            end
            default: begin
              cfu_hold_fills = 1'b1;
              wait_cycles(random_range(30, 100));
              cfu_hold_fills = 1'b0;
              cfu_release_all(cycle + 2);
            end
          endcase
        end
      join
      if (round % 2 == 1) begin
        wait_quiet($sformatf("random round %0d", round));
        check_counters($sformatf("random round %0d", round));
        if (round == 3 && seed % 3 == 2) begin
          // A response for no outstanding fill is dropped
          cfu_send_stray(traffic_pool[0][0]);
          cfu_send_stray(fresh_qpn(random_below(8), random_below(128), 0));
          wait_cycles(20);
        end
      end
    end
    sweep_pools("random");
    check_counters("random end");
    random_reads();
    if (stall_episodes == 0)
      fail("random: no bank conflict was timed");
  endtask

  // Read hits of resident lines at random gaps. Four slices hold a line of
  // each engine in one bank, so that the engines meet in S1 often, and the
  // other lines spread over the row.
  task automatic random_reads();
    int          slices [4];
    logic [23:0] line;
    profile_clear();
    for (int index = 0; index < 4; index++)
      slices[index] = (index < 2 ? 0 : 4) + random_below(4);
    for (int engine = 0; engine < 2; engine++) begin
      for (int index = 0; index < 4; index++) begin
        line = fresh_qpn(slices[index], 110 + engine, index % 2);
        pool_add(engine, line, 1'b0);
        touch(engine, line);
      end
      for (int index = 0; index < 4; index++) begin
        line = fresh_qpn(random_below(8), 112 + 2 * index + engine, random_below(2));
        pool_add(engine, line, 1'b0);
        touch(engine, line);
      end
      traffic_write_pct[engine] = 0;
      traffic_busy_pct[engine]  = 60 + 20 * engine;
    end
    wait_quiet("random reads setup");
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(1500);
    wait_quiet("random reads");
    check_counters("random reads");
  endtask

  // =========================================================================
  // Test: collisions on one line and one bank
  // =========================================================================

  task automatic test_collide();
    logic [23:0]  first;
    logic [23:0]  second;
    logic [23:0]  line;
    logic [23:0]  burst [8];
    logic [255:0] value;
    logic [255:0] tx_data;
    logic [255:0] rx_data;
    int           tx_id;
    int           rx_id;
    int           id;
    int           ids [8];
    longint       stall;
    longint       worst_stall;
    longint       first_accept;
    longint       last_accept;

    // Bank conflicts: tx wins the first after reset, then the loser goes first
    first  = fresh_qpn(3, 1, 0);
    second = fresh_qpn(3, 2, 0);
    touch(0, first);
    touch(1, second);
    wait_quiet("bank conflict setup");
    for (int round = 0; round < 4; round++) begin
      int winner;
      winner = round % 2;
      tx_id = read_of(0, first);
      rx_id = read_of(1, second);
      wait_quiet("bank conflict");
      if (accepted_together(tx_id, rx_id, "bank conflict")) begin
        longint winner_latency;
        longint loser_latency;
        winner_latency = latency_of(winner == 0 ? tx_id : rx_id);
        loser_latency  = latency_of(winner == 0 ? rx_id : tx_id);
        note($sformatf("bank conflict %0d: tx latency %0d, rx latency %0d", round, latency_of(tx_id), latency_of(rx_id)));
        if (winner_latency != HIT_LATENCY || loser_latency <= HIT_LATENCY)
          fail($sformatf("bank conflict %0d: %s should proceed (latency %0d) and the other be held (latency %0d)",
                         round, winner == 0 ? "tx" : "rx", winner_latency, loser_latency));
      end
    end

    // Every slice: winners alternate, other banks do not conflict
    for (int slice = 0; slice < 8; slice++) begin
      logic [23:0] other_bank;
      int          last_winner;
      first      = fresh_qpn(slice, 3, slice % 2);
      second     = fresh_qpn(slice, 4, slice % 2);
      other_bank = fresh_qpn(slice, 3, 1 - slice % 2);
      void'(read_of(0, first));
      void'(read_of(1, second));
      void'(read_of(1, other_bank, 2));
      wait_quiet("slice conflicts setup");
      last_winner = -1;
      for (int round = 0; round < 4; round++) begin
        tx_id = read_of(0, first);
        rx_id = round % 2 == 0 ? read_of(1, second) : write_of(1, second, random_line(), lanes_of_fields(8'h80));
        wait_quiet("slice conflict");
        if (accepted_together(tx_id, rx_id, "slice conflict")) begin
          int winner;
          winner = latency_of(tx_id) == HIT_LATENCY ? 0 : 1;
          if (round % 2 == 0 && (latency_of(tx_id) == HIT_LATENCY) == (latency_of(rx_id) == HIT_LATENCY))
            fail($sformatf("slice %0d bank conflict: latencies %0d and %0d, one engine should be held", slice,
                           latency_of(tx_id), latency_of(rx_id)));
          if (winner == last_winner)
            fail($sformatf("slice %0d: %s won two bank conflicts in a row", slice, winner == 1 ? "rx" : "tx"));
          last_winner = winner;
        end
        tx_id = read_of(0, first);
        rx_id = read_of(1, other_bank);
        wait_quiet("different banks");
        if (accepted_together(tx_id, rx_id, "different banks"))
          if (latency_of(tx_id) != HIT_LATENCY || latency_of(rx_id) != HIT_LATENCY)
            fail($sformatf("slice %0d, different banks: latencies %0d and %0d", slice, latency_of(tx_id), latency_of(rx_id)));
      end
    end

    // Uncontended hit latency, and two reads of one line in one cycle
    line = fresh_qpn(1, 5, 1);
    touch(0, line);
    wait_quiet("latency setup");
    for (int engine = 0; engine < 2; engine++) begin
      id = read_of(engine, line);
      wait_quiet("latency");
      if (latency_of(id) != HIT_LATENCY)
        fail($sformatf("uncontended %s read hit returned after %0d cycles", engine == 1 ? "rx" : "tx", latency_of(id)));
    end
    tx_id = read_of(0, line);
    rx_id = read_of(1, line);
    wait_quiet("two reads");
    if (accepted_together(tx_id, rx_id, "two reads of one line"))
      if (latency_of(tx_id) != HIT_LATENCY || latency_of(rx_id) != HIT_LATENCY)
        fail($sformatf("two reads of one line: latencies %0d and %0d", latency_of(tx_id), latency_of(rx_id)));

    // Read and write of one line in one cycle: the read misses the write
    for (int reader = 0; reader < 2; reader++) begin
      line = fresh_qpn(2, 7 + reader, 0);
      touch(reader, line);
      wait_quiet("read beside write setup");
      value   = base_of(line);
      tx_data = random_line();
      id    = read_of(reader, line);
      tx_id = write_of(1 - reader, line, tx_data, lanes_of_fields(reader == 0 ? 8'h20 : 8'h02));
      wait_quiet("read and write in one cycle");
      void'(accepted_together(id, tx_id, "read and write of one line"));
      expect_line(id, value, "read and write of one line in one cycle");
      value = merge_line(value, tx_data, lanes_of_fields(reader == 0 ? 8'h20 : 8'h02));
      id = read_of(1 - reader, line);
      expect_line(id, value, "read after the write");
      id = read_of(reader, line);
      expect_line(id, value, "read of the other engine after the write");
      wait_quiet("read and write");
    end

    // Two writes with no common field merge
    line = fresh_qpn(4, 70, 1);
    touch(0, line);
    wait_quiet("merge setup");
    tx_data = random_line();
    rx_data = random_line();
    tx_id = write_of(0, line, tx_data, lanes_of_fields(8'h05));
    rx_id = write_of(1, line, rx_data, lanes_of_fields(8'h90));
    wait_quiet("merge");
    void'(accepted_together(tx_id, rx_id, "two writes, no common field"));
    value = merge_line(merge_line(base_of(line), tx_data, lanes_of_fields(8'h05)), rx_data, lanes_of_fields(8'h90));
    id = read_of(0, line);
    expect_line(id, value, "two writes with no common field");
    id = read_of(1, line);
    expect_line(id, value, "two writes with no common field, rx");
    wait_quiet("merge");

    // Two writes with common fields: the owner of the lowest goes first
    begin
      logic [7:0] owners   [5];
      logic [7:0] tx_field [5];
      logic [7:0] rx_field [5];
      logic [31:0] tx_lanes;
      logic [31:0] rx_lanes;
      owners[0] = 8'hF0; tx_field[0] = 8'h0A; rx_field[0] = 8'h48;
      owners[1] = 8'h08; tx_field[1] = 8'h0A; rx_field[1] = 8'h48;
      owners[2] = 8'h20; tx_field[2] = 8'h24; rx_field[2] = 8'h24;
      owners[3] = 8'h04; tx_field[3] = 8'h24; rx_field[3] = 8'h24;
      owners[4] = 8'h00; tx_field[4] = 8'hFF; rx_field[4] = 8'h81;
      for (int step = 0; step < 5; step++) begin
        logic [7:0] common;
        int         lowest;
        if (field_owner_apb != owners[step])
          set_field_owner(owners[step]);
        line = fresh_qpn(random_below(8), 80 + step, step % 2);
        touch(step % 2, line);
        wait_quiet("common field setup");
        tx_data  = random_line();
        rx_data  = random_line();
        tx_lanes = lanes_of_fields(tx_field[step]);
        rx_lanes = lanes_of_fields(rx_field[step]);
        tx_id = write_of(0, line, tx_data, tx_lanes);
        rx_id = write_of(1, line, rx_data, rx_lanes);
        wait_quiet("common field");
        void'(accepted_together(tx_id, rx_id, "two writes, common field"));
        common = tx_field[step] & rx_field[step];
        lowest = 0;
        while (!common[lowest])
          lowest++;
        value = base_of(line);
        if (owners[step][lowest])
          value = merge_line(merge_line(value, rx_data, rx_lanes), tx_data, tx_lanes);
        else
          value = merge_line(merge_line(value, tx_data, tx_lanes), rx_data, rx_lanes);
        id = read_of(0, line);
        expect_line(id, value, $sformatf("common field %0d with FIELD_OWNER %02h", lowest, owners[step]));
        wait_quiet("common field");
      end

      // One common field, no common lane: both lanes stored
      line = fresh_qpn(6, 90, 0);
      touch(0, line);
      wait_quiet("common field, lanes apart");
      tx_data = random_line();
      rx_data = random_line();
      tx_id = write_of(0, line, tx_data, 32'h0000_0100);
      rx_id = write_of(1, line, rx_data, 32'h0000_0600);
      wait_quiet("common field, lanes apart");
      void'(accepted_together(tx_id, rx_id, "common field, lanes apart"));
      value = merge_line(merge_line(base_of(line), tx_data, 32'h0000_0100), rx_data, 32'h0000_0600);
      id = read_of(1, line);
      expect_line(id, value, "one common field with separate lanes");
      wait_quiet("common field, lanes apart");
      set_field_owner(8'hF0);
    end

    // Eight reads in consecutive cycles, the first held by a bank conflict
    burst[0] = fresh_qpn(6, 11, 1);
    second   = fresh_qpn(6, 12, 1);
    for (int index = 1; index < 8; index++)
      burst[index] = fresh_qpn(index <= 6 ? index - 1 : 7, 13 + index, index % 2);
    for (int index = 0; index < 8; index++)
      touch(0, burst[index]);
    touch(1, second);
    wait_quiet("burst setup");
    worst_stall = 0;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 8; index++)
        ids[index] = read_of(0, burst[index]);
      rx_id = read_of(1, second);
      wait_quiet("burst");
      void'(accepted_together(ids[0], rx_id, "burst and bank conflict"));
      first_accept = accept_cycle_of[ids[0]];
      last_accept  = accept_cycle_of[ids[7]];
      if (last_accept - first_accept != 7)
        fail($sformatf("burst of eight reads took %0d cycles to be accepted", last_accept - first_accept + 1));
      stall = response_cycle_of[ids[7]] - last_accept - HIT_LATENCY;
      note($sformatf("burst %0d: first read latency %0d, last %0d, rx latency %0d, stall %0d cycles", round,
                     latency_of(ids[0]), latency_of(ids[7]), latency_of(rx_id), stall));
      if (stall > worst_stall)
        worst_stall = stall;
    end
    if (worst_stall > 1)
      fail($sformatf("burst behind a bank conflict: the last read returned %0d cycles late", worst_stall));
    if (worst_stall > stall_worst)
      stall_worst = worst_stall;

    // Write then read of one line in consecutive cycles
    line = fresh_qpn(5, 40, 0);
    touch(0, line);
    wait_quiet("forwarding setup");
    value = base_of(line);
    for (int step = 0; step < 4; step++) begin
      int          writer;
      int          reader;
      logic [7:0]  fields;
      writer  = step % 2;
      reader  = step < 2 ? writer : 1 - writer;
      fields  = writer == 0 ? 8'h01 << step : 8'h80 >> step;
      tx_data = random_line();
      tx_id   = write_of(writer, line, tx_data, lanes_of_fields(fields));
      id      = read_of(reader, line, reader == writer ? 0 : 1);
      wait_quiet("forwarding");
      value = merge_line(value, tx_data, lanes_of_fields(fields));
      if (accept_cycle_of[id] != accept_cycle_of[tx_id] + 1)
        fail("forwarding: write and read not accepted in consecutive cycles");
      expect_line(id, value, $sformatf("%s write then %s read in the next cycle", writer == 1 ? "rx" : "tx",
                                       reader == 1 ? "rx" : "tx"));
    end
    for (int engine = 0; engine < 2; engine++) begin
      for (int index = 0; index < 3; index++) begin
        tx_data = random_line();
        void'(write_of(engine, line, tx_data, lanes_of_fields(own_fields(engine)) & random32()));
      end
      void'(read_of(engine, line));
      void'(read_of(engine, fresh_qpn(5, 41, 0)));
      void'(read_of(engine, line));
    end
    wait_quiet("write bursts");

    // One engine writing one line in every cycle
    line = fresh_qpn(0, 44, 1);
    touch(0, line);
    touch(1, line);
    wait_quiet("write stream setup");
    begin
      int  stream_ids [64];
      real stream_gps;
      for (int index = 0; index < 64; index++)
        stream_ids[index] = write_of(0, line, random_line(), lanes_of_fields(8'h0F) & random32());
      wait_quiet("write stream");
      stream_gps = 64.0 / (real'(accept_cycle_of[stream_ids[63]] - accept_cycle_of[stream_ids[0]] + 1) * period_ns);
      $display("FIGURE write_stream_gps %0.4f", stream_gps);
      if (accept_cycle_of[stream_ids[63]] - accept_cycle_of[stream_ids[0]] != 63)
        fail($sformatf("write stream: 64 writes of one line took %0d cycles to be accepted",
                       accept_cycle_of[stream_ids[63]] - accept_cycle_of[stream_ids[0]] + 1));
      id = read_of(0, line);
      id = read_of(1, line);
      wait_quiet("write stream read");
    end

    // Every slice: write buffer and output queue under pressure, dirty
    // victims evicted while writes to them are still pending
    fill_delay_min = 1;
    fill_delay_max = 4;
    for (int slice = 0; slice < 8; slice++) begin
      int          writer;
      int          reader;
      int          bank;
      logic [23:0] written [6];
      logic [23:0] read_lines [4];
      writer = slice % 2;
      reader = 1 - writer;
      bank   = (slice / 2) % 2;
      for (int index = 0; index < 6; index++) begin
        written[index] = fresh_qpn(slice, 10 + index, bank);
        void'(read_of(writer, written[index]));
      end
      for (int index = 0; index < 4; index++) begin
        read_lines[index] = fresh_qpn(slice, 30 + index, bank);
        void'(read_of(reader, read_lines[index]));
      end
      wait_quiet("slice pressure setup");
      for (int step = 0; step < 48; step++) begin
        void'(write_of(writer, written[step % 6], random_line(), lanes_of_fields(own_fields(writer)) & random32()));
        void'(read_of(reader, read_lines[step % 4]));
      end
      for (int index = 0; index < 6; index++) begin
        void'(read_of(reader, fresh_qpn(slice, 10 + index, bank)));
        void'(write_of(writer, written[index], random_line(), lanes_of_fields(own_fields(writer)), index % 3));
      end
      wait_quiet("slice pressure");
      for (int index = 0; index < 6; index++) begin
        void'(read_of(writer, written[index]));
        void'(read_of(reader, written[index]));
      end
      wait_quiet("slice pressure read back");
      for (int index = 0; index < 6; index++) begin
        id = read_of(writer, written[index]);
        expect_line(id, settled_line(written[index]), "slice pressure: written line");
      end
      wait_quiet("slice pressure read back");
    end

    // Both engines streaming on one line, own fields
    profile_clear();
    line = fresh_qpn(7, 99, 0);
    pool_add(0, line, 1'b1);
    pool_add(1, line, 1'b1);
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(400);
    traffic_stop();
    wait_quiet("one line, both engines");
    id = read_of(1, line);
    wait_quiet("one line, both engines");
    id = read_of(0, line);
    wait_quiet("one line, both engines");
    id = read_of(1, line);
    expect_line(id, settled_line(line), "one line streamed by both engines");

    // Reads of one bank beside pending writes
    first  = fresh_qpn(4, 1, 0);
    second = fresh_qpn(4, 2, 0);
    touch(0, first);
    touch(1, second);
    wait_quiet("bank neighbours setup");
    for (int step = 0; step < 30; step++) begin
      void'(write_of(step % 2, first, random_line(), lanes_of_fields(own_fields(step % 2))));
      void'(read_of(1 - step % 2, second, step % 3));
      void'(read_of(step % 2, second));
      void'(read_of(step % 2, first));
    end
    wait_quiet("bank neighbours");

    // Every slice: a request held one cycle proceeds against a new conflict
    for (int slice = 0; slice < 8; slice++)
      for (int holder = 0; holder < 2; holder++) begin
        held_field_proceeds(slice, holder);
        held_read_proceeds(slice, holder);
      end

    // Backlog of one cycle behind a held read, from every slice of each half
    for (int engine = 0; engine < 2; engine++)
      for (int half = 0; half < 2; half++)
        for (int start = 0; start < 4; start++)
          backlog_order(engine, half, start, 3 + start % 2);

    // Stored tags of two slices behind a fill answer, both engines and halves
    for (int engine = 0; engine < 2; engine++)
      for (int half = 0; half < 2; half++)
        backlog_answer(engine, half);

    // Cancelled announces beside an older response, both engines and halves
    for (int engine = 0; engine < 2; engine++) begin
      return_cancel(engine, 1, 3);
      return_cancel(engine, 6, 4);
    end
    sweep_pools("collide");
    check_counters("collide");
    if (stall_episodes == 0)
      fail("collide: no bank conflict was timed");
  endtask

  // =========================================================================
  // Conflicts in consecutive cycles and the return order behind them
  // =========================================================================

  function automatic int owned_field(input int engine, input int slice);
    for (int step = 0; step < FIELDS; step++)
      if (field_owner_apb[(slice + step) % FIELDS] == 1'(engine))
        return (slice + step) % FIELDS;
    return -1;
  endfunction

  // Both engines write one field of a line in one cycle, and the owner's
  // write proceeds. In the next cycle the owner reads another line of the
  // bank, which meets the held write and is held in its turn.
  task automatic held_field_proceeds(input int slice, input int holder);
    logic [23:0]  line;
    logic [23:0]  neighbour;
    logic [255:0] held_data;
    logic [255:0] owner_data;
    logic [31:0]  lanes;
    string        what;
    int           owner;
    int           field;
    int           held_id;
    int           owner_id;
    int           read_id;
    int           id;
    owner = 1 - holder;
    field = owned_field(owner, slice);
    what  = $sformatf("slice %0d: %s write held by the owner of field %0d", slice, holder == 1 ? "rx" : "tx", field);
    if (field < 0) begin
      fail($sformatf("%s: FIELD_OWNER %02h gives %s no field", what, field_owner_apb, owner == 1 ? "rx" : "tx"));
      return;
    end
    line      = fresh_qpn(slice, 86, holder);
    neighbour = fresh_qpn(slice, 87, holder);
    touch(owner, line);
    touch(owner, neighbour);
    wait_quiet({what, ": setup"});
    held_data  = random_line();
    owner_data = random_line();
    lanes      = lanes_of_fields(8'(1 << field));
    held_id  = write_of(holder, line, held_data, lanes);
    owner_id = write_of(owner, line, owner_data, lanes);
    read_id  = read_of(owner, neighbour);
    wait_quiet(what);
    if (accepted_together(held_id, owner_id, what)) begin
      expect_consecutive(owner_id, read_id, what);
      if (latency_of(read_id) != HIT_LATENCY + 1)
        fail($sformatf("%s: the owner's read behind it returned after %0d cycles", what, latency_of(read_id)));
    end
    id = read_of(holder, line);
    expect_line(id, merge_line(base_of(line), held_data, lanes), what);
    wait_quiet(what);
  endtask

  // Reads of two lines of one bank meet in S1 and one is held. In the next
  // cycle the winner reads a third line of the bank, which meets the held
  // read and is held in its turn.
  task automatic held_read_proceeds(input int slice, input int holder);
    logic [23:0] held_line;
    logic [23:0] winner_line;
    logic [23:0] next_line;
    string       what;
    int          winner;
    int          held_id;
    int          winner_id;
    int          next_id;
    winner      = 1 - holder;
    what        = $sformatf("slice %0d: %s read held by a bank conflict", slice, holder == 1 ? "rx" : "tx");
    held_line   = fresh_qpn(slice, 88, 1 - holder);
    winner_line = fresh_qpn(slice, 89, 1 - holder);
    next_line   = fresh_qpn(slice, 90, 1 - holder);
    touch(holder, held_line);
    touch(winner, winner_line);
    touch(winner, next_line);
    wait_quiet({what, ": setup"});
    win_conflict(holder, held_line, winner_line, what);
    held_id   = read_of(holder, held_line);
    winner_id = read_of(winner, winner_line);
    next_id   = read_of(winner, next_line);
    wait_quiet(what);
    if (accepted_together(held_id, winner_id, what)) begin
      expect_consecutive(winner_id, next_id, what);
      if (latency_of(winner_id) != HIT_LATENCY || latency_of(held_id) != HIT_LATENCY + 1
          || latency_of(next_id) != HIT_LATENCY + 1)
        fail($sformatf("%s: latencies %0d for the held read, %0d and %0d for the winner's two", what,
                       latency_of(held_id), latency_of(winner_id), latency_of(next_id)));
    end
  endtask

  // A read held one cycle in S1 and then a read in every cycle over slices
  // of the half in turn, from the held read's slice on. Each response is
  // picked one cycle after its announce, behind the older one of the slice
  // before, so every read returns after exactly one cycle more than the hit
  // latency. The held read takes each sequence tag in turn, set by hits of
  // the next slice beforehand. Over three slices the tags that a slice has
  // stored are taken again by reads of other slices, over four by its own.
  task automatic backlog_order(input int engine, input int half, input int start, input int width);
    logic [23:0] lines [4];
    logic [23:0] partner_line;
    string       what;
    int          ids [16];
    int          partner;
    int          shift;
    for (int index = 0; index < width; index++) begin
      lines[index] = fresh_qpn(4 * half + (start + index) % 4, 91, index % 2);
      touch(engine, lines[index]);
    end
    partner_line = fresh_qpn(4 * half + start, 92, 0);
    touch(1 - engine, partner_line);
    wait_quiet("backlog setup");
    for (int tag = 0; tag < 8; tag++) begin
      what = $sformatf("%s backlog in the %s half from slice %0d over %0d slices, held tag %0d",
                       engine == 1 ? "rx" : "tx", half == 1 ? "east" : "west", 4 * half + start, width, tag);
      win_conflict(engine, lines[0], partner_line, what);
      shift = int'((longint'(tag) - reads_since_reset[engine]) & 7);
      for (int index = 0; index < shift; index++)
        void'(read_of(engine, lines[1]));
      wait_quiet(what);
      for (int index = 0; index < 16; index++)
        ids[index] = read_of(engine, lines[index % width]);
      partner = read_of(1 - engine, partner_line);
      wait_quiet(what);
      if (!accepted_together(ids[0], partner, what))
        continue;
      for (int index = 1; index < 16; index++)
        expect_consecutive(ids[index - 1], ids[index], what);
      for (int index = 0; index < 16; index++)
        if (latency_of(ids[index]) != HIT_LATENCY + 1) begin
          fail($sformatf("%s: read %0d (slice %0d) returned after %0d cycles", what, index,
                         4 * half + (start + index % width) % 4, latency_of(ids[index])));
          break;
        end
    end
  endtask

  // A fill answer of the fourth slice of the half lands in a backlog over
  // the other three, at a step that moves by one cycle each time, so that
  // two slices hold stored tags behind it. The answer is older than the
  // backlog, which waits for it in the reorder buffer, so the data and the
  // completion are checked and not the latency.
  task automatic backlog_answer(input int engine, input int half);
    logic [23:0] lines [3];
    logic [23:0] partner_line;
    logic [23:0] cold;
    string       what;
    int          ids [12];
    for (int index = 0; index < 3; index++) begin
      lines[index] = fresh_qpn(4 * half + index, 94, index % 2);
      touch(engine, lines[index]);
    end
    partner_line = fresh_qpn(4 * half, 95, 0);
    touch(1 - engine, partner_line);
    wait_quiet("backlog answer setup");
    for (int step = 0; step < 14; step++) begin
      what = $sformatf("%s answer in a backlog of the %s half, released at step %0d", engine == 1 ? "rx" : "tx",
                       half == 1 ? "east" : "west", step);
      win_conflict(engine, lines[0], partner_line, what);
      cold = fresh_qpn(4 * half + 3, 93, step % 2);
      cfu_hold_fills = 1'b1;
      void'(read_of(engine, cold));
      wait_fill_request(cold, what);
      cfu_hold_fills = 1'b0;
      cfu_release(cold, cycle + step);
      for (int index = 0; index < 12; index++)
        ids[index] = read_of(engine, lines[index % 3]);
      void'(read_of(1 - engine, partner_line));
      wait_quiet(what);
      for (int index = 0; index < 12; index++)
        expect_line(ids[index], store_of(lines[index % 3]), what);
    end
  endtask

  // =========================================================================
  // Return arbitration around a cancelled announce
  // =========================================================================

  // Leaves the engine as the winner of the last bank conflict in the slice
  // of the two lines, so that it loses the next one there
  task automatic win_conflict(input int engine, input logic [23:0] own, input logic [23:0] other, input string what);
    int own_id;
    int other_id;
    for (int round = 0; round < 2; round++) begin
      own_id   = read_of(engine, own);
      other_id = read_of(1 - engine, other);
      wait_quiet(what);
      if (!accepted_together(own_id, other_id, what))
        return;
      if (latency_of(own_id) == HIT_LATENCY)
        return;
    end
    fail($sformatf("%s: %s lost two bank conflicts in a row", what, engine == 1 ? "rx" : "tx"));
  endtask

  // One hit alone, then a burst over both slices, each back after exactly
  // the hit latency
  task automatic returns_normal(input int engine, input logic [23:0] line_a, input logic [23:0] line_b, input string what);
    int ids [9];
    ids[0] = read_of(engine, line_a);
    wait_quiet(what);
    for (int index = 1; index < 9; index++)
      ids[index] = read_of(engine, index % 3 == 2 ? line_b : line_a);
    wait_quiet(what);
    for (int index = 0; index < 9; index++)
      if (latency_of(ids[index]) != HIT_LATENCY)
        fail($sformatf("%s: later read %0d returned after %0d cycles", what, index, latency_of(ids[index])));
  endtask

  function automatic void expect_consecutive(input int first, input int second, input string what);
    if (!accept_cycle_of.exists(first) || !accept_cycle_of.exists(second)
        || accept_cycle_of[second] != accept_cycle_of[first] + 1)
      fail($sformatf("%s: requests %0d and %0d were not accepted in consecutive cycles", what, first, second));
  endfunction

  // A read that misses announces in S2 and is cancelled in the next cycle,
  // in which the engine's next read of slice A, a hit, announces. In the
  // first two cases slice B of the same half holds an older response then:
  // (a) it was held one cycle in S1 and is picked while the miss announces,
  // (b) the miss was held one cycle in S1 and picked first, and the older
  // response of B waits. In (c) the miss is picked alone. In the sweep the
  // older response is a fill answer of B, released at a fixed time while the
  // miss follows one cycle later in each step, so that the answer announces
  // in every cycle around the miss and its cancel. In (d) a miss in A is
  // followed by two reads of its line, which replay, announcing and
  // cancelling on every pass until the fill, and an older fill answer of B
  // lands among the passes.
  task automatic return_cancel(input int engine, input int slice_a, input int slice_b);
    logic [23:0] hit_a;
    logic [23:0] own_a;
    logic [23:0] other_a;
    logic [23:0] own_b;
    logic [23:0] other_b;
    logic [23:0] cold;
    logic [23:0] cold_b;
    string       what;
    int          older;
    int          miss;
    int          hit;
    int          partner;
    longint      since;
    int          other;
    other = 1 - engine;
    hit_a   = fresh_qpn(slice_a, 100, 0);
    own_a   = fresh_qpn(slice_a, 101, 1);
    other_a = fresh_qpn(slice_a, 102, 1);
    own_b   = fresh_qpn(slice_b, 103, 1);
    other_b = fresh_qpn(slice_b, 104, 1);
    touch(engine, hit_a);
    touch(engine, own_a);
    touch(other, other_a);
    touch(engine, own_b);
    touch(other, other_b);
    wait_quiet("cancel setup");

    // (a) B held in S1 and picked beside the miss
    what = $sformatf("%s cancel, slices %0d and %0d, older response held", engine == 1 ? "rx" : "tx", slice_a, slice_b);
    win_conflict(engine, own_b, other_b, what);
    cold    = fresh_qpn(slice_a, 105, 1);
    since   = cycle;
    older   = read_of(engine, own_b);
    miss    = read_of(engine, cold);
    hit     = read_of(engine, hit_a);
    partner = read_of(other, other_b);
    wait_quiet(what);
    if (accepted_together(older, partner, what)) begin
      expect_consecutive(older, miss, what);
      expect_consecutive(miss, hit, what);
      if (latency_of(older) != HIT_LATENCY + 1)
        fail($sformatf("%s: the read held one cycle in S1 returned after %0d cycles", what, latency_of(older)));
    end
    if (count_messages(1'b0, cold, since) != 1 || count_messages(1'b0, hit_a, since) != 0)
      fail($sformatf("%s: %0d fill requests for the miss and %0d for the hit", what, count_messages(1'b0, cold, since),
                     count_messages(1'b0, hit_a, since)));
    returns_normal(engine, hit_a, own_b, what);

    // (b) the miss held in S1 and picked first
    what = $sformatf("%s cancel, slices %0d and %0d, miss held", engine == 1 ? "rx" : "tx", slice_a, slice_b);
    win_conflict(engine, own_a, other_a, what);
    cold    = fresh_qpn(slice_a, 105, 1);
    since   = cycle;
    miss    = read_of(engine, cold);
    older   = read_of(engine, own_b);
    hit     = read_of(engine, hit_a);
    partner = read_of(other, other_a);
    wait_quiet(what);
    if (accepted_together(miss, partner, what)) begin
      expect_consecutive(miss, older, what);
      expect_consecutive(older, hit, what);
      if (latency_of(partner) != HIT_LATENCY)
        fail($sformatf("%s: the other engine's read returned after %0d cycles, so the miss was not held", what,
                       latency_of(partner)));
    end
    if (count_messages(1'b0, cold, since) != 1)
      fail($sformatf("%s: %0d fill requests for the miss", what, count_messages(1'b0, cold, since)));
    returns_normal(engine, hit_a, own_b, what);

    // (c) the miss picked alone
    what = $sformatf("%s cancel, slices %0d and %0d, miss alone", engine == 1 ? "rx" : "tx", slice_a, slice_b);
    cold  = fresh_qpn(slice_a, 105, 1);
    miss  = read_of(engine, cold);
    hit   = read_of(engine, hit_a);
    older = read_of(engine, own_b);
    wait_quiet(what);
    expect_consecutive(miss, hit, what);
    expect_consecutive(hit, older, what);
    returns_normal(engine, hit_a, own_b, what);

    // Sweep: the older response of B is a fill answer
    for (int step = 0; step < 14; step++) begin
      what   = $sformatf("%s cancel, slices %0d and %0d, miss %0d cycles after the answer's release",
                         engine == 1 ? "rx" : "tx", slice_a, slice_b, step);
      cold_b = fresh_qpn(slice_b, 106, 0);
      cfu_hold_fills = 1'b1;
      older = read_of(engine, cold_b);
      wait_fill_request(cold_b, what);
      cfu_hold_fills = 1'b0;
      cfu_release(cold_b, cycle + 4);
      wait_cycles(step);
      cold = fresh_qpn(slice_a, 105, 1);
      miss = read_of(engine, cold);
      hit  = read_of(engine, hit_a);
      wait_quiet(what);
      expect_consecutive(miss, hit, what);
      returns_normal(engine, hit_a, own_b, what);
    end

    // (d) replays beside an older fill answer of B
    for (int step = 0; step < 6; step++) begin
      logic [23:0] line;
      what = $sformatf("%s cancel, slices %0d and %0d, replays with the answer of B at step %0d",
                       engine == 1 ? "rx" : "tx", slice_a, slice_b, step);
      line   = fresh_qpn(slice_a, 107, 1);
      cold_b = fresh_qpn(slice_b, 106, 0);
      cfu_hold_fills = 1'b1;
      older = read_of(engine, cold_b);
      wait_fill_request(cold_b, what);
      miss = read_of(engine, line);
      void'(read_of(engine, line));
      partner = read_of(engine, line);
      hit  = read_of(engine, hit_a);
      wait_fill_request(line, what);
      wait_cycles(4);
      cfu_hold_fills = 1'b0;
      cfu_release(cold_b, cycle + 2 * step);
      cfu_release(line, cycle + 6);
      wait_quiet(what);
      expect_consecutive(partner, hit, what);
      expect_line(partner, store_of(line), what);
      returns_normal(engine, hit_a, own_b, what);
    end
  endtask

  // =========================================================================
  // Test: misses, fills, evictions and credits
  // =========================================================================

  task automatic wait_fill_request(input logic [23:0] qpn, input string what, input int limit = 400);
    int waited;
    waited = 0;
    while (!fill_outstanding(qpn, 1'b0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no fill request for qpn %06h", what, qpn));
        return;
      end
    end
  endtask

  // A write, then a miss on its index that evicts the line while the write
  // may still wait in the write buffer. A second read right behind the miss
  // holds the drain in the cycle of the eviction, so the dropped entry is
  // left as a hole at the head.
  task automatic write_then_miss(input int slice, input int bank, input bit follow = 1'b0);
    logic [23:0]  line;
    logic [23:0]  cold;
    logic [255:0] data;
    message_t     found;
    longint       since;
    int           id;
    for (int gap = 0; gap < 12; gap++) begin
      int writer;
      int misser;
      writer = gap % 2;
      misser = gap < 6 ? writer : 1 - writer;
      line   = fresh_qpn(slice, 30, bank);
      touch(writer, line);
      wait_quiet("drain window setup");
      data  = random_line();
      since = cycle;
      void'(write_of(writer, line, data, lanes_of_fields(writer == 0 ? 8'h02 : 8'h40)));
      cold = fresh_qpn(slice, 30, bank);
      void'(read_of(misser, cold, gap / 2));
      if (follow)
        void'(read_of(misser, cold));
      wait_quiet("drain window");
      if (!find_eviction(line, since, found))
        fail($sformatf("write then miss in slice %0d, gap %0d: no eviction of the written line", slice, gap / 2));
      else if (found.dirty != (writer == 0 ? 8'h02 : 8'h40) ||
               found.data[32 * (writer == 0 ? 1 : 6) +: 32] !== data[32 * (writer == 0 ? 1 : 6) +: 32])
        fail($sformatf("write then miss in slice %0d, gap %0d: eviction dirty %02h does not carry the write", slice,
                       gap / 2, found.dirty));
      id = read_of(1 - writer, line);
      expect_line(id, settled_line(line), "write then miss: line read back");
      wait_quiet("drain window");
    end
  endtask

  // A write buffered in one bank, then a miss at the same index of the other
  // bank. A read of the written line right behind the miss holds the drain,
  // so the entry is still buffered when the miss takes its MSHR. The miss
  // evicts nothing of the written bank and must leave the entry in place.
  task automatic write_then_other_bank_miss(input int slice);
    logic [23:0]  line;
    logic [23:0]  cold;
    logic [255:0] data;
    logic [7:0]   fields;
    int           id;
    for (int round = 0; round < 24; round++) begin
      int bank;
      int writer;
      int misser;
      int gap;
      bank   = round % 2;
      writer = (round / 2) % 2;
      misser = (round / 4) % 2;
      gap    = round / 8;
      fields = writer == 0 ? 8'h04 : 8'h20;
      line   = fresh_qpn(slice, 90, bank);
      touch(writer, line);
      wait_quiet("other bank miss setup");

      data = random_line();
      cold = fresh_qpn(slice, 90, 1 - bank);
      void'(write_of(writer, line, data, lanes_of_fields(fields)));
      void'(read_of(misser, cold, writer == misser ? gap : gap + 1));
      void'(read_of(misser, line));
      wait_quiet("other bank miss");

      id = read_of(1 - misser, line);
      expect_line(id, settled_line(line), $sformatf("write in bank %0d then %s miss in bank %0d of slice %0d, gap %0d",
                                                    bank, misser == 1 ? "rx" : "tx", 1 - bank, slice, gap));
      wait_quiet("other bank miss read back");
    end
  endtask

  // Every slice still holding messages when the credits return had them
  // announced long before, so the round-robin grant serves each of them
  // once before it serves any slice a second time.
  task automatic check_round_robin(input longint since, input string what);
    int order [$];
    bit waiting [8];
    int served [8];
    int slices;
    foreach (message_log[index])
      if (longint'(message_log[index].cycle) >= since)
        order.push_back(slice_of(message_log[index].qpn));
    for (int slice = 0; slice < 8; slice++) begin
      waiting[slice] = 1'b0;
      served[slice]  = 0;
    end
    slices = 0;
    foreach (order[index])
      if (!waiting[order[index]]) begin
        waiting[order[index]] = 1'b1;
        slices++;
      end
    for (int index = 0; index < slices && index < order.size(); index++) begin
      served[order[index]]++;
      if (served[order[index]] > 1) begin
        fail($sformatf("%s: slice %0d sent message %0d of the round while %0d slices had messages waiting", what,
                       order[index], index + 1, slices));
        return;
      end
    end
  endtask

  task automatic test_miss();
    logic [23:0]  cold_a;
    logic [23:0]  cold_b;
    logic [23:0]  line;
    logic [23:0]  other;
    logic [255:0] value;
    logic [255:0] data;
    message_t     found;
    int           id;
    int           tx_id;
    int           rx_id;
    longint       since;

    fill_delay_min   = 2;
    fill_delay_max   = 20;
    credit_delay_max = 3;

    // Four reads of a cold line in slice 0, four of one in slice 1, fills one cycle apart
    for (int variant = 0; variant < 4; variant++) begin
      cold_a = fresh_qpn(0, 3, variant % 2);
      cold_b = fresh_qpn(1, 3, variant % 2);
      cfu_hold_fills = 1'b1;
      for (int index = 0; index < 4; index++)
        void'(read_of(0, cold_a));
      for (int index = 0; index < 4; index++)
        void'(read_of(0, cold_b));
      wait_fill_request(cold_a, "cold reads");
      wait_fill_request(cold_b, "cold reads");
      cfu_hold_fills = 1'b0;
      wait_cycles(variant * 5);
      cfu_release(variant < 2 ? cold_a : cold_b, cycle + 1);
      cfu_release(variant < 2 ? cold_b : cold_a, cycle + 2);
      wait_quiet("cold reads");
    end

    // Fill beside a write hit of the other engine on the same bank
    for (int offset = -5; offset <= 6; offset++) begin
      logic [23:0] cold;
      logic [31:0] lanes;
      line = fresh_qpn(4, 10, 1);
      touch(1, line);
      wait_quiet("fill beside write setup");
      cold = fresh_qpn(4, 20 + offset + 5, 1);
      cfu_hold_fills = 1'b1;
      void'(read_of(0, cold));
      wait_fill_request(cold, "fill beside write");
      cfu_hold_fills = 1'b0;
      cfu_release(cold, cycle + 8 + offset);
      wait_cycles(6);
      lanes = lanes_of_fields(8'hF0) & (random32() | 32'h1000_0000);
      void'(write_of(1, line, random_line(), lanes));
      wait_quiet("fill beside write");
      since = cycle;
      touch(0, fresh_qpn(4, 10, 1));
      wait_quiet("fill beside write eviction");
      if (!find_eviction(line, since, found))
        fail($sformatf("fill beside write, offset %0d: the written line was evicted without a message", offset));
      else if (found.data !== merge_line(found.data, settled_line(line), lanes_of_fields(found.dirty)) ||
               (found.dirty & fields_of_lanes(lanes)) != fields_of_lanes(lanes))
        fail($sformatf("fill beside write, offset %0d: eviction carries dirty %02h and data %064h", offset, found.dirty,
                       found.data));
      id = read_of(1, line);
      expect_line(id, settled_line(line), "fill beside write: line read back after its eviction");
      wait_quiet("fill beside write read back");
    end

    // Write then miss on the same index inside the drain window
    write_then_miss(6, 0);

    // Miss beside a buffered write of the other bank
    write_then_other_bank_miss(0);
    write_then_other_bank_miss(5);

    // Both engines miss on one line in one cycle
    for (int step = 0; step < 6; step++) begin
      bit tx_write;
      bit rx_write;
      logic [255:0] tx_data;
      logic [255:0] rx_data;
      tx_write = step == 1 || step == 2 || step == 4;
      rx_write = step == 1 || step == 3 || step == 5;
      line     = fresh_qpn(3, 60 + step, step % 2);
      if (step >= 4) begin
        // tx busy with another miss of the slice, so rx allocates
        other = fresh_qpn(3, 100 + step, step % 2);
        cfu_hold_fills = 1'b1;
        void'(read_of(0, other));
        wait_fill_request(other, "tx miss register busy");
      end
      since   = cycle;
      tx_data = random_line();
      rx_data = random_line();
      cfu_hold_fills = 1'b1;
      tx_id = tx_write ? write_of(0, line, tx_data, lanes_of_fields(8'h03)) : read_of(0, line);
      rx_id = rx_write ? write_of(1, line, rx_data, lanes_of_fields(8'hC0)) : read_of(1, line);
      wait_fill_request(line, "both engines miss");
      wait_cycles(30);
      cfu_hold_fills = 1'b0;
      cfu_release_all(cycle + 2);
      wait_quiet("both engines miss");
      void'(accepted_together(tx_id, rx_id, "both engines miss on one line"));
      if (count_messages(1'b0, line, since) != 1)
        fail($sformatf("both engines miss on one line (step %0d): %0d fill requests", step, count_messages(1'b0, line, since)));
      value = base_of(line);
      case (step)
        2: expect_line(rx_id, merge_line(value, tx_data, lanes_of_fields(8'h03)), "rx read after the tx write that allocated");
        3: expect_line(tx_id, value, "tx read allocates before the rx write");
        4: expect_line(rx_id, value, "rx read allocates while tx is busy, before the tx write");
        5: expect_line(tx_id, merge_line(value, rx_data, lanes_of_fields(8'hC0)), "tx read after the rx write that allocated");
        default: ;
      endcase
      id = read_of(0, line);
      expect_line(id, settled_line(line), "both engines miss: line read back");
      wait_quiet("both engines miss");
    end

    // Read of one line then write of another on the same index
    for (int step = 0; step < 8; step++) begin
      int writer;
      writer = step / 4;
      line   = fresh_qpn(2, 77, 1);
      touch(0, line);
      if (step % 2 == 1)
        void'(write_of(0, line, random_line(), lanes_of_fields(8'h08)));
      wait_quiet("read then write setup");
      data = random_line();
      void'(read_of(0, fresh_qpn(2, 77, 1)));
      void'(write_of(writer, line, data, lanes_of_fields(writer == 0 ? 8'h01 : 8'h80), step % 4));
      wait_quiet("read then write");
      id = read_of(writer, line);
      expect_line(id, settled_line(line), "read of one line then write of another: written line");
      wait_quiet("read then write");
    end

    // Read beside a parked write
    for (int step = 0; step < 16; step++) begin
      int writer;
      writer = step % 2;
      line   = fresh_qpn(step / 2, 90 + step % 4, step % 2);
      cfu_hold_fills = 1'b1;
      data  = random_line();
      tx_id = write_of(writer, line, data, lanes_of_fields(writer == 0 ? 8'h04 : 8'h20));
      rx_id = read_of(1 - writer, line, step % 4 + 1);
      wait_fill_request(line, "parked write");
      wait_cycles(20);
      cfu_hold_fills = 1'b0;
      cfu_release_all(cycle + 1);
      wait_quiet("parked write");
      expect_line(rx_id, merge_line(base_of(line), data, lanes_of_fields(writer == 0 ? 8'h04 : 8'h20)),
                  "read behind a parked write of the other engine");
    end

    // Miss register busy: younger requests of the engine in the slice replay
    begin
      logic [23:0] hit_line;
      logic [23:0] far_line;
      logic [23:0] cold_c;
      hit_line = fresh_qpn(2, 5, 0);
      far_line = fresh_qpn(6, 5, 0);
      touch(0, hit_line);
      touch(0, far_line);
      wait_quiet("replay setup");
      cold_a = fresh_qpn(2, 1, 0);
      cold_c = fresh_qpn(2, 3, 1);
      cfu_hold_fills = 1'b1;
      void'(read_of(0, cold_a));
      void'(read_of(0, cold_c));
      void'(read_of(0, hit_line));
      void'(write_of(0, hit_line, random_line(), lanes_of_fields(8'h0F)));
      void'(read_of(0, hit_line));
      void'(read_of(0, far_line));
      wait_fill_request(cold_a, "replay");
      wait_cycles(40);
      if (fill_outstanding(cold_c, 1'b0))
        fail("second miss of one engine in one slice got a fill while its miss register was busy");
      cfu_hold_fills = 1'b0;
      cfu_release(cold_a, cycle + 1);
      wait_quiet("replay");
    end

    // Fill responses out of order, ends of the row in consecutive cycles
    begin
      logic [23:0] cold [8];
      cfu_hold_fills = 1'b1;
      for (int slice = 0; slice < 8; slice++) begin
        cold[slice] = fresh_qpn(slice, 120, slice % 2);
        void'(read_of(slice % 2, cold[slice]));
      end
      for (int slice = 0; slice < 8; slice++)
        wait_fill_request(cold[slice], "out of order");
      cfu_hold_fills = 1'b0;
      cfu_release(cold[7], cycle + 1);
      cfu_release(cold[0], cycle + 2);
      for (int slice = 1; slice < 7; slice++)
        cfu_release(cold[7 - slice], cycle + 2 + slice);
      wait_quiet("out of order");
    end

    // Request credits exhausted with evictions waiting, then response credits
    begin
      logic [23:0] dirty_line [2][8];
      logic [7:0]  dirty_field [2][8];
      longint      messages_before;
      longint      released;
      for (int engine = 0; engine < 2; engine++) begin
        for (int slice = 0; slice < 8; slice++) begin
          dirty_line[engine][slice]  = fresh_qpn(slice, 60 + engine, engine);
          dirty_field[engine][slice] = 8'(1 << random_below(FIELDS));
          void'(write_of(engine, dirty_line[engine][slice], random_line(), lanes_of_fields(dirty_field[engine][slice])));
        end
      end
      wait_quiet("credits setup");
      since             = cycle;
      cfu_stall_credits = 1'b1;
      cfu_hold_fills    = 1'b1;
      messages_before = message_count;
      for (int engine = 0; engine < 2; engine++)
        for (int slice = 0; slice < 8; slice++)
          void'(read_of(engine, fresh_qpn(slice, 60 + engine, engine)));
      wait_cycles(300);
      if (message_count - messages_before != FILL_REQUEST_CREDITS)
        fail($sformatf("request credits: %0d messages sent with %0d credits and more waiting", message_count - messages_before,
                       FILL_REQUEST_CREDITS));
      cfu_stall_credits = 1'b0;
      released          = cycle;
      for (int waited = 0; waited < 2000 && message_count - messages_before < 32; waited++)
        wait_cycles(1);
      wait_cycles(100);
      if (message_count - messages_before != 32)
        fail($sformatf("request credits: %0d of 32 messages after the credits returned", message_count - messages_before));
      check_round_robin(released, "request credits");
      cfu_hold_fills = 1'b0;
      cfu_release_all(cycle + 1);
      wait_quiet("credits");
      for (int engine = 0; engine < 2; engine++)
        for (int slice = 0; slice < 8; slice++)
          if (!find_eviction(dirty_line[engine][slice], since, found) || found.dirty != dirty_field[engine][slice])
            fail($sformatf("credits: eviction of qpn %06h missing or with dirty %02h instead of %02h",
                           dirty_line[engine][slice], found.dirty, dirty_field[engine][slice]));
      for (int engine = 0; engine < 2; engine++)
        for (int slice = 0; slice < 8; slice++)
          void'(read_of(1 - engine, dirty_line[engine][slice]));
      wait_quiet("credits read back");
    end

    // A write with no lane enabled changes nothing and leaves the line clean
    line = fresh_qpn(7, 7, 1);
    touch(0, line);
    wait_quiet("empty write setup");
    void'(write_of(0, line, random_line(), 32'd0));
    void'(write_of(1, line, random_line(), 32'd0));
    wait_quiet("empty write");
    since = cycle;
    touch(0, fresh_qpn(7, 7, 1));
    wait_quiet("empty write eviction");
    if (find_eviction(line, since, found))
      fail("a write with no lane enabled made its line dirty");
    id = read_of(1, line);
    expect_line(id, base_of(line), "empty write");

    // Responses for no outstanding fill are dropped
    line = fresh_qpn(1, 50, 0);
    touch(0, line);
    void'(write_of(0, line, random_line(), lanes_of_fields(8'h0F)));
    wait_quiet("stray setup");
    cfu_send_stray(line);
    wait_cycles(2);
    cfu_send_stray(fresh_qpn(1, 50, 0));
    wait_cycles(2);
    cfu_send_stray(fresh_qpn(3, 51, 1));
    wait_quiet("stray");
    id = read_of(1, line);
    expect_line(id, settled_line(line), "line after stray fill responses");
    wait_quiet("stray");
    check_counters("miss");
  endtask

  // =========================================================================
  // Test: queues and arbitration under pressure
  // =========================================================================

  // Three writes to one field of a resident line. The first two meet in S1
  // and the field owner's write goes first. The owner's second write comes
  // one cycle later and meets the held write, which must proceed, so the
  // second write of the owner takes effect last.
  task automatic held_write_goes_first(input int slice, input int holder);
    logic [23:0]  line;
    logic [255:0] data [3];
    logic [31:0]  lanes;
    int           ids [3];
    int           id;
    int           other;
    other = 1 - holder;
    line  = fresh_qpn(slice, 70 + holder, holder);
    lanes = lanes_of_fields(holder == 0 ? 8'h10 : 8'h01);
    touch(other, line);
    wait_quiet("held write setup");
    for (int index = 0; index < 3; index++)
      data[index] = random_line();
    ids[0] = write_of(holder, line, data[0], lanes);
    ids[1] = write_of(other, line, data[1], lanes);
    ids[2] = write_of(other, line, data[2], lanes);
    wait_quiet("held write");
    void'(accepted_together(ids[0], ids[1], "held write"));
    if (accept_cycle_of[ids[2]] != accept_cycle_of[ids[1]] + 1)
      fail("held write: the third write was not accepted in the next cycle");
    id = read_of(holder, line);
    expect_line(id, merge_line(base_of(line), data[2], lanes),
                $sformatf("slice %0d: %s write held by a field conflict, then met by a second one", slice,
                          holder == 1 ? "rx" : "tx"));
    wait_quiet("held write");
  endtask

  // Three reads wait for fills in the other slices of the half row, then
  // five read hits of one line in the slice under test follow. The fills
  // are released a few cycles apart, starting later in each round. Each
  // half row has its own return arbiter, so only slices of the same half
  // compete with the slice under test and fill its output queue.
  task automatic output_queue_contention(input int engine, input int slice, input int rounds);
    logic [23:0] line;
    logic [23:0] cold [3];
    line = fresh_qpn(slice, 77, 1);
    touch(engine, line);
    wait_quiet("output queue setup");
    for (int offset = 0; offset < rounds; offset++) begin
      cfu_hold_fills = 1'b1;
      for (int index = 0; index < 3; index++) begin
        cold[index] = fresh_qpn((slice & 4) | ((slice + 1 + index) % 4), 78, index % 2);
        void'(read_of(engine, cold[index]));
      end
      for (int index = 0; index < 3; index++)
        wait_fill_request(cold[index], "output queue");
      cfu_hold_fills = 1'b0;
      for (int index = 0; index < 5; index++)
        void'(read_of(engine, line));
      for (int index = 0; index < 3; index++)
        cfu_release(cold[index], cycle + offset + index);
      wait_quiet("output queue");
    end
  endtask

  task automatic test_pressure();
    logic [23:0]  line;
    logic [23:0]  other_bank;
    logic [23:0]  lines [4];
    logic [255:0] tx_data;
    logic [255:0] rx_data;
    int           tx_id;
    int           rx_id;
    int           id;

    // Field conflicts in consecutive cycles
    for (int slice = 0; slice < 8; slice += 3)
      for (int holder = 0; holder < 2; holder++)
        held_write_goes_first(slice, holder);

    // Writes with no common field both proceed, in every entry of the tx queue
    line       = fresh_qpn(0, 75, 0);
    other_bank = fresh_qpn(0, 76, 1);
    touch(1, line);
    touch(1, other_bank);
    wait_quiet("no common field setup");
    for (int round = 0; round < 4; round++) begin
      tx_data = random_line();
      rx_data = random_line();
      tx_id = write_of(0, line, tx_data, lanes_of_fields(round % 2 == 0 ? 8'h01 : 8'h08));
      rx_id = write_of(1, line, rx_data, lanes_of_fields(8'h04));
      id    = read_of(1, other_bank);
      wait_quiet("no common field");
      if (accepted_together(tx_id, rx_id, "no common field")) begin
        if (accept_cycle_of[id] != accept_cycle_of[rx_id] + 1)
          fail("no common field: the read was not accepted right after the write");
        else if (latency_of(id) != HIT_LATENCY)
          fail($sformatf("no common field, round %0d: rx read behind the rx write returned after %0d cycles", round,
                         latency_of(id)));
      end
    end
    id = read_of(0, line);
    expect_line(id, settled_line(line), "no common field: line read back");
    wait_quiet("no common field");

    // Read hits of one slice meet fill answers of other slices at the return
    // arbiter, so that the slice's output queue fills
    fill_delay_min = 0;
    fill_delay_max = 0;
    output_queue_contention(1, 0, 14);
    for (int slice = 0; slice < 8; slice++)
      for (int engine = 0; engine < 2; engine++)
        output_queue_contention(engine, slice, 3);

    // Both engines writing and reading a few lines of one bank, so that
    // reads of the head index hold the drain and the write buffer fills
    fill_delay_min = 1;
    fill_delay_max = 6;
    for (int slice = 0; slice < 8; slice += 3) begin
      for (int bank = 0; bank < 2; bank++) begin
        profile_clear();
        for (int index = 0; index < 4; index++) begin
          lines[index] = fresh_qpn(slice, 80 + index, index == 3 ? 1 - bank : bank);
          pool_add(0, lines[index], 1'b1);
          pool_add(1, lines[index], 1'b1);
          touch(index % 2, lines[index]);
        end
        wait_quiet("write buffer setup");
        traffic_partial_pct = 30;
        traffic_on[0] = 1'b1;
        traffic_on[1] = 1'b1;
        wait_cycles(300);
        wait_quiet("write buffer");
        for (int index = 0; index < 4; index++) begin
          id = read_of(index % 2, lines[index]);
          expect_line(id, settled_line(lines[index]), $sformatf("write buffer of slice %0d bank %0d", slice, bank));
        end
        wait_quiet("write buffer read back");
      end
    end

    // Entries dropped by an eviction leave holes that the drain skips
    write_then_miss(0, 0, 1'b1);
    write_then_miss(3, 0, 1'b1);
    wait_quiet("pressure");
    check_counters("pressure");
  endtask

  // =========================================================================
  // Test: registers
  // =========================================================================

  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] unmapped [10];
    real         written_ns;
    int          waited;
    longint      accepted;

    // Map, reset values and errors
    check_registers_reset("after power-up");
    check_status(1'b1, "after power-up");
    apb_expect(REG_STATUS, 32'h0000_0001, "STATUS after power-up");
    apb_read(REG_SNAPSHOT, data);
    unmapped[0] = 12'h014; unmapped[1] = 12'h018; unmapped[2] = 12'h01C; unmapped[3] = 12'h02C;
    unmapped[4] = 12'h03C; unmapped[5] = 12'h040; unmapped[6] = 12'h100; unmapped[7] = 12'h800;
    unmapped[8] = 12'hFFC; unmapped[9] = 12'h044;
    for (int index = 0; index < 10; index++) begin
      apb_read(unmapped[index], data, 1'b1);
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_TX_HITS, 32'h1234_5678);
    apb_write(REG_RX_EVICTS, 32'h1234_5678);
    check_registers_reset("after writes to read-only and unmapped registers");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h0000_0001, "CTRL unused bits");
    apb_write(REG_FIELD_OWNER, 32'hFFFF_FF5A);
    apb_expect(REG_FIELD_OWNER, 32'h0000_005A, "FIELD_OWNER unused bits");
    field_owner_apb = 8'h5A;
    wait_ns(CONFIG_FOLLOW_NS + 10.0);
    check_owner(8'h5A, "FIELD_OWNER 5A");
    set_field_owner(8'hF0);
    apb_expect(REG_FIELD_OWNER, 32'h0000_00F0, "FIELD_OWNER restored");
    check_owner(8'hF0, "FIELD_OWNER F0");

    // Counters against the model
    profile_mixed(0, 3);
    fill_delay_min   = 1;
    fill_delay_max   = 25;
    credit_delay_max = 3;
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(500);
    check_counters_live("counters in traffic");
    wait_cycles(200);
    wait_quiet("counters");
    check_counters("counters");

    // Snapshot written twice in a row
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    apb_write(REG_SNAPSHOT, 32'd1);
    apb_write(REG_SNAPSHOT, 32'd1);
    apb_write(REG_SNAPSHOT, 32'd0);
    wait_cycles(200);
    wait_quiet("double snapshot");
    check_counters("after a double snapshot");

    // ENABLE low holds both ports, requests in flight complete
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(100);
    apb_write(REG_CTRL, 32'd0);
    written_ns       = apb_done_ns;
    disabled_from_ns = written_ns + CONFIG_FOLLOW_NS;
    apb_expect(REG_CTRL, 32'd0, "CTRL after disable");
    wait_ns(disabled_from_ns + 300.0 - $realtime);
    accepted = accepted_since_reset[0] + accepted_since_reset[1];
    if (expected[0].size() != 0 || expected[1].size() != 0)
      fail("reads accepted before ENABLE fell have not completed");
    wait_ns(200.0);
    if (accepted_since_reset[0] + accepted_since_reset[1] != accepted)
      fail("requests accepted while ENABLE is 0");
    disabled_from_ns = -1.0;
    apb_write(REG_CTRL, 32'd1);
    written_ns = apb_done_ns;
    waited = 0;
    while (accepted_since_reset[0] + accepted_since_reset[1] == accepted && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if ($realtime - written_ns > CONFIG_FOLLOW_NS + 2.0 * period_ns)
      fail($sformatf("no request accepted %0.1f ns after ENABLE was set", $realtime - written_ns));
    wait_cycles(200);
    wait_quiet("enable");
    check_counters("after enable");
    check_status(1'b1, "end of register test");
  endtask

  // =========================================================================
  // Test: core reset alone
  // =========================================================================

  real    snapshot_ns;
  longint worst_ready_cycles;

  task automatic measure_snapshot();
    logic [31:0] status;
    real         start;
    apb_write(REG_SNAPSHOT, 32'd1);
    start = apb_done_ns;
    do
      apb_read(REG_STATUS, status);
    while (status[1] && $realtime - start < 2000.0);
    snapshot_ns = $realtime - start;
    note($sformatf("snapshot took at most %0.1f ns", snapshot_ns));
  endtask

  // Low for exactly the minimum length, from an arbitrary phase
  task automatic core_reset_at(input real at_ns, input int length);
    wait_ns(at_ns - $realtime);
    rst_n = 1'b0;
    #(real'(length) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_at(input real at_ns, input int length);
    wait_ns(at_ns - $realtime);
    presetn = 1'b0;
    #(real'(length) * 10.0);
    presetn = 1'b1;
  endtask

  function automatic void profile_reset_mix();
    profile_mixed(2, 2);
    fill_delay_min   = 1;
    fill_delay_max   = 12;
    credit_delay_max = 2;
  endfunction

  task automatic after_core_reset(input string what, input bit full);
    logic [31:0] status;
    longint      ready_cycles;

    // INIT_DONE is still 0 well before the tag clear can have finished
    wait_ns(40.0);
    if (rst_n && cycle - release_cycle < 90)
      check_status(1'b0, {what, ": before the tag clear"});
    wait_ready(what, 2000);
    ready_cycles = cycle - release_cycle;
    if (ready_cycles > worst_ready_cycles)
      worst_ready_cycles = ready_cycles;

    // Status crosses to the APB clock through a synchronizer
    if (full) begin
      apb_expect(REG_FIELD_OWNER, {24'd0, field_owner_apb}, {what, ": FIELD_OWNER kept"});
      wait_ns(20.0);
      apb_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("%s: STATUS.INIT_DONE is 0 after the ports became ready", what));
      if (status[1] !== 1'b0)
        fail($sformatf("%s: STATUS.SNAP_BUSY still 1 after a reset", what));
    end
  endtask

  // A new configuration and a snapshot are both in flight when the reset
  // falls, at every cycle offset from the end of the snapshot write.
  task automatic reset_in_transfer(input bit core, input int offset, output real fall);
    logic [7:0] owner;
    real        delay;
    owner = 8'(random32()) | 8'h01;
    if (owner == FIELD_OWNER_RESET[7:0])
      owner = 8'h0F;
    delay = real'(offset) * period_ns + real'(random_below(1000)) * period_ns / 1000.0;
    apb_write(REG_FIELD_OWNER, {24'd0, owner});
    field_owner_apb = owner;
    fork
      apb_write(REG_SNAPSHOT, 32'd1);
      begin
        @(apb_done_event);
        wait_ns(delay);
        fall = $realtime;
        if (core)
          core_reset_at(fall, CORE_RESET_CYCLES);
        else
          apb_reset_at(fall, APB_RESET_CYCLES);
      end
    join
  endtask

  task automatic test_reset_core();
    int          steps;
    real         fall;

    measure_snapshot();
    steps = int'(snapshot_ns / period_ns) + 2;
    note($sformatf("core reset swept over %0d cycles of each transfer", steps));
    profile_reset_mix();

    for (int step = 0; step < steps; step++) begin
      traffic_on[0] = 1'b1;
      traffic_on[1] = 1'b1;
      wait_cycles(random_range(4, 20));
      reset_in_transfer(1'b1, step, fall);
      after_core_reset($sformatf("core reset %0d", step), step % 2 == 0);
      if (step % 12 == 11) begin
        wait_quiet($sformatf("core reset %0d", step));
        check_counters($sformatf("core reset %0d", step));
        for (int engine = 0; engine < 2; engine++)
          if (first_fill_wanted[engine])
            fail($sformatf("core reset %0d: the first request of engine %0d did not miss", step, engine));
        check_owner(field_owner_apb, $sformatf("core reset %0d: configuration resent", step));
        profile_reset_mix();
      end
    end

    // Reset with ENABLE low: the ports stay not ready after the tag clear
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    apb_write(REG_CTRL, 32'd0);
    disabled_from_ns = apb_done_ns + CONFIG_FOLLOW_NS;
    wait_ns(disabled_from_ns - $realtime);
    core_reset_at($realtime + 0.37 * period_ns, CORE_RESET_CYCLES);
    wait_cycles(400);
    check_status(1'b1, "reset with ENABLE low");
    apb_expect(REG_CTRL, 32'd0, "CTRL kept over a core reset");
    disabled_from_ns = -1.0;
    apb_write(REG_CTRL, 32'd1);
    wait_ready("enable after reset", 400);

    // A long core reset: INIT_DONE reads 0 while it lasts
    fork
      core_reset_at($realtime + 0.61 * period_ns, 100);
      begin
        wait_ns(30.0);
        check_status(1'b0, "during a long core reset");
      end
    join
    after_core_reset("long core reset", 1'b1);
    wait_cycles(100);
    wait_quiet("core resets");
    check_counters("core resets");
    check_owner(field_owner_apb, "after core resets");
    $display("FIGURE ready_after_reset_cycles %0d", worst_ready_cycles);
  endtask

  // =========================================================================
  // Test: APB reset alone
  // =========================================================================

  task automatic test_reset_apb();
    int          steps;
    real         fall;
    logic [31:0] data;
    logic [23:0] lines [2][2];
    longint      accepted_before [2];
    longint      cycles_before;
    bit          slverr;
    bit          done;

    measure_snapshot();
    steps = int'(snapshot_ns / period_ns) + 2;
    note($sformatf("APB reset swept over %0d cycles of each transfer", steps));

    // Hit streams on resident lines, which must not stop
    profile_clear();
    lines[0][0] = fresh_qpn(1, 5, 0);
    lines[0][1] = fresh_qpn(2, 6, 1);
    lines[1][0] = fresh_qpn(5, 7, 0);
    lines[1][1] = fresh_qpn(6, 8, 1);
    for (int engine = 0; engine < 2; engine++)
      for (int index = 0; index < 2; index++) begin
        pool_add(engine, lines[engine][index], 1'b0);
        touch(engine, lines[engine][index]);
      end
    wait_quiet("APB reset setup");
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;

    for (int step = 0; step < steps; step++) begin
      for (int engine = 0; engine < 2; engine++)
        accepted_before[engine] = accepted_since_reset[engine];
      cycles_before = cycle;
      reset_in_transfer(1'b0, step, fall);
      field_owner_apb = FIELD_OWNER_RESET[7:0];

      // First access right after release
      apb_expect(REG_ID, ID_VALUE, $sformatf("APB reset %0d: first access", step));
      for (int engine = 0; engine < 2; engine++)
        if (accepted_since_reset[engine] - accepted_before[engine] < cycle - cycles_before - 1)
          fail($sformatf("APB reset %0d: engine %0d accepted %0d requests in %0d cycles around the APB reset", step,
                         engine, accepted_since_reset[engine] - accepted_before[engine], cycle - cycles_before));
      if (step % 2 == 0) begin
        apb_expect(REG_FIELD_OWNER, FIELD_OWNER_RESET, $sformatf("APB reset %0d", step));
      end else begin
        apb_read(REG_STATUS, data);
        if (data[1] !== 1'b0)
          fail($sformatf("APB reset %0d: SNAP_BUSY is 1 after the reset", step));
      end
      apb_expect(step % 4 < 2 ? REG_TX_HITS : REG_RX_EVICTS, 32'd0, $sformatf("APB reset %0d: abandoned snapshot", step));
      if (step % 32 == 31) begin
        wait_ns(200.0);
        check_registers_reset($sformatf("APB reset %0d", step));
        check_status(1'b1, $sformatf("APB reset %0d", step));
        wait_quiet($sformatf("APB reset %0d", step));
        check_owner(FIELD_OWNER_RESET[7:0], $sformatf("APB reset %0d: reset value resent", step));
        check_counters($sformatf("APB reset %0d", step));
        profile_clear();
        for (int engine = 0; engine < 2; engine++)
          for (int index = 0; index < 2; index++)
            pool_add(engine, lines[engine][index], 1'b0);
        traffic_on[0] = 1'b1;
        traffic_on[1] = 1'b1;
      end
    end

    // ENABLE low before the reset stays with the core until the first transfer after it
    apb_write(REG_CTRL, 32'd0);
    disabled_from_ns = apb_done_ns + CONFIG_FOLLOW_NS;
    wait_ns(disabled_from_ns + 20.0 - $realtime);
    fork
      apb_reset_at($realtime + 3.3, APB_RESET_CYCLES);
      begin
        wait_ns(3.3 + 4.0 * period_ns);
        disabled_from_ns  = -1.0;
        fixed_ready_value = 1'b0;
        fixed_ready_check = 1'b1;
        wait_ns(40.0 - 4.0 * period_ns - 0.5);
        fixed_ready_check = 1'b0;
      end
    join
    begin
      real released;
      released = $realtime;
      wait_ready("enable resent after APB reset", 600);
      if ($realtime - released > CONFIG_FOLLOW_NS + 2.0 * period_ns)
        fail($sformatf("ENABLE reset value reached the core %0.1f ns after the APB reset", $realtime - released));
    end
    apb_expect(REG_CTRL, CTRL_RESET, "CTRL after APB reset");

    // A transfer started in reset completes only after it
    traffic_stop();
    wait_quiet("held transfer setup");
    fall = $realtime + 1.1;
    fork
      apb_reset_at(fall, 12);
      begin
        wait_ns(fall + 35.0 - $realtime);
        apb_hold_in_reset = 1'b1;
        apb_access(1'b1, REG_FIELD_OWNER, 32'h3C, data, slverr, done);
        apb_hold_in_reset = 1'b0;
        if (!done || slverr)
          fail("write held over the APB reset did not complete after it");
        if (apb_done_ns < fall + 120.0)
          fail("write held over the APB reset completed during it");
      end
    join
    field_owner_apb = 8'h3C;
    apb_expect(REG_FIELD_OWNER, 32'h3C, "write completed after the APB reset");
    wait_ns(CONFIG_FOLLOW_NS + 10.0);
    check_owner(8'h3C, "write completed after the APB reset");
    set_field_owner(8'hF0);
    check_counters("APB resets");
  endtask

  // =========================================================================
  // Test: both resets
  // =========================================================================

  task automatic after_both_resets(input string what, input bit full);
    wait_ready(what, 3000);
    field_owner_apb = FIELD_OWNER_RESET[7:0];
    if (full) begin
      check_registers_reset(what);
    end else begin
      apb_expect(REG_FIELD_OWNER, FIELD_OWNER_RESET, what);
      apb_expect(REG_TX_MISSES, 32'd0, what);
    end
    check_status(1'b1, what);
  endtask

  task automatic test_reset_both();
    real         start;
    logic [31:0] data;
    int          cases;
    cases = 0;
    profile_reset_mix();
    for (int offset = -60; offset <= 60; offset += 5) begin
      real core_fall;
      real apb_fall;
      traffic_on[0] = 1'b1;
      traffic_on[1] = 1'b1;
      wait_cycles(random_range(20, 60));
      if (cases % 3 == 0)
        apb_write(REG_SNAPSHOT, 32'd1);
      if (cases % 3 == 1)
        apb_write(REG_FIELD_OWNER, 32'h0F);
      start     = $realtime + 5.0;
      core_fall = start + (offset < 0 ? real'(-offset) * period_ns : 0.0) + 0.29 * period_ns;
      apb_fall  = start + (offset > 0 ? real'(offset) * period_ns : 0.0) + 0.77 * period_ns;
      if (offset == 0)
        apb_fall = core_fall;
      fork
        core_reset_at(core_fall, CORE_RESET_CYCLES);
        apb_reset_at(apb_fall, APB_RESET_CYCLES);
      join
      after_both_resets($sformatf("both resets, offset %0d", offset), cases % 3 == 0);
      if (cases % 4 == 3) begin
        wait_quiet($sformatf("both resets, offset %0d", offset));
        for (int engine = 0; engine < 2; engine++)
          if (first_fill_wanted[engine])
            fail($sformatf("both resets, offset %0d: the first request of engine %0d did not miss", offset, engine));
        check_owner(8'hF0, $sformatf("both resets, offset %0d", offset));
        check_counters($sformatf("both resets, offset %0d", offset));
        profile_reset_mix();
      end
      cases++;
    end

    // Long core reset with an APB reset inside it
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    fork
      core_reset_at($realtime + 0.5, 400);
      begin
        wait_ns(30.0);
        check_status(1'b0, "core in reset, before the APB reset");
        apb_reset_at($realtime + 2.0, APB_RESET_CYCLES);
        apb_read(REG_ID, data);
        if (data !== ID_VALUE)
          fail("ID after the APB reset inside a core reset");
        check_status(1'b0, "core in reset, after the APB reset");
      end
    join
    after_both_resets("APB reset inside a core reset", 1'b1);

    // Long APB reset with a core reset inside it: no ready before the APB side is up
    fork
      apb_reset_at($realtime + 0.5, 40);
      begin
        wait_ns(50.0);
        core_reset_at($realtime + 0.3, CORE_RESET_CYCLES);
      end
    join
    after_both_resets("core reset inside an APB reset", 1'b1);
    wait_quiet("both resets");
    check_owner(8'hF0, "both resets");
    check_counters("both resets");
  endtask

  // =========================================================================
  // Test: write buffer drain under a stream to one line
  // =========================================================================

  // Receive stream to one queue pair, topped up every cycle so that its
  // valid never falls: 0 reads, 1 writes and reads in turn, 2 writes
  bit          stream_on;
  int          stream_kind;
  logic [23:0] stream_qpn;
  int          stream_step;
  longint      stream_accepted;
  longint      stream_last_accept;
  longint      stream_gap_max;

  always @(posedge clk) begin
    if (stream_on) begin
      if (accepted_since_reset[1] != stream_accepted) begin
        stream_accepted    = accepted_since_reset[1];
        stream_last_accept = cycle;
      end else if (cycle - stream_last_accept > stream_gap_max) begin
        stream_gap_max = cycle - stream_last_accept;
      end
      while (pending[1].size() < 2) begin
        if (stream_kind == 2 || (stream_kind == 1 && stream_step % 2 == 0))
          void'(write_of(1, stream_qpn, random_line(), random_mask(1)));
        else
          void'(read_of(1, stream_qpn));
        stream_step++;
      end
    end
  end

  localparam int DRAIN_READ_BOUND   = 100;
  localparam int DRAIN_STREAM_GAP   = 8;
  localparam int DRAIN_TX_START     = 50;
  localparam int DRAIN_WAIT_LIMIT   = 3000;

  longint drain_latency_worst;
  longint drain_gap_worst;
  int     drain_unanswered;

  task automatic drain_case(input int kind, input int slice, input int bank);
    logic [23:0]  x;
    logic [23:0]  y;
    logic [23:0]  z;
    logic [255:0] z_data;
    logic [255:0] z_line;
    logic [255:0] x_data;
    longint       start;
    longint       latency;
    longint       rx_before;
    int           z_read;
    int           waited;
    string        what;
    what = $sformatf("drain, rx %s, slice %0d bank %0d", kind == 0 ? "reads" : kind == 1 ? "writes and reads" : "writes",
                     slice, bank);

    // Three clean resident lines of one slice and bank
    x = fresh_qpn(slice, 10, bank);
    y = fresh_qpn(slice, 20, bank);
    z = fresh_qpn(slice, 30, bank);
    touch(0, x);
    touch(0, y);
    touch(0, z);
    wait_quiet({what, ": setup"});

    // Stream from cycle 0, transmit requests from cycle 50
    profile_clear();
    stream_qpn         = x;
    stream_kind        = kind;
    stream_step        = 0;
    stream_accepted    = accepted_since_reset[1];
    stream_last_accept = cycle;
    stream_gap_max     = 0;
    stream_on          = 1'b1;
    start     = cycle;
    rx_before = accepted_since_reset[1];
    wait_cycles(DRAIN_TX_START);
    x_data = random_line();
    z_data = random_line();
    if (kind == 0)
      void'(write_of(0, x, x_data, 32'h0000_000F));
    void'(write_of(0, y, random_line(), 32'h0000_00F0));
    void'(write_of(0, z, z_data, 32'h0000_0F00));
    z_read = read_of(0, z);

    // The read of Z must return while the stream goes on
    wait_accept(z_read, what, DRAIN_WAIT_LIMIT);
    waited = 0;
    while (!response_cycle_of.exists(z_read) && waited < DRAIN_WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    latency = latency_of(z_read);
    if (latency < 0) begin
      drain_unanswered++;
      if (accept_cycle_of.exists(z_read))
        fail($sformatf("%s: read of qpn %06h accepted in cycle %0d has no response after %0d cycles of the stream",
                       what, z, accept_cycle_of[z_read], waited));
    end else begin
      if (latency > DRAIN_READ_BOUND)
        fail($sformatf("%s: read of qpn %06h returned %0d cycles after its acceptance, more than %0d", what, z,
                       latency, DRAIN_READ_BOUND));
      if (latency > drain_latency_worst)
        drain_latency_worst = latency;
      z_line = merge_line(base_of(z), z_data, 32'h0000_0F00);
      if (response_of[z_read] !== z_line)
        fail($sformatf("%s: read of qpn %06h returned\n      %064h\n  expected\n      %064h", what, z,
                       response_of[z_read], z_line));
    end
    wait_cycles(20);

    // The stream was accepted throughout
    if (stream_gap_max > DRAIN_STREAM_GAP)
      fail($sformatf("%s: the rx stream went %0d cycles without an accepted request", what, stream_gap_max));
    if (stream_gap_max > drain_gap_worst)
      drain_gap_worst = stream_gap_max;
    note($sformatf("%s: read of Z answered after %0d cycles, %0d rx requests in %0d cycles, longest rx gap %0d",
                   what, latency < 0 ? -1 : latency, accepted_since_reset[1] - rx_before, cycle - start,
                   stream_gap_max));

    // Everything completes once the stream stops
    stream_on = 1'b0;
    wait_quiet(what);
    expect_line(read_of(0, x), settled_line(x), {what, ": X afterwards"});
    expect_line(read_of(0, y), settled_line(y), {what, ": Y afterwards"});
    expect_line(read_of(0, z), settled_line(z), {what, ": Z afterwards"});
    wait_quiet(what);
  endtask

  task automatic test_drain();
    int slice;
    int bank;
    drain_latency_worst = 0;
    drain_gap_worst     = 0;
    drain_unanswered    = 0;
    slice = random_below(8);
    bank  = random_below(2);

    // Read stream in every slice and bank
    for (int place = 0; place < 16; place++)
      drain_case(0, place / 2, place % 2);

    // Mixed and write streams in one place each
    for (int kind = 1; kind < 3; kind++)
      drain_case(kind, (slice + kind) % 8, bank);

    note($sformatf("drain: read of Z answered within %0d cycles (bound %0d), %0d of 18 unanswered, longest rx gap %0d cycles (bound %0d)",
                   drain_latency_worst, DRAIN_READ_BOUND, drain_unanswered, drain_gap_worst, DRAIN_STREAM_GAP));
  endtask

  // =========================================================================
  // Test: core reset alone during a counter snapshot
  // =========================================================================

  function automatic void model_counters(output logic [31:0] values [6]);
    for (int engine = 0; engine < 2; engine++) begin
      values[3 * engine]     = 32'(accepted_since_reset[engine] - fills_by[engine]);
      values[3 * engine + 1] = 32'(fills_by[engine]);
      values[3 * engine + 2] = 32'(evictions_by[engine]);
    end
  endfunction

  function automatic string counter_text(input logic [31:0] values [6]);
    return $sformatf("%0d/%0d/%0d %0d/%0d/%0d", values[0], values[1], values[2], values[3], values[4], values[5]);
  endfunction

  function automatic bit same_set(input logic [31:0] first [6], input logic [31:0] second [6]);
    for (int index = 0; index < 6; index++)
      if (first[index] !== second[index])
        return 1'b0;
    return 1'b1;
  endfunction

  int snapshot_before_sets;
  int snapshot_after_sets;
  int snapshot_early_falls;

  // Snapshot written, core reset from the given cycle after the write
  task automatic snapshot_under_reset(input int offset, input int length);
    logic [31:0] earlier [6];
    logic [31:0] zeros [6];
    logic [31:0] values [6];
    logic [31:0] status;
    bit          in_reset;
    bit          early_fall;
    int          polls;
    real         delay;
    string       what;
    what = $sformatf("snapshot, core reset of %0d cycles at cycle %0d", length, offset);

    // Non-zero counters in a quiet state
    wait_ready(what, 2000);
    profile_mixed(0, 2);
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(random_range(30, 60));
    wait_quiet({what, ": traffic"});
    if (!attribution_exact)
      fail({what, ": counters cannot be predicted"});
    model_counters(earlier);
    foreach (zeros[index])
      zeros[index] = 32'd0;

    delay = real'(offset) * period_ns + real'(random_below(1000)) * period_ns / 1000.0;
    early_fall = 1'b0;
    fork
      begin
        apb_write(REG_SNAPSHOT, 32'd1);
        polls = 0;
        do begin
          in_reset = !rst_n;
          apb_read(REG_STATUS, status);
          in_reset = in_reset && !rst_n;
          polls++;
        end while (status[1] && polls < 200);
        if (status[1])
          fail($sformatf("%s: STATUS.SNAP_BUSY still 1 after %0d reads", what, polls));
        early_fall = in_reset;
        apb_read(REG_TX_HITS,   values[0]);
        apb_read(REG_TX_MISSES, values[1]);
        apb_read(REG_TX_EVICTS, values[2]);
        apb_read(REG_RX_HITS,   values[3]);
        apb_read(REG_RX_MISSES, values[4]);
        apb_read(REG_RX_EVICTS, values[5]);
      end
      begin
        @(apb_done_event);
        wait_ns(delay);
        core_reset_at($realtime, length);
      end
    join

    // One whole set, the one from before the reset if SNAP_BUSY fell in it
    if (same_set(values, earlier)) begin
      snapshot_before_sets++;
    end else if (same_set(values, zeros) && !early_fall) begin
      snapshot_after_sets++;
    end else begin
      fail($sformatf("%s: counters read %s, expected %s%s", what, counter_text(values), counter_text(earlier),
                     early_fall ? " since SNAP_BUSY fell during the reset" : " or all zero"));
    end
    if (early_fall)
      snapshot_early_falls++;
  endtask

  task automatic test_snapshot_reset();
    int steps;
    int lengths [2];
    lengths[0] = CORE_RESET_CYCLES;
    lengths[1] = 300;
    snapshot_before_sets = 0;
    snapshot_after_sets  = 0;
    snapshot_early_falls = 0;

    // Counters and their attribution start from a core reset
    core_reset_at($realtime + 0.5 * period_ns, CORE_RESET_CYCLES);
    wait_ready("snapshot", 2000);
    measure_snapshot();
    steps = int'(snapshot_ns / period_ns) + 2;
    note($sformatf("core reset swept over %0d cycles of each snapshot", steps));
    for (int pass = 0; pass < 2; pass++)
      for (int step = 0; step < steps; step++)
        snapshot_under_reset(step, lengths[pass]);
    note($sformatf("snapshot: %0d sets from before the reset, %0d after it, %0d with SNAP_BUSY falling in the reset",
                   snapshot_before_sets, snapshot_after_sets, snapshot_early_falls));
    wait_ready("snapshot", 2000);
    wait_quiet("snapshot");
    check_counters("snapshot");
  endtask

  // =========================================================================
  // Test: unmapped access right after an APB reset
  // =========================================================================

  // One transfer driven on the bus directly, set up in the first cycle after
  // the release. Outputs are sampled in the middle of each cycle, where they
  // hold the value that the next rising edge sees.
  int first_access_edge;

  task automatic apb_first_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input real release_ns, output logic [31:0] rdata, output bit slverr,
                                  output bit done);
    int waited;
    bit ready;

    // Reset of four cycles, released between edges E0 and E1
    apb_direct = 1'b1;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    @(posedge pclk);
    #0.5;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    wait_ns(release_ns);
    presetn = 1'b1;
    @(posedge pclk);

    // Setup after E1, access after E2
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    done   = 1'b0;
    waited = 0;
    while (!done && waited < 8) begin
      ready  = apb_pready === 1'b1;
      slverr = apb_pslverr === 1'b1;
      rdata  = apb_prdata;
      @(posedge pclk);
      done = ready;
      waited++;
      first_access_edge = 2 + waited;
      if (!done)
        @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_direct  = 1'b0;
    field_owner_apb = FIELD_OWNER_RESET[7:0];
    if (!done)
      fail($sformatf("first %s of %03h after an APB reset did not complete", write ? "write" : "read", address));
  endtask

  task automatic first_access_case(input bit write, input logic [11:0] address, input bit error_expected,
                                   input real release_ns, input bit check_data, input logic [31:0] value);
    logic [31:0] data;
    bit          slverr;
    bit          done;
    string       what;
    what = $sformatf("first %s of %03h, APB reset released %0.1f ns after E0", write ? "write" : "read",
                     address, release_ns);
    apb_first_access(write, address, 32'h0000_0000, release_ns, data, slverr, done);
    if (done && slverr != error_expected)
      fail($sformatf("%s: pslverr %0d, expected %0d", what, slverr, error_expected));
    if (done && check_data && data !== value)
      fail($sformatf("%s: read %08h, expected %08h", what, data, value));
    if (done)
      note($sformatf("%s: pslverr %0d, completed at E%0d", what, slverr, first_access_edge));

    // Nothing may have reached CTRL or FIELD_OWNER
    apb_expect(REG_CTRL,        CTRL_RESET,        what);
    apb_expect(REG_FIELD_OWNER, FIELD_OWNER_RESET, what);
  endtask

  // The setup edge falls in the reset and the access phase spans about eight
  // edges of it, so an error loaded at setup must survive the reset.
  task automatic held_access_case(input bit write, input logic [11:0] address, input bit error_expected,
                                  input bit check_data, input logic [31:0] value);
    logic [31:0] data;
    bit          slverr;
    bit          done;
    real         fall;
    string       what;
    what = $sformatf("%s of %03h set up in an APB reset", write ? "write" : "read", address);
    fall = $realtime + 1.1;
    fork
      apb_reset_at(fall, 12);
      begin
        wait_ns(fall + 35.0 - $realtime);
        apb_hold_in_reset = 1'b1;
        apb_access(write, address, 32'h0000_0000, data, slverr, done);
        apb_hold_in_reset = 1'b0;
      end
    join
    if (!done)
      fail($sformatf("%s did not complete", what));
    else begin
      if (apb_done_ns < fall + 120.0)
        fail($sformatf("%s completed during the reset", what));
      if (slverr != error_expected)
        fail($sformatf("%s: pslverr %0d, expected %0d", what, slverr, error_expected));
      if (check_data && data !== value)
        fail($sformatf("%s: read %08h, expected %08h", what, data, value));
      note($sformatf("%s: pslverr %0d, completed %0.1f ns after the reset fell", what, slverr, apb_done_ns - fall));
    end

    apb_expect(REG_CTRL,        CTRL_RESET,        what);
    apb_expect(REG_FIELD_OWNER, FIELD_OWNER_RESET, what);
  endtask

  task automatic test_apb_error_after_reset();
    logic [31:0] data;
    real         release_ns [2];
    release_ns[0] = 1.3;
    release_ns[1] = 8.6;

    for (int phase = 0; phase < 2; phase++) begin
      first_access_case(1'b0, 12'h830, 1'b1, release_ns[phase], 1'b0, 32'd0);
      first_access_case(1'b1, 12'h830, 1'b1, release_ns[phase], 1'b0, 32'd0);
      first_access_case(1'b0, REG_ID, 1'b0, release_ns[phase], 1'b1, ID_VALUE);
      first_access_case(1'b0, REG_FIELD_OWNER, 1'b0, release_ns[phase], 1'b1, FIELD_OWNER_RESET);
      first_access_case(1'b0, 12'h005, 1'b1, release_ns[phase], 1'b0, 32'd0);
      first_access_case(1'b1, 12'h005, 1'b1, release_ns[phase], 1'b0, 32'd0);
      first_access_case(1'b1, 12'h00A, 1'b1, release_ns[phase], 1'b0, 32'd0);
    end

    // Transfers set up in reset complete after the release
    held_access_case(1'b0, 12'h830, 1'b1, 1'b0, 32'd0);
    held_access_case(1'b1, 12'h830, 1'b1, 1'b0, 32'd0);
    held_access_case(1'b0, REG_ID, 1'b0, 1'b1, ID_VALUE);

    // Unaligned addresses away from a reset
    apb_read(12'h005, data, 1'b1);
    apb_write(12'h005, 32'd0, 1'b1);
    apb_write(12'h00A, 32'd0, 1'b1);
    apb_expect(REG_CTRL,        CTRL_RESET,        "after unaligned writes");
    apb_expect(REG_FIELD_OWNER, FIELD_OWNER_RESET, "after unaligned writes");

    // The core still takes requests with the reset configuration
    wait_ns(CONFIG_FOLLOW_NS + 10.0);
    check_status(1'b1, "after the APB resets");
    check_owner(FIELD_OWNER_RESET[7:0], "after the APB resets");
  endtask

  // =========================================================================
  // Run control
  // =========================================================================

  bit     second_start;
  bit     second_finished;
  bit     figures_taken;
  longint figure_cycles;
  int     figure_stall_episodes;
  longint figure_stall_worst;

  // Figures describe the run's own test, before any second test
  function automatic void take_figures();
    figures_taken         = 1'b1;
    figure_cycles         = cycle;
    figure_stall_episodes = stall_episodes;
    figure_stall_worst    = stall_worst;
  endfunction

  function automatic void finish_run();
    finishing = 1'b1;
    if (!figures_taken)
      take_figures();
    $display("FIGURE cycles %0d", figure_cycles);
    if (figure_stall_episodes > 0) begin
      note($sformatf("%0d bank conflicts timed", figure_stall_episodes));
      $display("FIGURE conflict_stall_cycles %0d", figure_stall_worst);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void clear_state();
    rst_n          = 1'b1;
    presetn        = 1'b1;
    scan_en        = 1'b0;
    scan_in        = 9'd0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = 12'd0;
    apb_pwdata     = 32'd0;
    fl_rsp_qpn     = 24'd0;
    fl_rsp_data    = 256'd0;
    cfu_rsp_valid_q  = 1'b0;
    cfu_req_credit_q = 1'b0;
    cycle          = 0;
    last_activity  = 0;
    error_count    = 0;
    finishing      = 1'b0;
    test_finished  = 1'b0;
    second_start   = 1'b0;
    second_finished = 1'b0;
    figures_taken  = 1'b0;
    next_id        = 1;
    next_tag       = 100;
    payload_cycles = 0;
    core_reset_seen = 1'b0;
    apb_reset_seen  = 1'b0;
    reset_event     = 1'b0;
    edges_in_reset  = 0;
    edges_since_release = 0;
    apb_up_since_release = 1'b0;
    apb_edges_in_reset = 0;
    apb_requested      = 0;
    apb_hold_in_reset = 1'b0;
    apb_direct      = 1'b0;
    stream_on       = 1'b0;
    stream_kind     = 0;
    stream_step     = 0;
    apb_done_ns     = 0.0;
    disabled_from_ns = -1.0;
    fixed_ready_check = 1'b0;
    fixed_ready_value = 1'b0;
    core_resets     = 0;
    release_cycle   = 0;
    worst_ready_cycles = 0;
    mid_sampled     = 1'b0;
    junk_on         = 1'b0;
    field_owner_apb = FIELD_OWNER_RESET[7:0];
    cfu_hold_fills  = 1'b0;
    cfu_stall_credits = 1'b0;
    fill_delay_min  = 1;
    fill_delay_max  = 10;
    credit_delay_max = 2;
    message_count   = 0;
    fill_count_total = 0;
    window_start    = 0;
    window_end      = 0;
    window_latency_max = 0;
    snapshot_ns     = 0.0;
    stall_episodes  = 0;
    stall_worst     = 0;
    for (int engine = 0; engine < 2; engine++) begin
      current_valid[engine]  = 1'b0;
      accepted_now[engine]   = 1'b0;
      engine_valid[engine]   = 1'b0;
      engine_qpn[engine]     = 24'd0;
      engine_write[engine]   = 1'b0;
      engine_data[engine]    = 256'd0;
      engine_mask[engine]    = 32'd0;
      traffic_on[engine]     = 1'b0;
      window_accepts[engine] = 0;
      first_pending[engine]  = 1'b0;
      first_fill_wanted[engine] = 1'b0;
      mid_ready[engine]      = 1'b0;
      mid_rsp_valid[engine]  = 1'b0;
    end
    profile_clear();
  endfunction

  function automatic longint cycle_limit(input string name);
    case (name)
      "workload":   return 20000;
      "random":     return 30000;
      "collide":    return 100000;
      "miss":       return 40000;
      "pressure":   return 40000;
      "apb":        return 30000;
      "reset_core": return 450000;
      "reset_apb":  return 140000;
      "reset_both": return 60000;
      default:      return 20000;
    endcase
  endfunction

  function automatic void read_plusargs();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random_state  = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    payload_state = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    for (int index = 0; index < 8; index++)
      void'(random32());
    next_tag = 100 + random_below(4000);
    for (int word = 0; word < 32; word++)
      pl_in_data[32 * word +: 32] = payload32();
    pl_in_side = {payload32(), payload32()};
    max_cycles = cycle_limit(test_name);
  endfunction

  // Both resets at their minimum length, from whatever state the design starts in
  task automatic power_up_reset();
    #0.2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(real'(CORE_RESET_CYCLES) * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(real'(APB_RESET_CYCLES) * 10.0);
        presetn = 1'b1;
      end
    join
  endtask

  // A second test follows the first in the same run, once it is quiet
  function automatic bit has_second_test(input string name);
    return name inside {"collide", "reset_core", "reset_apb"};
  endfunction

  initial begin
    clear_state();
    read_plusargs();
    power_up_reset();
    wait_ready("power-up", 3000);
    note($sformatf("test %s, seed %0d: ports ready %0d cycles after the core reset", test_name, seed, cycle - release_cycle));

    -> start_test;
    while (!test_finished)
      @(posedge clk);
    wait_quiet("end of run");
    take_figures();
    if (has_second_test(test_name)) begin
      second_start = 1'b1;
      while (!second_finished)
        @(posedge clk);
      wait_quiet("end of second test");
    end
    finish_run();
  end

  // Each test runs as a process of its own, which keeps the build small
  initial begin
    @(start_test);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "collide") begin
      test_collide();
      test_finished = 1'b1;
      while (!second_start)
        @(posedge clk);
      test_drain();
      second_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "miss") begin
      test_miss();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "pressure") begin
      test_pressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "apb") begin
      test_apb();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1'b1;
      while (!second_start)
        @(posedge clk);
      test_snapshot_reset();
      second_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      test_finished = 1'b1;
      while (!second_start)
        @(posedge clk);
      test_apb_error_after_reset();
      second_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(start_test);
    if (!(test_name inside {"workload", "random", "collide", "miss", "pressure", "apb", "reset_core", "reset_apb",
                            "reset_both"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
  end

endmodule
