// ---------------------------------------------------------------------------
// reset_xcheck_tb.v : four-state check of control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  reg          clk;
  reg          pclk;
  reg          rst_n;
  reg          presetn;
  reg  [8:0]   scan_in;
  reg          scan_en;
  wire         tx_req_ready;
  wire         tx_rsp_valid;
  wire [255:0] tx_rsp_data;
  wire         rx_req_ready;
  wire         rx_rsp_valid;
  wire [255:0] rx_rsp_data;
  wire [1023:0] pl_out_data;
  wire [63:0]  pl_out_side;
  wire         fl_req_valid;
  wire         fl_req_kind;
  wire [23:0]  fl_req_qpn;
  wire [7:0]   fl_req_dirty;
  wire [255:0] fl_req_data;
  wire         fl_rsp_credit;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [8:0]   scan_out;
  integer      cycle;
  integer      errors;

  qpc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tx_req_valid  (1'b0),
    .tx_req_ready  (tx_req_ready),
    .tx_req_qpn    (24'd0),
    .tx_req_write  (1'b0),
    .tx_req_data   (256'd0),
    .tx_req_mask   (32'd0),
    .tx_rsp_valid  (tx_rsp_valid),
    .tx_rsp_data   (tx_rsp_data),
    .rx_req_valid  (1'b0),
    .rx_req_ready  (rx_req_ready),
    .rx_req_qpn    (24'd0),
    .rx_req_write  (1'b0),
    .rx_req_data   (256'd0),
    .rx_req_mask   (32'd0),
    .rx_rsp_valid  (rx_rsp_valid),
    .rx_rsp_data   (rx_rsp_data),
    .pl_in_data    (1024'd0),
    .pl_in_side    (64'd0),
    .pl_out_data   (pl_out_data),
    .pl_out_side   (pl_out_side),
    .fl_req_valid  (fl_req_valid),
    .fl_req_kind   (fl_req_kind),
    .fl_req_qpn    (fl_req_qpn),
    .fl_req_dirty  (fl_req_dirty),
    .fl_req_data   (fl_req_data),
    .fl_req_credit (1'b0),
    .fl_rsp_valid  (1'b0),
    .fl_rsp_qpn    (24'd0),
    .fl_rsp_data   (256'd0),
    .fl_rsp_credit (fl_rsp_credit),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // Clocks
  initial clk = 1'b0;
  always #0.42 clk = ~clk;
  initial pclk = 1'b0;
  always #5.013 pclk = ~pclk;

  // Control outputs after reset
  always @(posedge clk) begin
    if (cycle >= 0)
      cycle = cycle + 1;
    if (cycle > 0) begin
      if (^{tx_req_ready, rx_req_ready, tx_rsp_valid, rx_rsp_valid, fl_req_valid, fl_rsp_credit} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("X on a core control output %0d cycles after reset: ready %b%b rsp %b%b fl %b%b",
                   cycle, tx_req_ready, rx_req_ready, tx_rsp_valid, rx_rsp_valid, fl_req_valid, fl_rsp_credit);
      end
    end
  end

  always @(posedge pclk) begin
    if (cycle > 0) begin
      if (^{apb_pready, apb_pslverr} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("X on an APB control output: pready %b pslverr %b", apb_pready, apb_pslverr);
      end
    end
  end

  // Reset of both domains at their minimum lengths, then 400 core cycles
  initial begin
    cycle = -1;
    errors = 0;
    scan_en = 1'b0;
    scan_in = 9'd0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1.3 presetn = 1'b1;
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(posedge clk);
    cycle = 0;
    repeat (400) @(posedge clk);
    if (errors == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
