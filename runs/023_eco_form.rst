023: the ECO in its own form
============================

Release 1.1 had put the holdoff's RTL and bench in place of release 1.0's in
rtl/ and tb/, rebuilt release 1.0 from an archive of commit fc17173 in
build/release_1.0, and merged the ECO's frozen table into the top's own
sign-off configuration. This run puts the ECO in the form that the
requirements give it, with both layouts unchanged.

Change
------

- rtl/, tb/ and flow/trig_top/ are release 1.0's again (commit 550da5f), so
  the Makefile's stages build release 1.0's routed top in build/trig_top from
  the checkout itself.
- The holdoff's RTL and bench changes are eco/holdoff/rtl.patch and
  eco/holdoff/bench.patch, the difference between fc17173 and 474ec4d in rtl/
  and tb/. ``make eco-source`` applies them with ``patch --fuzz=0`` to a copy
  of rtl/ and tb/ in build/trig_top_holdoff/source.
- The ECO is a level of its own, ``trig_top_holdoff``, whose settings are the
  top's (flow/trig_top_holdoff/config.mk includes flow/trig_top/config.mk and
  names the copy's sources). Its start step makes release 1.0's top, checks
  its final DEF against md5 38caa11288c9f05f7728c4f7af8c6872 and keys the
  ECO on release 1.0's routed database. The ECO scripts moved from
  flow/trig_top/ to flow/trig_top_holdoff/, so that no script of the frozen
  top changed.
- signoff/trig_top.toml judges release 1.0's top. signoff/trig_top_holdoff.toml
  judges the delivered top with the same locked limits, the frozen table of
  signoff/trig_top_holdoff.frozen.toml and the ECO's goals (cells moved and
  resized 0, cells added at most 1,100, nets rerouted at most 7,750, derived
  in the specification). What both tops share is in
  signoff/trig_top.common.toml. runs/signoff.csv holds release 1.0's figures
  under ``trig_top`` again, as in run 020.
- ``make signoff`` has nine steps: layout, sign-off and own checks of the tile,
  layout and sign-off of release 1.0's top, layout, sign-off and own checks of
  the delivered top, and flat timing of the block. The hand-off and every own
  check read the delivered top.

Rebuild
-------

From an empty build folder (``make tile-final tile-views``, then ``make
holdoff-final holdoff-views holdoff-floorplan``, 16 minutes on 4 threads):

=========================================  ================================  =============
file                                       md5                               as in run 022
=========================================  ================================  =============
build/trig_tile/final.def                  e43135882ebcc920d9a8522814a461a8  yes
build/trig_tile/views (LEF, Liberty)                                         yes
build/trig_top/final.def                   38caa11288c9f05f7728c4f7af8c6872  yes (run 020)
build/trig_top_holdoff/floorplan.def       c40776c6cf0e68df090e89c3601de71b  yes
build/trig_top_holdoff/route.def           4cd36f8f3321fa8ff659abf3653578f8  yes
build/trig_top_holdoff/final.def           175f4901203347465b09e61383cc2d76  yes
build/trig_top_holdoff/views/trig_top.lef  5bebb69d6755e8868c5f78813ccf23c8  yes
=========================================  ================================  =============

``make eco-frozen-check`` passes: the ECO's lists give the committed frozen
table, whose start is now build/trig_top/route.def. The layout picture of the
delivered top, drawn again by its rule, is the committed one byte for byte.

Sign-off
--------

Whole runs of the three configurations on that build, before the bench
changes of run 024 (``-j 3`` for the tile, ``-j 5`` for each top, side by
side)::

    SIGNOFF PASS trig_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS trig_top_holdoff: 30 passed; not applicable: antenna, rebuilt, faults, record

    trig_top_holdoff:
    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 328 changes
        note: clock_tree: frozen.except allows 144 changes
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: cells_added=918 cells_removed=328 cells_resized=0 cells_moved=0 nets_rerouted=6195

The delivered top ran with ``--record``, and its figures equal those that run
022 recorded for the top, so runs/signoff.csv did not change. Release 1.0's
top passed ``record`` (18 of 18) against its figures of run 020. The levels
check of the delivered top passes with the tile's sources read from the
patched copy, which equal rtl/. The top's sign-off took 2,064 s for release
1.0 and about 2,810 s for the delivered top, with the tile's run and the mutant
draws of run 024 beside them.
