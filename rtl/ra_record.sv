// Record path: bitmap read-modify-write, has-spare lookup, tally sets and spare notices.
module ra_record (
  input  logic                       clk,
  input  logic                       rst_n,

  // FROM INGRESS
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [1:0]                 in_plane,
  input  logic [11:0]                in_block,
  input  logic [10:0]                in_column,
  input  logic                       in_marks,
  input  logic                       in_last,

  // CONTROL
  input  logic                       freeze,
  input  logic                       scan_busy,        // the scan reads again next cycle
  input  logic                       verdict_full,
  input  logic [1:0]                 clear_set,
  input  logic                       clear_all,
  input  logic                       die_clear,
  input  logic [7:0]                 die_clear_word,
  output logic                       idle,

  // FROM THE ALLOCATOR, ALREADY GATED BY FREEZE
  input  logic                       notice_valid,
  input  logic [7:0]                 notice_slice,
  input  logic [7:0]                 notice_assigned,
  input  logic                       wreg_valid,
  input  logic [7:0]                 wreg_word,
  input  logic [7:0]                 wreg_has,
  input  logic                       fw_valid,
  input  logic [2:0]                 fw_index,          // slice - 250
  input  logic [7:0]                 fw_assigned,

  // SCAN ACCESSES TO THE BITMAPS
  input  logic                       scan_read,
  input  logic                       scan_buffer,
  input  logic [7:0]                 scan_word,
  input  logic [1:0]                 scan_drop,
  input  logic                       scan_clear,
  input  logic                       scan_clear_buffer,
  input  logic [7:0]                 scan_clear_word,
  input  logic                       scan_next_clear,   // word read last cycle, cleared next
  input  logic                       scan_next_buffer,
  input  logic [7:0]                 scan_next_word,

  // BLOCK END
  output logic                       end_valid,
  output logic                       end_dirty,
  output logic [11:0]                end_block,
  output logic                       end_buffer,

  // WRITES IN FLIGHT, FOR SCAN FORWARDING
  output logic                       r1_write,
  output logic                       r1_buffer,
  output logic                       r1_pair,
  output logic [7:0]                 r1_word,
  output logic [15:0]                r1_bit,
  output logic                       r2_write,
  output logic                       r2_buffer,
  output logic                       r2_pair,
  output logic [7:0]                 r2_word,
  output logic [15:0]                r2_bit,
  output logic [15:0]                r2_merged,

  // BITMAP CAPTURE REGISTERS, INDEX {BUFFER, PAIR}
  output logic [3:0][15:0]           capture,

  // TALLIES, [SET][PLANE][GROUP]
  output logic [1:0][3:0][7:0][8:0]  tally,

  // BITMAP MACROS, INDEX {BUFFER, PAIR}
  output logic [3:0]                 bitmap_a_read,
  output logic [3:0][7:0]            bitmap_a_addr,
  input  logic [3:0][15:0]           bitmap_a_rdata,
  output logic [3:0]                 bitmap_b_write,
  output logic [3:0][7:0]            bitmap_b_addr,
  output logic [3:0][15:0]           bitmap_b_wdata,
  output logic [3:0][15:0]           bitmap_b_mask,

  // RECORD COPY OF THE HAS-SPARE MAP
  output logic                       spare_a_read,
  output logic [7:0]                 spare_a_addr,
  input  logic [15:0]                spare_a_rdata,
  output logic                       spare_b_write,
  output logic [7:0]                 spare_b_addr,
  output logic [15:0]                spare_b_wdata,
  output logic [15:0]                spare_b_mask
);

  // R0 REGISTER
  logic        r0_valid;
  logic [1:0]  r0_plane;
  logic [11:0] r0_block;
  logic [10:0] r0_column;
  logic        r0_marks;
  logic        r0_last;
  logic        rec_buffer;
  logic        dirty;
  logic        r0_dirty_end;
  logic        r0_hold;
  logic        r0_issue;
  logic        notice_go;

  assign r0_dirty_end = dirty | r0_marks;

  // A notice takes the R0 slot ahead of the record, which waits one cycle
  assign r0_hold = freeze | notice_valid | (r0_last & ((r0_dirty_end & scan_busy) | verdict_full));
  assign r0_issue = r0_valid & ~r0_hold;
  assign notice_go = notice_valid & ~freeze;
  assign in_ready = ~r0_valid | r0_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_plane <= 2'd0;
      r0_block <= 12'd0;
      r0_column <= 11'd0;
      r0_marks <= 1'b0;
      r0_last <= 1'b0;
    end else begin
      if (in_ready) begin
        r0_valid <= in_valid;
        r0_plane <= in_plane;
        r0_block <= in_block;
        r0_column <= in_column;
        r0_marks <= in_marks;
        r0_last <= in_last;
      end
    end
  end

  // BLOCK END AND BUFFER OWNERSHIP
  assign end_valid = r0_issue & r0_last;
  assign end_dirty = r0_dirty_end;
  assign end_block = r0_block;
  assign end_buffer = rec_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_buffer <= 1'b0;
      dirty <= 1'b0;
    end else if (clear_all) begin
      rec_buffer <= 1'b0;
      dirty <= 1'b0;
    end else if (r0_issue) begin
      if (r0_last) begin
        dirty <= 1'b0;
        if (r0_dirty_end) begin
          rec_buffer <= ~rec_buffer;
        end
      end else if (r0_marks) begin
        dirty <= 1'b1;
      end
    end
  end

  // R1 AND R2 STAGES
  logic              r1_record;
  logic              r1_notice;
  logic [1:0]        r1_plane;
  logic [10:0]       r1_column;
  logic [7:0]        r1_assigned;
  logic [1:0]        r1_bypass;
  logic [1:0][15:0]  r1_bypass_word;
  logic              r1_spare_bypass;
  logic [7:0]        r1_spare_word;

  logic              r2_record;
  logic              r2_notice;
  logic [1:0]        r2_plane;
  logic [10:0]       r2_column;
  logic [7:0]        r2_assigned;
  logic [1:0]        r2_bypass;
  logic [1:0][15:0]  r2_bypass_word;
  logic              r2_spare_bypass;
  logic [7:0]        r2_spare_word;
  logic [15:0]       r2_merged_pair [2];

  // R0 SLOT
  logic        slot_record;
  logic [7:0]  slot_word;
  logic [1:0]  slot_read;
  logic [1:0]  y_match;
  logic [1:0]  cleared;
  logic [1:0]  slot_bypass;
  logic [1:0][15:0] slot_bypass_word;
  logic        spare_collide;

  assign slot_record = r0_issue & r0_marks;
  assign slot_word = notice_go ? notice_slice : r0_column[10:3];

  // A read that meets a landing write on one word is dropped and served from a bypass.
  // Words that the scan has read but not yet cleared read as zero.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      y_match[pair] = r2_record & (r2_buffer == rec_buffer) & (r2_pair == 1'(pair)) & (r2_word == slot_word);
      cleared[pair] = (scan_clear & (scan_clear_buffer == rec_buffer) & (scan_clear_word == slot_word))
                    | (scan_next_clear & (scan_next_buffer == rec_buffer) & (scan_next_word == slot_word));
      slot_bypass[pair] = y_match[pair] | cleared[pair];
      slot_bypass_word[pair] = 16'd0;
      if (y_match[pair]) begin
        slot_bypass_word[pair] = notice_go ? r2_merged : (r2_merged | r2_bit);
      end
      slot_read[pair] = (notice_go | (slot_record & (r0_plane[1] == 1'(pair)))) & ~slot_bypass[pair];
    end
  end

  assign spare_collide = wreg_valid & (wreg_word == slot_word);

  // R1 -> R2 has-spare and bitmap bypass
  logic z_match;

  assign z_match = r1_record & r2_record & (r2_buffer == r1_buffer) & (r2_pair == r1_pair) & (r2_word == r1_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_record <= 1'b0;
      r1_notice <= 1'b0;
      r1_buffer <= 1'b0;
      r1_pair <= 1'b0;
      r1_word <= 8'd0;
      r1_plane <= 2'd0;
      r1_column <= 11'd0;
      r1_assigned <= 8'd0;
      r1_bypass <= 2'd0;
      r1_bypass_word <= '0;
      r1_spare_bypass <= 1'b0;
      r1_spare_word <= 8'd0;
      r2_record <= 1'b0;
      r2_notice <= 1'b0;
      r2_buffer <= 1'b0;
      r2_pair <= 1'b0;
      r2_word <= 8'd0;
      r2_plane <= 2'd0;
      r2_column <= 11'd0;
      r2_assigned <= 8'd0;
      r2_bypass <= 2'd0;
      r2_bypass_word <= '0;
      r2_spare_bypass <= 1'b0;
      r2_spare_word <= 8'd0;
    end else if (!freeze) begin
      r1_record <= slot_record;
      r1_notice <= notice_go;
      r1_buffer <= rec_buffer;
      r1_pair <= r0_plane[1];
      r1_word <= slot_word;
      r1_plane <= r0_plane;
      r1_column <= r0_column;
      r1_assigned <= notice_assigned;
      r1_bypass <= slot_bypass;
      r1_bypass_word <= slot_bypass_word;
      r1_spare_bypass <= spare_collide;
      r1_spare_word <= wreg_has;

      r2_record <= r1_record;
      r2_notice <= r1_notice;
      r2_buffer <= r1_buffer;
      r2_pair <= r1_pair;
      r2_word <= r1_word;
      r2_plane <= r1_plane;
      r2_column <= r1_column;
      r2_assigned <= r1_assigned;
      r2_bypass <= r1_bypass;
      r2_bypass_word <= r1_bypass_word;
      if (z_match) begin
        r2_bypass[r1_pair] <= 1'b1;
        r2_bypass_word[r1_pair] <= r2_merged | r2_bit;
      end
      r2_spare_bypass <= r1_spare_bypass;
      r2_spare_word <= r1_spare_word;
      if (wreg_valid && wreg_word == r1_word) begin
        r2_spare_bypass <= 1'b1;
        r2_spare_word <= wreg_has;
      end
    end
  end

  assign r1_write = r1_record;
  assign r1_bit = 16'd1 << {r1_plane[0], r1_column[2:0]};

  // CAPTURE AT THE MACROS
  // A capture waits through a freeze; the macro holds its output until the next read.
  logic [3:0]  bitmap_pending;
  logic        spare_pending;
  logic [7:0]  spare_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap_pending <= 4'd0;
      capture <= '0;
      spare_pending <= 1'b0;
      spare_capture <= 8'd0;
    end else begin
      bitmap_pending <= bitmap_a_read | (bitmap_pending & {4{freeze}});
      spare_pending <= spare_a_read | (spare_pending & freeze);
      for (int index = 0; index < 4; index++) begin
        if (bitmap_pending[index] && !freeze) begin
          capture[index] <= bitmap_a_rdata[index];
        end
      end
      if (spare_pending && !freeze) begin
        spare_capture <= spare_a_rdata[7:0];
      end
    end
  end

  // R2 MERGE
  logic [3:0]  r2_bit_index;
  logic        r2_old;
  logic [7:0]  r2_has_word;
  logic        r2_has;
  logic        r2_counts;
  logic        r2_act;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      r2_merged_pair[pair] = r2_bypass[pair] ? r2_bypass_word[pair] : capture[{r2_buffer, 1'(pair)}];
    end
  end

  assign r2_act = ~freeze;
  assign r2_bit_index = {r2_plane[0], r2_column[2:0]};
  assign r2_merged = r2_merged_pair[r2_pair];
  assign r2_bit = 16'd1 << r2_bit_index;
  assign r2_old = r2_merged[r2_bit_index];
  assign r2_has_word = (r2_spare_bypass ? r2_spare_word : spare_capture)
                     | ((wreg_valid && wreg_word == r2_word) ? wreg_has : 8'd0);
  assign r2_has = r2_has_word[r2_column[2:0]];
  assign r2_counts = r2_act & r2_record & ~r2_old & ~r2_has;
  assign r2_write = r2_record;

  // NOTICE MASKS
  logic [3:0][3:0] notice_count;

  for (genvar plane = 0; plane < 4; plane++) begin : g_notice
    logic [7:0] bits;

    assign bits = r2_merged_pair[plane / 2][8 * (plane % 2) +: 8] & r2_assigned;

    always_comb begin
      notice_count[plane] = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        notice_count[plane] = notice_count[plane] + {3'd0, bits[bit_index]};
      end
    end
  end

  // FINAL WINDOW AND TALLY SETS
  // R2 decides each set's and plane's step: +1 for a record that counts its column, or minus
  // the notice's count. R3 adds the step one cycle later, with one adder per set and plane.
  // Columns 2000 to 2047 keep a flag per set and plane, set when a counted record's step is
  // added, so that the allocator can correct group 7 of both sets in the cycle of its decision.
  // The correction takes the flags and the step waiting at R3. A record at R2 in the cycle of a
  // decision that spares its column does not count, which gives the same tally as counting it
  // and correcting it in that cycle. Every step is one cycle later than at R2; the retire
  // compare at S4 and S5 reads the tallies at least two cycles after the last step lands.
  logic       r2_window;
  logic [5:0] r2_window_index;
  logic [2:0] r2_group;
  logic       r2_spared;

  logic       r3_notice;
  logic [2:0] r3_group;
  logic       r3_window;
  logic [5:0] r3_window_index;
  logic [2:0] r3_column;
  logic [3:0][3:0] r3_notice_count;
  logic [1:0][3:0] r3_step;                   // a step waits for this set and plane
  logic       r3_pending;

  assign r2_window = r2_column >= 11'd2000;
  assign r2_window_index = 6'(r2_column - 11'd2000);
  assign r2_group = r2_notice ? r2_word[7:5] : r2_column[10:8];
  assign r2_spared = fw_valid & r2_window & (r2_window_index[5:3] == fw_index) & fw_assigned[r2_column[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_notice <= 1'b0;
      r3_group <= 3'd0;
      r3_window <= 1'b0;
      r3_window_index <= 6'd0;
      r3_column <= 3'd0;
      r3_notice_count <= '0;
    end else if (!freeze) begin
      r3_notice <= r2_notice;
      r3_group <= r2_group;
      r3_window <= r2_window;
      r3_window_index <= r2_window_index;
      r3_column <= r2_column[2:0];
      r3_notice_count <= notice_count;
    end
  end

  assign r3_pending = |r3_step;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      logic [47:0] flags;
      logic [7:0]  marked;
      logic [3:0]  window_count;
      logic        counts_here;
      logic        notice_here;
      logic        counted;
      logic [8:0]  selected;
      logic [8:0]  updated;
      logic [8:0]  group7;
      logic [7:0][8:0] count;                  // this set's and plane's tallies

      assign tally[set][plane] = count;
      assign counts_here = r2_counts & ~r2_spared & (r2_buffer == 1'(set)) & (r2_plane == 2'(plane));
      assign notice_here = r2_act & r2_notice & (r2_buffer == 1'(set)) & (notice_count[plane] != 4'd0);
      assign counted = r3_step[set][plane] & ~r3_notice;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          r3_step[set][plane] <= 1'b0;
        end else if (clear_all || clear_set[set]) begin
          r3_step[set][plane] <= 1'b0;
        end else if (!freeze) begin
          r3_step[set][plane] <= counts_here | notice_here;
        end
      end

      always_comb begin
        marked = flags[8 * fw_index +: 8];
        if (counted && r3_window && r3_window_index[5:3] == fw_index) begin
          marked[r3_column] = 1'b1;
        end
        marked = marked & fw_assigned;
        window_count = 4'd0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          window_count = window_count + {3'd0, marked[bit_index]};
        end
        if (!fw_valid) begin
          window_count = 4'd0;
        end
      end

      assign selected = count[r3_group];
      assign updated = r3_notice ? selected - {5'd0, r3_notice_count[plane]} : selected + 9'd1;
      assign group7 = (r3_step[set][plane] && r3_group == 3'd7) ? updated : count[7];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
          flags <= 48'd0;
        end else if (clear_all || clear_set[set]) begin
          count <= '0;
          flags <= 48'd0;
        end else if (!freeze) begin
          if (r3_step[set][plane] && r3_group != 3'd7) begin
            count[r3_group] <= updated;
          end
          count[7] <= group7 - {5'd0, window_count};
          if (counted && r3_window) begin
            flags[r3_window_index] <= 1'b1;
          end
        end
      end
    end
  end

  // BITMAP PORTS
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic buffer;
      logic pair;
      buffer = index[1];
      pair = index[0];
      bitmap_a_read[index] = 1'b0;
      bitmap_a_addr[index] = slot_word;
      if (scan_read && scan_buffer == buffer) begin
        bitmap_a_read[index] = ~scan_drop[pair];
        bitmap_a_addr[index] = scan_word;
      end else if (rec_buffer == buffer) begin
        bitmap_a_read[index] = slot_read[pair];
      end

      bitmap_b_write[index] = 1'b0;
      bitmap_b_addr[index] = r2_word;
      bitmap_b_wdata[index] = 16'hffff;
      bitmap_b_mask[index] = r2_bit;
      if (die_clear) begin
        bitmap_b_write[index] = 1'b1;
        bitmap_b_addr[index] = die_clear_word;
        bitmap_b_wdata[index] = 16'd0;
        bitmap_b_mask[index] = 16'hffff;
      end else if (scan_clear && scan_clear_buffer == buffer) begin
        bitmap_b_write[index] = 1'b1;
        bitmap_b_addr[index] = scan_clear_word;
        bitmap_b_wdata[index] = 16'd0;
        bitmap_b_mask[index] = 16'hffff;
      end else if (r2_buffer == buffer && r2_pair == pair) begin
        bitmap_b_write[index] = r2_act & r2_record & ~r2_old;
      end
    end
  end

  // HAS-SPARE PORTS
  assign spare_a_read = slot_record & ~notice_go & ~spare_collide;
  assign spare_a_addr = r0_column[10:3];
  assign spare_b_write = die_clear | wreg_valid;
  assign spare_b_addr = die_clear ? die_clear_word : wreg_word;
  assign spare_b_wdata = die_clear ? 16'd0 : {8'd0, wreg_has};
  assign spare_b_mask = die_clear ? 16'hffff : 16'h00ff;

  assign idle = ~r0_valid & ~r1_record & ~r1_notice & ~r2_record & ~r2_notice & ~r3_pending;

  // HAZARD CHECKS
  // Checked only out of reset, so that a four-state simulation does not judge unknown state
  for (genvar index = 0; index < 4; index++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(bitmap_a_read[index] && bitmap_b_write[index] && bitmap_a_addr[index] == bitmap_b_addr[index]));
        assert (!(scan_read && scan_buffer == index[1] && rec_buffer == index[1] && slot_read[index % 2]));
        assert (!(scan_clear && scan_clear_buffer == index[1] && r2_act && r2_record && !r2_old
                  && r2_buffer == index[1] && r2_pair == index[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(spare_a_read && spare_b_write && spare_a_addr == spare_b_addr));
    end
  end

endmodule
