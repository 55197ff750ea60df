==============================================
sim01: testbench run time on the RTL
==============================================

The sign-off's design and bench checks ran on commit 4750da6 with three jobs
(``signoff run signoff/vcat_chip.toml --only design,bench -j 3``). Both
passed, and the command noted that the runs took 467 s in all against its
advice of 40 s. It builds the testbench with fixed options (one simulator
thread, C++ at -O1, timing on), which the sign-off configuration cannot change.

The four runs are listed below.

==========  ==============  ===========  ========  =============
Run         Simulated (ms)  core_clk     Wall (s)  Cycles per s
==========  ==============  ===========  ========  =============
spi         1.55            183,467      5.7       32,100
bist        0.25            29,709       1.0       30,500
workload    39.90           4,708,738    169.1     27,800
lcas        70.79           8,354,329    291.3     28,700
==========  ==============  ===========  ========  =============

The command's workload binary took 158 s and 131 s on two later runs, as the
load of the machine changed, so a single timing can be off by 30%.

Profile
=======

The testbench was built again with the command's options and the simulator's
function profiling, and the workload and lcas runs were sampled. That build
keeps every block as a function of its own and runs at about half speed, so
the shares below are of its time. The two runs agree within one point.

===================================================  ========  ========
Part                                                 workload  lcas
===================================================  ========  ========
Clock gate cells, latch and gated clock (272)        26.9%     27.0%
LCAS sink, source and controller                     26.3%     25.7%
Other RTL units                                      25.2%     25.4%
Evaluation of the 294 triggers                       16.2%     15.8%
SRAM models and clock multiplexers                   2.6%      2.6%
Timing scheduler and run-time library                1.9%      2.1%
Testbench processes                                  0.3%      0.3%
===================================================  ========  ========

Of the 272 clock gates, 222 gate single members or counters: 63 for the
deskew entries, 63 in the GFP source window, and 48 each in the sink and
source counter blocks. Each gate is a latch that the simulator evaluates on
both edges of ``core_clk``, and each gated clock is a trigger of its own. The
LCAS units loop over all 63 members in every cycle (lines 218, 345 and 377 of
the sink, 339 of the source).

Diagnosis
=========

The testbench is not where the time goes. Its processes, the SPI bit loop and
every delay and event control together take about 2%, and it prints nothing
per cycle. A testbench holding only the clocks and the chip, with the chip
idle, ran at 384 us of simulated time a second, against 236 to 304 us for the
workload. The most that any testbench change could give is therefore well
under a factor of two, far from the 40 s.

The simulated time is set by the K4 packets of 16 ms. A copy of the
testbench printed the time of each step and of each add packet start. In the
workload the chip starts its first add packet 0.247 ms after the reset, while
the 71 configuration writes at 10 MHz end at 0.316 ms. The members therefore
carry payload only from the third packet start, at 32.25 ms, and the
measurement window opens at 34.90 ms. The lcas run passes four packet starts
(0.75, 16.75, 32.75 and 48.75 ms) and spends 48.94 to 70.15 ms in its LINE
reset test.

The build options were tried outside the command on the workload. C++ at -O2
ran in 131.1 s against 131.3 s for the command's own binary run beside it.
Two simulator threads took 116 s of wall time and twice the processor time.

A copy of the RTL in which the 222 member and counter gates were replaced by
load enables was built outside the repository. It has 72 triggers instead of
294, both runs passed, and the workload printed the same figures. Each ran
beside the command's binary, as listed below.

==========  ==================  =================
Run         Repository RTL (s)  Enables (s)
==========  ==================  =================
workload    131.1               100.4
lcas        241.0               164.4
==========  ==================  =================

No testbench change was made. What is left to save lies in the clock gates
and the LCAS loops of the RTL, and in the number of 16 ms packets that the
runs wait for.
