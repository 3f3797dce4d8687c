// Release 1.1 egress queues with release 1.2's result parity, the egress bench's reference.
module ra_egress_ref (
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
  logic [SLICES-1:0][11:0] spare_block;
  logic [SLICES-1:0][7:0]  spare_slice;
  logic [SLICES-1:0][7:0]  spare_mask;
  logic [SLICES-1:0][4:0]  spare_index;
  logic [4:0]              spare_head;
  logic [4:0]              spare_tail;
  logic [5:0]              spare_count;
  logic [7:0]              head_mask;
  logic [2:0]              head_column;
  logic                    head_single;
  logic                    spare_take;

  assign head_mask = spare_mask[spare_head];

  always_comb begin
    head_column = 3'd0;
    for (int column = 7; column >= 0; column--) begin
      if (head_mask[column]) begin
        head_column = 3'(column);
      end
    end
  end

  assign head_single = (head_mask & (head_mask - 8'd1)) == 8'd0;

  // OUTPUT REGISTER
  logic        load;
  logic [19:0] verdict_payload;
  logic [27:0] spare_payload;
  logic        verdict_parity;
  logic        spare_parity;

  assign load = ~res_valid | res_ready;
  assign verdict_pop = load & verdict_ready;
  assign spare_take = load & ~verdict_ready & (spare_count != 6'd0);

  // Bit 29 gives the word an even number of ones. Exactly one type bit is set in either word,
  // so it is the XNOR of the payload.
  assign verdict_payload = {verdict_late[verdict_head], verdict_retired[verdict_head],
                            verdict_block[verdict_head]};
  assign spare_payload = {spare_index[spare_head], spare_slice[spare_head], head_column,
                          spare_block[spare_head]};
  assign verdict_parity = ~^verdict_payload;
  assign spare_parity = ~^spare_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 32'd0;
    end else if (load) begin
      if (verdict_ready) begin
        res_valid <= 1'b1;
        res_data <= {2'b01, verdict_parity, 9'd0, verdict_payload};
      end else if (spare_count != 6'd0) begin
        res_valid <= 1'b1;
        res_data <= {2'b10, spare_parity, 1'b0, spare_payload};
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
      verdict_head <= 2'd0;
      verdict_tail <= 2'd0;
      verdict_count <= 3'd0;
    end else begin
      if (resolve_valid) begin
        verdict_resolved[resolve_slot] <= 1'b1;
        verdict_retired[resolve_slot] <= resolve_retired;
        verdict_late[resolve_slot] <= resolve_late;
      end
      if (end_valid) begin
        verdict_block[verdict_tail] <= end_block;
        verdict_resolved[verdict_tail] <= ~end_dirty;
        verdict_retired[verdict_tail] <= 4'd0;
        verdict_late[verdict_tail] <= 4'd0;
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
      spare_head <= 5'd0;
      spare_tail <= 5'd0;
      spare_count <= 6'd0;
    end else begin
      if (spare_take) begin
        spare_mask[spare_head] <= head_mask & ~(8'd1 << head_column);
        spare_index[spare_head] <= spare_index[spare_head] + 5'd1;
        if (head_single) begin
          spare_head <= spare_head + 5'd1;
        end
      end
      if (push_valid) begin
        spare_block[spare_tail] <= push_block;
        spare_slice[spare_tail] <= push_slice;
        spare_mask[spare_tail] <= push_assigned;
        spare_index[spare_tail] <= push_index;
        spare_tail <= spare_tail + 5'd1;
      end
      spare_count <= spare_count + {5'd0, push_valid} - {5'd0, spare_take & head_single};
    end
  end

  // FREEZE
  // The solver stops when the queue could not take the slice now at S5. Pops are left out
  // so that res_ready does not reach the freeze tree. The top registers one copy of the
  // enable per clock group.
  assign freeze_next = spare_count + {5'd0, push_valid} >= 6'(SLICES);

  assign idle = (verdict_count == 3'd0) & (spare_count == 6'd0) & ~res_valid;

endmodule
