Release 1.0
===========

We release ``ppe`` 1.0 from commit ``d4b1598``. From a clean clone of that
commit with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt synthesis, the layout and the hand-off views, ran ``signoff run
signoff/ppe.toml --release`` and then the own checks. The sign-off ended in
``SIGNOFF PASS`` under the release bars with nothing pending, since the
project keeps no pending list, and the own checks passed. The figures below
come from this run unless a row names another. The whole run took 58
minutes on 15 cores.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       24 of 24 items passed
    figures: ... die_area_um2=24634 ... power_mw=80.191 period_ns=1 setup_slack_ns=0.042148 hold_slack_ns=0.005799 ...
    SIGNOFF PASS ppe: 30 passed; not applicable: frozen, antenna, levels, faults

Targets
-------

=========================================  ======================  ===========================
target                                     specification           release 1.0
=========================================  ======================  ===========================
sign-off, release bars                     SIGNOFF PASS            SIGNOFF PASS, 30 checks
core clock, setup at SS (func)             1.0 ns                  +42.1 ps
hold at SS and FF (func and shift)         met                     +19.2 ps and +5.8 ps
ring clock                                 10 ns                   met, every path
port budgets (both modes)                  as specified            met at SS, TT and FF
step period at 2 lanes                     at most 2,450 cycles    2,081 cycles
``step_cycles - 4200 / lanes``             at most 350             -19
static IR drop, worst rail, worst offset   at most 3%              2.30% (VDD), 2.27% (VSS)
idle against full load                     at most 15%             11.9%
quarter duty against full load             at most 38%             36.1%
flops behind clock gates                   at least 90%            95.5%
SLVT share of cells                        at most 25%             3.5%
max slew, data                             at most 320 ps          225 ps
max capacitance                            at most 23.0 fF         12.0 fF
clock slew at TT                           at most 60 ps           24.7 ps
port register skew, core_clk, SS           at most 50 ps           9.0 ps
utilization at the floorplan               52%                     51.8%
aspect ratio                               1.5                     1.5002
die area (frozen outline)                  24,633 to 24,635 um2    24,634 um2
cells, buffers and ties aside              at most 150,000         56,655
routing layers                             M1 to M7                M1 to M7, 0 DRC markers
line and branch coverage                   at least 90%            99.1% and 98.7%
mutants caught, all and control            at least 85% and 70%    86.7% and 80%
=========================================  ======================  ===========================

Slack, electrical figures, drop, coverage and mutants are sign-off's; the
power ratios, the shares and the floorplan figures are the own checks'. The
drop has the VDD rows at 1.4 um and the VSS rows at 32.5 um above the south
edge, each net's worst offset (``runs/r03_closure.rst``). Power is the own
checks' standard-cell power at TT with extracted wires, without the
pass-through: 13.76 mW at full load, 1.64 mW idle and 4.96 mW at quarter duty,
the same as in run r03.

Views
-----

The committed views (``views/``) are the LEF, the Liberty models at SS, TT
and FF, the SDC of both modes and the scan order. Sign-off's ``rebuilt``
check compared each with the one that this run rebuilt from the committed
files, and all seven were the same, which shows that a rebuild gives the same
views. The built views are:

=======================  ===========  ================================================================
file (in ``build/ppe``)  bytes        SHA-256
=======================  ===========  ================================================================
``6_final.gds``          105,286,958  31fb8b62fe7d8e1f48b883b251325369da89621b3574d10b9a3310fa2f564625
``views/ppe.v``          8,469,796    9985beab062b6f5cd66f14564c98a11c0dfca0363e9f40af5c407656a9e86181
``views/ppe_SS.spef``    69,504,372   e7a48c140bf8fbaee29fe2bb655c65b50dc5f4f83fab12014e3df1a3eacea95f
``views/ppe_TT.spef``    69,504,372   e7a48c140bf8fbaee29fe2bb655c65b50dc5f4f83fab12014e3df1a3eacea95f
``views/ppe_FF.spef``    69,504,372   e7a48c140bf8fbaee29fe2bb655c65b50dc5f4f83fab12014e3df1a3eacea95f
``views/ppe.lef``        200,376      146bcc85015ebf06fb2dba42ead922febdcdf9b312bb879e3b5b5a64a7598b8f
``views/ppe_SS.lib``     3,271,604    ab1e4500db49e1cf8af49ebd34e7dc8706eadc6643869141709d816c981b272a
``views/ppe_TT.lib``     3,366,540    cb4a04e1cb4da68870209c0ba504bac7a5cfe8e348475552c74301cf68c1d76d
``views/ppe_FF.lib``     3,342,206    50ea32e56edcb7a431c6d81297adabad3d36a947d116055251e45d7c9cc41e46
``views/ppe_func.sdc``   581,809      db2d1c1cbd5957f9c34fb202fd1fef101045189b3a6a67259db2343bda55a374
``views/ppe_shift.sdc``  582,931      3afea4dfa823586d0bd5bbf2cef34c1c01b4124e90af28f501c9267a98ae899a
=======================  ===========  ================================================================

The netlist has the same digest as in run r03 and in the working build. The
GDS differs from run r03's only in the time stamps of its library and
structure headers. The SPEF is the same at every corner, because one set of RC
rules serves them all. The netlist stays out of the repository, because the
specification keeps netlists out; sign-off proves it equal to the synthesized
netlist and the RTL in its ``equiv`` and ``rtl`` checks.

Not run or not checked
----------------------

- Sign-off's ``frozen`` check has nothing to judge, because the configuration
  freezes no layer; the floorplan check holds the die to the frozen outline.
  ``antenna`` does not apply, because the kit has no antenna rules, ``levels``
  does not apply to one flat level, and the configuration plants no faults.
- The DRC deck ran on 52 of the die's 260 windows, as sign-off draws them, and
  13 rules that stock blocks also break are not judged. LVS traced the GDS's
  metal and vias to the cells' pins without extracting devices, and the
  macros are black boxes with their LEF pins.
- The macros have typical timing views only, so every figure that rests on
  them is an estimate.
- Four mutants that the bench does not catch have no proof (16, 12, 96 and
  106), and one (90) moves ``cap_ready`` within a cycle that the
  specification leaves free (``doc/design_review.rst``).
- The Liberty models' clock-to-output arcs do not carry the 5% derate of the
  sign-off timing, and the shift mode has no Liberty model.
- The design has about 65,000 cells, above the planned 50,000.

The routed layout of the release, the same as run r03's (the final DEF of
both runs is byte for byte the same):

.. image:: images/r03_routed.png
   :width: 520

Correction
----------

This section was added after the release, because the paragraph on the
netlist above says more than sign-off's ``rtl`` check did. Only ``equiv`` is a
full proof: it proved the final netlist equal to the synthesized one at 564 of
564 outputs, 11,166 of 11,166 registers' next states and 872 of 872 macro
inputs. ``rtl`` proved every output, clock, reset and macro input and 8,265 of
the 11,166 registers' next states, and its note in this run reads "not a full
proof: 2901 of 34934 compare points rest on 20000 random cycles". Those 2,901
points are the product registers of the butterflies (330), the rotator (684),
the phase generator (39) and the two correlators (924 each), and 64 random runs
of 20,000 cycles found no difference at them. Our own equivalence proof
(``make equiv``, run in CI) proves the synthesized and placed netlists equal to
the RTL at every output and macro input with a checked certificate, but it
leaves the registers free instead of pairing them, so no proof covers the next
state of those registers one by one.
