// Four-state reset check: every control output is known once reset has acted
`timescale 1ns/1ps
module xreset_tb;

  reg        core_clk = 1'b0;
  reg        reg_clk = 1'b0;
  reg        core_rst_n = 1'b0;
  reg        reg_rst_n = 1'b0;
  reg  [1:0] cap_valid = 2'b00;
  reg [27:0] cap_ca0 = 28'h6000000;
  reg [27:0] cap_ca1 = 28'h6000000;
  reg [31:0] cap_stamp0 = 32'd0;
  reg [31:0] cap_stamp1 = 32'd1;
  reg        rec_ready = 1'b0;
  reg        reg_req = 1'b0;
  reg        reg_write = 1'b0;
  reg  [9:0] reg_addr = 10'h000;
  reg [31:0] reg_wdata = 32'd0;

  wire        trig_flag;
  wire  [6:0] trig_class;
  wire        rec_valid;
  wire [63:0] rec_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire  [7:0] scan_out;

  elmali_tcm dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cap_valid  (cap_valid),
    .cap_ca0    (cap_ca0),
    .cap_ca1    (cap_ca1),
    .cap_stamp0 (cap_stamp0),
    .cap_stamp1 (cap_stamp1),
    .trig_flag  (trig_flag),
    .trig_class (trig_class),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  always #0.5555 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  integer errors = 0;
  integer checks = 0;
  reg     checking = 1'b0;

  // Control outputs, every core cycle once reset has acted
  // scan_out is left out. In the built netlist it is the last flop of each
  // chain, which holds unreset data in functional mode.
  always @(negedge core_clk) begin
    if (checking) begin
      checks = checks + 1;
      if (^{trig_flag, trig_class, rec_valid, reg_ack} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XRESET unknown at %0t: trig_flag=%b trig_class=%b rec_valid=%b reg_ack=%b",
                   $time, trig_flag, trig_class, rec_valid, reg_ack);
      end
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
        errors = errors + 1;
        $display("XRESET unknown read data at %0t: %h", $time, reg_rdata);
      end
      if (rec_valid === 1'b1 && ^rec_data === 1'bx) begin
        errors = errors + 1;
        $display("XRESET unknown record at %0t: %h", $time, rec_data);
      end
    end
  end

  // Slot words: ACT, then RD to the same bank one pair later
  localparam [27:0] ACT_R0 = 28'h4000000;
  localparam [27:0] RD_R0  = 28'h4340000;

  task read_register(input [9:0] address);
    begin
      @(posedge reg_clk);
      reg_addr <= address;
      reg_write <= 1'b0;
      reg_req <= 1'b1;
      wait (reg_ack === 1'b1);
      @(posedge reg_clk);
      reg_req <= 1'b0;
      @(posedge reg_clk);
    end
  endtask

  integer cycle;

  initial begin
    // Both resets for 8 reg_clk cycles with every clock running
    repeat (8) @(posedge reg_clk);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    // Idle, then traffic that reads stale and fresh table entries
    repeat (20) @(posedge core_clk);
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(posedge core_clk);
      cap_valid <= 2'b11;
      cap_ca0 <= (cycle % 2 == 0) ? ACT_R0 : RD_R0;
      cap_ca1 <= RD_R0 | (28'd3 << 14);
      cap_stamp0 <= 32'd100 + 4 * cycle;
      cap_stamp1 <= 32'd101 + 4 * cycle;
      rec_ready <= cycle[0];
    end
    @(posedge core_clk);
    cap_valid <= 2'b00;
    rec_ready <= 1'b1;

    read_register(10'h000);
    read_register(10'h200);
    repeat (40) @(posedge core_clk);

    if (checks < 100)
      errors = errors + 1;
    if (errors == 0)
      $display("XRESET PASS: %0d cycles checked", checks);
    else
      $display("XRESET FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("XRESET FAIL: watchdog");
    $finish;
  end

endmodule
