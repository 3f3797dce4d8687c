// Directed and random testbench of the result queues in ra_egress.
module egress_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 32;
  localparam int SPARES = 24;
  localparam int DRAIN_LIMIT = 400;
  localparam int PRINT_LIMIT = 20;            // error lines printed in full
  localparam int RANDOM_CYCLES = 40000;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        end_valid = 1'b0;
  logic        end_dirty = 1'b0;
  logic [11:0] end_block = '0;
  logic        resolve_valid = 1'b0;
  logic [3:0]  resolve_retired = '0;
  logic [3:0]  resolve_late = '0;
  logic        push_valid = 1'b0;
  logic [11:0] push_block = '0;
  logic [7:0]  push_slice = '0;
  logic [7:0]  push_assigned = '0;
  logic [4:0]  push_index = '0;
  logic        res_ready = 1'b0;

  logic        verdict_full;
  logic        verdict_room_next;
  logic        freeze_next;
  logic        res_valid;
  logic [31:0] res_data;
  logic        idle;

  logic        ref_verdict_full;
  logic        ref_verdict_room_next;
  logic        ref_freeze_next;
  logic        ref_res_valid;
  logic [31:0] ref_res_data;
  logic        ref_idle;

  ra_egress u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .end_valid        (end_valid),
    .end_dirty        (end_dirty),
    .end_block        (end_block),
    .verdict_full     (verdict_full),
    .verdict_room_next(verdict_room_next),
    .resolve_valid    (resolve_valid),
    .resolve_retired  (resolve_retired),
    .resolve_late     (resolve_late),
    .push_valid       (push_valid),
    .push_block       (push_block),
    .push_slice       (push_slice),
    .push_assigned    (push_assigned),
    .push_index       (push_index),
    .freeze_next      (freeze_next),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .idle             (idle)
  );

  ra_egress_ref u_ref (
    .clk              (clk),
    .rst_n            (rst_n),
    .end_valid        (end_valid),
    .end_dirty        (end_dirty),
    .end_block        (end_block),
    .verdict_full     (ref_verdict_full),
    .verdict_room_next(ref_verdict_room_next),
    .resolve_valid    (resolve_valid),
    .resolve_retired  (resolve_retired),
    .resolve_late     (resolve_late),
    .push_valid       (push_valid),
    .push_block       (push_block),
    .push_slice       (push_slice),
    .push_assigned    (push_assigned),
    .push_index       (push_index),
    .freeze_next      (ref_freeze_next),
    .res_valid        (ref_res_valid),
    .res_ready        (res_ready),
    .res_data         (ref_res_data),
    .idle             (ref_idle)
  );

  always #5 clk = ~clk;

  // ERRORS
  typedef enum int {
    ERROR_CYCLE,
    ERROR_ORDER,
    ERROR_PARITY,
    ERROR_HOLD,
    ERROR_HEAD,
    ERROR_DRAIN,
    ERROR_COVER,
    ERROR_PROTOCOL,
    ERROR_KINDS
  } error_kind_t;

  localparam string ERROR_NAMES [ERROR_KINDS] = '{"cycle", "order", "parity", "hold", "head", "drain",
                                                  "cover", "protocol"};

  int    errors = 0;
  int    kind_errors [ERROR_KINDS];
  int    case_errors = 0;
  string case_name = "start";
  int    cycle = 0;

  function automatic void error(input error_kind_t kind, input string message);
    errors++;
    case_errors++;
    kind_errors[kind]++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %s (case %s, cycle %0d): %s", ERROR_NAMES[kind], case_name, cycle, message);
  endfunction

  // COVER POINTS
  typedef enum int {
    COVER_PUSH_EMPTY,
    COVER_PUSH_LAST_TAKE,
    COVER_PUSH_TAKE,
    COVER_FULL,
    COVER_HOLD_MOVE,
    COVER_SLICE8,
    COVER_RESOLVE_HEAD,
    COVER_RESOLVE_BEHIND,
    COVER_VERDICT_FULL,
    COVER_RESET_QUEUED,
    COVER_PUSH_AFTER_RESET,
    COVER_WORDS_AFTER_RESET,
    COVER_VERDICT_WORDS,
    COVER_SPARE_WORDS,
    COVER_HOLD,
    COVER_FREEZE,
    COVER_POINTS
  } cover_point_t;

  localparam string COVER_NAMES [COVER_POINTS] = '{"push_into_empty", "push_on_last_take", "push_with_take",
                                                   "full_with_freeze", "hold_after_head_move",
                                                   "take_from_8_columns", "resolve_at_head",
                                                   "resolve_with_spares_queued", "verdict_full",
                                                   "reset_with_entries", "push_after_reset",
                                                   "words_after_reset", "verdict_words", "spare_words",
                                                   "hold_cycles", "freeze_cycles"};

  int cover_count [COVER_POINTS];

  // ORDER MODEL
  typedef struct {
    logic [11:0] block;
    logic        resolved;
    logic [3:0]  retired;
    logic [3:0]  late;
  } verdict_entry_t;

  typedef struct {
    logic [11:0] block;
    logic [7:0]  slice;
    logic [7:0]  mask;
    logic [4:0]  index;
  } spare_entry_t;

  verdict_entry_t verdict_model [$];
  spare_entry_t   spare_model [$];

  logic        word_pending = 1'b0;   // res_valid seen and the word not yet taken
  logic [31:0] pending_word = '0;
  logic [31:0] last_word = '0;        // res_data while res_valid is low
  int          words = 0;

  // DRIVER STATE
  logic frozen = 1'b0;                // freeze_next registered, as at the top
  logic frozen_next;
  logic word_after_move = 1'b0;       // the offered word was loaded as the head moved
  logic word_after_move_next;
  int   cycles_after_reset = 1000;

  function automatic bit unresolved_waiting();
    foreach (verdict_model[i])
      if (!verdict_model[i].resolved)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] with_parity(input logic [31:0] word);
    logic [31:0] result;
    result = word;
    result[29] = ^word;
    return result;
  endfunction

  function automatic logic [31:0] expected_verdict(input verdict_entry_t entry);
    return with_parity({2'b01, 10'd0, entry.late, entry.retired, entry.block});
  endfunction

  function automatic logic [31:0] expected_spare(input spare_entry_t entry);
    logic [2:0] column;
    column = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      if (entry.mask[bit_index])
        column = 3'(bit_index);
    return with_parity({2'b10, 2'b00, entry.index, entry.slice, column, entry.block});
  endfunction

  // REFERENCE COMPARISON
  task automatic compare_reference();
    if (res_valid !== ref_res_valid)
      error(ERROR_CYCLE, $sformatf("res_valid %b, reference %b", res_valid, ref_res_valid));
    if (res_data !== ref_res_data)
      error(ERROR_CYCLE, $sformatf("res_data %08h, reference %08h", res_data, ref_res_data));
    if (verdict_full !== ref_verdict_full)
      error(ERROR_CYCLE, $sformatf("verdict_full %b, reference %b", verdict_full, ref_verdict_full));
    if (verdict_room_next !== ref_verdict_room_next)
      error(ERROR_CYCLE, $sformatf("verdict_room_next %b, reference %b", verdict_room_next,
                                   ref_verdict_room_next));
    if (freeze_next !== ref_freeze_next)
      error(ERROR_CYCLE, $sformatf("freeze_next %b, reference %b", freeze_next, ref_freeze_next));
    if (idle !== ref_idle)
      error(ERROR_CYCLE, $sformatf("idle %b, reference %b", idle, ref_idle));
    if (u_dut.head_valid !== (u_dut.spare_count != 6'd0))
      error(ERROR_HEAD, $sformatf("head_valid %b with %0d entries queued", u_dut.head_valid, u_dut.spare_count));
  endtask

  // WORD CHECKS
  bit show_words = 1'b0;

  task automatic check_offered(input logic [31:0] word);
    logic [31:0] expected;
    if (show_words)
      $display("WORD %s cycle %0d %08h", case_name, cycle, word);
    if (^word !== 1'b0)
      error(ERROR_PARITY, $sformatf("word %08h has an odd number of ones", word));
    if (word[28] !== 1'b0)
      error(ERROR_PARITY, $sformatf("word %08h has bit 28 set", word));
    case (word[31:30])
      2'b01: begin
        if (word[28:20] !== 9'd0)
          error(ERROR_PARITY, $sformatf("verdict word %08h has bits 28:20 set", word));
        if (verdict_model.size() == 0) begin
          error(ERROR_ORDER, $sformatf("verdict word %08h with no block end waiting", word));
        end else begin
          expected = expected_verdict(verdict_model[0]);
          if (!verdict_model[0].resolved)
            error(ERROR_ORDER, $sformatf("verdict word %08h for block %0d before it resolved", word,
                                         verdict_model[0].block));
          else if (word !== expected)
            error(ERROR_ORDER, $sformatf("verdict word %08h, expected %08h", word, expected));
          void'(verdict_model.pop_front());
        end
        cover_count[COVER_VERDICT_WORDS]++;
      end
      2'b10: begin
        if (spare_model.size() == 0) begin
          error(ERROR_ORDER, $sformatf("spare word %08h with no entry pushed", word));
        end else begin
          expected = expected_spare(spare_model[0]);
          if (word !== expected)
            error(ERROR_ORDER, $sformatf("spare word %08h, expected %08h", word, expected));
          spare_model[0].mask = spare_model[0].mask & ~(8'd1 << expected[14:12]);
          spare_model[0].index = spare_model[0].index + 5'd1;
          if (spare_model[0].mask == 8'd0)
            void'(spare_model.pop_front());
        end
        cover_count[COVER_SPARE_WORDS]++;
      end
      default: error(ERROR_ORDER, $sformatf("word %08h has no valid type", word));
    endcase
  endtask

  task automatic check_words();
    if (!rst_n) begin
      if (res_valid !== 1'b0 || res_data !== 32'd0)
        error(ERROR_HOLD, $sformatf("res_valid %b, res_data %08h in reset", res_valid, res_data));
      return;
    end

    if (res_valid === 1'b1) begin
      if (!word_pending) begin
        check_offered(res_data);
        word_pending = 1'b1;
        pending_word = res_data;
      end else if (res_data !== pending_word) begin
        error(ERROR_HOLD, $sformatf("res_data moved from %08h to %08h while held", pending_word, res_data));
      end
      if (res_ready) begin
        word_pending = 1'b0;
        last_word = res_data;
        words++;
        cover_count[COVER_WORDS_AFTER_RESET]++;
      end
    end else begin
      if (res_valid !== 1'b0)
        error(ERROR_HOLD, "res_valid unknown");
      if (word_pending)
        error(ERROR_HOLD, $sformatf("word %08h withdrawn before it was taken", pending_word));
      word_pending = 1'b0;
      if (res_data !== last_word)
        error(ERROR_HOLD, $sformatf("res_data moved from %08h to %08h with res_valid low", last_word, res_data));
    end
  endtask

  // COVER SAMPLING
  task automatic sample_covers();
    logic resolve_head;
    if (!rst_n)
      return;
    resolve_head = resolve_valid && u_dut.verdict_count != 3'd0 && u_dut.resolve_slot == u_dut.verdict_head
                   && !u_dut.verdict_resolved[u_dut.verdict_head];
    if (push_valid && !u_dut.head_valid)
      cover_count[COVER_PUSH_EMPTY]++;
    if (push_valid && u_dut.head_advance && u_dut.head_last)
      cover_count[COVER_PUSH_LAST_TAKE]++;
    if (push_valid && u_dut.spare_take && !u_dut.head_advance)
      cover_count[COVER_PUSH_TAKE]++;
    if (u_dut.spare_count == 6'(SLICES) && freeze_next)
      cover_count[COVER_FULL]++;
    if (res_valid && !res_ready && word_after_move && u_dut.head_valid)
      cover_count[COVER_HOLD_MOVE]++;
    if (u_dut.spare_take && u_dut.head_mask == 8'hff)
      cover_count[COVER_SLICE8]++;
    if (resolve_head)
      cover_count[COVER_RESOLVE_HEAD]++;
    if (resolve_head && u_dut.head_valid)
      cover_count[COVER_RESOLVE_BEHIND]++;
    if (verdict_full)
      cover_count[COVER_VERDICT_FULL]++;
    if (push_valid && cycles_after_reset == 0)
      cover_count[COVER_PUSH_AFTER_RESET]++;
    if (res_valid && !res_ready)
      cover_count[COVER_HOLD]++;
    if (freeze_next)
      cover_count[COVER_FREEZE]++;
  endtask

  // MODEL UPDATE
  // Resolves go before this cycle's block end, because a block ending now has no scan yet.
  task automatic update_model();
    if (!rst_n) begin
      if (end_valid || resolve_valid || push_valid)
        error(ERROR_PROTOCOL, "transfer driven in reset");
      return;
    end

    if (resolve_valid) begin
      int slot;
      slot = -1;
      foreach (verdict_model[i])
        if (slot < 0 && !verdict_model[i].resolved)
          slot = i;
      if (slot < 0) begin
        error(ERROR_PROTOCOL, "resolve with no unresolved block");
      end else begin
        verdict_model[slot].resolved = 1'b1;
        verdict_model[slot].retired = resolve_retired;
        verdict_model[slot].late = resolve_late;
      end
    end

    if (end_valid) begin
      verdict_entry_t entry;
      if (verdict_full)
        error(ERROR_PROTOCOL, "block end with the verdict queue full");
      entry.block = end_block;
      entry.resolved = ~end_dirty;
      entry.retired = 4'd0;
      entry.late = 4'd0;
      verdict_model.push_back(entry);
    end

    if (push_valid) begin
      spare_entry_t entry;
      if (frozen)
        error(ERROR_PROTOCOL, "push while frozen");
      if (push_assigned == 8'd0)
        error(ERROR_PROTOCOL, "push with no column assigned");
      entry.block = push_block;
      entry.slice = push_slice;
      entry.mask = push_assigned;
      entry.index = push_index;
      spare_model.push_back(entry);
    end
  endtask

  // CYCLE
  // Inputs are set one time unit after the rising edge and everything is checked two units
  // before the next one, so the outputs that depend on this cycle's inputs have settled.
  task automatic tick();
    #7;
    compare_reference();
    check_words();
    sample_covers();
    update_model();
    frozen_next = rst_n && freeze_next;
    if (u_dut.load)
      word_after_move_next = u_dut.head_advance;
    else
      word_after_move_next = word_after_move;
    @(posedge clk);
    #1;
    cycle++;
    frozen = frozen_next;
    word_after_move = word_after_move_next;
    if (cycles_after_reset < 1000)
      cycles_after_reset++;
    end_valid = 1'b0;
    resolve_valid = 1'b0;
    push_valid = 1'b0;
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // STIMULUS
  // A transfer that the producers would not make is left out and fails the case, so the DUT
  // only ever sees the protocol.
  task automatic set_end(input logic [11:0] block, input logic dirty);
    if (verdict_full) begin
      error(ERROR_PROTOCOL, $sformatf("block end %0d left out, the verdict queue is full", block));
      return;
    end
    end_valid = 1'b1;
    end_block = block;
    end_dirty = dirty;
  endtask

  task automatic set_resolve(input logic [3:0] retired, input logic [3:0] late);
    if (!unresolved_waiting()) begin
      error(ERROR_PROTOCOL, "resolve left out, no block waits for it");
      return;
    end
    resolve_valid = 1'b1;
    resolve_retired = retired;
    resolve_late = late & ~retired;
  endtask

  task automatic set_push(input logic [11:0] block, input logic [7:0] slice, input logic [7:0] mask,
                          input logic [4:0] index);
    if (frozen || mask == 8'd0) begin
      error(ERROR_PROTOCOL, $sformatf("push of block %0d slice %0d left out (frozen %b, mask %02h)", block, slice,
                                      frozen, mask));
      return;
    end
    push_valid = 1'b1;
    push_block = block;
    push_slice = slice;
    push_assigned = mask;
    push_index = index;
  endtask

  // The push waits out a freeze, as the allocator's S6 does
  task automatic push(input logic [11:0] block, input logic [7:0] slice, input logic [7:0] mask,
                      input logic [4:0] index);
    int waited;
    waited = 0;
    while (frozen && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    if (frozen) begin
      error(ERROR_DRAIN, $sformatf("push of block %0d slice %0d held by the freeze for %0d cycles", block, slice,
                                   DRAIN_LIMIT));
      tick();
      return;
    end
    set_push(block, slice, mask, index);
    tick();
  endtask

  task automatic drain();
    int waited;
    res_ready = 1'b1;
    waited = 0;
    while ((verdict_model.size() != 0 || spare_model.size() != 0 || word_pending || !idle)
           && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    if (waited == DRAIN_LIMIT)
      error(ERROR_DRAIN, $sformatf("%0d verdicts and %0d spare entries left after %0d cycles (idle %b)",
                                   verdict_model.size(), spare_model.size(), DRAIN_LIMIT, idle));
  endtask

  // Asserted in mid-cycle, as the reset is asynchronous
  task automatic reset_pulse(input int length);
    #2;
    if (u_dut.spare_count != 6'd0 && u_dut.verdict_count != 3'd0)
      cover_count[COVER_RESET_QUEUED]++;
    rst_n = 1'b0;
    verdict_model.delete();
    spare_model.delete();
    word_pending = 1'b0;
    last_word = '0;
    #5;
    compare_reference();
    check_words();
    @(posedge clk);
    #1;
    cycle++;
    frozen = 1'b0;
    word_after_move = 1'b0;
    ticks(length - 1);
    rst_n = 1'b1;
    cycles_after_reset = 0;
    cover_count[COVER_WORDS_AFTER_RESET] = 0;
  endtask

  // CASES
  int cases_failed = 0;
  int case_start_cycle;
  int case_start_words;

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    case_start_cycle = cycle;
    case_start_words = words;
    foreach (cover_count[i])
      cover_count[i] = 0;
  endtask

  task automatic end_case(input cover_point_t required [$]);
    string covers;
    covers = "";
    foreach (required[i]) begin
      covers = {covers, $sformatf(" %s=%0d", COVER_NAMES[required[i]], cover_count[required[i]])};
      if (cover_count[required[i]] == 0)
        error(ERROR_COVER, $sformatf("%s never reached", COVER_NAMES[required[i]]));
    end
    if (case_errors != 0)
      cases_failed++;
    $display("CASE %s %s%s words=%0d cycles=%0d errors=%0d", case_name, case_errors == 0 ? "PASS" : "FAIL",
             covers, words - case_start_words, cycle - case_start_cycle, case_errors);
  endtask

  task automatic case_push_empty();
    begin_case("push_empty");
    res_ready = 1'b1;
    ticks(2);
    push(12'd1, 8'd3, 8'h01, 5'd0);
    ticks(3);
    push(12'd1, 8'd9, 8'h06, 5'd1);
    drain();

    // ready low, the pushed entry waits in the head register
    res_ready = 1'b0;
    push(12'd2, 8'd0, 8'h10, 5'd3);
    ticks(3);
    res_ready = 1'b1;
    drain();

    // the output register holds the last word while the queue is empty
    res_ready = 1'b0;
    push(12'd3, 8'd200, 8'h80, 5'd4);
    ticks(2);
    push(12'd3, 8'd201, 8'h03, 5'd5);
    ticks(2);
    res_ready = 1'b1;
    tick();
    res_ready = 1'b0;
    ticks(2);
    res_ready = 1'b1;
    drain();

    // push in the cycle after the queue empties
    res_ready = 1'b1;
    push(12'd4, 8'd17, 8'h01, 5'd7);
    tick();
    push(12'd4, 8'd18, 8'h01, 5'd8);
    drain();
    end_case('{COVER_PUSH_EMPTY});
  endtask

  task automatic case_push_last_take();
    begin_case("push_last_take");
    res_ready = 1'b1;
    for (int slice = 0; slice < 6; slice++)
      push(12'd10, 8'(slice), 8'h01 << slice, 5'(slice));
    drain();

    // two columns, the push meets the second take
    push(12'd11, 8'd40, 8'h41, 5'd10);
    tick();
    push(12'd11, 8'd41, 8'h02, 5'd12);
    drain();

    // the last take after a hold
    res_ready = 1'b0;
    push(12'd12, 8'd50, 8'h30, 5'd13);
    ticks(2);
    res_ready = 1'b1;
    tick();
    push(12'd12, 8'd51, 8'h08, 5'd15);
    drain();
    end_case('{COVER_PUSH_LAST_TAKE});
  endtask

  task automatic case_push_take();
    begin_case("push_take");
    res_ready = 1'b1;
    set_push(12'd20, 8'd1, 8'h0f, 5'd0);
    tick();
    set_push(12'd20, 8'd2, 8'h01, 5'd4);
    tick();
    set_push(12'd20, 8'd3, 8'hc0, 5'd5);
    tick();
    set_push(12'd20, 8'd4, 8'h22, 5'd7);
    tick();
    drain();

    // the push lands behind a head that keeps columns, with a verdict in between
    set_push(12'd21, 8'd9, 8'h07, 5'd9);
    set_end(12'd21, 1'b0);
    tick();
    tick();
    set_push(12'd21, 8'd10, 8'h01, 5'd12);
    tick();
    drain();
    end_case('{COVER_PUSH_TAKE});
  endtask

  task automatic case_full_queue();
    int pushed;
    begin_case("full_queue");
    res_ready = 1'b0;
    pushed = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      if (!frozen) begin
        set_push(12'd30 + 12'(pushed / 8), 8'(pushed), 8'h01 << (pushed % 8) | 8'(pushed % 3 == 0 ? 8'h80 : 0),
                 5'(pushed % 20));
        pushed++;
      end
      tick();
    end

    // drain with pushes as soon as the freeze drops
    res_ready = 1'b1;
    for (int attempt = 0; attempt < 40; attempt++) begin
      if (!frozen) begin
        set_push(12'd40, 8'(attempt), 8'h01, 5'(attempt % 20));
        pushed++;
      end
      tick();
    end

    // refill with ready toggling
    for (int attempt = 0; attempt < 200; attempt++) begin
      res_ready = attempt % 5 == 0;
      if (!frozen) begin
        set_push(12'd41, 8'(attempt), 8'h03, 5'(attempt % 20));
        pushed++;
      end
      tick();
    end
    drain();
    end_case('{COVER_FULL, COVER_FREEZE});
  endtask

  task automatic case_hold_head_move();
    begin_case("hold_head_move");
    res_ready = 1'b0;
    push(12'd50, 8'd1, 8'h01, 5'd0);
    push(12'd50, 8'd2, 8'h06, 5'd1);
    push(12'd50, 8'd3, 8'h80, 5'd3);
    push(12'd50, 8'd4, 8'h11, 5'd4);
    ticks(3);
    for (int step = 0; step < 16; step++) begin
      res_ready = step % 4 == 3;
      tick();
    end
    drain();

    // hold on the last word of the only entry, then a push
    res_ready = 1'b1;
    push(12'd51, 8'd1, 8'h03, 5'd6);
    tick();
    res_ready = 1'b0;
    ticks(2);
    push(12'd51, 8'd2, 8'h01, 5'd8);
    ticks(2);
    drain();
    end_case('{COVER_HOLD_MOVE});
  endtask

  task automatic case_slice8();
    begin_case("slice8");
    res_ready = 1'b1;
    push(12'd60, 8'd127, 8'hff, 5'd16);
    push(12'd60, 8'd128, 8'hff, 5'd0);
    push(12'd60, 8'd129, 8'h81, 5'd8);
    drain();

    res_ready = 1'b0;
    push(12'd61, 8'd255, 8'hff, 5'd8);
    push(12'd61, 8'd254, 8'h5a, 5'd0);
    for (int step = 0; step < 30; step++) begin
      res_ready = (step % 3) != 1;
      if (step == 4)
        set_push(12'd61, 8'd253, 8'hff, 5'd16);
      tick();
    end
    drain();
    end_case('{COVER_SLICE8});
  endtask

  task automatic case_resolve_head();
    begin_case("resolve_head");
    res_ready = 1'b1;
    set_end(12'd100, 1'b1);
    tick();
    ticks(3);
    set_resolve(4'b0101, 4'b0010);
    tick();
    drain();

    // spares wait behind a dirty verdict, which goes first once it resolves
    set_end(12'd101, 1'b1);
    tick();
    res_ready = 1'b0;
    push(12'd99, 8'd10, 8'h03, 5'd0);
    push(12'd99, 8'd11, 8'h01, 5'd2);
    push(12'd99, 8'd12, 8'h40, 5'd3);
    ticks(2);
    set_resolve(4'b0001, 4'b0000);
    tick();
    ticks(2);
    res_ready = 1'b1;
    drain();

    // a full verdict queue behind a dirty head, with resolve and block end in one cycle
    set_end(12'd103, 1'b1);
    tick();
    set_end(12'd104, 1'b0);
    tick();
    set_end(12'd105, 1'b0);
    tick();
    set_end(12'd106, 1'b1);
    tick();
    ticks(3);
    set_resolve(4'b0011, 4'b0100);
    tick();
    tick();
    set_end(12'd107, 1'b1);
    tick();
    set_resolve(4'b1110, 4'b0001);
    set_end(12'd108, 1'b0);
    tick();
    ticks(2);
    set_resolve(4'b1000, 4'b0111);
    tick();
    drain();
    end_case('{COVER_RESOLVE_HEAD, COVER_RESOLVE_BEHIND, COVER_VERDICT_FULL});
  endtask

  task automatic case_reset_midstream();
    begin_case("reset_midstream");
    res_ready = 1'b0;
    set_end(12'd200, 1'b1);
    push(12'd199, 8'd1, 8'h0f, 5'd0);
    set_end(12'd201, 1'b0);
    push(12'd199, 8'd2, 8'h01, 5'd4);
    push(12'd199, 8'd3, 8'hff, 5'd5);
    set_resolve(4'b0010, 4'b0000);
    set_end(12'd202, 1'b1);
    tick();
    ticks(2);
    reset_pulse(3);

    // traffic in the first cycle after the reset
    set_push(12'd210, 8'd7, 8'h09, 5'd1);
    set_end(12'd211, 1'b0);
    tick();
    res_ready = 1'b1;
    push(12'd210, 8'd8, 8'h01, 5'd3);
    set_end(12'd212, 1'b1);
    tick();
    ticks(2);
    set_resolve(4'b0000, 4'b1000);
    tick();
    drain();

    // reset while a word is held and a push is under way
    res_ready = 1'b0;
    push(12'd220, 8'd1, 8'h03, 5'd0);
    set_end(12'd221, 1'b1);
    set_push(12'd220, 8'd2, 8'h01, 5'd2);
    tick();
    reset_pulse(1);
    res_ready = 1'b1;
    set_push(12'd230, 8'd1, 8'h01, 5'd0);
    set_end(12'd231, 1'b1);
    tick();
    push(12'd230, 8'd2, 8'hc0, 5'd1);
    set_resolve(4'b0100, 4'b0001);
    tick();
    drain();
    end_case('{COVER_RESET_QUEUED, COVER_PUSH_AFTER_RESET, COVER_WORDS_AFTER_RESET});
  endtask

  task automatic case_random(input int unsigned seed, input int cycles);
    logic [11:0] block;
    logic [7:0]  slice;
    logic        slow;
    int          end_percent;
    int          push_percent;
    logic [7:0]  mask;
    int          columns;
    begin_case($sformatf("random_seed%0d", seed));
    void'($urandom(seed));
    block = 12'd1000;
    slice = 8'd0;
    slow = 1'b0;
    end_percent = 5;
    push_percent = 30;
    for (int step = 0; step < cycles; step++) begin
      if ($urandom_range(0, 99) < (slow ? 8 : 2))
        slow = ~slow;
      res_ready = $urandom_range(0, 99) < (slow ? 15 : 85);
      if ($urandom_range(0, 999) < 5) begin
        end_percent = $urandom_range(1, 30);
        push_percent = $urandom_range(5, 70);
      end

      if ($urandom_range(0, 9999) < 3) begin
        reset_pulse($urandom_range(1, 4));
        continue;
      end

      if (unresolved_waiting() && $urandom_range(0, 99) < 10)
        set_resolve(4'($urandom_range(0, 15)), 4'($urandom_range(0, 15)));
      if (!verdict_full && $urandom_range(0, 99) < end_percent) begin
        set_end(block, $urandom_range(0, 99) < 60);
        block++;
        slice = 8'd0;
      end
      if (!frozen && $urandom_range(0, 99) < push_percent) begin
        columns = $urandom_range(0, 9) < 7 ? 1 : $urandom_range(2, 8);
        mask = '0;
        while ($countones(mask) < columns)
          mask[$urandom_range(0, 7)] = 1'b1;
        set_push(block, slice, mask, 5'($urandom_range(0, SPARES - columns)));
        slice = slice + 8'($urandom_range(1, 9));
      end
      tick();
    end
    while (unresolved_waiting()) begin
      set_resolve(4'($urandom_range(0, 15)), 4'($urandom_range(0, 15)));
      tick();
    end
    drain();
    end_case('{COVER_VERDICT_WORDS, COVER_SPARE_WORDS, COVER_HOLD, COVER_FREEZE, COVER_FULL, COVER_PUSH_EMPTY,
               COVER_PUSH_LAST_TAKE, COVER_PUSH_TAKE, COVER_SLICE8, COVER_RESOLVE_HEAD, COVER_RESET_QUEUED});
  endtask

  // RUN
  int unsigned seed = 1;

  task automatic finish_run();
    string kinds;
    if (errors == 0) begin
      $display("EGRESS PASS");
      $finish;
      return;
    end
    kinds = "";
    foreach (kind_errors[i])
      if (kind_errors[i] != 0)
        kinds = {kinds, $sformatf(" %s=%0d", ERROR_NAMES[i], kind_errors[i])};
    $display("ERRORS%s in %0d cases", kinds, cases_failed);
    $display("EGRESS FAIL %0d errors", errors);
    $fatal(1);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    show_words = $test$plusargs("words");
    foreach (kind_errors[i])
      kind_errors[i] = 0;

    @(posedge clk);
    #1;
    rst_n = 1'b0;
    ticks(2);
    rst_n = 1'b1;
    tick();

    case_push_empty();
    case_push_last_take();
    case_push_take();
    case_full_queue();
    case_hold_head_move();
    case_slice8();
    case_resolve_head();
    case_reset_midstream();
    case_random(seed, RANDOM_CYCLES);
    case_random(seed + 1, RANDOM_CYCLES);

    finish_run();
  end

  initial begin
    #20_000_000;
    error(ERROR_DRAIN, "watchdog");
    finish_run();
  end

endmodule
