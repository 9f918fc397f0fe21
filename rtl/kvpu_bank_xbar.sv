module kvpu_bank_xbar
  import kvpu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_mode,

  // memory operation in E1
  input  logic                      e1_memory,
  input  logic [LANES-1:0]          e1_strided,
  input  logic [LANES-1:0]          e1_indexed_lane,
  input  logic [10:0]               e1_scalar,
  input  logic [LANES-1:0][10:0]    lane_offset,
  input  logic [LANES-1:0]          lane_active,

  // move in E2 and the running move, for the range check
  input  logic                      e2_move,
  input  logic [8:0]                e2_move_row,
  input  logic [8:0]                e2_move_last,
  input  logic                      mover_busy,
  input  logic [8:0]                mover_base_row,
  input  logic [8:0]                mover_last,

  // memory operation in E2
  input  logic                      e2_memory,
  input  logic                      e2_store,
  input  logic [LANES-1:0][31:0]    store_data,
  output logic                      stall,

  // block mover bank cycle
  input  logic                      mover_want,
  input  logic                      mover_write,
  input  logic [8:0]                mover_row,
  input  logic [127:0]              mover_write_data,
  output logic                      mover_take,

  // load return
  output logic [LANES-1:0][31:0]    return_data,

  // local banks
  output logic [LOCAL_BANKS-1:0]        bank_enable,
  output logic [LOCAL_BANKS-1:0]        bank_write,
  output logic [LOCAL_BANKS-1:0][8:0]   bank_row,
  output logic [LOCAL_BANKS-1:0][31:0]  bank_write_data,
  input  logic [LOCAL_BANKS-1:0][31:0]  bank_read_data
);

  logic                          clk_e2;
  logic [LANES-1:0][10:0]        address;
  logic [LANES-1:0]              range_lane;
  logic                          range_hit;
  logic [8:0]                    range_row;
  logic [8:0]                    range_last;
  logic                          range_valid;

  logic [LANES-1:0]              request;
  logic [LANES-1:0][LOCAL_BANKS-1:0] request_bank;
  logic [LANES-1:0][8:0]         request_row;
  logic                          request_range_hit;

  logic [LANES-1:0]              served;
  logic [LANES-1:0]              remaining;
  logic [LANES-1:0]              granted;
  logic [LANES-1:0]              still;
  logic [LOCAL_BANKS-1:0][LANES-1:0] candidate;
  logic [LOCAL_BANKS-1:0][LANES-1:0] grant;
  logic                          range_blocked;
  logic                          lanes_want;
  logic [2:0]                    mover_wait;

  logic [LANES-1:0]              return_load;
  logic [LANES-1:0][1:0]         return_bank;

  // address generation and move range check
  always_comb begin
    if (e2_move) begin
      range_row = e2_move_row;
      range_last = e2_move_last;
    end else begin
      range_row = mover_base_row;
      range_last = mover_last;
    end
    range_valid = e2_move | mover_busy;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    logic [10:0] base;
    logic [8:0]  distance;

    assign base = e1_scalar + lane_offset[lane];

    // a strided address comes whole from R
    always_comb begin
      if (e1_strided[lane]) begin
        address[lane] = lane_offset[lane];
      end else if (e1_indexed_lane[lane]) begin
        address[lane] = (base << LANE_BITS) | 11'(lane);
      end else begin
        address[lane] = base;
      end
    end

    assign distance = address[lane][10:2] - range_row;
    assign range_lane[lane] = lane_active[lane] & (distance <= range_last);
  end

  assign range_hit = range_valid & (|range_lane);

  // E1 to E2 registers, held by the stall
  kvpu_clock_gate u_gate_e2 (
    .clk(clk),
    .enable(~stall | reset),
    .test_mode(test_mode),
    .clk_gated(clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] <= e1_memory & lane_active[lane];
      request_row[lane] <= address[lane][10:2];
      for (int bank = 0; bank < LOCAL_BANKS; bank++) begin
        request_bank[lane][bank] <= (address[lane][1:0] == 2'(bank));
      end
    end
    request_range_hit <= e1_memory & range_hit;
  end

  // per-bank grant, lowest lane first
  assign remaining = request & ~served;
  assign range_blocked = request_range_hit & mover_busy;
  assign lanes_want = e2_memory & ~range_blocked & (|remaining);
  assign mover_take = mover_want & (~lanes_want | (mover_wait == 3'd4));

  always_comb begin
    for (int bank = 0; bank < LOCAL_BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        candidate[bank][lane] = e2_memory & ~range_blocked & ~mover_take & remaining[lane] & request_bank[lane][bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < LOCAL_BANKS; bank++) begin
      logic taken;
      taken = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant[bank][lane] = candidate[bank][lane] & ~taken;
        taken = taken | candidate[bank][lane];
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < LOCAL_BANKS; bank++) begin
      granted = granted | grant[bank];
    end
  end

  assign still = remaining & ~granted;
  assign stall = (e2_memory & ((|still) | range_blocked)) | (e2_move & mover_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      served <= '0;
      mover_wait <= '0;
    end else begin
      if (stall) begin
        served <= served | granted;
      end else begin
        served <= '0;
      end
      if (mover_take | ~mover_want) begin
        mover_wait <= '0;
      end else begin
        mover_wait <= mover_wait + 3'd1;
      end
    end
  end

  // macro inputs
  always_comb begin
    for (int bank = 0; bank < LOCAL_BANKS; bank++) begin
      bank_enable[bank] = mover_take | (|grant[bank]);
      bank_write[bank] = mover_take ? mover_write : e2_store;
      bank_row[bank] = mover_take ? mover_row : '0;
      bank_write_data[bank] = mover_take ? mover_write_data[32*bank +: 32] : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[bank][lane]) begin
          bank_row[bank] = bank_row[bank] | request_row[lane];
          bank_write_data[bank] = bank_write_data[bank] | store_data[lane];
        end
      end
    end
  end

  // return registers sit outside the stall gate and take the macro output directly
  always_ff @(posedge clk) begin
    if (reset) begin
      return_load <= '0;
    end else begin
      return_load <= granted & {LANES{~e2_store}};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      return_bank[lane] <= address_bank(request_bank[lane]);
      if (return_load[lane]) begin
        return_data[lane] <= bank_read_data[return_bank[lane]];
      end
    end
  end

  function automatic logic [1:0] address_bank(input logic [LOCAL_BANKS-1:0] one_hot);
    address_bank = '0;
    for (int bank = 0; bank < LOCAL_BANKS; bank++) begin
      if (one_hot[bank]) begin
        address_bank = 2'(bank);
      end
    end
  endfunction

endmodule
