`timescale 1ns / 1ps

// SCAN FLOPS
// Only SDFHx1 to SDFHx3 are modelled, the twins of the flops that synthesis may use, and the flow never
// resizes them.
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);
  always_ff @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

// PLAIN FLOPS
// The macro wrappers' shift_exit flops stay off the chains as DFFHQN.
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always_ff @(posedge CLK)
    QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always_ff @(posedge CLK)
    QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always_ff @(posedge CLK)
    QN <= !D;
endmodule

// CLOCK GATE
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// MACROS
// Read data is held at 0. That is exact in shift, where the chip enable stays low and the read data
// reaches only functional flop inputs, and a macro that is enabled all the same stops the run.
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  assign rd_out = '0;

  always_ff @(posedge clk)
    if (ce_in)
      $fatal(1, "%m is enabled during shift");
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  assign rd_out = '0;

  always_ff @(posedge clk)
    if (ce_in)
      $fatal(1, "%m is enabled during shift");
endmodule
