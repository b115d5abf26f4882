Metal density of stepping C
===========================

The sign-off's DRC runs without the kit's density rules, and the flow adds no metal or active
fill. To tell the chip team how far the block is from those rules, we ran the kit's density
deck alone on stepping C's GDS, streamed from the routed DEF of run 1.3-C1 (SHA-256
33db96ce...), the layout that the release run of 1.3 gave again. That GDS and the release run's
equal each other record by record but for the date fields of their library and cell headers.
The run is outside the repository's flow::

    run_drc.py --path=build/pic_c/eco/pic.gds --topcell=pic --density_only --density_thr=4

It took 20 minutes and 2.3 GB, and measures over the whole outline (3039.36 x 2026.08 um, no
prBoundary, so the layout's extent):

========== ======= ===========
layer      density kit's range
========== ======= ===========
Activ      34.94%  35 to 55%
GatPoly    23.20%  15% or more
Metal1     28.35%  35 to 60%
Metal2     13.40%  35 to 60%
Metal3     17.62%  35 to 60%
Metal4     13.79%  35 to 60%
Metal5      9.90%  35 to 60%
TopMetal1   6.01%  25 to 70%
TopMetal2   0.00%  25 to 70%
========== ======= ===========

Every metal and Activ fall short of their minimum, so the global rules M1.j to M5.j, TM1.c,
TM2.c and AFil.g fail, and the window rules M2Fil.h to M5Fil.h fail in 33 to 35 windows each.
TopMetal2 is the chip's layer over the block. Steppings A and B have the same cells and nearly
the same wiring, so they stand the same way. The derivative holds the same logic in 15% less
area, which scales Metal2 to about 16%, still far short. None of the three was run.

The block therefore needs fill before tape-out. Its abstract blocks Metal1 to TopMetal1 over
the whole outline, so a chip fill step that honours blockages leaves the block empty; the
integration notes, section Metal density, say what the chip must do. The sign-off's timing and
extraction saw no fill, so the coupling that fill adds is not in any figure of this project.
