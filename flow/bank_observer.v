// Counts the clock edges at which a register bank's enable is high inside the record-stream window.
module manus_bank_observer (
  input CLK,
  input ENABLE
);

  integer active = 0;
  integer cycles = 0;
  real from_ns = 0.0;
  real to_ns = 0.0;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns))
      $fatal(1, "bank observer: +window_from_ns and +window_to_ns are required");
  end

  always @(posedge CLK)
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles = cycles + 1;
      if (ENABLE)
        active = active + 1;
    end

  final $display("BANK %m %0d %0d", active, cycles);

endmodule
