// ============================================================================
// vcat_async_fifo.sv : dual-clock FIFO with gray-code pointers
// ============================================================================
module vcat_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                      wr_clk,
  input  logic                      wr_rst_n,
  input  logic                      wr_en,
  input  logic [WIDTH-1:0]          wr_data,
  output logic                      wr_full,
  output logic                      wr_ready,
  output logic [$clog2(DEPTH):0]    wr_count,

  input  logic                      rd_clk,
  input  logic                      rd_rst_n,
  input  logic                      rd_en,
  output logic [WIDTH-1:0]          rd_data,
  output logic                      rd_empty,
  output logic                      rd_ready,
  output logic [$clog2(DEPTH):0]    rd_count
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W  = ADDR_W + 1;

  // Pointers cross through one more stage than the partner's alive flag. A
  // half that is reset alone jumps its pointer to zero at once, and the extra
  // stage makes the other half see the flag drop no later than the jump, so
  // it stops and clears itself before it can act on a torn pointer.
  localparam int ALIVE_STAGES   = 2;
  localparam int POINTER_STAGES = 3;

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [WIDTH-1:0]  memory [DEPTH];
  logic [PTR_W-1:0]  wr_bin_q;
  logic [PTR_W-1:0]  wr_gray_q;
  logic [PTR_W-1:0]  rd_bin_q;
  logic [PTR_W-1:0]  rd_gray_q;
  logic              push;
  logic              pop;
  logic              wr_alive_q;
  logic              rd_alive_q;

  always_ff @(posedge wr_clk) begin
    if (push) begin
      memory[wr_bin_q[ADDR_W-1:0]] <= wr_data;
    end
  end

  assign rd_data = memory[rd_bin_q[ADDR_W-1:0]];

  // ==========================================================================
  // Write half
  // ==========================================================================
  logic             rd_alive_at_wr;
  logic             wr_active;
  logic [PTR_W-1:0] rd_gray_at_wr;
  logic [PTR_W-1:0] rd_bin_at_wr;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray_next;
  logic             wr_full_q;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive_q <= 1'b0;
    end else begin
      wr_alive_q <= 1'b1;
    end
  end

  vcat_sync #(
    .WIDTH  (1),
    .STAGES (ALIVE_STAGES)
  ) u_rd_alive_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_alive_q),
    .q     (rd_alive_at_wr)
  );

  vcat_sync #(
    .WIDTH  (PTR_W),
    .STAGES (POINTER_STAGES)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_at_wr)
  );

  assign wr_active    = wr_alive_q & rd_alive_at_wr;
  assign push         = wr_en & wr_active & ~wr_full_q;
  assign wr_bin_next  = wr_bin_q + PTR_W'(push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  // Cleared synchronously while the read half is out of service. A cleared
  // FIFO reads as not full, so that the first cycle back in service does not
  // show a full flag that was never true; push is held off by wr_active.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
      wr_full_q <= 1'b0;
    end else if (!wr_active) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
      wr_full_q <= 1'b0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_gray_next;
      wr_full_q <= (wr_gray_next == {~rd_gray_at_wr[PTR_W-1 -: 2], rd_gray_at_wr[PTR_W-3:0]});
    end
  end

  always_comb begin
    rd_bin_at_wr[PTR_W-1] = rd_gray_at_wr[PTR_W-1];
    for (int index = PTR_W-2; index >= 0; index--) begin
      rd_bin_at_wr[index] = rd_bin_at_wr[index+1] ^ rd_gray_at_wr[index];
    end
  end

  assign wr_full  = wr_full_q;
  assign wr_ready = wr_active;
  assign wr_count = wr_bin_q - rd_bin_at_wr;

  // ==========================================================================
  // Read half
  // ==========================================================================
  logic             wr_alive_at_rd;
  logic             rd_active;
  logic [PTR_W-1:0] wr_gray_at_rd;
  logic [PTR_W-1:0] wr_bin_at_rd;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray_next;
  logic             rd_empty_q;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_alive_q <= 1'b0;
    end else begin
      rd_alive_q <= 1'b1;
    end
  end

  vcat_sync #(
    .WIDTH  (1),
    .STAGES (ALIVE_STAGES)
  ) u_wr_alive_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_alive_q),
    .q     (wr_alive_at_rd)
  );

  vcat_sync #(
    .WIDTH  (PTR_W),
    .STAGES (POINTER_STAGES)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_at_rd)
  );

  assign rd_active    = rd_alive_q & wr_alive_at_rd;
  assign pop          = rd_en & rd_active & ~rd_empty_q;
  assign rd_bin_next  = rd_bin_q + PTR_W'(pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  // Cleared synchronously while the write half is out of service
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q   <= '0;
      rd_gray_q  <= '0;
      rd_empty_q <= 1'b1;
    end else if (!rd_active) begin
      rd_bin_q   <= '0;
      rd_gray_q  <= '0;
      rd_empty_q <= 1'b1;
    end else begin
      rd_bin_q   <= rd_bin_next;
      rd_gray_q  <= rd_gray_next;
      rd_empty_q <= (rd_gray_next == wr_gray_at_rd);
    end
  end

  always_comb begin
    wr_bin_at_rd[PTR_W-1] = wr_gray_at_rd[PTR_W-1];
    for (int index = PTR_W-2; index >= 0; index--) begin
      wr_bin_at_rd[index] = wr_bin_at_rd[index+1] ^ wr_gray_at_rd[index];
    end
  end

  assign rd_empty = rd_empty_q;
  assign rd_ready = rd_active;
  assign rd_count = wr_bin_at_rd - rd_bin_q;

endmodule
