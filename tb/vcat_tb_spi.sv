// ============================================================================
// vcat_tb_spi.sv : SPI master for register and context access
// ============================================================================
`timescale 1ns/1ps
module vcat_tb_spi
  import vcat_tb_report::*;
#(
  parameter real HALF_PERIOD_NS = 50.0,
  parameter real FRAME_GAP_NS   = 400.0
) (
  output logic spi_clk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  int accesses;

  // Threads of the test that meet here take turns frame by frame
  semaphore frame_lock = new(1);

  // spi_cs_n rises at 1 ns, so that the frame logic sees its reset edge
  initial begin
    spi_clk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    accesses = 0;
    #1.0;
    spi_cs_n = 1'b1;
  end

  // One frame of mode 0: the master changes MOSI while the clock is low and
  // samples MISO on the rising edge.
  task automatic transfer(input logic [47:0] outgoing, input int bits, output logic [47:0] incoming);
    frame_lock.get(1);
    incoming = '0;
    spi_cs_n = 1'b0;
    for (int bit_index = bits - 1; bit_index >= 0; bit_index--) begin
      spi_mosi = outgoing[bit_index];
      #(HALF_PERIOD_NS);
      spi_clk = 1'b1;
      incoming = {incoming[46:0], spi_miso};
      #(HALF_PERIOD_NS);
      spi_clk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(HALF_PERIOD_NS);
    spi_cs_n = 1'b1;
    #(FRAME_GAP_NS);
    accesses++;
    frame_lock.put(1);
  endtask

  task automatic write(input logic [15:0] address, input logic [15:0] data);
    logic [47:0] incoming;
    transfer({8'h00, COMMAND_WRITE, address, data}, 40, incoming);
  endtask

  task automatic read(input logic [15:0] address, output logic [15:0] data);
    logic [47:0] incoming;
    transfer({COMMAND_READ, address, 8'h00, 16'h0000}, 48, incoming);
    data = incoming[15:0];
    if ($isunknown(data)) fail($sformatf("SPI read of %h returned unknown bits", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [15:0] mask,
                             input logic [15:0] expected);
    logic [15:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("SPI read of %h gave %h, expected %h under mask %h", address, data,
                     expected, mask));
  endtask

endmodule
