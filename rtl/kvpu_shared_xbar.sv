module kvpu_shared_xbar
  import kvpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // cluster ports
  input  logic [3:0]   cluster_req_valid,
  output logic [3:0]   cluster_req_ready,
  input  logic [3:0]   cluster_req_write,
  input  logic [10:0]  cluster_req_addr [4],
  input  logic [127:0] cluster_req_data [4],
  output logic [3:0]   cluster_rsp_valid,
  input  logic [3:0]   cluster_rsp_ready,
  output logic [127:0] cluster_rsp_data [4],

  // AXI4 port, one credit returned for each request slot freed
  input  logic         axi_req_valid,
  input  logic         axi_req_write,
  input  logic         axi_req_lock,
  input  logic         axi_req_unlock,
  input  logic         axi_req_tag,
  input  logic [10:0]  axi_req_addr,
  input  logic [127:0] axi_req_data,
  output logic         axi_req_credit,
  output logic         axi_rsp_valid,
  output logic         axi_rsp_tag,
  output logic [127:0] axi_rsp_data,

  output logic [2:0]   cluster_grants
);

  // the assertions judge only once the reset has acted, because the reset
  // pipeline leaves registers at their power-up values for its first edges
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end


  localparam int MASTERS = 5;
  localparam int AXI_MASTER = 4;
  localparam int REQUEST_SLOTS = SHARED_REQUEST_SLOTS;
  localparam int RESPONSE_SLOTS = SHARED_RESPONSE_SLOTS;
  localparam int REQUEST_POINTER_BITS = (REQUEST_SLOTS > 2) ? 2 : 1;
  localparam int RESPONSE_POINTER_BITS = (RESPONSE_SLOTS > 4) ? 3 : 2;

  typedef struct packed {
    logic         write;
    logic         lock;
    logic         unlock;
    logic         tag;
    logic [10:0]  addr;
    logic [127:0] data;
  } request_t;

  // requests as they reach the crossbar end of the spine
  logic     arrive_valid [MASTERS];
  request_t arrive_request [MASTERS];

  // response buffer credits and queue credits returned toward the masters
  logic     response_credit_return [4];
  logic     request_slot_freed [MASTERS];

  // responses leaving the crossbar
  logic         leave_valid [MASTERS];
  logic         leave_tag [MASTERS];
  logic [127:0] leave_data [MASTERS];

  // cluster side of the spine
  for (genvar k = 0; k < 4; k++) begin : g_near

    // request receive and registered ready
    logic         near_valid;
    logic         near_write;
    logic [10:0]  near_addr;
    logic [127:0] near_data;
    logic         middle_valid;
    logic         middle_write;
    logic [10:0]  middle_addr;
    logic [127:0] middle_data;
    logic         ready_before;
    logic [3:0]   free_slots;
    logic [3:0]   free_slots_next;
    logic         slot_middle;
    logic         slot_returned;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_valid <= 1'b0;
        middle_valid <= 1'b0;
      end else begin
        near_valid <= cluster_req_valid[k];
        middle_valid <= near_valid;
      end
    end

    always_ff @(posedge clk) begin
      near_write <= cluster_req_write[k];
      near_addr <= cluster_req_addr[k];
      near_data <= cluster_req_data[k];
      middle_write <= near_write;
      middle_addr <= near_addr;
      middle_data <= near_data;
    end

    assign arrive_valid[k] = middle_valid;
    assign arrive_request[k] = '{middle_write, 1'b0, 1'b0, 1'b0, middle_addr, middle_data};

    // a slot is kept for each request that the ready already shown may bring
    assign free_slots_next = free_slots - 4'(near_valid) + 4'(slot_returned);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_slots <= 4'(REQUEST_SLOTS);
        cluster_req_ready[k] <= 1'b0;
        ready_before <= 1'b0;
        slot_middle <= 1'b0;
        slot_returned <= 1'b0;
      end else begin
        free_slots <= free_slots_next;
        cluster_req_ready[k] <= free_slots_next > (4'(cluster_req_ready[k]) + 4'(ready_before));
        ready_before <= cluster_req_ready[k];
        slot_middle <= request_slot_freed[k];
        slot_returned <= slot_middle;
      end
    end

    // response buffer at the cluster pins
    logic         rsp_middle_valid;
    logic [127:0] rsp_middle_data;
    logic [127:0] rsp_entries [RESPONSE_SLOTS];
    logic [RESPONSE_POINTER_BITS-1:0] rsp_write_pointer;
    logic [RESPONSE_POINTER_BITS-1:0] rsp_read_pointer;
    logic [3:0]   rsp_count;
    logic         rsp_pop;
    logic         credit_near;
    logic         credit_middle;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_middle_valid <= 1'b0;
      end else begin
        rsp_middle_valid <= leave_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      rsp_middle_data <= leave_data[k];
    end

    assign rsp_pop = (rsp_count != 4'd0) && cluster_rsp_ready[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_write_pointer <= '0;
        rsp_read_pointer <= '0;
        rsp_count <= '0;
        cluster_rsp_valid[k] <= 1'b0;
        credit_near <= 1'b0;
        credit_middle <= 1'b0;
        response_credit_return[k] <= 1'b0;
      end else begin
        if (rsp_middle_valid) begin
          rsp_write_pointer <= rsp_write_pointer + 1'b1;
        end
        if (rsp_pop) begin
          rsp_read_pointer <= rsp_read_pointer + 1'b1;
        end
        rsp_count <= rsp_count + 4'(rsp_middle_valid) - 4'(rsp_pop);
        cluster_rsp_valid[k] <= rsp_pop;
        credit_near <= rsp_pop;
        credit_middle <= credit_near;
        response_credit_return[k] <= credit_middle;
      end
    end

    always_ff @(posedge clk) begin
      if (rsp_middle_valid) begin
        rsp_entries[rsp_write_pointer] <= rsp_middle_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(rsp_middle_valid && rsp_count == 4'(RESPONSE_SLOTS)));
      end
    end

    always_ff @(posedge clk) begin
      cluster_rsp_data[k] <= rsp_entries[rsp_read_pointer];
    end
  end

  // AXI4 port side of the spine
  logic         axi_middle_valid;
  request_t     axi_middle_request;

  // the AXI4 port registers what it receives at its own end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_middle_valid <= 1'b0;
      axi_req_credit <= 1'b0;
      axi_rsp_valid <= 1'b0;
    end else begin
      axi_middle_valid <= axi_req_valid;
      axi_req_credit <= request_slot_freed[AXI_MASTER];
      axi_rsp_valid <= leave_valid[AXI_MASTER];
    end
  end

  always_ff @(posedge clk) begin
    axi_middle_request.write <= axi_req_write;
    axi_middle_request.lock <= axi_req_lock;
    axi_middle_request.unlock <= axi_req_unlock;
    axi_middle_request.tag <= axi_req_tag;
    axi_middle_request.addr <= axi_req_addr;
    axi_middle_request.data <= axi_req_data;
    axi_rsp_tag <= leave_tag[AXI_MASTER];
    axi_rsp_data <= leave_data[AXI_MASTER];
  end

  assign arrive_valid[AXI_MASTER] = axi_middle_valid;
  assign arrive_request[AXI_MASTER] = axi_middle_request;

  // request queues, the head of each is in arbitration
  logic [MASTERS-1:0] head_valid;
  request_t           head_request [MASTERS];
  logic [SHARED_BANKS-1:0] head_bank [MASTERS];
  logic [MASTERS-1:0] eligible;
  logic [MASTERS-1:0] granted;

  for (genvar m = 0; m < MASTERS; m++) begin : g_queue
    request_t                        entries [REQUEST_SLOTS];
    logic [SHARED_BANKS-1:0]         entry_bank [REQUEST_SLOTS];
    logic [REQUEST_POINTER_BITS-1:0] write_pointer;
    logic [REQUEST_POINTER_BITS-1:0] read_pointer;
    logic [2:0]                      count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        request_slot_freed[m] <= 1'b0;
      end else begin
        if (arrive_valid[m]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (granted[m]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + 3'(arrive_valid[m]) - 3'(granted[m]);
        request_slot_freed[m] <= granted[m];
      end
    end

    always_ff @(posedge clk) begin
      if (arrive_valid[m]) begin
        entries[write_pointer] <= arrive_request[m];
        entry_bank[write_pointer] <= SHARED_BANKS'(1) << arrive_request[m].addr[2:0];
      end
    end

    assign head_valid[m] = count != 3'd0;
    assign head_request[m] = entries[read_pointer];
    assign head_bank[m] = entry_bank[read_pointer];

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(arrive_valid[m] && count == 3'(REQUEST_SLOTS)));
      end
    end
  end

  // response buffer credits of the clusters; the AXI4 port reserves its
  // own space before it sends a request
  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic [3:0] credits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 4'(RESPONSE_SLOTS);
      end else begin
        credits <= credits - 4'(granted[k]) + 4'(response_credit_return[k]);
      end
    end

    assign eligible[k] = head_valid[k] && credits != 4'd0;
  end

  assign eligible[AXI_MASTER] = head_valid[AXI_MASTER];

  // bank arbitration and macros
  logic [MASTERS-1:0] bank_grant [SHARED_BANKS];
  logic [MASTERS-1:0] stage3_master [SHARED_BANKS];
  logic               stage3_tag [SHARED_BANKS];
  logic [127:0]       stage3_data [SHARED_BANKS];

  for (genvar b = 0; b < SHARED_BANKS; b++) begin : g_bank
    logic [MASTERS-1:0] request;
    logic [MASTERS-1:0] above_last;
    logic [MASTERS-1:0] request_above;
    logic [MASTERS-1:0] grant;
    logic [MASTERS-1:0] last;
    logic               locked;
    request_t           chosen;

    for (genvar m = 0; m < MASTERS; m++) begin : g_request
      assign request[m] = eligible[m] && head_bank[m][b] && (!locked || m == AXI_MASTER);
    end

    // round robin from the master after the last one granted
    assign above_last = ~((last << 1) - 5'd1);
    assign request_above = request & above_last;
    assign grant = (request_above != '0) ? (request_above & (~request_above + 5'd1)) : (request & (~request + 5'd1));
    assign bank_grant[b] = grant;

    always_comb begin
      chosen = '0;
      for (int m = 0; m < MASTERS; m++) begin
        chosen = chosen | (grant[m] ? head_request[m] : '0);
      end
    end

    // macro inputs
    logic               enable;
    logic               write;
    logic [7:0]         row;
    logic [127:0]       write_data;
    logic [MASTERS-1:0] stage1_master;
    logic               stage1_tag;
    logic [MASTERS-1:0] stage2_master;
    logic               stage2_tag;
    logic [127:0]       read_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= 5'b00001;
        locked <= 1'b0;
        enable <= 1'b0;
        stage1_master <= '0;
        stage2_master <= '0;
        stage3_master[b] <= '0;
      end else begin
        if (grant != '0) begin
          last <= grant;
        end
        if (grant[AXI_MASTER] && chosen.lock) begin
          locked <= 1'b1;
        end else if (grant[AXI_MASTER] && chosen.unlock) begin
          locked <= 1'b0;
        end
        enable <= grant != '0;
        stage1_master <= grant;
        stage2_master <= stage1_master;
        stage3_master[b] <= stage2_master;
      end
    end

    always_ff @(posedge clk) begin
      write <= chosen.write;
      row <= chosen.addr[10:3];
      write_data <= chosen.data;
      stage1_tag <= chosen.tag;
      stage2_tag <= stage1_tag;
      stage3_tag[b] <= stage2_tag;
    end

    kvpu_shared_bank u_bank (
      .clk(clk),
      .enable(enable),
      .write(write),
      .row(row),
      .write_data(write_data),
      .read_data(read_data)
    );

    // macro output straight into a register
    always_ff @(posedge clk) begin
      stage3_data[b] <= read_data;
    end
  end

  // grants and responses per master; a master is granted at most once a
  // cycle, so at most one bank answers it in any cycle
  for (genvar m = 0; m < MASTERS; m++) begin : g_response
    logic [SHARED_BANKS-1:0] grant_by_bank;
    logic [SHARED_BANKS-1:0] answer_by_bank;
    logic                    answer_tag;
    logic [127:0]            answer_data;

    for (genvar b = 0; b < SHARED_BANKS; b++) begin : g_bank_bit
      assign grant_by_bank[b] = bank_grant[b][m];
      assign answer_by_bank[b] = stage3_master[b][m];
    end

    assign granted[m] = grant_by_bank != '0;

    always_comb begin
      answer_tag = 1'b0;
      answer_data = '0;
      for (int b = 0; b < SHARED_BANKS; b++) begin
        answer_tag = answer_tag | (answer_by_bank[b] & stage3_tag[b]);
        answer_data = answer_data | (answer_by_bank[b] ? stage3_data[b] : 128'd0);
      end
    end

    // the bank read registers are the crossbar end of the spine
    assign leave_valid[m] = answer_by_bank != '0;
    assign leave_tag[m] = answer_tag;
    assign leave_data[m] = answer_data;
  end

  // cluster grants for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_grants <= '0;
    end else begin
      cluster_grants <= 3'(granted[0]) + 3'(granted[1]) + 3'(granted[2]) + 3'(granted[3]);
    end
  end

endmodule
