// S6 trigger port registers, each driving its port through one port gate
module tcm_trigger (
  input  logic       clk,
  input  logic       rst,
  input  logic       port_rst,

  input  logic       trigger_flag,
  input  logic [6:0] trigger_class,

  output logic       trig_flag,
  output logic [6:0] trig_class
);

  logic       flag_n;
  logic [6:0] class_n;

  // The registers hold the complement. The kit's scan flops have only a QN
  // output, so the port gate then hangs straight off QN with no inverter.
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_n <= 1'b1;
      class_n <= '1;
    end else begin
      flag_n <= ~trigger_flag;
      class_n <= ~trigger_class;
    end
  end

  // Port gates, low from the moment the reset port falls
  tcm_port_gate #(.WIDTH(1)) u_flag_gate (
    .data_in(~flag_n),
    .enable(~port_rst),
    .data_out(trig_flag)
  );

  tcm_port_gate #(.WIDTH(7)) u_class_gate (
    .data_in(~class_n),
    .enable(~port_rst),
    .data_out(trig_class)
  );

endmodule
