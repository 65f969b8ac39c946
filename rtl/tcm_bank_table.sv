// Bank table and state fetch (S2).
// Eight 64x64 macros form a two-write, two-read table of 128 entries, with a
// live-value bit per entry naming the write port that holds the newest copy.
// Pairs P-2 and P-3 are not yet readable from the macros, so their merged
// states are forwarded here from the S3 and S4 copies. Each entry's age and
// auto-precharge bit sit in flops, and every field older than 2^(W-2) CK is
// clamped to exactly that age before the state enters the loop.
module tcm_bank_table
  import tcm_pkg::*;
#(
  parameter int STAMP_WIDTH = 14
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [SLOTS-1:0][6:0]       read_address,
  input  logic [SLOTS-1:0]            read_enable,
  input  logic [SLOTS-1:0][31:0]      capture_stamp,

  input  logic [SLOTS-1:0]            valid,
  input  logic [SLOTS-1:0][3:0]       command,
  input  logic [SLOTS-1:0]            bank_command,
  input  logic [SLOTS-1:0][6:0]       table_address,
  input  logic [SLOTS-1:0][31:0]      stamp,
  input  logic                        same_bank,

  input  logic [SLOTS-1:0][63:0]      merged_state,
  input  logic [SLOTS-1:0]            merged_ap,
  input  logic [SLOTS-1:0]            merge_ap,

  output logic [SLOTS-1:0]            fetch_valid,
  output logic [SLOTS-1:0][3:0]       fetch_command,
  output logic [SLOTS-1:0]            fetch_write,
  output logic [SLOTS-1:0][6:0]       fetch_address,
  output logic [SLOTS-1:0][31:0]      fetch_stamp,
  output logic                        fetch_same_bank,
  output logic [SLOTS-1:0][63:0]      fetch_state,
  output logic [SLOTS-1:0]            fetch_ap,
  output logic [SLOTS-1:0][1:0]       forward_select,
  output logic [SLOTS-1:0]            forward_stale,
  output logic                        pair_stale
);

  localparam int W = STAMP_WIDTH;
  localparam int EW = FULL_STAMP_WIDTH - W + 2;
  localparam int ENTRIES = RANKS * BANK_GROUPS * BANKS_PER_GROUP;
  localparam logic [W-1:0] TICK = W'(1) << (W - 2);

  function automatic logic [1:0] saturate(input logic [EW-1:0] difference);
    return (|difference[EW-1:2]) ? 2'd3 : difference[1:0];
  endfunction

  function automatic logic [1:0] age_sum(input logic [1:0] age, input logic [1:0] ticks);
    logic [2:0] sum;
    sum = {1'b0, age} + {1'b0, ticks};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // Address pipeline, S3 and S4 copies
  logic [SLOTS-1:0][6:0]  write_address;
  logic [SLOTS-1:0]       write_valid;
  logic                   write_same;
  logic [SLOTS-1:0][63:0] written_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
      write_same <= 1'b0;
    end else begin
      write_valid <= fetch_write;
      write_same <= fetch_same_bank;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= fetch_address;
    written_state <= merged_state;
  end

  // Macros
  // When both slots hit one entry only port 1 writes, with the merged value of both.
  logic [SLOTS-1:0] port_write;
  logic [1:0][1:0][1:0][63:0] macro_data;

  assign port_write[0] = write_valid[0] && !write_same;
  assign port_write[1] = write_valid[1];

  tcm_sram_64x64 u_table_w0_r0_h0 (
    .clk           (clk),
    .read_enable   (read_enable[0] && !read_address[0][6]),
    .read_address  (read_address[0][5:0]),
    .read_data     (macro_data[0][0][0]),
    .write_enable  (port_write[0] && !write_address[0][6]),
    .write_address (write_address[0][5:0]),
    .write_data    (merged_state[0])
  );

  tcm_sram_64x64 u_table_w0_r0_h1 (
    .clk           (clk),
    .read_enable   (read_enable[0] && read_address[0][6]),
    .read_address  (read_address[0][5:0]),
    .read_data     (macro_data[0][0][1]),
    .write_enable  (port_write[0] && write_address[0][6]),
    .write_address (write_address[0][5:0]),
    .write_data    (merged_state[0])
  );

  tcm_sram_64x64 u_table_w0_r1_h0 (
    .clk           (clk),
    .read_enable   (read_enable[1] && !read_address[1][6]),
    .read_address  (read_address[1][5:0]),
    .read_data     (macro_data[0][1][0]),
    .write_enable  (port_write[0] && !write_address[0][6]),
    .write_address (write_address[0][5:0]),
    .write_data    (merged_state[0])
  );

  tcm_sram_64x64 u_table_w0_r1_h1 (
    .clk           (clk),
    .read_enable   (read_enable[1] && read_address[1][6]),
    .read_address  (read_address[1][5:0]),
    .read_data     (macro_data[0][1][1]),
    .write_enable  (port_write[0] && write_address[0][6]),
    .write_address (write_address[0][5:0]),
    .write_data    (merged_state[0])
  );

  tcm_sram_64x64 u_table_w1_r0_h0 (
    .clk           (clk),
    .read_enable   (read_enable[0] && !read_address[0][6]),
    .read_address  (read_address[0][5:0]),
    .read_data     (macro_data[1][0][0]),
    .write_enable  (port_write[1] && !write_address[1][6]),
    .write_address (write_address[1][5:0]),
    .write_data    (merged_state[1])
  );

  tcm_sram_64x64 u_table_w1_r0_h1 (
    .clk           (clk),
    .read_enable   (read_enable[0] && read_address[0][6]),
    .read_address  (read_address[0][5:0]),
    .read_data     (macro_data[1][0][1]),
    .write_enable  (port_write[1] && write_address[1][6]),
    .write_address (write_address[1][5:0]),
    .write_data    (merged_state[1])
  );

  tcm_sram_64x64 u_table_w1_r1_h0 (
    .clk           (clk),
    .read_enable   (read_enable[1] && !read_address[1][6]),
    .read_address  (read_address[1][5:0]),
    .read_data     (macro_data[1][1][0]),
    .write_enable  (port_write[1] && !write_address[1][6]),
    .write_address (write_address[1][5:0]),
    .write_data    (merged_state[1])
  );

  tcm_sram_64x64 u_table_w1_r1_h1 (
    .clk           (clk),
    .read_enable   (read_enable[1] && read_address[1][6]),
    .read_address  (read_address[1][5:0]),
    .read_data     (macro_data[1][1][1]),
    .write_enable  (port_write[1] && write_address[1][6]),
    .write_address (write_address[1][5:0]),
    .write_data    (merged_state[1])
  );

  // Live-value table, written with the macros
  logic [ENTRIES-1:0]      live_value;
  logic [ENTRIES-1:0][1:0] age;
  logic [ENTRIES-1:0]      auto_precharge;

  always_ff @(posedge clk) begin
    for (int w = 0; w < SLOTS; w++) begin
      if (port_write[w]) begin
        live_value[write_address[w]] <= 1'(w);
      end
    end
  end

  // Source of each read, decided at the S1 edge
  // One-hot order: P-2 slot 1, P-2 slot 0, P-3 slot 1, P-3 slot 0, macros.
  logic [SLOTS-1:0]      read_live;
  logic [SLOTS-1:0][4:0] source;
  logic [SLOTS-1:0][4:0] source_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [3:0] match;
      match[3] = fetch_write[1] && (read_address[s] == fetch_address[1]);
      match[2] = fetch_write[0] && (read_address[s] == fetch_address[0]);
      match[1] = write_valid[1] && (read_address[s] == write_address[1]);
      match[0] = write_valid[0] && (read_address[s] == write_address[0]);
      source_next[s][4] = match[3];
      source_next[s][3] = match[2] && !match[3];
      source_next[s][2] = match[1] && !match[3] && !match[2];
      source_next[s][1] = match[0] && !match[3] && !match[2] && !match[1];
      source_next[s][0] = !(|match);
    end
  end

  // Ticks between valid commands
  // We count every span of ticks as a saturated sum of the steps between
  // consecutive valid commands. A single difference across two or more steps
  // can pass 2^32 CK and wrap to a young age.
  logic [EW-1:0] epoch_reference;
  logic [EW-1:0] epoch_next;
  logic [1:0]    lead_ticks_next;
  logic [1:0]    gap_ticks_next;
  logic [1:0]    lone_ticks_next;
  logic [1:0]    lead_ticks;
  logic [1:0]    gap_ticks;
  logic [1:0]    lone_ticks;
  logic [1:0]    decode_ticks;
  logic [1:0]    decode_age;
  logic [1:0]    ticks;
  logic [1:0]    first_write_age;

  always_comb begin
    epoch_next = epoch_reference;
    if (valid[1]) begin
      epoch_next = stamp[1][31:W-2];
    end else if (valid[0]) begin
      epoch_next = stamp[0][31:W-2];
    end
  end

  // Steps of the S0 pair: to slot 0, from slot 0 to slot 1, and to slot 1
  // when slot 0 is idle
  assign lead_ticks_next = saturate(capture_stamp[0][31:W-2] - epoch_next);
  assign gap_ticks_next = saturate(capture_stamp[1][31:W-2] - capture_stamp[0][31:W-2]);
  assign lone_ticks_next = saturate(capture_stamp[1][31:W-2] - epoch_next);

  // Ticks and slot 0 age of the S1 pair
  always_comb begin
    decode_ticks = 2'd0;
    decode_age = 2'd0;
    if (valid[1]) begin
      decode_ticks = valid[0] ? age_sum(lead_ticks, gap_ticks) : lone_ticks;
      decode_age = gap_ticks;
    end else if (valid[0]) begin
      decode_ticks = lead_ticks;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_reference <= '0;
      ticks <= '0;
    end else begin
      epoch_reference <= epoch_next;
      ticks <= decode_ticks;
    end
    lead_ticks <= lead_ticks_next;
    gap_ticks <= gap_ticks_next;
    lone_ticks <= lone_ticks_next;
    first_write_age <= decode_age;
  end

  // Spans to the S0 pair
  // Route 0 ends at slot 0, route 1 at slot 1 through slot 0, and route 2 at
  // slot 1 with slot 0 idle. No valid bit reaches this table at S0, so we
  // register all three and S1 picks slot 1's route by slot 0's valid bit.
  localparam int ROUTES = 3;

  logic [ROUTES-1:0][1:0] distance;
  logic [1:0]             age_span;
  logic [SLOTS-1:0][1:0]  recent_span;
  logic [SLOTS-1:0][1:0]  previous_span;

  assign distance[0] = lead_ticks_next;
  assign distance[1] = age_sum(lead_ticks_next, gap_ticks_next);
  assign distance[2] = lone_ticks_next;

  assign age_span = age_sum(ticks, decode_ticks);
  assign recent_span[1] = decode_ticks;
  assign recent_span[0] = age_sum(first_write_age, decode_ticks);
  assign previous_span[1] = 2'd0;
  assign previous_span[0] = decode_age;

  // Live value, age and auto-precharge bit are read at the S1 edge with the
  // macros. An entry that P-2 writes at this same edge is forwarded instead.
  logic [SLOTS-1:0][1:0]        read_age;
  logic [SLOTS-1:0]             read_ap;
  logic [ROUTES-1:0][1:0]       read_ticks;
  logic [ROUTES-1:0][SLOTS-1:0] recent_stale;
  logic [ROUTES-1:0][SLOTS-1:0] previous_stale;
  logic                         early_pair_stale;

  always_ff @(posedge clk) begin
    source <= source_next;
    for (int s = 0; s < SLOTS; s++) begin
      read_live[s] <= live_value[read_address[s]];
      read_age[s] <= age[read_address[s]];
      read_ap[s] <= auto_precharge[read_address[s]];
    end
    for (int r = 0; r < ROUTES; r++) begin
      read_ticks[r] <= age_sum(age_span, distance[r]);
      for (int w = 0; w < SLOTS; w++) begin
        recent_stale[r][w] <= age_sum(recent_span[w], distance[r]) >= 2'd2;
        previous_stale[r][w] <= age_sum(previous_span[w], distance[r]) >= 2'd2;
      end
    end
    early_pair_stale <= gap_ticks_next >= 2'd2;
  end

  // Route of each slot
  logic [SLOTS-1:0][1:0]       slot_ticks;
  logic [SLOTS-1:0][SLOTS-1:0] slot_recent_stale;
  logic [SLOTS-1:0][SLOTS-1:0] slot_previous_stale;

  always_comb begin
    slot_ticks[0] = read_ticks[0];
    slot_recent_stale[0] = recent_stale[0];
    slot_previous_stale[0] = previous_stale[0];
    if (valid[0]) begin
      slot_ticks[1] = read_ticks[1];
      slot_recent_stale[1] = recent_stale[1];
      slot_previous_stale[1] = previous_stale[1];
    end else begin
      slot_ticks[1] = read_ticks[2];
      slot_recent_stale[1] = recent_stale[2];
      slot_previous_stale[1] = previous_stale[2];
    end
  end

  // Ages and auto-precharge bits, written at the S3 edge
  always_ff @(posedge clk) begin
    if (rst) begin
      age <= '1;
      auto_precharge <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (fetch_write[1] && fetch_address[1] == 7'(e)) begin
          age[e] <= 2'd0;
          auto_precharge[e] <= merge_ap[1];
        end else if (fetch_write[0] && fetch_address[0] == 7'(e)) begin
          age[e] <= first_write_age;
          auto_precharge[e] <= merge_ap[0];
        end else begin
          age[e] <= age_sum(age[e], ticks);
        end
      end
    end
  end

  // Fetch, forwarding and exact clamp
  logic [SLOTS-1:0][63:0] state_next;
  logic [SLOTS-1:0]       ap_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [63:0]  raw;
      logic [63:0]  stored;
      logic [1:0]   entry_age;
      logic         stale;
      logic         entry_ap;
      logic [W-1:0] now;
      logic [W-1:0] field;
      logic [W-1:0] elapsed;

      stored = macro_data[read_live[s]][s][table_address[s][6]];
      raw = ({64{source[s][4]}} & merged_state[1]) |
            ({64{source[s][3]}} & merged_state[0]) |
            ({64{source[s][2]}} & written_state[1]) |
            ({64{source[s][1]}} & written_state[0]) |
            ({64{source[s][0]}} & stored);

      entry_age = age_sum(read_age[s], slot_ticks[s]);
      if (source[s][4]) begin
        stale = slot_recent_stale[s][1];
        entry_ap = merged_ap[1];
      end else if (source[s][3]) begin
        stale = slot_recent_stale[s][0];
        entry_ap = merged_ap[0];
      end else begin
        stale = entry_age >= 2'd2;
        entry_ap = read_ap[s];
      end
      now = stamp[s][W-1:0];

      state_next[s] = '0;
      for (int f = 0; f < 4; f++) begin
        field = raw[f*W +: W];
        elapsed = now - field;
        if (stale || elapsed[W-1] || elapsed[W-2]) begin
          field = now - TICK;
        end
        state_next[s][f*W +: W] = field;
      end
      ap_next[s] = !stale && entry_ap;
    end
  end

  // Forwarding from the previous pair, decided one cycle early
  logic [SLOTS-1:0][1:0] select_next;
  logic [SLOTS-1:0]      stale_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] hit;
      for (int w = 0; w < SLOTS; w++) begin
        hit[w] = fetch_write[w] && (table_address[s] == fetch_address[w]);
      end
      select_next[s][1] = hit[1];
      select_next[s][0] = hit[0] && !hit[1];
      stale_next[s] = hit[1] ? slot_previous_stale[s][1] : (hit[0] && slot_previous_stale[s][0]);
    end
  end

  // S2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
      fetch_command <= {SLOTS{CMD_NOP}};
      fetch_write <= '0;
      fetch_same_bank <= 1'b0;
      forward_select <= '0;
    end else begin
      fetch_valid <= valid;
      fetch_command <= command;
      fetch_write <= bank_command;
      fetch_same_bank <= same_bank;
      forward_select <= select_next;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= table_address;
    fetch_stamp <= stamp;
    fetch_state <= state_next;
    fetch_ap <= ap_next;
    forward_stale <= stale_next;
    pair_stale <= early_pair_stale;
  end

endmodule
