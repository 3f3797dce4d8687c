// One plane's column counters: increment, threshold compare and write-back.
module ra_count_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freeze,
  input  logic [3:0]  block_threshold,
  input  logic        die_clear,
  input  logic [7:0]  die_clear_word,

  // S1 READ
  input  logic        count_read,
  input  logic [7:0]  count_word,

  // READBACK ON PORT B
  input  logic        readback_request,
  input  logic [7:0]  readback_word,
  output logic        readback_done,
  output logic [31:0] readback_data,

  // S2 BITMAP BITS
  input  logic        s2_valid,
  input  logic [7:0]  s2_fail,

  // S3 RESULT
  output logic [7:0]  reached,

  // S5 WRITE-BACK
  input  logic        s5_valid,
  input  logic [7:0]  s5_slice,
  input  logic        kept,
  input  logic        kept_q,

  // COUNTER MACRO
  output logic        a_read,
  output logic [7:0]  a_addr,
  input  logic [31:0] a_rdata,
  output logic        b_read,
  output logic        b_write,
  output logic [7:0]  b_addr,
  output logic [31:0] b_wdata,
  output logic [31:0] b_mask,
  input  logic [31:0] b_rdata
);

  // READ AND CAPTURE
  logic        pending;
  logic [31:0] capture;

  assign a_read = count_read;
  assign a_addr = count_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      capture <= 32'd0;
    end else begin
      pending <= a_read | (pending & freeze);
      if (pending && !freeze) begin
        capture <= a_rdata;
      end
    end
  end

  // S3 INCREMENT AND COMPARE
  logic        s3_valid;
  logic [7:0]  s3_fail;
  logic [3:0]  threshold;
  logic [31:0] incremented;
  logic [7:0]  reached_next;

  // A threshold of 0 behaves like 1
  assign threshold = (block_threshold == 4'd0) ? 4'd1 : block_threshold;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic [3:0] count;
      logic [3:0] next;
      count = capture[4 * column +: 4];
      next = (count == 4'd15) ? count : count + 4'd1;
      incremented[4 * column +: 4] = s3_fail[column] ? next : count;
      reached_next[column] = s3_fail[column] & (next >= threshold);
    end
  end

  // S4 AND S5 CARRY THE NEW WORD TO THE WRITE-BACK
  logic        s4_valid;
  logic [31:0] s4_word;
  logic [7:0]  s4_fail;
  logic [31:0] s5_word;
  logic [7:0]  s5_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_fail <= 8'd0;
      s4_valid <= 1'b0;
      s4_word <= 32'd0;
      s4_fail <= 8'd0;
      reached <= 8'd0;
      s5_word <= 32'd0;
      s5_fail <= 8'd0;
    end else if (!freeze) begin
      s3_valid <= s2_valid;
      s3_fail <= s2_fail;
      s4_valid <= s3_valid;
      s4_word <= incremented;
      s4_fail <= s3_valid ? s3_fail : 8'd0;
      reached <= s3_valid ? reached_next : 8'd0;
      s5_word <= s4_word;
      s5_fail <= s4_valid ? s4_fail : 8'd0;
    end
  end

  // WRITE-BACK
  logic [31:0] nibble_mask;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      nibble_mask[4 * column +: 4] = {4{s5_fail[column]}};
    end
  end

  assign b_write = die_clear | (s5_valid & kept & (s5_fail != 8'd0) & ~freeze);
  assign b_addr = die_clear ? die_clear_word : (b_read ? readback_word : s5_slice);
  assign b_wdata = die_clear ? 32'd0 : s5_word;
  assign b_mask = die_clear ? 32'hffff_ffff : nibble_mask;

  // READBACK
  // Port B is free unless S5 writes back. Only registered S5 signals are used, so slice 0,
  // whose kept bit comes from the retire compare of the same cycle, counts as busy. A kept
  // plane fails in at most SPARES columns of a group, so every group of a scan has free cycles.
  logic port_busy;
  logic readback_wait;
  logic read_issued;                          // port B read in the previous cycle

  assign port_busy = s5_valid & (s5_fail != 8'd0) & ~freeze & ((s5_slice == 8'd0) | kept_q);
  assign b_read = readback_wait & ~port_busy & ~die_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_wait <= 1'b0;
      readback_done <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      readback_wait <= readback_request & ~readback_done & ~b_read;
      readback_done <= readback_request & (readback_done | b_read);
      read_issued <= b_read;
    end
  end

  // The word is registered at the macro, because the south row is far from the readback
  // register and the macro's output comes late in the cycle.
  always_ff @(posedge clk) begin
    if (read_issued) begin
      readback_data <= b_rdata;
    end
  end

endmodule
