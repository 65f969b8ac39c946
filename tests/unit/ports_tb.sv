// Unit test of the capture and trigger port registers and the clock and reset wrappers
`timescale 1ns / 1ps

module ports_tb;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst;
  logic        muxed_clk;

  logic [1:0]  cap_valid = '0;
  logic [27:0] cap_ca0 = '0;
  logic [27:0] cap_ca1 = '0;
  logic [31:0] cap_stamp0 = '0;
  logic [31:0] cap_stamp1 = '0;
  logic [1:0]  capture_valid;
  logic [27:0] capture_ca0;
  logic [27:0] capture_ca1;
  logic [31:0] capture_stamp0;
  logic [31:0] capture_stamp1;

  logic        trigger_flag = 1'b0;
  logic [6:0]  trigger_class = '0;
  logic        trig_flag;
  logic [6:0]  trig_class;

  always #0.5555 clk = ~clk;
  always #2.5 scan_clk = ~scan_clk;

  tcm_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(muxed_clk)
  );

  tcm_reset_sync u_reset (
    .clk(muxed_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  tcm_capture u_capture (
    .clk(muxed_clk),
    .cap_valid(cap_valid),
    .cap_ca0(cap_ca0),
    .cap_ca1(cap_ca1),
    .cap_stamp0(cap_stamp0),
    .cap_stamp1(cap_stamp1),
    .capture_valid(capture_valid),
    .capture_ca0(capture_ca0),
    .capture_ca1(capture_ca1),
    .capture_stamp0(capture_stamp0),
    .capture_stamp1(capture_stamp1)
  );

  tcm_trigger u_trigger (
    .clk(muxed_clk),
    .rst(rst),
    .port_rst(rst),
    .trigger_flag(trigger_flag),
    .trigger_class(trigger_class),
    .trig_flag(trig_flag),
    .trig_class(trig_class)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  logic [121:0] driven;
  logic [7:0]   trigger_driven;
  int           release_edge;

  initial begin
    // Reset is asserted two edges after the port falls and released two after it rises
    trigger_flag <= 1'b1;
    trigger_class <= 7'h55;
    repeat (3) @(posedge clk);
    #0.1;
    if (rst !== 1'b1) fail("reset not asserted");
    if (trig_flag !== 1'b0 || trig_class !== 7'd0) fail("trigger not low in reset");
    rst_n <= 1'b1;
    release_edge = 0;
    while (rst) begin
      @(posedge clk);
      #0.1;
      release_edge++;
    end
    if (release_edge != 2) fail($sformatf("reset released %0d edges after the port", release_edge));

    // Every port bit reaches its register one edge later
    repeat (200) begin
      driven = 122'({$urandom, $urandom, $urandom, $urandom});
      trigger_driven = 8'($urandom);
      {cap_valid, cap_ca0, cap_ca1, cap_stamp0, cap_stamp1} <= driven;
      {trigger_flag, trigger_class} <= trigger_driven;
      @(posedge clk);
      #0.1;
      if ({capture_valid, capture_ca0, capture_ca1, capture_stamp0, capture_stamp1} !== driven) fail("capture register differs");
      if ({trig_flag, trig_class} !== trigger_driven) fail("trigger register differs");
    end

    // Scan mode holds the reset off and clocks from scan_clk
    rst_n <= 1'b0;
    scan_mode <= 1'b1;
    #1;
    if (muxed_clk !== scan_clk) fail("scan_clk not selected");
    #15;
    if (rst !== 1'b0) fail("reset active in scan mode");
    if (muxed_clk !== scan_clk) fail("scan_clk not selected");
    #3;
    if (muxed_clk !== scan_clk) fail("scan_clk not selected");

    if (errors == 0) begin
      $display("PASS ports_tb");
    end else begin
      $display("FAIL ports_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("FAIL ports_tb: watchdog");
    $fatal(1);
  end

endmodule
