Release 2.0
===========

We release ``ppe`` 2.0 from commit ``cdc0d83``. It adds the four-lane
derivative ``ppe_l4``: release 1.1's function and register map with
``LANES`` = 4, at the specification's clocks, in an outline of its own with
spare cells for metal-only fixes. It is a new part with its own LEF, not a
drop-in for 1.x. Releases 1.0, 1.1 and 1.2 are unchanged and still rebuilt and
signed off by the same command. From a clean clone of that commit with an
empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt 1.0, the
ECO, the grade and the derivative, ran ``signoff run --release`` on
``signoff/ppe.toml``, ``signoff/ppe_eco1.toml``, ``signoff/ppe_1100.toml`` and
``signoff/ppe_l4.toml``, and ran the own checks of all four layouts beside
them. All four configurations ended in
``SIGNOFF PASS`` under the release bars with nothing pending, and the own
checks of all four layouts passed. The derivative's rows in
``runs/signoff.csv`` come from run r08, and the ``record`` check found this
run's figures within 2% of them. The whole run took 132 minutes on 15 cores.

::

    signoff 1.6d: ppe (block, asap7)
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS ppe: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff 1.6d: ppe_eco1 (block, asap7)
    PASS  rebuilt      7 of 7 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS ppe_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff 1.6d: ppe_1100 (block, asap7)
    PASS  rebuilt      10 of 10 items passed
    PASS  record       28 of 28 items passed
    SIGNOFF PASS ppe_1100: 31 passed; not applicable: antenna, levels, faults
    signoff 1.6d: ppe_l4 (block, asap7)
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS ppe_l4: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS

The derivative
--------------

The derivative's sources are 1.0's RTL with the 1.1 patches and one standing
patch that sets the default of ``LANES`` to 4, so that sign-off's bench,
coverage, mutants and RTL comparison elaborate four lanes (review case D3).
Its outline was computed at its first synthesis and frozen then, 1.5 times as
tall as wide at 52% utilization. The east column's four WORK macros stand
apart with equal gaps, each beside its own lane. The grid starts from the
grade's M6 edge straps, and the drop was swept over four offsets of each net's
M8 rows (D1). 85 islands of 15 spare cells were placed after global placement
and before the chains were stitched, with their two flops in the chains behind
the island's clock gate (D2). The spare gates are constrained by mode: their
flops are constant in ``func``, where the gates stay closed, and the gates'
outputs are free in ``shift`` (run r08).

Derivative against 1.1
----------------------

============================================  =======================  =========================
figure                                        release 1.1              derivative
============================================  =======================  =========================
lanes, step period (bench)                    2, 2,081 cycles          4, 1,247 cycles
setup at SS and FF (func)                     +42.1 ps and +253.7 ps   +39.0 ps and +277.0 ps
hold at SS and FF (func)                      +18.5 ps and +5.8 ps     +19.9 ps and +6.1 ps
static drop VDD and VSS, worst offsets        2.30% and 2.27% (of 3%)  1.83% and 1.96% (of 2.2%)
power at full load, idle, quarter duty        13.76, 1.64 and 4.96 mW  19.00, 2.10 and 6.73 mW
idle and quarter duty against full load       11.9% and 36.1%          11.0% and 35.4%
block power at full load with macros          49.8 mW                  54.9 mW
sign-off's power of the workload              80.2 mW                  85.3 mW
standard cells (own count)                    65,792                   72,736
cells, buffers and ties aside (sign-off)      56,613                   64,229
cell area (sign-off)                          10,138.9 um2             11,246 um2
die                                           128.142 x 192.240 um     132.462 x 198.720 um
die area                                      24,634 um2               26,323 um2
utilization at the floorplan                  51.8%                    51.8%
SLVT share of standard cells                  3.5%                     4.1%
flops behind clock gates                      95.5%                    95.9% (spares counted)
spare cells                                   none                     1,275 in 85 islands, 1.60%
                                                                       of the cell area
mean insertion of ``core_clk`` at SS, TT, FF  268.1, 199.4, 160.1 ps   272.3, 199.7, 158.2 ps
mean insertion of ``ring_clk`` at SS, TT, FF  121.3, 89.3, 71.0 ps     132.9, 97.3, 77.0 ps
readout cycles a word, write and ACC_NEXT     16 and 12                16 and 12
============================================  =======================  =========================

The power figures are those of the own check, at TT with extracted wires, for
the standard cells without the pass-through; the macros are counted at 31 mW
in both. The derivative's figures equal run r08's, since the release run
rebuilt the same layout: its final DEF (sha256 ``26c4ee9a...``) and netlist
are byte for byte the same.

Netlist comparisons
-------------------

Sign-off's ``equiv`` compares the derivative's final netlist with the netlist
written with the spare cells before the chains were stitched
(``4_spares.v``), since the spare flops are registers that synthesis never
saw: 564 of 564 outputs and 12,437 of 12,437 registers' next states, clocks
and resets proved. The spare cells are therefore compared with a netlist that
the flow wrote, not with the RTL. The ``rtl`` check proved every output,
clock and reset against the RTL, and 9,038 of 12,419 registers' next states.
"not a full proof: 3381 of 38389 compare points rest on 20000 random cycles",
the multipliers' product registers, as for 1.x. Our own equivalence proofs of
the derivative's synthesized and placed netlists (``make l4-ci-flow``, in CI)
leave registers free, as for 1.x.

Views
-----

The derivative's views in ``views/l4`` were equal to those that the release
run rebuilt (sign-off's ``rebuilt`` check, 11 items). The netlist, GDS and
SPEF stay out of the repository and are listed with their digests from the
release run. The GDS has the same size as in run r08, and 1,080 of its bytes
differ, the first in the library header's date. The 1.0 netlist kept release
1.0's digest (``9985beab...``), the ECO's kept release 1.1's
(``457bcb46...``), and the released views of 1.0, 1.1 and the grade are
unchanged.

=======================================  ===========  ================================================================
file                                     bytes        SHA-256
=======================================  ===========  ================================================================
``views/l4/ppe.lef``                     200,425      3085e83174b36663e15bbeba2ffdee899551c54dd2352b70910889bde49ef4ff
``views/l4/ppe_SS.lib``                  3,409,373    70b98d6f14e5b84c6f30cf96284100d7dfbfba90575be778ae53dbaa0c03dfc7
``views/l4/ppe_TT.lib``                  3,416,356    3f641b635b080506ac9a6e2fc280b3b38ef95785afd615dd873a16d551ecd341
``views/l4/ppe_FF.lib``                  3,522,937    d8eab185e721f384ea8dcb5649e00705b55143659bebd8627b47fe4d8ae4a9dd
``views/l4/ppe_shift_SS.lib``            3,410,567    38ac2f0dc73721f1f95e1bba4fceb9efa5f40ff88f00191a614e70ef5f20dce0
``views/l4/ppe_shift_TT.lib``            3,417,501    72b449ab266943525749ba74b8986bca845c2ecde75b8b484e68ecfa7744ac0d
``views/l4/ppe_shift_FF.lib``            3,524,102    b713c810db246a920a37bf4ab54ff8a4dde49575b2390a3852ebe07c9cf9eb2f
``views/l4/ppe_func.sdc``                595,210      b34f1634db197dee04836b6b8e5eca4d577830f1caca927143c64d70189ec245
``views/l4/ppe_shift.sdc``               596,417      9babbfb48898ff11c426b9c19ac31cffb5f7437a7a8ab425df05cc5e09853d29
``views/l4/ppe_scan_order.txt``          806,004      4663933279ea04b43c2e1a24bc58f317278e87bb252d9d5bed13eff6c4732d7d
``views/l4/ppe_spares.txt``              90,004       633172e5ee7fe0d20ea540a258eb5ae6f7b6d9f6f29391c03419409392cab44b
``build/ppe_l4/views/ppe.v``             9,383,021    de3c4b5dd8dbdf2195b4deb9822f7829e203f2a53a9fa7748d026ff659f25254
``build/ppe_l4/6_final.gds``             112,938,834  20b78e4e515c9a16b774d643e7aa4b3315ed392df5c1f068be2f406b76cbdcdb
``build/ppe_l4/views/ppe_SS.spef``       75,040,634   b34db787bf30a6028afe365778fdc78e5ab2107378032890a7e3a7823cd4fa95
=======================================  ===========  ================================================================

Not run or not checked
----------------------

- ``antenna`` does not apply, because the kit has no antenna rules, and
  ``levels`` does not apply to one flat level. No configuration plants faults.
- The DRC deck ran on the windows that sign-off draws, and LVS traced metal
  and vias to the cells' pins with the macros as black boxes, as for 1.x.
- The macros have typical timing views only, so every figure that rests on
  them is an estimate.
- The derivative's survivors of the bench are 2, 13, 16, 32, 90, 96, 101 and
  104. Mutants 16 and 104 rest on an argument, not a proof, and mutant 32, a
  stuck propagate term of a prefix adder, is a miss of the bench that the own
  adder check answers (``doc/design_review.rst``).
- 85 spare islands stand where the asked share of about 1.5% needed 75,
  because every free grid point takes one.
- The floorplan stage warns that three M2 rail segments beside
  WORK0, WORK1 and WORK3 have no via up over two strap pitches. Sign-off's
  grid and drop checks pass.
- The comparison with the RTL rests on random cycles for the multipliers'
  product registers, as above.
- The run shared the machine with a dry run of CI for its first 38 minutes,
  so its time is longer than on an idle machine. That CI dry run, on a clean
  clone of ``0d14823`` with an empty home folder, passed its 21 checks in 47
  minutes.

The routed derivative:

.. image:: images/r08_derivative_routed.png
   :width: 520
