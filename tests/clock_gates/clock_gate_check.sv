// Clock gate check

`timescale 1ns / 1ps

// The testbench holds scan_en low, so a gated clock may pulse only when its enable was high through the low phase
module clock_gate_check (
  input wire CLK,
  input wire ENA,
  input wire GCLK
);

  import bench_pkg::*;

  string path;
  logic enable_seen;
  bit armed = 0;

  initial path = $sformatf("%m");

  always_latch begin
    if (!CLK) enable_seen = ENA;
  end

  // Arm once the reset has opened the gate, since before that its enable can be unknown
  always @(posedge GCLK) begin
    if (armed) begin
      if (enable_seen !== 1'b1) fail($sformatf("%s pulsed with its enable low at %0t", path, $time));
    end else if (event_reconstructor_tb.core_checks_on && enable_seen === 1'b1) begin
      armed = 1;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_check u_gate_check (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
