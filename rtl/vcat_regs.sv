// ============================================================================
// vcat_regs.sv : global registers and register bus master
// ============================================================================
module vcat_regs #(
  parameter int SLAVES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 por_rst_n,

  input  logic                 request_toggle,
  input  logic                 request_write,
  input  logic [15:0]          request_addr,
  input  logic [15:0]          request_wdata,
  output logic                 answer_toggle,
  output logic [15:0]          answer_rdata,

  output logic                 core_soft_request,
  output logic                 line_soft_request,

  output logic                 reg_req,
  output logic                 reg_write,
  output logic [15:0]          reg_addr,
  output logic [15:0]          reg_wdata,
  input  logic [SLAVES-1:0]    slave_ack,
  input  logic [SLAVES*16-1:0] slave_rdata
);

  localparam logic [15:0] CHIP_ID      = 16'h5643;
  localparam logic [15:0] REVISION     = 16'h0001;
  localparam logic [15:0] NO_ANSWER    = 16'hDEAD;
  localparam int          TIMEOUT      = 32;

  localparam logic [15:0] ADDR_CHIP_ID    = 16'h0000;
  localparam logic [15:0] ADDR_REVISION   = 16'h0001;
  localparam logic [15:0] ADDR_SOFT_RESET = 16'h0002;
  localparam logic [15:0] ADDR_SCRATCH    = 16'h0003;

  // ==========================================================================
  // Request from the SPI domain
  // ==========================================================================
  // The synchronizer is cleared only by the pin reset. After any CORE reset
  // the answer toggle reloads from it before the first access is taken, so a
  // request that was served before the reset is never served again.
  logic request_at_core;
  logic armed_q;
  logic busy_q;
  logic start;

  vcat_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (request_toggle),
    .q     (request_at_core)
  );

  assign start = armed_q && !busy_q && (request_at_core != answer_toggle);

  // ==========================================================================
  // Access sequencing
  // ==========================================================================
  logic        local_access;
  logic        finish;
  logic [15:0] finish_data;
  logic [5:0]  wait_q;
  logic        any_ack_q;
  logic [15:0] ack_data_q;
  logic [15:0] scratch_q;
  logic [15:0] local_data;

  assign local_access = (request_addr[15:6] == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      busy_q        <= 1'b0;
      answer_toggle <= 1'b0;
      reg_req       <= 1'b0;
      wait_q        <= '0;
    end else begin
      armed_q <= 1'b1;
      reg_req <= 1'b0;
      if (!armed_q) begin
        answer_toggle <= request_at_core;
      end
      if (start) begin
        busy_q  <= 1'b1;
        reg_req <= ~local_access;
        wait_q  <= '0;
      end else if (busy_q) begin
        wait_q <= wait_q + 6'd1;
      end
      if (finish) begin
        busy_q        <= 1'b0;
        answer_toggle <= ~answer_toggle;
      end
    end
  end

  // Registered at the start, so the slaves see stable fields until they answer
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr  <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  // ==========================================================================
  // Slave answers
  // ==========================================================================
  logic [15:0] slave_or;

  always_comb begin
    slave_or = '0;
    for (int slave = 0; slave < SLAVES; slave++) begin
      slave_or = slave_or | slave_rdata[slave*16 +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_ack_q  <= 1'b0;
      ack_data_q <= '0;
    end else begin
      any_ack_q  <= |slave_ack;
      ack_data_q <= slave_or;
    end
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================
  logic local_busy;
  logic local_write;

  assign local_busy  = busy_q && (reg_addr[15:6] == 10'd0);
  assign local_write = local_busy && reg_write && (wait_q == 6'd0);

  always_comb begin
    case (reg_addr)
      ADDR_CHIP_ID:  local_data = CHIP_ID;
      ADDR_REVISION: local_data = REVISION;
      ADDR_SCRATCH:  local_data = scratch_q;
      default:       local_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_q         <= '0;
      core_soft_request <= 1'b0;
      line_soft_request <= 1'b0;
    end else begin
      core_soft_request <= 1'b0;
      line_soft_request <= 1'b0;
      if (local_write && (reg_addr == ADDR_SCRATCH)) begin
        scratch_q <= reg_wdata;
      end
      if (local_write && (reg_addr == ADDR_SOFT_RESET)) begin
        core_soft_request <= reg_wdata[0];
        line_soft_request <= reg_wdata[1];
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  always_comb begin
    finish      = 1'b0;
    finish_data = NO_ANSWER;
    if (local_busy) begin
      finish      = 1'b1;
      finish_data = local_data;
    end else if (busy_q && any_ack_q) begin
      finish      = 1'b1;
      finish_data = ack_data_q;
    end else if (busy_q && (wait_q == 6'(TIMEOUT))) begin
      finish      = 1'b1;
      finish_data = NO_ANSWER;
    end
  end

  // Held between accesses; the SPI side samples it after the toggle returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_rdata <= '0;
    end else if (finish) begin
      answer_rdata <= finish_data;
    end
  end

endmodule
