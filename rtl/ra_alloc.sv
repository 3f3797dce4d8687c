// Spare allocator: union over planes, has-spare filter, free counts, pools and notices.
module ra_alloc #(
  parameter int SPARES = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 freeze,
  input  logic                 clear_all,
  input  logic                 free_load,
  input  logic [7:0][4:0]      budget,          // already limited to SPARES
  input  logic                 die_clear,
  input  logic [7:0]           die_clear_word,
  output logic                 idle,

  // S2 FROM THE SCAN, S3 FROM THE COUNT LANES
  input  logic                 s2_valid,
  input  logic [7:0]           s2_slice,
  input  logic                 s2_buffer,
  input  logic [11:0]          s2_block,
  input  logic [7:0]           s2_has,
  input  logic [3:0][7:0]      reached,

  // RETIRE MASK
  input  logic [3:0]           kept_now,        // formed in the cycle of a block's first S5
  input  logic [3:0]           kept_q,
  output logic                 s4_first,
  output logic                 s4_buffer,
  output logic                 s5_first,
  output logic                 s5_buffer,
  output logic                 s5_valid,
  output logic [7:0]           s5_slice,
  output logic [3:0]           kept_s5,
  output logic [7:0][4:0]      free,

  // BLOCK RESULT
  output logic                 resolve_valid,
  output logic [11:0]          resolve_block,
  output logic [3:0]           late,

  // TO THE RECORD PATH
  output logic                 notice_valid,
  output logic [7:0]           notice_slice,
  output logic [7:0]           notice_assigned,
  output logic                 wreg_valid,
  output logic [7:0]           wreg_word,
  output logic [7:0]           wreg_has,
  output logic                 fw_valid,
  output logic [2:0]           fw_index,
  output logic [7:0]           fw_assigned,

  // SPARE QUEUE
  output logic                 push_valid,
  output logic [11:0]          push_block,
  output logic [7:0]           push_slice,
  output logic [7:0]           push_assigned,
  output logic [4:0]           push_index,

  // POOL READBACK
  input  logic [2:0]           pool_group,
  input  logic [4:0]           pool_index,
  output logic [8:0]           pool_data,

  // SOLVER COPY OF THE HAS-SPARE MAP, PORT B
  output logic                 spare_b_write,
  output logic [7:0]           spare_b_addr,
  output logic [15:0]          spare_b_wdata,
  output logic [15:0]          spare_b_mask
);

  // S3 AND S4
  logic        s3_valid;
  logic [7:0]  s3_slice;
  logic        s3_buffer;
  logic [11:0] s3_block;
  logic [7:0]  s3_has;
  logic        s4_valid;
  logic [7:0]  s4_slice;
  logic [11:0] s4_block;
  logic [7:0]  s4_has;

  // S5
  logic [11:0]     s5_block;
  logic [7:0]      s5_has;
  logic [3:0][7:0] s5_reached;
  logic [7:0]      s5_need;
  logic [7:0][2:0] s5_prefix;
  logic [3:0]      s5_count;
  logic [3:0][7:0] s5_kept_reached;
  logic [4:0]      current_free;

  // S4 PRECOMPUTE
  // From the second slice of a block on, the retire mask is known at S4, so the union, the
  // prefix counts and the per-plane late candidates are registered ahead of S5.
  logic [3:0]      kept_s4;
  logic [3:0][7:0] reached_s4;
  logic [3:0][7:0] kept_reached_s4;
  logic [7:0]      need_s4;
  logic [7:0][2:0] prefix_s4;
  logic [3:0]      count_s4;

  assign kept_s4 = (s5_valid & s5_first) ? kept_now : kept_q;

  always_comb begin
    need_s4 = 8'd0;
    for (int plane = 0; plane < 4; plane++) begin
      reached_s4[plane] = reached[plane] & ~s4_has;
      kept_reached_s4[plane] = reached_s4[plane] & {8{kept_s4[plane]}};
      need_s4 = need_s4 | kept_reached_s4[plane];
    end
    count_s4 = 4'd0;
    for (int column = 0; column < 8; column++) begin
      prefix_s4[column] = count_s4[2:0];
      count_s4 = count_s4 + {3'd0, need_s4[column]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_slice <= 8'd0;
      s3_buffer <= 1'b0;
      s3_block <= 12'd0;
      s3_has <= 8'd0;
      s4_valid <= 1'b0;
      s4_slice <= 8'd0;
      s4_buffer <= 1'b0;
      s4_block <= 12'd0;
      s4_has <= 8'd0;
      s5_valid <= 1'b0;
      s5_slice <= 8'd0;
      s5_buffer <= 1'b0;
      s5_block <= 12'd0;
      s5_has <= 8'd0;
      s5_reached <= '0;
      s5_need <= 8'd0;
      s5_prefix <= '0;
      s5_count <= 4'd0;
      s5_kept_reached <= '0;
    end else if (!freeze) begin
      s3_valid <= s2_valid;
      s3_slice <= s2_slice;
      s3_buffer <= s2_buffer;
      s3_block <= s2_block;
      s3_has <= s2_has;
      s4_valid <= s3_valid;
      s4_slice <= s3_slice;
      s4_buffer <= s3_buffer;
      s4_block <= s3_block;
      s4_has <= s3_has;
      s5_valid <= s4_valid;
      s5_slice <= s4_slice;
      s5_buffer <= s4_buffer;
      s5_block <= s4_block;
      s5_has <= s4_has;
      s5_reached <= reached_s4;
      s5_need <= need_s4;
      s5_prefix <= prefix_s4;
      s5_count <= count_s4;
      s5_kept_reached <= kept_reached_s4;
    end
  end

  assign s4_first = s4_valid & (s4_slice == 8'd0);
  assign s5_first = s5_valid & (s5_slice == 8'd0);

  // S5 ALLOCATION
  logic [3:0][7:0] kept_reached;
  logic [7:0]      need;
  logic [7:0][2:0] prefix;
  logic [3:0]      count;
  logic [7:0]      served;
  logic [7:0]      assigned;
  logic [4:0]      free_after;
  logic [3:0]      late_now;
  logic [2:0]      group;
  logic [4:0]      first_index;
  logic            act;

  assign act = s5_valid & ~freeze;
  assign group = s5_slice[7:5];
  assign kept_s5 = s5_first ? kept_now : kept_q;

  // The first slice forms its union from the retire mask of this very cycle
  always_comb begin
    if (s5_first) begin
      need = 8'd0;
      for (int plane = 0; plane < 4; plane++) begin
        kept_reached[plane] = s5_reached[plane] & {8{kept_now[plane]}};
        need = need | kept_reached[plane];
      end
      count = 4'd0;
      for (int column = 0; column < 8; column++) begin
        prefix[column] = count[2:0];
        count = count + {3'd0, need[column]};
      end
    end else begin
      kept_reached = s5_kept_reached;
      need = s5_need;
      prefix = s5_prefix;
      count = s5_count;
    end
  end

  // Lowest column first: a column is served while its rank is below the free count
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      served[column] = {2'd0, prefix[column]} < current_free;
    end
  end

  assign assigned = need & served;
  assign free_after = (current_free > {1'b0, count}) ? current_free - {1'b0, count} : 5'd0;
  assign first_index = budget[group] - current_free;

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      late_now[plane] = |(kept_reached[plane] & ~served);
    end
  end

  // FREE COUNTS
  // current_free is the free count of the slice entering S5, so a group's update takes one cycle.
  logic [3:0] late_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '0;
      current_free <= 5'd0;
      late_acc <= 4'd0;
    end else if (free_load) begin
      free <= budget;
      current_free <= budget[0];
      late_acc <= 4'd0;
    end else if (!freeze) begin
      if (act) begin
        free[group] <= free_after;
        late_acc <= s5_first ? late_now : late_acc | late_now;
      end
      if (act && s4_slice[7:5] == group) begin
        current_free <= free_after;
      end else begin
        current_free <= free[s4_slice[7:5]];
      end
    end
  end

  // S6
  logic        s6_valid;
  logic [7:0]  s6_slice;
  logic [11:0] s6_block;
  logic [7:0]  s6_assigned;
  logic [4:0]  s6_index;
  logic [7:0]  s6_has;
  logic        s6_act;
  logic        s6_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_slice <= 8'd0;
      s6_block <= 12'd0;
      s6_assigned <= 8'd0;
      s6_index <= 5'd0;
      s6_has <= 8'd0;
    end else if (!freeze) begin
      s6_valid <= s5_valid;
      s6_slice <= s5_slice;
      s6_block <= s5_block;
      s6_assigned <= assigned;
      s6_index <= first_index;
      s6_has <= s5_has | assigned;
    end
  end

  assign s6_act = s6_valid & ~freeze;
  assign s6_any = s6_act & (s6_assigned != 8'd0);

  // Writes of u_spare_rec and notices leave one cycle after S5, in the same slot
  assign wreg_valid = s6_any;
  assign wreg_word = s6_slice;
  assign wreg_has = s6_has;
  assign notice_valid = s6_any & (s6_slice <= 8'd249);
  assign notice_slice = s6_slice;
  assign notice_assigned = s6_assigned;

  // The final-window slices are never a block's first, so their assignment is formed from the
  // registered union only. This keeps the retire compare of slice 0 off the tally correction.
  logic [7:0] window_served;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      window_served[column] = {2'd0, s5_prefix[column]} < current_free;
    end
  end

  assign fw_valid = act & (s5_slice >= 8'd250);
  assign fw_index = 3'(s5_slice - 8'd250);
  assign fw_assigned = s5_need & window_served;

  assign spare_b_write = die_clear | s6_any;
  assign spare_b_addr = die_clear ? die_clear_word : s6_slice;
  assign spare_b_wdata = die_clear ? 16'd0 : 16'h00ff;
  assign spare_b_mask = die_clear ? 16'hffff : {8'd0, s6_assigned};

  assign push_valid = s6_any;
  assign push_block = s6_block;
  assign push_slice = s6_slice;
  assign push_assigned = s6_assigned;
  assign push_index = s6_index;

  assign resolve_valid = s6_act & (s6_slice == 8'd255);
  assign resolve_block = s6_block;
  assign late = late_acc;

  // POOLS
  logic                  pool_valid [8][SPARES];
  logic [7:0]            pool_offset [8][SPARES];
  logic [7:0][2:0]       nth_column;
  logic [3:0]            s6_count;
  logic [2:0]            s6_group;

  assign s6_group = s6_slice[7:5];

  // nth_column[j] is the column of the j-th assignment of the slice
  always_comb begin
    s6_count = 4'd0;
    nth_column = '0;
    for (int column = 0; column < 8; column++) begin
      if (s6_assigned[column]) begin
        nth_column[s6_count[2:0]] = 3'(column);
      end
      s6_count = s6_count + {3'd0, s6_assigned[column]};
    end
  end

  // S7 POOL WRITE
  // Each entry's column is picked at S6 and written a cycle later, because the pools are spread
  // over 8 x SPARES registers. Readback returns an entry as 0 or its final value either way.
  logic [SPARES-1:0]      s7_taken;
  logic [SPARES-1:0][2:0] s7_column;
  logic [4:0]             s7_slice;
  logic [2:0]             s7_group;

  for (genvar index = 0; index < SPARES; index++) begin : g_pick
    logic [4:0] rank;

    assign rank = 5'(index) - s6_index;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s7_taken[index] <= 1'b0;
        s7_column[index] <= 3'd0;
      end else if (clear_all) begin
        s7_taken[index] <= 1'b0;
      end else begin
        s7_taken[index] <= s6_any & ({1'b0, rank} < {2'd0, s6_count});
        s7_column[index] <= nth_column[rank[2:0]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_slice <= 5'd0;
      s7_group <= 3'd0;
    end else begin
      s7_slice <= s6_slice[4:0];
      s7_group <= s6_group;
    end
  end

  for (genvar index = 0; index < SPARES; index++) begin : g_pool
    for (genvar pool_group_number = 0; pool_group_number < 8; pool_group_number++) begin : g_group
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pool_valid[pool_group_number][index] <= 1'b0;
          pool_offset[pool_group_number][index] <= 8'd0;
        end else if (clear_all) begin
          pool_valid[pool_group_number][index] <= 1'b0;
          pool_offset[pool_group_number][index] <= 8'd0;
        end else if (s7_taken[index] && s7_group == 3'(pool_group_number)) begin
          pool_valid[pool_group_number][index] <= 1'b1;
          pool_offset[pool_group_number][index] <= {s7_slice, s7_column[index]};
        end
      end
    end
  end

  localparam int INDEX_BITS = $clog2(SPARES);

  logic [INDEX_BITS-1:0] pool_entry;

  assign pool_entry = pool_index[INDEX_BITS-1:0];
  assign pool_data = ({27'd0, pool_index} < SPARES)
                   ? {pool_valid[pool_group][pool_entry], pool_offset[pool_group][pool_entry]}
                   : 9'd0;

  assign idle = ~s3_valid & ~s4_valid & ~s5_valid & ~s6_valid & ~(|s7_taken);

endmodule
