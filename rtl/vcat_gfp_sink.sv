// ============================================================================
// vcat_gfp_sink.sv : GFP delineation, descrambling and frame checks
// ============================================================================
module vcat_gfp_sink
  import vcat_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [2:0]                 slot_phase,

  input  logic                       dsk_out_valid,
  input  logic [GROUP_W-1:0]         dsk_out_group,
  input  logic [7:0]                 dsk_out_byte,
  input  logic                       dsk_out_filler,
  input  logic [NUM_GROUPS-1:0]      group_reading,

  input  logic [NUM_GROUPS-1:0]      queue_credit,
  output logic                       queue_out_valid,
  output logic [GROUP_W-1:0]         queue_out_group,
  output logic [19:0]                queue_out_word,
  output logic                       queue_out_last,
  output logic [NUM_GROUPS-1:0]      queue_ready,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [15:0]                reg_wdata,
  output logic                       reg_ack_sink,
  output logic [15:0]                reg_rdata_sink,

  input  logic [BIST_BUS_W-1:0]      bist_bus,
  output logic                       bist_fail
);

  localparam logic [1:0]  HUNT        = 2'd0;
  localparam logic [1:0]  PRESYNC     = 2'd1;
  localparam logic [1:0]  SYNC        = 2'd2;
  localparam logic [31:0] CORE_MASK   = 32'hB6AB_31E0;
  localparam logic [15:0] CLIENT_TYPE = 16'h1001;
  localparam logic [31:0] FCS_RESIDUE = 32'hC704_DD7B;
  localparam int          HEADER_GAP  = 8;
  localparam int          LAST_CLIENT = MAX_FRAME_BYTES - 1;

  // --------------------------------------------------------------------------
  // Check codes, MSB first
  // --------------------------------------------------------------------------
  function automatic logic [15:0] hec16(input logic [15:0] data);
    logic [15:0] register;
    register = '0;
    for (int i = 15; i >= 0; i--) begin
      if (register[15] ^ data[i]) begin
        register = {register[14:0], 1'b0} ^ 16'h1021;
      end else begin
        register = {register[14:0], 1'b0};
      end
    end
    return register;
  endfunction

  function automatic logic [31:0] fcs32(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] register;
    register = crc;
    for (int i = 7; i >= 0; i--) begin
      if (register[31] ^ data[i]) begin
        register = {register[30:0], 1'b0} ^ 32'h04C1_1DB7;
      end else begin
        register = {register[30:0], 1'b0};
      end
    end
    return register;
  endfunction

  // --------------------------------------------------------------------------
  // Group state
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  state;
    logic [2:0]  fill;
    logic [1:0]  header_cnt;
    logic [15:0] area_left;
    logic [10:0] area_index;
    logic        deliver;
    logic        oversize;
    logic        frame_err;
    logic        half;
    logic        first;
    logic        final_held;
    logic        final_mod;
  } control_t;

  typedef struct packed {
    logic [23:0] window;
    logic [42:0] history;
    logic [31:0] crc;
    logic [7:0]  hold_high;
    logic [7:0]  hold_low;
  } data_t;

  control_t control [NUM_GROUPS];
  data_t    data    [NUM_GROUPS];
  control_t control_next;
  data_t    data_next;

  // --------------------------------------------------------------------------
  // Stage 1: delineation and descrambling
  // --------------------------------------------------------------------------
  logic [GROUP_W-1:0] g1;
  logic [1:0]         state_1;
  logic [15:0]        left_1;
  logic [10:0]        index_1;
  logic               in_area;
  logic [7:0]         descrambled;
  logic [31:0]        window_1;
  logic [15:0]        pli;
  logic               core_ok;
  logic               type_ok;

  assign g1          = dsk_out_group;
  assign state_1     = control[g1].state;
  assign left_1      = control[g1].area_left;
  assign index_1     = control[g1].area_index;
  assign in_area     = (state_1 != HUNT) && (left_1 != '0);
  assign descrambled = dsk_out_byte ^ data[g1].history[42:35];
  assign window_1    = {data[g1].window, in_area ? descrambled : dsk_out_byte};
  assign pli         = window_1[31:16] ^ CORE_MASK[31:16];
  assign core_ok     = hec16(pli) == (window_1[15:0] ^ CORE_MASK[15:0]);
  assign type_ok     = (window_1[31:16] == CLIENT_TYPE) && (hec16(window_1[31:16]) == window_1[15:0]);

  logic               s2_valid;
  logic [GROUP_W-1:0] s2_group;
  logic [7:0]         s2_byte;
  logic               s2_area;
  logic [15:0]        s2_left_before;
  logic [10:0]        s2_index_before;
  logic               s2_start;
  logic [1:0]         s2_state;
  logic [2:0]         s2_fill;
  logic [1:0]         s2_header_cnt;
  logic [15:0]        s2_left;
  logic [10:0]        s2_index;
  logic [23:0]        s2_window;
  logic [42:0]        s2_history;
  logic               s2_deliver;
  logic               s2_oversize;
  logic               s2_frame_err;
  logic               s2_hec_error;
  logic               s2_dropped;
  logic               s2_oversize_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= dsk_out_valid;
    end
  end

  // Stage registers load every cycle and are used only with s2_valid.
  always_ff @(posedge clk) begin
    s2_group          <= g1;
    s2_byte           <= descrambled;
    s2_area           <= in_area;
    s2_left_before    <= left_1;
    s2_index_before   <= index_1;
    s2_start          <= 1'b0;
    s2_state          <= state_1;
    s2_fill           <= control[g1].fill;
    s2_header_cnt     <= control[g1].header_cnt;
    s2_left           <= left_1;
    s2_index          <= index_1;
    s2_window         <= window_1[23:0];
    s2_history        <= data[g1].history;
    s2_deliver        <= control[g1].deliver;
    s2_oversize       <= control[g1].oversize;
    s2_frame_err      <= control[g1].frame_err;
    s2_hec_error      <= 1'b0;
    s2_dropped        <= 1'b0;
    s2_oversize_event <= 1'b0;

    if (state_1 == HUNT) begin
      // Hunt takes a correct core header in any four-byte window, but only
      // with a PLI that a deliverable frame can have. A false match in
      // scrambled payload gives a random PLI, and one of up to 65,535 bytes
      // would hold the group in PRESYNC for many milliseconds.
      if (control[g1].fill == 3'd3 && core_ok && pli <= 16'(MAX_FRAME_BYTES + HEADER_GAP)) begin
        s2_state      <= PRESYNC;
        s2_fill       <= '0;
        s2_header_cnt <= '0;
        s2_left       <= pli;
        s2_index      <= '0;
        s2_start      <= 1'b1;
        s2_deliver    <= 1'b0;
      end else if (control[g1].fill != 3'd3) begin
        s2_fill <= control[g1].fill + 1'b1;
      end
    end else if (!in_area) begin
      // core header in presync and sync
      s2_header_cnt <= control[g1].header_cnt + 1'b1;
      if (control[g1].header_cnt == 2'd3) begin
        if (core_ok) begin
          s2_state     <= SYNC;
          s2_left      <= pli;
          s2_index     <= '0;
          s2_start     <= 1'b1;
          s2_deliver   <= pli > 16'(HEADER_GAP);
          s2_oversize  <= pli > 16'(MAX_FRAME_BYTES + HEADER_GAP);
          s2_frame_err <= 1'b0;
          s2_dropped   <= (pli != '0) && (pli <= 16'(HEADER_GAP));
        end else begin
          // hunting resumes one byte after the first byte of this header
          s2_state     <= HUNT;
          s2_fill      <= 3'd3;
          s2_hec_error <= 1'b1;
        end
      end
    end else begin
      // payload area
      s2_history <= {data[g1].history[34:0], dsk_out_byte};
      s2_left    <= left_1 - 1'b1;
      if (index_1 != '1) begin
        s2_index <= index_1 + 1'b1;
      end
      if (dsk_out_filler && control[g1].deliver) begin
        s2_frame_err <= 1'b1;
      end
      if (index_1 == 11'd3 && control[g1].deliver) begin
        s2_deliver        <= type_ok;
        s2_dropped        <= !type_ok;
        s2_oversize_event <= type_ok && control[g1].oversize;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: payload FCS and word assembly
  // --------------------------------------------------------------------------
  logic [GROUP_W-1:0] g2;
  logic [10:0]        client_index;
  logic               client_byte;
  logic               last_client;
  logic               fcs_last;
  logic [31:0]        crc_next;
  logic               fcs_ok;

  assign g2           = s2_group;
  assign client_index = s2_index_before - 11'd4;
  assign client_byte  = s2_area && s2_deliver && (s2_index_before >= 11'd4) && (s2_left_before > 16'd4)
                     && !(s2_oversize && client_index > 11'(LAST_CLIENT));
  assign last_client  = (s2_left_before == 16'd5) || (s2_oversize && client_index == 11'(LAST_CLIENT));
  assign fcs_last     = s2_area && s2_deliver && !s2_oversize && (s2_left_before == 16'd1);

  always_comb begin
    if (s2_area && s2_index_before == 11'd3) begin
      crc_next = '1;
    end else if (s2_area && s2_index_before >= 11'd4) begin
      crc_next = fcs32(data[g2].crc, s2_byte);
    end else begin
      crc_next = data[g2].crc;
    end
  end

  assign fcs_ok = crc_next == FCS_RESIDUE;

  logic        word_write;
  logic [15:0] word_data;
  logic        word_sop;
  logic        word_eop;
  logic        word_mod;
  logic        word_err;
  logic        fcs_error;

  always_comb begin
    word_write = 1'b0;
    word_data  = {data[g2].hold_high, s2_byte};
    word_sop   = control[g2].first;
    word_eop   = 1'b0;
    word_mod   = 1'b0;
    word_err   = 1'b0;
    fcs_error  = 1'b0;
    if (client_byte) begin
      if (!control[g2].half) begin
        word_data = {s2_byte, 8'h00};
        word_mod  = 1'b1;
      end
      if (last_client && s2_oversize) begin
        word_write = 1'b1;
        word_eop   = 1'b1;
        word_err   = 1'b1;
      end else if (control[g2].half && !last_client) begin
        word_write = 1'b1;
      end
    end else if (fcs_last && control[g2].final_held) begin
      word_write = 1'b1;
      word_data  = {data[g2].hold_high, data[g2].hold_low};
      word_eop   = 1'b1;
      word_mod   = control[g2].final_mod;
      word_err   = !fcs_ok || s2_frame_err;
      fcs_error  = !fcs_ok || s2_frame_err;
    end
  end

  // --------------------------------------------------------------------------
  // State write-back, two cycles after the byte
  // --------------------------------------------------------------------------
  logic half_2;
  logic final_2;

  assign half_2  = control[g2].half;
  assign final_2 = client_byte && last_client && !s2_oversize;

  always_comb begin
    control_next.state      = s2_state;
    control_next.fill       = s2_fill;
    control_next.header_cnt = s2_header_cnt;
    control_next.area_left  = s2_left;
    control_next.area_index = s2_index;
    control_next.deliver    = s2_deliver;
    control_next.oversize   = s2_oversize;
    control_next.frame_err  = s2_frame_err;
    control_next.half       = client_byte ? !half_2 : half_2;
    control_next.first      = control[g2].first && !word_write;
    control_next.final_held = (control[g2].final_held || final_2) && !fcs_last;
    control_next.final_mod  = final_2 ? !half_2 : control[g2].final_mod;
    if (s2_start) begin
      control_next.half       = 1'b0;
      control_next.first      = 1'b1;
      control_next.final_held = 1'b0;
      control_next.final_mod  = control[g2].final_mod;
    end
  end

  always_comb begin
    data_next.window    = s2_window;
    data_next.history   = s2_history;
    data_next.crc       = crc_next;
    data_next.hold_high = data[g2].hold_high;
    data_next.hold_low  = data[g2].hold_low;
    if (client_byte) begin
      if (!half_2) begin
        data_next.hold_high = s2_byte;
        data_next.hold_low  = 8'h00;
      end else begin
        data_next.hold_low  = s2_byte;
      end
    end
  end

  // Each group's state has a gated clock, loaded only by that group's bytes.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_state
    logic     state_clk;
    control_t control_q;
    data_t    data_q;

    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (s2_valid && (g2 == GROUP_W'(g))),
      .test_enable (test_mode),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        control_q <= '0;
      end else begin
        control_q <= control_next;
      end
    end

    // The descrambler history starts from zero, so that the first client
    // frame after a reset is descrambled correctly even when the sink found
    // SYNC on idle frames, which carry no payload to flush it.
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= data_next;
      end
    end

    assign control[g] = control_q;
    assign data[g]    = data_q;
  end

  // --------------------------------------------------------------------------
  // Queue word and counter events
  // --------------------------------------------------------------------------
  logic               word_valid;
  logic [GROUP_W-1:0] word_group;
  logic [19:0]        word;
  logic               event_valid;
  logic [GROUP_W-1:0] event_group;
  logic [3:0]         events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      event_valid <= 1'b0;
      events      <= '0;
    end else begin
      word_valid  <= s2_valid && word_write;
      event_valid <= s2_valid;
      events      <= {4{s2_valid}}
                   & {s2_hec_error, s2_dropped, s2_oversize_event, fcs_error};
    end
  end

  always_ff @(posedge clk) begin
    word_group  <= g2;
    word        <= {word_err, word_mod, word_eop, word_sop, word_data};
    event_group <= g2;
  end

  // --------------------------------------------------------------------------
  // Queues and registers
  // --------------------------------------------------------------------------
  logic [NUM_GROUPS*FILL_W-1:0] queue_fill;
  logic [NUM_GROUPS-1:0]        queue_dropping;
  logic                         queue_event_valid;
  logic [GROUP_W-1:0]           queue_event_group;
  logic                         queue_frame;
  logic                         queue_overflow;

  vcat_gfp_sink_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .slot_phase        (slot_phase),
    .word_valid        (word_valid),
    .word_group        (word_group),
    .word              (word),
    .queue_credit      (queue_credit),
    .queue_out_valid   (queue_out_valid),
    .queue_out_group   (queue_out_group),
    .queue_out_word    (queue_out_word),
    .queue_out_last    (queue_out_last),
    .queue_ready       (queue_ready),
    .queue_fill        (queue_fill),
    .queue_dropping    (queue_dropping),
    .event_valid       (queue_event_valid),
    .event_group       (queue_event_group),
    .event_frame       (queue_frame),
    .event_overflow    (queue_overflow),
    .bist_bus          (bist_bus),
    .bist_fail         (bist_fail)
  );

  logic [NUM_GROUPS*2-1:0] sync_state;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      sync_state[g*2 +: 2] = control[g].state;
    end
  end

  vcat_gfp_sink_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .sync_state        (sync_state),
    .group_reading     (group_reading),
    .queue_fill        (queue_fill),
    .queue_dropping    (queue_dropping),
    .event_valid       (event_valid),
    .event_group       (event_group),
    .events            (events),
    .queue_event_valid (queue_event_valid),
    .queue_event_group (queue_event_group),
    .queue_frame       (queue_frame),
    .queue_overflow    (queue_overflow),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack_sink),
    .reg_rdata         (reg_rdata_sink)
  );

endmodule
