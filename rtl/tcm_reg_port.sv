// Register port, reg_clk side of the four-phase handshake into the core domain.
// An accepted request is held in access_* and signalled by the request level.
// The core performs it and raises its acknowledge level, we answer the host
// with reg_ack, and the request falls three cycles later unless the core is
// then seen in reset. In that case the request stays up until three cycles
// after the reset is no longer seen, and the core performs the access again
// meanwhile, so a core reset that lands before reg_ack never loses a write.
// The core drops its acknowledge only after the request falls.
module tcm_reg_port (
  input  logic        reg_clk,
  input  logic        rst,

  // Host side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side, request and qualified data
  output logic        request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,

  // Core side, asynchronous levels and qualified read data
  input  logic        acknowledge,
  input  logic        core_rst_n,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CONFIRM,
    REPEAT,
    RELEASE
  } state_t;

  state_t state;
  logic   host_ack;
  logic   acknowledge_synced;
  logic   core_released;
  logic   core_reset_synced;
  logic   offered;
  logic   accept;
  logic [1:0] confirm_count;

  // Synchronizers
  tcm_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // The core reset is taken at its port, so that a reset asserted up to the
  // end of the reg_ack cycle is still seen while the request is held
  tcm_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(reg_clk),
    .data_in(core_rst_n),
    .data_out(core_released)
  );

  assign core_reset_synced = ~core_released;

  // A new request waits until the core has dropped its acknowledge
  assign offered = (state == IDLE || state == RELEASE) && reg_req && !acknowledge_synced;
  assign accept = offered && !rst;

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      state <= IDLE;
      confirm_count <= 2'd0;
      request <= 1'b0;
      host_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      host_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_synced && !core_reset_synced) begin
            state <= CONFIRM;
            confirm_count <= 2'd0;
            host_ack <= 1'b1;
            reg_rdata <= read_data;
          end
        end
        // Three more samples cover the synchronizer delay of the core reset
        // state up to the end of the reg_ack cycle
        CONFIRM: begin
          if (core_reset_synced) begin
            state <= REPEAT;
          end else if (confirm_count == 2'd2) begin
            state <= RELEASE;
            request <= 1'b0;
          end else begin
            confirm_count <= confirm_count + 2'd1;
          end
        end
        REPEAT: begin
          if (acknowledge_synced && !core_reset_synced) begin
            state <= CONFIRM;
            confirm_count <= 2'd0;
          end
        end
        RELEASE: begin
          if (accept) begin
            state <= REQUEST;
            request <= 1'b1;
          end else if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Access loaded with every offered request and held until the next one.
  // The load ignores the reset, which rises at any time, so a reset that
  // falls just before the accepting edge can miss the request register but
  // never leaves a partly loaded word behind a raised request.
  always_ff @(posedge reg_clk) begin
    if (offered) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // Port gate, low from the moment the reset port falls
  tcm_port_gate #(.WIDTH(1)) u_ack_gate (
    .data_in(host_ack),
    .enable(~rst),
    .data_out(reg_ack)
  );

endmodule
