// APB register slave and every crossing between pclk and clk_core.
module ra_apb #(
  parameter int SPARES = 24
) (
  // PCLK DOMAIN
  input  logic        pclk,
  input  logic        apb_rst_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_apb_n,   // also sampled as data, see u_core_reset_view
  /* verilator lint_on SYNCASYNCNET */
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,      // the registered pready never needs it
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,        // [1:0] ignored
  input  logic [31:0] apb_pwdata,       // only the fields of the written register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CLK_CORE DOMAIN
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        start_req,
  input  logic        start_ack,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic [15:0] cfg_bit_threshold,
  output logic [3:0]  cfg_block_threshold,
  output logic [39:0] cfg_budget,
  output logic        rb_req,
  output logic [11:0] rb_addr,
  output logic [9:0]  rb_counter_select,
  input  logic        rb_ack,
  input  logic [31:0] rb_data,
  input  logic        rb_error,
  input  logic        status_ready,
  input  logic        status_starting,
  input  logic        status_format_error
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_CTRL            = 10'h000;
  localparam logic [9:0] WORD_STATUS          = 10'h001;
  localparam logic [9:0] WORD_BIT_THRESHOLD   = 10'h002;
  localparam logic [9:0] WORD_BLOCK_THRESHOLD = 10'h003;
  localparam logic [9:0] WORD_BUDGET_LO       = 10'h004;
  localparam logic [9:0] WORD_BUDGET_HI       = 10'h005;
  localparam logic [9:0] WORD_SPARES          = 10'h006;
  localparam logic [9:0] WORD_FREE_LO         = 10'h008;
  localparam logic [9:0] WORD_FREE_HI         = 10'h009;
  localparam logic [9:0] WORD_COUNTER_SELECT  = 10'h00A;
  localparam logic [9:0] WORD_COUNTER_DATA    = 10'h00B;

  localparam logic [4:0] SPARES_FIELD = 5'(SPARES);

  // CORE STATE SEEN IN PCLK
  logic core_up;
  logic ready_seen;
  logic starting_seen;
  logic format_error_seen;
  logic rb_ack_seen;
  logic cfg_req_seen;
  logic start_ack_seen;
  logic core_down;

  // The reset synchronizer asserts asynchronously and its output steers several registers
  // here, so it is sampled through two more flops. None of these synchronizers has a reset:
  // the APB side must see the core's real state in the first cycle after its own reset.
  ra_sync u_core_reset_view (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_rst_apb_n),
    .q    (core_up)
  );

  ra_sync #(
    .WIDTH(6)
  ) u_core_state_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    ({status_format_error, status_starting, status_ready, rb_ack, cfg_req, start_ack}),
    .q    ({format_error_seen, starting_seen, ready_seen, rb_ack_seen, cfg_req_seen, start_ack_seen})
  );

  assign core_down = !core_up;

  // REGISTERS
  logic [15:0] bit_threshold;
  logic [3:0]  block_threshold;
  logic [7:0][4:0] budget;
  logic [9:0]  counter_select;

  // TRANSFER DECODE
  logic [9:0]  word;
  logic        begin_transfer;
  logic        core_register;
  logic        core_read;
  logic        local_write_ok;
  logic        local_read_ok;
  logic [31:0] local_rdata;
  logic        start_command;
  logic        start_refused;

  assign word = apb_paddr[11:2];

  always_comb begin
    core_register = 1'b0;
    if (word == WORD_FREE_LO || word == WORD_FREE_HI || word == WORD_COUNTER_DATA) begin
      core_register = 1'b1;
    end
    if (word[9:8] != 2'b00) begin
      core_register = 1'b1;
    end
  end

  always_comb begin
    local_write_ok = 1'b0;
    case (word)
      WORD_CTRL,
      WORD_BIT_THRESHOLD,
      WORD_BLOCK_THRESHOLD,
      WORD_BUDGET_LO,
      WORD_BUDGET_HI,
      WORD_COUNTER_SELECT: local_write_ok = 1'b1;
      default: local_write_ok = 1'b0;
    endcase
  end

  always_comb begin
    local_read_ok = 1'b1;
    local_rdata = 32'd0;
    case (word)
      WORD_CTRL: local_rdata = 32'd0;
      WORD_STATUS: local_rdata = {28'd0, core_down, format_error_seen, starting_seen, ready_seen};
      WORD_BIT_THRESHOLD: local_rdata = {16'd0, bit_threshold};
      WORD_BLOCK_THRESHOLD: local_rdata = {28'd0, block_threshold};
      WORD_BUDGET_LO: local_rdata = {3'd0, budget[3], 3'd0, budget[2], 3'd0, budget[1], 3'd0, budget[0]};
      WORD_BUDGET_HI: local_rdata = {3'd0, budget[7], 3'd0, budget[6], 3'd0, budget[5], 3'd0, budget[4]};
      WORD_SPARES: local_rdata = {27'd0, SPARES_FIELD};
      WORD_COUNTER_SELECT: local_rdata = {22'd0, counter_select};
      default: local_read_ok = 1'b0;
    endcase
  end

  // A transfer is taken up in its first cycle with psel high, which is normally the setup
  // phase. It can also be a later cycle when psel rose while the slave was in reset.
  logic busy;
  logic issued;

  assign begin_transfer = apb_psel & !apb_pready & !busy;
  assign core_read = begin_transfer & !apb_pwrite & core_register;
  assign start_command = begin_transfer & apb_pwrite & (word == WORD_CTRL) & apb_pwdata[0];
  assign start_refused = start_command & core_down;

  // START HANDSHAKE
  logic start_req_apb;
  logic start_issue;

  // A die start that is requested or running takes no second START
  assign start_issue = start_command & core_up & !start_req_apb & !start_ack_seen & !starting_seen;

  // The request flops of both handshakes are cleared by the core reset alone. An APB reset
  // leaves an open handshake to finish, so that the core never sees a request withdrawn early.
  always_ff @(posedge pclk or negedge core_rst_apb_n) begin
    if (!core_rst_apb_n) begin
      start_req_apb <= 1'b0;
    end else if (start_ack_seen) begin
      start_req_apb <= 1'b0;
    end else if (start_issue) begin
      start_req_apb <= 1'b1;
    end
  end

  // READBACK HANDSHAKE
  logic       rb_req_apb;
  logic       rb_issue;
  logic       rb_wanted;
  logic [9:0] rb_word_hold;
  logic [9:0] rb_select_hold;

  assign rb_wanted = (core_read & core_up) | (busy & !issued);
  assign rb_issue = rb_wanted & core_up & !rb_req_apb & !rb_ack_seen;

  always_ff @(posedge pclk or negedge core_rst_apb_n) begin
    if (!core_rst_apb_n) begin
      rb_req_apb <= 1'b0;
    end else if (rb_ack_seen) begin
      rb_req_apb <= 1'b0;
    end else if (rb_issue) begin
      rb_req_apb <= 1'b1;
    end
  end

  // Held for the core while the request is open, so no reset
  always_ff @(posedge pclk) begin
    if (rb_issue) begin
      rb_word_hold <= word;
      rb_select_hold <= counter_select;
    end
  end

  // CONFIGURATION HANDSHAKE
  logic        cfg_taken;
  logic        cfg_ack_apb;
  logic        cfg_snapshot;
  logic [15:0] bit_threshold_hold;
  logic [3:0]  block_threshold_hold;
  logic [39:0] budget_hold;

  assign cfg_snapshot = cfg_req_seen & !cfg_taken;

  // The acknowledge follows the snapshot by one pclk cycle. A snapshot taken as the APB reset
  // asserts can hold a mix of old values and defaults, and the delay lets the core see that
  // reset before it sees the acknowledge.
  always_ff @(posedge pclk or negedge core_rst_apb_n) begin
    if (!core_rst_apb_n) begin
      cfg_taken <= 1'b0;
      cfg_ack_apb <= 1'b0;
    end else begin
      cfg_taken <= cfg_req_seen;
      cfg_ack_apb <= cfg_req_seen & cfg_taken;
    end
  end

  // Held for the core from the snapshot until the next one, so no reset
  always_ff @(posedge pclk) begin
    if (cfg_snapshot) begin
      bit_threshold_hold <= bit_threshold;
      block_threshold_hold <= block_threshold;
      budget_hold <= budget;
    end
  end

  // BUS RESPONSE AND REGISTER WRITES
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      busy <= 1'b0;
      issued <= 1'b0;
      bit_threshold <= 16'd1;
      block_threshold <= 4'd2;
      for (int group = 0; group < 8; group++) begin
        budget[group] <= SPARES_FIELD;
      end
      counter_select <= 10'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      // Local registers and refused core accesses
      if (begin_transfer && !core_read) begin
        apb_pready <= 1'b1;
        apb_prdata <= 32'd0;
        if (apb_pwrite) begin
          apb_pslverr <= !local_write_ok || start_refused;
        end else begin
          apb_pslverr <= !local_read_ok;
          apb_prdata <= local_rdata;
        end
      end

      // The core itself answers with rb_error while it is not READY
      if (core_read && core_down) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end

      if (begin_transfer && apb_pwrite) begin
        case (word)
          WORD_BIT_THRESHOLD: bit_threshold <= apb_pwdata[15:0];
          WORD_BLOCK_THRESHOLD: block_threshold <= apb_pwdata[3:0];
          WORD_BUDGET_LO: begin
            budget[0] <= apb_pwdata[4:0];
            budget[1] <= apb_pwdata[12:8];
            budget[2] <= apb_pwdata[20:16];
            budget[3] <= apb_pwdata[28:24];
          end
          WORD_BUDGET_HI: begin
            budget[4] <= apb_pwdata[4:0];
            budget[5] <= apb_pwdata[12:8];
            budget[6] <= apb_pwdata[20:16];
            budget[7] <= apb_pwdata[28:24];
          end
          WORD_COUNTER_SELECT: counter_select <= apb_pwdata[9:0];
          default: ;
        endcase
      end

      // Core readback
      if (core_read && core_up) begin
        busy <= 1'b1;
      end

      if (rb_issue) begin
        issued <= 1'b1;
      end

      // A core reset ends the transfer with an error unless the answer was already there.
      // The core keeps rb_data through its reset, so an early answer is the complete old value.
      if (busy && issued && rb_ack_seen) begin
        apb_pready <= 1'b1;
        apb_pslverr <= rb_error;
        apb_prdata <= rb_data;
        busy <= 1'b0;
        issued <= 1'b0;
      end else if (busy && core_down) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
        busy <= 1'b0;
        issued <= 1'b0;
      end
    end
  end

  // CLK_CORE SIDE
  ra_sync #(
    .WIDTH(3)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    ({rb_req_apb, cfg_ack_apb, start_req_apb}),
    .q    ({rb_req, cfg_ack, start_req})
  );

  assign cfg_bit_threshold = bit_threshold_hold;
  assign cfg_block_threshold = block_threshold_hold;
  assign cfg_budget = budget_hold;
  assign rb_addr = {rb_word_hold, 2'b00};
  assign rb_counter_select = rb_select_hold;

endmodule
