// Self-checking top-level testbench of elmali_tcm
`timescale 1ns / 1ps

module elmali_tcm_tb;

  // Step operations, as written by model/gen_cases.py
  localparam logic [7:0] OP_PAIR = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_REG = 8'h03;
  localparam logic [7:0] OP_REG_WAIT = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_REG_RESET = 8'h08;
  localparam logic [7:0] OP_MARK = 8'h09;
  localparam logic [7:0] OP_END = 8'h0A;
  localparam logic [7:0] OP_PHASE = 8'h0C;
  localparam logic [7:0] OP_HEADER = 8'hA5;
  localparam logic [31:0] STEP_MAGIC = 32'h7C3D_0001;
  localparam logic [31:0] RECORD_MAGIC = 32'h7C3D_5245;

  localparam int REG_WRITE = 0;
  localparam int REG_BACKGROUND = 1;
  localparam int REG_CHECK = 2;
  localparam int REG_CONFIG = 5;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_AFTER_VALID = 3;

  localparam int MAX_STEPS = 32768;
  localparam int MAX_RECORDS = 16384;
  localparam int TRIGGER_LATENCY = 6;
  localparam int REG_LIMIT = 8;
  localparam int REG_LIMIT_AFTER_RESET = 16;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam realtime WATCHDOG_NS = 400_000.0;
  localparam realtime REG_PERIOD_NS = 10.0;
  localparam realtime POWER_UP_FALL_NS = 0.1;
  localparam realtime SETTLE_NS = 0.02;
  localparam realtime CLOCK_STOP_NS = 3.0;

  localparam int RESET_GARBAGE = 0;
  localparam int RESET_AFTER_REQUEST = 1;
  localparam int RESET_IN_TRAFFIC = 2;
  localparam int RESET_CLOCK_STOPPED = 3;

  localparam int REG_RESET_ABANDON = 0;
  localparam int REG_RESET_FIRST_ACCESS = 1;
  localparam int REG_RESET_WRITE = 2;
  localparam int REG_RESET_AT_MOMENT = 3;
  localparam int REG_RESET_CLOCK_STOPPED = 4;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [1:0] cap_valid = '0;
  logic [27:0] cap_ca0 = '0;
  logic [27:0] cap_ca1 = '0;
  logic [31:0] cap_stamp0 = '0;
  logic [31:0] cap_stamp1 = '0;
  wire trig_flag;
  wire [6:0] trig_class;
  wire rec_valid;
  wire [63:0] rec_data;
  logic rec_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  elmali_tcm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cap_valid(cap_valid),
    .cap_ca0(cap_ca0),
    .cap_ca1(cap_ca1),
    .cap_stamp0(cap_stamp0),
    .cap_stamp1(cap_stamp1),
    .trig_flag(trig_flag),
    .trig_class(trig_class),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, each stopped low while its running bit is clear
  real core_period_ns = 1.111;
  bit core_clock_running = 1'b1;
  bit reg_clock_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clock_running || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (reg_clock_running || reg_clk) reg_clk = ~reg_clk;
    end
  end

  // Case files
  logic [191:0] steps [MAX_STEPS];
  logic [71:0] records [MAX_RECORDS];
  string case_name = "";
  int step_count = 0;
  int record_count = 0;

  // Bookkeeping
  int errors = 0;
  int phase = 0;
  int unsigned cycle = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("BENCH ERROR phase %0d cycle %0d: %s", phase, cycle, message);
  endtask

  task automatic give_up(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    give_up("watchdog expired");
  end

  // Pseudo-random rec_ready, independent of the simulator's seed
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [7:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[15:8];
  endfunction

  // Core reset state
  bit core_reset_active = 1'b1;
  bit release_core = 1'b0;

  // Outputs held low by each reset from the fall of its pin, without waiting
  // for a clock edge. Nothing is judged before the first fall, since a
  // netlist starts from random states.
  bit core_fall_seen = 1'b0;
  bit reg_fall_seen = 1'b0;

  task automatic check_core_quiet(input string moment);
    if (trig_flag !== 1'b0 || trig_class !== 7'h00 || rec_valid !== 1'b0)
      fail($sformatf("trig_flag %b, trig_class %h, rec_valid %b %s", trig_flag, trig_class,
                     rec_valid, moment));
  endtask

  task automatic check_reg_quiet(input string moment);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b %s", reg_ack, moment));
  endtask

  always @(negedge core_rst_n) begin
    core_fall_seen = 1'b1;
    #(SETTLE_NS);
    if (core_rst_n === 1'b0) check_core_quiet("just after core_rst_n fell");
  end

  always @(core_clk) begin
    if (core_fall_seen && core_rst_n === 1'b0) begin
      #(SETTLE_NS);
      if (core_rst_n === 1'b0) check_core_quiet("at a core_clk edge in core reset");
    end
  end

  always @(negedge reg_rst_n) begin
    reg_fall_seen = 1'b1;
    #(SETTLE_NS);
    if (reg_rst_n === 1'b0) check_reg_quiet("just after reg_rst_n fell");
  end

  always @(reg_clk) begin
    if (reg_fall_seen && reg_rst_n === 1'b0) begin
      #(SETTLE_NS);
      if (reg_rst_n === 1'b0) check_reg_quiet("at a reg_clk edge in register reset");
    end
  end

  // Trigger check and latency measurement
  logic [7:0] expected_trigger [64];
  logic [7:0] observed_trigger [64];
  int latency_min = 1000;
  int latency_max = -1;
  int latency_count = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      expected_trigger[i] = '0;
      observed_trigger[i] = '0;
    end
  end

  task automatic check_trigger();
    logic [7:0] observed;
    logic [7:0] expected;
    int pair_cycle;
    int reports;
    int found;
    bit isolated;
    observed = {trig_flag, trig_class};
    observed_trigger[cycle % 64] = observed;
    if (!checking || cycle < TRIGGER_LATENCY) return;
    expected = expected_trigger[(cycle - TRIGGER_LATENCY) % 64];
    if (observed !== expected)
      fail($sformatf("trigger %h, expected %h for the pair sampled at cycle %0d", observed,
                     expected, cycle - TRIGGER_LATENCY));
    if (cycle < 24) return;
    // Latency is measured on pairs with no other report within 11 cycles, so
    // that a neighbour's equal trigger value is never taken for this one.
    pair_cycle = cycle - 12;
    isolated = 1'b1;
    for (int distance = 1; distance <= 11; distance++) begin
      if (expected_trigger[(pair_cycle - distance) % 64] != '0) isolated = 1'b0;
      if (expected_trigger[(pair_cycle + distance) % 64] != '0) isolated = 1'b0;
    end
    if (isolated && expected_trigger[pair_cycle % 64][7]) begin
      reports = 0;
      found = 0;
      for (int delay = 1; delay <= 12; delay++) begin
        if (observed_trigger[(pair_cycle + delay) % 64] !== '0) reports++;
        if (observed_trigger[(pair_cycle + delay) % 64] === expected_trigger[pair_cycle % 64])
          found = delay;
      end
      if (reports == 1 && found > 0) begin
        if (found < latency_min) latency_min = found;
        if (found > latency_max) latency_max = found;
        latency_count++;
      end
    end
  endtask

  // Record stream receiver
  int ready_mode = READY_HIGH;
  int ready_level = 255;
  int received_index = 0;
  bit holding = 1'b0;
  logic [63:0] held_data = '0;
  int valid_cycles = 0;
  int ready_delay = 0;

  task automatic take_record(input logic [63:0] data);
    if (received_index >= record_count) begin
      fail($sformatf("unexpected record %h", data));
      return;
    end
    if (data !== records[received_index + 1][63:0])
      fail($sformatf("record %0d is %h, expected %h", received_index, data,
                     records[received_index + 1][63:0]));
    received_index++;
  endtask

  // rec_ready follows its mode in core reset too, so that a record offered
  // there would be taken at the next edge.
  task automatic receive();
    bit ready;
    if (!checking) begin
      rec_ready = 1'b0;
      return;
    end
    if (rec_valid !== 1'b0 && rec_valid !== 1'b1) fail("rec_valid unknown");
    if (!core_reset_active && holding && (rec_valid !== 1'b1 || rec_data !== held_data))
      fail("record withdrawn or changed while rec_ready was low");
    if (rec_valid === 1'b1 && valid_cycles == 0) ready_delay = int'(next_random() & 8'd3);
    case (ready_mode)
      READY_LOW: ready = 1'b0;
      READY_HIGH: ready = 1'b1;
      READY_RANDOM: ready = next_random() < ready_level[7:0];
      default: ready = rec_valid === 1'b1 && valid_cycles >= ready_delay;
    endcase
    if (core_reset_active) begin
      if (rec_valid === 1'b1 && ready) fail("record transferred while core_rst_n is low");
      holding = 1'b0;
      valid_cycles = 0;
      rec_ready = ready;
      return;
    end
    if (rec_valid === 1'b1) begin
      if (ready) begin
        take_record(rec_data);
        holding = 1'b0;
        valid_cycles = 0;
      end else begin
        holding = 1'b1;
        held_data = rec_data;
        valid_cycles++;
      end
    end else begin
      holding = 1'b0;
      valid_cycles = 0;
    end
    rec_ready = ready;
  endtask

  // Sustained-throughput window
  bit window_open = 1'b0;
  longint window_cycles = 0;
  longint window_commands = 0;

  // One core cycle: inputs for the next edge, checks of this one
  task automatic drive(input logic [1:0] valid, input logic [27:0] ca0, input logic [27:0] ca1,
                       input logic [31:0] stamp0, input logic [31:0] stamp1,
                       input logic [7:0] trigger);
    @(negedge core_clk);
    if (release_core) begin
      core_rst_n = 1'b1;
      release_core = 1'b0;
      core_reset_active = 1'b0;
    end
    cap_valid = valid;
    cap_ca0 = ca0;
    cap_ca1 = ca1;
    cap_stamp0 = stamp0;
    cap_stamp1 = stamp1;
    expected_trigger[(cycle + 1) % 64] = trigger;
    check_trigger();
    receive();
    if (window_open) begin
      window_cycles++;
      window_commands += longint'(valid[0]) + longint'(valid[1]);
    end
  endtask

  task automatic idle();
    drive(2'b00, '0, '0, '0, '0, '0);
  endtask

  // Register agent, on reg_clk
  bit agent_busy = 1'b0;
  bit agent_start = 1'b0;
  bit agent_acked = 1'b0;
  bit agent_sampled = 1'b0;
  bit agent_ready = 1'b0;
  bit expect_ack = 1'b0;
  logic [191:0] agent_step = '0;
  int core_low_reg_cycles = 0;

  always @(negedge reg_clk) begin
    if (core_rst_n === 1'b0) core_low_reg_cycles++;
    else core_low_reg_cycles = 0;
    if (checking && reg_rst_n === 1'b1 && reg_ack !== 1'b0 && !expect_ack)
      fail("reg_ack without an access waiting for it");
    if (checking && reg_ack === 1'b1 && core_low_reg_cycles >= 3)
      fail("reg_ack while the core is in reset");
  end

  // Resets seen by the register side; an access after one that a reset
  // interrupted may take longer.
  int reset_events = 0;
  bit previous_access_clean = 1'b1;

  always @(core_rst_n or reg_rst_n) reset_events++;

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    int events;
    int limit;
    waited = 0;
    events = reset_events;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    expect_ack = 1'b1;
    agent_sampled = 1'b0;
    @(posedge reg_clk);
    agent_sampled = 1'b1;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) break;
      if (waited >= 200) give_up($sformatf("no reg_ack for address %h", address));
    end
    read_data = reg_rdata;
    agent_acked = 1'b1;
    limit = previous_access_clean && events == reset_events ? REG_LIMIT : REG_LIMIT_AFTER_RESET;
    if (core_rst_n === 1'b1 && events == reset_events && waited > limit)
      fail($sformatf("access to %h took %0d reg_clk cycles", address, waited));
    previous_access_clean = events == reset_events;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high for more than one cycle");
    reg_req = 1'b0;
    expect_ack = 1'b0;
    @(negedge reg_clk);
  endtask

  int lost_expected_adjusted = 0;

  task automatic agent_register(input logic [191:0] item);
    logic [7:0] flags;
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [31:0] mask;
    flags = item[183:176];
    mask = item[159:128];
    expected = item[127:96];
    reg_access(flags[REG_WRITE], item[41:32], item[95:64], read_data);
    if (flags[REG_WRITE]) begin
      if (read_data !== 32'h0) fail($sformatf("reg_rdata %h for a write", read_data));
    end else if (flags[REG_CHECK]) begin
      if ((read_data & mask) !== expected)
        fail($sformatf("register %h reads %h, expected %h under mask %h", item[41:32],
                       read_data, expected, mask));
      if (flags[REG_CONFIG]) begin
        if (read_data[4:0] < 12 || read_data[4:0] > 16)
          fail($sformatf("CONFIG gives STAMP_WIDTH %0d", read_data[4:0]));
      end
    end
  endtask

  task automatic agent_reset(input logic [191:0] item);
    logic [7:0] flags;
    logic [31:0] read_data;
    realtime fall_at;
    realtime next_negedge;
    bit acked;
    bit reading;
    int waited;
    flags = item[183:176];
    reading = flags[REG_RESET_ABANDON] || flags[REG_RESET_AT_MOMENT]
              || flags[REG_RESET_CLOCK_STOPPED];
    if (reading) begin
      // A read in progress when the reset falls
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = item[41:32];
      expect_ack = 1'b1;
    end
    if (flags[REG_RESET_ABANDON]) repeat (item[127:96]) @(negedge reg_clk);
    if (flags[REG_RESET_AT_MOMENT]) begin
      // Fall a given time after a given edge. An acknowledge before the fall
      // completes the read, and the request is then dropped as usual.
      @(posedge reg_clk);
      fall_at = $realtime + REG_PERIOD_NS * real'(item[111:96] - 1)
                + real'(item[127:112]) / 1000.0;
      next_negedge = $realtime + REG_PERIOD_NS / 2.0;
      acked = 1'b0;
      while (next_negedge < fall_at) begin
        @(negedge reg_clk);
        if (acked) begin
          reg_req = 1'b0;
          expect_ack = 1'b0;
        end
        acked = reg_ack === 1'b1;
        next_negedge = $realtime + REG_PERIOD_NS;
      end
      #(fall_at - $realtime);
    end
    if (flags[REG_RESET_CLOCK_STOPPED]) begin
      // reg_clk stays low from the middle of the reg_ack cycle
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge reg_clk);
        waited++;
        if (waited >= 200) give_up("no reg_ack before the register reset");
      end
      reg_clock_running = 1'b0;
      #(CLOCK_STOP_NS);
    end
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    if (flags[REG_RESET_WRITE]) begin
      // Raise a write with the reset and drop it after one edge. It must not land.
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = item[41:32];
      reg_wdata = item[127:96];
    end
    expect_ack = 1'b0;
    previous_access_clean = 1'b0;
    if (flags[REG_RESET_CLOCK_STOPPED]) begin
      #(CLOCK_STOP_NS);
      check_reg_quiet("with reg_clk stopped in register reset");
      reg_clock_running = 1'b1;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    for (int i = 1; i < item[31:0]; i++) begin
      if (reg_ack !== 1'b0) fail("reg_ack not low in register reset");
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b1;
    if (flags[REG_RESET_FIRST_ACCESS]) begin
      reg_access(1'b0, item[73:64], '0, read_data);
      if (read_data !== item[159:128])
        fail($sformatf("first access after register reset reads %h, expected %h", read_data,
                       item[159:128]));
    end
  endtask

  initial begin : register_agent
    #(POWER_UP_FALL_NS);
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    agent_ready = 1'b1;
    forever begin
      @(negedge reg_clk);
      if (agent_start) begin
        agent_start = 1'b0;
        agent_acked = 1'b0;
        if (agent_step[191:184] == OP_REG) agent_register(agent_step);
        else agent_reset(agent_step);
        agent_busy = 1'b0;
      end
    end
  end

  task automatic start_agent(input logic [191:0] item);
    while (agent_busy) idle();
    agent_step = item;
    agent_acked = 1'b0;
    agent_sampled = 1'b0;
    agent_busy = 1'b1;
    agent_start = 1'b1;
  endtask

  // Step execution
  // Drop core_rst_n. Pairs in flight report nothing, and the records that
  // the receiver has not taken by now are lost.
  task automatic assert_core_reset(input int record_target);
    core_rst_n = 1'b0;
    core_reset_active = 1'b1;
    cap_valid = 2'b00;
    for (int i = -TRIGGER_LATENCY; i <= 1; i++) expected_trigger[(cycle + i) % 64] = '0;
    if (received_index > record_target)
      fail($sformatf("%0d records received before the core reset, expected at most %0d",
                     received_index, record_target));
    received_index = record_target;
    holding = 1'b0;
    valid_cycles = 0;
  endtask

  task automatic core_reset(input logic [191:0] item);
    logic [7:0] flags;
    logic [31:0] base;
    realtime fall_at;
    flags = item[183:176];
    base = item[159:128];
    if (flags[RESET_AFTER_REQUEST]) begin
      while (!agent_sampled) idle();
      repeat (item[127:96]) idle();
    end
    if (flags[RESET_IN_TRAFFIC]) begin
      // Between two edges, a fraction of a period after the one that samples
      // the last pair
      @(posedge core_clk);
      fall_at = $realtime + core_period_ns * real'(item[63:32]) / 1000.0;
      if (item[63:32] > 500) idle();
      #(fall_at - $realtime);
      assert_core_reset(int'(item[95:64]));
    end else if (flags[RESET_CLOCK_STOPPED]) begin
      // core_clk stays low after the last pair, so the reset meets no edge
      core_clock_running = 1'b0;
      #(CLOCK_STOP_NS);
      assert_core_reset(int'(item[95:64]));
      #(CLOCK_STOP_NS);
      check_core_quiet("with core_clk stopped in core reset");
      core_clock_running = 1'b1;
    end else begin
      @(negedge core_clk);
      assert_core_reset(int'(item[95:64]));
      // The first cycle of the reset is driven here, the rest below
      expected_trigger[(cycle + 1) % 64] = '0;
      check_trigger();
      receive();
    end
    // Garbage pairs (ACT to rank 0 bank 0 in both slots) up to the first edge
    // after the port rises, which is still ignored; the next step's pair is
    // sampled at the second edge, the first that is checked.
    for (int i = 0; i <= item[31:0]; i++) begin
      if (i == item[31:0]) release_core = 1'b1;
      if (flags[RESET_GARBAGE])
        drive(2'b11, 28'h400_0000, 28'h400_0000, base + 2 * i, base + 2 * i + 1, '0);
      else
        idle();
    end
  endtask

  task automatic execute(input logic [191:0] item);
    logic [7:0] op;
    logic [31:0] arg;
    int waited;
    op = item[191:184];
    arg = item[31:0];
    case (op)
      OP_PAIR: drive(item[167:166], item[59:32], item[91:64], item[127:96], item[159:128],
                     item[175:168]);
      OP_IDLE: repeat (arg) idle();
      OP_REG: begin
        start_agent(item);
        if (!item[176 + REG_BACKGROUND]) while (agent_busy) idle();
      end
      OP_REG_WAIT: begin
        if (item[176]) while (!agent_acked) idle();
        else while (agent_busy) idle();
      end
      OP_READY: begin
        ready_mode = arg;
        ready_level = int'(item[103:96]);
      end
      OP_DRAIN: begin
        waited = 0;
        while (received_index < arg) begin
          idle();
          waited++;
          if (waited > DRAIN_TIMEOUT)
            give_up($sformatf("records stopped at %0d of %0d", received_index, arg));
        end
      end
      OP_CORE_RESET: core_reset(item);
      OP_REG_RESET: start_agent(item);
      OP_MARK: window_open = arg == 1;
      OP_PHASE: phase = arg;
      OP_END: finished = 1'b1;
      default: give_up($sformatf("unknown step %h", item));
    endcase
  endtask

  task automatic load_case();
    string test_name;
    int seed;
    for (int i = 0; i < MAX_STEPS; i++) steps[i] = '0;
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) case_name = $sformatf("%s_%0d", test_name, seed);
    else case_name = test_name;
    $readmemh({"tests/cases/", case_name, ".steps"}, steps);
    $readmemh({"tests/cases/", case_name, ".records"}, records);
    if (steps[0][191:184] !== OP_HEADER || steps[0][31:0] !== STEP_MAGIC)
      give_up({"cannot read tests/cases/", case_name, ".steps"});
    if (records[0][71:64] !== 8'h80 || records[0][63:32] !== RECORD_MAGIC)
      give_up({"cannot read tests/cases/", case_name, ".records"});
    step_count = steps[0][63:32];
    record_count = records[0][31:0];
    if (step_count > MAX_STEPS || record_count >= MAX_RECORDS) give_up("case too large");
    $display("case %s: %0d steps, %0d records", case_name, step_count, record_count);
  endtask

  initial begin : sequencer
    int waited;
    load_case();

    // Both resets fall at power-up before any clock edge, so that they act
    // from any start state
    #(POWER_UP_FALL_NS);
    core_rst_n = 1'b0;
    repeat (4) idle();
    checking = 1'b1;
    repeat (8) idle();
    release_core = 1'b1;
    while (!agent_ready) idle();
    repeat (4) idle();

    for (int i = 1; i < step_count && !finished; i++) execute(steps[i]);
    if (!finished) fail("case ended without its last step");

    // Every record once, then nothing more
    waited = 0;
    while (received_index < record_count) begin
      idle();
      waited++;
      if (waited > DRAIN_TIMEOUT) give_up("records missing at the end");
    end
    repeat (100) idle();
    while (agent_busy) idle();
    if (received_index < record_count)
      fail($sformatf("%0d of %0d records received", received_index, record_count));

    if (latency_count > 0 && latency_min == latency_max)
      $display("FIGURE trigger_latency_cycles %0d", latency_max);
    else if (latency_count > 0)
      fail($sformatf("trigger latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (window_cycles > 0) begin
      $display("FIGURE commands_per_cycle %0.3f", real'(window_commands) / real'(window_cycles));
      if (window_commands != 2 * window_cycles) fail("fewer than two commands per cycle");
    end
    $display("%0d cycles, %0d records, %0d errors", cycle, received_index, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
