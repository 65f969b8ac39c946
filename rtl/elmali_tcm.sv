// DDR4 command-timing compliance monitor of one channel.
// Two command slots arrive every core cycle and run through a six-stage
// pipeline: decode, bank-table fetch, the state loop, the rule checks, the
// report and the trigger. Violations leave on the trigger port at a fixed
// latency and as records on the record stream; the register port holds the
// rule intervals and the per-rule counters.
module elmali_tcm
  import tcm_pkg::*;
#(
  // 12 is the narrowest width the rule intervals allow; the block already
  // exceeds its planned instance count at 14, so we take the smallest.
  parameter int STAMP_WIDTH = 12
) (
  // West
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  cap_valid,
  input  logic [27:0] cap_ca0,
  input  logic [27:0] cap_ca1,
  input  logic [31:0] cap_stamp0,
  input  logic [31:0] cap_stamp1,
  output logic        trig_flag,
  output logic [6:0]  trig_class,

  // East
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  // North
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // South
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int W = STAMP_WIDTH;

  // Clocks and resets
  logic clk;
  logic host_clk;
  logic rst;
  logic host_rst;
  logic trigger_rst;
  logic record_rst;

  tcm_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  tcm_clock_mux u_reg_clock_mux (
    .clk       (reg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (host_clk)
  );

  tcm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  tcm_reset_sync u_reg_reset (
    .clk       (host_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (host_rst)
  );

  // The trigger and record ports get resets of their own. The core reset is
  // a deep buffer tree, too slow for the port gates once the reset is
  // released, and each of these drives a few gates beside its ports.
  tcm_reset_sync u_trigger_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (trigger_rst)
  );

  tcm_reset_sync u_record_reset (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (record_rst)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // S0 capture
  logic [1:0]       slot_valid;
  logic [1:0][27:0] slot_ca;
  logic [1:0][31:0] slot_stamp;

  tcm_capture u_capture (
    .clk            (clk),
    .cap_valid      (cap_valid),
    .cap_ca0        (cap_ca0),
    .cap_ca1        (cap_ca1),
    .cap_stamp0     (cap_stamp0),
    .cap_stamp1     (cap_stamp1),
    .capture_valid  (slot_valid),
    .capture_ca0    (slot_ca[0]),
    .capture_ca1    (slot_ca[1]),
    .capture_stamp0 (slot_stamp[0]),
    .capture_stamp1 (slot_stamp[1])
  );

  // Rule table
  logic [NUM_RULES*INTERVAL_WIDTH-1:0] rule_interval;
  logic [NUM_RULES-1:0]                interval_write;
  logic [NUM_RULES-1:0]                count_write;
  logic                                lost_write;
  logic [31:0]                         write_data;

  tcm_rule_table u_rule_table (
    .clk           (clk),
    .rst           (rst),
    .write_enable  (interval_write),
    .write_data    (write_data[INTERVAL_WIDTH-1:0]),
    .rule_interval (rule_interval)
  );

  // S1 decode
  logic [1:0][6:0]  read_address;
  logic [1:0]       read_enable;
  logic [1:0]       valid;
  command_t         command0;
  command_t         command1;
  logic [1:0]       bank_command;
  logic [1:0][2:0]  rank;
  logic [1:0][7:0]  rank_mask;
  logic [1:0][1:0]  bank_group;
  logic [1:0][1:0]  bank;
  logic [1:0][6:0]  table_address;
  logic [1:0][31:0] stamp;
  logic [1:0]       same_bank;

  tcm_decode u_decode0 (
    .clk           (clk),
    .rst           (rst),
    .slot_valid    (slot_valid[0]),
    .slot_ca       (slot_ca[0]),
    .slot_stamp    (slot_stamp[0]),
    .peer_valid    (slot_valid[1]),
    .peer_ca       (slot_ca[1]),
    .read_address  (read_address[0]),
    .read_enable   (read_enable[0]),
    .valid         (valid[0]),
    .command       (command0),
    .bank_command  (bank_command[0]),
    .rank          (rank[0]),
    .rank_mask     (rank_mask[0]),
    .bank_group    (bank_group[0]),
    .bank          (bank[0]),
    .table_address (table_address[0]),
    .stamp         (stamp[0]),
    .same_bank     (same_bank[0])
  );

  tcm_decode u_decode1 (
    .clk           (clk),
    .rst           (rst),
    .slot_valid    (slot_valid[1]),
    .slot_ca       (slot_ca[1]),
    .slot_stamp    (slot_stamp[1]),
    .peer_valid    (slot_valid[0]),
    .peer_ca       (slot_ca[0]),
    .read_address  (read_address[1]),
    .read_enable   (read_enable[1]),
    .valid         (valid[1]),
    .command       (command1),
    .bank_command  (bank_command[1]),
    .rank          (rank[1]),
    .rank_mask     (rank_mask[1]),
    .bank_group    (bank_group[1]),
    .bank          (bank[1]),
    .table_address (table_address[1]),
    .stamp         (stamp[1]),
    .same_bank     (same_bank[1])
  );

  // S2 bank table and S3 loop
  logic [1:0]       fetch_valid;
  logic [1:0][3:0]  fetch_command;
  logic [1:0]       fetch_write;
  logic [1:0][6:0]  fetch_address;
  logic [1:0][31:0] fetch_stamp;
  logic             fetch_same_bank;
  logic [1:0][63:0] fetch_state;
  logic [1:0]       fetch_ap;
  logic [1:0][1:0]  forward_select;
  logic [1:0]       forward_stale;
  logic             pair_stale;
  logic [1:0]       merge_ap;
  logic [1:0][63:0] merged_state;
  logic [1:0]       merged_ap;
  logic [1:0][63:0] seen_state;
  logic [1:0]       seen_ap;
  logic [1:0][3:0]  check_command;
  logic [1:0][6:0]  check_address;
  logic [1:0][31:0] check_stamp;
  logic             check_same_bank;

  tcm_bank_table #(
    .STAMP_WIDTH (W)
  ) u_bank_table (
    .clk             (clk),
    .rst             (rst),
    .read_address    (read_address),
    .read_enable     (read_enable),
    .capture_stamp   (slot_stamp),
    .valid           (valid),
    .command         ({command1, command0}),
    .bank_command    (bank_command),
    .table_address   (table_address),
    .stamp           (stamp),
    .same_bank       (same_bank[1]),
    .merged_state    (merged_state),
    .merged_ap       (merged_ap),
    .merge_ap        (merge_ap),
    .fetch_valid     (fetch_valid),
    .fetch_command   (fetch_command),
    .fetch_write     (fetch_write),
    .fetch_address   (fetch_address),
    .fetch_stamp     (fetch_stamp),
    .fetch_same_bank (fetch_same_bank),
    .fetch_state     (fetch_state),
    .fetch_ap        (fetch_ap),
    .forward_select  (forward_select),
    .forward_stale   (forward_stale),
    .pair_stale      (pair_stale)
  );

  tcm_state_merge #(
    .STAMP_WIDTH (W)
  ) u_state_merge (
    .clk             (clk),
    .rst             (rst),
    .fetch_command   (fetch_command),
    .fetch_address   (fetch_address),
    .fetch_stamp     (fetch_stamp),
    .fetch_same_bank (fetch_same_bank),
    .fetch_state     (fetch_state),
    .fetch_ap        (fetch_ap),
    .forward_select  (forward_select),
    .forward_stale   (forward_stale),
    .pair_stale      (pair_stale),
    .merge_ap        (merge_ap),
    .merged_state    (merged_state),
    .merged_ap       (merged_ap),
    .seen_state      (seen_state),
    .seen_ap         (seen_ap),
    .check_command   (check_command),
    .check_address   (check_address),
    .check_stamp     (check_stamp),
    .check_same_bank (check_same_bank)
  );

  // S3 rank and bank-group state
  logic [1:0][14:0][W-1:0] primary_stamp;
  logic [1:0][14:0]        primary_fresh;
  logic [1:0]              secondary_valid;
  logic [1:0][11:0][W-1:0] secondary_stamp;
  logic [1:0][11:0]        secondary_fresh;
  logic [1:0][1:0]         refresh_violation;
  logic [1:0][31:0]        refresh_deadline;

  tcm_rank_state #(
    .STAMP_WIDTH (W)
  ) u_rank_state (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .valid             (valid),
    .command           ({command1, command0}),
    .rank              (rank),
    .rank_mask         (rank_mask),
    .bank_group        (bank_group),
    .stamp             (stamp),
    .refresh_interval  (rule_interval[RULE_REFRESH*INTERVAL_WIDTH +: INTERVAL_WIDTH]),
    .primary_stamp     (primary_stamp),
    .primary_fresh     (primary_fresh),
    .secondary_valid   (secondary_valid),
    .secondary_stamp   (secondary_stamp),
    .secondary_fresh   (secondary_fresh),
    .refresh_violation (refresh_violation),
    .refresh_deadline  (refresh_deadline)
  );

  // S4 checkers
  logic [1:0][NUM_RULES-1:0]                    violation;
  logic [1:0][NUM_RULES-1:0][MEASURE_WIDTH-1:0] measured;
  logic [1:0][NUM_RULES-1:0]                    second_rank;
  logic [1:0][3:0]                              report_command;
  logic [1:0][6:0]                              report_address;
  logic [1:0][31:0]                             report_stamp;

  for (genvar s = 0; s < SLOTS; s++) begin : g_checker
    tcm_checker #(
      .STAMP_WIDTH (W)
    ) u_checker (
      .clk               (clk),
      .rst               (rst),
      .command           (check_command[s]),
      .address           (check_address[s]),
      .stamp             (check_stamp[s]),
      .same_bank         ((s == 1) ? check_same_bank : 1'b0),
      .bank_state        (seen_state[s]),
      .bank_ap           (seen_ap[s]),
      .primary_stamp     (primary_stamp[s]),
      .primary_fresh     (primary_fresh[s]),
      .secondary_valid   (secondary_valid[s]),
      .secondary_stamp   (secondary_stamp[s]),
      .secondary_fresh   (secondary_fresh[s]),
      .refresh_violation (refresh_violation[s]),
      .refresh_deadline  (refresh_deadline[s]),
      .rule_interval     (rule_interval),
      .violation         (violation[s]),
      .measured          (measured[s]),
      .second_rank       (second_rank[s]),
      .report_command    (report_command[s]),
      .report_address    (report_address[s]),
      .report_stamp      (report_stamp[s])
    );
  end

  // S5 report
  logic                   trigger_flag;
  logic [6:0]             trigger_class;
  logic [1:0]             record_valid;
  logic [63:0]            record0;
  logic [63:0]            record1;
  logic [NUM_RULES*2-1:0] count_increment;

  tcm_report u_report (
    .clk             (clk),
    .rst             (rst),
    .violation       (violation),
    .measured        (measured),
    .second_rank     (second_rank),
    .command         (report_command),
    .address         (report_address),
    .stamp           (report_stamp),
    .trigger_flag    (trigger_flag),
    .trigger_class   (trigger_class),
    .record_valid    (record_valid),
    .record0         (record0),
    .record1         (record1),
    .count_increment (count_increment)
  );

  // S6 trigger and records
  logic [1:0] lost_increment;

  tcm_trigger u_trigger (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (trigger_rst),
    .trigger_flag  (trigger_flag),
    .trigger_class (trigger_class),
    .trig_flag     (trig_flag),
    .trig_class    (trig_class)
  );

  tcm_record_fifo u_record_fifo (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (record_rst),
    .record_valid   (record_valid),
    .record0        (record0),
    .record1        (record1),
    .lost_increment (lost_increment),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready)
  );

  // Counters
  logic [NUM_RULES*32-1:0] count_value;
  logic [31:0]             lost_value;

  tcm_counters u_counters (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .count_increment (count_increment),
    .lost_increment  (lost_increment),
    .write_enable    (count_write),
    .lost_write      (lost_write),
    .write_data      (write_data),
    .count_value     (count_value),
    .lost_value      (lost_value)
  );

  // Register port
  logic        request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  tcm_reg_port u_reg_port (
    .reg_clk          (host_clk),
    .rst              (host_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .acknowledge      (acknowledge),
    .core_rst_n       (core_rst_n),
    .read_data        (read_data)
  );

  tcm_reg_core #(
    .STAMP_WIDTH (W)
  ) u_reg_core (
    .clk              (clk),
    .rst              (rst),
    .request          (request),
    .reg_rst_n        (reg_rst_n),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .interval_write   (interval_write),
    .count_write      (count_write),
    .lost_write       (lost_write),
    .write_data       (write_data),
    .rule_interval    (rule_interval),
    .count_value      (count_value),
    .lost_value       (lost_value)
  );

endmodule
