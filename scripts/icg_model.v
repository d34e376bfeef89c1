// Simulation models of the kit cells ICGx1_ASAP7_75t_L and ICGx4_ASAP7_75t_L (Liberty
// latch_posedge_precontrol; the ICGx4 drives the tiles' clock pins at the top).
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
