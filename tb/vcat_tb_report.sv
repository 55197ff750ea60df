// ============================================================================
// vcat_tb_report.sv : error count and messages of the testbench
// ============================================================================
`timescale 1ns/1ps
package vcat_tb_report;

  int errors;
  int message_limit = -1;

  // Only the first messages are printed, to keep a broken run short;
  // +messages=N prints more when a run is examined
  function automatic void fail(string message);
    if (message_limit < 0 && !$value$plusargs("messages=%d", message_limit)) message_limit = 25;
    errors++;
    if (errors <= message_limit) $display("BENCH ERROR at %0t: %s", $realtime, message);
  endfunction

endpackage
