// CLOCK GATES
// The Liberty view describes the gate's latch by a statetable, which read_liberty cannot model.
// The latch is open while CLK is low and holds GATE | SCE through the high phase.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_held;
  always_latch if (!CLK) enable_held = GATE | SCE;
  assign GCLK = CLK & enable_held;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_held;
  always_latch if (!CLK) enable_held = GATE | SCE;
  assign GCLK = CLK & enable_held;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_held;
  always_latch if (!CLK) enable_held = GATE | SCE;
  assign GCLK = CLK & enable_held;
endmodule
