// Shift-phase counter that enables one clock group per test_clk cycle in scan shift.
module ra_shift_phase (
  input  logic       test_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] enable
);

  logic [1:0] phase;
  logic       shifting;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign shifting = test_mode & scan_en;

  // GROUP ENABLES
  for (genvar group = 0; group < 4; group++) begin : g_enable
    assign enable[group] = !shifting || (phase == 2'(group));
  end

endmodule
