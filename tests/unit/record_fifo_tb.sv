// Unit test of tcm_record_fifo: pair order, full FIFOs, lost flag, stream rules
`timescale 1ns / 1ps

module record_fifo_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  record_valid = 2'b00;
  logic [63:0] record0 = '0;
  logic [63:0] record1 = '0;
  logic [1:0]  lost_increment;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;

  tcm_record_fifo dut (
    .clk(clk),
    .rst(rst),
    .port_rst(rst),
    .record_valid(record_valid),
    .record0(record0),
    .record1(record1),
    .lost_increment(lost_increment),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready)
  );

  always #0.5 clk = ~clk;

  // Scoreboard state
  logic [63:0] expected [$];
  logic [63:0] received [$];
  int          errors = 0;
  int          cycle = 0;
  int          lost_seen = 0;
  int          lost_base = 0;
  int          skipped_total = 0;
  int          next_id = 1;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  int          pushed_at [int];
  int          latency_of [int];

  // Records carry a unique id in the stamp field and their slot in bit 26
  function automatic logic [63:0] make_record(int id, int slot);
    logic [63:0] value;
    value = '0;
    value[63:32] = 32'(id);
    value[26] = 1'(slot);
    value[13:0] = 14'(id * 7);
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Everything that the DUT samples at this edge is checked here
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      expected.delete();
      held_valid <= 1'b0;
    end else begin
      lost_seen = lost_seen + int'(lost_increment[0]) + 2 * int'(lost_increment[1]);
      if (record_valid[0]) begin
        expected.push_back(record0);
        pushed_at[int'(record0[63:32])] = cycle;
      end
      if (record_valid[1]) begin
        expected.push_back(record1);
        pushed_at[int'(record1[63:32])] = cycle;
      end

      // Held record must not change or vanish
      if (held_valid && (!rec_valid || rec_data != held_data)) begin
        fail($sformatf("record changed while stalled: %h -> %h valid %b", held_data, rec_data, rec_valid));
      end
      held_valid <= rec_valid && !rec_ready;
      held_data <= rec_data;

      if (rec_valid && rec_ready) begin
        check_record(rec_data);
      end
    end
  end

  task automatic check_record(logic [63:0] data);
    int skipped;
    logic [63:0] clean;
    clean = data;
    clean[14] = 1'b0;
    skipped = 0;
    while (expected.size() > 0 && expected[0] != clean) begin
      void'(expected.pop_front());
      skipped++;
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected record %h", data));
      return;
    end
    void'(expected.pop_front());
    if (data[14] != (skipped != 0)) begin
      fail($sformatf("lost bit %b after %0d dropped records, record %h", data[14], skipped, data));
    end
    skipped_total += skipped;
    received.push_back(data);
    latency_of[int'(data[63:32])] = cycle - pushed_at[int'(data[63:32])];
  endtask

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  // Drive one pair for one cycle
  task automatic send(logic valid0, logic valid1, output int id0, output int id1);
    id0 = next_id;
    id1 = next_id + 1;
    next_id += 2;
    record_valid <= {valid1, valid0};
    record0 <= make_record(id0, 0);
    record1 <= make_record(id1, 1);
    tick();
    record_valid <= 2'b00;
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || rec_valid) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) fail("stream did not drain");
  endtask

  task automatic drain_quiet(logic wait_for_valid, int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 12 && waited < limit) begin
      rec_ready <= wait_for_valid ? (rec_valid && !rec_ready) : 1'b1;
      tick();
      waited++;
      quiet = rec_valid ? 0 : quiet + 1;
    end
    if (waited >= limit) fail("stream did not go quiet");
  endtask

  task automatic expect_order(int ids [$]);
    if (received.size() != ids.size()) begin
      fail($sformatf("received %0d records, expected %0d", received.size(), ids.size()));
      return;
    end
    foreach (ids[i]) begin
      if (int'(received[i][63:32]) != ids[i]) begin
        fail($sformatf("record %0d has id %0d, expected %0d", i, received[i][63:32], ids[i]));
      end
    end
  endtask

  task automatic reset_dut();
    rst <= 1'b1;
    tick(3);
    rst <= 1'b0;
    received.delete();
    skipped_total = 0;
  endtask

  int a0, a1, b0, b1, c0, c1, unused;
  int start_cycle;
  int mode;

  initial begin
    tick(3);
    rst <= 1'b0;
    tick(2);

    // Three pairs queued behind a stalled port: A slot 0, B slot 0, C slot 1
    rec_ready <= 1'b0;
    send(1'b1, 1'b0, a0, a1);
    send(1'b1, 1'b0, b0, b1);
    send(1'b0, 1'b1, c0, c1);
    tick(5);
    rec_ready <= 1'b1;
    wait_drained(50);
    expect_order('{a0, b0, c1});
    received.delete();

    // A both slots then B slot 0, same FIFO contents as above
    rec_ready <= 1'b0;
    send(1'b1, 1'b1, a0, a1);
    send(1'b1, 1'b0, b0, b1);
    tick(5);
    rec_ready <= 1'b1;
    wait_drained(50);
    expect_order('{a0, a1, b0});
    received.delete();

    // Latency from the S5 record to the port register on an idle stream
    send(1'b1, 1'b1, a0, a1);
    wait_drained(50);
    // Written at the S6 edge, port register loaded two edges later, taken one after
    if (latency_of[a0] != 3 || latency_of[a1] != 4) begin
      fail($sformatf("taken %0d and %0d edges after the write, expected 3 and 4", latency_of[a0], latency_of[a1]));
    end
    received.delete();

    // Full FIFO 0: 128 in the macro and 3 in the drain are kept, 9 dropped
    rec_ready <= 1'b0;
    lost_base = lost_seen;
    repeat (140) send(1'b1, 1'b0, unused, unused);
    tick(3);
    if (lost_seen - lost_base != 9) fail($sformatf("LOST rose by %0d, expected 9", lost_seen - lost_base));
    // Slot 0 dropped and slot 1 kept in one pair: slot 1 carries the flag
    send(1'b1, 1'b1, a0, a1);
    tick(2);
    if (lost_seen - lost_base != 10) fail($sformatf("LOST rose by %0d, expected 10", lost_seen - lost_base));
    rec_ready <= 1'b1;
    wait_drained(400);
    if (received.size() != 132) fail($sformatf("kept %0d records, expected 132", received.size()));
    if (!received[131][14] || int'(received[131][63:32]) != a1) fail("slot 1 record after a drop has no lost flag");
    if (skipped_total != 10) fail($sformatf("%0d records missing, LOST says 10", skipped_total));
    received.delete();
    skipped_total = 0;

    // Both FIFOs full: a pair drops twice, the next kept record carries the flag
    rec_ready <= 1'b0;
    lost_base = lost_seen;
    repeat (131) send(1'b1, 1'b1, unused, unused);
    tick(2);
    if (lost_seen - lost_base != 3) fail($sformatf("LOST rose by %0d with both FIFOs full, expected 3", lost_seen - lost_base));
    send(1'b1, 1'b1, unused, unused);
    tick(2);
    if (lost_seen - lost_base != 5) fail($sformatf("LOST rose by %0d after a double drop, expected 5", lost_seen - lost_base));
    rec_ready <= 1'b1;
    tick(4);
    send(1'b0, 1'b1, unused, c1);
    wait_drained(600);
    if (!received[received.size()-1][14] || int'(received[received.size()-1][63:32]) != c1) begin
      fail("record after a double drop has no lost flag");
    end
    received.delete();
    skipped_total = 0;

    // Sustained drain: one record per cycle with rec_ready high
    rec_ready <= 1'b1;
    start_cycle = cycle;
    repeat (200) send(1'b1, 1'b0, unused, unused);
    wait_drained(50);
    if (received.size() != 200) fail("sustained run lost records");
    if (cycle - start_cycle > 200 + 6) fail($sformatf("200 records took %0d cycles", cycle - start_cycle));
    received.delete();

    // Reset in mid-traffic, then a pair in the first cycle after it
    rec_ready <= 1'b0;
    repeat (20) send(1'b1, 1'b1, unused, unused);
    rst <= 1'b1;
    tick();
    record_valid <= 2'b00;
    tick(2);
    if (rec_valid) fail("rec_valid high during reset");
    rst <= 1'b0;
    rec_ready <= 1'b1;
    send(1'b1, 1'b1, a0, a1);
    wait_drained(50);
    expect_order('{a0, a1});
    if (latency_of[a0] != 3) fail("first pair after reset is late");
    received.delete();

    // Random traffic, random ready, then a receiver that waits for valid
    for (mode = 0; mode < 4; mode++) begin
      lost_base = lost_seen;
      fork
        begin
          repeat (3000) begin
            int v;
            v = $urandom_range(0, 99);
            send(v < 40, v >= 25 && v < 70, unused, unused);
          end
        end
        begin
          repeat (3600) begin
            case (mode)
              0: rec_ready <= ($urandom_range(0, 99) < 50);
              1: rec_ready <= ($urandom_range(0, 99) < 90);
              2: rec_ready <= ($urandom_range(0, 99) < 10);
              default: rec_ready <= rec_valid && !rec_ready && ($urandom_range(0, 3) != 0);
            endcase
            tick();
          end
        end
      join
      // Empty the FIFOs, then a marker record resolves any trailing drops
      drain_quiet(mode == 3, 2000);
      send(1'b1, 1'b0, a0, unused);
      drain_quiet(mode == 3, 100);
      if (expected.size() != 0) fail("records left after the marker");
      if (skipped_total != lost_seen - lost_base) begin
        fail($sformatf("%0d records missing, LOST rose by %0d", skipped_total, lost_seen - lost_base));
      end
      $display("random run %0d: %0d records out, %0d dropped", mode, received.size(), skipped_total);
      received.delete();
      skipped_total = 0;
    end

    if (errors == 0) begin
      $display("PASS record_fifo_tb");
    end else begin
      $display("FAIL record_fifo_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL record_fifo_tb: watchdog");
    $fatal(1);
  end

endmodule
