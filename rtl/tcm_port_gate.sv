// Output port driver that is forced low while enable is low, kept through synthesis
module tcm_port_gate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable,
  output logic [WIDTH-1:0] data_out
);

  // A NAND and an inverter give the same two stages as the port buffer that
  // they replace, and the inverter leaves a buffering cell at the port.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic gated_n;

    NAND2x1_ASAP7_75t_R u_gate (
      .A(data_in[i]),
      .B(enable),
      .Y(gated_n)
    );

    INVx2_ASAP7_75t_R u_cell (
      .A(gated_n),
      .Y(data_out[i])
    );
  end

endmodule
