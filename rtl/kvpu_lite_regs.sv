module kvpu_lite_regs
  import kvpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_lite,
  input  logic        rst_lite_n,
  input  logic        lite_phase,

  // AXI4-Lite port
  input  logic        lite_awvalid,
  output logic        lite_awready,
  input  logic [11:0] lite_awaddr,
  input  logic        lite_wvalid,
  output logic        lite_wready,
  input  logic [31:0] lite_wdata,
  input  logic [3:0]  lite_wstrb,
  output logic        lite_bvalid,
  input  logic        lite_bready,
  output logic [1:0]  lite_bresp,
  input  logic        lite_arvalid,
  output logic        lite_arready,
  input  logic [11:0] lite_araddr,
  output logic        lite_rvalid,
  input  logic        lite_rready,
  output logic [31:0] lite_rdata,
  output logic [1:0]  lite_rresp,
  output logic        lite_irq,

  // core
  output logic [3:0]  cluster_enable,
  input  logic [3:0]  cluster_status,
  input  logic [3:0]  cluster_error,
  input  logic        op_waiting,
  input  logic        burst_active,
  input  logic        op_taken,
  input  logic        read_beat_sent,
  input  logic        write_beat_taken,
  input  logic        decerr_sent,
  input  logic [2:0]  cluster_grants
);

  // Lite port inputs
  logic        aw_port_valid;
  logic [9:0]  aw_port_word;
  logic        w_port_valid;
  logic [4:0]  w_port_data;
  logic        w_port_strobe;
  logic        ar_port_valid;
  logic [9:0]  ar_port_word;

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      aw_port_valid <= 1'b0;
      w_port_valid <= 1'b0;
      ar_port_valid <= 1'b0;
    end else begin
      aw_port_valid <= lite_awvalid;
      w_port_valid <= lite_wvalid;
      ar_port_valid <= lite_arvalid;
    end
  end

  always_ff @(posedge clk_lite) begin
    aw_port_word <= lite_awaddr[11:2];
    w_port_data <= lite_wdata[4:0];
    w_port_strobe <= lite_wstrb[0];
    ar_port_word <= lite_araddr[11:2];
  end

  // one write and one read at a time; ready is shown for one cycle and
  // then held low until the transfer it allowed can be seen
  logic        aw_ready_seen;
  logic        w_ready_seen;
  logic        ar_ready_seen;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic [9:0]  write_word;
  logic [4:0]  write_data;
  logic        write_strobe;
  logic [9:0]  read_word;
  logic        perform_write;
  logic        perform_read;

  assign aw_taken = aw_port_valid && aw_ready_seen;
  assign w_taken = w_port_valid && w_ready_seen;
  assign ar_taken = ar_port_valid && ar_ready_seen;
  assign perform_write = aw_held && w_held && !lite_bvalid;
  assign perform_read = ar_held && !lite_rvalid;
  assign aw_held_next = aw_taken || (aw_held && !perform_write);
  assign w_held_next = w_taken || (w_held && !perform_write);
  assign ar_held_next = ar_taken || (ar_held && !perform_read);

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      lite_awready <= 1'b0;
      lite_wready <= 1'b0;
      lite_arready <= 1'b0;
      aw_ready_seen <= 1'b0;
      w_ready_seen <= 1'b0;
      ar_ready_seen <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      lite_awready <= !lite_awready && !aw_held_next;
      lite_wready <= !lite_wready && !w_held_next;
      lite_arready <= !lite_arready && !ar_held_next;
      aw_ready_seen <= lite_awready;
      w_ready_seen <= lite_wready;
      ar_ready_seen <= lite_arready;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (aw_taken) begin
      write_word <= aw_port_word;
    end
    if (w_taken) begin
      write_data <= w_port_data;
      write_strobe <= w_port_strobe;
    end
    if (ar_taken) begin
      read_word <= ar_port_word;
    end
  end

  // registers of the Lite domain
  logic [2:0] irq_enable;
  logic       write_ctrl;
  logic       write_irq_enable;

  assign write_ctrl = perform_write && write_word == REG_CTRL[11:2] && write_strobe;
  assign write_irq_enable = perform_write && write_word == REG_IRQ_ENABLE[11:2] && write_strobe;

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      cluster_enable <= 4'hF;
      irq_enable <= '0;
    end else begin
      if (write_ctrl) begin
        cluster_enable <= write_data[3:0];
      end
      if (write_irq_enable) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  // writes to core registers, seen on clk in the cycle that ends on the
  // next clk_lite edge so each one acts once
  logic       core_write;
  logic [9:0] core_word;
  logic [4:0] core_data;

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      core_write <= 1'b0;
    end else begin
      core_write <= perform_write && write_strobe;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (perform_write) begin
      core_word <= write_word;
      core_data <= write_data;
    end
  end

  logic       core_act;
  logic [4:0] error_clear;
  logic [2:0] irq_clear;
  logic       count_clear;

  assign core_act = core_write && lite_phase;
  assign error_clear = (core_act && core_word == REG_ERROR[11:2]) ? core_data : 5'd0;
  assign irq_clear = (core_act && core_word == REG_IRQ_STATUS[11:2]) ? core_data[2:0] : 3'd0;
  assign count_clear = core_act && core_word == REG_COUNT_CLEAR[11:2] && core_data[0];

  // core events
  logic [5:0] status;
  logic [5:0] status_before;
  logic [3:0] error_level;
  logic [3:0] error_level_before;
  logic       event_busy;
  logic       event_op;
  logic       event_read;
  logic       event_write;
  logic       event_decerr;
  logic [2:0] event_grants;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      status_before <= '0;
      error_level <= '0;
      error_level_before <= '0;
      event_busy <= 1'b0;
      event_op <= 1'b0;
      event_read <= 1'b0;
      event_write <= 1'b0;
      event_decerr <= 1'b0;
      event_grants <= '0;
    end else begin
      status <= {burst_active, op_waiting, cluster_status};
      status_before <= status;
      error_level <= cluster_error;
      error_level_before <= error_level;
      event_busy <= cluster_status != 4'd0;
      event_op <= op_taken;
      event_read <= read_beat_sent;
      event_write <= write_beat_taken;
      event_decerr <= decerr_sent;
      event_grants <= cluster_grants;
    end
  end

  logic [4:0] error_event;
  logic [2:0] irq_event;
  logic [4:0] error;
  logic [2:0] irq_status;

  assign error_event = {event_decerr, error_level & ~error_level_before};
  assign irq_event = {event_decerr, error_event != 5'd0, status_before != 6'd0 && status == 6'd0};

  // an event in the cycle of a clear keeps its bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
      irq_status <= '0;
    end else begin
      error <= error_event | (error & ~error_clear);
      irq_status <= irq_event | (irq_status & ~irq_clear);
    end
  end

  // counters, a clear wins over an event in its cycle
  logic [31:0] count_ops;
  logic [31:0] count_busy;
  logic [31:0] count_axi_read;
  logic [31:0] count_axi_write;
  logic [31:0] count_smem;

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      count_ops <= '0;
      count_busy <= '0;
      count_axi_read <= '0;
      count_axi_write <= '0;
      count_smem <= '0;
    end else begin
      count_ops <= count_ops + 32'(event_op);
      count_busy <= count_busy + 32'(event_busy);
      count_axi_read <= count_axi_read + 32'(event_read);
      count_axi_write <= count_axi_write + 32'(event_write);
      count_smem <= count_smem + 32'(event_grants);
    end
  end

  // read data, core registers over the synchronous path
  logic [31:0] read_value;

  always_comb begin
    case (read_word)
      REG_ID[11:2]: read_value = KVPU_ID;
      REG_CTRL[11:2]: read_value = {28'd0, cluster_enable};
      REG_STATUS[11:2]: read_value = {26'd0, status};
      REG_ERROR[11:2]: read_value = {27'd0, error};
      REG_IRQ_ENABLE[11:2]: read_value = {29'd0, irq_enable};
      REG_IRQ_STATUS[11:2]: read_value = {29'd0, irq_status};
      REG_COUNT_OPS[11:2]: read_value = count_ops;
      REG_COUNT_BUSY[11:2]: read_value = count_busy;
      REG_COUNT_AXI_READ[11:2]: read_value = count_axi_read;
      REG_COUNT_AXI_WRITE[11:2]: read_value = count_axi_write;
      REG_COUNT_SMEM[11:2]: read_value = count_smem;
      default: read_value = 32'd0;
    endcase
  end

  // responses
  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      lite_bvalid <= 1'b0;
      lite_rvalid <= 1'b0;
      lite_irq <= 1'b0;
    end else begin
      if (perform_write) begin
        lite_bvalid <= 1'b1;
      end else if (lite_bready) begin
        lite_bvalid <= 1'b0;
      end
      if (perform_read) begin
        lite_rvalid <= 1'b1;
      end else if (lite_rready) begin
        lite_rvalid <= 1'b0;
      end
      lite_irq <= (irq_status & irq_enable) != 3'd0;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (perform_read) begin
      lite_rdata <= read_value;
    end
  end

  assign lite_bresp = 2'b00;
  assign lite_rresp = 2'b00;

endmodule
