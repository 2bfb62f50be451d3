.. ----------------------------------------------------------------------------
.. 16_release_density.rst : release sign-off and metal density
.. ----------------------------------------------------------------------------

=============================================
Runs 29 and 30: release sign-off and density
=============================================

1. Summary
==========

Both runs read the layout of run 28 unchanged (``final.def`` md5
0cfcd99f2b638c755a310cca0e2154c0), at commit 4e61541. Run 29 is the sign-off
with its release bars, and run 30 measures the metal and active density that
the chip's fill step must make up. The results are listed below.

===== ================================================ ================================
Run   Command                                          Result
===== ================================================ ================================
29    ``signoff run --release``                        ``SIGNOFF PASS``, 30 checks
30    kit density deck, ``--density_only``             global density below the kit's
                                                       minimum on Activ and Metal1 to
                                                       Metal5
===== ================================================ ================================

2. Run 29: release sign-off
===========================

The release run takes the same checks as the whole run and allows nothing on
the pending list. It was started as below and took 13 min 43 s on 11 cores.

::

    signoff run signoff/vvp.toml -j 11 -D flow_dir=build/flow --release --out build/signoff/vvp-release

Every figure equals run 28's, and the record check found all 23 recorded
figures within 2% of ``runs/signoff.csv``. Over 10,000 cells a release leaves
out the kit's extra DRC rules, which the whole run 28 did run and passed:

::

    PASS  drc          3 of 3 items passed, 817 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vvp: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Run 30: metal and active density
===================================

The sign-off's DRC does not check density, and the block's GDS holds no fill
shapes. The kit's density deck was run on run 28's GDS alone, as below, and
took 12 min on 8 threads:

::

    run_drc.py --path=build/flow/final.gds --topcell=vvp --density_only --density_thr=8

The global density of each layer over the outline is given below with the
kit's bounds.

=========== ========== ==================
Layer       Density    Kit's bounds
=========== ========== ==================
Activ       30.87%     35% to 55%
GatPoly     23.62%     15% or more
Metal1      26.62%     35% to 60%
Metal2      17.96%     35% to 60%
Metal3      21.52%     35% to 60%
Metal4      21.46%     35% to 60%
Metal5      17.77%     35% to 60%
TopMetal1   44.80%     25% to 70%
TopMetal2   50.32%     25% to 70%
=========== ========== ==================

The deck also checks each 800 um by 800 um window for at least 25%. The
windows that miss it are counted below, with the lowest.

=========== ========= =====================================================
Rule        Windows   Lowest, in the south-east window (1,106.56, 0) up
=========== ========= =====================================================
AFil.g2     3         17.8%
M1Fil.h     5         17.6%
M2Fil.h     26        8.1%
M3Fil.h     11        8.7%
M4Fil.h     11        9.5%
M5Fil.h     26        8.1%
=========== ========= =====================================================

The lowest window holds the law table and the empty east slot of band 4,
which the floorplan keeps free of cells, so most of it can take fill on every
layer.
Elsewhere the metal is short on the lower layers mainly over the SRAMs, whose
own Metal1 to Metal4 leave little room, and on Metal5 between the straps.

4. Outcome
==========

The block is handed off without fill, and the integration notes state the
densities and leave fill to the chip, where the kit's fill step works inside
the seal ring. The timing effect of fill was not analyzed: the sign-off
extracts the routed database, which holds no fill. A block-level fill was not
tried, because the kit's fill script fills only inside a seal ring and a
trial on the whole die with an empty fill region had not finished its first
layer group after 17 minutes.
