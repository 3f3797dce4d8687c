// APB reset in every cycle of the die start's configuration fetch.
module fetch_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RESET_NS = 80.0;
  localparam int RECORD_DEPTH = 256;
  localparam int RESULT_DEPTH = 64;
  localparam int SWEEP_LIMIT = 64;
  localparam int STATE_TIMEOUT = 5000;
  localparam int SEEN_CYCLES = 3;          // clk_core cycles for the core to act on presetn falling

  // DIE STATES OF U_BLOCK
  localparam logic [2:0] DRAIN = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] FETCH = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] REFETCH = 3'd4;
  localparam logic [2:0] RUN = 3'd5;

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

  // CONFIGURATIONS
  localparam int SNAPSHOT = 0;
  localparam int DEFAULTS = 1;
  localparam int NONE = 2;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rec_valid = 1'b0;
  logic        rec_ready;
  logic [63:0] rec_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [31:0] res_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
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
    .test_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  logic [2:0] die_state;

  assign die_state = dut.u_block.state;

  // CLOCKS
  real core_period = 8.333;
  int unsigned core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // pclk starts with an offset, so that its edges drift against clk_core
  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // FAILURE
  bit failed = 1'b0;
  string trial_name = "power-up";

  task automatic fail(input string message);
    if (!failed)
      $display("FETCH RESET FAIL %s (trial %s, time %0t)", message, trial_name, $realtime);
    failed = 1'b1;
    $finish;
    forever #1000;
  endtask

  // DIE FILES
  string folder = "tests/fetch_reset/";
  logic [31:0] settings [2][12];
  logic [63:0] records [2][RECORD_DEPTH];
  logic [31:0] verdicts [2][RESULT_DEPTH];
  logic [31:0] spares [2][RESULT_DEPTH];
  int record_total [2];
  int verdict_total [2];
  int spare_total [2];

  task automatic check_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing file ", path});
    $fclose(handle);
  endtask

  // Arrays are filled with ones before they are read, since no entry can be all ones (a result
  // word of type 11, a record with reserved bits set) and a two-state simulator has no X.
  task automatic read_words(input string path, input int count, output logic [31:0] words [RESULT_DEPTH]);
    foreach (words[index]) words[index] = '1;
    check_file(path);
    $readmemh(path, words);
    for (int index = 0; index < count; index++)
      if (words[index] === '1)
        fail($sformatf("%s holds fewer than %0d words", path, count));
  endtask

  task automatic read_die(input int configuration, input string name);
    logic [31:0] words [RESULT_DEPTH];
    logic [63:0] stimulus [RECORD_DEPTH];
    string path;

    read_words({folder, name, ".cfg.mem"}, 12, words);
    for (int index = 0; index < 12; index++)
      settings[configuration][index] = words[index];
    record_total[configuration] = int'(words[1]);
    verdict_total[configuration] = int'(words[2]);
    spare_total[configuration] = int'(words[3]);
    if (record_total[configuration] > RECORD_DEPTH || verdict_total[configuration] > RESULT_DEPTH
        || spare_total[configuration] > RESULT_DEPTH || record_total[configuration] == 0)
      fail($sformatf("sizes out of range in %s%s.cfg.mem", folder, name));

    path = {folder, name, ".stim.mem"};
    foreach (stimulus[index]) stimulus[index] = '1;
    check_file(path);
    $readmemh(path, stimulus);
    for (int index = 0; index < record_total[configuration]; index++) begin
      if (stimulus[index] === '1)
        fail($sformatf("%s holds fewer than %0d records", path, record_total[configuration]));
      records[configuration][index] = stimulus[index];
    end

    read_words({folder, name, ".verdict.mem"}, verdict_total[configuration], words);
    for (int index = 0; index < verdict_total[configuration]; index++)
      verdicts[configuration][index] = words[index];

    read_words({folder, name, ".spare.mem"}, spare_total[configuration], words);
    for (int index = 0; index < spare_total[configuration]; index++)
      spares[configuration][index] = words[index];
  endtask

  // RESULT MONITOR
  // Every word is judged against the die now running. None may come while it is NONE, which is
  // the time from a START until the die's configuration has been decided.
  int die_configuration = NONE;
  int verdict_count = 0;
  int spare_count = 0;
  bit judging = 1'b0;

  task automatic take_result(input logic [31:0] word);
    if (die_configuration == NONE)
      fail($sformatf("result word %08h outside a die", word));
    case (word[31:30])
      2'b01: begin
        if (verdict_count >= verdict_total[die_configuration])
          fail($sformatf("unexpected verdict word %08h", word));
        if (word !== verdicts[die_configuration][verdict_count])
          fail($sformatf("verdict %0d is %08h, expected %08h", verdict_count, word,
                         verdicts[die_configuration][verdict_count]));
        verdict_count++;
      end
      2'b10: begin
        if (spare_count >= spare_total[die_configuration])
          fail($sformatf("unexpected spare word %08h", word));
        if (word !== spares[die_configuration][spare_count])
          fail($sformatf("spare word %0d is %08h, expected %08h", spare_count, word,
                         spares[die_configuration][spare_count]));
        spare_count++;
      end
      default: fail($sformatf("result word %08h has no valid type", word));
    endcase
  endtask

  always @(negedge clk_core) begin
    if (judging) begin
      if (res_valid === 1'b1)
        take_result(res_data);
      else if (res_valid !== 1'b0)
        fail("res_valid unknown");
    end
  end

  // STATE LOG
  // Each cycle's die state and presetn, sampled mid-cycle from the START on
  bit logging = 1'b0;
  logic [3:0] state_log [$];
  int unsigned run_cycle = 0;       // first cycle of RUN after the die start

  always @(negedge clk_core) begin
    if (logging) begin
      if (die_state == RUN && state_log.size() > 0 && state_log[$][2:0] != RUN)
        run_cycle = core_cycle;
      state_log.push_back({presetn, die_state});
    end
  end

  // Cycles of the first visit to a state, and the first of them with presetn high
  task automatic visit(input logic [2:0] target, output int length, output int first_released);
    bit entered;
    length = 0;
    first_released = -1;
    entered = 1'b0;
    foreach (state_log[index]) begin
      if (state_log[index][2:0] == target) begin
        if (first_released < 0 && state_log[index][3])
          first_released = length;
        length++;
        entered = 1'b1;
      end else if (entered) begin
        break;
      end
    end
  endtask

  // State runs of the die start, for the log
  function automatic string state_runs();
    string names [8];
    string text;
    int length;
    names = '{"DRAIN", "CLEAR", "FETCH", "RELEASE", "REFETCH", "RUN", "6", "7"};
    text = "";
    length = 0;
    foreach (state_log[index]) begin
      length++;
      if (index == state_log.size() - 1 || state_log[index + 1][2:0] != state_log[index][2:0]) begin
        text = {text, $sformatf(" %s %0d", names[state_log[index][2:0]], length)};
        length = 0;
      end
    end
    return text;
  endfunction

  // RECORD DRIVER
  // Called at a falling edge of clk_core
  task automatic send_record(input logic [63:0] word);
    int waited;
    rec_valid = 1'b1;
    rec_data = word;
    waited = 0;
    forever begin
      #1;
      if (rec_ready === 1'b1) begin
        @(negedge clk_core);
        rec_valid = 1'b0;
        return;
      end
      @(negedge clk_core);
      waited++;
      if (waited > 20000)
        fail("rec_ready stuck low");
    end
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    read_data = '0;
    error = 1'b0;
    @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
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
      if (!presetn)
        fail($sformatf("APB reset during an access to %03h", address));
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
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %08h to %03h failed", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of %03h failed", address));
  endtask

  // RESETS
  // presetn falls at the given fraction of the aimed cycle of the state's first visit, if it is
  // high then, and rises RESET_NS later. The task returns at once when it has fallen, or when the
  // state has been left or the die runs again without the aimed cycle.
  int unsigned reset_cycle = 0;

  task automatic reset_in_cycle(input logic [2:0] target, input int index, input real phase,
                                output bit asserted, output bit reached);
    int seen;
    int waited;
    bit started;
    asserted = 1'b0;
    reached = 1'b0;
    seen = 0;
    waited = 0;
    started = 1'b0;
    forever begin
      @(posedge clk_core);
      #(phase * core_period);
      started |= die_state != RUN;
      if (die_state == target) begin
        if (seen == index) begin
          reached = 1'b1;
          if (presetn) begin
            presetn = 1'b0;
            asserted = 1'b1;
            reset_cycle = core_cycle;
            fork
              begin
                #(RESET_NS);
                presetn = 1'b1;
              end
            join_none
          end
          return;
        end
        seen++;
      end else if (seen > 0 || started && die_state == RUN) begin
        return;
      end
      waited++;
      if (waited > STATE_TIMEOUT)
        fail($sformatf("die state %0d never came", target));
    end
  endtask

  task automatic wait_run();
    logic [31:0] status;
    int waited;
    waited = 0;
    while (die_state != RUN || !presetn) begin
      @(negedge clk_core);
      waited++;
      if (waited > STATE_TIMEOUT)
        fail($sformatf("die start did not end, state %0d", die_state));
    end
    waited = 0;
    do begin
      read_register(STATUS, status);
      waited++;
      if (waited > 100)
        fail($sformatf("STATUS reads %08h with the die running", status));
    end while (status[1:0] != 2'b01);
  endtask

  // DIE
  task automatic expect_free(input int configuration, input int first, input string what);
    logic [31:0] low;
    logic [31:0] high;
    read_register(FREE_LO, low);
    read_register(FREE_HI, high);
    if (low !== settings[configuration][first] || high !== settings[configuration][first + 1])
      fail($sformatf("%s: FREE_LO %08h and FREE_HI %08h, expected %08h and %08h", what, low, high,
                     settings[configuration][first], settings[configuration][first + 1]));
  endtask

  // The free counts at READY name the configuration. Without an APB reset it must be the
  // snapshot. After one, the snapshot stands only if RUN began before the core had to see the
  // reset, because a fetch that the core saw cut must be made again.
  task automatic decide(input bit any_reset, input int unsigned first_reset, output int configuration);
    logic [31:0] low;
    logic [31:0] high;
    read_register(FREE_LO, low);
    read_register(FREE_HI, high);
    if (low === settings[SNAPSHOT][4] && high === settings[SNAPSHOT][5])
      configuration = SNAPSHOT;
    else if (any_reset && low === settings[DEFAULTS][4] && high === settings[DEFAULTS][5])
      configuration = DEFAULTS;
    else if (any_reset)
      fail($sformatf("FREE_LO %08h and FREE_HI %08h at READY match neither configuration", low, high));
    else
      fail($sformatf("FREE_LO %08h and FREE_HI %08h at READY, not the snapshot, with no APB reset", low, high));
    if (any_reset && configuration == SNAPSHOT && run_cycle > first_reset + SEEN_CYCLES)
      fail($sformatf("the die runs on the snapshot, but RUN began %0d cycles after presetn fell",
                     run_cycle - first_reset));
  endtask

  task automatic run_die(input int configuration);
    int waited;
    verdict_count = 0;
    spare_count = 0;
    die_configuration = configuration;
    @(negedge clk_core);
    for (int index = 0; index < record_total[configuration]; index++)
      send_record(records[configuration][index]);
    waited = 0;
    while (verdict_count < verdict_total[configuration] || spare_count < spare_total[configuration]) begin
      @(negedge clk_core);
      waited++;
      if (waited > 20000)
        fail($sformatf("%0d of %0d verdicts and %0d of %0d spare words arrived", verdict_count,
                       verdict_total[configuration], spare_count, spare_total[configuration]));
    end
    repeat (300) @(negedge clk_core);
    expect_free(configuration, 6, "after the die");
  endtask

  task automatic program_snapshot();
    write_register(BIT_THRESHOLD, settings[SNAPSHOT][8]);
    write_register(BLOCK_THRESHOLD, settings[SNAPSHOT][9]);
    write_register(BUDGET_LO, settings[SNAPSHOT][10]);
    write_register(BUDGET_HI, settings[SNAPSHOT][11]);
  endtask

  // TRIAL
  // The die before every trial has used up group 7. The snapshot is written and START given,
  // then presetn falls in cycle first_index of first_state. For a REFETCH trial it falls again
  // in cycle second_index of the REFETCH that follows.
  int trial_count = 0;
  int outcome [3][2];     // trials whose aimed reset fell, by state and configuration
  int fetch_length = 0;
  int release_length = 0;
  int refetch_length = 0;
  int refetch_released = -1;

  task automatic trial(input logic [2:0] first_state, input int first_index, input bit second,
                       input int second_index, input real phase, output bit reached, output bit asserted);
    bit first_asserted;
    bit first_reached;
    int unsigned first_reset;
    int configuration;
    string state_name;
    string reset_note;
    string configuration_name;

    state_name = "RELEASE";
    if (first_state == FETCH)
      state_name = "FETCH";
    if (second)
      trial_name = $sformatf("REFETCH cycle %0d after FETCH cycle %0d, phase %0.2f", second_index, first_index, phase);
    else
      trial_name = $sformatf("%s cycle %0d, phase %0.2f", state_name, first_index, phase);
    trial_count++;
    program_snapshot();
    die_configuration = NONE;
    state_log.delete();
    write_register(CTRL, 32'd1);
    logging = 1'b1;

    reset_in_cycle(first_state, first_index, phase, first_asserted, first_reached);
    reached = first_reached;
    asserted = first_asserted;
    first_reset = reset_cycle;
    if (second) begin
      if (!first_asserted)
        fail("the first reset of a REFETCH trial missed its FETCH cycle");
      reset_in_cycle(REFETCH, second_index, phase, asserted, reached);
    end
    wait_run();
    logging = 1'b0;
    visit(REFETCH, refetch_length, refetch_released);

    decide(first_asserted, first_reset, configuration);
    if (asserted)
      reset_note = $sformatf("in the aimed cycle, RUN %0d cycles after the first", run_cycle - first_reset);
    else if (reached)
      reset_note = "not asserted, presetn low";
    else
      reset_note = "not asserted, cycle not reached";
    configuration_name = "defaults";
    if (configuration == SNAPSHOT)
      configuration_name = "snapshot";
    $display("trial %s:%s, reset %s, die on the %s", trial_name, state_runs(), reset_note, configuration_name);
    if (asserted)
      outcome[second ? 2 : first_state == FETCH ? 0 : 1][configuration]++;
    run_die(configuration);
  endtask

  // First trial without a reset, which gives the order of states and their lengths
  task automatic calibrate();
    int configuration;
    int released;
    trial_name = "no reset";
    program_snapshot();
    die_configuration = NONE;
    state_log.delete();
    write_register(CTRL, 32'd1);
    logging = 1'b1;
    wait_run();
    logging = 1'b0;
    foreach (state_log[index])
      if (index > 0 && state_log[index][2:0] != state_log[index - 1][2:0]
          && !(state_log[index - 1][2:0] == RUN && state_log[index][2:0] == DRAIN)
          && !(state_log[index - 1][2:0] == DRAIN && state_log[index][2:0] == CLEAR)
          && !(state_log[index - 1][2:0] == CLEAR && state_log[index][2:0] == FETCH)
          && !(state_log[index - 1][2:0] == FETCH && state_log[index][2:0] == RELEASE)
          && !(state_log[index - 1][2:0] == RELEASE && state_log[index][2:0] == RUN))
        fail($sformatf("die state %0d follows %0d without a reset, so the bench's state codes do not fit",
                       state_log[index][2:0], state_log[index - 1][2:0]));
    visit(FETCH, fetch_length, released);
    visit(RELEASE, release_length, released);
    if (fetch_length == 0 || release_length == 0)
      fail("FETCH or RELEASE not seen in a die start");
    $display("die start without reset: FETCH %0d cycles, RELEASE %0d cycles", fetch_length, release_length);
    decide(1'b0, 0, configuration);
    run_die(configuration);
  endtask

  // SWEEPS
  // presetn falls just after the edge that starts the cycle, in its middle and just before the
  // edge that ends it. A sweep stops after two cycles in a row that no trial reached, since a
  // state's length moves by a cycle with the phase of pclk.
  real phases [3] = '{0.06, 0.5, 0.94};

  task automatic sweep(input logic [2:0] state, input string name);
    bit reached;
    bit asserted;
    bit any;
    bit hit;
    int missed;
    string hits;
    hits = "";
    missed = 0;
    for (int index = 0; index < SWEEP_LIMIT && missed < 2; index++) begin
      any = 1'b0;
      hit = 1'b0;
      foreach (phases[position]) begin
        trial(state, index, 1'b0, 0, phases[position], reached, asserted);
        any |= reached;
        hit |= asserted;
      end
      if (hit)
        hits = {hits, $sformatf(" %0d", index)};
      missed = any ? 0 : missed + 1;
    end
    $display("%s sweep: reset in cycles%s", name, hits);
  endtask

  // For every FETCH cycle that a first reset cuts, a trial with that reset alone shows the
  // REFETCH and the cycle in which presetn is high again. The second reset is then aimed at
  // every REFETCH cycle from one before that cycle on.
  task automatic sweep_refetch();
    bit reached;
    bit asserted;
    bit any;
    bit hit;
    int missed;
    int first;
    int length;
    int released;
    string hits;
    for (int cut = 0; cut < fetch_length; cut++) begin
      trial(FETCH, cut, 1'b0, 0, 0.5, reached, asserted);
      if (!asserted) begin
        $display("REFETCH after FETCH cycle %0d: the cycle did not come", cut);
        continue;
      end
      length = refetch_length;
      released = refetch_released;
      if (length == 0 || released < 0) begin
        $display("REFETCH after FETCH cycle %0d: none seen", cut);
        continue;
      end
      hits = "";
      missed = 0;
      first = released > 0 ? released - 1 : 0;
      for (int index = first; index < SWEEP_LIMIT && missed < 2; index++) begin
        any = 1'b0;
        hit = 1'b0;
        foreach (phases[position]) begin
          trial(FETCH, cut, 1'b1, index, phases[position], reached, asserted);
          any |= reached;
          hit |= asserted;
        end
        if (hit)
          hits = {hits, $sformatf(" %0d", index)};
        missed = any ? 0 : missed + 1;
      end
      $display("REFETCH after FETCH cycle %0d: %0d cycles, presetn high from cycle %0d, second reset in cycles%s",
               cut, length, released, hits);
    end
  endtask

  // MAIN
  initial begin
    #20_000_000;
    fail("watchdog");
  end

  initial begin
    logic [31:0] data;
    string names [3];
    names = '{"FETCH", "RELEASE", "REFETCH"};

    void'($value$plusargs("folder=%s", folder));
    read_die(SNAPSHOT, "snapshot");
    read_die(DEFAULTS, "default");

    // both resets at their minimum length
    #2.3;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    judging = 1'b1;
    wait_run();
    read_register(SPARES, data);
    if (data !== settings[SNAPSHOT][0] || data !== settings[DEFAULTS][0])
      fail($sformatf("SPARES reads %0d, the dies were made for %0d", data, settings[SNAPSHOT][0]));

    // The power-up die runs on the defaults and uses up group 7
    trial_name = "power-up die";
    expect_free(DEFAULTS, 4, "after power-up");
    run_die(DEFAULTS);

    calibrate();
    sweep(FETCH, "FETCH");
    sweep(RELEASE, "RELEASE");
    sweep_refetch();

    foreach (names[state]) begin
      $display("%s: %0d trials with the aimed reset, die on the snapshot %0d, on the defaults %0d", names[state],
               outcome[state][SNAPSHOT] + outcome[state][DEFAULTS], outcome[state][SNAPSHOT], outcome[state][DEFAULTS]);
      if (outcome[state][SNAPSHOT] + outcome[state][DEFAULTS] == 0)
        fail({"no reset fell in ", names[state]});
    end
    if (!failed)
      $display("FETCH RESET PASS %0d trials", trial_count + 1);
    $finish;
  end

endmodule
