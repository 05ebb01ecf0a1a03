===================================
Run 09: DRC of the GDS, fill on grid
===================================

The GDS of run 08 was checked with the kit's KLayout deck (``run_drc.py``,
main rules, 6 parts, density apart), which took 20 minutes and reported
812,126 markers::

    ERROR | Violated rules are : {'TM2Fil.c', 'Pad.fR_M4', 'Pad.fR_M3',
            'metal5_filler_Offgrid', 'Pad.fR_TM2', 'metal1_pin_Offgrid', ...}

The markers by rule and cell are listed below.

=========================  ==============================  ========
Rule                       Cell                            Markers
=========================  ==============================  ========
Metal1 to TopMetal2 filler  top (fill)                      811,240
off grid
TM2Fil.c                   top (fill)                      2
Pad.fR (M2 to TM2)         top, at every bond pad          872
metal1_pin_Offgrid         sg13g2_Clamp_N15N15D and        12
                           sg13g2_Clamp_P15N15D (I/O kit)
=========================  ==============================  ========

Causes and fixes
----------------

The fill patterns were laid from an origin that KLayout chose for each
region, off the 5 nm grid. Every pattern now starts from the die origin and
every pitch is a multiple of the grid. On the same merged layout the deck's
off-grid, pad, filler, metal and fill tables then found no fill marker.

Two TopMetal2 fill tiles stood under 3 um from a corner cell's 45 degree
edge, after a keep-out of exactly 3 um. The keep-out is now 3.1 um.

Pad.fR (recommended exit length of metal from a pad opening) marks every
bond pad: 7 or 8 times on Metal2 and once on each other layer, 27 pads twice
on TopMetal2. The count did not change when the metal fill was kept 7.5 um
from the openings, so the markers come from the kit's bond pad against its
I/O cell and not from the fill. The off-grid Metal1 pins lie inside the
kit's ESD clamp cells. Neither can be changed in this layout.

The fixed grid lost some fill where the origin no longer fits a strip, and
Activ fell to 35.33 % of the die against the 35 % floor. Small Activ
squares (1.6 um) and GatPoly bars (0.8 um) now follow the larger tiles in
the strips that they leave.

Results
-------

The figures below are from the deck on run 08's merged layout, filled
by each version of the fill.

=========================  ============  ============  ============
Figure                     Run 08 GDS    Grid fixed    Small tiles
=========================  ============  ============  ============
Fill markers               811,242       0             not run
Pad.fR markers             872           872           not run
Kit cell pin off grid      12            12            not run
Activ density              35.84 %       35.33 %       see run 10
GatPoly density            15.32 %       15.19 %       see run 10
Metal2 density             43.02 %       40.98 %       see run 10
Density windows failed     0             0             see run 10
=========================  ============  ============  ============

The extra rules and the antenna deck were not run.
