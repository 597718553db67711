// ---------------------------------------------------------------------------
// qpc_config_sync.v : configuration transfer from pclk to clk
// ---------------------------------------------------------------------------

module qpc_config_sync (
  input  wire       pclk,
  input  wire       apb_reset_n,
  input  wire       apb_enable,
  input  wire [7:0] apb_field_owner,
  output reg        config_sent,
  input  wire       clk,
  input  wire       core_reset_n,
  output reg        core_enable,
  output reg  [7:0] core_field_owner,
  output reg        config_received
);

  reg       request;
  reg       hold_enable;
  reg [7:0] hold_field_owner;
  reg       acknowledge;
  wire      acknowledge_sync;
  wire      request_sync;
  wire      raise;
  wire      capture;

  // ==========================================================================
  // APB side
  // ==========================================================================

  qpc_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Repeated transfers
  assign raise = !request & !acknowledge_sync;

  always @(posedge pclk) begin
    if (!apb_reset_n) begin
      request     <= 1'b0;
      config_sent <= 1'b0;
    end else if (raise) begin
      request     <= 1'b1;
    end else if (request & acknowledge_sync) begin
      request     <= 1'b0;
      config_sent <= 1'b1;
    end
  end

  // Held stable from the raise until the acknowledge is seen
  always @(posedge pclk) begin
    if (apb_reset_n & raise) begin
      hold_enable      <= apb_enable;
      hold_field_owner <= apb_field_owner;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  qpc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign capture = request_sync & !acknowledge;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge      <= 1'b0;
      core_enable      <= 1'b1;
      core_field_owner <= 8'hF0;
      config_received  <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        core_enable      <= hold_enable;
        core_field_owner <= hold_field_owner;
        config_received  <= 1'b1;
      end
    end
  end

endmodule
