// Manus-RA column-redundancy and bad-block analysis engine.
module manus_ra #(
  parameter int SPARES = 24
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // CLOCKS
  logic       core_clock;
  logic       apb_clock;
  logic [3:0] phase_enable;
  logic       core_clock_g0;
  logic       core_clock_g1;
  logic       core_clock_g2;
  logic       core_clock_g3;
  logic       apb_clock_g;
  logic       core_rst_n;

  ra_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (test_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  ra_clock_mux u_apb_clock_mux (
    .clk_func (pclk),
    .clk_test (test_clk),
    .test_mode(test_mode),
    .clk_out  (apb_clock)
  );

  ra_shift_phase u_shift_phase (
    .test_clk (test_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .enable   (phase_enable)
  );

  ra_clock_gate u_core_gate0 (
    .clk        (core_clock),
    .enable     (phase_enable[0]),
    .test_enable(1'b0),
    .gclk       (core_clock_g0)
  );

  ra_clock_gate u_core_gate1 (
    .clk        (core_clock),
    .enable     (phase_enable[1]),
    .test_enable(1'b0),
    .gclk       (core_clock_g1)
  );

  ra_clock_gate u_core_gate2 (
    .clk        (core_clock),
    .enable     (phase_enable[2]),
    .test_enable(1'b0),
    .gclk       (core_clock_g2)
  );

  ra_clock_gate u_core_gate3 (
    .clk        (core_clock),
    .enable     (phase_enable[3]),
    .test_enable(1'b0),
    .gclk       (core_clock_g3)
  );

  ra_clock_gate u_apb_gate (
    .clk        (apb_clock),
    .enable     (phase_enable[1]),
    .test_enable(1'b0),
    .gclk       (apb_clock_g)
  );

  // RESETS
  // The synchronizers sit on their group's gated clock, so that they shift with their chain.
  logic apb_rst_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  ra_reset_sync u_core_reset_sync (
    .clk      (core_clock_g1),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ra_reset_sync u_apb_reset_sync (
    .clk      (apb_clock_g),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  ra_reset_sync u_core_reset_in_apb (
    .clk      (apb_clock_g),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_apb_n)
  );

  ra_reset_sync u_apb_reset_in_core (
    .clk      (core_clock_g1),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_core_n)
  );

  // APB
  logic        start_req;
  logic        start_ack;
  logic        cfg_req;
  logic        cfg_ack;
  logic [15:0] cfg_bit_threshold;
  logic [3:0]  cfg_block_threshold;
  logic [39:0] cfg_budget;
  logic        rb_req;
  logic [11:0] rb_addr;
  logic [9:0]  rb_counter_select;
  logic        rb_ack;
  logic [31:0] rb_data;
  logic        rb_error;
  logic        status_ready;
  logic        status_starting;
  logic        status_format_error;

  ra_apb #(
    .SPARES(SPARES)
  ) u_apb (
    .pclk               (apb_clock_g),
    .apb_rst_n          (apb_rst_n),
    .core_rst_apb_n     (core_rst_apb_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (core_clock_g1),
    .core_rst_n         (core_rst_n),
    .start_req          (start_req),
    .start_ack          (start_ack),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_bit_threshold  (cfg_bit_threshold),
    .cfg_block_threshold(cfg_block_threshold),
    .cfg_budget         (cfg_budget),
    .rb_req             (rb_req),
    .rb_addr            (rb_addr),
    .rb_counter_select  (rb_counter_select),
    .rb_ack             (rb_ack),
    .rb_data            (rb_data),
    .rb_error           (rb_error),
    .status_ready       (status_ready),
    .status_starting    (status_starting),
    .status_format_error(status_format_error)
  );

  // CORE SIGNALS
  logic                      freeze_next;
  logic [3:0]                freeze_group;             // one copy per clock group
  logic [15:0]               bit_threshold;
  logic [3:0]                block_threshold;
  logic [7:0][4:0]           budget;
  logic                      accept_enable;
  logic                      clear_all;
  logic                      free_load;
  logic                      die_clear;
  logic [7:0]                die_clear_word;
  logic                      last_ok;
  logic                      format_error;
  logic                      ingress_idle;
  logic                      record_idle;
  logic                      scan_idle;
  logic                      alloc_idle;
  logic                      egress_idle;

  logic                      in_valid;
  logic                      in_ready;
  logic [1:0]                in_plane;
  logic [11:0]               in_block;
  logic [10:0]               in_column;
  logic                      in_marks;
  logic                      in_last;

  logic                      end_valid;
  logic                      end_dirty;
  logic [11:0]               end_block;
  logic                      end_buffer;
  logic                      scan_start;
  logic                      scan_busy;
  logic [8:0]                reads_left_next;
  logic                      verdict_full;
  logic                      verdict_room_next;

  logic                      r1_write;
  logic                      r1_buffer;
  logic                      r1_pair;
  logic [7:0]                r1_word;
  logic [15:0]               r1_bit;
  logic                      r2_write;
  logic                      r2_buffer;
  logic                      r2_pair;
  logic [7:0]                r2_word;
  logic [15:0]               r2_bit;
  logic [15:0]               r2_merged;
  logic [3:0][15:0]          bitmap_capture;
  logic [1:0][3:0][7:0][8:0] tally;
  logic [1:0]                clear_set;

  logic                      scan_read;
  logic                      scan_buffer;
  logic [7:0]                scan_word;
  logic [1:0]                scan_drop;
  logic                      scan_clear;
  logic                      scan_clear_buffer;
  logic [7:0]                scan_clear_word;
  logic                      scan_next_clear;
  logic                      scan_next_buffer;
  logic [7:0]                scan_next_word;
  logic                      count_read;
  logic [7:0]                count_word;
  logic                      s2_valid;
  logic [7:0]                s2_slice;
  logic                      s2_buffer;
  logic [11:0]               s2_block;
  logic [3:0][7:0]           s2_fail;
  logic [7:0]                s2_has;

  logic [3:0][7:0]           reached;
  logic [3:0]                readback_request;
  logic [7:0]                readback_word;
  logic [3:0]                readback_done;

  logic [3:0]                kept_now;
  logic [3:0]                kept_q;
  logic [3:0]                kept_s5;
  logic                      s4_first;
  logic                      s4_buffer;
  logic                      s5_first;
  logic                      s5_buffer;
  logic                      s5_valid;
  logic [7:0]                s5_slice;
  logic [7:0][4:0]           free;
  logic                      resolve_valid;
  logic [11:0]               resolve_block;
  logic [3:0]                resolve_late;
  logic [3:0]                resolve_retired;

  logic                      notice_valid;
  logic [7:0]                notice_slice;
  logic [7:0]                notice_assigned;
  logic                      wreg_valid;
  logic [7:0]                wreg_word;
  logic [7:0]                wreg_has;
  logic                      fw_valid;
  logic [2:0]                fw_index;
  logic [7:0]                fw_assigned;

  logic                      push_valid;
  logic [11:0]               push_block;
  logic [7:0]                push_slice;
  logic [7:0]                push_assigned;
  logic [4:0]                push_index;
  logic [2:0]                pool_group;
  logic [4:0]                pool_index;
  logic [8:0]                pool_data;

  // MACRO PORTS
  logic [3:0]                bitmap_a_read;
  logic [3:0][7:0]           bitmap_a_addr;
  logic [3:0][15:0]          bitmap_a_rdata;
  logic [3:0]                bitmap_b_write;
  logic [3:0][7:0]           bitmap_b_addr;
  logic [3:0][15:0]          bitmap_b_wdata;
  logic [3:0][15:0]          bitmap_b_mask;
  logic                      spare_rec_a_read;
  logic [7:0]                spare_rec_a_addr;
  logic [15:0]               spare_rec_a_rdata;
  logic                      spare_rec_b_write;
  logic [7:0]                spare_rec_b_addr;
  logic [15:0]               spare_rec_b_wdata;
  logic [15:0]               spare_rec_b_mask;
  logic                      spare_sol_a_read;
  logic [7:0]                spare_sol_a_addr;
  logic [15:0]               spare_sol_a_rdata;
  logic                      spare_sol_b_write;
  logic [7:0]                spare_sol_b_addr;
  logic [15:0]               spare_sol_b_wdata;
  logic [15:0]               spare_sol_b_mask;
  logic [3:0]                count_a_read;
  logic [3:0][7:0]           count_a_addr;
  logic [3:0][31:0]          count_a_rdata;
  logic [3:0]                count_b_read;
  logic [3:0][31:0]          count_b_rdata;
  logic [3:0][31:0]          count_readback_data;
  logic [3:0]                count_b_write;
  logic [3:0][7:0]           count_b_addr;
  logic [3:0][31:0]          count_b_wdata;
  logic [3:0][31:0]          count_b_mask;
  logic                      badblock_read;
  logic                      badblock_write;
  logic [8:0]                badblock_addr;
  logic [31:0]               badblock_wdata;
  logic [31:0]               badblock_mask;
  logic [31:0]               badblock_rdata;

  // CORE UNITS
  ra_ingress u_ingress (
    .clk          (core_clock_g1),
    .rst_n        (core_rst_n),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .accept_enable(accept_enable),
    .last_ok      (last_ok),
    .last_issue   (end_valid),
    .bit_threshold(bit_threshold),
    .format_error (format_error),
    .idle         (ingress_idle),
    .out_valid    (in_valid),
    .out_ready    (in_ready),
    .out_plane    (in_plane),
    .out_block    (in_block),
    .out_column   (in_column),
    .out_marks    (in_marks),
    .out_last     (in_last)
  );

  ra_record u_record (
    .clk              (core_clock_g1),
    .rst_n            (core_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_plane         (in_plane),
    .in_block         (in_block),
    .in_column        (in_column),
    .in_marks         (in_marks),
    .in_last          (in_last),
    .freeze           (freeze_group[1]),
    .scan_busy        (scan_busy),
    .verdict_full     (verdict_full),
    .clear_set        (clear_set),
    .clear_all        (clear_all),
    .die_clear        (die_clear),
    .die_clear_word   (die_clear_word),
    .idle             (record_idle),
    .notice_valid     (notice_valid),
    .notice_slice     (notice_slice),
    .notice_assigned  (notice_assigned),
    .wreg_valid       (wreg_valid),
    .wreg_word        (wreg_word),
    .wreg_has         (wreg_has),
    .fw_valid         (fw_valid),
    .fw_index         (fw_index),
    .fw_assigned      (fw_assigned),
    .scan_read        (scan_read),
    .scan_buffer      (scan_buffer),
    .scan_word        (scan_word),
    .scan_drop        (scan_drop),
    .scan_clear       (scan_clear),
    .scan_clear_buffer(scan_clear_buffer),
    .scan_clear_word  (scan_clear_word),
    .scan_next_clear  (scan_next_clear),
    .scan_next_buffer (scan_next_buffer),
    .scan_next_word   (scan_next_word),
    .end_valid        (end_valid),
    .end_dirty        (end_dirty),
    .end_block        (end_block),
    .end_buffer       (end_buffer),
    .r1_write         (r1_write),
    .r1_buffer        (r1_buffer),
    .r1_pair          (r1_pair),
    .r1_word          (r1_word),
    .r1_bit           (r1_bit),
    .r2_write         (r2_write),
    .r2_buffer        (r2_buffer),
    .r2_pair          (r2_pair),
    .r2_word          (r2_word),
    .r2_bit           (r2_bit),
    .r2_merged        (r2_merged),
    .capture          (bitmap_capture),
    .tally            (tally),
    .bitmap_a_read    (bitmap_a_read),
    .bitmap_a_addr    (bitmap_a_addr),
    .bitmap_a_rdata   (bitmap_a_rdata),
    .bitmap_b_write   (bitmap_b_write),
    .bitmap_b_addr    (bitmap_b_addr),
    .bitmap_b_wdata   (bitmap_b_wdata),
    .bitmap_b_mask    (bitmap_b_mask),
    .spare_a_read     (spare_rec_a_read),
    .spare_a_addr     (spare_rec_a_addr),
    .spare_a_rdata    (spare_rec_a_rdata),
    .spare_b_write    (spare_rec_b_write),
    .spare_b_addr     (spare_rec_b_addr),
    .spare_b_wdata    (spare_rec_b_wdata),
    .spare_b_mask     (spare_rec_b_mask)
  );

  ra_scan u_scan (
    .clk              (core_clock_g1),
    .rst_n            (core_rst_n),
    .freeze           (freeze_group[1]),
    .start_valid      (scan_start),
    .start_buffer     (end_buffer),
    .start_block      (end_block),
    .scan_busy        (scan_busy),
    .reads_left_next  (reads_left_next),
    .idle             (scan_idle),
    .r1_write         (r1_write),
    .r1_buffer        (r1_buffer),
    .r1_pair          (r1_pair),
    .r1_word          (r1_word),
    .r1_bit           (r1_bit),
    .r2_write         (r2_write),
    .r2_buffer        (r2_buffer),
    .r2_pair          (r2_pair),
    .r2_word          (r2_word),
    .r2_bit           (r2_bit),
    .r2_merged        (r2_merged),
    .capture          (bitmap_capture),
    .scan_read        (scan_read),
    .scan_buffer      (scan_buffer),
    .scan_word        (scan_word),
    .scan_drop        (scan_drop),
    .scan_clear       (scan_clear),
    .scan_clear_buffer(scan_clear_buffer),
    .scan_clear_word  (scan_clear_word),
    .scan_next_clear  (scan_next_clear),
    .scan_next_buffer (scan_next_buffer),
    .scan_next_word   (scan_next_word),
    .spare_a_read     (spare_sol_a_read),
    .spare_a_addr     (spare_sol_a_addr),
    .spare_a_rdata    (spare_sol_a_rdata),
    .count_read       (count_read),
    .count_word       (count_word),
    .s2_valid         (s2_valid),
    .s2_slice         (s2_slice),
    .s2_buffer        (s2_buffer),
    .s2_block         (s2_block),
    .s2_fail          (s2_fail),
    .s2_has           (s2_has)
  );

  ra_count_lane u_count_lane0 (
    .clk             (core_clock_g0),
    .rst_n           (core_rst_n),
    .freeze          (freeze_group[0]),
    .block_threshold (block_threshold),
    .die_clear       (die_clear),
    .die_clear_word  (die_clear_word),
    .count_read      (count_read),
    .count_word      (count_word),
    .readback_request(readback_request[0]),
    .readback_word   (readback_word),
    .readback_done   (readback_done[0]),
    .readback_data   (count_readback_data[0]),
    .s2_valid        (s2_valid),
    .s2_fail         (s2_fail[0]),
    .reached         (reached[0]),
    .s5_valid        (s5_valid),
    .s5_slice        (s5_slice),
    .kept            (kept_s5[0]),
    .kept_q          (kept_q[0]),
    .a_read          (count_a_read[0]),
    .a_addr          (count_a_addr[0]),
    .a_rdata         (count_a_rdata[0]),
    .b_read          (count_b_read[0]),
    .b_write         (count_b_write[0]),
    .b_addr          (count_b_addr[0]),
    .b_wdata         (count_b_wdata[0]),
    .b_mask          (count_b_mask[0]),
    .b_rdata         (count_b_rdata[0])
  );

  ra_count_lane u_count_lane1 (
    .clk             (core_clock_g1),
    .rst_n           (core_rst_n),
    .freeze          (freeze_group[1]),
    .block_threshold (block_threshold),
    .die_clear       (die_clear),
    .die_clear_word  (die_clear_word),
    .count_read      (count_read),
    .count_word      (count_word),
    .readback_request(readback_request[1]),
    .readback_word   (readback_word),
    .readback_done   (readback_done[1]),
    .readback_data   (count_readback_data[1]),
    .s2_valid        (s2_valid),
    .s2_fail         (s2_fail[1]),
    .reached         (reached[1]),
    .s5_valid        (s5_valid),
    .s5_slice        (s5_slice),
    .kept            (kept_s5[1]),
    .kept_q          (kept_q[1]),
    .a_read          (count_a_read[1]),
    .a_addr          (count_a_addr[1]),
    .a_rdata         (count_a_rdata[1]),
    .b_read          (count_b_read[1]),
    .b_write         (count_b_write[1]),
    .b_addr          (count_b_addr[1]),
    .b_wdata         (count_b_wdata[1]),
    .b_mask          (count_b_mask[1]),
    .b_rdata         (count_b_rdata[1])
  );

  ra_count_lane u_count_lane2 (
    .clk             (core_clock_g2),
    .rst_n           (core_rst_n),
    .freeze          (freeze_group[2]),
    .block_threshold (block_threshold),
    .die_clear       (die_clear),
    .die_clear_word  (die_clear_word),
    .count_read      (count_read),
    .count_word      (count_word),
    .readback_request(readback_request[2]),
    .readback_word   (readback_word),
    .readback_done   (readback_done[2]),
    .readback_data   (count_readback_data[2]),
    .s2_valid        (s2_valid),
    .s2_fail         (s2_fail[2]),
    .reached         (reached[2]),
    .s5_valid        (s5_valid),
    .s5_slice        (s5_slice),
    .kept            (kept_s5[2]),
    .kept_q          (kept_q[2]),
    .a_read          (count_a_read[2]),
    .a_addr          (count_a_addr[2]),
    .a_rdata         (count_a_rdata[2]),
    .b_read          (count_b_read[2]),
    .b_write         (count_b_write[2]),
    .b_addr          (count_b_addr[2]),
    .b_wdata         (count_b_wdata[2]),
    .b_mask          (count_b_mask[2]),
    .b_rdata         (count_b_rdata[2])
  );

  ra_count_lane u_count_lane3 (
    .clk             (core_clock_g3),
    .rst_n           (core_rst_n),
    .freeze          (freeze_group[3]),
    .block_threshold (block_threshold),
    .die_clear       (die_clear),
    .die_clear_word  (die_clear_word),
    .count_read      (count_read),
    .count_word      (count_word),
    .readback_request(readback_request[3]),
    .readback_word   (readback_word),
    .readback_done   (readback_done[3]),
    .readback_data   (count_readback_data[3]),
    .s2_valid        (s2_valid),
    .s2_fail         (s2_fail[3]),
    .reached         (reached[3]),
    .s5_valid        (s5_valid),
    .s5_slice        (s5_slice),
    .kept            (kept_s5[3]),
    .kept_q          (kept_q[3]),
    .a_read          (count_a_read[3]),
    .a_addr          (count_a_addr[3]),
    .a_rdata         (count_a_rdata[3]),
    .b_read          (count_b_read[3]),
    .b_write         (count_b_write[3]),
    .b_addr          (count_b_addr[3]),
    .b_wdata         (count_b_wdata[3]),
    .b_mask          (count_b_mask[3]),
    .b_rdata         (count_b_rdata[3])
  );

  ra_alloc #(
    .SPARES(SPARES)
  ) u_alloc (
    .clk            (core_clock_g2),
    .rst_n          (core_rst_n),
    .freeze         (freeze_group[2]),
    .clear_all      (clear_all),
    .free_load      (free_load),
    .budget         (budget),
    .die_clear      (die_clear),
    .die_clear_word (die_clear_word),
    .idle           (alloc_idle),
    .s2_valid       (s2_valid),
    .s2_slice       (s2_slice),
    .s2_buffer      (s2_buffer),
    .s2_block       (s2_block),
    .s2_has         (s2_has),
    .reached        (reached),
    .kept_now       (kept_now),
    .kept_q         (kept_q),
    .s4_first       (s4_first),
    .s4_buffer      (s4_buffer),
    .s5_first       (s5_first),
    .s5_buffer      (s5_buffer),
    .s5_valid       (s5_valid),
    .s5_slice       (s5_slice),
    .kept_s5        (kept_s5),
    .free           (free),
    .resolve_valid  (resolve_valid),
    .resolve_block  (resolve_block),
    .late           (resolve_late),
    .notice_valid   (notice_valid),
    .notice_slice   (notice_slice),
    .notice_assigned(notice_assigned),
    .wreg_valid     (wreg_valid),
    .wreg_word      (wreg_word),
    .wreg_has       (wreg_has),
    .fw_valid       (fw_valid),
    .fw_index       (fw_index),
    .fw_assigned    (fw_assigned),
    .push_valid     (push_valid),
    .push_block     (push_block),
    .push_slice     (push_slice),
    .push_assigned  (push_assigned),
    .push_index     (push_index),
    .pool_group     (pool_group),
    .pool_index     (pool_index),
    .pool_data      (pool_data),
    .spare_b_write  (spare_sol_b_write),
    .spare_b_addr   (spare_sol_b_addr),
    .spare_b_wdata  (spare_sol_b_wdata),
    .spare_b_mask   (spare_sol_b_mask)
  );

  ra_block #(
    .SPARES(SPARES)
  ) u_block (
    .clk                (core_clock_g2),
    .rst_n              (core_rst_n),
    .apb_rst_core_n     (apb_rst_core_n),
    .start_req          (start_req),
    .start_ack          (start_ack),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_bit_threshold  (cfg_bit_threshold),
    .cfg_block_threshold(cfg_block_threshold),
    .cfg_budget         (cfg_budget),
    .rb_req             (rb_req),
    .rb_addr            (rb_addr[11:2]),
    .rb_counter_select  (rb_counter_select),
    .rb_ack             (rb_ack),
    .rb_data            (rb_data),
    .rb_error           (rb_error),
    .status_ready       (status_ready),
    .status_starting    (status_starting),
    .status_format_error(status_format_error),
    .bit_threshold      (bit_threshold),
    .block_threshold    (block_threshold),
    .budget             (budget),
    .ingress_idle       (ingress_idle),
    .record_idle        (record_idle),
    .scan_idle          (scan_idle),
    .alloc_idle         (alloc_idle),
    .egress_idle        (egress_idle),
    .format_error       (format_error),
    .accept_enable      (accept_enable),
    .clear_all          (clear_all),
    .free_load          (free_load),
    .die_clear          (die_clear),
    .die_clear_word     (die_clear_word),
    .end_valid          (end_valid),
    .end_dirty          (end_dirty),
    .reads_left_next    (reads_left_next),
    .verdict_room_next  (verdict_room_next),
    .scan_start         (scan_start),
    .last_ok            (last_ok),
    .freeze             (freeze_group[2]),
    .tally              (tally),
    .free               (free),
    .s4_first           (s4_first),
    .s4_buffer          (s4_buffer),
    .s5_first           (s5_first),
    .s5_buffer          (s5_buffer),
    .kept_now           (kept_now),
    .kept_q             (kept_q),
    .clear_set          (clear_set),
    .resolve_valid      (resolve_valid),
    .resolve_block      (resolve_block),
    .resolve_late       (resolve_late),
    .resolve_retired    (resolve_retired),
    .pool_group         (pool_group),
    .pool_index         (pool_index),
    .pool_data          (pool_data),
    .readback_request   (readback_request),
    .readback_word      (readback_word),
    .readback_done      (readback_done),
    .count_rdata        (count_readback_data),
    .badblock_read      (badblock_read),
    .badblock_write     (badblock_write),
    .badblock_addr      (badblock_addr),
    .badblock_wdata     (badblock_wdata),
    .badblock_mask      (badblock_mask),
    .badblock_rdata     (badblock_rdata)
  );

  // FREEZE COPIES
  // The freeze enable reaches every solver and record stage across the length of the block,
  // so each clock group registers its own copy next to its loads.
  always_ff @(posedge core_clock_g0 or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freeze_group[0] <= 1'b0;
    end else begin
      freeze_group[0] <= freeze_next;
    end
  end

  always_ff @(posedge core_clock_g1 or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freeze_group[1] <= 1'b0;
    end else begin
      freeze_group[1] <= freeze_next;
    end
  end

  always_ff @(posedge core_clock_g2 or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freeze_group[2] <= 1'b0;
    end else begin
      freeze_group[2] <= freeze_next;
    end
  end

  always_ff @(posedge core_clock_g3 or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freeze_group[3] <= 1'b0;
    end else begin
      freeze_group[3] <= freeze_next;
    end
  end

  ra_egress u_egress (
    .clk              (core_clock_g2),
    .rst_n            (core_rst_n),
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
    .idle             (egress_idle)
  );

  // BITMAPS
  ra_sram_2p_256x16 u_bitmap0_p01 (
    .clk    (core_clock_g1),
    .scan_en(scan_en),
    .a_read (bitmap_a_read[0]),
    .a_write(1'b0),
    .a_addr (bitmap_a_addr[0]),
    .a_wdata(16'd0),
    .a_mask (16'd0),
    .a_rdata(bitmap_a_rdata[0]),
    .b_read (1'b0),
    .b_write(bitmap_b_write[0]),
    .b_addr (bitmap_b_addr[0]),
    .b_wdata(bitmap_b_wdata[0]),
    .b_mask (bitmap_b_mask[0]),
    .b_rdata()
  );

  ra_sram_2p_256x16 u_bitmap0_p23 (
    .clk    (core_clock_g2),
    .scan_en(scan_en),
    .a_read (bitmap_a_read[1]),
    .a_write(1'b0),
    .a_addr (bitmap_a_addr[1]),
    .a_wdata(16'd0),
    .a_mask (16'd0),
    .a_rdata(bitmap_a_rdata[1]),
    .b_read (1'b0),
    .b_write(bitmap_b_write[1]),
    .b_addr (bitmap_b_addr[1]),
    .b_wdata(bitmap_b_wdata[1]),
    .b_mask (bitmap_b_mask[1]),
    .b_rdata()
  );

  ra_sram_2p_256x16 u_bitmap1_p01 (
    .clk    (core_clock_g1),
    .scan_en(scan_en),
    .a_read (bitmap_a_read[2]),
    .a_write(1'b0),
    .a_addr (bitmap_a_addr[2]),
    .a_wdata(16'd0),
    .a_mask (16'd0),
    .a_rdata(bitmap_a_rdata[2]),
    .b_read (1'b0),
    .b_write(bitmap_b_write[2]),
    .b_addr (bitmap_b_addr[2]),
    .b_wdata(bitmap_b_wdata[2]),
    .b_mask (bitmap_b_mask[2]),
    .b_rdata()
  );

  ra_sram_2p_256x16 u_bitmap1_p23 (
    .clk    (core_clock_g2),
    .scan_en(scan_en),
    .a_read (bitmap_a_read[3]),
    .a_write(1'b0),
    .a_addr (bitmap_a_addr[3]),
    .a_wdata(16'd0),
    .a_mask (16'd0),
    .a_rdata(bitmap_a_rdata[3]),
    .b_read (1'b0),
    .b_write(bitmap_b_write[3]),
    .b_addr (bitmap_b_addr[3]),
    .b_wdata(bitmap_b_wdata[3]),
    .b_mask (bitmap_b_mask[3]),
    .b_rdata()
  );

  // HAS-SPARE MAPS
  ra_sram_2p_256x16 u_spare_rec (
    .clk    (core_clock_g1),
    .scan_en(scan_en),
    .a_read (spare_rec_a_read),
    .a_write(1'b0),
    .a_addr (spare_rec_a_addr),
    .a_wdata(16'd0),
    .a_mask (16'd0),
    .a_rdata(spare_rec_a_rdata),
    .b_read (1'b0),
    .b_write(spare_rec_b_write),
    .b_addr (spare_rec_b_addr),
    .b_wdata(spare_rec_b_wdata),
    .b_mask (spare_rec_b_mask),
    .b_rdata()
  );

  ra_sram_2p_256x16 u_spare_sol (
    .clk    (core_clock_g2),
    .scan_en(scan_en),
    .a_read (spare_sol_a_read),
    .a_write(1'b0),
    .a_addr (spare_sol_a_addr),
    .a_wdata(16'd0),
    .a_mask (16'd0),
    .a_rdata(spare_sol_a_rdata),
    .b_read (1'b0),
    .b_write(spare_sol_b_write),
    .b_addr (spare_sol_b_addr),
    .b_wdata(spare_sol_b_wdata),
    .b_mask (spare_sol_b_mask),
    .b_rdata()
  );

  // COLUMN COUNTERS
  ra_sram_2p_256x32 u_count_p0 (
    .clk    (core_clock_g0),
    .scan_en(scan_en),
    .a_read (count_a_read[0]),
    .a_write(1'b0),
    .a_addr (count_a_addr[0]),
    .a_wdata(32'd0),
    .a_mask (32'd0),
    .a_rdata(count_a_rdata[0]),
    .b_read (count_b_read[0]),
    .b_write(count_b_write[0]),
    .b_addr (count_b_addr[0]),
    .b_wdata(count_b_wdata[0]),
    .b_mask (count_b_mask[0]),
    .b_rdata(count_b_rdata[0])
  );

  ra_sram_2p_256x32 u_count_p1 (
    .clk    (core_clock_g1),
    .scan_en(scan_en),
    .a_read (count_a_read[1]),
    .a_write(1'b0),
    .a_addr (count_a_addr[1]),
    .a_wdata(32'd0),
    .a_mask (32'd0),
    .a_rdata(count_a_rdata[1]),
    .b_read (count_b_read[1]),
    .b_write(count_b_write[1]),
    .b_addr (count_b_addr[1]),
    .b_wdata(count_b_wdata[1]),
    .b_mask (count_b_mask[1]),
    .b_rdata(count_b_rdata[1])
  );

  ra_sram_2p_256x32 u_count_p2 (
    .clk    (core_clock_g2),
    .scan_en(scan_en),
    .a_read (count_a_read[2]),
    .a_write(1'b0),
    .a_addr (count_a_addr[2]),
    .a_wdata(32'd0),
    .a_mask (32'd0),
    .a_rdata(count_a_rdata[2]),
    .b_read (count_b_read[2]),
    .b_write(count_b_write[2]),
    .b_addr (count_b_addr[2]),
    .b_wdata(count_b_wdata[2]),
    .b_mask (count_b_mask[2]),
    .b_rdata(count_b_rdata[2])
  );

  ra_sram_2p_256x32 u_count_p3 (
    .clk    (core_clock_g3),
    .scan_en(scan_en),
    .a_read (count_a_read[3]),
    .a_write(1'b0),
    .a_addr (count_a_addr[3]),
    .a_wdata(32'd0),
    .a_mask (32'd0),
    .a_rdata(count_a_rdata[3]),
    .b_read (count_b_read[3]),
    .b_write(count_b_write[3]),
    .b_addr (count_b_addr[3]),
    .b_wdata(count_b_wdata[3]),
    .b_mask (count_b_mask[3]),
    .b_rdata(count_b_rdata[3])
  );

  // BAD-BLOCK TABLE
  ra_sram_1p_512x32 u_badblock (
    .clk    (core_clock_g2),
    .scan_en(scan_en),
    .read   (badblock_read),
    .write  (badblock_write),
    .addr   (badblock_addr),
    .wdata  (badblock_wdata),
    .mask   (badblock_mask),
    .rdata  (badblock_rdata)
  );

endmodule
