// ============================================================================
// cell_models.v                 Clock gate, lockup latch and physical cells
// ============================================================================

`timescale 1ps / 1ps

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// The top gate is the stronger copy of the same gate.
module ICGx4_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

// ----------------------------------------------------------------------------
// Lockup latch
// ----------------------------------------------------------------------------

// The latch updates through a nonblocking assignment, so a flop clocked on
// its opening edge takes the old value, as the latch's D to Q delay ensures
// in silicon. The model from read_liberty updates at once and races.
module DHLx1_ASAP7_75t_R (CLK, D, Q);
  input  CLK;
  input  D;
  output Q;

  reg state;

  always @(CLK or D) begin
    if (CLK) begin
      state <= D;
    end
  end

  assign Q = state;
endmodule

// ----------------------------------------------------------------------------
// Taps, fillers and decaps
// ----------------------------------------------------------------------------

module TAPCELL_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_R;
endmodule

module DECAPx2_ASAP7_75t_R;
endmodule

module DECAPx4_ASAP7_75t_R;
endmodule

module DECAPx6_ASAP7_75t_R;
endmodule

module DECAPx10_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module DECAPx1_ASAP7_75t_SL;
endmodule

module DECAPx2_ASAP7_75t_SL;
endmodule

module DECAPx4_ASAP7_75t_SL;
endmodule

module DECAPx6_ASAP7_75t_SL;
endmodule

module DECAPx10_ASAP7_75t_SL;
endmodule
