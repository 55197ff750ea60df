// ============================================================================
// vcat_gfp_source_regs.sv : group source counters and status registers
// ============================================================================
module vcat_gfp_source_regs
  import vcat_pkg::*;
#(
  parameter int SHARE_WORDS = 256,
  parameter int POINTER_W   = $clog2(SHARE_WORDS) + 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // Register bus
  input  logic                                   reg_req,
  input  logic                                   reg_write,
  input  logic [15:0]                            reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                            reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                   reg_ack,
  output logic [15:0]                            reg_rdata,

  // Counter events
  input  logic [NUM_GROUPS-1:0]                  event_stored,
  input  logic [NUM_GROUPS-1:0]                  event_sent,
  input  logic [NUM_GROUPS-1:0]                  event_idle,
  input  logic [NUM_GROUPS-1:0]                  event_oversize,
  input  logic [NUM_GROUPS-1:0]                  event_undersize,
  input  logic [NUM_GROUPS-1:0]                  event_aborted,
  input  logic [NUM_GROUPS-1:0]                  event_overflow,

  // Status
  input  logic [NUM_GROUPS-1:0][POINTER_W-1:0]   allocated_word,
  input  logic [NUM_GROUPS-1:0][POINTER_W-1:0]   read_word,
  input  logic [NUM_GROUPS-1:0]                  frame_open,
  input  logic [NUM_GROUPS-1:0]                  frame_waiting,
  input  logic [NUM_GROUPS-1:0]                  frame_sending,
  input  logic [NUM_GROUPS-1:0]                  space_ok
);

  // --------------------------------------------------------------------------
  // Register map, 16 words per group
  // --------------------------------------------------------------------------
  localparam logic [7:0] RANGE_BASE      = 8'h01;
  localparam logic [2:0] FRAMES_IN       = 3'd0;
  localparam logic [2:0] FRAMES_SENT     = 3'd1;
  localparam logic [2:0] IDLE_FRAMES     = 3'd2;
  localparam logic [2:0] OVERSIZE_DROPS  = 3'd3;
  localparam logic [2:0] UNDERSIZE_DROPS = 3'd4;
  localparam logic [2:0] ABORTED_FRAMES  = 3'd5;
  localparam logic [2:0] FREE_BYTES      = 3'd6;
  localparam logic [2:0] GROUP_STATE     = 3'd7;

  localparam int SHARED = 6;

  logic [SHARED-1:0][NUM_GROUPS-1:0]       shared_event;
  logic [SHARED-1:0][NUM_GROUPS-1:0][15:0] shared_count;
  logic [SHARED-1:0][15:0]                 selected_count;
  logic [SHARED-1:0]                       kind_busy;
  logic [NUM_GROUPS-1:0]                   overflow;

  logic                        access;
  logic                        access_write;
  logic [3:0]                  access_group;
  logic [3:0]                  access_offset;
  logic                        access_clear;
  logic                        pending;
  logic                        serving;
  logic                        counter_busy;
  logic                        complete;
  logic [GROUP_W-1:0]          group;
  logic [POINTER_W-1:0]        used_words;
  logic [15:0]                 free_bytes;
  logic [15:0]                 read_value;

  // --------------------------------------------------------------------------
  // Counters with one incrementer per kind
  // --------------------------------------------------------------------------
  // These events come for one group at a time, so each kind shares one
  // incrementer and every counter has its own clock gate. The incrementer's
  // select also serves register reads in cycles without an event of its kind.
  assign shared_event = {event_aborted, event_undersize, event_oversize, event_idle, event_sent, event_stored};

  for (genvar kind = 0; kind < SHARED; kind++) begin : g_kind
    logic [GROUP_W-1:0] event_group;
    logic [GROUP_W-1:0] count_select;
    logic [15:0]        next_count;

    always_comb begin
      event_group = '0;
      for (int entry = 0; entry < NUM_GROUPS; entry++) begin
        if (shared_event[kind][entry]) begin
          event_group = event_group | GROUP_W'(entry);
        end
      end
    end

    assign kind_busy[kind]      = |shared_event[kind];
    assign count_select         = kind_busy[kind] ? event_group : group;
    assign selected_count[kind] = shared_count[kind][count_select];
    assign next_count           = selected_count[kind] + 16'd1;

    for (genvar entry = 0; entry < NUM_GROUPS; entry++) begin : g_group
      logic        counter_clk;
      logic [15:0] count_q;

      vcat_clock_gate u_gate (
        .clk         (clk),
        .enable      (shared_event[kind][entry]),
        .test_enable (test_mode),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= '0;
        end else begin
          count_q <= next_count;
        end
      end

      assign shared_count[kind][entry] = count_q;
    end
  end

  // --------------------------------------------------------------------------
  // Overflow flag, write one to clear
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= '0;
    end else begin
      for (int entry = 0; entry < NUM_GROUPS; entry++) begin
        if (event_overflow[entry]) begin
          overflow[entry] <= 1'b1;
        end else if (complete && access_write && access_offset == {1'b0, GROUP_STATE} &&
                     int'(access_group) == entry && access_clear) begin
          overflow[entry] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------
  // A counter read waits while its kind steps, because the shared select
  // then points at the stepping group. Only aborts after a crossing reset
  // step in consecutive cycles, at most eight, so the answer still comes
  // within ten cycles of the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= reg_req && (reg_addr[15:8] == RANGE_BASE);
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      access_write  <= reg_write;
      access_group  <= reg_addr[7:4];
      access_offset <= reg_addr[3:0];
      access_clear  <= reg_wdata[4];
    end
  end

  assign group        = access_group[GROUP_W-1:0];
  assign used_words   = allocated_word[group] - read_word[group];
  assign free_bytes   = 16'(POINTER_W'(SHARE_WORDS) - used_words) << 3;
  assign serving      = access || pending;
  assign counter_busy = !access_write && !access_offset[3] && (access_offset[2:0] < 3'(SHARED)) &&
                        kind_busy[access_offset[2:0]];
  assign complete     = serving && !counter_busy;

  always_comb begin
    read_value = '0;
    if (int'(access_group) < NUM_GROUPS && !access_offset[3]) begin
      case (access_offset[2:0])
        FRAMES_IN, FRAMES_SENT, IDLE_FRAMES, OVERSIZE_DROPS, UNDERSIZE_DROPS, ABORTED_FRAMES: begin
          read_value = selected_count[access_offset[2:0]];
        end
        FREE_BYTES: begin
          read_value = free_bytes;
        end
        default: begin
          read_value = {11'd0, overflow[group], space_ok[group], frame_sending[group],
                        frame_waiting[group], frame_open[group]};
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      pending   <= serving && !complete;
      reg_ack   <= complete;
      reg_rdata <= (complete && !access_write) ? read_value : '0;
    end
  end

endmodule
