`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAINS = 16;
  localparam int LIMIT = 4096;
  localparam real PERIOD = 10.0;

  logic        test_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  manus_ra dut (
    .clk_core   (1'b0),
    .rst_core_n (rst_n),
    .rec_valid  (1'b0),
    .rec_ready  (),
    .rec_data   (64'd0),
    .res_valid  (),
    .res_ready  (1'b0),
    .res_data   (),
    .pclk       (1'b0),
    .presetn    (rst_n),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .test_clk   (test_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int          length [CHAINS];
  int          errors [CHAINS];
  int          checked [CHAINS];
  logic        stream [CHAINS][LIMIT];
  int          longest;
  int          group;
  int          shift;
  int          shifts;
  int          seed;
  int          value;
  int          passed;
  int          failed;

  initial begin
    // PATTERNS
    // Each chain gets a flush pattern (0011 repeated), then random bits, then
    // the flush pattern again to shift the random bits out.
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
      end else begin
        length[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = 3 * (longest + 8);
    if (shifts > LIMIT) begin
      $display("chain longer than the testbench allows (%0d shifts)", shifts);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (shift = 0; shift < shifts; shift++) begin
        if (shift >= longest + 8 && shift < 2 * (longest + 8)) begin
          stream[chain][shift] = $random(seed);
        end else begin
          stream[chain][shift] = shift[1];
        end
      end
    end

    // RESET
    // Scan mode bypasses the reset synchronizers, so the pins clear every flop
    // and the shift-phase counter directly.
    #(4 * PERIOD);
    rst_n = 1'b1;
    #(PERIOD / 2);

    // SHIFT
    // After reset, test_clk edge e pulses group e mod 4 only, so chain k sees
    // its shift t at edge 4t + k/4.
    for (int edge_count = 0; edge_count < 4 * shifts; edge_count++) begin
      group = edge_count % 4;
      shift = edge_count / 4;
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        if (length[chain] > 0 && shift >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== stream[chain][shift - length[chain]]) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = stream[chain][shift];
      end
      #(PERIOD / 2) test_clk = 1'b1;
      #(PERIOD / 2) test_clk = 1'b0;
    end

    // RESULTS
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && errors[chain] == 0 && checked[chain] > 0) begin
        passed++;
        $display("chain %2d  group %0d  length %3d  pass  %0d bits compared", chain, chain / 4,
                 length[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %2d  group %0d  length %3d  FAIL  %0d of %0d bits wrong", chain, chain / 4,
                 length[chain], errors[chain], checked[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
