// ============================================================================
// vcat_mbist.sv : March C- sequencer for every SRAM macro
// ============================================================================
module vcat_mbist
  import vcat_pkg::*;
#(
  parameter int MACROS = 14
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_ack,
  output logic [15:0]           reg_rdata,

  output logic [BIST_BUS_W-1:0] bist_bus,
  input  logic [MACROS-1:0]     bist_fail
);

  localparam logic [15:0] ADDR_CONTROL  = 16'h0040;
  localparam logic [15:0] ADDR_STATUS   = 16'h0041;
  localparam logic [15:0] ADDR_FAIL_MAP = 16'h0042;

  // Enable changes keep the memory enable low for GAP_CYCLES on either side.
  // DRAIN_CYCLES covers the wrapper's four-cycle compare and registers on the way.
  localparam int          GAP_CYCLES    = 4;
  localparam int          DRAIN_CYCLES  = 16;
  localparam logic [2:0]  LAST_ELEMENT  = 3'd5;
  localparam logic [BIST_ADDR_W-1:0] TOP_ADDR = '1;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    CAPTURE,
    LEAVE
  } state_t;

  // ==========================================================================
  // Register slave
  // ==========================================================================
  logic              in_range;
  logic              start_command;
  logic              running;
  logic              done_q;
  logic [MACROS-1:0] fail_map_q;
  logic [MACROS-1:0] fail_in_q;
  logic [15:0]       read_value;
  state_t            state_q;

  assign in_range      = (reg_addr[15:6] == 10'd1);
  assign start_command = reg_req && in_range && reg_write && (reg_addr == ADDR_CONTROL) && reg_wdata[0];
  assign running       = (state_q != IDLE);

  always_comb begin
    case (reg_addr)
      ADDR_STATUS:   read_value = {13'd0, |fail_map_q, done_q, running};
      ADDR_FAIL_MAP: read_value = 16'(fail_map_q);
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req && in_range;
      reg_rdata <= (reg_req && in_range && !reg_write) ? read_value : 16'd0;
    end
  end

  // ==========================================================================
  // March sequencer
  // ==========================================================================
  // Elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0.
  // The whole march runs on a solid background and again on a column stripe.
  logic [2:0]             element_q;
  logic                   second_op_q;
  logic                   stripe_q;
  logic [BIST_ADDR_W-1:0] addr_q;
  logic [4:0]             wait_q;
  logic                   descending;
  logic                   two_ops;
  logic                   last_addr;
  logic                   step_done;
  logic                   op_write;
  logic                   op_value;

  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign two_ops    = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign last_addr  = descending ? (addr_q == '0) : (addr_q == TOP_ADDR);
  assign step_done  = !two_ops || second_op_q;

  // First op of elements 1 to 5 reads, second op writes; element 0 only writes
  assign op_write   = (element_q == 3'd0) || second_op_q;

  always_comb begin
    case (element_q)
      3'd1:    op_value = second_op_q;
      3'd2:    op_value = ~second_op_q;
      3'd3:    op_value = second_op_q;
      3'd4:    op_value = ~second_op_q;
      default: op_value = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      element_q   <= '0;
      second_op_q <= 1'b0;
      stripe_q    <= 1'b0;
      addr_q      <= '0;
      wait_q      <= '0;
      done_q      <= 1'b0;
      fail_map_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_command) begin
            state_q    <= ENTER;
            done_q     <= 1'b0;
            fail_map_q <= '0;
            element_q  <= '0;
            stripe_q   <= 1'b0;
            addr_q     <= '0;
            wait_q     <= '0;
          end
        end

        ENTER: begin
          wait_q <= wait_q + 5'd1;
          if (wait_q == 5'(GAP_CYCLES - 1)) begin
            state_q <= RUN;
          end
        end

        RUN: begin
          second_op_q <= two_ops && !second_op_q;
          if (step_done) begin
            if (!last_addr) begin
              addr_q <= descending ? addr_q - 1'b1 : addr_q + 1'b1;
            end else if (element_q != LAST_ELEMENT) begin
              element_q <= element_q + 3'd1;
              addr_q    <= ((element_q == 3'd2) || (element_q == 3'd3)) ? TOP_ADDR : '0;
            end else if (!stripe_q) begin
              stripe_q  <= 1'b1;
              element_q <= '0;
              addr_q    <= '0;
            end else begin
              state_q <= DRAIN;
              wait_q  <= '0;
            end
          end
        end

        DRAIN: begin
          wait_q <= wait_q + 5'd1;
          if (wait_q == 5'(DRAIN_CYCLES - 1)) begin
            state_q <= CAPTURE;
          end
        end

        CAPTURE: begin
          fail_map_q <= fail_in_q;
          state_q    <= LEAVE;
          wait_q     <= '0;
        end

        LEAVE: begin
          wait_q <= wait_q + 5'd1;
          if (wait_q == 5'(GAP_CYCLES - 1)) begin
            state_q <= IDLE;
            done_q  <= 1'b1;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Broadcast bus and fail inputs
  // ==========================================================================
  logic [BIST_BUS_W-1:0] bus_next;

  always_comb begin
    bus_next = '0;
    bus_next[BIST_EN_BIT]  = (state_q == ENTER) || (state_q == RUN) || (state_q == DRAIN) || (state_q == CAPTURE);
    bus_next[BIST_CLR_BIT] = (state_q == IDLE) || (state_q == ENTER);
    if (state_q == RUN) begin
      bus_next[BIST_MEN_BIT] = 1'b1;
      bus_next[BIST_WEN_BIT] = op_write;
      bus_next[BIST_REN_BIT] = ~op_write;
      bus_next[BIST_CMP_BIT] = ~op_write;
      bus_next[BIST_DATA_LSB +: BIST_DATA_W] = {stripe_q, op_value};
      bus_next[BIST_ADDR_LSB +: BIST_ADDR_W] = addr_q;
    end
  end

  // The clear field is up from reset, so every wrapper's fail flag is known
  // within a few cycles of reset without a reset of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_bus  <= BIST_BUS_W'(1) << BIST_CLR_BIT;
      fail_in_q <= '0;
    end else begin
      bist_bus  <= bus_next;
      fail_in_q <= bist_fail;
    end
  end

endmodule
