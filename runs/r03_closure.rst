r03: closure from a clean checkout on the frozen outline
========================================================

This run rebuilt the whole block from a clean clone of commit ``8a5d24d``
with an empty ``build/``: ``make signoff SIGNOFF_FLAGS=--record`` ran
synthesis, the layout and the hand-off views, then ``signoff run
signoff/ppe.toml --record`` and the project's own checks. It ended in
``SIGNOFF PASS`` with the die at the frozen 24,634 um2.

Changes since r02
-----------------

- The floorplan takes the frozen core outline (125.334 x 187.920 um) from
  ``flow/setup.tcl`` instead of sizing the die from the netlist, and the
  floorplan check fails when the die differs from it.
- The pass-through lost its reset. A neighbor's source that left reset one
  cycle before our synchronizer lost its first word (bench run ``pt_first``,
  0 of 19 first words passed on the old RTL), so the valid flags now follow
  ``pt_in_valid`` from the first edge, and ``pt_rst_n`` is gone from the
  ports, the constraints and the integration notes. This is an RTL change
  after freeze, made for review case S4.
- The core reset handshake now has a defined state after reset. The ring's
  acknowledge is cleared by the ring reset, and a synchronized ring reset
  releases the core's hold. The four-state simulation of the netlist passes
  without seeded registers, and the ``core_reset`` and ``ring_reset`` runs
  pass as before.
- The supply grid is stronger at the south and north edges and over the
  macros, so that the drop stays within its limit wherever the chip's M8 rows
  fall (below).

Drop at every offset of the chip's rows
---------------------------------------

A chip places its M8 rows to suit itself, so up to 40 um of core at the
south and north edges can hang from a single row. In r02 the drop was 2.65%
only with the rows at the offsets that the integration notes assumed. We
swept the rows of each net across their 40 um pitch in 2.5 um steps, with the
sign-off's solver script and the cell currents of its workload run on the new
layout, over two layouts of the current RTL and outline: one with the r02 grid
and one with the new grid.

================  ==============  ==============  ==============  ==============
rows above the    r02 grid, VDD   r02 grid, VSS   r03 grid, VDD   r03 grid, VSS
south edge (um)
================  ==============  ==============  ==============  ==============
0.0               5.51%           4.68%           2.18%           1.92%
2.5               3.52%           3.33%           1.38%           1.30%
7.5               2.54%           2.37%           0.90%           0.85%
12.5              1.71%           1.82%           0.57%           0.68%
22.5              1.91%           1.93%           0.61%           0.70%
30.0              2.41%           2.65%           0.79%           1.05%
32.5              4.73%           4.58%           2.09%           2.27%
37.5              4.80%           3.98%           1.82%           1.68%
================  ==============  ==============  ==============  ==============

The drop map put the worst points at the WORK macros on the east edge and in
the cells of the south-east and north-east corners, along the M7 straps that
carry their current to the first row. Three changes went into one run:

- M6 is 0.544 um wide instead of 0.288 um within 40 um of the south and
  north edges, so that a corner macro's current spreads over more M7 straps.
- Each 8.64 um M7 pitch over a macro column, and over two pitches of cells
  beside the WORK macros, carries three more strap pairs.
- The macro grids' M5 straps are 0.984 um wide instead of 0.12 um, nearly
  solid over the macros' M4 rails.

The extra metal raised the global router's first overflow from 1,587 to 2,858
tracks, which it cleared, and cost 8.7 ps of setup slack in the flow's own
timing at SS (+42.3 ps with the old grid, +33.6 ps with the new). ``make drop-offsets`` then ran sign-off's drop check at four
offsets::

     VDD rows  VSS rows   VDD drop  VSS drop
          2.5      22.5     1.375%    0.698%
         12.5      32.5     0.568%    2.271%
         22.5       2.5     0.615%    1.301%
         32.5      12.5     2.093%    0.678%

The finer sweep found the worst drop with the VDD rows at 1.4 um, where the
first row falls just below the ends of the straps and the next is 41.4 um up,
and with the VSS rows at 5.0 um. The recorded run uses those rows, and its VDD
figure, 2.30%, is the block's worst.

Two rows of the sweep are left out of the table. With the rows at 5.0 um and
at 17.5 um our sweep gave 2.06% to 3.47%, against 0.6% with the rows 0.25 um
to either side. Sign-off's own runs at those rows gave 0.608% on VDD and
0.694% on VSS at 17.5 um (``make drop-offsets DROP_OFFSETS="17.5 37.5"``) and
1.08% on VSS at 5.0 um (the recorded run), so the fault lies in how our sweep
script placed those feed points, not in the grid. VSS's worst is therefore
2.27% with its rows at 32.5 um, and after this run the configuration's VSS
rows moved there::

     VDD rows  VSS rows   VDD drop  VSS drop
         17.5      37.5     0.608%    1.681%
         37.5      17.5     1.819%    0.694%

Sign-off
--------

``signoff run signoff/ppe.toml --record`` took 42 minutes::

    PASS  rebuilt      7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: 62901 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... die_area_um2=24634 ... power_mw=80.191 period_ns=1 setup_slack_ns=0.042148 hold_slack_ns=0.005799 ...
    SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The three worst setup paths at SS in ``func`` all start at one operand
register of lane 0 and end in the low half of the butterfly's real product,
through a carry-save multiplier of 11 full adders. The register drives 20
loads behind an inverter with 21 more::

    Startpoint: g_lane[0].u_lane.operand_b_q[0]$_DFF_P_
    Endpoint: g_lane[0].u_lane.u_butterfly.re_re_low_q[19]$_DFF_P_
       20   16.8474    0.1190    0.1197    0.4051 ^ g_lane[0].u_lane.operand_b_q[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       21   14.4608    0.0849    0.0540    0.4591 v _070401_/Y (INVx2_ASAP7_75t_SL)
        1    1.5102    0.0592    0.0689    0.5962 v _083869_/SN (FAx1_ASAP7_75t_L)
     ...
        1    0.5978    0.0119    0.0226    1.1768 ^ _109355_/Y (XOR2x2_ASAP7_75t_SL)
                                          1.1769   data arrival time
                               -0.0300    1.2179   clock uncertainty
                                0.0236    1.2416   clock reconvergence pessimism
                               -0.0225    1.2190   library setup time
                                          0.0421   slack (MET)

    0.0421  operand_b_q[0] -> u_butterfly.re_re_low_q[19]
    0.0455  operand_b_q[0] -> u_butterfly.re_im_low_q[19]
    0.0483  operand_b_q[0] -> u_butterfly.re_re_low_q[17]

The worst hold path at FF is the same in ``func`` and ``shift``: a scan
connection from one butterfly register straight into the scan input of the
next, with 5.8 ps to spare after 10 ps of uncertainty::

    Startpoint: g_lane[1].u_lane.u_butterfly.a_delay[71]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_butterfly.twiddled_im_q[10]$_DFF_P_
        2    1.3587    0.0146    0.0293    0.1775 v .../a_delay[71]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                      0.0146    0.0001    0.1776 v .../twiddled_im_q[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                0.0100    0.1812   clock uncertainty
                                0.0051    0.1718   library hold time
                                          0.0058   slack (MET)

The worst slew is 225 ps at SS against 320 ps, at the input of a first-stage
pass-through register (``u_passthru.g_group[9].stage1_data[23]``) that the
placer put 66 um from the west edge, at the end of a long wire from its pin. The worst capacitance is
12.0 fF against 23.0 fF, on an input buffer (``input3285``).

Global routing ended without overflow::

    [INFO GRT-9038] Overflow of the first routes: 2858 tracks on 1579 gcell edges, 318 edges short of tracks.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4              511038        191245           37.42%             0 /  0 /  0
    M6              344923        121365           35.19%             0 /  0 /  0
    Total          2763158        735137           26.60%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (29.6, 62.7) (31.9, 65.0) um: 83% of what detailed routing can fill

Detailed routing converged from 5,190 markers to 0 in six passes.

The drop's worst points, with the VDD rows at 1.4 um and the VSS rows at
5.0 um::

    drop/VDD : 2.2974 % (at most 3), 16.1 mV at u_work0_mem.u_macro (122.548, 19.104)
               12.4 mV at FILLER_6_2099 (114.804, 4.050)
    drop/VSS : 1.0793 % (at most 3), 7.55 mV at u_acc_mem.u_macro (9.764, 178.896)
               5.06 mV at u_work1_mem.u_macro (122.548, 139.440)

VDD is limited by WORK0 in the south-east corner, 22 um below the first row,
whose current runs down the M7 straps above it and the cells beside it.

==========================  ==============  ==============
figure                      r02             r03
==========================  ==============  ==============
setup WNS, SS               +47.5 ps        +42.1 ps
hold WNS, FF                +5.6 ps         +5.8 ps
static drop, worst rail     2.65% (rows as  2.30% (worst
                            assumed)        offset)
standard-cell area          10,051 um2      10,136 um2
signal wire                 415,679 um      419,557 um
power at full load          79.5 mW         80.2 mW
mutants caught, all         27 of 30        26 of 30
==========================  ==============  ==============

Own checks
----------

``make own-checks`` ran on the same routed design and passed:

=============================================  ==============  =========
check                                          result          target
=============================================  ==============  =========
idle against full load, standard cells         11.9%           15%
quarter duty against full load                 36.1%           38%
flops behind clock gates                       95.5%           90%
SLVT share of cells                            3.5%            25%
scan shift through all 16 chains               16 of 16 pass
four-state reset simulation, RTL and netlist   pass, no seeds
LEF against the layout and the GDS             pass
Liberty port budgets against the constraints   pass
floorplan, frozen outline and scan targets     pass
=============================================  ==============  =========

Power is at TT with the parasitics extracted from the routed layout. Standard
cells without the 4,438 cells of the pass-through drew 13.76 mW at full load
(1.0 to 72.3 us of the ``workload`` run), 1.64 mW idle (2.0 to 21.0 us of the
``idle`` run) and 4.96 mW at quarter duty (78.7 to 343.5 us of the ``quarter``
run). With the pass-through and the macros at the specification's 31 mW, the
block draws 49.8, 36.7 and 41.0 mW.

The whole ``make signoff`` took 63 minutes on 15 cores: 3 for the layout, 42
for the sign-off and 18 for the own checks.

Not run or not checked
----------------------

- Signoff's frozen check has nothing to judge, because the configuration
  freezes no layer; the outline is held by the floorplan check.
- The sweep's figures at rows of 5.0 and 17.5 um are left out as described
  above; sign-off's runs at those rows replace them.
- The GDS, the netlist and the SPEF are built, not committed. The netlist
  (``views/ppe.v``) has 8,469,796 bytes, SHA-256 ``9985beab062b6f5c...``, the
  same as in the working build. The GDS (105,286,958 bytes) differs from the
  working build's only in the time stamps of its library and structure
  headers. The SPEF is the same at every corner, because one set of RC rules
  serves them all.

.. image:: images/r03_routed.png
   :width: 520
