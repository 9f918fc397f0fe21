module kvpu_clock_div (
  input  logic clk,
  input  logic core_reset_n,
  input  logic lite_reset_n,
  input  logic test_mode,
  output logic clk_lite,
  output logic lite_phase
);

  logic divider_reset;
  logic toggle;
  logic toggle_next;
  logic gate_enable;

  // only a reset of both domains stops the divider, so the Lite domain
  // keeps its clock through a core reset
  assign divider_reset = !core_reset_n && !lite_reset_n;
  assign toggle_next = !toggle;

  always_ff @(posedge clk) begin
    if (divider_reset) begin
      toggle <= 1'b1;
    end else begin
      toggle <= toggle_next;
    end
  end

  always_ff @(posedge clk) begin
    if (divider_reset) begin
      lite_phase <= 1'b1;
    end else begin
      lite_phase <= toggle_next;
    end
  end

  // held open in reset so the Lite domain sees clock edges at power-on
  assign gate_enable = toggle || divider_reset;

  kvpu_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .clk_gated(clk_lite)
  );

endmodule
