// ---------------------------------------------------------------------------
// fakeregfile_128x64.v : behavioural model of the 128x64 1R1W macro
// ---------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port
  // A read of the word written on the same edge is undefined in the macro.
  // The model returns the inverted word so that any such read shows up as
  // wrong data in a two-state simulator as well.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in) && (wmask_in != 64'd0))
        rdata_out <= ~memory[raddr_in];
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
