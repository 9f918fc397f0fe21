module kvpu_dispatch
  import kvpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // operation link
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [127:0] op_data,

  // control and status
  input  logic [3:0]   cluster_enable,
  output logic [3:0]   cluster_status,
  output logic [3:0]   cluster_error,
  output logic         op_waiting,
  output logic         op_taken,

  // cluster ports
  output logic [3:0]   cluster_op_valid,
  input  logic [3:0]   cluster_op_ready,
  output logic [127:0] cluster_op_data [4],
  input  logic [3:0]   cluster_busy,
  input  logic [3:0]   cluster_error_flag
);

  localparam int LINK_DEPTH = 4;
  localparam int QUEUE_SLOTS = 6;
  localparam int GUARD_CYCLES = 6;

  typedef logic [OP_USED_BITS-1:0] op_t;

  // link input registers
  logic link_valid;
  op_t  link_data;
  logic link_ready_seen;
  logic link_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_ready_seen <= 1'b0;
    end else begin
      link_valid <= op_valid;
      link_ready_seen <= op_ready;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= op_data[OP_USED_BITS-1:0];
  end

  assign link_push = link_valid && link_ready_seen;
  assign op_taken = link_push;

  // link skid queue
  op_t        link_entries [LINK_DEPTH];
  logic [1:0] link_write_pointer;
  logic [1:0] link_read_pointer;
  logic [2:0] link_count;
  logic [2:0] link_count_next;
  logic       link_pop;
  op_t        head;

  assign head = link_entries[link_read_pointer];
  assign link_count_next = link_count + 3'(link_push) - 3'(link_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write_pointer <= '0;
      link_read_pointer <= '0;
      link_count <= '0;
      op_ready <= 1'b0;
    end else begin
      if (link_push) begin
        link_write_pointer <= link_write_pointer + 2'd1;
      end
      if (link_pop) begin
        link_read_pointer <= link_read_pointer + 2'd1;
      end
      link_count <= link_count_next;
      // one more transfer may still arrive on the ready already shown
      op_ready <= (link_count_next + 3'(op_ready)) <= 3'(LINK_DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (link_push) begin
      link_entries[link_write_pointer] <= link_data;
    end
  end

  assign op_waiting = (link_count != 3'd0) || link_push;

  // the assertions judge only once the reset has acted, because the reset
  // pipeline leaves registers at their power-up values for its first edges
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(link_push && link_count == 3'(LINK_DEPTH)));
    end
  end

  // issue to every named cluster at once
  logic [3:0] credit_available;
  logic [3:0] target;
  logic       accept;
  logic [3:0] deliver_valid;
  op_t        deliver_data;

  assign target = head[OP_MASK_LSB +: 4] & cluster_enable;
  assign accept = (link_count != 3'd0) && ((target & ~credit_available) == 4'd0);
  assign link_pop = accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_valid <= '0;
    end else begin
      deliver_valid <= accept ? target : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    deliver_data <= head;
  end

  // spine middle, one data copy for each side
  logic [3:0] middle_valid;
  op_t        middle_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= '0;
    end else begin
      middle_valid <= deliver_valid;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    always_ff @(posedge clk) begin
      middle_data[side] <= deliver_data;
    end
  end

  // cluster queues at the cluster pins
  logic [3:0] return_credit;
  logic [3:0] return_pending;
  logic [3:0] return_busy;
  logic [3:0] return_error;

  for (genvar k = 0; k < 4; k++) begin : g_cluster
    op_t        entries [QUEUE_SLOTS];
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] count;
    logic       pop;
    op_t        queue_head;
    logic       busy_seen;
    logic       error_seen;
    logic       pending;
    logic       pending_next;
    logic       busy_after;
    logic [2:0] guard;

    assign pop = (count != 4'd0) && cluster_op_ready[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        cluster_op_valid[k] <= 1'b0;
      end else begin
        if (middle_valid[k]) begin
          write_pointer <= (write_pointer == 3'(QUEUE_SLOTS - 1)) ? 3'd0 : write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == 3'(QUEUE_SLOTS - 1)) ? 3'd0 : read_pointer + 3'd1;
        end
        count <= count + 4'(middle_valid[k]) - 4'(pop);
        cluster_op_valid[k] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (middle_valid[k]) begin
        entries[write_pointer] <= middle_data[k % 2];
      end
    end

    // six slots, so the pointer never reaches 6 or 7
    always_comb begin
      queue_head = entries[0];
      for (int i = 1; i < QUEUE_SLOTS; i++) begin
        if (read_pointer == 3'(i)) begin
          queue_head = entries[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      cluster_op_data[k][OP_USED_BITS-1:0] <= queue_head;
    end

    assign cluster_op_data[k][127:OP_USED_BITS] = '0;

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(middle_valid[k] && count == 4'(QUEUE_SLOTS)));
      end
    end

    // pending flag
    // busy is trusted only after the guard, which covers the cluster's own
    // latency from taking an operation to raising busy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_seen <= 1'b0;
        error_seen <= 1'b0;
        pending <= 1'b0;
        busy_after <= 1'b0;
        guard <= '0;
      end else begin
        busy_seen <= cluster_busy[k];
        error_seen <= cluster_error_flag[k];
        pending <= pending_next;
        if (pop) begin
          guard <= 3'(GUARD_CYCLES);
          busy_after <= 1'b0;
        end else begin
          if (guard != 3'd0) begin
            guard <= guard - 3'd1;
          end
          if (busy_seen) begin
            busy_after <= 1'b1;
          end
        end
      end
    end

    always_comb begin
      pending_next = pending;
      if (pop) begin
        pending_next = 1'b1;
      end else if (pending && guard == 3'd0 && busy_after && !busy_seen) begin
        pending_next = 1'b0;
      end
    end

    // status travels with the credit so neither overtakes the other
    logic near_credit;
    logic near_pending;
    logic near_busy;
    logic near_error;
    logic middle_credit;
    logic middle_pending;
    logic middle_busy;
    logic middle_error;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_credit <= 1'b0;
        near_pending <= 1'b0;
        near_busy <= 1'b0;
        near_error <= 1'b0;
        middle_credit <= 1'b0;
        middle_pending <= 1'b0;
        middle_busy <= 1'b0;
        middle_error <= 1'b0;
        return_credit[k] <= 1'b0;
        return_pending[k] <= 1'b0;
        return_busy[k] <= 1'b0;
        return_error[k] <= 1'b0;
      end else begin
        near_credit <= pop;
        near_pending <= pending_next;
        near_busy <= busy_seen;
        near_error <= error_seen;
        middle_credit <= near_credit;
        middle_pending <= near_pending;
        middle_busy <= near_busy;
        middle_error <= near_error;
        return_credit[k] <= middle_credit;
        return_pending[k] <= middle_pending;
        return_busy[k] <= middle_busy;
        return_error[k] <= middle_error;
      end
    end

    // credits for the queue slots
    logic [3:0] credits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 4'(QUEUE_SLOTS);
      end else begin
        credits <= credits - 4'(accept && target[k]) + 4'(return_credit[k]);
      end
    end

    // a credit on its way in counts at once
    assign credit_available[k] = credits != 4'd0 || return_credit[k];
    assign cluster_status[k] = (credits != 4'(QUEUE_SLOTS)) || return_pending[k] || return_busy[k];
    assign cluster_error[k] = return_error[k];
  end

endmodule
