// ============================================================================
// vcat_line_if.sv : telecom line interface and core slot counter
// ============================================================================
module vcat_line_if
  import vcat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_clk,
  input  logic        line_rst_n,

  // Telecom drop bus
  input  logic [7:0]  drop_data,
  input  logic        drop_spe,
  input  logic        drop_v5,
  input  logic        drop_c1j1,

  // Telecom add bus
  input  logic        add_spe,
  input  logic        add_c1j1,
  output logic [7:0]  add_data,
  output logic        add_v5,

  // Core slot
  output logic [2:0]  slot_phase,

  // Drop FIFO, core side
  output logic        drop_ready,
  output logic        drop_empty,
  output logic [14:0] drop_word,
  input  logic        drop_pop,

  // Add frame tokens and words
  output logic        add_token_valid,
  output logic        add_token_frame_start,
  output logic [1:0]  add_token_kind,
  output logic [5:0]  add_token_member,
  output logic [1:0]  add_token_tu_frame,
  input  logic        add_push,
  input  logic [9:0]  add_push_word,

  // Register bus
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack_line,
  output logic [15:0] reg_rdata_line
);

  localparam int DROP_FIFO_DEPTH = 8;
  localparam int ADD_FIFO_DEPTH  = 8;

  localparam logic [15:0] ADDR_LINE_ALARMS = 16'h0080;
  localparam logic [15:0] ADDR_LINE_STATUS = 16'h0081;

  // LINE domain
  logic        line_push_valid;
  logic [14:0] line_push_word;
  logic        line_drop_full;
  logic        line_drop_ready;
  logic        line_drop_framed;
  logic        line_drop_frame_toggle;
  logic        line_overflow_toggle;
  logic        line_add_ready;
  logic        line_add_empty;
  logic [9:0]  line_add_word;
  logic        line_add_pop;
  logic        line_add_running;
  logic        line_add_frame_toggle;
  logic        line_spe_toggle;
  logic        line_slip_toggle;

  // CORE domain
  logic        drop_fifo_empty;
  logic        add_full;
  logic        add_ready;
  logic        add_discard;
  logic [6:0]  line_flags;
  logic [6:0]  core_flags;
  logic [4:0]  toggles_late;
  logic [4:0]  toggles_seen;
  logic        alarms_primed;
  logic        alarms_armed;
  logic [4:0]  events;
  logic [4:0]  alarms;
  logic        line_access;
  logic        clear_alarms;

  // ---------------------------------------------------------------------------
  // Slot counter
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else if (slot_phase == 3'(SLOT_CYCLES - 1)) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Drop direction
  // ---------------------------------------------------------------------------
  vcat_line_drop u_drop (
    .line_clk           (line_clk),
    .line_rst_n         (line_rst_n),
    .drop_data          (drop_data),
    .drop_spe           (drop_spe),
    .drop_v5            (drop_v5),
    .drop_c1j1          (drop_c1j1),
    .push_valid         (line_push_valid),
    .push_word          (line_push_word),
    .framed             (line_drop_framed),
    .frame_error_toggle (line_drop_frame_toggle)
  );

  // The fill counts are not used.
  /* verilator lint_off PINCONNECTEMPTY */
  vcat_async_fifo #(
    .WIDTH (15),
    .DEPTH (DROP_FIFO_DEPTH)
  ) u_drop_fifo (
    .wr_clk   (line_clk),
    .wr_rst_n (line_rst_n),
    .wr_en    (line_push_valid && line_drop_ready && !line_drop_full),
    .wr_data  (line_push_word),
    .wr_full  (line_drop_full),
    .wr_ready (line_drop_ready),
    .wr_count (),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (drop_pop),
    .rd_data  (drop_word),
    .rd_empty (drop_fifo_empty),
    .rd_ready (drop_ready),
    .rd_count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign drop_empty = drop_fifo_empty || !drop_ready;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_overflow_toggle <= 1'b0;
    end else if (line_push_valid && line_drop_ready && line_drop_full) begin
      line_overflow_toggle <= !line_overflow_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Add direction
  // ---------------------------------------------------------------------------
  vcat_line_mirror u_mirror (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_phase        (slot_phase),
    .ready             (add_ready),
    .room              (add_ready && !add_full),
    .token_valid       (add_token_valid),
    .token_frame_start (add_token_frame_start),
    .token_kind        (add_token_kind),
    .token_member      (add_token_member),
    .token_tu_frame    (add_token_tu_frame),
    .discard           (add_discard)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  vcat_async_fifo #(
    .WIDTH (10),
    .DEPTH (ADD_FIFO_DEPTH)
  ) u_add_fifo (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_en    (add_push && add_ready && !add_discard),
    .wr_data  (add_push_word),
    .wr_full  (add_full),
    .wr_ready (add_ready),
    .wr_count (),
    .rd_clk   (line_clk),
    .rd_rst_n (line_rst_n),
    .rd_en    (line_add_pop),
    .rd_data  (line_add_word),
    .rd_empty (line_add_empty),
    .rd_ready (line_add_ready),
    .rd_count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  vcat_line_add u_add (
    .line_clk           (line_clk),
    .line_rst_n         (line_rst_n),
    .add_spe            (add_spe),
    .add_c1j1           (add_c1j1),
    .add_data           (add_data),
    .add_v5             (add_v5),
    .fifo_ready         (line_add_ready),
    .fifo_empty         (line_add_empty),
    .fifo_word          (line_add_word),
    .fifo_pop           (line_add_pop),
    .running            (line_add_running),
    .frame_error_toggle (line_add_frame_toggle),
    .spe_error_toggle   (line_spe_toggle),
    .slip_toggle        (line_slip_toggle)
  );

  // ---------------------------------------------------------------------------
  // Line alarms into the core
  // ---------------------------------------------------------------------------
  // Every LINE event flips a toggle, and the core clock is over six times the
  // line clock, so no flip is missed by the synchronizer.
  assign line_flags = {line_add_running,
                       line_drop_framed,
                       line_slip_toggle,
                       line_spe_toggle,
                       line_add_frame_toggle,
                       line_overflow_toggle,
                       line_drop_frame_toggle};

  vcat_sync #(
    .WIDTH (7)
  ) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_flags),
    .q     (core_flags)
  );

  // A reset of either domain moves the toggles with no event behind it, so a
  // flip counts only while the drop FIFO's LINE half is in service, from two
  // cycles after it returns, once the toggles have passed both stages below.
  // The toggles take one stage more than the alive flag, so a LINE reset
  // stops the count before its cleared toggles arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggles_late  <= '0;
      toggles_seen  <= '0;
      alarms_primed <= 1'b0;
      alarms_armed  <= 1'b0;
    end else begin
      toggles_late  <= core_flags[4:0];
      toggles_seen  <= toggles_late;
      alarms_primed <= drop_ready;
      alarms_armed  <= alarms_primed && drop_ready;
    end
  end

  assign events = (alarms_armed && drop_ready) ? (toggles_seen ^ toggles_late) : 5'b0;

  // ---------------------------------------------------------------------------
  // Registers 0x0080-0x00BF
  // ---------------------------------------------------------------------------
  assign line_access  = reg_req && (reg_addr[15:6] == 10'b0000_0000_10);
  assign clear_alarms = line_access && reg_write && (reg_addr == ADDR_LINE_ALARMS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarms <= '0;
    end else begin
      alarms <= events | (alarms & ~(clear_alarms ? reg_wdata[4:0] : 5'b0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack_line   <= 1'b0;
      reg_rdata_line <= '0;
    end else begin
      reg_ack_line   <= line_access;
      reg_rdata_line <= '0;
      if (line_access && !reg_write && reg_addr == ADDR_LINE_ALARMS) begin
        reg_rdata_line <= {11'b0, alarms};
      end
      if (line_access && !reg_write && reg_addr == ADDR_LINE_STATUS) begin
        reg_rdata_line <= {14'b0, core_flags[6:5]};
      end
    end
  end

endmodule
