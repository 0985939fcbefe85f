r04: ECO 1 on the routed 1.0 layout, and the sign-off of both layouts
======================================================================

This run rebuilt 1.0 and the ECO from a clean clone of commit ``b2e092a``
with an empty ``build/``: ``make signoff SIGNOFF_FLAGS=--record`` ran the 1.0
flow, ``make eco1``, ``signoff run --record`` on ``signoff/ppe.toml`` and on
``signoff/ppe_eco1.toml``, and the own checks of both layouts beside them.
Both configurations ended in ``SIGNOFF PASS``, and the own checks passed.
The netlist and SPEF of the 1.0 layout came out byte for byte as in run r03
and release 1.0, and its figures did not move, so ``runs/signoff.csv`` gained
only the rows of ``ppe_eco1``.

The change
----------

Release 1.1 adds REVISION (0x0C, reads 1) and ACC_NEXT (0x0D) to the ring
node. A read of ACC_NEXT returns ACC_HI and, with READY set, starts the
readout of the next ACC word as a write of ACC_ADDR would. The RTL change is
``eco/eco1/rtl.patch`` (one file, ``ppe_ring_node.sv``) and the bench change
is ``eco/eco1/tb.patch``. Neither touches ``rtl/`` or ``tb/``, so ``make``
still rebuilds the 1.0 database.

The plan
--------

``make eco1`` patches a copy of the sources, synthesizes it, and compares the
new netlist with the netlist of the routed 1.0 database
(``scripts/eco_cones.py``). Registers are matched by name, clock gates by the
registers that they clock, and macro pins and ports by name. Every endpoint is
first simulated on 2,048 random words, and every endpoint whose cone reaches a
ring node register or a ring input is also proved with an SMT solver, since
random words miss a single register address among 256. Every net of the new
cones that equals a net of the database, by words and then by proof, is taken
from the database; the rest of the cone is added::

    endpoints compared: 12773; 0 differ by simulation; 519 in reach of the ring node proved, 44 of them differ
    new cones: 542 nets, 257 of them registers, ports or macro pins found by name, 205 others with a
      candidate of equal words in the database, 87 of those proved equal
    changed clock_gate gate of 7 registers (u_ring_node.readout_address[0] ...): clockgate$_5/ENA
    changed register u_cdc.readout_pending, u_cdc.readout_request, u_ring_node.ready, u_ring_node.refused,
      u_ring_node.readout_address[0..6], u_ring_node.middle_data[0..31]
    plan: 188 cells added, 154 removed, 44 pins rewired

Random words alone found no difference at all: the first trial compared 12,773
endpoints and called every one unchanged, because the new read cases need one
8-bit address and a matching node number. The proofs found the 44. A first
form of the matching took the first database net of equal words, which can be
a gate whose extra terms hold only in rare cases; it is now proved, with up to
six candidates a net.

The ECO's goals come from this plan, which was made before any ECO run: at
most 376 cells added (twice 188), none moved, at most 1,010 nets routed again
(twice the 505 nets of the plan), and ACC_NEXT cheaper than the 1.0 readout.
They were written into the configuration after the trial ECO run described
below, whose results did not change them.

The layout step
---------------

``eco/eco1/eco.tcl`` reads ``build/ppe/6_final.odb`` and the plan. It takes
out the fill, removes the 154 cells, adds the 188 and rewires the 44 pins. Each
new cell starts at the middle of the placed cells that it connects to, and
every other cell is locked while the new ones are legalized, so no 1.0 cell
moved; the largest move of a new cell was 3.5 um. The new cells lie between
x = 27 and 43 um and y = 157 and 184 um, beside the ring node in the
north-west corner (highlighted below). Only the 485 nets whose pins changed
lost their wires; incremental global routing and detailed routing then took
the router's markers from 117 to 0 in six passes, in 15 seconds. The final
stage placed the fill again and wrote the GDS and the views as for 1.0. The
scan chains, traced from the ECO's database, are those of 1.0, since the ECO
adds no flip-flop.

.. image:: images/r04_eco1_cells.png
   :width: 320

A trial of the same flow in a scratch build was signed off before this run.
It failed the frozen placement on the 154 removed cells, which
``make eco1-frozen`` now names under ``except`` in the configuration, and the
rebuilt check, because the 1.1 views were not yet committed. In the same trial
a view check run in the ECO's folder started the 1.0 stages there and
overwrote the ECO's netlist; every make in that folder now gets the ECO's RTL
list and treats its database as given.

Sign-off
--------

``signoff run signoff/ppe.toml --record`` (1.0)::

    PASS  rebuilt      7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/ppe_eco1.toml --record`` (1.1)::

    PASS  rebuilt      7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 154 changes
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: 62905 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    goals: cells_added 188 (at most 376), cells_moved 0 (at most 0), nets_rerouted 668 (at most 1010),
           readout_cycles_saved 4 (at least 1)
    drop/VDD : 2.2974 % (at most 3), 16.1 mV at u_work0_mem.u_macro (122.548, 19.104)
    drop/VSS : 2.2713 % (at most 3), 15.9 mV at u_work3_mem.u_macro (122.548, 173.04)
    SIGNOFF PASS ppe_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen table keeps the ports, pins, pin order, outline, clock tree and
placement of the start layout (``build/ppe/6_final.def``); all seven items
passed, and the only placement changes are the 154 removed cells. The
equivalence check compares the ECO's routed netlist with the synthesized
netlist of the patched RTL, and the rtl check with the patched RTL itself.

The worst setup and hold paths of the ECO's layout are those of 1.0, in the
butterfly and on a scan connection (``runs/r03_closure.rst``). The ECO's new
logic lies on ``ring_clk`` paths of 10 ns. At SS its tightest setup path, from
``u_ring_node.port_data[44]`` to the enable of the readout address's clock
gate, has 8.83 ns to spare, and its tightest hold path, from ``acc_high[31]``
to ``middle_data[31]``, 64.4 ps. The worst hold at SS is on the same path in
both layouts, from ``scan_in[14]`` to the scan input of
``u_ring_node.phase_start[6]``, and moved from 19.2 to 18.5 ps with the mean
arrival of ``ring_clk``, which the port budgets refer to (120.2 ps in 1.0,
120.5 ps in 1.1).

==============================  ==============  ==============
figure                          1.0 (r03, r04)  1.1 (r04)
==============================  ==============  ==============
setup WNS, SS                   +42.1 ps        +42.1 ps
hold WNS, FF                    +5.8 ps         +5.8 ps
hold WNS, SS                    +19.2 ps        +18.5 ps
static drop, VDD rows at 1.4    2.30%           2.30%
standard cells placed           65,758          65,792
standard-cell area              10,136 um2      10,139 um2
signal wire                     419,557 um      421,110 um
cells added, removed, moved                     188, 154, 0
cells resized                                   0
nets routed again                               668
router markers                  0               0
power at full load (sign-off)   80.2 mW         80.2 mW
mutants caught, all / control   26/30, 16/20    26/30, 16/20
readout, ring cycles a word     16              12 with ACC_NEXT
==============================  ==============  ==============

Own checks
----------

``make own-checks`` and ``make eco1-checks`` ran beside the sign-off and
passed. On the ECO's layout:

=============================================  ==============  =========
check                                          result          target
=============================================  ==============  =========
idle against full load, standard cells         11.9%           15%
quarter duty against full load                 36.1%           38%
flops behind clock gates                       95.5%           90%
SLVT share of cells                            3.5%            25%
scan shift through all 16 chains, ECO order    16 of 16 pass
four-state reset simulation, RTL and netlist   pass
engine clock gates closed while idle           pass, both
                                               loader plants
                                               reported
LEF against the layout and the GDS             pass
Liberty port budgets against the constraints   pass
floorplan, frozen outline and scan targets     pass
=============================================  ==============  =========

Power is at TT with the parasitics extracted from the final ECO layout:
13.76 mW at full load, 1.64 mW idle and 4.96 mW at quarter duty for standard
cells without the pass-through, and 49.8, 36.7 and 41.0 mW for the block with
the pass-through and the macros at the specification's 31 mW, as for 1.0.

The whole ``make signoff`` took 75 minutes on 15 cores: 6 for the 1.0 layout
and the ECO, 40 for the sign-off of 1.0 and 29 for that of the ECO, with the
own checks of both layouts running beside them. A CI dry run on a clean clone
of the same commit ran at the same time and passed 9 of 9 checks in 24
minutes.

.. image:: images/r04_eco1_routed.png
   :width: 260

Not run
-------

The drop was judged at the recorded offsets only (VDD rows at 1.4 um, VSS rows
at 32.5 um), the worst of 1.0's sweep; the supply grid and the cells' places
did not change, and the ECO's currents are within 0.01 mW of 1.0's, so the
sweep of ``make drop-offsets`` was not repeated on the ECO's layout.
