// ============================================================================
// vcat_gfp_sink_regs.sv : receive counters and group sink status
// ============================================================================
module vcat_gfp_sink_regs
  import vcat_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic [NUM_GROUPS*2-1:0]      sync_state,
  input  logic [NUM_GROUPS-1:0]        group_reading,
  input  logic [NUM_GROUPS*FILL_W-1:0] queue_fill,
  input  logic [NUM_GROUPS-1:0]        queue_dropping,

  input  logic                         event_valid,
  input  logic [GROUP_W-1:0]           event_group,
  input  logic [3:0]                   events,
  input  logic                         queue_event_valid,
  input  logic [GROUP_W-1:0]           queue_event_group,
  input  logic                         queue_frame,
  input  logic                         queue_overflow,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [15:0]                  reg_addr,
  input  logic [15:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [15:0]                  reg_rdata
);

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------
  // Register offsets within a group's 16 words
  localparam int STATUS     = 0;
  localparam int FRAMES     = 1;
  localparam int HEC_ERRORS = 2;
  localparam int FCS_ERRORS = 3;
  localparam int DROPPED    = 4;
  localparam int OVERSIZE   = 5;
  localparam int OVERFLOWS  = 6;
  localparam int COUNTERS   = 6 * NUM_GROUPS;
  localparam int INDEX_W    = 3 + GROUP_W;

  // The stream and the queue report at most one event each per cycle, in
  // different slot cycles. A queue event that meets a stream event waits one
  // cycle in its own register.
  logic               stream_hit;
  logic [2:0]         stream_kind;
  logic               queue_hit;
  logic [2:0]         queue_kind;
  logic               held_valid;
  logic [INDEX_W-1:0] held_index;

  // events are {hec, dropped, oversize, fcs}
  assign stream_hit = event_valid && (|events);
  assign queue_hit  = queue_event_valid && (queue_frame || queue_overflow);
  assign queue_kind = queue_frame ? 3'(FRAMES - 1) : 3'(OVERFLOWS - 1);

  always_comb begin
    if (events[3]) begin
      stream_kind = 3'(HEC_ERRORS - 1);
    end else if (events[0]) begin
      stream_kind = 3'(FCS_ERRORS - 1);
    end else if (events[2]) begin
      stream_kind = 3'(DROPPED - 1);
    end else begin
      stream_kind = 3'(OVERSIZE - 1);
    end
  end

  logic               bump_valid;
  logic [INDEX_W-1:0] bump_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bump_valid <= 1'b0;
      bump_index <= '0;
      held_valid <= 1'b0;
      held_index <= '0;
    end else begin
      bump_valid <= stream_hit || queue_hit || held_valid;
      if (stream_hit) begin
        bump_index <= {stream_kind, event_group};
      end else if (held_valid) begin
        bump_index <= held_index;
      end else begin
        bump_index <= {queue_kind, queue_event_group};
      end
      held_valid <= queue_hit && (stream_hit || held_valid);
      if (queue_hit) begin
        held_index <= {queue_kind, queue_event_group};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter file, one shared read port and incrementer
  // --------------------------------------------------------------------------
  // A bump reads its counter in one cycle and writes the sum in the next. A
  // bump that meets the write of the same counter takes the new sum instead.
  logic [INDEX_W-1:0] file_index;
  logic [15:0]        file_value;
  logic [15:0]        value_q;
  logic [15:0]        value_next;
  logic               step_valid;
  logic [INDEX_W-1:0] step_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNTERS*16-1:0] counters;

  assign file_index = bump_valid ? bump_index : read_index;
  assign file_value = (32'(file_index) < COUNTERS) ? counters[file_index*16 +: 16] : '0;
  assign value_next = value_q + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_index <= '0;
    end else begin
      step_valid <= bump_valid;
      step_index <= bump_index;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && bump_valid && (bump_index == step_index)) begin
      value_q <= value_next;
    end else begin
      value_q <= file_value;
    end
  end

  // Each counter has a gated clock, loaded only by its own write.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] counter_q;

    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_valid && (step_index == INDEX_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_q <= '0;
      end else begin
        counter_q <= value_next;
      end
    end

    assign counters[i*16 +: 16] = counter_q;
  end

  // --------------------------------------------------------------------------
  // Register read, taken in a cycle without a bump and answered in the next
  // --------------------------------------------------------------------------
  logic               in_range;
  logic               request_open;
  logic               request_read;
  logic [3:0]         offset;
  logic [3:0]         group_field;
  logic [GROUP_W-1:0] group;
  logic               answer;
  logic               selected;
  logic [15:0]        value;

  assign in_range   = reg_addr[15:8] == 8'h02;
  assign group      = group_field[GROUP_W-1:0];
  assign read_index = {3'(offset - 4'd1), group};
  assign answer     = selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      request_read <= 1'b0;
      offset       <= '0;
      group_field  <= '0;
    end else if (reg_req && in_range) begin
      request_open <= 1'b1;
      request_read <= !reg_write;
      offset       <= reg_addr[3:0];
      group_field  <= reg_addr[7:4];
    end else if (request_open && !bump_valid) begin
      request_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else begin
      selected <= request_open && !bump_valid;
    end
  end

  always_comb begin
    value = '0;
    if (group_field < 4'(NUM_GROUPS)) begin
      if (offset == 4'(STATUS)) begin
        value = {5'h00, queue_dropping[group], 7'(queue_fill[group*FILL_W +: FILL_W]),
                 group_reading[group], sync_state[group*2 +: 2]};
      end else if (offset >= 4'(FRAMES) && offset <= 4'(OVERFLOWS)) begin
        value = value_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= answer;
      reg_rdata <= (answer && request_read) ? value : '0;
    end
  end

  logic unused;
  assign unused = ^reg_wdata;

endmodule
