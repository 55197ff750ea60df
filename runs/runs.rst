=================
Corsham-VCAT runs
=================

Every run that decided something is listed below, newest last. Slack is at
the slow corner in the functional mode unless the record says otherwise.

=======  ==========  ===========  =========  =========  ========  ========  =====  ==========  =========
Run      Commit      Stage        WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Area (um2)  Cells
=======  ==========  ===========  =========  =========  ========  ========  =====  ==========  =========
syn01    44fbd10     synthesis    -0.53 est  n/a        n/a       n/a       n/a    5,539,903   139,756
syn02    30d1b6e     synthesis    -0.84 est  n/a        n/a       n/a       n/a    4,636,063   65,732
syn03    66f2d03*    synthesis    -0.79 est  n/a        n/a       n/a       n/a    4,667,270   67,675
pl02     66f2d03*    placement    +1.040     0.000      n/a       857       n/a    1,664,910   79,753
pl03     66f2d03*    placement    +1.099     0.000      n/a       689       n/a    1,664,077   79,841
pl04     66f2d03*    placement    +1.092     0.000      n/a       1,479     n/a    n/a         n/a
pl05     30d1b6e*    placement    +0.679     0.000      n/a       2,791     n/a    1,640,410   78,572
pl06     30d1b6e*    placement    -1.044     n/a        n/a       9,604     n/a    n/a         n/a
cts01    30d1b6e*    clock tree   +1.006     0.000      +0.100    n/a       n/a    1,742,962   n/a
gr01     30d1b6e*    global rte   +0.478     n/a        -0.157    3,911     n/a    n/a         n/a
=======  ==========  ===========  =========  =========  ========  ========  =====  ==========  =========

A star marks a copy of the working tree on top of that commit. From pl02 on,
area is that of the standard cells once placed, overflow is the count of
tracks over the reduced capacities of the flow's global route, and hold is
the worse of the slow and fast corners.
