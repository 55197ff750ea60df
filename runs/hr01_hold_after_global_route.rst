==================================================
hr01: hold repair on global routes
==================================================

With parasitics from the global route (gr01), hold failed at both corners,
at SRAM inputs and deskew reader registers::

  slow min  worst slack   -0.016 ns  u_core.u_gfp_source.u_buffers.g_buffer[3].u_sram.u_macro/A_BIST_ADDR[1]
  fast min  worst slack   -0.157 ns  u_core.u_deskew.u_reader.g_limit[1].limit_pos_q[5]$_DFF_P_/D

The hold repair stage times both corners on the global routes and repairs
hold to the flow's margin of 0.1 ns, routing the changed nets again in an
incremental session. One round found 1,752 endpoints under the margin and
closed them on the estimate, but legalization and the new routes took most
of the margin back (0.036 ns at the fast corner). A second round on the
routes of the first restores it.

=====  ======  =========  =========  =========  =========  ==============  =========
Run    Rounds  Setup      Hold       Setup      Hold       Hold buffers    Share of
               slow ns    slow ns    fast ns    fast ns    (added)         cell area
=====  ======  =========  =========  =========  =========  ==============  =========
gr01   none    +0.478     -0.016     +4.979     -0.157     1,778           1.1%
hr01   1       +0.522     +0.090     +4.980     +0.036     4,336 (2,558)   2.64%
hr02   2       +0.498     +0.165     +4.937     +0.101     5,077 (3,299)   2.97%
=====  ======  =========  =========  =========  =========  ==============  =========

The hold buffers stay far under the specification's 10% of cell area. The
figures are estimates from global routes with the kit's typical RC model at
both corners. Overflow against the reduced capacities grew from 3,911 to
4,660 tracks after the first round and 4,887 after the second, and every
overflowing edge still has free tracks.
