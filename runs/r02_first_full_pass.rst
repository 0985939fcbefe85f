r02: first full pass, routed and signed off in both modes
=========================================================

The design at ``LANES`` = 2 went through every stage to GDS: scan stitching
after global placement, both clock trees, global and detailed routing, fill,
the GDS merge and the hand-off views. The whole sign-off then ran in both
modes at every corner, followed by the project's own checks on the routed
design. This run froze the RTL and the outline.

Layout
------

=============================  ==============================================
figure                         value
=============================  ==============================================
die                            128.142 x 192.240 um (24,634 um2), aspect 1.5002
utilization at the floorplan   51.9%
cells, macros included         64,988, of which 4,358 hold buffers
taps and fill                  2,605 taps, 324,151 fill cells
standard-cell area             10,051 um2
scan chains                    14 of 771 or 772 flops on core_clk, 2 of 185 on ring_clk
global-route overflow          1,309 tracks on the first routes, 0 at the end
router markers                 0
wire length                    415,679 um of signal wire
=============================  ==============================================

The hold buffers match the plan's estimate of about 4,300, but most of them sit
on the input ports and the scan chains rather than on the fakeram inputs: the
tree balances the macro clock pins with the registers, so the fakeram inputs
needed fewer than expected.

The first routing attempt left 4,203 router markers. About 2,800 were V6 cut
spacing where the macro grids' M6 to M7 vias doubled the core grid's, so the
macro grids now stop at M6. About 1,400 were on M4 and M5 at the WORK macros'
pin edge, where the router entered each pin from an M5 track running over the
pin column and its via pad came too close to the macro's supply rails; an M5
obstruction over those pin columns during routing cured them. The last one was
a wire into SPEC's lowest pin against CAP's wide M4 obstruction, which moving
SPEC up by two M4 pitches removed.

Clock trees
-----------

``scripts/clock_report.tcl`` counts registers and macro pins, which sign-off's
own figures leave out of the skew:

=========  ======================  ========================  =============================
clock      insertion (SS / FF)     skew at registers         port registers from the mean
=========  ======================  ========================  =============================
core_clk   239.8 / 139.2 ps        23.8 / 16.6 ps            12.6 ps
ring_clk   105.5 / 61.2 ps         16.5 / 10.9 ps            7.2 ps
=========  ======================  ========================  =============================

The SRAM clock pins arrive 6 to 15 ps ahead of the register mean at SS. Hanging
the SRAM clock pins on the finished register tree was tried and left the
memories 15 to 25 ps late with about 80 ps of register skew, so the tree
builder balances them with the registers instead.

Sign-off
--------

The first whole run (``signoff run signoff/ppe.toml``, 34 minutes) passed 26
checks and failed three::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
            note: 46516 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 4.7731 % (at most 3), 33.4 mV at u_work0_mem.u_macro (122.548, 18.72)
    ERROR record       0 of 1 items passed
    figures: power_mw=79.512 period_ns=1 setup_slack_ns=0.047464 hold_slack_ns=0.005634

The mutants had been fixed in the bench while the run went on: the limits run
now polls STATUS through 64 steps on a ring clock of 10.25 ns, and the
ring-reset run checks the reset bypass of test mode. ``--only bench,mutants``
then caught 27 of 30 and 16 of 20 in control logic. Of the three survivors,
two change no output (an unused bit of a WORK word and a reset term in a
clock-gate enable), and the third leaves a stale flag that the next START
clears before anything reads it.

The drop failed on VSS because the first assumption of the chip's M8 rows put
the nearest VSS row 40 um from the block's south edge, where WORK0 and the
densest logic draw their current. With the rows of both nets placed
symmetrically (VDD at 10 um and VSS at 30 um plus multiples of 40 um, as the
integration notes state), ``--only power,ir`` gave::

    PASS  ir           2 of 2 items passed
    figures: ir_drop_pct=2.646 ir_drop_mv=18.522

==========================  ===========  ===========
figure                      first run    after
==========================  ===========  ===========
mutants caught, all         25 of 30     27 of 30
mutants caught, control     (passed)     16 of 20
static drop, worst rail     4.77%        2.65%
==========================  ===========  ===========

The whole sign-off then ran again with ``--record`` on the same layout, with
the bench and the feed points as they now stand (35 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=79.512 period_ns=1 setup_slack_ns=0.047464 hold_slack_ns=0.005634 ...
    SIGNOFF PASS ppe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout came from ``make layout`` on this revision's sources in a working
copy, and the own checks ran on that routed design, so this is not yet the
clean-checkout ``make signoff`` that the release asks for.

Own checks
----------

=============================================  ==============  =========
check                                          result          target
=============================================  ==============  =========
idle against full load, standard cells         11.1%           15%
quarter duty against full load                 35.4%           38%
flops behind clock gates                       95.5%           90%
SLVT share of cells                            6.4%            25%
scan shift through all 16 chains               16 of 16 pass
four-state reset simulation, RTL               pass
floorplan and scan targets                     pass
=============================================  ==============  =========

Power is standard-cell power at the typical corner with extracted wires,
without the 4,344 cells of the pass-through (its registers and the buffers
that serve it alone), over the steady phase of each bench run: 13.31 mW at full
load, 1.48 mW idle and 4.72 mW at quarter duty. The four-state simulation of
the synthesized netlist passes only with six registers of the core reset
handshake started at random values (``tests/xsim/netlist_seeds.txt``), because
that handshake is a loop through two synchronizers that no reset reaches.
Sign-off's gate-level runs from three random starts and from all ones pass.

Each own check was seen to fail on a planted fault. Holding seven datapath
clock gates open in the simulated placed netlist
(``tests/power/gates_open.sed``) gave 17.7% idle and 39.4% quarter duty, both
reported as FAIL. The four-state simulation reports an unknown ``cap_ready``
with the core reset cut and an unknown STATUS bit with the REFUSED reset
removed (``tests/xsim/``). The share, floorplan and scan checks fail on the
small bad layouts and netlists under ``tests/``, which CI runs.

Every figure that rests on the SRAM models is an estimate, since their timing
views are typical only and their power is the specification's per-macro
figure.

.. image:: images/r02_routed.png
