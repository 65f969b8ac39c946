// Rank and bank-group state (S3).
// Every logical rank keeps the stamps of its last commands of each kind, with
// a 2-bit age per stamp, and a refresh deadline in full stamp time. The rank
// and bank-group selects of each slot are decoded in S2 into one-hot flops, so
// S3 reads both slots' views straight from the register file, with slot 0's
// update forwarded to slot 1, and writes the file at the S3 edge. Each rank
// sits behind its own clock gate, opened by reset, by a tick of stamp time and
// by every command to the rank.
module tcm_rank_state
  import tcm_pkg::*;
#(
  parameter int STAMP_WIDTH = 14
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic [SLOTS-1:0]                       valid,
  input  logic [SLOTS-1:0][3:0]                  command,
  input  logic [SLOTS-1:0][2:0]                  rank,
  input  logic [SLOTS-1:0][RANKS-1:0]            rank_mask,
  input  logic [SLOTS-1:0][1:0]                  bank_group,
  input  logic [SLOTS-1:0][31:0]                 stamp,
  input  logic [INTERVAL_WIDTH-1:0]              refresh_interval,

  output logic [SLOTS-1:0][14:0][STAMP_WIDTH-1:0] primary_stamp,
  output logic [SLOTS-1:0][14:0]                  primary_fresh,
  output logic [SLOTS-1:0]                        secondary_valid,
  output logic [SLOTS-1:0][11:0][STAMP_WIDTH-1:0] secondary_stamp,
  output logic [SLOTS-1:0][11:0]                  secondary_fresh,
  output logic [SLOTS-1:0][1:0]                   refresh_violation,
  output logic [SLOTS-1:0][31:0]                  refresh_deadline
);

  localparam int W = STAMP_WIDTH;
  localparam int EW = FULL_STAMP_WIDTH - W + 2;

  // Stored fields of a rank, then the bank-group fields of the slot's group
  localparam int F_ACT0 = 0;
  localparam int F_ACT3 = 3;
  localparam int F_RD = 4;
  localparam int F_WR = 5;
  localparam int F_RDA = 6;
  localparam int F_WRA = 7;
  localparam int F_REF = 8;
  localparam int F_PREA = 9;
  localparam int F_PRE = 10;
  localparam int F_ZQCS = 11;
  localparam int F_ZQCL = 12;
  localparam int F_MRS = 13;
  localparam int RANK_FIELDS = 14;
  localparam int G_ACT = 0;
  localparam int G_RD = 1;
  localparam int G_WR = 2;
  localparam int VIEW = RANK_FIELDS + 3;

  typedef logic [VIEW-1:0][W-1:0] view_t;

  function automatic logic [1:0] saturate(input logic [EW-1:0] difference);
    return (|difference[EW-1:2]) ? 2'd3 : difference[1:0];
  endfunction

  function automatic logic [1:0] age_sum(input logic [1:0] age, input logic [1:0] ticks);
    logic [2:0] sum;
    sum = {1'b0, age} + {1'b0, ticks};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // Kogge-Stone sum
  // The stamp arithmetic is written as an explicit prefix tree, because the
  // stock adder mapping gives a ripple carry that is far too slow at SS.
  function automatic logic [31:0] fast_sum(input logic [31:0] a, input logic [31:0] b,
                                           input logic carry_in);
    logic [31:0] g;
    logic [31:0] p;
    g = a & b;
    p = a ^ b;
    g[0] = g[0] | (p[0] & carry_in);
    for (int span = 1; span < 32; span *= 2) begin
      logic [31:0] g_in;
      logic [31:0] p_in;
      g_in = g;
      p_in = p;
      for (int i = span; i < 32; i++) begin
        g[i] = g_in[i] | (p_in[i] & g_in[i-span]);
        p[i] = p_in[i] & p_in[i-span];
      end
    end
    return a ^ b ^ {g[30:0], carry_in};
  endfunction

  // Stamp a at or past stamp b, in wrapping stamp time
  function automatic logic reached(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = fast_sum(a, ~b, 1'b1);
    return !difference[31];
  endfunction

  // Epoch distance, saturated
  function automatic logic [1:0] distance(input logic [EW-1:0] later, input logic [EW-1:0] earlier);
    logic [31:0] difference;
    difference = fast_sum(32'(later), ~32'(earlier), 1'b1);
    return saturate(difference[EW-1:0]);
  endfunction

  // Set of fields that a command writes, in view order
  function automatic logic [VIEW-1:0] writes(input logic [3:0] code);
    writes = '0;
    case (code)
      CMD_ACT: begin
        writes[F_ACT0] = 1'b1;
        writes[RANK_FIELDS+G_ACT] = 1'b1;
      end
      CMD_RD: begin
        writes[F_RD] = 1'b1;
        writes[RANK_FIELDS+G_RD] = 1'b1;
      end
      CMD_RDA: begin
        writes[F_RD] = 1'b1;
        writes[F_RDA] = 1'b1;
        writes[RANK_FIELDS+G_RD] = 1'b1;
      end
      CMD_WR: begin
        writes[F_WR] = 1'b1;
        writes[RANK_FIELDS+G_WR] = 1'b1;
      end
      CMD_WRA: begin
        writes[F_WR] = 1'b1;
        writes[F_WRA] = 1'b1;
        writes[RANK_FIELDS+G_WR] = 1'b1;
      end
      CMD_PRE: writes[F_PRE] = 1'b1;
      CMD_PREA: begin
        writes[F_PREA] = 1'b1;
        writes[F_PRE] = 1'b1;
      end
      CMD_REF: writes[F_REF] = 1'b1;
      CMD_MRS: writes[F_MRS] = 1'b1;
      CMD_ZQCS: writes[F_ZQCS] = 1'b1;
      CMD_ZQCL: writes[F_ZQCL] = 1'b1;
      default: writes = '0;
    endcase
  endfunction

  // Pipeline to S2, with the refresh sums taken early
  logic [SLOTS-1:0]                        s2_chip_select;
  logic [SLOTS-1:0][31:0]                  s2_stamp;
  logic [SLOTS-1:0][31:0]                  stamp_inverse;
  logic [SLOTS-1:0][1:0]                   s2_ticks;
  logic [SLOTS-1:0]                        s2_valid;
  logic [SLOTS-1:0][RANKS-1:0]             hit;
  logic [SLOTS-1:0][VIEW-1:0]              written;
  logic [SLOTS-1:0]                        refresh_command;
  logic [SLOTS-1:0][RANKS-1:0]             rank_select;
  logic [SLOTS-1:0][RANKS-1:0][BANK_GROUPS-1:0] rank_group_select;
  logic [SLOTS-1:0][BANK_GROUPS-1:0]       group_select;
  logic [SLOTS-1:0][3:0]                   second_select;
  logic [SLOTS-1:0]                        second_next;
  logic [SLOTS-1:0][1:0]                   half_hit;
  logic [1:0]                              through;
  logic                                    forward_primary;
  logic                                    forward_second;
  logic                                    s2_pair_stale;
  logic                                    s2_same_group;
  logic [RANKS-1:0]                        rank_open;
  logic [SLOTS-1:0][31:0]                  plus9;
  logic [SLOTS-1:0][31:0]                  plus16;
  logic [SLOTS-1:0][31:0]                  plus17;
  logic [31:0]                             first_plus10;
  logic [31:0]                             double_step_limit;
  logic [31:0]                             double_step_bound;
  logic [31:0]                             second_less_one;
  logic                                    second_past_arm;
  logic                                    second_past_limit;

  // Multiples of tREFI
  // They are registered, so a new tREFI takes effect one cycle after the rule
  // table changes. The register port allows this, and it keeps the multiply
  // out of the S2 sums.
  logic [31:0] interval;
  logic [31:0] interval2;
  logic [31:0] interval9;
  logic [31:0] interval10;
  logic [31:0] interval15;
  logic [31:0] interval16;
  logic [31:0] interval17;
  logic [31:0] interval18;
  logic        refresh_enable;

  always_ff @(posedge clk) begin
    interval <= 32'(refresh_interval);
    interval9 <= (32'(refresh_interval) << 3) + 32'(refresh_interval);
    interval10 <= (32'(refresh_interval) << 3) + (32'(refresh_interval) << 1);
    interval15 <= (32'(refresh_interval) << 4) - 32'(refresh_interval);
    interval17 <= (32'(refresh_interval) << 4) + 32'(refresh_interval);
    interval18 <= (32'(refresh_interval) << 4) + (32'(refresh_interval) << 1);
  end

  assign interval2 = interval << 1;
  assign interval16 = interval << 4;
  assign refresh_enable = |interval;

  // Epoch reference of the ages
  logic [EW-1:0] epoch_reference;
  logic [EW-1:0] epoch_next;
  logic [1:0]    ticks;
  logic [1:0]    first_write_age;

  always_comb begin
    epoch_next = epoch_reference;
    if (s2_valid[1]) begin
      epoch_next = s2_stamp[1][31:W-2];
    end else if (s2_valid[0]) begin
      epoch_next = s2_stamp[0][31:W-2];
    end
  end

  // Ticks of the next pair, counted a cycle early
  // Slot 1's span is the saturated sum of its two steps. Either step may be
  // nearly 2^31 CK, so one difference across both can wrap to a young age.
  logic [1:0] lead_ticks;
  logic [1:0] pair_distance;
  logic [1:0] lone_ticks;
  logic [1:0] second_ticks;
  logic [1:0] ticks_next;
  logic [1:0] first_age_next;

  assign lead_ticks = distance(stamp[0][31:W-2], epoch_next);
  assign pair_distance = distance(stamp[1][31:W-2], stamp[0][31:W-2]);
  assign lone_ticks = distance(stamp[1][31:W-2], epoch_next);
  assign second_ticks = valid[0] ? age_sum(lead_ticks, pair_distance) : lone_ticks;

  always_comb begin
    ticks_next = 2'd0;
    first_age_next = 2'd0;
    if (valid[1]) begin
      ticks_next = second_ticks;
      first_age_next = pair_distance;
    end else if (valid[0]) begin
      ticks_next = lead_ticks;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ticks <= '0;
    end else begin
      ticks <= ticks_next;
    end
    first_write_age <= first_age_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_reference <= '0;
    end else begin
      epoch_reference <= epoch_next;
    end
  end

  // Slot 1 nearly 2^31 CK or more after the last stamp before the pair
  // The advance is the unwrapped sum of the steps to slot 0 and on to slot 1,
  // which together may reach 2^32 CK.
  logic [31:0] lead_advance;
  logic [31:0] pair_advance;
  logic [31:0] lone_advance;
  logic [31:0] second_advance;
  logic        second_far;

  assign lead_advance = fast_sum(32'(stamp[0][31:W-2]), ~32'(epoch_next), 1'b1);
  assign pair_advance = fast_sum(32'(stamp[1][31:W-2]), ~32'(stamp[0][31:W-2]), 1'b1);
  assign lone_advance = fast_sum(32'(stamp[1][31:W-2]), ~32'(epoch_next), 1'b1);
  assign second_advance = valid[0] ? fast_sum(32'(lead_advance[EW-1:0]), 32'(pair_advance[EW-1:0]), 1'b0)
                                   : 32'(lone_advance[EW-1:0]);

  always_ff @(posedge clk) begin
    second_far <= valid[1] && ((|second_advance[EW:EW-1]) || (&second_advance[EW-2:1]));
  end

  // Rank, bank-group and field decode of the next pair
  logic [SLOTS-1:0][RANKS-1:0] hit_next;
  logic [SLOTS-1:0][1:0]       half_hit_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < RANKS; r++) begin
        hit_next[s][r] = rank_mask[s][r] && (command[s] != CMD_NOP);
      end
      for (int h = 0; h < 2; h++) begin
        half_hit_next[s][h] = hit_next[s][{1'(h), rank[s][1:0]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= '0;
      hit <= '0;
      half_hit <= '0;
      through <= '0;
      written <= '0;
      refresh_command <= '0;
      forward_primary <= 1'b0;
      forward_second <= 1'b0;
      second_next <= '0;
      rank_open <= '0;
    end else begin
      s2_valid <= valid;
      hit <= hit_next;
      half_hit <= half_hit_next;
      for (int h = 0; h < 2; h++) begin
        through[h] <= half_hit_next[0][h] && (rank[0][1:0] == rank[1][1:0]);
      end
      for (int s = 0; s < SLOTS; s++) begin
        written[s] <= writes(command[s]);
        refresh_command[s] <= command[s] == CMD_REF;
        second_next[s] <= rank_mask[s][{1'b0, rank[s][1:0]}] && rank_mask[s][{1'b1, rank[s][1:0]}];
      end
      forward_primary <= hit_next[0][rank[1]];
      forward_second <= hit_next[0][{1'b1, rank[1][1:0]}];
      for (int r = 0; r < RANKS; r++) begin
        rank_open[r] <= (ticks_next != 2'd0) || hit_next[0][r] || hit_next[1][r];
      end
    end
  end

  // Stamps for the refresh compares
  // They are stored inverted, because synthesis would merge a plain copy with
  // s2_stamp, which carries the write data of every rank.
  always_ff @(posedge clk) begin
    s2_stamp <= stamp;
    stamp_inverse <= ~stamp;
    for (int s = 0; s < SLOTS; s++) begin
      s2_chip_select[s] <= rank[s][2];
      for (int r = 0; r < RANKS; r++) begin
        rank_select[s][r] <= rank[s] == 3'(r);
        for (int g = 0; g < BANK_GROUPS; g++) begin
          rank_group_select[s][r][g] <= (rank[s] == 3'(r)) && (bank_group[s] == 2'(g));
        end
      end
      for (int g = 0; g < BANK_GROUPS; g++) begin
        group_select[s][g] <= bank_group[s] == 2'(g);
      end
      for (int d = 0; d < 4; d++) begin
        second_select[s][d] <= rank[s][1:0] == 2'(d);
      end
    end
    s2_pair_stale <= pair_distance >= 2'd2;
    s2_same_group <= bank_group[0] == bank_group[1];
  end

  // Refresh sums
  // S0 + 18 tREFI is below S1 + 17 tREFI exactly when S0 + tREFI is below S1.
  logic [31:0] first_plus18;
  logic [31:0] second_plus17;
  logic [31:0] first_plus16;
  logic [31:0] second_plus15;
  logic [31:0] first_margin;
  logic [31:0] arm_margin;
  logic [31:0] limit_margin;

  assign first_plus18 = stamp[0] + interval18;
  assign first_plus16 = stamp[0] + interval16;
  assign second_plus15 = stamp[1] + interval15;
  assign second_plus17 = stamp[1] + interval17;
  assign arm_margin = stamp[1] - stamp[0] - interval9;
  assign limit_margin = stamp[1] - stamp[0] - interval17;
  assign first_margin = stamp[0] + interval - stamp[1];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      plus9[s] <= stamp[s] + interval9;
      plus16[s] <= stamp[s] + interval16;
      plus17[s] <= stamp[s] + interval17;
    end
    s2_ticks[0] <= lead_ticks;
    s2_ticks[1] <= second_ticks;
    first_plus10 <= stamp[0] + interval10;
    double_step_limit <= first_margin[31] ? first_plus18 : second_plus17;
    double_step_bound <= first_margin[31] ? first_plus16 : second_plus15;
    second_less_one <= stamp[1] - interval;
    second_past_arm <= !arm_margin[31];
    second_past_limit <= !limit_margin[31];
  end

  // Rank register file
  logic [RANKS-1:0][RANK_FIELDS-1:0][W-1:0]          rank_stamp;
  logic [RANKS-1:0][RANK_FIELDS-1:0][1:0]            rank_age;
  logic [RANKS-1:0][BANK_GROUPS-1:0][2:0][W-1:0]     group_stamp;
  logic [RANKS-1:0][BANK_GROUPS-1:0][2:0][1:0]       group_age;
  logic [RANKS-1:0][31:0]                            deadline;
  logic [RANKS-1:0]                                  armed;

  // Refresh deadline, per chip-select half
  // A slot reaches at most one rank in each half, so two copies of the
  // deadline logic serve all eight ranks. The deadline and armed bit of each
  // slot's rank are selected in S2, with the update of the pair in S3
  // forwarded, so the loop starts at a flop. Every sum that does not involve
  // a stored deadline is also taken in S2, so each 32-bit operation on a
  // deadline is a single add or compare, and slot 1's outcome is found in
  // parallel with slot 0's. The limit min(D + tREFI, S + 17 tREFI) is taken
  // as D < S + 16 tREFI, which needs no add before the compare.
  //
  // The sign of S - D says whether a deadline has passed only while S is
  // less than 2^31 CK past it, and a rank may be idle far longer. So every
  // armed rank's deadline is compared with the last stamp of every pair, and
  // the outcome is kept in a passed bit, which the rule reads along with its
  // own compare. A deadline that is not passed lies less than 2^21 CK after
  // the last stamp before the pair, so the compare is exact unless slot 1
  // comes nearly 2^31 CK after that stamp, and then the deadline is passed
  // anyway (second_far). A wrapped bit marks a deadline that the stamps have
  // run 2^31 CK or more beyond, so that the reported interval still saturates.
  logic [SLOTS-1:0][1:0][31:0] due;
  logic [SLOTS-1:0][1:0]       due_armed;
  logic [SLOTS-1:0][1:0]       due_passed;
  logic [SLOTS-1:0][1:0]       due_wrapped;
  logic [1:0]                  violation0;
  logic [1:0]                  violation1;
  logic [1:0][31:0]            deadline_seen1;
  logic [1:0][31:0]            report0;
  logic [1:0][31:0]            report1;
  logic [1:0]                  arm_first;
  logic [1:0]                  kept_first;
  logic [1:0]                  moved_reached;
  logic [1:0][31:0]            deadline_first;
  logic [1:0]                  armed_first;
  logic [1:0]                  passed_first;
  logic [1:0]                  wrapped_first;
  logic [1:0][31:0]            deadline_second;
  logic [1:0]                  armed_second;
  logic [1:0]                  passed_second;
  logic [1:0]                  wrapped_second;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [31:0] due0;
      logic [31:0] due1;
      logic        armed0;
      logic        armed_own1;
      logic        hit0;
      logic        hit1;
      logic        reached0;
      logic        passed0;
      logic        wrapped0;
      logic        arm0;
      logic        move0;
      logic        ceiling0;
      logic        reached1;
      logic        armed1;
      logic        past1;
      logic        wrapped1;
      logic        refresh0;
      logic        refresh1;
      logic        idle_armed0;
      logic        idle_armed1;
      logic        idle_own1;
      logic        idle_wrapped1;
      logic        arm1;
      logic        move1;
      logic [31:0] after_first;
      logic [31:0] second_step;

      due0 = due[0][h];
      due1 = due[1][h];
      armed0 = due_armed[0][h];
      armed_own1 = due_armed[1][h];
      hit0 = half_hit[0][h];
      hit1 = half_hit[1][h];

      // Slot 0
      reached0 = reached(~stamp_inverse[0], due0);
      passed0 = due_passed[0][h] || reached0;
      wrapped0 = due_wrapped[0][h] || (due_passed[0][h] && !reached0);
      violation0[h] = hit0 && armed0 && refresh_enable && passed0;
      arm0 = hit0 && refresh_command[0] && (!armed0 || violation0[h]);
      move0 = hit0 && refresh_command[0] && armed0 && !violation0[h];
      moved_reached[h] = reached(second_less_one, due0) || second_past_limit;

      // With tREFI at 0 a move keeps a passed deadline, however far behind.
      ceiling0 = reached(due0, plus16[0]) && !due_passed[0][h];
      if (ceiling0) begin
        after_first = plus17[0];
      end else begin
        after_first = fast_sum(due0, interval, 1'b0);
      end

      deadline_first[h] = arm0 ? plus9[0] : (move0 ? after_first : due0);
      armed_first[h] = arm0 || move0 || (armed0 && !violation0[h]);
      arm_first[h] = arm0;
      kept_first[h] = !arm0 && !(move0 && (refresh_enable || ceiling0));

      // A wrapped deadline is reported as 2^31 CK before the stamp, because
      // the checker reads only the low part of a larger difference.
      report0[h] = wrapped0 ? {!s2_stamp[0][31], s2_stamp[0][30:0]} : due0;

      reached1 = reached(~stamp_inverse[1], due1);

      // Slot 1, after slot 0 when both reach one rank
      armed1 = through[h] ? armed_first[h] : armed_own1;
      deadline_seen1[h] = through[h] ? deadline_first[h] : due1;
      wrapped1 = due_wrapped[1][h] || second_far || (due_passed[1][h] && !reached1);
      if (through[h] && arm0) begin
        past1 = second_past_arm;
      end else if (through[h] && move0) begin
        past1 = moved_reached[h];
      end else begin
        past1 = due_passed[1][h] || second_far || reached1;
      end
      violation1[h] = hit1 && armed1 && refresh_enable && past1;
      arm1 = hit1 && refresh_command[1] && (!armed1 || violation1[h]);
      move1 = hit1 && refresh_command[1] && armed1 && !violation1[h];
      if (through[h] && arm0) begin
        second_step = first_plus10;
      end else if (through[h] && move0) begin
        if (reached(due1, double_step_bound) && !due_passed[1][h]) begin
          second_step = double_step_limit;
        end else begin
          second_step = fast_sum(due1, interval2, 1'b0);
        end
      end else begin
        if (reached(due1, plus16[1]) && !due_passed[1][h] && !second_far) begin
          second_step = plus17[1];
        end else begin
          second_step = fast_sum(due1, interval, 1'b0);
        end
      end
      deadline_second[h] = arm1 ? plus9[1] : (move1 ? second_step : deadline_seen1[h]);
      armed_second[h] = arm1 || move1 || (armed1 && !violation1[h]);

      // Passed bits of the hit ranks
      // With the rule on, a hit rank whose deadline has passed is flagged, so
      // its bits are clear. With tREFI at 0 nothing is flagged and every new
      // deadline lies at or before its REF, so the bits follow from the
      // commands alone, which keeps them off the chain through slot 0.
      refresh0 = hit0 && refresh_command[0];
      refresh1 = hit1 && refresh_command[1];
      idle_armed0 = refresh0 || armed0;
      idle_own1 = through[h] ? idle_armed0 : armed_own1;
      idle_armed1 = refresh1 || idle_own1;
      passed_first[h] = !refresh_enable && idle_armed0 && (refresh0 || passed0);
      wrapped_first[h] = !refresh_enable && idle_armed0 && !(refresh0 && !armed0) && wrapped0;
      if (through[h] && refresh0 && !armed0) begin
        idle_wrapped1 = 1'b0;
      end else if (through[h] && refresh0) begin
        idle_wrapped1 = wrapped0 || (!ceiling0 && (second_far || !reached1));
      end else begin
        idle_wrapped1 = wrapped1;
      end
      passed_second[h] = !refresh_enable && idle_armed1 &&
                         (refresh1 || (through[h] && refresh0) || due_passed[1][h] ||
                          second_far || reached1);
      wrapped_second[h] = !refresh_enable && idle_armed1 && !(refresh1 && !idle_own1) &&
                          idle_wrapped1;

      if (!through[h] && wrapped1) begin
        report1[h] = {!s2_stamp[1][31], s2_stamp[1][30:0]};
      end else begin
        report1[h] = deadline_seen1[h];
      end
    end
  end

  // Passed bits of every rank after the pair
  logic [RANKS-1:0] passed;
  logic [RANKS-1:0] wrapped;
  logic [RANKS-1:0] passed_next;
  logic [RANKS-1:0] wrapped_next;

  logic [31:0] last_stamp;
  logic        any_valid;

  assign last_stamp = s2_valid[1] ? s2_stamp[1] : s2_stamp[0];
  assign any_valid = |s2_valid;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      logic last_reached;
      logic reach;
      logic wrap;

      last_reached = reached(last_stamp, deadline[r]);
      if (hit[0][r] && !kept_first[r/4]) begin
        reach = arm_first[r/4] ? second_past_arm : moved_reached[r/4];
        wrap = 1'b0;
      end else if (hit[0][r]) begin
        reach = second_far || last_reached;
        wrap = second_far || (passed_first[r/4] && !last_reached);
      end else begin
        reach = second_far || last_reached;
        wrap = second_far || (passed[r] && !last_reached);
      end

      if (hit[1][r]) begin
        passed_next[r] = passed_second[r/4];
        wrapped_next[r] = wrapped_second[r/4];
      end else if (hit[0][r]) begin
        passed_next[r] = armed_first[r/4] && (passed_first[r/4] || (s2_valid[1] && reach));
        wrapped_next[r] = armed_first[r/4] && (wrapped_first[r/4] || (s2_valid[1] && wrap));
      end else begin
        passed_next[r] = armed[r] && (passed[r] || (any_valid && reach));
        wrapped_next[r] = armed[r] && (wrapped[r] || (any_valid && wrap));
      end
    end
  end

  // The passed bits sit on the free-running clock, because a deadline must
  // be checked at every pair, not only at the ticks that open a rank's gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      passed <= '0;
      wrapped <= '0;
    end else begin
      passed <= passed_next;
      wrapped <= wrapped_next;
    end
  end

  // Deadline of each slot's rank for the next pair
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int h = 0; h < 2; h++) begin
        logic [2:0] index;
        index = {1'(h), rank[s][1:0]};
        if (hit[1][index]) begin
          due[s][h] <= deadline_second[h];
          due_armed[s][h] <= armed_second[h];
        end else if (hit[0][index]) begin
          due[s][h] <= deadline_first[h];
          due_armed[s][h] <= armed_first[h];
        end else begin
          due[s][h] <= deadline[index];
          due_armed[s][h] <= armed[index];
        end
        due_passed[s][h] <= passed_next[index];
        due_wrapped[s][h] <= wrapped_next[index];
        if (rst) begin
          due_armed[s][h] <= 1'b0;
          due_passed[s][h] <= 1'b0;
          due_wrapped[s][h] <= 1'b0;
        end
      end
    end
  end

  // Register file update, one clock gate per rank
  logic [RANKS-1:0] rank_enable;
  logic [RANKS-1:0] rank_clk;

  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    localparam int HALF = r / 4;

    logic [RANK_FIELDS-1:0][W-1:0]      stamps;
    logic [RANK_FIELDS-1:0][1:0]        ages;
    logic [BANK_GROUPS-1:0][2:0][W-1:0] group_stamps;
    logic [BANK_GROUPS-1:0][2:0][1:0]   group_ages;
    logic [31:0]                        rank_deadline;
    logic                               armed_bit;
    logic [RANK_FIELDS-1:0]             take0;
    logic [RANK_FIELDS-1:0]             take1;
    logic [BANK_GROUPS-1:0][2:0]        group_take0;
    logic [BANK_GROUPS-1:0][2:0]        group_take1;
    logic [1:0]                         activates;
    logic [RANK_FIELDS-1:0][W-1:0]      stamps_next;
    logic [RANK_FIELDS-1:0][1:0]        ages_next;
    logic [BANK_GROUPS-1:0][2:0][W-1:0] group_stamps_next;
    logic [BANK_GROUPS-1:0][2:0][1:0]   group_ages_next;

    assign rank_enable[r] = rst || rank_open[r];

    tcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_enable[r]),
      .test_enable (scan_en),
      .gated_clk   (rank_clk[r])
    );

    // Field selects
    always_comb begin
      for (int f = 0; f < RANK_FIELDS; f++) begin
        take1[f] = hit[1][r] && written[1][f];
        take0[f] = hit[0][r] && written[0][f] && !take1[f];
      end
      for (int g = 0; g < BANK_GROUPS; g++) begin
        for (int k = 0; k < 3; k++) begin
          group_take1[g][k] = hit[1][r] && written[1][RANK_FIELDS+k] && group_select[1][g];
          group_take0[g][k] = hit[0][r] && written[0][RANK_FIELDS+k] && group_select[0][g] &&
                              !group_take1[g][k];
        end
      end
      activates = 2'(hit[0][r] && written[0][F_ACT0]) + 2'(hit[1][r] && written[1][F_ACT0]);
    end

    // Next state, as one-hot selects
    always_comb begin
      for (int f = 0; f < RANK_FIELDS; f++) begin
        logic keep;
        keep = !take0[f] && !take1[f];
        stamps_next[f] = ({W{take1[f]}} & s2_stamp[1][W-1:0]) |
                         ({W{take0[f]}} & s2_stamp[0][W-1:0]) |
                         ({W{keep}} & stamps[f]);
        ages_next[f] = ({2{take0[f]}} & first_write_age) |
                       ({2{keep}} & age_sum(ages[f], ticks));
      end

      // Last four activates, shifted by one or two
      for (int f = F_ACT0 + 1; f <= F_ACT3; f++) begin
        logic shift1;
        logic shift2;
        shift1 = activates == 2'd1;
        shift2 = activates == 2'd2;
        if (f == 1) begin
          stamps_next[f] = ({W{shift2}} & s2_stamp[0][W-1:0]) |
                           ({W{shift1}} & stamps[0]) |
                           ({W{!shift1 && !shift2}} & stamps[1]);
          ages_next[f] = ({2{shift2}} & first_write_age) |
                         ({2{shift1}} & age_sum(ages[0], ticks)) |
                         ({2{!shift1 && !shift2}} & age_sum(ages[1], ticks));
        end else begin
          stamps_next[f] = ({W{shift2}} & stamps[f-2]) |
                           ({W{shift1}} & stamps[f-1]) |
                           ({W{!shift1 && !shift2}} & stamps[f]);
          ages_next[f] = ({2{shift2}} & age_sum(ages[f-2], ticks)) |
                         ({2{shift1}} & age_sum(ages[f-1], ticks)) |
                         ({2{!shift1 && !shift2}} & age_sum(ages[f], ticks));
        end
      end

      for (int g = 0; g < BANK_GROUPS; g++) begin
        for (int k = 0; k < 3; k++) begin
          logic keep;
          keep = !group_take0[g][k] && !group_take1[g][k];
          group_stamps_next[g][k] = ({W{group_take1[g][k]}} & s2_stamp[1][W-1:0]) |
                                    ({W{group_take0[g][k]}} & s2_stamp[0][W-1:0]) |
                                    ({W{keep}} & group_stamps[g][k]);
          group_ages_next[g][k] = ({2{group_take0[g][k]}} & first_write_age) |
                                  ({2{keep}} & age_sum(group_ages[g][k], ticks));
        end
      end
    end

    always_ff @(posedge rank_clk[r]) begin
      stamps <= stamps_next;
      group_stamps <= group_stamps_next;
      if (rst) begin
        ages <= '1;
        group_ages <= '1;
        armed_bit <= 1'b0;
      end else begin
        ages <= ages_next;
        group_ages <= group_ages_next;
        if (hit[1][r]) begin
          armed_bit <= armed_second[HALF];
        end else if (hit[0][r]) begin
          armed_bit <= armed_first[HALF];
        end
      end

      if (hit[1][r]) begin
        rank_deadline <= deadline_second[HALF];
      end else if (hit[0][r]) begin
        rank_deadline <= deadline_first[HALF];
      end
    end

    assign rank_stamp[r] = stamps;
    assign rank_age[r] = ages;
    assign group_stamp[r] = group_stamps;
    assign group_age[r] = group_ages;
    assign deadline[r] = rank_deadline;
    assign armed[r] = armed_bit;
  end

  // Views of the addressed ranks
  // The primary rank and its bank group are read through one-hot AND-OR
  // selects, which map to far fewer cells than mux trees. The second rank of
  // a rank command is always in half 1 and needs no bank-group fields.
  view_t [SLOTS-1:0]                        primary_view;
  logic [SLOTS-1:0][VIEW-1:0]               primary_live;
  logic [SLOTS-1:0][RANK_FIELDS-1:0][W-1:0] second_view;
  logic [SLOTS-1:0][RANK_FIELDS-1:0]        second_live;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [VIEW-1:0][1:0]        primary_age;
      logic [RANK_FIELDS-1:0][1:0] second_age;

      primary_view[s] = '0;
      primary_age = '0;
      for (int r = 0; r < RANKS; r++) begin
        for (int f = 0; f < RANK_FIELDS; f++) begin
          primary_view[s][f] |= {W{rank_select[s][r]}} & rank_stamp[r][f];
          primary_age[f] |= {2{rank_select[s][r]}} & rank_age[r][f];
        end
        for (int g = 0; g < BANK_GROUPS; g++) begin
          for (int k = 0; k < 3; k++) begin
            primary_view[s][RANK_FIELDS+k] |= {W{rank_group_select[s][r][g]}} &
                                              group_stamp[r][g][k];
            primary_age[RANK_FIELDS+k] |= {2{rank_group_select[s][r][g]}} & group_age[r][g][k];
          end
        end
      end

      second_view[s] = '0;
      second_age = '0;
      for (int d = 0; d < 4; d++) begin
        for (int f = 0; f < RANK_FIELDS; f++) begin
          second_view[s][f] |= {W{second_select[s][d]}} & rank_stamp[4+d][f];
          second_age[f] |= {2{second_select[s][d]}} & rank_age[4+d][f];
        end
      end

      for (int f = 0; f < VIEW; f++) begin
        primary_live[s][f] = age_sum(primary_age[f], s2_ticks[s]) <= 2'd1;
      end
      for (int f = 0; f < RANK_FIELDS; f++) begin
        second_live[s][f] = age_sum(second_age[f], s2_ticks[s]) <= 2'd1;
      end
    end

    // Slot 0's update as slot 1 sees it
    if (forward_primary) begin
      if (written[0][F_ACT0]) begin
        for (int f = 3; f > 0; f--) begin
          primary_view[1][f] = primary_view[1][f-1];
          primary_live[1][f] = primary_live[1][f-1];
        end
      end
      for (int f = 0; f < VIEW; f++) begin
        if (written[0][f] && (f < RANK_FIELDS || s2_same_group)) begin
          primary_view[1][f] = s2_stamp[0][W-1:0];
          primary_live[1][f] = !s2_pair_stale;
        end
      end
    end
    if (forward_second) begin
      if (written[0][F_ACT0]) begin
        for (int f = 3; f > 0; f--) begin
          second_view[1][f] = second_view[1][f-1];
          second_live[1][f] = second_live[1][f-1];
        end
      end
      for (int f = 0; f < RANK_FIELDS; f++) begin
        if (written[0][f]) begin
          second_view[1][f] = s2_stamp[0][W-1:0];
          second_live[1][f] = !s2_pair_stale;
        end
      end
    end
  end

  // S3 registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      primary_stamp[s][0] <= primary_view[s][F_ACT0];
      primary_fresh[s][0] <= primary_live[s][F_ACT0];
      for (int f = F_ACT3; f < VIEW; f++) begin
        primary_stamp[s][f-2] <= primary_view[s][f];
        primary_fresh[s][f-2] <= primary_live[s][f];
      end
      secondary_stamp[s][0] <= second_view[s][F_ACT0];
      secondary_fresh[s][0] <= second_live[s][F_ACT0];
      for (int f = F_ACT3; f < RANK_FIELDS; f++) begin
        secondary_stamp[s][f-2] <= second_view[s][f];
        secondary_fresh[s][f-2] <= second_live[s][f];
      end
    end
    refresh_deadline[0] <= violation0[s2_chip_select[0]] ? report0[s2_chip_select[0]]
                                                         : report0[1];
    refresh_deadline[1] <= violation1[s2_chip_select[1]] ? report1[s2_chip_select[1]]
                                                         : report1[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      secondary_valid <= '0;
      refresh_violation <= '0;
    end else begin
      secondary_valid <= second_next;
      refresh_violation[0][0] <= violation0[s2_chip_select[0]];
      refresh_violation[1][0] <= violation1[s2_chip_select[1]];
      refresh_violation[0][1] <= second_next[0] && violation0[1];
      refresh_violation[1][1] <= second_next[1] && violation1[1];
    end
  end

endmodule
