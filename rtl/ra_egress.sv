// Verdict and spare queues and the result output register.
module ra_egress (
  input  logic        clk,
  input  logic        rst_n,

  // BLOCK ENDS IN ARRIVAL ORDER
  input  logic        end_valid,
  input  logic        end_dirty,
  input  logic [11:0] end_block,
  output logic        verdict_full,
  output logic        verdict_room_next,

  // SCANNED BLOCK RESULTS IN SCAN ORDER
  input  logic        resolve_valid,
  input  logic [3:0]  resolve_retired,
  input  logic [3:0]  resolve_late,

  // SPARE ASSIGNMENTS, ONE ENTRY PER SLICE
  input  logic        push_valid,
  input  logic [11:0] push_block,
  input  logic [7:0]  push_slice,
  input  logic [7:0]  push_assigned,
  input  logic [4:0]  push_index,
  output logic        freeze_next,

  // RESULT PINS
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  output logic        idle
);

  localparam int VERDICTS = 4;
  localparam int SLICES = 32;                 // worst burst with res_ready high needs SPARES + 1

  // VERDICT QUEUE
  logic [VERDICTS-1:0][11:0] verdict_block;
  logic [VERDICTS-1:0]       verdict_resolved;
  logic [VERDICTS-1:0][3:0]  verdict_retired;
  logic [VERDICTS-1:0][3:0]  verdict_late;
  logic [VERDICTS-1:0]       verdict_block_parity;   // XOR of the block, written at block end
  logic [VERDICTS-1:0]       verdict_parity;         // XOR of block, retired and late
  logic [1:0]                verdict_head;
  logic [1:0]                verdict_tail;
  logic [2:0]                verdict_count;
  logic [1:0]                resolve_slot;
  logic                      verdict_ready;
  logic                      verdict_pop;

  // Scanned blocks resolve in order, so the oldest unresolved entry is the one
  always_comb begin
    resolve_slot = verdict_head;
    for (int offset = VERDICTS - 1; offset >= 0; offset--) begin
      logic [1:0] slot;
      slot = verdict_head + 2'(offset);
      if ({1'b0, 2'(offset)} < verdict_count && !verdict_resolved[slot]) begin
        resolve_slot = slot;
      end
    end
  end

  assign verdict_ready = (verdict_count != 3'd0) & verdict_resolved[verdict_head];
  assign verdict_full = verdict_count == 3'(VERDICTS);
  assign verdict_room_next = {1'b0, verdict_count} + {3'd0, end_valid} < 4'(VERDICTS);

  // SPARE QUEUE
  // Entries are written at push only. The entry at the head lives in the head register, where
  // each take updates its mask and index.
  logic [SLICES-1:0][11:0] spare_block;
  logic [SLICES-1:0][7:0]  spare_slice;
  logic [SLICES-1:0][7:0]  spare_mask;
  logic [SLICES-1:0][4:0]  spare_index;
  logic [SLICES-1:0]       spare_fixed_parity;     // XOR of block and slice, written at push
  logic [4:0]              spare_next;             // the entry after the head
  logic [4:0]              spare_tail;
  logic [5:0]              spare_count;            // occupancy for the freeze and idle only
  logic                    push_parity;

  assign push_parity = ^{push_block, push_slice};

  // HEAD REGISTER
  // A copy of the head entry, valid while the queue holds an entry. The spare select and the
  // take use head_valid. A push goes straight into it when the queue is empty after this
  // cycle's take, so the first spare word leaves the cycle after its push, as from the queue.
  logic        head_valid;
  logic [11:0] head_block;
  logic [7:0]  head_slice;
  logic [7:0]  head_mask;
  logic [4:0]  head_index;
  logic        head_fixed_parity;
  logic [2:0]  head_column;
  logic        head_single;
  logic        head_last;
  logic        head_advance;
  logic        head_from_push;
  logic        spare_take;

  always_comb begin
    head_column = 3'd0;
    for (int column = 7; column >= 0; column--) begin
      if (head_mask[column]) begin
        head_column = 3'(column);
      end
    end
  end

  assign head_single = (head_mask & (head_mask - 8'd1)) == 8'd0;
  assign head_last = spare_next == spare_tail;     // no entry behind the head
  assign head_advance = spare_take & head_single;
  assign head_from_push = push_valid & (~head_valid | (head_advance & head_last));

  // OUTPUT REGISTER
  logic load;
  logic verdict_word_parity;
  logic spare_word_parity;

  assign load = ~res_valid | res_ready;
  assign verdict_pop = load & verdict_ready;
  assign spare_take = load & ~verdict_ready & head_valid;

  // Bit 29 gives the word an even number of ones. Exactly one type bit is set in either word,
  // so it is the XNOR of the payload. The spare word's index and column change with each take,
  // so only they are XORed here.
  assign verdict_word_parity = ~verdict_parity[verdict_head];
  assign spare_word_parity = ~(head_fixed_parity ^ (^head_index) ^ (^head_column));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 32'd0;
    end else if (load) begin
      if (verdict_ready) begin
        res_valid <= 1'b1;
        res_data <= {2'b01, verdict_word_parity, 9'd0, verdict_late[verdict_head],
                     verdict_retired[verdict_head], verdict_block[verdict_head]};
      end else if (head_valid) begin
        res_valid <= 1'b1;
        res_data <= {2'b10, spare_word_parity, 1'b0, head_index, head_slice, head_column, head_block};
      end else begin
        res_valid <= 1'b0;
      end
    end
  end

  // QUEUE UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_block <= '0;
      verdict_resolved <= '0;
      verdict_retired <= '0;
      verdict_late <= '0;
      verdict_block_parity <= '0;
      verdict_parity <= '0;
      verdict_head <= 2'd0;
      verdict_tail <= 2'd0;
      verdict_count <= 3'd0;
    end else begin
      if (resolve_valid) begin
        verdict_resolved[resolve_slot] <= 1'b1;
        verdict_retired[resolve_slot] <= resolve_retired;
        verdict_late[resolve_slot] <= resolve_late;
        verdict_parity[resolve_slot] <= verdict_block_parity[resolve_slot] ^ (^resolve_retired)
                                        ^ (^resolve_late);
      end
      if (end_valid) begin
        verdict_block[verdict_tail] <= end_block;
        verdict_resolved[verdict_tail] <= ~end_dirty;
        verdict_retired[verdict_tail] <= 4'd0;
        verdict_late[verdict_tail] <= 4'd0;
        verdict_block_parity[verdict_tail] <= ^end_block;
        verdict_parity[verdict_tail] <= ^end_block;
        verdict_tail <= verdict_tail + 2'd1;
      end
      if (verdict_pop) begin
        verdict_head <= verdict_head + 2'd1;
      end
      verdict_count <= verdict_count + {2'd0, end_valid} - {2'd0, verdict_pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_block <= '0;
      spare_slice <= '0;
      spare_mask <= '0;
      spare_index <= '0;
      spare_fixed_parity <= '0;
      spare_next <= 5'd1;
      spare_tail <= 5'd0;
      spare_count <= 6'd0;
    end else begin
      if (push_valid) begin
        spare_block[spare_tail] <= push_block;
        spare_slice[spare_tail] <= push_slice;
        spare_mask[spare_tail] <= push_assigned;
        spare_index[spare_tail] <= push_index;
        spare_fixed_parity[spare_tail] <= push_parity;
        spare_tail <= spare_tail + 5'd1;
      end
      if (head_advance) begin
        spare_next <= spare_next + 5'd1;
      end
      spare_count <= spare_count + {5'd0, push_valid} - {5'd0, head_advance};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_block <= 12'd0;
      head_slice <= 8'd0;
      head_mask <= 8'd0;
      head_index <= 5'd0;
      head_fixed_parity <= 1'b0;
    end else if (head_from_push) begin
      // The pushed entry is the head: the queue is empty, or its last column leaves now
      head_valid <= 1'b1;
      head_block <= push_block;
      head_slice <= push_slice;
      head_mask <= push_assigned;
      head_index <= push_index;
      head_fixed_parity <= push_parity;
    end else if (head_advance) begin
      head_valid <= ~head_last;
      head_block <= spare_block[spare_next];
      head_slice <= spare_slice[spare_next];
      head_mask <= spare_mask[spare_next];
      head_index <= spare_index[spare_next];
      head_fixed_parity <= spare_fixed_parity[spare_next];
    end else if (spare_take) begin
      head_mask <= head_mask & ~(8'd1 << head_column);
      head_index <= head_index + 5'd1;
    end
  end

  // FREEZE
  // The solver stops when the queue could not take the slice now at S5. Pops are left out
  // so that res_ready does not reach the freeze tree. The top registers one copy of the
  // enable per clock group.
  assign freeze_next = spare_count + {5'd0, push_valid} >= 6'(SLICES);

  assign idle = (verdict_count == 3'd0) & (spare_count == 6'd0) & ~res_valid;

endmodule
