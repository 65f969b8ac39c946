// Reset of one domain from its active-low port. The port presets both stages
// at once, so the reset is asserted without waiting for a clock edge, and it
// is released two edges after the port rises. The stages are kit cells with
// an asynchronous clear and preset, since no scan flop of the kit has one, so
// they stay off the scan chains.
module tcm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic pending;
  logic released;

  // Each stage stores the complement of D on QN. The first stage is preset
  // (QN high) and the second cleared (QN low) while the port is low.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (pending)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (pending),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (released)
  );

  // Held off in scan mode so that shift reaches every flop.
  // The reset rises at any time, so a register can miss it at the first edge
  // after the port falls. By the second edge every register has taken it, and
  // the port gates hold the outputs low meanwhile.
  assign rst = ~released & ~scan_mode;

endmodule
