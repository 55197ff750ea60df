// ============================================================================
// vcat_tb_report.sv : error count and messages of the testbench
// ============================================================================
`timescale 1ns/1ps
package vcat_tb_report;

  int errors;

  // Only the first messages are printed, to keep a broken run short
  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH ERROR at %0t: %s", $realtime, message);
  endfunction

endpackage
