Release 3.0
===========

We release ``ppe`` 3.0, the deeper derivative ``ppe_s128``: release 2.1's
function at 4 lanes with 1 to 128 distance steps a block, the step
accumulator ACC in a fakeram_256x64 at ``{s[6], imaginary, s[5:0]}``, and
REVISION 3, in an outline of its own (die 133.920 x 200.880 um). It is
released from commit ``3682079``, the commit that run r10 signed off in the
working tree. Releases 1.0, 1.1, 1.2, 2.0 and 2.1 are unchanged and still
rebuilt and signed off by the same command.

From a clean clone of ``3682079`` with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt 1.0, the ECO, the grade, the four-lane
derivative, 2.1 and 3.0, ran ``signoff run --release`` on all six
configurations and ran the own checks of every layout beside them, in 182
minutes on 15 cores (09:53 to 12:55 UTC on 2026-12-23), with no other job on
the machine. All six configurations ended in ``SIGNOFF PASS`` under the
release bars with nothing pending, the ``record`` check found each run's
figures within 2% of ``runs/signoff.csv``, and the own checks of every layout
passed in the same run:

::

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
    own checks: PASS

2.1's rail check (``make eco2-rails``) ran after the six sign-off runs and
passed; the own checks log of the run holds 652 lines that start with
``PASS`` and none that starts with ``FAIL``.

3.0 against 2.1
---------------

Figures of 3.0 are those of this release run; they equal run r10's, since the
layout is the same byte for byte.

============================================  =========================  =========================
figure                                        2.1 (release 2.1)          3.0 (release 3.0)
============================================  =========================  =========================
steps a block                                 1 to 64                    1 to 128
ACC macro                                     fakeram7_128x64            fakeram_256x64
REVISION, bench                               2                          3
die                                           132.462 x 198.720 um       133.920 x 200.880 um
cells (sign-off's count)                      64,229                     64,169
setup at SS, func                             +39.0 ps                   +48.3 ps
hold at SS and FF, func                       +19.9 and +6.1 ps          +22.8 and +6.4 ps
static drop VDD and VSS, worst offsets        1.834% and 1.956%          1.974% and 1.905%
rail segments without a via up                3                          0
sign-off's power of the workload              85.27 mW                   85.73 mW
idle and quarter duty against full load       11.0% and 35.4%            10.3% and 34.9%
SLVT share of cells                           4.1%                       7.5%
mutants caught, all and control               26 of 30, 16 of 20         27 of 30, 16 of 20
step cycles at 4 lanes                        1,247                      1,247
readout cycles a word, write and ACC_NEXT     16 and 12                  16 and 12
spare cells free                              1,265 in 85 islands        1,275 in 85 islands
============================================  =========================  =========================

The release run rebuilt the same layouts as runs r08, r09 and r10. 3.0's
final DEF (sha256 ``be983283...``) and netlist (``714f5e15...``) are byte for
byte run r10's; the derivative's final DEF (``26c4ee9a...``) and 2.1's
(``dd9e1891...``) kept the digests of releases 2.0 and 2.1, and the netlists
of 1.0 (``9985beab...``), 1.1 (``457bcb46...``) and the grade
(``b1dd697f...``) those of their releases.

Views
-----

3.0's views in ``views/s128`` were equal to those that the release run rebuilt
(sign-off's ``rebuilt`` check). The netlist, GDS and SPEF stay out of the
repository and are listed with their digests from the release run.

=========================================  ===========  ================================================================
file                                       bytes        SHA-256
=========================================  ===========  ================================================================
``views/s128/ppe.lef``                     200,463      ba4b912c2b744af6eb047ac6c5b04532610d8704935c07748ea3aacabfa9426f
``views/s128/ppe_SS.lib``                  3,384,324    6d534f6f67b1c26c0db2ad5f5466b1cbf35ed2632ca230620e10913af8e6513b
``views/s128/ppe_TT.lib``                  3,343,419    dcce9c5155d34fecb6514a302916986e6f1bdce148bf8511993533719f427e5c
``views/s128/ppe_FF.lib``                  3,317,358    66d6ca40906c490b409e533706aaa4b2dcc8c5067ff9f454891e3bf5561a0d44
``views/s128/ppe_shift_SS.lib``            3,385,529    7bcf6bc295f540aa674ede1504f139e215f3a0a73f2451d514b3afce30ac645e
``views/s128/ppe_shift_TT.lib``            3,344,447    268cc992fab30fd32aa9ab0753d7bd1e72f23eafb1b33f867d1b4d50f3e8d6b1
``views/s128/ppe_shift_FF.lib``            3,318,410    4d728e0c05fd7a2a97bbc213dfa6ad02665a8f574e89ea616ca6f70c3aa70ecb
``views/s128/ppe_func.sdc``                576,398      2e0b92d9c040814992512ea231efe9d7fc052c17146517bae7d9365ae90c3cfe
``views/s128/ppe_shift.sdc``               577,605      c7c718027d76eb31d7b5ac98008349b37fcb8f0a0a09b0c522cc47bf27ee1b6e
``views/s128/ppe_scan_order.txt``          806,618      e16274e0d3d25161880d345f431409b8947bd2287a180688ca2432c8d6f21d73
``views/s128/ppe_spares.txt``              89,948       5191be4ad387a118f62a2dfbd7e99852ddba6e5ba01fad349ff1698602af4fae
``build/ppe_s128/views/ppe.v``             9,405,495    714f5e15cf1bae387d4a876a73270597e4665b927c28da4e82782a8f629e087e
``build/ppe_s128/6_final.gds``             114,288,172  1468fb2bfd864f3fcb924139eede40ab53f3732df664854c9913947477bcf85a
``build/ppe_s128/views/ppe_SS.spef``       74,887,812   82517a68a2e0d8286cb71a7763b5ef2fa54afd8b4b0fac31e3a6d24df2c2d99b
=========================================  ===========  ================================================================

Excerpts of sign-off's report for 3.0 in this run:

.. code-block:: text

   slack setup/func/SS  0.048251 ns (at least 0), g_lane[1].u_lane.w_im_q[7]$_DFF_P_/QN to g_lane[1].u_lane.u_butterfly.re_im_high_q[18]$_DFF_P_/D
   slack hold/func/SS   0.022814 ns (at least 0), u_sine_table.cos[8]$_DFF_P_/QN to u_sine_table.cos[9]$_DFF_P_/SI
   slack hold/func/FF   0.006372 ns (at least 0), u_sine_table.cos[8]$_DFF_P_/QN to u_sine_table.cos[9]$_DFF_P_/SI
   ir drop/VDD  1.9744 % (at most 2.2), 13.8 mV at u_work0_mem.u_macro (128.164, 19.104)
   ir drop/VSS  1.905 % (at most 2.2), 13.3 mV at u_work2_mem.u_macro (128.164, 73.008)
   power total  85.73 mW on the run test=workload, mode func, corner TT
   size cells   64169 cells (at most 1.875e+05), buffers and ties aside; 125000 planned
   equiv registers  12447 of 12447 registers' next states proved equal to the synthesised netlist
   rtl registers    9042 of 12402 registers' next states proved equal to the RTL
   mutants all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines   99.527 % (at least 90), 841 of 845 covered
   coverage branches  98.916 % (at least 90), 365 of 369 covered
   goals bench_max_steps/min  128 (at least 128)
   goals die_area_um2/max     26902 (at most 26903)
   goals bench_revision/min   3 (at least 3)
   PASS  rebuilt      11 of 11 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS ppe_s128: 30 passed; not applicable: frozen, antenna, levels, faults

Not run or not checked
----------------------

- ``antenna`` does not apply, because the kit has no antenna rules, and
  ``levels`` does not apply to one flat level. No configuration plants faults.
- The DRC deck ran on the windows that sign-off draws, and LVS traced metal and
  vias to the cells' pins with the macros as black boxes, as for 2.0 and 2.1.
- The macros have typical timing views only, so every figure that rests on them
  is an estimate, and the drop's macro power is the specification's figure.
- The comparison with the RTL rests on random cycles for the multipliers'
  product registers (3,360 compare points), as in 2.0 and 2.1.
- The eastern half of each WORK macro has no M7 strap above it, and the worst
  cells of both nets sit there (1.974% and 1.905%, under the 2.2% limit).
- 85 spare islands stand where about 75 would give 1.5% of the cell area
  (1.59%).
- Mutants 16 and 105 of 3.0 rest on an argument, not on a test, as in run r10.
- The locked benches of 2.0 and 2.1 still miss mutant 32; only 3.0's
  ``quadrature`` case catches it, and it does so through the correlator's
  present sample order and adder operands.
- CI takes 26 minutes on an idle machine (four lanes), past the aim of 20.

The routed deeper derivative (run r10; the release run's layout is the same):

.. image:: images/r10_s128_routed.png
   :width: 520
