// ---------------------------------------------------------------------------
// qpc_apb_regs.v : APB3 register file
// ---------------------------------------------------------------------------

module qpc_apb_regs (
  input  wire         pclk,
  input  wire         reset_n,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output reg  [31:0]  apb_prdata,
  output wire         apb_pready,
  output reg          apb_pslverr,
  output reg          ctrl_enable,
  output reg  [7:0]   field_owner,
  input  wire         core_ready,
  input  wire         config_sent,
  input  wire         snapshot_busy,
  output wire         snapshot_start,
  input  wire [191:0] counters
);

  localparam [11:0] ADDR_ID          = 12'h000;
  localparam [11:0] ADDR_CTRL        = 12'h004;
  localparam [11:0] ADDR_FIELD_OWNER = 12'h008;
  localparam [11:0] ADDR_STATUS      = 12'h00C;
  localparam [11:0] ADDR_SNAPSHOT    = 12'h010;
  localparam [11:0] ADDR_TX_HITS     = 12'h020;
  localparam [11:0] ADDR_TX_MISSES   = 12'h024;
  localparam [11:0] ADDR_TX_EVICTS   = 12'h028;
  localparam [11:0] ADDR_RX_HITS     = 12'h030;
  localparam [11:0] ADDR_RX_MISSES   = 12'h034;
  localparam [11:0] ADDR_RX_EVICTS   = 12'h038;

  localparam [31:0] ID_VALUE         = 32'h51504331;

  wire        setup;
  wire        write;
  wire        core_ready_sync;
  wire        init_done;
  reg  [31:0] read_data;
  reg         mapped;

  assign setup      = apb_psel & !apb_penable;
  assign write      = apb_psel & apb_penable & apb_pwrite;
  assign apb_pready = reset_n;

  // Status
  qpc_sync u_core_ready_sync (
    .clk      (pclk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  assign init_done = core_ready_sync & config_sent;

  // Register writes
  always @(posedge pclk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b1;
      field_owner <= 8'hF0;
    end else if (write) begin
      if (apb_paddr == ADDR_CTRL)
        ctrl_enable <= apb_pwdata[0];
      if (apb_paddr == ADDR_FIELD_OWNER)
        field_owner <= apb_pwdata[7:0];
    end
  end

  assign snapshot_start = write & (apb_paddr == ADDR_SNAPSHOT) & apb_pwdata[0];

  // Read decode
  always @(*) begin
    read_data = 32'd0;
    mapped    = 1'b1;
    case (apb_paddr)
      ADDR_ID          : read_data = ID_VALUE;
      ADDR_CTRL        : read_data = {31'd0, ctrl_enable};
      ADDR_FIELD_OWNER : read_data = {24'd0, field_owner};
      ADDR_STATUS      : read_data = {30'd0, snapshot_busy, init_done};
      ADDR_SNAPSHOT    : read_data = 32'd0;
      ADDR_TX_HITS     : read_data = counters[31:0];
      ADDR_TX_MISSES   : read_data = counters[63:32];
      ADDR_TX_EVICTS   : read_data = counters[95:64];
      ADDR_RX_HITS     : read_data = counters[127:96];
      ADDR_RX_MISSES   : read_data = counters[159:128];
      ADDR_RX_EVICTS   : read_data = counters[191:160];
      default          : mapped    = 1'b0;
    endcase
  end

  // Read data and error, registered in the setup phase
  // The port has no combinational path from paddr to prdata, because the
  // input and output budgets of the APB port each take half the period.
  // The error is loaded at every setup edge, in reset too, since a transfer
  // set up while the APB side is in reset completes after the release.
  always @(posedge pclk) begin
    if (setup)
      apb_pslverr <= !mapped;
    else if (!reset_n & !apb_penable)
      apb_pslverr <= 1'b0;
  end

  always @(posedge pclk) begin
    if (setup)
      apb_prdata <= read_data;
  end

endmodule
