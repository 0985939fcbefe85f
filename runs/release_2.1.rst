Release 2.1
===========

We release ``ppe`` 2.1, the metal-only revision ``ppe_l4_eco2`` of the four-lane
derivative, from commit ``6e4357f`` with the one-line Makefile fix of
``d9ab66e`` for its own checks. REVISION reads 2, and a read of ACC_NEXT while
READY is 0 sets REFUSED. Every cell of 2.0 stays where it was, and only M1 to
M4 and V1 to V3 change. Releases 1.0, 1.1, 1.2 and 2.0 are unchanged and still
rebuilt and signed off by the same command.

From a clean clone of ``6e4357f`` with an empty ``build/``,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt 1.0, the ECO, the grade, the
derivative and 2.1, ran ``signoff run --release`` on all five configurations
and ran the own checks of every layout beside them, in 170 minutes on 15
cores (about 40 minutes of it shared with a CI dry run). All five
configurations ended in ``SIGNOFF PASS`` under the release bars with nothing
pending, and the ``record`` check found each run's figures within 2% of
``runs/signoff.csv``:

::

    SIGNOFF PASS ppe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ppe_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ppe_1100: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ppe_l4: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff 1.6d: ppe_l4_eco2 (block, asap7)
    PASS  rebuilt      11 of 11 items passed
    PASS  frozen       12 of 12 items passed
    PASS  goals        13 of 13 items passed
    PASS  record       28 of 28 items passed
    SIGNOFF PASS ppe_l4_eco2: 31 passed; not applicable: antenna, levels, faults
    own checks: FAIL (build/ppe/logs/own_checks.log)

The own checks of 1.0, the ECO, the grade and the derivative passed. Those of
2.1 stopped at the shift simulation: on an empty build, 2.1's folder had no
chain report, which our earlier builds had left there. Commit ``d9ab66e``
copies the derivative's chain report beside its scan order, since 2.1's chains
are 2.0's, and changes nothing else. ``make eco2-checks`` at that commit, in
the same clone and build, then passed every own check of 2.1 with no layout
stage run again (the shift through all 16 chains, the four-state simulation,
idle gates, shares, power, insertion, the planted gate and the own proof among
them), and ``make eco2-rails`` had passed in the release run.

2.1 against 2.0
---------------

============================================  =========================  =========================
figure                                        2.0                        2.1
============================================  =========================  =========================
REVISION, bench                               1                          2
ACC_NEXT read with READY 0                    REFUSED unchanged          REFUSED set
setup at SS, func                             +39.0 ps                   +39.0 ps
hold at SS and FF, func                       +19.9 and +6.1 ps          +19.9 and +6.1 ps
static drop VDD and VSS, worst offsets        1.834% and 1.956%          1.834% and 1.956%
sign-off's power of the workload              85.27 mW                   85.27 mW
idle and quarter duty against full load       11.0% and 35.4%            11.0% and 35.4%
mean insertion of ``core_clk`` at SS, TT, FF  272.3, 199.7, 158.2 ps     272.3, 199.7, 158.2 ps
mean insertion of ``ring_clk`` at SS, TT, FF  132.9, 97.3, 77.0 ps       133.0, 97.4, 77.0 ps
cells, places, pins, outline, clock tree      2.0's                      unchanged (sign-off
                                                                         ``frozen``)
nets routed again                                                        23, the plan's
masks that differ from 2.0                                               M1, M2, M3, M4, V1, V2,
                                                                         V3
spare cells free                              1,275 in 85 islands        1,265 in 85 islands
readout cycles a word, write and ACC_NEXT     16 and 12                  16 and 12
============================================  =========================  =========================

The release run rebuilt the same layouts as runs r08 and r09: the derivative's
final DEF (sha256 ``26c4ee9a...``) and 2.1's (``dd9e1891...``) are byte for
byte the same, and 2.1's netlist equals run r09's. The 1.0 netlist kept release
1.0's digest (``9985beab...``) and the ECO's kept release 1.1's
(``457bcb46...``).

Views
-----

2.1's views in ``views/2.1`` were equal to those that the release run rebuilt
(sign-off's ``rebuilt`` check, 11 items). The LEF, both SDC files and the scan
order are byte for byte 2.0's. The netlist, GDS and SPEF stay out of the
repository and are listed with their digests from the release run. The GDS has
the same size as in run r09 and differs from it in the library header's date.

=======================================  ===========  ================================================================
file                                     bytes        SHA-256
=======================================  ===========  ================================================================
``views/2.1/ppe.lef``                    200,425      3085e83174b36663e15bbeba2ffdee899551c54dd2352b70910889bde49ef4ff
``views/2.1/ppe_SS.lib``                 3,409,361    6ef28fd3367db323aea9cb41547c6191518581a39989e1c8ebf2fc7746b1af9a
``views/2.1/ppe_TT.lib``                 3,416,324    d9d6fea6413bd891e7332465295a2481744be8d6c86ff31665c502309e08f5da
``views/2.1/ppe_FF.lib``                 3,522,868    5902dc3afcdd303c45557fc57e74323ddf856c8223b321b2702f318d3391a082
``views/2.1/ppe_shift_SS.lib``           3,410,598    0134d6e2e8725a02f8b7c75d497aba358e96ae6031f652881bf10f5f4ca5e9d8
``views/2.1/ppe_shift_TT.lib``           3,417,478    4801c66f74669660ce6f1fc28328c2bb3f3df47d0c27bbb06fee436c9eb52a1b
``views/2.1/ppe_shift_FF.lib``           3,524,046    153733871bf189ceff468c95790a54e07343cbe9f524861982b3e138f227ef97
``views/2.1/ppe_func.sdc``               595,210      b34f1634db197dee04836b6b8e5eca4d577830f1caca927143c64d70189ec245
``views/2.1/ppe_shift.sdc``              596,417      9babbfb48898ff11c426b9c19ac31cffb5f7437a7a8ab425df05cc5e09853d29
``views/2.1/ppe_scan_order.txt``         806,004      4663933279ea04b43c2e1a24bc58f317278e87bb252d9d5bed13eff6c4732d7d
``views/2.1/ppe_spares.txt``             89,300       4808bccf54f7716d006ac705aa7ddcf1dd1629fc9683b1c2bd4094472c6ae7ef
``build/ppe_l4_eco2/views/ppe.v``        9,383,430    b272e606db851353c5380c6c73013a5ce643e8c4fb64dcdaf250a32b42055979
``build/ppe_l4_eco2/6_eco2.v``           9,229,514    6bd3059be9879a9c743dd80c8c83c5422f8884bf285c1d571fdfebc8b953dd1e
``build/ppe_l4_eco2/6_final.gds``        112,955,830  d553cddd44e20375f89068b4dc85e61dc4f21974fdbfaf76c0a369757f997d6a
``build/ppe_l4_eco2/views/ppe_SS.spef``  75,283,447   417aab196cf83381cb5918e195a20b485d73fddb739af23e9e408ccdcb812f3d
=======================================  ===========  ================================================================

Not run or not checked
----------------------

- The own checks of 2.1 did not pass inside the release run, as above; they
  passed at ``d9ab66e`` on the same build. A full release run at that commit
  was not made.
- ``antenna`` does not apply, because the kit has no antenna rules, and
  ``levels`` does not apply to one flat level. No configuration plants faults.
- The DRC deck ran on the windows that sign-off draws, and LVS traced metal and
  vias to the cells' pins with the macros as black boxes, as for 2.0.
- The macros have typical timing views only, so every figure that rests on them
  is an estimate.
- The comparison with the RTL rests on random cycles for the multipliers'
  product registers, as in 2.0; every ring-node register is proved.
- The rails beside WORK0, WORK1 and WORK3 still have no via up; their cells
  drop less than the block's worst, and on VSS they are the net's worst
  standard cells (run r09).
- 2.1's drop was judged at 2.0's worst rows of the chip's grid, not swept again.

The change's region, with the spares in use and the changed nets' wires:

.. image:: images/r09_metal_eco_region.png
   :width: 520
