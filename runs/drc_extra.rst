Kit's extra DRC rules at the top
================================

The release configurations run the kit's main DRC rules at the top alone, since it has over
10,000 cells. ``make drc-extra`` runs the sign-off's ``drc`` check with the extra rules as well
(``signoff/cepheus_me_drc.toml``) on release 1.2's top GDS, outside ``make signoff``. It ran once
on the working build of ``1a36bae``, in the background beside other runs, and passed::

    PASS  drc          3 of 3 items passed, 2457 s
            note: black boxes, not checked inside: me_engine (passed in build/eco/signoff/me_engine/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table:: Parts of the run (one KLayout session each, single-threaded)
   :header-rows: 1

   * - part
     - time (s)
     - markers
   * - main rules (front end, back end, wells)
     - about 1,200
     - 0
   * - extra part 0
     - 2,163
     - 0
   * - extra parts 1 to 5
     - 346, 659, 539, 950, 351
     - 0

Part 0, which had not ended after 21 minutes in release 1.0's first whole run, took 36 minutes.
The engines are black boxes in this run, as in every top run. Their inside is checked by the
engine's own sign-off, whose ``drc`` runs the extra rules too (the engine has no ``extra_rules``
setting). The top GDS that this run read held the edited engine of the mapping before the last
one (``runs/eco_release12.rst``). The last mapping changes wires inside the engine's outline
alone, and the engine's own sign-off on it passed its ``drc``, so the top's own layout that this
run checked is the same. Density was not checked, as in the release runs.
