..
   ---------------------------------------------------------------------------
   e1-config-read.rst: first top placement, tile read data path
   ---------------------------------------------------------------------------

=======================================
E1: First top placement, tile read data
=======================================

The first placement of the top, with a provisional tile view of the
estimated 132 x 66 um outline, missed timing at SS by 195.2 ps (TNS
-5,552 ps). The 32 worst endpoints were ``u_registers.response_rdata``.

Each path started at a tile's registered ``cfg_rdata``, whose arc through
the tile's read multiplexer is 720 ps (756 ps with the late derate), and
then crossed the spine to the corner. The tile's output budget of 250 ps
assumes a register beside the tile, and the RTL had none. With only that
path relaxed, the rest of the top met timing (WNS +4.3 ps, TNS 0).

The fix registers the read data beside each tile and lets tile reads wait
one more cycle in the core registers. The next worst paths were the halt
copy into a far tile (-52.7 ps, a side effect of the same placement) and
``m_axis_tready`` into the match queue count (-17.7 ps).
