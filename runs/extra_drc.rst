Extra DRC rules
===============

Sign-off leaves the kit's extra DRC rules out for a design of over 10,000 cells (``[decks] extra_rules = false``, as a release does), and the first full pass had stopped them after 45 minutes. They were run once on the GDS of run ``signoff-4`` (commit 63e4910, the same layout as every run since dd4727c), with a copy of the sign-off configuration that differed only in ``extra_rules = true`` and ``patience = 6``, by ``signoff run --only drc`` (run ``drc-extra``).

::

    PASS  drc          3 of 3 items passed, 7320 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules, against 590 with the main rules alone, and found no marker. Each of the six groups of extra rules runs on one core, and two of them set the run time:

.. list-table::
   :header-rows: 1

   * - group
     - time s
     - markers
   * - extra 0
     - 6,684
     - 0
   * - extra 1
     - 737
     - 0
   * - extra 2
     - 1,443
     - 0
   * - extra 3
     - 1,428
     - 0
   * - extra 4
     - 4,532
     - 0
   * - extra 5
     - 920
     - 0

The density rules were not run, since the block carries no metal fill.

Final layout
------------

The layout changed at commits 3d540ac and 4a51c4b (reset trees and clock trunk), so the extra rules were run again (run ``drc-extra-2``) on the GDS of ``signoff-7`` (commit 6691587), whose routed DEF and netlist are byte for byte those of ``signoff-8`` and release 1.0. The configuration copy again differed only in ``extra_rules = true`` and ``patience = 6``, and the run shared the machine with ``signoff-8`` and ``release-2``::

    signoff run build/drc_extra.toml --only drc --out build/signoff-drc-extra
    PASS  drc          3 of 3 items passed, 6696 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules and found no marker in any group. The density rules were not run.

Release 1.1
-----------

The extra rules were run on the GDS of ``signoff-9``, the layout of release 1.1 (level ``hds_top_eco1``), with a copy of its configuration, made in the checkout and not committed, that differed only in ``extra_rules = true`` and ``patience = 6`` (run ``drc-extra-3``). It shared the machine with ``release-3`` and CI for its first half hour::

    signoff run signoff/drc_extra_eco1.toml --only drc --out build/drc-extra-eco1
    PASS  drc          3 of 3 items passed, 5817 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules and found no marker in any group. The density rules were not run.

Release 1.2
-----------

The extra rules were run on the GDS of ``signoff-11`` (commit c6826c6, sha256 4de290ea...9d30f), with a copy of the configuration, made in the checkout and not committed, that differed only in ``extra_rules = true`` and ``patience = 6`` (run ``drc-extra-4``). It shared the machine with ``signoff-11`` and ``release-4``::

    signoff run build/drc_extra.toml --only drc --out build/drc-extra
    PASS  drc          3 of 3 items passed, 6527 s
            note: density was not checked

All six groups of extra rules reported "Number of DRC errors for maximum rule set: 0".

Release 1.3
-----------

A trial ran the extra rules on the GDS of the ECO as built in the working build at commit d4bf84e, from the same layout as the release (run ``drc-extra-eco2-trial``), with a copy of the level's configuration that differed only in ``extra_rules = true`` and ``patience = 6``::

    signoff run build/drc_extra_eco2.toml --only drc --out build/drc-extra-eco2
    PASS  drc          3 of 3 items passed, 6620 s
            note: density was not checked

The release run used the GDS of release 1.3 in the build of ``signoff-12`` (sha256 ee560839...b7530dd), made by ``make eco2-gds`` in that checkout while release 1.2 was being signed off, so that the 1.8 hours could start early. ``make signoff`` then found the ECO's stages up to date and signed off that GDS (run ``drc-extra-5``)::

    signoff run build/drc_extra.toml --only drc --out build/drc-extra
    PASS  drc          3 of 3 items passed, 5927 s
            note: density was not checked

All six groups of extra rules reported "Number of DRC errors for maximum rule set: 0", and the GDS had the same sha256 when ``signoff-12`` ended.

The routed DEF of the ECO was byte for byte the same in the working build and in the build of ``signoff-12``. Two streams of one DEF differ in some bytes of their records but not in their layout, which a KLayout layout comparison of such a pair showed (a scratch comparison, not kept), so each run names the GDS that it read.

Release 1.4
-----------

The extra rules ran once on the GDS of release 1.4 from run ``signoff-13`` (commit d2d9f2f), by ``signoff run --only drc`` with a copy of ``signoff/hds_top_150.toml`` in the build folder that differed only in ``extra_rules = true`` and ``patience = 6`` (run ``drc-extra-6``). It started while ``signoff-13`` was still in its own checks, once the GDS was written, and ran beside that run, ``release-6`` and other jobs. The GDS had the same sha256 before and after (c67b6610d8b9...), the GDS that ``signoff-13`` signed off.

::

    PASS  drc          3 of 3 items passed, 5504 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules and found no marker. The groups of extra rules, each on one core, took (from their logs):

.. list-table::
   :header-rows: 1

   * - group
     - time s
     - markers
   * - extra 0
     - 5,111
     - 0
   * - extra 1
     - 534
     - 0
   * - extra 2
     - 1,102
     - 0
   * - extra 3
     - 1,053
     - 0
   * - extra 4
     - 3,159
     - 0
   * - extra 5
     - 696
     - 0

Release 1.5
-----------

The extra rules ran once on the GDS of release 1.5 from run ``signoff-14-stop1`` (a clean checkout of 70fd158 into an empty build folder), by ``signoff run build/drc_extra.toml --only drc --out build/drc-extra`` with a copy of ``signoff/hds_top_150.toml`` in the build folder that differed only in ``extra_rules = true`` and ``patience = 6`` (run ``drc-extra-7``). It started once the GDS was written, while ``signoff-14-stop1`` ran its own checks, and the GDS had the same sha256 before and after (09a778f041be...). The later release runs rebuilt the layout from the same layout inputs: the finished DEF and netlist of ``signoff-14`` equal those of ``signoff-14-stop1`` byte for byte, and their GDS files differ only in the dates that the library and structure records carry (with the dates set aside, all 7,741,292 records are equal).

::

    PASS  drc          3 of 3 items passed, 3093 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran 862 rules, and all six groups of extra rules reported "Number of DRC errors for maximum rule set: 0". The density rules were not run.

Release 1.6
-----------

The extra rules ran once on the GDS of ``hds_top_3mm`` from run ``signoff-16`` (a clean checkout of 1e0708d into an empty build folder), by ``signoff run build/drc_extra_3mm.toml --only drc --out build/drc-extra-3mm`` with a copy of ``signoff/hds_top_3mm.toml`` in the build folder that differed only in ``extra_rules = true`` and ``patience = 6`` (run ``drc-extra-8``). It started once the GDS was written, while ``signoff-16`` ran the level's own checks, and the GDS had the same sha256 before and after (70d0a4d65db1...).

::

    PASS  drc          3 of 3 items passed, 2620 s
            note: density was not checked

The deck ran the main and the six groups of extra rules, and each group reported "Number of DRC errors for maximum rule set: 0". The density rules were not run. The strip's GDS in ``signoff-16`` equals that of release 1.5 record by record with its dates set aside, so ``drc-extra-7`` stands for it.
