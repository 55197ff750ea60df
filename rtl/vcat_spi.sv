// ============================================================================
// vcat_spi.sv : SPI slave and request handshake toward the CORE
// ============================================================================
module vcat_spi (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_frame_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [15:0] request_wdata,
  input  logic        answer_toggle,
  input  logic [15:0] answer_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;
  localparam logic [5:0] LAST_COMMAND  = 6'd7;
  localparam logic [5:0] LAST_ADDRESS  = 6'd23;
  localparam logic [5:0] LAST_DUMMY    = 6'd31;
  localparam logic [5:0] LAST_DATA     = 6'd39;
  localparam logic [5:0] LAST_READ     = 6'd47;
  localparam logic [5:0] FRAME_END     = 6'd48;

  // ==========================================================================
  // Frame logic, cleared while spi_cs_n is high
  // ==========================================================================
  logic [5:0]  bit_count_q;
  logic [14:0] shift_in_q;
  logic [15:0] shift_out_q;
  logic [15:0] frame_addr_q;
  logic        is_write_q;
  logic        is_read_q;
  logic        miso_q;
  logic [15:0] received;
  logic [7:0]  command;

  assign received = {shift_in_q, spi_mosi};
  assign command  = received[7:0];

  always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      bit_count_q  <= '0;
      shift_in_q   <= '0;
      frame_addr_q <= '0;
      is_write_q   <= 1'b0;
      is_read_q    <= 1'b0;
    end else begin
      shift_in_q <= received[14:0];
      if (bit_count_q != FRAME_END) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      if (bit_count_q == LAST_COMMAND) begin
        is_write_q <= (command == COMMAND_WRITE);
        is_read_q  <= (command == COMMAND_READ);
      end
      if (bit_count_q == LAST_ADDRESS) begin
        frame_addr_q <= received;
      end
    end
  end

  // ==========================================================================
  // Request toward the CORE
  // ==========================================================================
  // The toggle and the fields beside it are kept across frames; only the pin
  // reset clears them. The fields change in the same edge as the toggle and
  // are read in the CORE only after the toggle has been synchronized.
  logic start_read;
  logic start_write;

  assign start_read  = is_read_q  && (bit_count_q == LAST_ADDRESS);
  assign start_write = is_write_q && (bit_count_q == LAST_DATA);

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle <= 1'b0;
    end else if (start_read || start_write) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge spi_clk) begin
    if (start_read) begin
      request_write <= 1'b0;
      request_addr  <= received;
    end
    if (start_write) begin
      request_write <= 1'b1;
      request_addr  <= frame_addr_q;
      request_wdata <= received;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic answer_at_spi;

  vcat_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_answer_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (answer_toggle),
    .q     (answer_at_spi)
  );

  // The answer has the eight dummy bit times to come back, about twice what
  // the register bus timeout needs. An access that is still open reads 0xDEAD.
  logic [15:0] read_word;

  assign read_word = (answer_at_spi == request_toggle) ? answer_rdata : 16'hDEAD;

  // Launched on the rising edge after the master has sampled the previous bit
  always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      shift_out_q <= '0;
      miso_q      <= 1'b0;
    end else if (is_read_q && (bit_count_q == LAST_DUMMY)) begin
      shift_out_q <= {read_word[14:0], 1'b0};
      miso_q      <= read_word[15];
    end else if (is_read_q && (bit_count_q > LAST_DUMMY) && (bit_count_q < LAST_READ)) begin
      shift_out_q <= {shift_out_q[14:0], 1'b0};
      miso_q      <= shift_out_q[15];
    end else begin
      miso_q      <= 1'b0;
    end
  end

  assign spi_miso = miso_q;

endmodule
