// ============================================================================
// vcat_gfp_sink_regs.sv : receive counters and group sink status
// ============================================================================
module vcat_gfp_sink_regs
  import vcat_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_GROUPS*2-1:0]    sync_state,
  input  logic [NUM_GROUPS-1:0]      group_reading,
  input  logic [NUM_GROUPS*6-1:0]    queue_fill,
  input  logic [NUM_GROUPS-1:0]      queue_dropping,

  input  logic                       event_valid,
  input  logic [GROUP_W-1:0]         event_group,
  input  logic [4:0]                 events,
  input  logic                       queue_event_valid,
  input  logic [GROUP_W-1:0]         queue_event_group,
  input  logic                       queue_frame,
  input  logic                       queue_overflow,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [15:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [15:0]                reg_rdata
);

  // --------------------------------------------------------------------------
  // Counters, one incrementer per kind
  // --------------------------------------------------------------------------
  // Register offsets within a group's 16 words
  localparam int STATUS     = 0;
  localparam int FRAMES     = 1;
  localparam int HEC_ERRORS = 2;
  localparam int FCS_ERRORS = 3;
  localparam int DROPPED    = 4;
  localparam int OVERSIZE   = 5;
  localparam int OVERFLOWS  = 6;
  localparam int IDLES      = 7;
  localparam int KINDS      = 7;

  logic [15:0]        counter [KINDS][NUM_GROUPS];
  logic [KINDS-1:0]   bump;
  logic [GROUP_W-1:0] bump_group [KINDS];

  // events are {hec, idle, dropped, oversize, fcs}
  always_comb begin
    bump[FRAMES - 1]        = queue_event_valid && queue_frame;
    bump[HEC_ERRORS - 1]    = event_valid && events[4];
    bump[FCS_ERRORS - 1]    = event_valid && events[0];
    bump[DROPPED - 1]       = event_valid && events[2];
    bump[OVERSIZE - 1]      = event_valid && events[1];
    bump[OVERFLOWS - 1]     = queue_event_valid && queue_overflow;
    bump[IDLES - 1]         = event_valid && events[3];
    for (int k = 0; k < KINDS; k++) begin
      bump_group[k] = event_group;
    end
    bump_group[FRAMES - 1]    = queue_event_group;
    bump_group[OVERFLOWS - 1] = queue_event_group;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < KINDS; k++) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          counter[k][g] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < KINDS; k++) begin
        if (bump[k]) begin
          counter[k][bump_group[k]] <= counter[k][bump_group[k]] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read, answered in the cycle after the request
  // --------------------------------------------------------------------------
  logic               in_range;
  logic [3:0]         offset;
  logic [3:0]         group_field;
  logic [GROUP_W-1:0] group;
  logic [15:0]        value;

  assign in_range    = reg_addr[15:8] == 8'h02;
  assign group_field = reg_addr[7:4];
  assign offset      = reg_addr[3:0];
  assign group       = group_field[GROUP_W-1:0];

  always_comb begin
    value = '0;
    if (group_field < 4'(NUM_GROUPS)) begin
      if (offset == 4'(STATUS)) begin
        value = {6'h00, queue_dropping[group], queue_fill[group*6 +: 6],
                 group_reading[group], sync_state[group*2 +: 2]};
      end else if (offset >= 4'(FRAMES) && offset <= 4'(IDLES)) begin
        value = counter[3'(offset - 4'd1)][group];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req && in_range;
      reg_rdata <= (reg_req && in_range && !reg_write) ? value : '0;
    end
  end

  logic unused;
  assign unused = ^reg_wdata;

endmodule
