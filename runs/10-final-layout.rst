==========================================
Run 10: layout with the fill on grid
==========================================

The flow was run again from the clock tree (``make gds``, 8 threads, 29 min)
with the fill of run 09 and its small tiles. Placement and its inputs were
unchanged, and the routed database came out as in run 08, so its timing
is that of run 08: func setup -0.020 ns at four slot tracker endpoints,
hold 0.241 ns (slow) and 0.035 ns (fast), capture and shift met at both
corners.

Density
-------

The kit's density deck on the final GDS reported the figures below and no
800 um window under or over its limit.

==========  ========  =========
Layer       Density   Limits
==========  ========  =========
Activ       35.63 %   35 to 55
GatPoly     15.24 %   15 or more
Metal1      44.67 %   35 to 60
Metal2      40.98 %   35 to 60
Metal3      44.50 %   35 to 60
Metal4      45.13 %   35 to 60
Metal5      43.65 %   35 to 60
TopMetal1   52.71 %   25 to 70
TopMetal2   50.11 %   25 to 70
==========  ========  =========

Activ and GatPoly clear their floors by 0.6 and 0.2 points only. Both are
short because the SRAM views carry no bit-cell array, and every open place
outside the cells already holds fill.

DRC
---

The DRC result is given in the table of runs. The extra rules and the
strict antenna deck were not run.
