// ---------------------------------------------------------------------------
// scan_cells.v : zero-delay models of the ASAP7 sequential cells
// ---------------------------------------------------------------------------

// The kit's sequential models are built on UDP tables whose inputs are the
// delayed signals of their timing checks. Verilator runs neither, and a UDP
// flop updates in the active region, where it races the clock-tree buffers
// of a zero-delay run. These models update through nonblocking assignments
// instead. Only the RVT names are written here, and the scan check copies
// the file for the LVT and SLVT names.

`define QPC_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define QPC_FLOP_QN(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

// The latch is open while CLK is low, so that the enable seen at the
// rising edge is the one held through the high phase.
`define QPC_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enabled; \
  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

// Scan flops
`QPC_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`QPC_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`QPC_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`QPC_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// Plain flops
`QPC_FLOP_QN(DFFHQNx1_ASAP7_75t_R)
`QPC_FLOP_QN(DFFHQNx2_ASAP7_75t_R)
`QPC_FLOP_QN(DFFHQNx3_ASAP7_75t_R)

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

// SETN wins when both are asserted, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

// Clock gates
`QPC_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`QPC_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
