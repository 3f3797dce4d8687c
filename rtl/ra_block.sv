// Block control: die start, configuration, retire decision, bad-block table and readback.
module ra_block #(
  parameter int SPARES = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // APB HANDSHAKES, SYNCHRONOUS TO CLK
  input  logic                      apb_rst_core_n,
  input  logic                      start_req,
  output logic                      start_ack,
  output logic                      cfg_req,
  input  logic                      cfg_ack,
  input  logic [15:0]               cfg_bit_threshold,
  input  logic [3:0]                cfg_block_threshold,
  input  logic [39:0]               cfg_budget,
  input  logic                      rb_req,
  input  logic [11:2]               rb_addr,
  input  logic [9:0]                rb_counter_select,
  output logic                      rb_ack,
  output logic [31:0]               rb_data,
  output logic                      rb_error,
  output logic                      status_ready,
  output logic                      status_starting,
  output logic                      status_format_error,

  // CONFIGURATION
  output logic [15:0]               bit_threshold,
  output logic [3:0]                block_threshold,
  output logic [7:0][4:0]           budget,

  // DIE START
  input  logic                      ingress_idle,
  input  logic                      record_idle,
  input  logic                      scan_idle,
  input  logic                      alloc_idle,
  input  logic                      egress_idle,
  input  logic                      format_error,
  output logic                      accept_enable,
  output logic                      clear_all,
  output logic                      free_load,
  output logic                      die_clear,
  output logic [7:0]                die_clear_word,

  // BLOCK SEQUENCING
  input  logic                      end_valid,
  input  logic                      end_dirty,
  input  logic [8:0]                reads_left_next,
  input  logic                      verdict_room_next,
  output logic                      scan_start,
  output logic                      last_ok,

  // RETIRE DECISION
  input  logic                      freeze,
  input  logic [1:0][3:0][7:0][8:0] tally,
  input  logic [7:0][4:0]           free,
  input  logic                      s4_first,
  input  logic                      s4_buffer,
  input  logic                      s5_first,
  input  logic                      s5_buffer,
  output logic [3:0]                kept_now,
  output logic [3:0]                kept_q,
  output logic [1:0]                clear_set,

  // BLOCK RESULT
  input  logic                      resolve_valid,
  input  logic [11:0]               resolve_block,
  input  logic [3:0]                resolve_late,
  output logic [3:0]                resolve_retired,

  // READBACK SOURCES
  output logic [2:0]                pool_group,
  output logic [4:0]                pool_index,
  input  logic [8:0]                pool_data,
  output logic [3:0]                readback_request,
  output logic [7:0]                readback_word,
  input  logic [3:0]                readback_done,
  input  logic [3:0][31:0]          count_rdata,

  // BAD-BLOCK TABLE
  output logic                      badblock_read,
  output logic                      badblock_write,
  output logic [8:0]                badblock_addr,
  output logic [31:0]               badblock_wdata,
  output logic [31:0]               badblock_mask,
  input  logic [31:0]               badblock_rdata
);

  // DIE STATE
  typedef enum logic [2:0] {
    DRAIN,
    CLEAR,
    FETCH,
    RELEASE,
    REFETCH,
    RUN
  } die_state_t;

  die_state_t state;
  logic [8:0] clear_count;
  logic       bad_pending;
  logic       start_new;
  logic       drained;

  // The APB reset's assertion reaches this domain asynchronously, so the state machine and the
  // loads behind it read it only through two more flops.
  logic apb_up;

  ra_sync u_apb_reset_view (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (apb_rst_core_n),
    .q    (apb_up)
  );

  assign start_new = start_req & ~start_ack & (state == RUN);
  assign drained = ingress_idle & record_idle & scan_idle & alloc_idle & egress_idle & ~bad_pending;

  // A core reset leaves the state in DRAIN, so the die start follows it on its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DRAIN;
      clear_count <= 9'd0;
      cfg_req <= 1'b0;
      start_ack <= 1'b0;
      bit_threshold <= 16'd1;
      block_threshold <= 4'd2;
      budget <= '0;
    end else begin
      start_ack <= start_req;
      case (state)
        DRAIN: begin
          clear_count <= 9'd0;
          if (drained) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          clear_count <= clear_count + 9'd1;
          if (clear_count == 9'd511) begin
            state <= FETCH;
            cfg_req <= 1'b1;
          end
        end
        FETCH: begin
          if (!apb_up) begin
            state <= REFETCH;
            cfg_req <= 1'b0;
          end else if (cfg_ack) begin
            state <= RELEASE;
            cfg_req <= 1'b0;
            bit_threshold <= cfg_bit_threshold;
            block_threshold <= cfg_block_threshold;
            for (int group = 0; group < 8; group++) begin
              budget[group] <= (cfg_budget[5 * group +: 5] > 5'(SPARES)) ? 5'(SPARES) : cfg_budget[5 * group +: 5];
            end
          end
        end
        RELEASE: begin
          if (!apb_up) begin
            state <= REFETCH;
          end else if (!cfg_ack) begin
            state <= RUN;
          end
        end
        // A fetch cut by an APB reset starts again once that reset has ended
        REFETCH: begin
          if (apb_up && !cfg_ack) begin
            state <= FETCH;
            cfg_req <= 1'b1;
          end
        end
        RUN: begin
          if (start_new) begin
            state <= DRAIN;
          end
        end
        default: state <= DRAIN;
      endcase
    end
  end

  assign accept_enable = state == RUN;
  assign clear_all = state == CLEAR;
  assign die_clear = (state == CLEAR) & ~clear_count[8];
  assign die_clear_word = clear_count[7:0];
  assign free_load = (state == RELEASE) & apb_up & ~cfg_ack;

  // STATUS
  logic format_sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_sticky <= 1'b0;
      status_ready <= 1'b0;
      status_starting <= 1'b0;
    end else begin
      if (state == CLEAR) begin
        format_sticky <= 1'b0;
      end else if (format_error) begin
        format_sticky <= 1'b1;
      end
      status_ready <= state == RUN;
      status_starting <= state != RUN;
    end
  end

  assign status_format_error = format_sticky;

  // BLOCK SEQUENCING
  // A last record taken at the pins in cycle t reaches R0 no earlier than t + 2 and starts its
  // scan one cycle later, so the scan before it may still read in cycles t .. t + 2.
  assign last_ok = (reads_left_next <= 9'd3) & verdict_room_next;
  assign scan_start = end_valid & end_dirty;

  // RETIRE DECISION
  // Groups 0 to 6 are final one cycle ahead and are compared at S4; group 7 takes the last
  // slices' corrections up to the previous block's last S5 and is compared at S5.
  logic [3:0]           retire_early;
  logic [3:0][7:0][8:0] tally_s4;
  logic [3:0][7:0][8:0] tally_s5;
  logic [3:0]           over_early;

  assign tally_s4 = s4_buffer ? tally[1] : tally[0];
  assign tally_s5 = s5_buffer ? tally[1] : tally[0];

  for (genvar plane = 0; plane < 4; plane++) begin : g_retire
    logic [6:0] over;

    for (genvar group = 0; group < 7; group++) begin : g_group
      assign over[group] = tally_s4[plane][group] > {4'd0, free[group]};
    end

    assign over_early[plane] = |over;
    assign kept_now[plane] = ~(retire_early[plane] | (tally_s5[plane][7] > {4'd0, free[7]}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_early <= 4'd0;
      kept_q <= 4'hf;
    end else if (!freeze) begin
      if (s4_first) begin
        retire_early <= over_early;
      end
      if (s5_first) begin
        kept_q <= kept_now;
      end
    end
  end

  // The tally set is free once its block's retire mask is formed
  assign clear_set[0] = s5_first & ~freeze & ~s5_buffer;
  assign clear_set[1] = s5_first & ~freeze & s5_buffer;
  assign resolve_retired = ~kept_q;

  // BAD-BLOCK WRITE
  logic [8:0]  bad_word;
  logic [31:0] bad_bits;
  logic [3:0]  bad_planes;

  assign bad_planes = ~kept_q | resolve_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_pending <= 1'b0;
      bad_word <= 9'd0;
      bad_bits <= 32'd0;
    end else begin
      if (resolve_valid && bad_planes != 4'd0) begin
        bad_pending <= 1'b1;
        bad_word <= resolve_block[11:3];
        bad_bits <= {28'd0, bad_planes} << {resolve_block[2:0], 2'b00};
      end else begin
        bad_pending <= 1'b0;
      end
    end
  end

  // READBACK
  typedef enum logic [2:0] {
    RB_IDLE,
    RB_COUNT,
    RB_COUNT_TAKE,
    RB_TABLE,
    RB_TABLE_CAPTURE,
    RB_TABLE_TAKE,
    RB_DONE
  } readback_state_t;

  readback_state_t rb_state;
  logic            table_read;
  logic [31:0]     table_capture;             // table read data, registered at the macro
  logic [1:0]      count_plane;
  logic            is_table;
  logic            is_pool;
  logic            is_free_lo;
  logic            is_free_hi;
  logic            is_count;

  assign is_table = rb_addr[11];
  assign is_pool = rb_addr[11:10] == 2'b01;
  assign is_free_lo = rb_addr[11:2] == 10'h008;
  assign is_free_hi = rb_addr[11:2] == 10'h009;
  assign is_count = rb_addr[11:2] == 10'h00b;
  assign pool_group = rb_addr[9:7];
  assign pool_index = rb_addr[6:2];
  assign count_plane = rb_counter_select[9:8];

  // A table read waits for the table write. A counter read is made by the lane on port B in a
  // cycle without write-back.
  assign table_read = (rb_state == RB_TABLE) & ~bad_pending & (state == RUN);

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      readback_request[plane] = (rb_state == RB_COUNT) & (count_plane == 2'(plane)) & (state == RUN);
    end
  end

  assign readback_word = rb_counter_select[7:0];

  // rb_data and rb_error keep their value through a core reset, so that an answer already
  // acknowledged stays complete on the APB side
  always_ff @(posedge clk) begin
    case (rb_state)
      RB_IDLE: begin
        if (rb_req && !rb_ack) begin
          rb_error <= state != RUN;
          rb_data <= 32'd0;
          if (state == RUN) begin
            if (is_free_lo) begin
              rb_data <= {3'd0, free[3], 3'd0, free[2], 3'd0, free[1], 3'd0, free[0]};
            end else if (is_free_hi) begin
              rb_data <= {3'd0, free[7], 3'd0, free[6], 3'd0, free[5], 3'd0, free[4]};
            end else if (is_pool) begin
              rb_data <= {23'd0, pool_data};
            end else if (!is_table && !is_count) begin
              rb_error <= 1'b1;
            end
          end
        end
      end
      RB_COUNT, RB_TABLE: begin
        if (state != RUN) begin
          rb_error <= 1'b1;
        end
      end
      // The lane holds the word it read until the next readback
      RB_COUNT_TAKE: rb_data <= count_rdata[count_plane];
      RB_TABLE_TAKE: rb_data <= table_capture;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_state <= RB_IDLE;
      rb_ack <= 1'b0;
    end else begin
      case (rb_state)
        RB_IDLE: begin
          if (!rb_req) begin
            rb_ack <= 1'b0;
          end else if (!rb_ack) begin
            if (state == RUN && is_count) begin
              rb_state <= RB_COUNT;
            end else if (state == RUN && is_table) begin
              rb_state <= RB_TABLE;
            end else begin
              rb_state <= RB_DONE;
            end
          end
        end
        RB_COUNT: begin
          if (state != RUN) begin
            rb_state <= RB_DONE;
          end else if (readback_done[count_plane]) begin
            rb_state <= RB_COUNT_TAKE;
          end
        end
        RB_TABLE: begin
          if (state != RUN) begin
            rb_state <= RB_DONE;
          end else if (table_read) begin
            rb_state <= RB_TABLE_CAPTURE;
          end
        end
        RB_TABLE_CAPTURE: rb_state <= RB_TABLE_TAKE;
        RB_COUNT_TAKE, RB_TABLE_TAKE: rb_state <= RB_DONE;
        RB_DONE: begin
          rb_ack <= 1'b1;
          rb_state <= RB_IDLE;
        end
        default: rb_state <= RB_IDLE;
      endcase
    end
  end

  // The table sits at the east edge, far from the readback register, and its clock-to-output
  // leaves too little of the cycle to cross the block, so the word is captured first.
  always_ff @(posedge clk) begin
    if (rb_state == RB_TABLE_CAPTURE) begin
      table_capture <= badblock_rdata;
    end
  end

  // BAD-BLOCK PORT
  always_comb begin
    badblock_read = 1'b0;
    badblock_write = 1'b0;
    badblock_addr = rb_addr[10:2];
    badblock_wdata = 32'hffff_ffff;
    badblock_mask = bad_bits;
    if (state == CLEAR) begin
      badblock_write = 1'b1;
      badblock_addr = clear_count;
      badblock_wdata = 32'd0;
      badblock_mask = 32'hffff_ffff;
    end else if (bad_pending) begin
      badblock_write = 1'b1;
      badblock_addr = bad_word;
    end else begin
      badblock_read = table_read;
    end
  end

endmodule
