// Record FIFO and drain onto the rec_* stream. Slot 0 records go to macro
// FIFO 0 and slot 1 records to FIFO 1, and a flop queue keeps one bit per
// stored record that says which FIFO holds the next one in pair order. The
// drain reads one record per cycle from the FIFO named at the queue head into
// a two-entry prefetch buffer, which covers the macro read latency, and the
// port registers load from it whenever rec_valid is low or rec_ready is high.
module tcm_record_fifo
  import tcm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,

  // S5 records, written at the S6 edge
  input  logic [1:0]              record_valid,
  input  logic [RECORD_WIDTH-1:0] record0,
  input  logic [RECORD_WIDTH-1:0] record1,

  // Records dropped on a full FIFO, for LOST
  output logic [1:0]              lost_increment,

  // Record stream
  output logic                    rec_valid,
  output logic [RECORD_WIDTH-1:0] rec_data,
  input  logic                    rec_ready
);

  localparam int DEPTH = 128;
  localparam int ORDER_DEPTH = 2 * DEPTH;

  // Write side
  logic [1:0]              full;
  logic [1:0]              keep;
  logic [1:0]              drop;
  logic                    lost_pending;
  logic                    lost_before_slot1;
  logic [RECORD_WIDTH-1:0] write_data [2];
  logic [6:0]              write_pointer [2];

  // Read side
  logic [6:0]              read_pointer [2];
  logic [7:0]              fifo_count [2];
  logic [RECORD_WIDTH-1:0] read_data [2];
  logic [1:0]              read_enable;

  // Order queue
  logic [ORDER_DEPTH-1:0]  order_queue;
  logic [8:0]              order_count;
  logic                    order_nonempty;
  logic [1:0]              push_count;
  logic                    push_first;
  logic [ORDER_DEPTH:0]    count_is;
  logic [8:0]              order_count_next;

  // Drain
  logic                    issue;
  logic                    landing_valid;
  logic                    landing_fifo;
  logic [RECORD_WIDTH-1:0] landing_data;
  logic [RECORD_WIDTH-1:0] buffer0;
  logic [RECORD_WIDTH-1:0] buffer1;
  logic [1:0]              buffer_count;
  logic                    ready_buffered;
  logic                    port_load;
  logic                    valid_n;
  logic [RECORD_WIDTH-1:0] data_n;

  // Full FIFOs drop, the lost flag rides on the next record kept
  for (genvar f = 0; f < 2; f++) begin : g_full
    assign full[f] = fifo_count[f][7];
  end

  assign keep = record_valid & ~full;
  assign drop = record_valid & full;
  assign lost_increment = {drop[0] & drop[1], drop[0] ^ drop[1]};
  assign lost_before_slot1 = drop[0] | (lost_pending & ~keep[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_pending <= 1'b0;
    end else begin
      lost_pending <= drop[1] | (lost_before_slot1 & ~keep[1]);
    end
  end

  assign write_data[0] = {record0[RECORD_WIDTH-1:REC_LOST+1], record0[REC_LOST] | lost_pending, record0[REC_LOST-1:0]};
  assign write_data[1] = {record1[RECORD_WIDTH-1:REC_LOST+1], record1[REC_LOST] | lost_before_slot1, record1[REC_LOST-1:0]};

  // Macros and their pointers
  for (genvar f = 0; f < 2; f++) begin : g_fifo
    assign read_enable[f] = issue && (order_queue[0] == 1'(f));

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[f] <= '0;
        read_pointer[f] <= '0;
        fifo_count[f] <= '0;
      end else begin
        write_pointer[f] <= write_pointer[f] + 7'(keep[f]);
        read_pointer[f] <= read_pointer[f] + 7'(read_enable[f]);
        fifo_count[f] <= fifo_count[f] + 8'(keep[f]) - 8'(read_enable[f]);
      end
    end
  end

  tcm_sram_128x64 u_fifo0 (
    .clk(clk),
    .write_enable(keep[0]),
    .write_address(write_pointer[0]),
    .write_data(write_data[0]),
    .read_enable(read_enable[0]),
    .read_address(read_pointer[0]),
    .read_data(read_data[0])
  );

  tcm_sram_128x64 u_fifo1 (
    .clk(clk),
    .write_enable(keep[1]),
    .write_address(write_pointer[1]),
    .write_data(write_data[1]),
    .read_enable(read_enable[1]),
    .read_address(read_pointer[1]),
    .read_data(read_data[1])
  );

  // Order queue, a shift register with its head at bit 0. A pair pushes
  // 0 for its slot 0 record and 1 for its slot 1 record, in that order.
  assign push_count = 2'(keep[0]) + 2'(keep[1]);
  assign push_first = ~keep[0];
  assign order_count_next = order_count + 9'(push_count) - 9'(issue);

  for (genvar k = 0; k <= ORDER_DEPTH; k++) begin : g_count_decode
    assign count_is[k] = (order_count == 9'(k));
  end

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    logic tail_here;
    logic second_here;
    logic shifted;

    assign tail_here = issue ? count_is[i+1] : count_is[i];
    // An issue needs a queued record, so the head is never a second push
    if (i == 0) begin : g_head
      assign second_here = 1'b0;
    end else begin : g_body
      assign second_here = issue ? count_is[i] : count_is[i-1];
    end
    if (i == ORDER_DEPTH - 1) begin : g_last
      assign shifted = issue ? 1'b0 : order_queue[i];
    end else begin : g_inner
      assign shifted = issue ? order_queue[i+1] : order_queue[i];
    end

    always_ff @(posedge clk) begin
      if (tail_here && push_count != 2'd0) begin
        order_queue[i] <= push_first;
      end else if (second_here && push_count == 2'd2) begin
        order_queue[i] <= 1'b1;
      end else begin
        order_queue[i] <= shifted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
      order_nonempty <= 1'b0;
    end else begin
      order_count <= order_count_next;
      order_nonempty <= (order_count_next != 9'd0);
    end
  end

  // Issue while the prefetch buffer can take everything already in flight
  assign issue = order_nonempty && (buffer_count == 2'd0 || (buffer_count == 2'd1 && !landing_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    landing_fifo <= order_queue[0];
  end

  assign landing_data = landing_fifo ? read_data[1] : read_data[0];

  // rec_ready goes unregistered into the load enable. A registered ready
  // would send a record twice.
  tcm_port_buffer #(.WIDTH(1)) u_ready_buffer (
    .data_in(rec_ready),
    .data_out(ready_buffered)
  );

  // No load while the port reset holds rec_valid low, so that no record
  // leaves the port registers unseen
  assign port_load = (valid_n | ready_buffered) & ~port_rst;

  // Prefetch buffer, oldest in buffer0
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count + 2'(landing_valid) - 2'(port_load && (buffer_count != 2'd0 || landing_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_count == 2'd0) begin
      buffer0 <= landing_data;
    end else if (port_load) begin
      buffer0 <= (buffer_count == 2'd1) ? landing_data : buffer1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_count == 2'd1) begin
      buffer1 <= landing_data;
    end
  end

  // Port registers, holding the complement so that the port buffer and gate
  // hang straight off the QN outputs of the kit's scan flops
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_n <= 1'b1;
    end else if (port_load) begin
      valid_n <= (buffer_count == 2'd0) && !landing_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      data_n <= ~((buffer_count != 2'd0) ? buffer0 : landing_data);
    end
  end

  tcm_port_gate #(.WIDTH(1)) u_valid_gate (
    .data_in(~valid_n),
    .enable(~port_rst),
    .data_out(rec_valid)
  );

  tcm_port_buffer #(.WIDTH(RECORD_WIDTH)) u_data_buffer (
    .data_in(~data_n),
    .data_out(rec_data)
  );

endmodule
