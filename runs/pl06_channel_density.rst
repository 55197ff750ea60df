==================================================
pl06: pin channels held to 60% cell density
==================================================

On the working tree on 30d1b6e (65,618 cells after synthesis, 17,191 scan
flops) the placed design met setup with 0.679 ns to spare (pl05), but the
trial global route overflowed by 2,791 tracks, mostly along Metal3 in the
pin channels of the lower deskew pair and of the lower source pair::

  ('H', 1300, 900) 472    ('H', 1900, 2100) 300    ('H', 1300, 2100) 257

Pl06 held the pin channels to 60% cell density with partial placement
blockages. The registers at the SRAM pins were pushed out of the channels,
setup failed on the SRAM reads, and overflow rose.

=======  =================================  ========  ========  =============================================
Run      Change                             WNS ns    Overflow  Worst endpoint
=======  =================================  ========  ========  =============================================
pl05     none                               +0.679    2,791     u_gfp_source.u_buffers read_q[37]
pl06     channels at 60% density            -1.044    9,604     u_deskew.g_bank[7] u_sram.u_bist.read_q[31]
=======  =================================  ========  ========  =============================================

The blockages were taken out again. Channels of 150 um in place of 120 um
were also tried and left no corridor over the deskew block (the macro stage
stops at -2 um), so they need a larger core. Every overflowing edge of pl05
still has free tracks, and 0.1% of the die is over the router's capacity.
