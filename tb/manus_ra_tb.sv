// Self-checking top-level testbench of the Manus-RA analysis engine.
module manus_ra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIMULUS_DEPTH = 16384;
  localparam int VERDICT_DEPTH = 1024;
  localparam int SPARE_DEPTH = 2048;
  localparam int READBACK_DEPTH = 8192;
  localparam int LATENCY_LIMIT = 270;
  localparam real RESET_NS = 80.0;
  localparam string CASE_FOLDER = "tests/cases/";

  // STIMULUS COMMANDS
  localparam logic [3:0] COMMAND_RECORD = 4'd0;
  localparam logic [3:0] COMMAND_DIE_START = 4'd1;
  localparam logic [3:0] COMMAND_CORE_RESET = 4'd2;
  localparam logic [3:0] COMMAND_APB_WRITE = 4'd3;
  localparam logic [3:0] COMMAND_CHECKPOINT = 4'd4;
  localparam logic [3:0] COMMAND_STALL = 4'd5;
  localparam logic [3:0] COMMAND_LATENCY = 4'd6;
  localparam logic [3:0] COMMAND_FILLER = 4'd7;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BIT_THRESHOLD = 12'h008;
  localparam logic [11:0] BLOCK_THRESHOLD = 12'h00C;
  localparam logic [11:0] BUDGET_LO = 12'h010;
  localparam logic [11:0] BUDGET_HI = 12'h014;
  localparam logic [11:0] SPARES = 12'h018;
  localparam logic [11:0] FREE_LO = 12'h020;
  localparam logic [11:0] FREE_HI = 12'h024;
  localparam logic [11:0] COUNTER_SELECT = 12'h028;
  localparam logic [11:0] COUNTER_DATA = 12'h02C;
  localparam logic [11:0] POOL_BASE = 12'h400;
  localparam logic [11:0] BAD_BLOCK_BASE = 12'h800;

  // PORTS
  logic        clk_core;
  logic        rst_core_n = 1'b1;
  logic        rec_valid = 1'b0;
  logic        rec_ready;
  logic [63:0] rec_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [31:0] res_data;
  logic        pclk;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_clk;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  real core_period = 8.333;
  bit  core_clock_on = 1'b1;
  // A tester may keep test_clk running in functional mode, so every run does
  bit  test_clock_on = 1'b1;
  int unsigned core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = core_clock_on ? ~clk_core : 1'b0;
    end
  end

  // pclk starts with an offset, so that its edges drift against clk_core
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    test_clk = 1'b0;
    forever begin
      #5.0;
      test_clk = test_clock_on ? ~test_clk : 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  bit judging = 1'b0;
  real core_reset_at = 0.0;
  int core_reset_count = 0;

  // CASE DATA
  string case_name = "";
  logic [31:0] settings [8];
  logic [67:0] stimulus [STIMULUS_DEPTH];
  logic [31:0] verdict_expected [VERDICT_DEPTH];
  logic [31:0] spare_expected [SPARE_DEPTH];
  logic [47:0] readback [READBACK_DEPTH];
  int spares_parameter = 0;
  int spares_read = 0;
  int stimulus_count = 0;
  int verdict_total = 0;
  int spare_total = 0;
  int readback_count = 0;
  int readback_position = 0;

  // RESULT AND RECORD STATISTICS
  int verdict_count = 0;
  int verdicts_offered = 0;
  int spare_count = 0;
  int unsigned last_transfers [$];
  int unsigned last_pin_cycle [int];
  int unsigned latency_max = 0;
  logic [16:0] latency_expected [int];   // bit 16 asks for the exact figure
  int unsigned latency_measured [int];
  int unsigned ready_low_cycle = 0;
  bit result_pending = 1'b0;
  logic [31:0] pending_word = '0;
  int pending_reset_count = 0;
  bit result_random = 1'b0;
  bit result_slow = 1'b0;
  int result_hold = 0;
  int gap_percent = 0;
  bit records_started = 1'b0;
  int unsigned first_transfer_cycle = 0;
  int unsigned final_verdict_cycle = 0;
  real first_transfer_ns = 0.0;
  real final_verdict_ns = 0.0;
  int ingress_stall_cycles = 0;
  int stalled_run = 0;
  int queue_full_stalls = 0;
  int record_transfers = 0;
  bit stimulus_abort = 1'b0;
  bit table_reader_on = 1'b0;
  bit reader_running = 1'b0;
  bit pool_reader_on = 1'b0;
  bit pool_reader_running = 1'b0;
  int table_index [64];
  bit notice_pairs [int];
  int unsigned page = 0;

  // FAILURE
  bit failed = 1'b0;

  // The calling process is parked after $finish, because it would otherwise run on to the
  // end of its time step and could still print a pass.
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s (run %s, case %s, time %0t)", message, test_name, case_name, $realtime);
    failed = 1'b1;
    $finish;
    forever #1000;
  endtask

  // CASE FILES
  task automatic read_file(input string kind);
    int handle;
    string path;
    path = {CASE_FOLDER, case_name, ".", kind, ".mem"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing case file ", path});
    $fclose(handle);
    case (kind)
      "cfg": $readmemh(path, settings);
      "stim": $readmemh(path, stimulus);
      "verdict": $readmemh(path, verdict_expected);
      "spare": $readmemh(path, spare_expected);
      default: $readmemh(path, readback);
    endcase
  endtask

  task automatic load_case(input string name);
    case_name = name;
    foreach (settings[i]) settings[i] = '0;
    read_file("cfg");
    spares_parameter = int'(settings[0]);
    stimulus_count = int'(settings[1]);
    verdict_total = int'(settings[2]);
    spare_total = int'(settings[3]);
    readback_count = int'(settings[4]);
    if (stimulus_count > STIMULUS_DEPTH || verdict_total > VERDICT_DEPTH || spare_total > SPARE_DEPTH
        || readback_count > READBACK_DEPTH || stimulus_count == 0)
      fail("case sizes out of range");
    read_file("stim");
    if (verdict_total > 0)
      read_file("verdict");
    if (spare_total > 0)
      read_file("spare");
    read_file("readback");
    readback_position = 0;
    verdict_count = 0;
    verdicts_offered = 0;
    spare_count = 0;
    last_transfers.delete();
    last_pin_cycle.delete();
    notice_pairs.delete();
    latency_expected.delete();
    latency_measured.delete();
    records_started = 1'b0;
    ingress_stall_cycles = 0;
    record_transfers = 0;
  endtask

  // RESULT MONITOR
  logic [31:0] held_word = '0;   // res_data while res_valid is low

  // The result register clears at the reset edge itself
  always @(negedge rst_core_n) held_word = '0;

  task automatic check_parity(input logic [31:0] word);
    if (^word !== 1'b0)
      fail($sformatf("result word %08h has PARITY %b, which leaves an odd number of ones", word, word[29]));
    if (word[28] !== 1'b0)
      fail($sformatf("result word %08h has bit 28 set", word));
  endtask

  task automatic take_result(input logic [31:0] word);
    case (word[31:30])
      2'b01: begin
        if (verdict_count >= verdict_total)
          fail($sformatf("unexpected verdict word %08h", word));
        if (word[29] !== verdict_expected[verdict_count][29])
          fail($sformatf("verdict %0d has PARITY %b, the model gives %b (word %08h, expected %08h)", verdict_count,
                         word[29], verdict_expected[verdict_count][29], word, verdict_expected[verdict_count]));
        if (word !== verdict_expected[verdict_count])
          fail($sformatf("verdict %0d is %08h, expected %08h", verdict_count, word, verdict_expected[verdict_count]));
        verdict_count++;
        final_verdict_cycle = core_cycle + 1;
      end
      2'b10: begin
        if (spare_count >= spare_total)
          fail($sformatf("unexpected spare word %08h", word));
        if (word[29] !== spare_expected[spare_count][29])
          fail($sformatf("spare word %0d has PARITY %b, the model gives %b (word %08h, expected %08h)", spare_count,
                         word[29], spare_expected[spare_count][29], word, spare_expected[spare_count]));
        if (word !== spare_expected[spare_count])
          fail($sformatf("spare word %0d is %08h, expected %08h", spare_count, word, spare_expected[spare_count]));
        spare_count++;
        notice_pairs[int'(word[11:0]) * 256 + int'(word[22:15])] = 1'b1;
      end
      default: fail($sformatf("result word %08h has no valid type", word));
    endcase
  endtask

  function automatic bit next_ready();
    if (result_hold > 0)
      return 1'b0;
    if (!result_random)
      return 1'b1;
    if ($urandom_range(0, 99) < 8)
      result_slow = ~result_slow;
    return $urandom_range(0, 99) < (result_slow ? 10 : 85);
  endfunction

  // res_valid and res_data are registered on the rising edge and must not move at the falling one
  logic        early_valid = 1'b0;
  logic [31:0] early_data = '0;
  int          early_reset_count = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      #1;
      early_valid = res_valid;
      early_data = res_data;
      early_reset_count = core_reset_count;
    end
  end

  initial begin
    forever begin
      @(negedge clk_core);
      res_ready = next_ready();
      if (!res_ready)
        ready_low_cycle = core_cycle + 1;
      #1;
      if (judging) begin
        if (rst_core_n && early_reset_count == core_reset_count && $realtime - core_reset_at > core_period
            && (res_valid !== early_valid || (res_valid && res_data !== early_data)))
          fail("result outputs changed away from the rising edge of clk_core");
        if (!rst_core_n && $realtime - core_reset_at > 0.5) begin
          if (rec_ready !== 1'b0)
            fail("rec_ready high during core reset");
          if (res_valid !== 1'b0)
            fail("res_valid high during core reset");
        end

        // ingress stalls
        if (rec_valid && !rec_ready) begin
          stalled_run++;
          if (records_started)
            ingress_stall_cycles++;
        end else begin
          stalled_run = 0;
        end

        // result handshake
        if (res_valid === 1'b1) begin
          if (!result_pending) begin
            check_parity(res_data);
            held_word = res_data;
            result_pending = 1'b1;
            pending_word = res_data;
            pending_reset_count = core_reset_count;
            if (res_data[31:30] == 2'b01)
              verdicts_offered++;
            if (res_data[31:30] == 2'b01 && last_transfers.size() > 0)
              check_latency(last_transfers.pop_front());
          end else if (res_data !== pending_word) begin
            fail($sformatf("res_data changed from %08h to %08h while waiting for res_ready", pending_word, res_data));
          end
          if (res_ready) begin
            take_result(res_data);
            result_pending = 1'b0;
          end
        end else begin
          if (res_valid !== 1'b0)
            fail("res_valid unknown");
          if (rst_core_n && res_data !== held_word)
            fail($sformatf("res_data moved from %08h to %08h with res_valid low", held_word, res_data));
          if (result_pending && rst_core_n && pending_reset_count == core_reset_count)
            fail("res_valid dropped before the word was taken");
          result_pending = 1'b0;
        end
      end
    end
  end

  task automatic check_latency(input int unsigned transfer_cycle);
    int unsigned latency;
    latency = core_cycle - transfer_cycle;
    if (ready_low_cycle < transfer_cycle) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency_expected.exists(int'(res_data[11:0])))
        latency_measured[int'(res_data[11:0])] = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("verdict %08h offered %0d cycles after its last record", res_data, latency));
    end
  endtask

  task automatic check_expected_latency();
    foreach (latency_expected[block]) begin
      if (!latency_measured.exists(block))
        fail($sformatf("verdict of block %0d was not offered with res_ready high since its last record", block));
      $display("FIGURE verdict_latency_block_%0d %0d", block, latency_measured[block]);
      if (latency_expected[block][16] && latency_measured[block] != int'(latency_expected[block][15:0]))
        fail($sformatf("verdict of block %0d offered %0d cycles after its last record, expected %0d", block,
                       latency_measured[block], latency_expected[block][15:0]));
      if (latency_measured[block] > int'(latency_expected[block][15:0]))
        fail($sformatf("verdict of block %0d offered %0d cycles after its last record, limit %0d", block,
                       latency_measured[block], latency_expected[block][15:0]));
    end
  endtask

  // WORKLOAD WINDOW
  // The driver and the monitor set the cycle numbers half a period ahead, so the times are
  // taken at the rising edge that moves the word, where core_cycle still holds the cycle before.
  always @(posedge clk_core) begin
    if (records_started && core_cycle + 1 == first_transfer_cycle)
      first_transfer_ns = $realtime;
    if (core_cycle + 1 == final_verdict_cycle)
      final_verdict_ns = $realtime;
  end

  // RECORD DRIVER
  task automatic send_record(input logic [63:0] word);
    int waited;
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      rec_valid = 1'b0;
      rec_data[53] = 1'b0;
      repeat ($urandom_range(1, 6)) @(negedge clk_core);
    end
    rec_valid = 1'b1;
    rec_data = word;
    waited = 0;
    forever begin
      #1;
      if (stimulus_abort) begin
        rec_valid = 1'b0;
        return;
      end
      if (rec_ready === 1'b1) begin
        if (!records_started) begin
          records_started = 1'b1;
          first_transfer_cycle = core_cycle + 1;
        end
        record_transfers++;
        if (word[53]) begin
          last_transfers.push_back(core_cycle + 1);
          last_pin_cycle[int'(word[13:2])] = core_cycle + 1;
        end
        @(negedge clk_core);
        return;
      end
      @(negedge clk_core);
      waited++;
      if (waited > 20000)
        fail("rec_ready stuck low");
    end
  endtask

  task automatic idle_records();
    rec_valid = 1'b0;
    rec_data[53] = 1'b0;
  endtask

  function automatic logic [63:0] filler_record();
    logic [63:0] word;
    word = '0;
    word[1:0] = 2'($urandom_range(0, 3));
    word[13:2] = 12'($urandom_range(0, 4095));
    word[25:14] = 12'(page);
    word[36:26] = 11'($urandom_range(0, 2047));
    page++;
    return word;
  endfunction

  // APB MASTER
  bit apb_busy = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(negedge pclk);
    while (apb_busy || !presetn)
      @(negedge pclk);
    apb_busy = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #1;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        break;
      end
      @(negedge pclk);
      waited++;
      if (waited > 5000)
        fail($sformatf("APB access to %03h never completed", address));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %08h to %03h failed", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %03h failed", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, aborted);
    if (!error || aborted)
      fail($sformatf("%s: access to %03h completed without pslverr", what, address));
  endtask

  // DIE CONTROL
  task automatic wait_ready(input string what, input bit leave);
    logic [31:0] status;
    bit error;
    bit aborted;
    bit left;
    int polls;
    left = !leave;
    polls = 0;
    forever begin
      apb_access(1'b0, STATUS, '0, status, error, aborted);
      if (error)
        fail("STATUS read completed with pslverr");
      if (!aborted) begin
        if (!status[0] || status[1])
          left = 1'b1;
        else if (left)
          break;
      end
      polls++;
      if (polls > 3000)
        fail({what, ": READY never rose"});
    end
  endtask

  task automatic core_reset(input real length_ns);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_at = $realtime;
    core_reset_count++;
    last_transfers.delete();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns, input bit probe);
    real start;
    presetn = 1'b0;
    start = $realtime;
    if (probe) begin
      // A transfer held on the bus during the reset must not be answered
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = FREE_LO;
      @(negedge pclk);
      apb_penable = 1'b1;
      while ($realtime - start < length_ns - 2.0) begin
        #1;
        if (apb_pready === 1'b1)
          fail("apb_pready high during APB reset");
        @(negedge pclk);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    if ($realtime - start < length_ns)
      #(length_ns - ($realtime - start));
    presetn = 1'b1;
  endtask

  task automatic wait_results(input int verdicts, input int spares, input string what);
    int waited;
    waited = 0;
    while (verdict_count < verdicts || spare_count < spares) begin
      @(negedge clk_core);
      waited++;
      if (waited > 40000)
        fail($sformatf("%s: %0d of %0d verdicts and %0d of %0d spare words arrived", what,
                       verdict_count, verdicts, spare_count, spares));
    end
  endtask

  task automatic die_start(input logic [63:0] payload);
    int verdicts;
    int spares;
    verdicts = int'(payload[15:0]);
    spares = int'(payload[31:16]);
    idle_records();
    if (payload[48])
      result_hold++;
    repeat (int'(payload[47:32])) @(negedge clk_core);
    write_register(CTRL, 32'd1);

    // Results stay held for longer than a die start takes, so that READY cannot rise before the drain
    if (payload[48]) begin
      fork
        begin
          repeat (700) @(negedge clk_core);
          result_hold--;
        end
      join_none
    end
    wait_ready("die start", 1'b1);
    if (verdict_count != verdicts || spare_count != spares)
      fail($sformatf("READY rose after %0d of %0d verdicts and %0d of %0d spare words of the old die",
                     verdict_count, verdicts, spare_count, spares));
  endtask

  task automatic run_readback();
    logic [47:0] entry;
    logic [31:0] data;

    // The readers share the APB port and the table reader writes COUNTER_SELECT, so they stop first
    table_reader_on = 1'b0;
    pool_reader_on = 1'b0;
    wait (!reader_running && !pool_reader_running);
    forever begin
      if (readback_position >= readback_count)
        fail("readback list ended early");
      entry = readback[readback_position];
      readback_position++;
      case (entry[47:44])
        4'd0: begin
          read_register(entry[43:32], data);
          if (data !== entry[31:0])
            fail($sformatf("readback of %03h gives %08h, expected %08h", entry[43:32], data, entry[31:0]));
        end
        4'd1: write_register(entry[43:32], entry[31:0]);
        default: return;
      endcase
    end
  endtask

  task automatic result_stall(input int delay);
    int waited;
    repeat (delay) @(negedge clk_core);
    result_hold++;
    waited = 0;
    while (stalled_run < 64 && waited < 1500) begin
      @(negedge clk_core);
      waited++;
    end
    if (stalled_run >= 64)
      queue_full_stalls++;
    result_hold--;
  endtask

  // CASE RUNNER
  task automatic run_stimulus();
    logic [67:0] entry;
    logic [63:0] payload;
    for (int position = 0; position < stimulus_count; position++) begin
      if (stimulus_abort)
        return;
      entry = stimulus[position];
      payload = entry[63:0];
      case (entry[67:64])
        COMMAND_RECORD: send_record(payload);
        COMMAND_FILLER: begin
          for (int index = 0; index < int'(payload[63:32]); index++) begin
            if (stimulus_abort)
              return;
            send_record(filler_record());
          end
        end
        COMMAND_DIE_START: begin
          die_start(payload);
          @(negedge clk_core);
        end
        COMMAND_CORE_RESET: begin
          idle_records();
          wait_results(int'(payload[15:0]), int'(payload[31:16]), "before core reset");
          core_reset(RESET_NS);
          wait_ready("core reset", 1'b1);
          @(negedge clk_core);
        end
        COMMAND_APB_WRITE: begin
          idle_records();
          write_register(payload[43:32], payload[31:0]);
          @(negedge clk_core);
        end
        COMMAND_CHECKPOINT: begin
          idle_records();
          wait_results(int'(payload[15:0]), int'(payload[31:16]), "readback");
          run_readback();
          @(negedge clk_core);
        end
        COMMAND_STALL: begin
          fork
            result_stall(int'(payload[47:32]));
          join_none
        end
        COMMAND_LATENCY: latency_expected[int'(payload[11:0])] = payload[48:32];
        default: fail($sformatf("unknown stimulus command at entry %0d", position));
      endcase
    end
    idle_records();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    if (spares_parameter != spares_read)
      fail($sformatf("cases were made for SPARES = %0d, the design has %0d", spares_parameter, spares_read));
    @(negedge clk_core);
    run_stimulus();
    if (verdict_count != verdict_total || spare_count != spare_total)
      fail("result count differs after the final readback");
    repeat (300) @(negedge clk_core);
    if (result_pending)
      fail("extra result word after the case");
    check_expected_latency();
    $display("case %s: %0d records, %0d verdicts, %0d spare words checked", name, record_transfers,
             verdict_total, spare_total);
  endtask

  task automatic measure_spares();
    logic [31:0] data;
    read_register(SPARES, data);
    spares_read = int'(data[4:0]);
    if (spares_read < 12 || spares_read > 24)
      fail($sformatf("SPARES reads %0d", spares_read));
  endtask

  function automatic logic [31:0] packed_budget(input int value);
    return {4{3'b000, 5'(value)}};
  endfunction

  // RUN: SUSTAINED WORKLOAD
  task automatic report_throughput(input bit strict);
    int pairs;
    int final_block;
    final_block = int'(verdict_expected[verdict_total - 1][11:0]);
    pairs = 0;
    foreach (notice_pairs[key])
      if (key / 256 != final_block)
        pairs++;
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    $display("FIGURE ingress_stall_cycles %0d", ingress_stall_cycles);
    $display("FIGURE notice_slices %0d", pairs);
    $display("FIGURE cycles %0d", final_verdict_cycle - first_transfer_cycle);
    if (strict && ingress_stall_cycles != 0)
      fail($sformatf("%0d ingress stall cycles with no spare assigned", ingress_stall_cycles));
  endtask

  // A freeze holds R0 and shows at the pins as stall cycles beyond the notices, since with
  // res_ready high and blocks of 256 records nothing else stops the ingress.
  task automatic check_notice_stalls();
    int notices;
    notices = 0;
    foreach (notice_pairs[key])
      if (key % 256 < 250)
        notices++;
    $display("FIGURE %s_stall_cycles %0d", case_name, ingress_stall_cycles);
    $display("FIGURE %s_notice_slices %0d", case_name, notices);
    if (ready_low_cycle >= first_transfer_cycle)
      fail("res_ready fell while the notice stalls were counted");
    if (ingress_stall_cycles > notices)
      fail($sformatf("%0d ingress stall cycles for %0d notices with res_ready high", ingress_stall_cycles, notices));
  endtask

  // The power window is the record stream, from the first record taken at rec_* to the last
  // verdict taken at res_*, so configuration, the die-start clear and the drain stay outside.
  task automatic run_workload();
    run_case("workload");
    if (first_transfer_ns == 0.0 || final_verdict_ns <= first_transfer_ns)
      fail($sformatf("workload window from %0.3f to %0.3f ns is empty", first_transfer_ns, final_verdict_ns));
    $display("FIGURE workload_start_ns %0d", int'(first_transfer_ns));
    $display("FIGURE workload_end_ns %0d", int'(final_verdict_ns));
    report_throughput(1'b0);
  endtask

  // RUN: SCAN SHIFT
  task automatic run_shift();
    test_clock_on = 1'b1;
    @(negedge test_clk);

    // After scan insertion the result register shifts with its chain, so the ports are not
    // judged from here until both resets have cleared the core again.
    judging = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    $display("FIGURE shift_start_ns %0d", int'($realtime));
    repeat (4000) begin
      @(negedge test_clk);
      scan_in = 16'($urandom);
    end
    $display("FIGURE shift_end_ns %0d", int'($realtime));
    @(negedge test_clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // back to function
    #20;
    fork
      core_reset(RESET_NS);
      apb_reset(RESET_NS, 1'b0);
    join
    judging = 1'b1;
    wait_ready("after shift", 1'b1);
    run_case("fresh");
  endtask

  // RUN: RESETS IN TRAFFIC
  task automatic run_with_core_reset(input string name, input int after, input bit both);
    logic [31:0] data;
    bit error;
    bit aborted;
    load_case(name);
    stimulus_abort = 1'b0;
    fork
      run_stimulus();
      begin
        wait (record_transfers >= after);
        @(negedge clk_core);
        stimulus_abort = 1'b1;
        fork
          core_reset(RESET_NS);
          if (both)
            apb_reset(RESET_NS, 1'b1);
        join
      end
    join
    stimulus_abort = 1'b0;
    $display("case %s cut after %0d records, %0d verdicts and %0d spare words matched", name,
             record_transfers, verdict_count, spare_count);

    // first cycle after the reset: a record and an APB access
    load_case("fresh");
    fork
      begin
        @(negedge clk_core);
        run_stimulus();
      end
      begin
        apb_access(1'b0, FREE_LO, '0, data, error, aborted);
        if (!error)
          fail("core register read during die start completed without pslverr");
      end
    join
    if (verdict_count != verdict_total || spare_count != spare_total)
      fail("fresh case incomplete after core reset");
    $display("case fresh checked after the reset");
  endtask

  task automatic run_reset_traffic();
    int cut;
    logic [31:0] data;

    // core reset alone
    cut = $urandom_range(300, 2000);
    run_with_core_reset("traffic", cut, 1'b0);

    // APB reset alone, while the core keeps running
    load_case("traffic2");
    stimulus_abort = 1'b0;
    fork
      run_stimulus();
      begin
        wait (record_transfers >= 600);
        write_register(BIT_THRESHOLD, 32'h77);
        write_register(BUDGET_HI, 32'h0303_0303);
        fork
          begin
            repeat ($urandom_range(0, 40)) @(negedge clk_core);
            apb_reset(RESET_NS, 1'b1);
          end
          begin
            logic [31:0] unused;
            bit error;
            bit aborted;
            repeat (2) apb_access(1'b0, FREE_LO, '0, unused, error, aborted);
          end
        join
        expect_register(BIT_THRESHOLD, 32'd1, "first access after APB reset");
        expect_register(BUDGET_HI, packed_budget(spares_read), "APB reset value");
      end
    join
    if (verdict_count != verdict_total || spare_count != spare_total)
      fail("traffic2 incomplete after APB reset");
    $display("case traffic2 checked across an APB reset");

    // both resets together
    cut = $urandom_range(100, 1500);
    run_with_core_reset("traffic", cut, 1'b1);
    read_register(BIT_THRESHOLD, data);
  endtask

  // RUN: RESETS DURING CLOCK CROSSINGS
  logic [31:0] mark_word = '0;

  task automatic run_mark();
    run_case("mark");
    mark_word = '0;
    mark_word[4 * int'(verdict_expected[0][2:0]) +: 4] = verdict_expected[0][15:12] | verdict_expected[0][19:16];
  endtask

  task automatic wait_start_seen(output int unsigned started);
    int waited;
    waited = 0;
    while (1'b1) begin
      @(negedge clk_core);
      #1;
      if (rec_ready === 1'b0)
        break;
      waited++;
      if (waited > 2000)
        fail("rec_ready did not fall after START");
    end
    started = core_cycle;
  endtask

  task automatic program_probe();
    write_register(BIT_THRESHOLD, 32'd4);
    write_register(BLOCK_THRESHOLD, 32'd1);
    write_register(BUDGET_LO, 32'h0907_0503);
    write_register(BUDGET_HI, 32'h0604_020B);
  endtask

  task automatic run_reset_handshake();
    logic [31:0] data;
    bit error;
    bit aborted;
    int unsigned start;
    int read_cycles;
    int start_cycles;
    int offsets [$];
    int cut_a;
    int cut_d;

    // readback cut by a core reset
    run_mark();
    start = core_cycle;
    read_register(BAD_BLOCK_BASE, data);
    read_cycles = int'(core_cycle - start);
    if (data !== mark_word)
      fail("bad-block word of the mark case");
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      fork
        apb_access(1'b0, BAD_BLOCK_BASE, '0, data, error, aborted);
        begin
          repeat (offset) @(negedge clk_core);
          core_reset(RESET_NS);
        end
      join
      if (!error && data !== mark_word)
        fail($sformatf("readback cut by a core reset %0d cycles in gives %08h", offset, data));
      wait_ready("core reset in readback", 1'b1);
      expect_register(BAD_BLOCK_BASE, '0, "bad-block table after core reset");
      run_mark();
    end
    $display("readback cut by core reset at %0d offsets", read_cycles + 3);

    // readback cut by an APB reset
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      write_register(BIT_THRESHOLD, 32'h55);
      fork
        apb_access(1'b0, FREE_LO, '0, data, error, aborted);
        begin
          repeat (offset) @(negedge clk_core);
          apb_reset(RESET_NS, 1'b0);
        end
      join
      if (!aborted && !error && data !== packed_budget(spares_read))
        fail($sformatf("readback cut by an APB reset %0d cycles in gives %08h", offset, data));
      expect_register(BAD_BLOCK_BASE, mark_word, "first read after an APB reset");
      expect_register(BIT_THRESHOLD, 32'd1, "BIT_THRESHOLD after an APB reset");
      expect_register(FREE_LO, packed_budget(spares_read), "FREE_LO after an APB reset");
    end
    $display("readback cut by APB reset at %0d offsets", read_cycles + 3);

    // length of a die start, from the fall of rec_ready to its rise
    program_probe();
    write_register(CTRL, 32'd1);
    wait_start_seen(start);
    while (rec_ready !== 1'b1) begin
      @(negedge clk_core);
      #1;
    end
    start_cycles = int'(core_cycle - start);
    wait_ready("probe die start", 1'b0);
    run_case("probe_a");
    for (int offset = 0; offset < start_cycles - 48; offset += 8)
      offsets.push_back(offset);
    for (int offset = (start_cycles > 48 ? start_cycles - 48 : 0); offset <= start_cycles + 2; offset++)
      offsets.push_back(offset);

    // configuration fetch cut by a core reset
    foreach (offsets[index]) begin
      program_probe();
      write_register(CTRL, 32'd1);
      wait_start_seen(start);
      repeat (offsets[index]) @(negedge clk_core);
      core_reset(RESET_NS);
      wait_ready("core reset in die start", 1'b1);
      run_case("probe_a");
    end
    $display("configuration fetch cut by core reset at %0d offsets over %0d cycles", offsets.size(), start_cycles);

    // configuration fetch cut by an APB reset
    cut_a = 0;
    cut_d = 0;
    foreach (offsets[index]) begin
      program_probe();
      write_register(CTRL, 32'd1);
      wait_start_seen(start);
      repeat (offsets[index]) @(negedge clk_core);
      apb_reset(RESET_NS, 1'b0);
      wait_ready("APB reset in die start", 1'b0);
      read_register(FREE_LO, data);
      if (data === 32'h0907_0503) begin
        cut_a++;
        run_case("probe_a");
      end else if (data === packed_budget(spares_read)) begin
        cut_d++;
        run_case("probe_d");
      end else begin
        fail($sformatf("configuration cut by an APB reset %0d cycles in gives FREE_LO %08h", offsets[index], data));
      end
    end
    $display("configuration fetch cut by APB reset: %0d kept the programmed values, %0d the defaults", cut_a, cut_d);
  endtask

  // RUN: RECORDS AT THE START OF A DRAIN
  // Each block is offered from a varied cycle around the fall of rec_ready after START, with
  // results held for longer than a die start. Records taken before the fall belong to the old
  // die, so a block completed among them must have left every result word before READY rises.
  task automatic run_drain();
    logic [63:0] records [$];
    logic [31:0] verdicts [4];
    logic [31:0] spares [2];
    logic [63:0] block [$];
    int unsigned written;
    int unsigned fall;
    int unsigned taken [$];
    int lead;
    int early;
    int trials;

    load_case("drain");
    for (int position = 0; position < stimulus_count; position++) begin
      case (stimulus[position][67:64])
        COMMAND_APB_WRITE: write_register(stimulus[position][43:32], stimulus[position][31:0]);
        COMMAND_RECORD: records.push_back(stimulus[position][63:0]);
        default: ;
      endcase
    end
    if (records.size() != 5 || verdict_total != 4 || spare_total != 2)
      fail("drain case does not hold the four expected blocks");
    foreach (verdicts[index]) verdicts[index] = verdict_expected[index];
    foreach (spares[index]) spares[index] = spare_expected[index];

    // cycles from the start of the START write to the fall of rec_ready
    @(negedge pclk);
    written = core_cycle;
    fork
      write_register(CTRL, 32'd1);
      wait_start_seen(fall);
    join
    lead = int'(fall - written);
    wait_ready("drain calibration", 1'b1);

    trials = 0;
    for (int kind = 0; kind < 3; kind++) begin
      block.delete();
      if (kind < 2) begin
        block.push_back(records[kind]);
      end else begin
        block.push_back(records[2]);
        block.push_back(records[3]);
      end
      for (int offset = (lead > 5 ? lead - 5 : 0); offset <= lead + 1; offset++) begin
        verdict_count = 0;
        spare_count = 0;
        result_hold++;
        @(negedge pclk);
        written = core_cycle;
        fork
          begin
            repeat (700) @(negedge clk_core);
            result_hold--;
          end
        join_none
        taken.delete();
        fork
          write_register(CTRL, 32'd1);
          wait_start_seen(fall);
          begin
            repeat (offset) @(negedge clk_core);
            foreach (block[index]) begin
              send_record(block[index]);
              taken.push_back(core_cycle);
            end
            idle_records();
          end
        join
        early = 0;
        foreach (taken[index])
          if (taken[index] <= fall)
            early++;

        // expected words: the whole block, or its last record alone after a cut
        verdict_total = 1;
        spare_total = 0;
        verdict_expected[0] = verdicts[kind];
        if (kind == 0) begin
          spare_total = 1;
          spare_expected[0] = spares[0];
        end else if (kind == 2 && early != 1) begin
          spare_total = 1;
          spare_expected[0] = spares[1];
        end else if (kind == 2) begin
          verdict_expected[0] = verdicts[3];
        end

        wait_ready("drain", 1'b1);
        if (early == block.size()) begin
          if (verdict_count != verdict_total || spare_count != spare_total)
            fail($sformatf("READY rose with %0d of %0d result words of a block taken %0d cycles after START",
                           verdict_count + spare_count, verdict_total + spare_total, int'(taken[0] - written)));
        end else begin
          if (verdict_count != 0 || spare_count != 0)
            fail("a result of the new die came before READY");
          wait_results(verdict_total, spare_total, "block after the drain");
        end
        repeat (300) @(negedge clk_core);
        if (result_pending)
          fail("extra result word after a drain trial");
        trials++;
      end
    end
    $display("drain: %0d trials over %0d cycles from START to the fall of rec_ready", trials, lead);
  endtask

  // RUN: REGISTERS

  function automatic logic [31:0] table_state(input int word_index, input int verdicts);
    logic [31:0] value;
    value = '0;
    for (int index = 0; index < verdicts; index++) begin
      if (int'(verdict_expected[index][11:3]) == word_index)
        value[4 * int'(verdict_expected[index][2:0]) +: 4] |= verdict_expected[index][15:12] | verdict_expected[index][19:16];
    end
    return value;
  endfunction

  task automatic table_reader();
    logic [31:0] data;
    logic [31:0] free_before;
    logic [31:0] counter_before [256];
    int counter_index;
    bit found;
    int word_index;
    free_before = '1;
    foreach (table_index[index]) table_index[index] = 0;
    foreach (counter_before[index]) counter_before[index] = '0;
    reader_running = 1'b1;
    wait (records_started || !table_reader_on);
    while (table_reader_on) begin
      word_index = $urandom_range(0, 7);
      read_register(BAD_BLOCK_BASE + 12'(4 * word_index), data);
      found = 1'b0;
      for (int count = table_index[word_index]; count <= verdict_total && !found; count++) begin
        if (table_state(word_index, count) === data) begin
          found = 1'b1;
          table_index[word_index] = count;
        end
      end
      if (!found)
        fail($sformatf("bad-block word %0d reads %08h, which no order of table writes gives", word_index, data));
      counter_index = $urandom_range(0, 255);
      write_register(COUNTER_SELECT, {22'd0, counter_index[7:6], 2'b00, counter_index[5:0]});
      read_register(COUNTER_DATA, data);
      for (int column = 0; column < 8; column++)
        if (data[4 * column +: 4] < counter_before[counter_index][4 * column +: 4])
          fail("a block counter fell during the die");
      counter_before[counter_index] = data;
      read_register(FREE_LO, data);
      for (int group = 0; group < 4; group++)
        if (data[8 * group +: 8] > free_before[8 * group +: 8])
          fail("a free count rose during the die");
      free_before = data;
    end
    reader_running = 1'b0;
  endtask

  // Reads are aimed at the pool entry that the scan writes when the core takes the read. An entry
  // of a spare in slice s is written at S7, 9 + s cycles after the block's last record enters the
  // pin register. With this lead from the reader's pclk edge, most reads are taken between S3 and
  // S8 of the aimed slice.
  localparam int POOL_READ_LEAD = 7;
  int pool_reads = 0;
  int pool_reads_aimed = 0;

  task automatic pool_reader();
    logic [8:0] final_entry [8][32];
    int verdict_index [8][32];
    logic [31:0] data;
    int spare_group;
    int spare_index;
    int group;
    int index;
    int aim;
    int distance;
    int nearest;
    int offered;
    int unsigned written;
    int resolved [$];
    int chosen;
    pool_reader_running = 1'b1;
    wait (records_started || !pool_reader_on);
    foreach (final_entry[group_number, entry]) begin
      final_entry[group_number][entry] = '0;
      verdict_index[group_number][entry] = -1;
    end
    for (int spare = 0; spare < spare_total; spare++) begin
      spare_group = int'(spare_expected[spare][22:20]);
      spare_index = int'(spare_expected[spare][27:23]);
      final_entry[spare_group][spare_index] = {1'b1, spare_expected[spare][19:12]};
      for (int verdict = 0; verdict < verdict_total; verdict++)
        if (verdict_expected[verdict][11:0] == spare_expected[spare][11:0])
          verdict_index[spare_group][spare_index] = verdict;
    end

    while (pool_reader_on) begin
      @(negedge pclk);
      group = $urandom_range(0, 7);
      index = $urandom_range(0, 31);
      if (pool_reads % 3 == 2) begin
        // an entry of a block whose verdict has been offered
        resolved.delete();
        for (int spare = 0; spare < spare_total; spare++)
          if (verdict_index[spare_expected[spare][22:20]][spare_expected[spare][27:23]] < verdicts_offered)
            resolved.push_back(spare);
        if (resolved.size() > 0) begin
          chosen = resolved[$urandom_range(0, resolved.size() - 1)];
          group = int'(spare_expected[chosen][22:20]);
          index = int'(spare_expected[chosen][27:23]);
        end
      end else begin
        // the entry written nearest to the cycle in which the core takes the read
        aim = int'(core_cycle) + POOL_READ_LEAD + pool_reads % 5 - 2;
        nearest = 3;
        for (int spare = 0; spare < spare_total; spare++) begin
          if (last_pin_cycle.exists(int'(spare_expected[spare][11:0]))) begin
            written = last_pin_cycle[int'(spare_expected[spare][11:0])] + 9 + int'(spare_expected[spare][22:15]);
            distance = int'(written) - aim;
            if (distance < 0)
              distance = -distance;
            if (distance < nearest) begin
              nearest = distance;
              group = int'(spare_expected[spare][22:20]);
              index = int'(spare_expected[spare][27:23]);
            end
          end
        end
        if (nearest < 3)
          pool_reads_aimed++;
      end
      pool_reads++;
      offered = verdicts_offered;
      read_register(POOL_BASE + 12'(4 * (32 * group + index)), data);
      if (data !== '0 && data !== {23'd0, final_entry[group][index]})
        fail($sformatf("pool entry %0d of group %0d reads %08h during the die, final value %03h", index, group,
                       data, final_entry[group][index]));
      if (verdict_index[group][index] >= 0 && offered > verdict_index[group][index]
          && data !== {23'd0, final_entry[group][index]})
        fail($sformatf("pool entry %0d of group %0d reads %08h after its block's verdict, expected %03h", index,
                       group, data, final_entry[group][index]));
    end
    pool_reader_running = 1'b0;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask);
    logic [31:0] patterns [3];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5C3_5A3C;
    foreach (patterns[index]) begin
      write_register(address, patterns[index]);
      expect_register(address, patterns[index] & mask, "register field mask");
    end
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] pool [8][32];
    logic [31:0] budget;
    int spare_group;
    logic [11:0] unmapped [4];
    logic [11:0] read_only [9];
    logic [31:0] previous;

    // reset values
    budget = packed_budget(spares_read);
    expect_register(CTRL, '0, "CTRL reset value");
    expect_register(STATUS, 32'd1, "STATUS reset value");
    expect_register(BIT_THRESHOLD, 32'd1, "BIT_THRESHOLD reset value");
    expect_register(BLOCK_THRESHOLD, 32'd2, "BLOCK_THRESHOLD reset value");
    expect_register(BUDGET_LO, budget, "BUDGET_LO reset value");
    expect_register(BUDGET_HI, budget, "BUDGET_HI reset value");
    expect_register(COUNTER_SELECT, '0, "COUNTER_SELECT reset value");
    expect_register(FREE_LO, budget, "FREE_LO after reset");
    expect_register(FREE_HI, budget, "FREE_HI after reset");
    expect_register(COUNTER_DATA, '0, "COUNTER_DATA after reset");
    expect_register(BAD_BLOCK_BASE + 12'h7FC, '0, "last bad-block word after reset");

    // fields, masks and byte lanes
    check_register(BIT_THRESHOLD, 32'h0000_FFFF);
    check_register(BLOCK_THRESHOLD, 32'h0000_000F);
    check_register(BUDGET_LO, 32'h1F1F_1F1F);
    check_register(BUDGET_HI, 32'h1F1F_1F1F);
    check_register(COUNTER_SELECT, 32'h0000_03FF);
    write_register(BIT_THRESHOLD | 12'h3, 32'h1234);
    expect_register(BIT_THRESHOLD, 32'h1234, "paddr[1:0] ignored");
    expect_register(SPARES | 12'h2, 32'(spares_read), "paddr[1:0] ignored on a read");

    // pslverr
    unmapped = '{12'h01C, 12'h030, 12'h100, 12'h3FC};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], "unmapped read");
      expect_error(1'b1, unmapped[index], "unmapped write");
    end
    read_only = '{STATUS, SPARES, FREE_LO, FREE_HI, COUNTER_DATA, POOL_BASE, 12'h7FC, BAD_BLOCK_BASE, 12'hFFC};
    foreach (read_only[index]) begin
      read_register(read_only[index], previous);
      expect_error(1'b1, read_only[index], "write to a read-only register");
      expect_register(read_only[index], previous, "read-only register after a write");
    end

    // core registers during a die start and during a core reset
    write_register(CTRL, 32'd1);
    write_register(CTRL, 32'd1);
    do
      read_register(STATUS, data);
    while (data[0]);
    expect_error(1'b0, FREE_LO, "core register read while READY is low");
    wait_ready("double START", 1'b1);
    fork
      core_reset(300.0);
      begin
        #60;
        expect_error(1'b1, CTRL, "START during core reset");
        expect_error(1'b0, BAD_BLOCK_BASE, "bad-block read during core reset");
        expect_error(1'b0, POOL_BASE, "pool read during core reset");
      end
    join
    wait_ready("core reset", 1'b1);

    // table reads meeting table writes
    table_reader_on = 1'b1;
    fork
      table_reader();
      begin
        run_case("apb_table");
        table_reader_on = 1'b0;
      end
    join

    // readback windows
    foreach (pool[group, index]) pool[group][index] = '0;
    for (int index = 0; index < spare_total; index++) begin
      spare_group = int'(spare_expected[index][22:20]);
      pool[spare_group][int'(spare_expected[index][27:23])] = {23'd0, 1'b1, spare_expected[index][19:12]};
    end
    for (int group = 0; group < 8; group++)
      for (int index = 0; index < 32; index++)
        expect_register(POOL_BASE + 12'(4 * (32 * group + index)), pool[group][index], "pool window");
    for (int word_index = 0; word_index < 512; word_index++)
      expect_register(BAD_BLOCK_BASE + 12'(4 * word_index), table_state(word_index, verdict_total), "bad-block window");

    // counter reads meeting write-backs
    records_started = 1'b0;
    table_reader_on = 1'b1;
    fork
      table_reader();
      begin
        run_case("count_read");
        table_reader_on = 1'b0;
      end
    join

    // pool reads meeting the pool writes
    pool_reads = 0;
    pool_reads_aimed = 0;
    repeat (3) begin
      records_started = 1'b0;
      pool_reader_on = 1'b1;
      fork
        pool_reader();
        begin
          run_case("pool_read");
          pool_reader_on = 1'b0;
        end
      join
    end
    $display("FIGURE pool_reads_in_die %0d", pool_reads);
    $display("FIGURE pool_reads_aimed %0d", pool_reads_aimed);
  endtask

  // RUN SELECTION
  int unsigned watchdog_ns = 5_000_000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "reset_handshake": watchdog_ns = 20_000_000;
      "apb": watchdog_ns = 10_000_000;
      default: watchdog_ns = 5_000_000;
    endcase
    #(real'(watchdog_ns));
    fail("watchdog");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));

    // reset at its minimum length from the power-up state
    #(real'($urandom_range(1000, 9000)) / 1000.0);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    core_reset_at = $realtime;
    #1;
    judging = 1'b1;
    #(RESET_NS - 1.0);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    wait_ready("power-up", 1'b1);
    measure_spares();

    case (test_name)
      "workload": run_workload();
      "shift": run_shift();
      "reset_traffic": run_reset_traffic();
      "reset_handshake": run_reset_handshake();
      "collide": run_case("collide");
      "hidden": begin
        run_case("hidden");
        report_throughput(1'b1);
      end
      "notice": begin
        run_case("notice");
        run_case("late_retire");
        run_case("window");
      end
      "latency": begin
        run_case("latency");
        run_case("spare_burst");
        check_notice_stalls();
        run_case("notice_edge");
        check_notice_stalls();
        $display("FIGURE verdict_latency_cycles %0d", latency_max);
      end
      "dies": begin
        run_case("dies");
        run_drain();
      end
      "queue": begin
        run_case("queue");
        run_case("queue_blocks");
        run_case("queue_fill");
        run_case("queue_tally");
        $display("FIGURE queue_full_stalls %0d", queue_full_stalls);
      end
      "random": begin
        gap_percent = 25;
        result_random = 1'b1;
        run_case("random");
      end
      "apb": run_apb();
      default: fail({"unknown test ", test_name});
    endcase
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
