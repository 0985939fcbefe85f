Run r12: make signoff from a clean checkout of the mended sources
==================================================================

Run r12 is ``make signoff`` in a clean clone of commit ``7144299`` (run r11's
sources, with ``signoff/pending``), with an empty ``build/``, on 15 cores with
no other job on the machine, from 12:22 to 14:04 UTC on 2026-12-24 (102
minutes). It rebuilt all six layouts, 1.0, the ECO (1.1), the grade, the
four-lane derivative (2.0), its metal-only revision (2.1) and the deeper
derivative (3.0), ran ``signoff run`` on each of the six configurations and
the project's own checks beside them. ``SIGNOFF_FLAGS`` was empty, so
``runs/signoff.csv`` was compared, not renewed.

Verdict
-------

All six configurations ended in ``SIGNOFF PASS``; the ``record`` check found
each run's figures within its tolerance of ``runs/signoff.csv``::

    PASS  record       24 of 24 items passed
    SIGNOFF PASS ppe: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       27 of 27 items passed
    SIGNOFF PASS ppe_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  record       28 of 28 items passed
    SIGNOFF PASS ppe_1100: 31 passed; not applicable: antenna, levels, faults
    PASS  record       27 of 27 items passed
    SIGNOFF PASS ppe_l4: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       28 of 28 items passed
    SIGNOFF PASS ppe_l4_eco2: 31 passed; not applicable: antenna, levels, faults
    PASS  record       29 of 29 items passed
    SIGNOFF PASS ppe_s128: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: FAIL (build/ppe/logs/own_checks.log)

The own checks failed at one item, 2.1's own proof against the patched RTL
(``make eco2-equiv``), as ``signoff/pending`` lists it::

    [info] [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, if there is one: ...
    make[1]: *** [Makefile:551: eco2-checks] Error 2

So the design is not signed off: 2.1's proof is open. The own checks of 1.0,
1.1, the grade and 2.0 and all of 2.1's others passed in the run (541 lines
that start with ``PASS``; 2.1's rail check ``make eco2-rails`` after the six
sign-off runs passed too). Make stopped the own checks at that failure, so
3.0's (``make s128-checks``) did not run in it. They were then run in the
same clone on the same build (14:40 to 14:51 UTC) and passed: 111 lines that
start with ``PASS``, none with ``FAIL``, both of 3.0's equivalence proofs
EQUIVALENT. ``make signoff`` now runs the own checks with ``make -k``
(``25346d9``), so that one failure no longer stops the checks of the other
layouts.

Against run r11
---------------

Every final DEF and netlist of this run equals run r11's byte for byte (SHA-256
prefixes below), and the 57 committed view files (LEF, Liberty, SDC, scan
order and spare lists of all six configurations) equal those that the run
rebuilt. So every figure of run r11 stands for this run; sign-off read the
same figures:

==============  ==================  ==================  ========  =================
configuration   final DEF           netlist (views)     setup SS  hold FF
==============  ==================  ==================  ========  =================
ppe             3d5a873695a69421    ada2afd861b8c11b    +37.9 ps  +6.8 ps
ppe_eco1        abcd35f938f2c660    3f024c0884122b90    +37.9 ps  +6.8 ps
ppe_1100        c3d5ec79632db171    c32b7021eb0a1a67    +16.0 ps  +10.0 ps
ppe_l4          56fd30a79a58ad67    6757327896f9f73a    +42.5 ps  +5.8 ps
ppe_l4_eco2     7adb12e01ecc4d41    9ecc7e854ae6f3c9    +42.5 ps  +5.8 ps
ppe_s128        29224a2b7dd7e74c    2d18503be71968da    +35.5 ps  +6.5 ps
==============  ==================  ==================  ========  =================

Sign-off's power of the workload: 79.72 mW (1.0), 79.72 mW (1.1), 88.38 mW
(grade), 85.27 mW (2.0 and 2.1), 85.98 mW (3.0).

.. image:: images/r12_eco2_routed.png
   :width: 260

The picture is 2.1's routed layout from this run (``make eco2-image``).

2.1's proof against the patched RTL
-----------------------------------

``make eco2-equiv`` proves the ECO's own netlist (2.0's routed netlist with
ten spare gates rewired, scan outputs taken off, ``scan_en`` held at 0)
against the patched RTL, with the patched RTL's synthesis as hints, mode
replace and registers free. It was EQUIVALENT on the first 2.0 layout of run
r11 and has given no answer since the second, which run r12 rebuilt. The
following jobs were run in a scratch folder on that layout, each changing one
thing against the committed job; none is committed:

================================================  ===========================================
job                                               verdict
================================================  ===========================================
committed job (2, 4 and 8 threads)                INCONCLUSIVE, no relation between registers
hints of 2.0's synthesis instead                  INCONCLUSIVE, the same diagnosis
hints of both syntheses                           INCONCLUSIVE, the same diagnosis
resets named (core_rst_n, ring_rst_n low four     INCONCLUSIVE, budget used up at 2,364 s
cycles), patched synthesis's hints, 3,600 s
the same with 2.0's hints, 2,400 s                INCONCLUSIVE, budget used up at 1,660 s
mode reset with the resets named                  INCONCLUSIVE, budget used up at 1,314 s
mode settled                                      INCONCLUSIVE, no relation between registers
control: 2.0's routed netlist against 2.0's RTL,  EQUIVALENT in about 3 minutes
2.0's hints
control: 2.0's routed netlist (no ECO) against    INCONCLUSIVE, where a difference (REVISION)
the patched RTL, patched synthesis's hints        is to be found
================================================  ===========================================

What differs: the ECO's netlist and 2.0's routed netlist differ only in the
plan's 13 instances (three register D pins and ten spares), as a compare of
the two netlists instance by instance showed. ``eqcheck open`` gives the same
relation by names for the passing 2.0 job and for 2.1's: 40,836 of 51,484
goals proved, and the first goal left is ``cap_ready``, which the netlist
builds as ``ready_q & ~rst & ~u_cdc.reset_hold`` (an inverter pair from
timing repair between), where the RTL has ``ready_q & ~rst``; the two agree
only under a relation between those registers that names do not give. The
search finds that relation when the golden is 2.0's RTL and not when it is
the patched RTL, with either synthesis's hints, even on the netlist without
the ECO, where it should find a difference. So the miss lies in the search on
this layout's netlist with the patched RTL as the golden, not in the 23 nets
of the plan. Sign-off's ``equiv`` (every output, register and macro input of
the layout against the ECO's netlist), its ``rtl`` check (every ring-node
register proved) and the plan's proof of every endpoint in reach of the ring
node all passed; none is a full proof against the patched RTL.

What was not run
----------------

- No run with ``--release`` or ``--record``; the release records still
  describe the releases' own layouts.
- The mutant proofs (``make mutant-proofs``, ``l4-mutant-proofs``,
  ``eco2-mutant-proofs``) and the four-offset drop sweeps are not part of
  ``make signoff`` and were not run.
- 3.0's own checks ran after ``make signoff`` on its build, not inside it.
