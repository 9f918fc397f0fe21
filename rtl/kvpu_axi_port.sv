module kvpu_axi_port
  import kvpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // write address
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  // write data
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,

  // write response
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  // read address
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  // read data
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // shared memory
  output logic         smem_req_valid,
  output logic         smem_req_write,
  output logic         smem_req_lock,
  output logic         smem_req_unlock,
  output logic         smem_req_tag,
  output logic [10:0]  smem_req_addr,
  output logic [127:0] smem_req_data,
  input  logic         smem_req_credit,
  input  logic         smem_rsp_valid,
  input  logic         smem_rsp_tag,
  input  logic [127:0] smem_rsp_data,

  // status and events
  output logic         burst_active,
  output logic         read_beat_sent,
  output logic         write_beat_taken,
  output logic         decerr_sent
);

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_WRAP = 2'd2;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam int ORDER_DEPTH = 16;
  localparam int READ_SLOTS = 4;

  typedef struct packed {
    logic [3:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } address_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
  } write_t;

  // next beat address under the AXI4 burst rules, from the beat size in bytes (step) and
  // step - 1 (low_mask), both set when the burst starts
  function automatic logic [31:0] next_address(
    input logic [31:0] addr,
    input logic [7:0]  step,
    input logic [7:0]  low_mask,
    input logic [1:0]  burst,
    input logic [7:0]  wrap_mask
  );
    logic [31:0] aligned;
    logic [31:0] sum;
    aligned = addr & ~{24'd0, low_mask};
    sum = aligned + {24'd0, step};
    if (burst == BURST_FIXED) begin
      next_address = addr;
    end else if (burst == BURST_WRAP) begin
      next_address = {addr[31:8], (addr[7:0] & ~wrap_mask) | (sum[7:0] & wrap_mask)};
    end else begin
      next_address = sum;
    end
  endfunction

  // a WRAP burst of another length runs as INCR, so its mask stays zero
  function automatic logic [7:0] wrap_mask_of(
    input logic [7:0] len,
    input logic [2:0] size,
    input logic [1:0] burst
  );
    logic [8:0] bytes;
    bytes = 9'(len + 8'd1) << size;
    if (burst == BURST_WRAP && (len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15)) begin
      wrap_mask_of = 8'(bytes - 9'd1);
    end else begin
      wrap_mask_of = 8'd0;
    end
  endfunction

  function automatic logic [1:0] burst_of(
    input logic [7:0] len,
    input logic [1:0] burst
  );
    if (burst == BURST_WRAP && !(len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15)) begin
      burst_of = 2'd1;
    end else begin
      burst_of = burst;
    end
  endfunction

  // write address channel
  logic       aw_port_valid;
  address_t   aw_port_data;
  logic       aw_ready_seen;
  logic       aw_push;
  logic       aw_pop;
  address_t   aw_entries [4];
  logic [1:0] aw_write_pointer;
  logic [1:0] aw_read_pointer;
  logic [2:0] aw_count;
  logic [2:0] aw_count_next;
  logic       aw_nonempty;
  logic       aw_pop_counted;
  address_t   aw_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_port_valid <= 1'b0;
      aw_ready_seen <= 1'b0;
    end else begin
      aw_port_valid <= axi_awvalid;
      aw_ready_seen <= axi_awready;
    end
  end

  always_ff @(posedge clk) begin
    aw_port_data <= '{axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
  end

  assign aw_push = aw_port_valid && aw_ready_seen;
  assign aw_count_next = aw_count + 3'(aw_push) - 3'(aw_pop_counted);
  assign aw_head = aw_entries[aw_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_write_pointer <= '0;
      aw_read_pointer <= '0;
      aw_count <= '0;
      aw_nonempty <= 1'b0;
      axi_awready <= 1'b0;
    end else begin
      if (aw_push) begin
        aw_write_pointer <= aw_write_pointer + 2'd1;
      end
      if (aw_pop) begin
        aw_read_pointer <= aw_read_pointer + 2'd1;
      end
      aw_count <= aw_count_next;
      aw_nonempty <= aw_count_next != 3'd0;
      axi_awready <= (aw_count_next + 3'(axi_awready)) <= 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_push) begin
      aw_entries[aw_write_pointer] <= aw_port_data;
    end
  end

  // write data channel
  logic       w_port_valid;
  write_t     w_port_data;
  logic       w_ready_seen;
  logic       w_push;
  logic       w_pop;
  write_t     w_entries [4];
  logic [1:0] w_write_pointer;
  logic [1:0] w_read_pointer;
  logic [2:0] w_count;
  logic [2:0] w_count_next;
  write_t     w_head;
  logic [3:0] w_entry_empty;
  logic [3:0] w_entry_full;
  logic       w_head_empty;
  logic       w_head_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_port_valid <= 1'b0;
      w_ready_seen <= 1'b0;
    end else begin
      w_port_valid <= axi_wvalid;
      w_ready_seen <= axi_wready;
    end
  end

  always_ff @(posedge clk) begin
    w_port_data <= '{axi_wdata, axi_wstrb};
  end

  assign w_push = w_port_valid && w_ready_seen;
  assign w_count_next = w_count + 3'(w_push) - 3'(w_pop);
  assign w_head = w_entries[w_read_pointer];
  assign w_head_empty = w_entry_empty[w_read_pointer];
  assign w_head_full = w_entry_full[w_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write_pointer <= '0;
      w_read_pointer <= '0;
      w_count <= '0;
      axi_wready <= 1'b0;
    end else begin
      if (w_push) begin
        w_write_pointer <= w_write_pointer + 2'd1;
      end
      if (w_pop) begin
        w_read_pointer <= w_read_pointer + 2'd1;
      end
      w_count <= w_count_next;
      axi_wready <= (w_count_next + 3'(axi_wready)) <= 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (w_push) begin
      w_entries[w_write_pointer] <= w_port_data;
      w_entry_empty[w_write_pointer] <= (w_port_data.strobe == 16'd0);
      w_entry_full[w_write_pointer] <= (w_port_data.strobe == 16'hFFFF);
    end
  end

  // read address channel
  logic       ar_port_valid;
  address_t   ar_port_data;
  logic       ar_ready_seen;
  logic       ar_push;
  logic       ar_pop;
  address_t   ar_entries [4];
  logic [1:0] ar_write_pointer;
  logic [1:0] ar_read_pointer;
  logic [2:0] ar_count;
  logic [2:0] ar_count_next;
  logic       ar_nonempty;
  logic       ar_pop_counted;
  address_t   ar_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_port_valid <= 1'b0;
      ar_ready_seen <= 1'b0;
    end else begin
      ar_port_valid <= axi_arvalid;
      ar_ready_seen <= axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    ar_port_data <= '{axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
  end

  assign ar_push = ar_port_valid && ar_ready_seen;
  assign ar_count_next = ar_count + 3'(ar_push) - 3'(ar_pop_counted);
  assign ar_head = ar_entries[ar_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_write_pointer <= '0;
      ar_read_pointer <= '0;
      ar_count <= '0;
      ar_nonempty <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (ar_push) begin
        ar_write_pointer <= ar_write_pointer + 2'd1;
      end
      if (ar_pop) begin
        ar_read_pointer <= ar_read_pointer + 2'd1;
      end
      ar_count <= ar_count_next;
      ar_nonempty <= ar_count_next != 3'd0;
      axi_arready <= (ar_count_next + 3'(axi_arready)) <= 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_push) begin
      ar_entries[ar_write_pointer] <= ar_port_data;
    end
  end

  // responses from the shared memory
  logic         response_valid;
  logic         response_tag;
  logic [127:0] response_data;
  logic         credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      credit_returned <= 1'b0;
    end else begin
      response_valid <= smem_rsp_valid;
      credit_returned <= smem_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= smem_rsp_tag;
    response_data <= smem_rsp_data;
  end

  // one request a cycle, read and write paths take turns
  logic       read_wants;
  logic       write_wants;
  logic       read_issue;
  logic       write_issue;
  logic       write_first;
  logic [2:0] credits;
  logic       write_request_lock;
  logic       write_request_unlock;
  logic       write_request_write;
  logic [10:0]  write_request_addr;
  logic [127:0] write_request_data;
  logic [10:0]  read_request_addr;

  always_comb begin
    read_issue = 1'b0;
    write_issue = 1'b0;
    if (credits != 3'd0) begin
      if (write_wants && (write_first || !read_wants)) begin
        write_issue = 1'b1;
      end else if (read_wants) begin
        read_issue = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(SHARED_REQUEST_SLOTS);
      write_first <= 1'b0;
      smem_req_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(read_issue || write_issue) + 3'(credit_returned);
      if (read_issue) begin
        write_first <= 1'b1;
      end else if (write_issue) begin
        write_first <= 1'b0;
      end
      smem_req_valid <= read_issue || write_issue;
    end
  end

  always_ff @(posedge clk) begin
    smem_req_write <= write_issue && write_request_write;
    smem_req_lock <= write_issue && write_request_lock;
    smem_req_unlock <= write_issue && write_request_unlock;
    smem_req_tag <= write_issue;
    smem_req_addr <= write_issue ? write_request_addr : read_request_addr;
    smem_req_data <= write_request_data;
  end

  // read bursts
  logic        read_active;
  logic [3:0]  read_id;
  logic [31:0] read_addr;
  logic [7:0]  read_step_bytes;
  logic [7:0]  read_low_mask;
  logic [1:0]  read_burst;
  logic [7:0]  read_wrap_mask;
  logic [7:0]  read_remaining;
  logic        read_decerr;
  logic        read_last;
  logic        read_step;
  logic [3:0]  read_reserved;
  logic        order_full;
  logic        order_push;

  assign read_decerr = read_addr[31:15] != '0;
  assign read_last = read_remaining == 8'd0;
  assign read_wants = read_active && !order_full && !read_decerr && read_reserved != 4'(READ_SLOTS);
  assign read_step = read_active && !order_full && (read_decerr || read_issue);
  assign read_request_addr = read_addr[14:4];
  assign ar_pop = !read_active && ar_count != 3'd0;
  assign ar_pop_counted = !read_active && ar_nonempty;
  assign order_push = read_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else begin
      if (ar_pop) begin
        read_active <= 1'b1;
      end else if (read_step && read_last) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop) begin
      read_id <= ar_head.id;
      read_addr <= ar_head.addr;
      read_step_bytes <= 8'd1 << ar_head.size;
      read_low_mask <= ~(8'hFF << ar_head.size);
      read_burst <= burst_of(ar_head.len, ar_head.burst);
      read_wrap_mask <= wrap_mask_of(ar_head.len, ar_head.size, ar_head.burst);
      read_remaining <= ar_head.len;
    end else if (read_step) begin
      read_addr <= next_address(read_addr, read_step_bytes, read_low_mask, read_burst, read_wrap_mask);
      read_remaining <= read_remaining - 8'd1;
    end
  end

  // read beat order, including beats that make no access
  typedef struct packed {
    logic [3:0] id;
    logic       last;
    logic       decerr;
  } order_t;

  order_t     order_entries [ORDER_DEPTH];
  logic [3:0] order_write_pointer;
  logic [3:0] order_read_pointer;
  logic [4:0] order_count;
  logic       order_pop;
  order_t     order_head;

  assign order_full = order_count == 5'(ORDER_DEPTH);
  assign order_head = order_entries[order_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write_pointer <= order_write_pointer + 4'd1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 4'd1;
      end
      order_count <= order_count + 5'(order_push) - 5'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entries[order_write_pointer] <= '{read_id, read_last, read_decerr};
    end
  end

  // read data buffer, space reserved when the request is sent
  logic [127:0] read_entries [READ_SLOTS];
  logic [1:0]   read_write_pointer;
  logic [1:0]   read_read_pointer;
  logic [3:0]   read_count;
  logic         read_data_push;
  logic         read_data_pop;

  assign read_data_push = response_valid && !response_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write_pointer <= '0;
      read_read_pointer <= '0;
      read_count <= '0;
      read_reserved <= '0;
    end else begin
      if (read_data_push) begin
        read_write_pointer <= read_write_pointer + 2'd1;
      end
      if (read_data_pop) begin
        read_read_pointer <= read_read_pointer + 2'd1;
      end
      read_count <= read_count + 4'(read_data_push) - 4'(read_data_pop);
      read_reserved <= read_reserved + 4'(read_issue) - 4'(read_data_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_push) begin
      read_entries[read_write_pointer] <= response_data;
    end
  end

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
      assert (!(read_data_push && read_count == 4'(READ_SLOTS)));
      assert (!(aw_push && aw_count == 3'd4));
      assert (!(w_push && w_count == 3'd4));
      assert (!(ar_push && ar_count == 3'd4));
    end
  end

  // read data channel
  // A two-entry output stage: the port register and a skid register behind
  // it. A beat leaves the buffers whenever the skid register is empty, which
  // is registered state, so axi_rready steers only the stage and reaches no
  // counter or pointer in its arrival cycle (the setup slack that the
  // revision B budget needs on the AXI4 inputs).
  logic         r_load;
  logic         r_take;
  logic         r_skid_valid;
  logic [3:0]   r_skid_id;
  logic         r_skid_last;
  logic [1:0]   r_skid_resp;
  logic [127:0] r_skid_data;
  logic [3:0]   r_beat_id;
  logic         r_beat_last;
  logic [1:0]   r_beat_resp;
  logic [127:0] r_beat_data;

  assign r_load = !r_skid_valid && order_count != 5'd0 && (order_head.decerr || read_count != 4'd0);
  assign r_take = axi_rvalid && axi_rready;
  assign order_pop = r_load;
  assign read_data_pop = r_load && !order_head.decerr;
  assign r_beat_id = order_head.id;
  assign r_beat_last = order_head.last;
  assign r_beat_resp = order_head.decerr ? RESP_DECERR : RESP_OKAY;
  assign r_beat_data = order_head.decerr ? 128'd0 : read_entries[read_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      r_skid_valid <= 1'b0;
    end else begin
      if (!axi_rvalid || r_take) begin
        axi_rvalid <= r_skid_valid || r_load;
        r_skid_valid <= 1'b0;
      end else if (r_load) begin
        r_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rvalid || r_take) begin
      if (r_skid_valid) begin
        axi_rid <= r_skid_id;
        axi_rlast <= r_skid_last;
        axi_rresp <= r_skid_resp;
        axi_rdata <= r_skid_data;
      end else if (r_load) begin
        axi_rid <= r_beat_id;
        axi_rlast <= r_beat_last;
        axi_rresp <= r_beat_resp;
        axi_rdata <= r_beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && !axi_rready && r_load) begin
      r_skid_id <= r_beat_id;
      r_skid_last <= r_beat_last;
      r_skid_resp <= r_beat_resp;
      r_skid_data <= r_beat_data;
    end
  end

  // write bursts
  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_BEAT,
    WRITE_LOCK_WAIT,
    WRITE_MERGE,
    WRITE_DRAIN
  } write_state_t;

  write_state_t write_state;
  logic [3:0]   write_id;
  logic [31:0]  write_addr;
  logic [7:0]   write_step_bytes;
  logic [7:0]   write_low_mask;
  logic [1:0]   write_burst;
  logic [7:0]   write_wrap_mask;
  logic [7:0]   write_remaining;
  logic         write_error;
  logic         write_decerr;
  logic         write_last;
  logic         write_full;
  logic         write_step;
  logic [4:0]   write_pending;
  logic [127:0] merged;
  logic         write_response_done;
  logic         b_load;

  assign write_decerr = write_addr[31:15] != '0;
  assign write_last = write_remaining == 8'd0;
  assign write_full = w_head_full;
  assign write_response_done = response_valid && response_tag;
  // a response waits for the port register to empty, so that axi_bready
  // clears only axi_bvalid and reaches no state of the write path in its
  // arrival cycle (revision B budget)
  assign b_load = write_state == WRITE_DRAIN && write_pending == 5'd0 && !axi_bvalid;
  assign aw_pop = write_state == WRITE_IDLE && aw_count != 3'd0;

  // aw_pop also enables every burst register, so the count and ready take the same pop through
  // a register copy of their own
  assign aw_pop_counted = write_state == WRITE_IDLE && aw_nonempty;

  // requests of the write path; a partial strobe reads the word with the bank
  // locked, once every earlier write of the path has been answered
  always_comb begin
    write_wants = 1'b0;
    write_request_write = 1'b1;
    write_request_lock = 1'b0;
    write_request_unlock = 1'b0;
    write_request_data = w_head.data;
    write_step = 1'b0;
    if (write_state == WRITE_BEAT && w_count != 3'd0) begin
      if (write_decerr || w_head_empty) begin
        write_step = 1'b1;
      end else if (write_full) begin
        write_wants = 1'b1;
        write_step = write_issue;
      end else begin
        write_wants = write_pending == 5'd0;
        write_request_write = 1'b0;
        write_request_lock = 1'b1;
      end
    end else if (write_state == WRITE_MERGE) begin
      write_wants = 1'b1;
      write_request_unlock = 1'b1;
      write_request_data = merged;
      write_step = write_issue;
    end
  end

  assign write_request_addr = write_addr[14:4];
  assign w_pop = write_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_pending <= '0;
    end else begin
      write_pending <= write_pending + 5'(write_issue) - 5'(write_response_done);
      case (write_state)
        WRITE_IDLE: begin
          if (aw_pop) begin
            write_state <= WRITE_BEAT;
          end
        end
        WRITE_BEAT: begin
          if (write_step && write_last) begin
            write_state <= WRITE_DRAIN;
          end else if (write_issue && write_request_lock) begin
            write_state <= WRITE_LOCK_WAIT;
          end
        end
        WRITE_LOCK_WAIT: begin
          if (write_response_done) begin
            write_state <= WRITE_MERGE;
          end
        end
        WRITE_MERGE: begin
          if (write_step) begin
            write_state <= write_last ? WRITE_DRAIN : WRITE_BEAT;
          end
        end
        WRITE_DRAIN: begin
          if (b_load) begin
            write_state <= WRITE_IDLE;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      write_id <= aw_head.id;
      write_addr <= aw_head.addr;
      write_step_bytes <= 8'd1 << aw_head.size;
      write_low_mask <= ~(8'hFF << aw_head.size);
      write_burst <= burst_of(aw_head.len, aw_head.burst);
      write_wrap_mask <= wrap_mask_of(aw_head.len, aw_head.size, aw_head.burst);
      write_remaining <= aw_head.len;
      write_error <= 1'b0;
    end else if (write_step) begin
      write_addr <= next_address(write_addr, write_step_bytes, write_low_mask, write_burst, write_wrap_mask);
      write_remaining <= write_remaining - 8'd1;
      if (write_decerr) begin
        write_error <= 1'b1;
      end
    end
  end

  // merge the strobed bytes into the word read under the lock
  always_ff @(posedge clk) begin
    if (write_state == WRITE_LOCK_WAIT && write_response_done) begin
      for (int i = 0; i < 16; i++) begin
        merged[8*i +: 8] <= w_head.strobe[i] ? w_head.data[8*i +: 8] : response_data[8*i +: 8];
      end
    end
  end

  // write response channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
    end else begin
      if (b_load) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      axi_bid <= write_id;
      axi_bresp <= write_error ? RESP_DECERR : RESP_OKAY;
    end
  end

  // status and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      read_beat_sent <= 1'b0;
      write_beat_taken <= 1'b0;
      decerr_sent <= 1'b0;
    end else begin
      burst_active <= aw_count != 3'd0 || ar_count != 3'd0 || read_active || write_state != WRITE_IDLE
                      || order_count != 5'd0 || axi_rvalid || axi_bvalid;
      read_beat_sent <= axi_rvalid && axi_rready;
      write_beat_taken <= w_push;
      decerr_sent <= (axi_rvalid && axi_rready && axi_rresp == RESP_DECERR)
                     || (axi_bvalid && axi_bready && axi_bresp == RESP_DECERR);
    end
  end

endmodule
