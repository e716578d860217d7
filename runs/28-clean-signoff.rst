Run 28: one clean make signoff of release 1.4
=============================================

``make -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
8ab4edf, with an empty HOME, a copy of the shared folder beside it and
build/ empty, ran for 1 h 55 min on 15 cores, one
sign-off at a time.

It gave every figure of run 27 again: ``runs/signoff.csv`` came out
unchanged for all four levels, and every own check gave run 27's figures
to the last digit.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, four levels
     - SIGNOFF PASS each (642, 1,491, 586 and 1,461 s)
   * - own checks of both grades
     - PASS, control strip 67.9% and 67.5%, flat setup +68.1 and +2.3 ps
   * - drops at the landings and at the bumps
     - PASS, 0.098% and 0.105%; 0.855% and 0.961%
   * - hand-off read-backs, LEF matches of both grades and between them
     - PASS
   * - EM fault cases
     - PASS, 9 cases as expected
   * - EM
     - 1.4 GHz tile PASS (1.69); FAIL as listed: 1.6 GHz tile 1.99, tops
       2.77 and 4.10 MA/cm\ :sup:`2`

Excerpt (``signoff.log``)::

    signoff-tile-r14: done in 642 s, log build/signoff/wga_tile_r14.log
    signoff-top-r14: done in 1491 s, log build/signoff/wga_top_r14.log
    signoff-tile-1g6-r14: done in 586 s, log build/signoff/wga_tile_1g6_r14.log
    signoff-top-1g6-r14: done in 1461 s, log build/signoff/wga_top_1g6_r14.log
    CHECK em_wga_top_bumps FAIL: VDD V1 reaches 4.10 MA/cm2, over the limit of 1.8; ...
    make: Target 'signoff' not remade because of errors.

The release bars (``make release``) were not run.
