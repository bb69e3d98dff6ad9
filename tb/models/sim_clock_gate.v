// Simulation model of the kit's integrated clock gates (ICGx*_ASAP7_75t_R),
// written from their Liberty description, whose statetable Yosys cannot
// read: a latch that is open while CLK is low holds ENA | SE, and the gated
// clock is CLK AND that latch. checks/rtl_lockstep_netlist.tcl gives every
// clock gate of a netlist this type before it writes the netlist for
// simulation.
module sim_clock_gate (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
