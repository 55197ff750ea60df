// ============================================================================
// vcat_gfp_source_buffers.sv : four source buffer macros and their ports
// ============================================================================
module vcat_gfp_source_buffers
  import vcat_pkg::*;
#(
  parameter int SHARE_WORDS = 256,
  parameter int ADDRESS_W   = $clog2(SHARE_WORDS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Reads, never refused
  input  logic                   read_request,
  input  logic [GROUP_W-1:0]     read_group,
  input  logic [ADDRESS_W-1:0]   read_address,
  output logic                   read_valid,
  output logic [63:0]            read_data,

  // Writes, refused while a read takes the same macro
  input  logic                   write_request,
  output logic                   write_grant,
  input  logic [GROUP_W-1:0]     write_group,
  input  logic [ADDRESS_W-1:0]   write_address,
  input  logic [63:0]            write_data,
  input  logic [7:0]             write_lanes,

  // Memory BIST
  input  logic [BIST_BUS_W-1:0]  bist_bus,
  output logic [3:0]             bist_fail
);

  localparam int BUFFERS       = 4;
  localparam int MACRO_WORDS   = 512;
  localparam int SHARES_PER    = MACRO_WORDS / SHARE_WORDS;
  localparam int SHARE_SELECT  = $clog2(SHARES_PER);

  // --------------------------------------------------------------------------
  // Share placement
  // --------------------------------------------------------------------------
  // With more than four groups two shares sit in each macro, the odd group
  // in its upper half.
  function automatic logic [1:0] buffer_of(input logic [GROUP_W-1:0] group);
    return 2'(group >> SHARE_SELECT);
  endfunction

  function automatic logic [8:0] macro_address(input logic upper, input logic [ADDRESS_W-1:0] offset);
    logic [8:0] result;
    result = 9'(offset);
    if (SHARES_PER > 1) begin
      result[8] = upper;
    end
    return result;
  endfunction

  logic [1:0]           read_buffer;
  logic [1:0]           write_buffer;
  logic [BUFFERS-1:0]   read_hit;
  logic [BUFFERS-1:0]   write_hit;

  logic [BUFFERS-1:0]       enable_q;
  logic [BUFFERS-1:0]       write_q;
  logic [BUFFERS-1:0]       read_q;
  logic [BUFFERS-1:0][8:0]  address_q;
  logic [63:0]              data_q;
  logic [7:0]               lanes_q;
  logic [63:0]              mask;
  logic [BUFFERS-1:0][63:0] dout;
  logic [BUFFERS-1:0][63:0] dout_q;

  logic       issued;
  logic       accessed;
  logic       returned;
  logic [1:0] issued_buffer;
  logic [1:0] accessed_buffer;
  logic [1:0] returned_buffer;

  assign read_buffer  = buffer_of(read_group);
  assign write_buffer = buffer_of(write_group);
  assign write_grant  = write_request && !(read_request && read_buffer == write_buffer);

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      read_hit[buffer]  = read_request && (read_buffer == 2'(buffer));
      write_hit[buffer] = write_grant && (write_buffer == 2'(buffer));
    end
  end

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q  <= '0;
      read_q   <= '0;
    end else begin
      enable_q <= read_hit | write_hit;
      write_q  <= write_hit;
      read_q   <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (read_hit[buffer]) begin
        address_q[buffer] <= macro_address(read_group[0], read_address);
      end else if (write_hit[buffer]) begin
        address_q[buffer] <= macro_address(write_group[0], write_address);
      end
    end
  end

  // The shared data and lane registers load in every cycle, because a macro
  // takes them only in the cycle after its write was granted.
  always_ff @(posedge clk) begin
    data_q  <= write_data;
    lanes_q <= write_lanes;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  // Only one macro is written in a cycle, so all four share the data and
  // lane registers.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign mask[lane*8 +: 8] = {8{lanes_q[lane]}};
  end

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    vcat_sram_512x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (enable_q[buffer]),
      .wen       (write_q[buffer]),
      .ren       (read_q[buffer]),
      .addr      (address_q[buffer]),
      .din       (data_q),
      .bm        (mask),
      .dout      (dout[buffer]),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[buffer])
    );
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  // Each macro's read data is registered at its pins on a gated clock, opened
  // only in the cycle after a read of that macro, so nothing sits in front of
  // the register and the word holds until the next read. The buffer select
  // holds with it, so the reader takes the word straight from these registers.
  logic [BUFFERS-1:0] capture_clk;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_capture
    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (accessed && accessed_buffer == 2'(buffer)),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[buffer])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[buffer]) begin
      captured <= dout[buffer];
    end

    assign dout_q[buffer] = captured;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued          <= 1'b0;
      accessed        <= 1'b0;
      returned        <= 1'b0;
      issued_buffer   <= '0;
      accessed_buffer <= '0;
      returned_buffer <= '0;
    end else begin
      issued          <= read_request;
      accessed        <= issued;
      returned        <= accessed;
      issued_buffer   <= read_buffer;
      accessed_buffer <= issued_buffer;
      if (accessed) begin
        returned_buffer <= accessed_buffer;
      end
    end
  end

  assign read_valid = returned;
  assign read_data  = dout_q[returned_buffer];

endmodule
