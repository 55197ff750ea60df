=================
Corsham-VCAT runs
=================

Every run that decided something is listed below, newest last. Slack is at
the slow corner in the functional mode unless the record says otherwise.

=======  ==========  ===========  =========  =========  ========  ========  =====  ==========  =========
Run      Commit      Stage        WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Area (um2)  Cells
=======  ==========  ===========  =========  =========  ========  ========  =====  ==========  =========
syn01    44fbd10     synthesis    -0.53 est  n/a        n/a       n/a       n/a    5,539,903   139,756
=======  ==========  ===========  =========  =========  ========  ========  =====  ==========  =========
