==================================================
syn03: clock-gate inference in synthesis
==================================================

Synthesis of the working tree on 66f2d03 ran with clock-gate inference on
enables of four bits or more, with sg13g2_slgcp_1 as the gate (its test
enable is tied to test_mode at the scan stage) and sg13g2_lgcp_1 barred.

Result
======

Synthesis of the whole chip inferred no gate. Its report gives the reason
only in general terms::

  [SEQ-011] module vcat_chip: 0 clock gates for 0 bits, of which 0 keep a
  multiplexer; no gate for 78 bits in small sets and 1981 with a late or
  untimed enable

The same setting on units alone does gate, as the table below shows. Each row
was run on the same RTL.

==================================================  =========  ===========
Top and constraints                                 Gates      Gated bits
==================================================  =========  ===========
vcat_lcas alone, clock only                         360        1,790
vcat_lcas alone, 2 ns input delays                  464        2,351
vcat_gfp_sink alone, clock only                     5          29
vcat_core, three clocks or core_clk alone           0          0
vcat_core, group gates replaced by wires            0          0
vcat_core, reset synchronizers without bypass       0          0
vcat_chip, layout estimate without clock latency    0          0
vcat_chip, at most 32 bits a gate                   0          0
==================================================  =========  ===========

Diagnosis
=========

The group gates, the reset bypass and the estimate of clock latency were each
ruled out above. The cause within the whole design was not found. The
setting stays on, and the netlist equals one without it. The scan stage ties
the test enable of any gate that synthesis infers to test_mode; that step was
run on a database in which one gate's test enable had been tied low by hand,
and moved it to test_mode. No inferred gate has yet passed through the flow.
