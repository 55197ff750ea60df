==========================================================
sc01: scan shift simulation with inputs in their windows
==========================================================

Run sc01 is ``make check-scan`` on the scan testbench of bc06956, pointed at
the build folder of so10 (``FLOW_DIR`` and ``PLACED_NETLIST`` set to its
final netlist ``flow/eco/vcat_chip.v``, with make told not to rebuild its
placed database).

Cause
=====

The earlier scan testbench applied all eight scan inputs together, 5 ns
before group 0's edge. That is 35 ns after group 0's previous edge and
outside the 20 ns input budget that the shift constraints give every port
against its group clock, and the functional inputs were never changed. The
simulation has no delays, so it passed anyway.

Fix
===

Each scan input (``tx_data[2g]`` and ``tx_data[2g+1]``) now changes at a
random time 2 to 20 ns after its own group's edge, and every functional
input takes random values 2 to 20 ns after group 0's edge. Scan enable and
``rst_n`` change only in a 40 ns pause of the pad clock around capture. Each
scan output is strobed 4 ns before its group's next edge, inside the output
window. A monitor at the pads fails the run on any input change outside the
window of its own group's latest edge. The integration notes (sections 8.2
and 8.3) give the tester the same windows.

Result
======

The run ended as below, in 99 s::

  scan: load: 1774 shifts, 0 scan-out bits differ, 0 off their group edge
  scan: unload of the capture: 1774 shifts, 0 scan-out bits differ, 0 off their group edge
  scan: 26597 input changes timed, 0 outside their window
  scan: 42576 scan-out bits compared, 0 errors
  SCAN SHIFT PASS in 99 s (build/checks/scan/scan.log)

The earlier testbench passed on the same netlist in 102 s with the same
42,576 bits. The placed netlist of so10 passes the new one as well.

The check was seen to fail on four altered copies of the testbench, run on
the same netlist and not kept. They are listed below.

=================================================  ==========================================
Altered input                                      Result
=================================================  ==========================================
group 1's scan inputs 1 ns after group 1's edge    monitor: 5,330 changes outside their window
group 2's scan inputs on group 0's edge            monitor: 10,568
all eight inputs 5 ns before group 0's edge        monitor: 21,378
group 1's inputs 1 ns after the edge that should   1,759 unloaded bits wrong and 5,334
take them                                          monitor errors
=================================================  ==========================================

Not checked
===========

No timing check covers a change of scan enable, which both test modes hold
constant, so the settling of its tree within 20 ns is not shown. The
functional outputs are not compared in shift, where they have no defined
values.
