// Record pin register, skid buffer and field decode.
module ra_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // RECORD PINS
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,

  // BLOCK CONTROL
  input  logic        accept_enable,   // die running
  input  logic        last_ok,         // a block end entering now can start its scan in time
  input  logic        last_issue,      // a last record left R0
  input  logic [15:0] bit_threshold,
  output logic        format_error,
  output logic        idle,

  // TO R0
  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_plane,
  output logic [11:0] out_block,
  output logic [10:0] out_column,
  output logic        out_marks,
  output logic        out_last
);

  // PIN REGISTER
  logic        ready_q;
  logic        last_allowed_q;
  logic        transfer;
  logic        pin_valid;
  logic [1:0]  pin_plane;
  logic [11:0] pin_block;
  logic [10:0] pin_column;
  logic [15:0] pin_bit_count;
  logic        pin_last;
  logic        pin_reserved;

  // The only input-to-output path of the block: rec_data[53] to rec_ready
  assign rec_ready = ready_q & (~rec_data[53] | last_allowed_q);
  assign transfer = rec_valid & rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_plane <= 2'd0;
      pin_block <= 12'd0;
      pin_column <= 11'd0;
      pin_bit_count <= 16'd0;
      pin_last <= 1'b0;
      pin_reserved <= 1'b0;
    end else begin
      pin_valid <= transfer;
      if (transfer) begin
        pin_plane <= rec_data[1:0];
        pin_block <= rec_data[13:2];
        pin_column <= rec_data[36:26];
        pin_bit_count <= rec_data[52:37];
        pin_last <= rec_data[53];
        pin_reserved <= |rec_data[63:54];
      end
    end
  end

  // FIELD DECODE
  logic pin_marks;

  assign pin_marks = (pin_bit_count >= bit_threshold) & (pin_bit_count != 16'd0);
  assign format_error = pin_valid & pin_reserved;

  // SKID BUFFER
  logic [26:0] pin_entry;
  logic [26:0] entry [2];
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [26:0] head;

  assign pin_entry = {pin_plane, pin_block, pin_column, pin_marks, pin_last};
  assign head = (count != 2'd0) ? entry[0] : pin_entry;
  assign out_valid = (count != 2'd0) | pin_valid;
  assign {out_plane, out_block, out_column, out_marks, out_last} = head;

  always_comb begin
    count_next = count;
    if (count == 2'd0) begin
      if (pin_valid && !out_ready) begin
        count_next = 2'd1;
      end
    end else if (out_ready) begin
      if (!pin_valid) begin
        count_next = count - 2'd1;
      end
    end else if (pin_valid) begin
      count_next = count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      entry[0] <= 27'd0;
      entry[1] <= 27'd0;
    end else begin
      count <= count_next;
      if (count == 2'd0) begin
        entry[0] <= pin_entry;
      end else if (out_ready) begin
        if (count == 2'd2) begin
          entry[0] <= entry[1];
          entry[1] <= pin_entry;
        end else begin
          entry[0] <= pin_entry;
        end
      end else if (count == 2'd1) begin
        entry[1] <= pin_entry;
      end
    end
  end

  // READY AND LAST GATE
  // ready_q leaves room for the record in the pin register and one more in flight.
  // Only one last record may be between the pins and R0, so that last_ok, which looks
  // at the scan as it will be two cycles on, holds when that record reaches R0.
  logic last_pending;
  logic last_pending_next;

  assign last_pending_next = (last_pending & ~last_issue) | (transfer & rec_data[53]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      last_allowed_q <= 1'b0;
      last_pending <= 1'b0;
    end else begin
      ready_q <= accept_enable & ({1'b0, count_next} + {2'd0, transfer} <= 3'd1);
      last_allowed_q <= accept_enable & last_ok & ~last_pending_next;
      last_pending <= last_pending_next;
    end
  end

  // Idle only once rec_ready is low, because a record can still be taken in a cycle in which
  // the ready register is high.
  assign idle = ~pin_valid & (count == 2'd0) & ~ready_q;

endmodule
