Kit's extra DRC rules at the top
================================

The release configurations run the kit's main DRC rules at the top alone, since it has over
10,000 cells. ``make drc-extra`` runs the sign-off's ``drc`` check with the extra rules as well
(``signoff/cepheus_me_drc.toml``) on the top's GDS, outside ``make signoff``.

Release 1.4
-----------

It ran once on the top GDS of the working build of ``6a28ac8`` (``make all NUM_THREADS=4``), after
both levels' sign-off record runs on that build, while the release run of ``f79e6f0`` ran beside it
in a fresh clone. ``f79e6f0`` changes only the sign-off record after ``6a28ac8``, and the final DEFs
of both levels in the two builds are equal byte for byte. It passed with no marker::

    signoff 1.6d: cepheus_me_drc (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 1960 s
            note: black boxes, not checked inside: me_engine (passed in build/signoff/me_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The whole command took 32 minutes 43 seconds. The engines and the SRAMs are black boxes, and
density is not checked.

Release 1.3
-----------

It ran once on the top GDS of 2.25:1, built by a ``make signoff`` at ``ea125c0`` in a fresh clone,
while the release run of ``9a9128c`` ran beside it. The two builds' final DEFs are equal byte for
byte, and their GDS files differ only in the time stamps of the library and cell headers (every
other GDS record equal, compared record by record). It passed with no marker::

    signoff 1.6d: cepheus_me_drc (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 2168 s
            note: black boxes, not checked inside: me_engine (passed in build/signoff/me_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The whole command took 36 minutes 11 seconds. As before, the engines and the SRAMs are black boxes
in this run, and density is not checked.

Release 1.2
-----------

It ran once on the build of the release 1.2 run at ``e32434a`` (five masks), after that run had
ended and beside the fault targets, a sign-off record run and a CI run, and passed with no marker
in any part::

    signoff 1.6d: cepheus_me_drc (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 2033 s
            note: black boxes, not checked inside: me_engine (passed in build/eco/signoff/me_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table:: Parts of the run (one KLayout session each, single-threaded, side by side), from
   each part's command file to its marker database
   :header-rows: 1

   * - part
     - time (s)
     - markers
   * - main rules: front end, wells, back end
     - 198, 118, 223
     - 0
   * - extra part 0
     - 1,813
     - 0
   * - extra parts 1 to 5
     - 164, 400, 443, 635, 290
     - 0

The engines are black boxes in this run, as in every top run. Their inside is checked by the
engine's own sign-off, whose ``drc`` runs the extra rules too (the engine has no ``extra_rules``
setting), and the edited engine's run in the same build passed it. Density was not checked, as
in the release runs.

Second cut
----------

It ran once on the build of the second cut's release run at ``aaadb37`` (seven masks), beside the
fault targets, a sign-off record run and a CI run, and passed with no marker in any part in 2366 s
(main rules 244, 153 and 252 s, extra part 0 2,072 s, parts 1 to 5 249, 569, 537, 829 and 345 s).

First cut
---------

It ran once on the build of the first cut's release run at ``560e540`` (nine masks), beside a CI
run, and passed with no marker in any part in 2236 s (main rules 212, 125 and 237 s, extra part 0
1,981 s, parts 1 to 5 182, 482, 515, 748 and 299 s).

First run
---------

It had run once before on the working build of ``1a36bae``, in the background beside other runs,
with the edited engine of the mapping before the last one (``eco_release12.rst``), and passed in
2457 s with no marker; part 0 took 2,163 s there. Part 0 had not ended after 21 minutes in release
1.0's first whole run.
