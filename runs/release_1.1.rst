Release 1.1
===========

We release ``ppe`` 1.1 from commit ``3501a51``. From a clean clone of that
commit with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt 1.0 (synthesis, the layout and its views) and the ECO (the patched
sources, their synthesis, the patch plan, the ECO on the routed 1.0 database,
the final layout and its views), ran ``signoff run --release`` on
``signoff/ppe.toml`` and on ``signoff/ppe_eco1.toml``, and ran the own checks
of both layouts beside them. Both configurations ended in
``SIGNOFF PASS`` under the release bars with nothing pending, since the
project keeps no pending list, and the own checks of both layouts passed.
The figures below come from this run unless a row names another. The whole
run took 50 minutes on 15 cores.

The change
----------

Release 1.1 adds two read-only registers to the ring node. REVISION (0x0C)
reads 1, so that software can tell 1.1 from 1.0, where that address reads 0.
ACC_NEXT (0x0D) returns ACC_HI and, when READY is 1, starts the readout of the
next ACC word (address + 1 modulo 128) as a write of ACC_ADDR would, so the
host reads a word with three ring transactions instead of four. No other
register changes, and no read but that of ACC_NEXT has a side effect. It is
made as a functional ECO on the routed 1.0 database, whose RTL, bench and
scripts stay as they were, so that ``make`` still rebuilds and signs off 1.0
(``runs/r04_eco1.rst`` has the method).

::

    signoff 1.6d: ppe (block, asap7)
    PASS  record       24 of 24 items passed
    SIGNOFF PASS ppe: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff 1.6d: ppe_eco1 (block, asap7)
    PASS  lock         1 of 1 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS ppe_eco1: 31 passed; not applicable: antenna, levels, faults

Before and after
----------------

==========================================  ======================  ======================
figure                                      release 1.0             release 1.1
==========================================  ======================  ======================
sign-off, release bars                      SIGNOFF PASS, 30        SIGNOFF PASS, 31
setup at SS (func)                          +42.1 ps                +42.1 ps
hold at SS and FF                           +19.2 ps and +5.8 ps    +18.5 ps and +5.8 ps
static drop, VDD and VSS, worst offsets     2.30% and 2.27%         2.30% and 2.27%
cells added, removed, moved, resized        none                    188, 154, 0, 0
nets routed again                           none                    668
standard cells placed                       65,758                  65,792
full load, idle, quarter duty (standard     13.76, 1.64, 4.96 mW    13.76, 1.64, 4.96 mW
cells without the pass-through, TT)
idle and quarter duty against full load     11.9% and 36.1%         11.9% and 36.1%
block with pass-through and macros          49.8, 36.7, 41.0 mW     49.8, 36.7, 41.0 mW
sign-off power over the workload            80.2 mW                 80.2 mW
readout, ring transactions a word           4                       3 with ACC_NEXT
readout, ring cycles a word                 16                      12 with ACC_NEXT
mutants caught, all and control             86.7% and 80%           86.7% and 80%
line and branch coverage                    99.1% and 98.7%         99.1% and 98.7%
==========================================  ======================  ======================

The 1.0 column is that of ``runs/release_1.0.rst``, and this run's sign-off of
1.0 repeated it. The power rows are the own checks' at TT with extracted wires
(``make power``); the power of 1.0 used the parasitics of the routed
database before its last repair round, and that of 1.1 those of the final ECO
layout. Both read the same to 0.01 mW. The readout rows assume one request
outstanding at a time and no other ring traffic; they are the bench's
``FIGURE readout_cycles_write`` and ``FIGURE readout_cycles_next`` over a full
128-word sweep in the ``workload`` run.

The ECO's own goals in ``signoff/ppe_eco1.toml`` are twice the figures of the
plan, which was made before any ECO run: at most 376 cells added (twice the
188 planned), none moved, at most 1,010 nets routed again, and at least one
ring cycle a word saved. All four were met (188, 0, 668 and 4).

Views
-----

The 1.1 views are committed in ``views/1.1`` beside those of 1.0: the LEF,
the Liberty models at SS, TT and FF, the SDC of both modes and the scan order.
Sign-off's ``rebuilt`` check compared each with the one that this run rebuilt,
and all seven were the same. The LEF and both SDC files are byte for byte
those of 1.0, and the scan order differs only in its first line, since the
ECO adds no flip-flop. The built views of 1.1 are:

=============================  ===========  ================================================================
file (in ``build/ppe_eco1``)   bytes        SHA-256
=============================  ===========  ================================================================
``6_final.gds``                105,509,530  31b6d5c768a9bb266838479d52e69df06317e3b4f759e3f30b4403b56b5f0cdf
``views/ppe.v``                8,476,675    457bcb464a4f5d635c3d2a5a570dc25329e6333d9627ddf079e55e47cca700ff
``views/ppe_SS.spef``          69,733,609   42d0044b0bde847dcd2fea95f9aaa9787ffd9b2bfd940f26f161285b3dd136a1
``views/ppe_TT.spef``          69,733,609   42d0044b0bde847dcd2fea95f9aaa9787ffd9b2bfd940f26f161285b3dd136a1
``views/ppe_FF.spef``          69,733,609   42d0044b0bde847dcd2fea95f9aaa9787ffd9b2bfd940f26f161285b3dd136a1
``views/ppe.lef``              200,376      146bcc85015ebf06fb2dba42ead922febdcdf9b312bb879e3b5b5a64a7598b8f
``views/ppe_SS.lib``           3,270,698    e3669f213f65271dcee16f0706e53d080199d1714a4eba81608967a9d299cea1
``views/ppe_TT.lib``           3,365,595    b54725398f62c221d4280c6af9364f8ccb3cf91fd59da5a384223c0969f251dd
``views/ppe_FF.lib``           3,342,397    0fd6d5e755ccef65e11d8eba89c6691ac408706b20e48abd4d4df48037663a1c
``views/ppe_func.sdc``         581,809      db2d1c1cbd5957f9c34fb202fd1fef101045189b3a6a67259db2343bda55a374
``views/ppe_shift.sdc``        582,931      3afea4dfa823586d0bd5bbf2cef34c1c01b4124e90af28f501c9267a98ae899a
``reports/scan_order.txt``     722,259      b9caae0ee819a98dc48ff51090c765e571da8382d50719164e4b10ec65bb2f51
=============================  ===========  ================================================================

The ECO's final DEF and netlist are byte for byte those of run r04, and its
GDS differs from r04's only in the time stamps of its library and structure
headers. The 1.0 netlist of this run has the digest of release 1.0
(``9985beab...``).

The netlist stays out of the repository, because the specification keeps
netlists out; sign-off proves it equal to the synthesized netlist of the
patched RTL (``equiv``) and to the patched RTL (``rtl``).

Not run or not checked
----------------------

- ``antenna`` does not apply, because the kit has no antenna rules, ``levels``
  does not apply to one flat level, and neither configuration plants faults.
  The frozen table applies to the ECO only.
- The drop of the ECO's layout was judged at the recorded worst offsets of the
  chip's rows (VDD at 1.4 um, VSS at 32.5 um), not swept again over the pitch,
  since the grid and every kept cell's place are those of 1.0.
- The DRC deck ran on the windows that sign-off draws, 13 rules that stock
  blocks also break are not judged, and LVS traced metal and vias to the cells'
  pins with the macros as black boxes, as for 1.0.
- The macros have typical timing views only, so every figure that rests on
  them is an estimate.
- Mutants 12 and 96 survive the bench, which sees only ports, and are caught
  by the own idle gate check; 106 and 16 have no proof and 90 moves a port in
  a cycle that the specification leaves free (``doc/design_review.rst``).
- The readout figures assume the host described above. A lost ACC_NEXT
  response during a ring reset is not tested.
- The Liberty models' clock-to-output arcs do not carry the 5% derate of the
  sign-off timing, and the shift mode has no Liberty model.

The routed layout of release 1.1:

.. image:: images/r04_eco1_routed.png
   :width: 520

Correction
----------

This section was added after the release, because the paragraph on the
netlist above says more than sign-off's ``rtl`` check did. Only ``equiv`` is a
full proof: for both configurations it proved the final netlist equal to the
synthesized one at 564 of 564 outputs, 11,166 of 11,166 registers' next states
and 872 of 872 macro inputs. ``rtl`` proved every output, clock, reset and
macro input, but not every register's next state. Its note in this run reads
"not a full proof: 2901 of 34934 compare points rest on 20000 random cycles"
for ``ppe`` (8,265 of 11,166 registers proved) and "2898 of 34934" for
``ppe_eco1`` (8,268 proved). Those points are the product registers of the
butterflies, the rotator, the phase generator and the two correlators, and 64
random runs of 20,000 cycles found no difference at them. Our own equivalence
proof (``make equiv``, run in CI on 1.0, and on the ECO's synthesized netlist
by ``make eco1-equiv`` for this correction) proves those netlists equal to the
RTL at every output and macro input with a checked certificate, but it leaves
the registers free instead of pairing them, so no proof covers the next state
of those registers one by one.
