module kvpu_block_mover
  import kvpu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // move leaving E2
  input  logic          start,
  input  logic          to_local,
  input  logic [8:0]    start_row,
  input  logic [8:0]    start_last,
  input  logic [10:0]   start_shared,
  output logic          busy,
  output logic [8:0]    base_row,
  output logic [8:0]    last,

  // local bank cycle
  output logic          bank_want,
  output logic          bank_write,
  output logic [8:0]    bank_row,
  output logic [127:0]  bank_write_data,
  input  logic          bank_take,
  input  logic [LOCAL_BANKS-1:0][31:0] bank_read_data,

  // shared-memory port
  output logic          smem_req_valid,
  input  logic          smem_req_ready,
  output logic          smem_req_write,
  output logic [10:0]   smem_req_addr,
  output logic [127:0]  smem_req_data,
  input  logic          smem_rsp_valid,
  output logic          smem_rsp_ready,
  input  logic [127:0]  smem_rsp_data
);

  localparam int FIFO_DEPTH = 4;

  logic          direction_in;
  logic [9:0]    bank_left;
  logic [9:0]    request_left;
  logic [9:0]    response_left;
  logic [10:0]   request_address;
  logic [2:0]    outstanding;
  logic          read_pending;
  logic          response_valid;
  logic [127:0]  response_data;

  // response port register
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      smem_rsp_ready <= 1'b0;
    end else begin
      response_valid <= smem_rsp_valid;
      // never more reads outstanding than the fifo holds, so ready stays high
      smem_rsp_ready <= 1'b1;
    end
    response_data <= smem_rsp_data;
  end

  // beat fifo, holding local read data on the way out and shared read data on the way in
  logic [FIFO_DEPTH-1:0][127:0] fifo;
  logic [1:0]    fifo_write;
  logic [1:0]    fifo_read;
  logic [2:0]    fifo_count;
  logic          fifo_push;
  logic          fifo_pop;
  logic [127:0]  fifo_head;
  logic          fifo_empty;

  assign fifo_head = fifo[fifo_read];
  assign fifo_empty = (fifo_count == 3'd0);
  assign fifo_push = direction_in ? response_valid : read_pending;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= direction_in ? response_data : bank_read_data;
    end
  end

  // an unknown reset before the first clock edges counts as asserted
  fifo_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(fifo_push && !fifo_pop && fifo_count == 3'(FIFO_DEPTH)));

  // bank cycles
  logic send;

  assign bank_write = direction_in;
  assign bank_write_data = fifo_head;
  assign bank_want = busy & (bank_left != 10'd0) & (direction_in ? ~fifo_empty : ((fifo_count + 3'(read_pending)) < 3'(FIFO_DEPTH)));

  // requests
  always_comb begin
    if (direction_in) begin
      send = busy & (request_left != 10'd0) & (outstanding < 3'(FIFO_DEPTH));
    end else begin
      send = busy & (request_left != 10'd0) & ~fifo_empty;
    end
  end

  assign fifo_pop = direction_in ? bank_take : (send & smem_req_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      smem_req_valid <= 1'b0;
    end else begin
      smem_req_valid <= send & smem_req_ready;
    end
    // load the request whenever one is due, so the ready pin drives only the valid register and
    // the counters. valid rises only after a load with ready high.
    if (send) begin
      smem_req_write <= ~direction_in;
      smem_req_addr <= request_address;
      smem_req_data <= fifo_head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      direction_in <= 1'b0;
      read_pending <= 1'b0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      outstanding <= '0;
      bank_left <= '0;
      request_left <= '0;
      response_left <= '0;
    end else begin
      read_pending <= bank_take & ~direction_in;
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);

      if (start) begin
        busy <= 1'b1;
        direction_in <= to_local;
        bank_left <= {1'b0, start_last} + 10'd1;
        request_left <= {1'b0, start_last} + 10'd1;
        response_left <= {1'b0, start_last} + 10'd1;
        outstanding <= '0;
      end else begin
        if (bank_take) begin
          bank_left <= bank_left - 10'd1;
        end
        if (send & smem_req_ready) begin
          request_left <= request_left - 10'd1;
        end
        if (direction_in) begin
          outstanding <= outstanding + 3'(send & smem_req_ready) - 3'(bank_take);
          if (bank_take) begin
            response_left <= response_left - 10'd1;
          end
        end else if (response_valid) begin
          response_left <= response_left - 10'd1;
        end
        if (busy & (response_left == 10'd0)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_row <= start_row;
      last <= start_last;
      bank_row <= start_row;
      request_address <= start_shared;
    end else begin
      if (bank_take) begin
        bank_row <= bank_row + 9'd1;
      end
      if (send & smem_req_ready) begin
        request_address <= request_address + 11'd1;
      end
    end
  end

endmodule
