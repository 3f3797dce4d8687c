// Slice sequencer of the solver: scan reads, forwarding of late bitmap writes and word clears.
module ra_scan (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 freeze,

  // BLOCK START
  input  logic                 start_valid,
  input  logic                 start_buffer,
  input  logic [11:0]          start_block,
  output logic                 scan_busy,
  output logic [8:0]           reads_left_next,
  output logic                 idle,

  // RECORD WRITES IN FLIGHT
  input  logic                 r1_write,
  input  logic                 r1_buffer,
  input  logic                 r1_pair,
  input  logic [7:0]           r1_word,
  input  logic [15:0]          r1_bit,
  input  logic                 r2_write,
  input  logic                 r2_buffer,
  input  logic                 r2_pair,
  input  logic [7:0]           r2_word,
  input  logic [15:0]          r2_bit,
  input  logic [15:0]          r2_merged,
  input  logic [3:0][15:0]     capture,

  // BITMAP ACCESSES
  output logic                 scan_read,
  output logic                 scan_buffer,
  output logic [7:0]           scan_word,
  output logic [1:0]           scan_drop,
  output logic                 scan_clear,
  output logic                 scan_clear_buffer,
  output logic [7:0]           scan_clear_word,
  output logic                 scan_next_clear,
  output logic                 scan_next_buffer,
  output logic [7:0]           scan_next_word,

  // SOLVER COPY OF THE HAS-SPARE MAP, PORT A
  output logic                 spare_a_read,
  output logic [7:0]           spare_a_addr,
  input  logic [15:0]          spare_a_rdata,

  // COUNTER READ, ONE CYCLE AFTER THE BITMAP READ
  output logic                 count_read,
  output logic [7:0]           count_word,

  // S2
  output logic                 s2_valid,
  output logic [7:0]           s2_slice,
  output logic                 s2_buffer,
  output logic [11:0]          s2_block,
  output logic [3:0][7:0]      s2_fail,
  output logic [7:0]           s2_has
);

  // S0 SLICE SEQUENCER
  logic        active;
  logic [7:0]  slice;
  logic        buffer;
  logic [11:0] block;
  logic        issue;

  assign issue = active & ~freeze;
  assign scan_busy = active & (slice != 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slice <= 8'd0;
      buffer <= 1'b0;
      block <= 12'd0;
    end else if (start_valid) begin
      active <= 1'b1;
      slice <= 8'd0;
      buffer <= start_buffer;
      block <= start_block;
    end else if (issue) begin
      slice <= slice + 8'd1;
      if (slice == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

  always_comb begin
    reads_left_next = 9'd0;
    if (start_valid) begin
      reads_left_next = 9'd256;
    end else if (active) begin
      reads_left_next = 9'd256 - {1'b0, slice} - {8'd0, issue};
    end
  end

  // FORWARDING
  // The last records of the scanned block may still be writing when slices 0 and 1 are read.
  // The write landing in the read's own cycle drops the read; the one behind it is ORed in.
  logic [1:0]       r2_hit;
  logic [1:0]       r1_hit;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      r2_hit[pair] = r2_write & (r2_buffer == buffer) & (r2_pair == 1'(pair)) & (r2_word == slice);
      r1_hit[pair] = r1_write & (r1_buffer == buffer) & (r1_pair == 1'(pair)) & (r1_word == slice);
    end
  end

  assign scan_read = issue;
  assign scan_buffer = buffer;
  assign scan_word = slice;
  assign scan_drop = r2_hit;
  assign spare_a_read = issue;
  assign spare_a_addr = slice;

  // S1 AND S2
  logic              s1_valid;
  logic [7:0]        s1_slice;
  logic              s1_buffer;
  logic [11:0]       s1_block;
  logic [1:0]        s1_forward;
  logic [1:0][15:0]  s1_forward_word;
  logic [1:0][15:0]  s1_forward_or;
  logic [1:0]        s2_forward;
  logic [1:0][15:0]  s2_forward_word;
  logic [1:0][15:0]  s2_forward_or;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_slice <= 8'd0;
      s1_buffer <= 1'b0;
      s1_block <= 12'd0;
      s1_forward <= 2'd0;
      s1_forward_word <= '0;
      s1_forward_or <= '0;
      s2_valid <= 1'b0;
      s2_slice <= 8'd0;
      s2_buffer <= 1'b0;
      s2_block <= 12'd0;
      s2_forward <= 2'd0;
      s2_forward_word <= '0;
      s2_forward_or <= '0;
    end else if (!freeze) begin
      s1_valid <= active;
      s1_slice <= slice;
      s1_buffer <= buffer;
      s1_block <= block;
      s1_forward <= r2_hit;
      for (int pair = 0; pair < 2; pair++) begin
        s1_forward_word[pair] <= r2_merged | r2_bit;
        s1_forward_or[pair] <= r1_hit[pair] ? r1_bit : 16'd0;
      end

      s2_valid <= s1_valid;
      s2_slice <= s1_slice;
      s2_buffer <= s1_buffer;
      s2_block <= s1_block;
      s2_forward <= s1_forward;
      s2_forward_word <= s1_forward_word;
      s2_forward_or <= s1_forward_or;
    end
  end

  // SPARE MAP CAPTURE
  logic        spare_pending;
  logic [7:0]  spare_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_pending <= 1'b0;
      spare_capture <= 8'd0;
    end else begin
      spare_pending <= spare_a_read | (spare_pending & freeze);
      if (spare_pending && !freeze) begin
        spare_capture <= spare_a_rdata[7:0];
      end
    end
  end

  // S2 DATA
  logic [1:0][15:0] pair_word;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_word[pair] = (s2_forward[pair] ? s2_forward_word[pair] : capture[{s2_buffer, 1'(pair)}])
                      | s2_forward_or[pair];
    end
  end

  assign s2_fail = {pair_word[1][15:8], pair_word[1][7:0], pair_word[0][15:8], pair_word[0][7:0]};
  assign s2_has = spare_capture;

  // COUNTER READ AND CLEARS
  assign count_read = s1_valid & ~freeze;
  assign count_word = s1_slice;
  assign scan_clear = s2_valid & ~freeze;
  assign scan_clear_buffer = s2_buffer;
  assign scan_clear_word = s2_slice;
  assign scan_next_clear = s1_valid;
  assign scan_next_buffer = s1_buffer;
  assign scan_next_word = s1_slice;

  assign idle = ~active & ~s1_valid & ~s2_valid;

endmodule
