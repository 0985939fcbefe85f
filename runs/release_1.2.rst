Release 1.2
===========

We release ``ppe`` 1.2 from commit ``cc216fb``. It adds the 1.1 GHz speed
grade ``ppe_1100``: release 1.1's function with the core clock at 909 ps,
implemented anew in the 1.0 outline with 1.1's pins, as a drop-in replacement
for 1.1. Releases 1.0 and 1.1 are unchanged and still rebuilt and signed off
by the same command. From a clean clone of that commit with an empty
``build/``, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt 1.0, the ECO and
the grade, ran ``signoff run --release`` on ``signoff/ppe.toml``,
``signoff/ppe_eco1.toml`` and ``signoff/ppe_1100.toml``, and ran the own
checks of all three layouts beside them. All three configurations ended in
``SIGNOFF PASS`` under the release bars with nothing pending, since the
project keeps no pending list, and the own checks of all three layouts
passed. The figures below come from this run unless a row names another, and
the grade's equal those of run r07. The whole run took 121 minutes on 15
cores.

::

    signoff 1.6d: ppe (block, asap7)
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS ppe: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff 1.6d: ppe_eco1 (block, asap7)
    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       7 of 7 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS ppe_eco1: 31 passed; not applicable: antenna, levels, faults
    signoff 1.6d: ppe_1100 (block, asap7)
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      10 of 10 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       28 of 28 items passed
    SIGNOFF PASS ppe_1100: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS

The grade
---------

The grade has the register map of 1.1, so REVISION reads 1. No RTL change
was needed: synthesis at 909 ps met the period that the routed 1.1 layout
missed by 57 ps (runs r05 and r06). Its flow differs from 1.1's in its
settings (``flow_1100/settings.tcl``): the signal pins are placed from the
1.1 LEF, M6 has two straps of each net a pitch within 40 um of the south and
north edges, hold is repaired with a 12 ps margin, the port buffers are held
through repair, and a BUFx6f ahead of the core clock tree keeps the mean
insertion near 1.1's. Its LEF is byte for byte 1.1's.

Grade against 1.1
-----------------

============================================  =======================  =========================
figure                                        release 1.1              grade
============================================  =======================  =========================
core clock period in ``func``                 1,000 ps                 909 ps
setup at SS and FF (func)                     +42.1 ps and +253.7 ps   +39.8 ps and +181.5 ps
hold at SS and FF (func)                      +18.5 ps and +5.8 ps     +29.0 ps and +10.4 ps
static drop VDD and VSS, worst offsets        2.30% and 2.27% (of 3%)  1.90% and 1.84% (of 2.2%)
power at full load, idle, quarter duty        13.76, 1.64 and 4.96 mW  15.03, 1.77 and 5.39 mW
idle and quarter duty against full load       11.9% and 36.1%          11.8% and 35.9%
block power at full load with macros          49.8 mW                  55.2 mW
sign-off's power of the workload              80.2 mW                  88.5 mW
standard cells (own count)                    65,792                   68,372
cells, buffers and ties aside (sign-off)      56,613                   58,161
cell area (sign-off)                          10,138.9 um2             10,386.4 um2
utilization at the floorplan                  51.8%                    52.5%
SLVT share of standard cells                  3.5%                     9.8%
mean insertion of ``core_clk`` at SS, TT, FF  268.1, 199.4, 160.1 ps   273.5, 202.3, 162.0 ps
mean insertion of ``ring_clk`` at SS, TT, FF  121.3, 89.3, 71.0 ps     114.3, 84.0, 66.7 ps
step period (bench)                           2,081 cycles             2,084 cycles
step time                                     2,081 ns                 1,894 ns (at most 1,935)
readout cycles a word, write and ACC_NEXT     16 and 12                16 and 12
============================================  =======================  =========================

The bench measures the step in ns and divides by the period it was given
(0.909 ns), while its clock runs at 0.910 ns on its 1 ps time step, so the
same 2,081-cycle step reads 2,084 cycles, and the power runs are at 0.910 ns.
The power figures are those of the own check, at TT with extracted wires,
for the standard cells without the pass-through; the macros are counted at
the grade's 4.4 and 7.7 mW and 1.1's 4 and 7 mW.

Netlist comparisons
-------------------

Sign-off's ``equiv`` is a full proof of each final netlist against its
synthesized netlist (564 of 564 outputs, 11,166 of 11,166 registers' next
states, 872 of 872 macro inputs, for all three configurations). Its ``rtl``
check is not. It proved every output, clock, reset and macro input against
the RTL, but not every register's next state. Its note in this run reads
"not a full proof: 2901 of 34934 compare points rest on 20000 random cycles"
for ``ppe`` (8,265 of 11,166 registers proved), "2898 of 34934" for
``ppe_eco1`` (8,268) and "2907 of 34934" for ``ppe_1100`` (8,259). Those points are the product registers of the
butterflies, the rotator, the phase generator and the correlators, and 64
random runs of 20,000 cycles found no difference there. Our own equivalence
proofs (``make equiv`` for 1.0 and ``make grade-equiv`` for the grade, both in
CI) prove the synthesized and placed netlists equal to the RTL at every
output and macro input with a checked certificate, but leave the registers
free, so no proof covers the next state of those registers one by one.

Views
-----

The grade's views in ``views/1100`` were equal to those that the release run
rebuilt (sign-off's ``rebuilt`` check), and the netlist, GDS and SPEF, which
stay out of the repository, are listed with their digests. The LEF is byte
for byte 1.1's. The SPEF is the same at every corner, because one set of RC
rules serves them all. The grade's final DEF and netlist are byte for byte
those of run r07, the 1.0 netlist has release 1.0's digest (``9985beab...``)
and the ECO's netlist release 1.1's (``457bcb46...``), and the released
views of 1.0 and 1.1 are unchanged.

====================================  ===========  ================================================================
file                                  bytes        SHA-256
====================================  ===========  ================================================================
``views/1100/ppe.lef``                200,376      146bcc85015ebf06fb2dba42ead922febdcdf9b312bb879e3b5b5a64a7598b8f
``views/1100/ppe_SS.lib``             3,344,190    f525be509dff79aa633da9e7402d111557b592e77cf48bff3e1e12d2168ed01f
``views/1100/ppe_TT.lib``             3,302,727    06f51f93a3d3d79e6a11f881d0ffc11c605ad850525548e0ba1d65ded1a7efe1
``views/1100/ppe_FF.lib``             3,361,548    aaf08ba509970b449e49aa89b0c3bc784e1f2fd3bdc076c72719885a639ab6c9
``views/1100/ppe_shift_SS.lib``       3,345,255    f87cd5ce34df94d42846939e271dbf22c54e45b0448000c5128c9c72f955b2c3
``views/1100/ppe_shift_TT.lib``       3,303,697    754c52a5b662016b3d6346afbe409f174d6845f4a90c05f6a4d8d56fc2542676
``views/1100/ppe_shift_FF.lib``       3,362,560    03eb6fb95d37ca99bfe5d07bfdd1979653f3a9e9f75ed0d0a35ad8de40522c60
``views/1100/ppe_func.sdc``           583,614      80f70935dc69e9345407a9f3d55b600faa3dabb7b4c350d3a7ed92f10dbf25f4
``views/1100/ppe_shift.sdc``          584,740      c335f85f0a95ad7003b7867075768af6f6d2a4d3a2234577e0c25ee2b52d4738
``views/1100/ppe_scan_order.txt``     722,260      6e9406eecd2996ce1f5027fcba6421d3e44a2ce8f48b01db1cda5dbb0467967a
``build/ppe_1100/views/ppe.v``        8,711,023    b1dd697f4f2369a1c7f85a92be364937f0d08b93b9997a05a3c4e63c19081e38
``build/ppe_1100/6_final.gds``        104,972,472  d565d8b366049aad58a3b0f786be2a3284d662156bd3512cc5b676d6abc1bc5e
``build/ppe_1100/views/ppe_SS.spef``  71,556,293   9faa9434c058f61c47bfe1e55acc8cd3ace93ecbdaba70cb00fe805bd6290f86
====================================  ===========  ================================================================

Not run or not checked
----------------------

- ``antenna`` does not apply, because the kit has no antenna rules, and
  ``levels`` does not apply to one flat level. No configuration plants faults.
- The grade's bench and power runs are at 0.910 ns, not 0.909 ns.
- The DRC deck ran on the windows that sign-off draws, 13 rules that stock
  blocks also break are not judged, and LVS traced metal and vias to the
  cells' pins with the macros as black boxes, as for 1.0 and 1.1.
- The macros have typical timing views only, so every figure that rests on
  them is an estimate.
- The same mutants as in 1.0 and 1.1 survive the bench (12, 16, 90, 96 and
  106, with 2, 11 and 102 proved equivalent by sign-off), and the bars pass
  with 26 of 30 and 16 of 20 (``doc/design_review.rst``).
- The comparison with the RTL rests on random cycles for the multipliers'
  product registers, as above.
- The ECO's drop was not swept again over the chip's rows; the grade's was
  (run r07).
- A chip that swaps 1.1 for the grade must time nine port groups again, whose
  hold margin at FF fell (``doc/integration.rst``).

The routed grade:

.. image:: images/r07_grade_routed.png
   :width: 520
