`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real APB_PERIOD = 20.0;
  localparam real TEST_PERIOD = 10.0;
  localparam real RESET_LENGTH = 100.0;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rec_valid = 1'b0;
  logic        rec_ready;
  logic [63:0] rec_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [31:0] res_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(APB_PERIOD / 2) pclk = ~pclk;
  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  manus_ra dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_clk   (test_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // MONITORS
  // Checking starts once both resets have been asserted and runs to the end,
  // through later resets of either domain alone.
  logic checking = 1'b0;
  int   unknown [5];
  int   samples [5];
  string names [5] = '{"rec_ready", "res_valid", "apb_pready", "apb_pslverr", "res_data"};
`ifdef NETLIST
  localparam int CHECKS = 5;
`else
  localparam int CHECKS = 4;
`endif

  always @(negedge clk_core) begin
    if (checking) begin
      samples[0]++;
      samples[1]++;
      if ($isunknown(rec_ready)) unknown[0]++;
      if ($isunknown(res_valid)) unknown[1]++;
    end
  end

  // RESULT WORD ON NETLISTS
  // A netlist also holds every result bit to the check, because a metal change can leave a
  // bit without its reset or its driver.
  logic [31:0] unknown_bits = '0;

`ifdef NETLIST
  always @(negedge clk_core) begin
    if (checking) begin
      samples[4]++;
      if ($isunknown(res_data)) unknown[4]++;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if ($isunknown(res_data[bit_index])) unknown_bits[bit_index] = 1'b1;
      end
    end
  end
`endif

  int   accepted = 0;
  int   results = 0;
  logic backpressure = 1'b0;

  // The result port is held back until traffic starts, and then stalls at
  // random, so that the output register is never loaded by default.
  always @(posedge clk_core) begin
    if (backpressure) res_ready <= $random;
  end

  always @(posedge clk_core) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1) accepted++;
    if (res_valid === 1'b1 && res_ready === 1'b1) results++;
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples[2]++;
      samples[3]++;
      if ($isunknown(apb_pready)) unknown[2]++;
      if ($isunknown(apb_pslverr)) unknown[3]++;
    end
  end

  // APB ACCESS
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // RECORDS
  task automatic send_record(input logic [1:0] plane, input logic [11:0] block, input logic [10:0] column,
                             input logic [15:0] bits, input logic last);
    int waited;
    @(posedge clk_core);
    rec_valid <= 1'b1;
    rec_data <= {10'd0, last, bits, column, 12'd0, block, plane};
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (rec_ready !== 1'b1 && waited < 2000);
    rec_valid <= 1'b0;
    rec_data <= '0;
  endtask

  task automatic traffic(input logic [11:0] block);
    for (int record = 0; record < 6; record++) begin
      send_record(2'(record), block, 11'(100 * record + 7), 16'd4, 1'b0);
    end
    send_record(2'd1, block, 11'd1500, 16'd9, 1'b1);
    send_record(2'd0, block + 12'd1, 11'd0, 16'd0, 1'b1);
  endtask

  function automatic string bit_list(input logic [31:0] bits);
    string text = ", bits";
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) text = $sformatf("%s %0d", text, bit_index);
    end
    return text;
  endfunction

  initial begin
    int passed;
    int failed;

    // BOTH RESETS
    #(TEST_PERIOD);
    checking = 1'b1;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    presetn = 1'b1;

    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b1, 12'h008, 32'd3);
    repeat (600) @(posedge clk_core);
    apb_access(1'b0, 12'h020, 32'd0);
    apb_access(1'b0, 12'h800, 32'd0);
    backpressure = 1'b1;
    traffic(12'd10);
    repeat (400) @(posedge clk_core);

    // CORE RESET ALONE
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    apb_access(1'b0, 12'h02C, 32'd0);
    repeat (600) @(posedge clk_core);
    traffic(12'd20);
    repeat (400) @(posedge clk_core);

    // APB RESET ALONE
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b0, 12'h400, 32'd0);
    apb_access(1'b1, 12'h000, 32'd1);
    repeat (800) @(posedge clk_core);

    // RESULTS
    $display("traffic: %0d records accepted, %0d result words", accepted, results);
    passed = 0;
    failed = 0;
    for (int index = 0; index < CHECKS; index++) begin
      if (unknown[index] == 0 && samples[index] > 0) begin
        passed++;
        $display("%-12s pass  known in %0d samples", names[index], samples[index]);
      end else begin
        string bits = "";
        if (index == 4) bits = bit_list(unknown_bits);
        failed++;
        $display("%-12s FAIL  unknown in %0d of %0d samples%s", names[index], unknown[index], samples[index], bits);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
