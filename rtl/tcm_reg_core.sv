// Register port, core side. A request level seen through the synchronizer
// starts one access: the held address and data are copied, decoded, the
// write strobe or the read select is registered, and the read data is
// registered with the acknowledge level. The acknowledge drops when the
// request does. Nothing starts while the reg domain is seen in reset.
// A core reset keeps a raised acknowledge while the request is still seen,
// and the access is then performed again without loading the read data.
module tcm_reg_core
  import tcm_pkg::*;
#(
  parameter int STAMP_WIDTH = 14
) (
  input  logic                                clk,
  input  logic                                rst,

  // Reg side, asynchronous levels and qualified data
  input  logic                                request,
  input  logic                                reg_rst_n,
  input  logic                                access_write,
  input  logic [9:0]                          access_address,
  input  logic [31:0]                         access_wdata,

  // Reg side, returned levels and qualified read data
  output logic                                acknowledge,
  output logic [31:0]                         read_data,

  // Rule table and counters
  output logic [NUM_RULES-1:0]                interval_write,
  output logic [NUM_RULES-1:0]                count_write,
  output logic                                lost_write,
  output logic [31:0]                         write_data,
  input  logic [NUM_RULES*INTERVAL_WIDTH-1:0] rule_interval,
  input  logic [NUM_RULES*32-1:0]             count_value,
  input  logic [31:0]                         lost_value
);

  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'(NUM_RULES), 3'd0, 5'(STAMP_WIDTH)};

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    READ,
    DONE
  } state_t;

  state_t                state;
  logic                  request_synced;
  logic                  reg_released;
  logic                  start;

  logic                  write_q;
  logic [9:0]            address_q;

  logic                  rule_in_range;
  logic                  hit_id;
  logic                  hit_config;
  logic                  hit_lost;
  logic                  hit_interval;
  logic                  hit_count;
  logic [NUM_RULES-1:0]  rule_decoded;

  logic                  select_id;
  logic                  select_config;
  logic                  select_lost;
  logic                  select_interval;
  logic                  select_count;
  logic [NUM_RULES-1:0]  rule_select;

  logic [INTERVAL_WIDTH-1:0] interval_pick;
  logic [31:0]           count_pick;
  logic [INTERVAL_WIDTH-1:0] interval_or;
  logic [31:0]           count_or;

  // Synchronizers
  tcm_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_synced)
  );

  // The reg reset is taken at its port, so no access starts once it is
  // asserted, whether it or the falling request crosses first
  tcm_sync #(.WIDTH(1)) u_reg_reset_sync (
    .clk(clk),
    .data_in(reg_rst_n),
    .data_out(reg_released)
  );

  assign start = (state == IDLE) && request_synced && reg_released;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      // A false low would let the reg side take the next request while a
      // repeat of this one raises the acknowledge again
      if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end else if (!request_synced) begin
            acknowledge <= 1'b0;
          end
        end
        DECODE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          state <= READ;
        end
        READ: begin
          state <= DONE;
          acknowledge <= 1'b1;
        end
        DONE: begin
          if (!request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Copy of the held access
  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= access_write;
      address_q <= access_address;
      write_data <= access_wdata;
    end
  end

  // Address decode
  assign rule_in_range = (address_q[7:5] == 3'd0) && (address_q[4:0] < 5'(NUM_RULES));
  assign hit_id = (address_q == ADDR_ID);
  assign hit_config = (address_q == ADDR_CONFIG);
  assign hit_lost = (address_q == ADDR_LOST);
  assign hit_interval = (address_q[9:8] == ADDR_INTERVAL_BASE[9:8]) && rule_in_range;
  assign hit_count = (address_q[9:8] == ADDR_COUNT_BASE[9:8]) && rule_in_range;

  for (genvar n = 0; n < NUM_RULES; n++) begin : g_decode
    assign rule_decoded[n] = (address_q[4:0] == 5'(n));
  end

  // Registered selects and write strobes, one cycle each
  always_ff @(posedge clk) begin
    if (rst) begin
      interval_write <= '0;
      count_write <= '0;
      lost_write <= 1'b0;
    end else if (state == DECODE) begin
      interval_write <= rule_decoded & {NUM_RULES{write_q && hit_interval}};
      count_write <= rule_decoded & {NUM_RULES{write_q && hit_count}};
      lost_write <= write_q && hit_lost;
    end else begin
      interval_write <= '0;
      count_write <= '0;
      lost_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      select_id <= hit_id;
      select_config <= hit_config;
      select_lost <= hit_lost;
      select_interval <= hit_interval;
      select_count <= hit_count;
      rule_select <= rule_decoded;
    end
  end

  // Read, first stage: one rule's interval and counter
  always_comb begin
    interval_or = '0;
    count_or = '0;
    for (int n = 0; n < NUM_RULES; n++) begin
      interval_or = interval_or | (rule_interval[n*INTERVAL_WIDTH +: INTERVAL_WIDTH] & {INTERVAL_WIDTH{rule_select[n]}});
      count_or = count_or | (count_value[n*32 +: 32] & {32{rule_select[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      interval_pick <= interval_or;
      count_pick <= count_or;
    end
  end

  // Read, second stage: register select, 0 for a write or a free address.
  // A repeat leaves the read data alone, since the reg side may be taking it.
  always_ff @(posedge clk) begin
    if (state == READ && !acknowledge) begin
      if (write_q) begin
        read_data <= '0;
      end else if (select_id) begin
        read_data <= BLOCK_ID;
      end else if (select_config) begin
        read_data <= CONFIG_VALUE;
      end else if (select_lost) begin
        read_data <= lost_value;
      end else if (select_interval) begin
        read_data <= 32'(interval_pick);
      end else if (select_count) begin
        read_data <= count_pick;
      end else begin
        read_data <= '0;
      end
    end
  end

endmodule
