Integration notes
=================

``ppe`` is one flat hard macro of 128.142 x 192.240 um on ASAP7, clocked at
1.0 GHz on ``core_clk`` and 100 MHz on ``ring_clk``. We hand it over as the GDS,
a LEF abstract, Liberty models at SS, TT and FF, the SDC of both modes, the
gate-level netlist and the SPEF. ``make views`` writes all of them into the
build, and ``make views-commit`` copies the LEF, the Liberty files, the SDC
and the scan order into ``views/`` in the repository. The netlist, GDS and SPEF stay in the build,
and the release record gives their size and SHA-256.

These notes cover what the chip must provide and what it can rely on. The
ports and registers are defined in the Conesus-PPE interface (section Ports),
and the numbers that verification needs come from the Conesus-PPE
specification.

Hand-off views
--------------

==============================  ===========================================================
file                            content
==============================  ===========================================================
``views/ppe.lef``               abstract: size, pins, and every layer from M1 to M7 blocked
                                over the whole die
``views/ppe_SS.lib``            timing model at SS (0.63 V, 100 C)
``views/ppe_TT.lib``            timing model at TT
``views/ppe_FF.lib``            timing model at FF
``views/ppe_func.sdc``          functional constraints as the layout resolves them
``views/ppe_shift.sdc``         scan shift constraints as the layout resolves them
``views/ppe_scan_order.txt``    every scan chain's flip-flops in order, from ``scan_in``
                                to ``scan_out``
==============================  ===========================================================

Each model is written in a session with that corner alone, from the
functional SDC without driving cells, so no driver delay is counted into its
arcs. Its setup and hold constraints already hold the block's 5% derates, while
its clock-to-output arcs do not, so the chip's own derates must be applied to
the model's delays as to any cell's. On ``pt_out_valid`` at SS the model of run r11
gives 379.2 to 398.9 ps from the clock pin, within the 450 ps that the block's
port budget allows.

In both SDC files the port delays refer to the register whose clock arrival
is nearest the mean (``-reference_pin``), and the ports have the BUFx4 driver
and 4 fF load that sign-off used.

Pins
----

Signal pins sit on M5 at the north and south edges and on M6 at the west and
east edges. The LEF gives the box of every pin.

======  =====  ==========================================================
edge    layer  pins
======  =====  ==========================================================
west    M6     ``pt_in_data[511:0]``, ``pt_in_valid``
east    M6     ``pt_out_data[511:0]``, ``pt_out_valid``
south   M5     ``cap_valid``, ``cap_data[63:0]``, ``cap_ready``,
               ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
               ``scan_in[15:0]``, ``scan_out[15:0]``
north   M5     ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
               ``ring_in_data[47:0]``, ``ring_in_id[5:0]``,
               ``ring_out_valid``, ``ring_out_data[47:0]``, ``done``
supply  M7     ``VDD``, ``VSS`` (see Supplies)
======  =====  ==========================================================

The pass-through pins spread over the whole height of the west and east
edges. Bit ``i`` of ``pt_in_data`` and bit ``i`` of ``pt_out_data`` are at the
same height, so the neighbor's bus runs straight across the block.
``pt_in_valid`` and ``pt_out_valid`` are at mid-height, because
``pt_in_valid`` feeds the clock gates of the first stage along the whole west
edge. The capture, core clock, reset and test pins sit along the south edge,
and the ring pins with ``done`` in a group near the west end of the north
edge.

Supplies
--------

The block uses M1 to M7. Its supply pins are vertical M7 straps over the
height of the core, 0.544 um wide, in VDD and VSS pairs every 8.64 um. Over the
macro columns, and over two pitches of cells beside the WORK macros, each
pitch holds three more pairs, so the pairs there repeat every 2.16 um. The LEF gives the position of every
strap.

M8 and M9 belong to the chip. The chip must run horizontal M8 straps of each
net at a pitch of at most 40 um over the block, at any offset from its edge,
with vias at every crossing with our M7 straps of the same net.

The static drop limit of 3% per rail covers the whole path from the bumps to
the cells, so the chip's share and the block's share together must stay
within it. With the M8 grid above, the block's own share at its workload is
16.2 mV, 2.32% of the supply, which leaves 0.68% to the chip's grid. This is
sign-off's figure in run r11 at the recorded worst rows of the chip's grid,
whose offsets were last swept in run r03. A sparser M8 grid raises the
block's share.

Clocks
------

The two clocks are asynchronous. Every crossing between them goes through the
synchronizers and handshakes of the Conesus-PPE specification (section Clock
domain crossings), so the chip need not relate them.

============  =======  ========  ===================  ==========================
clock         func     shift     uncertainty          insertion, mean (SS / TT /
              period   period    setup / hold         FF)
============  =======  ========  ===================  ==========================
``core_clk``  1.0 ns   10 ns     30 / 10 ps           261.4 / 193.7 / 155.1 ps
``ring_clk``  10 ns    10 ns     300 / 10 ps          113.3 / 83.1 / 65.8 ps
============  =======  ========  ===================  ==========================

The mean insertion at SS, TT and FF is measured by
``scripts/clock_insertion.tcl`` with extracted wires on the final layout of
release 1.1 in run r11, whose clock tree is 1.0's (the mean over all
registers). The models carry the earliest and latest arrival as
``min_clock_tree_path`` and ``max_clock_tree_path``. The measurement times the
clock pin behind a BUFx4, as sign-off does, while the models count no driver,
so their midpoints read less at SS, 257.4 ps on ``core_clk`` and 103.2 ps on
``ring_clk``.

Resets
------

Both resets are asynchronous at the pin, active low, and must be held low for
at least 8 cycles of their own clock. Each is synchronized by two flip-flops of
its own domain, and the logic resets synchronously from the synchronizer
output. Inside the block a reset pin reaches its synchronizer within 1.0 ns in
the functional mode and 5.0 ns in shift, and its hold is not checked.

==============  ==========  =====================================================================
reset           clock       recovery
==============  ==========  =====================================================================
``core_rst_n``  core_clk    The core stays in reset until the ring node has acknowledged the
                            reset through a synchronizer, or at once if the ring node is itself
                            in reset. It leaves reset within 4 ``ring_clk`` and 4 ``core_clk``
                            cycles after the pin rises, and CORE_READY reads 1 within 7
                            ``ring_clk`` cycles and 4 ``core_clk`` cycles after it rises. A run
                            in progress is aborted, and ``cap_ready`` is low from the second
                            ``core_clk`` edge after the pin falls.
``ring_rst_n``  ring_clk    The node is out of reset from the third ``ring_clk`` edge after the
                            pin rises. Flits sampled on the first two edges are dropped. A run in
                            progress continues, and ``done`` still rises at its end. The
                            configuration lock stays held while the run goes on.
==============  ==========  =====================================================================

``test_mode`` bypasses both synchronizers and must be low in the functional
mode. Neither reset reaches the pass-through.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, with 0 ps
as the minimum (hold) delay of every port.

======================================================  ==========  ============  ============
ports                                                   clock       func          shift
======================================================  ==========  ============  ============
``cap_valid``, ``cap_data``, ``cap_ready``              core_clk    400 ps        4.0 ns
``pt_in_valid``, ``pt_in_data``                         core_clk    550 ps        4.0 ns
``pt_out_valid``, ``pt_out_data``                       core_clk    550 ps        4.0 ns
``done``                                                core_clk    450 ps        4.0 ns
``scan_in[13:0]``, ``scan_out[13:0]``                   core_clk    500 ps        4.0 ns
``ring_in_*``, ``ring_out_*``                           ring_clk    4.0 ns        4.0 ns
``scan_in[15:14]``, ``scan_out[15:14]``                 ring_clk    4.0 ns        4.0 ns
======================================================  ==========  ============  ============

``done``, ``pt_out_*`` and ``ring_out_*`` come straight from flip-flops, and
``cap_ready`` is a flip-flop ANDed with the inverted synchronized core reset.
``cap_data`` and ``ring_in_*`` are registered at the port.
``ring_in_id`` is static. ``scripts/check_view_timing.py`` compares every
port's timing in the three models with these budgets (``make view-checks``).

Pass-through bus
----------------

The two register stages of the neighbor's 512-bit bus are the neighbor's. They
are in this netlist and share ``core_clk`` and the scan chains with the engine,
and nothing else. A word sampled with ``pt_in_valid`` high on edge ``n``
appears on ``pt_out_data`` with ``pt_out_valid`` high after edge ``n + 1``, two
cycles after the neighbor launched it.

The stages have no reset. A core reset, a ring reset or ABORT never touches
the bus, and the neighbor's source may leave its own reset on any edge. After
power-up ``pt_out_valid`` is known from the second edge with ``pt_in_valid``
low, and ``pt_out_data`` is undefined until the first valid word has passed.

At both edges the budget is 550 ps from the mean clock arrival. The neighbor
must drive the west pins within 550 ps of that arrival, and the block then
needs the other 450 ps of the cycle. The block drives the east pins within
450 ps, which leaves 550 ps to the neighbor's next stage.

Register ring
-------------

The node is addressed by the static input ``ring_in_id``. Every flit is passed
on two ``ring_clk`` cycles after it is sampled, in order and one per cycle. The
flit format, the operations and the registers are given in the Conesus-PPE
interface (sections Ring flit and Registers). After ``ring_rst_n`` rises, the
ring master must wait three ``ring_clk`` cycles before it sends a flit to this
node.

Scan
----

Scan is full, with 16 chains. A chain is shifted at 100 MHz with ``scan_en``
and ``test_mode`` high, in from ``scan_in[n]`` and out at ``scan_out[n]``.

==========  ============  ====================
chains      clock         length (flip-flops)
==========  ============  ====================
0 to 13     ``core_clk``  771 or 772
14 and 15   ``ring_clk``  185
==========  ============  ====================

Every scan flip-flop passes on its inverted output, so a chain of odd length
delivers its input inverted. No chain mixes clocks or ends on the first stage
of a synchronizer. The order file ``views/ppe_scan_order.txt`` lists the
flip-flops of every chain in order from ``scan_in`` to ``scan_out``, and the
chain report of the layout (``reports/scan_chains.txt`` in the build) gives
each chain's clock, length, parity and its first and last flip-flop.

Power
-----

We give the power of three bench runs on the final netlist, at the TT corner
with the parasitics extracted from the routed layout (``6_route.spef``).
Standard cells exclude the pass-through. The macros are counted at the
specification's figures: 4 mW for CAP, ACC and each WORK macro, and 7 mW for
SPEC, 31 mW in all, in every run.

==========  ================  =============  ===============  =======  ===========
run         activity window   standard       pass-through     macros   block
            (us)              cells (mW)     (mW)             (mW)     (mW)
==========  ================  =============  ===============  =======  ===========
workload    1.0 to 72.3       13.45          4.87             31       49.3
idle        2.0 to 21.0       1.50           3.89             31       36.4
quarter     78.7 to 343.5     4.77           4.87             31       40.6
==========  ================  =============  ===============  =======  ===========

The three runs are the bench's ``workload``, ``idle`` and ``quarter`` tests.
The activity of the full load and of quarter duty is recorded over the whole
run, from the first rise of ``cap_ready`` to ``done``, and that of idle from
2.0 to 21.0 us, inside the bench's idle period (``idle_start_ns`` to
``idle_end_ns`` of its ``FIGURE`` lines). ``make power`` prints these figures
and writes them to ``reports/power.json`` in the build. The figures are those
of run r11. For standard cells alone, idle is 11.1% and quarter duty 35.4% of
the full load, against limits of 15% and 38%.

The sign-off's own power check gives 79.7 mW over the workload's steady phase
(5.6 to 70.2 us) at TT in run r11. It counts 61.5 mW for the macros, from
their Liberty models together with the specification's figures, where the
table above counts 31 mW. The drop figures under Supplies rest on the higher
figure.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of 1.0. It adds two
read-only registers to the ring node, REVISION at 0x0C (reads 1) and ACC_NEXT
at 0x0D, and changes nothing else that the chip sees: the ports, pins, outline,
supplies, clock tree and the place of every kept cell are those of 1.0. The
Conesus-PPE interface (section Registers) gives the 1.1 register map.

Software tells the releases apart by REVISION, which reads 0 in 1.0. With
ACC_NEXT the host reads ACC as follows:

#. Write ACC_ADDR with the first word's address.
#. For each word, poll ACC_ADDR until READY is 1, then read ACC_LO, then
   read ACC_NEXT, which returns ACC_HI and starts the readout of the next
   address (modulo 128).
#. Read the last word of a group with ACC_HI instead, so that no readout is
   left pending, and write ACC_ADDR only after READY is 1.

If the response to an ACC_NEXT read of word ``a`` is lost, the host waits for
READY and writes ``a`` to ACC_ADDR again.
With one request outstanding at a time and no other
ring traffic, a word costs three ring transactions and 12 ring cycles with
ACC_NEXT, against four transactions and 16 cycles with the 1.0 sequence
(bench figures of the ``workload`` run).

The 1.1 views stand in ``views/1.1/`` beside those of 1.0, written by
``make eco1-views-commit``. The LEF and both SDC files are byte for byte those
of 1.0. The Liberty models are written again from the ECO's layout, so their
table indexes and values differ slightly from those of 1.0. In run r11 the
port timing they give is 1.0's to a few tenths of a picosecond
(``pt_out_valid`` at SS is 379.2 to 398.9 ps in both), except at ``done`` and
``scan_out[15:14]``. Their clock-to-output delays at SS are 384.4 to 407.3 ps
and 305.9 to 318.6 ps, against 378.9 to 400.8 ps and 297.2 to 314.3 ps in
1.0. The scan order is traced from the ECO's
database. The ECO adds no flip-flop, so every chain, its length and its order
are those of 1.0, and only the file's first line differs.

Speed grade at 1.1 GHz
----------------------

The grade ``ppe_1100`` runs release 1.1's function with ``core_clk`` at
909 ps and replaces 1.1 in the same place of the chip. Its die, pins, pin
layers, pin order and M7 supply pins are those of 1.1, and its LEF
(``views/1100/ppe.lef``) is byte for byte 1.1's, although placement, clock
tree and routing are new. REVISION reads 1 as in 1.1, so
software cannot tell the grade from 1.1 and needs no change.

A chip that swaps 1.1 for the grade must redo the following.

- Time the block with the grade's views in ``views/1100``: Liberty at SS, TT
  and FF for ``func`` at 909 ps, and for the first time Liberty models of the
  ``shift`` mode (``ppe_shift_SS.lib`` and the others), both SDC files and the
  scan order. As in 1.0 and 1.1, the clock-to-output arcs carry no derate,
  and the chip applies its own.
- Time the core clock at 909 ps to the pass-through's neighbors. The port
  budgets stay in absolute time (capture 400 ps, bus 550 ps in and out, done
  450 ps, ring 4.0 ns), so the chip's side of each port path keeps its
  budget but the block's side has 91 ps less.
- Check hold again at the ports whose margin in the grade's FF view is below
  1.1's (table below). The mean insertion moved by at most 3.9 ps, within
  the 10 ps that the chip's balance allows.
- Provide the same M8 grid as for 1.0 (each net every 40 um at any offset).
  The block's share of the drop is 2.2% at 1.1 GHz, because the chip's grid
  takes about 0.77% there.

The mean insertion at the registers of each clock, measured on both final
layouts with extracted wires by ``scripts/clock_insertion.tcl`` (run r11):

============  ======  ========  ==========  ===============
clock         corner  1.1 (ps)  grade (ps)  difference (ps)
============  ======  ========  ==========  ===============
``core_clk``  SS      261.4     257.5       -3.9
``core_clk``  TT      193.7     190.2       -3.5
``core_clk``  FF      155.1     152.0       -3.1
``ring_clk``  SS      113.3     114.1       +0.7
``ring_clk``  TT      83.1      84.0        +0.9
``ring_clk``  FF      65.8      66.8        +1.0
============  ======  ========  ==========  ===============

The hold margin at FF in run r11 of each port whose margin is smaller in the
grade than in 1.1, as ``scripts/check_view_timing.py`` reads it from the FF
views with a 0 ps minimum delay at the chip's side. The chip must time these
ports again. At ``pt_in_data`` the margin grew from 10.4 to 13.1 ps.

===================  ===========  =============
port                 1.1 (ps)     grade (ps)
===================  ===========  =============
``cap_valid``        41.9         37.6
``done``             39.9         35.6
``pt_in_valid``      31.3         28.8
``pt_out_data``      34.5         17.6
``pt_out_valid``     30.3         19.7
``ring_in_valid``    16.2         13.9
``ring_out_data``    34.8         31.3
``ring_out_valid``   35.4         30.3
``scan_out[0:13]``   28.3         24.3
===================  ===========  =============

The grade's standard cells without the pass-through draw 15.13 mW at full
load, 1.80 mW idle (11.9%) and 5.44 mW at quarter duty (36.0%), at TT from
the bench at 0.910 ns, and the whole block 55.1 mW at full load with the
macros at 4.4 and 7.7 mW (run r11). Sign-off gives its drop as 1.92% on VDD
and 1.83% on VSS in run r11, at the recorded worst rows of the chip's grid,
whose offsets were last swept in run r07. The views stand in
``views/1100``, written by ``make grade-views-commit``.

Four-lane derivative
--------------------

``ppe_l4`` is release 1.1's function and register map with ``LANES`` = 4, at
the same clocks, in an outline of its own with spare cells for metal-only
fixes. A step takes 1,247 cycles, against 2,081 at 2 lanes. It is a new part
with its own LEF, not a drop-in for 1.x, so the chip places, routes and times
it as a new macro. REVISION reads 1 as in 1.1, and software tells the parts
apart by the lane field of the ID register ([7:0], Conesus-PPE interface,
section Registers), which reads 4. ID reads 0x50504504, against 0x50504502
in 1.x.

The views stand in ``views/l4/``, written by ``make l4-views-commit``: the
LEF, Liberty of both modes at SS, TT and FF (``ppe_SS.lib`` and
``ppe_shift_SS.lib`` and the others), both SDC files, the scan order and the
spare cell list ``ppe_spares.txt``. The resets, the port budgets, the
pass-through's latency and the register ring are those of 1.x.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 132.462 x 198.720 um with a core of 129.654 x 194.400 um. The LEF
has the same 1,237 pins as 1.1, with the same names, directions, layers and
edges (see Pins). M1 to M7 are blocked over the whole die. The pins were
placed again for the new outline, so their positions differ:

=======================================  ======================  ======================
item                                     1.x                     derivative
=======================================  ======================  ======================
die                                      128.142 x 192.240 um    132.462 x 198.720 um
``pt_in_data``, ``pt_out_data``          y 2.304 to 189.344 um   y 2.240 to 195.104 um
``pt_in_valid``, ``pt_out_valid``        y 96.128 um             y 99.712 um
north pins (ring and ``done``)           x 31.1 to 51.4 um       x 35.6 to 60.9 um
south pins                               x 13.0 to 121.7 um      x 9.5 to 125.5 um
pin order along the north and south      1.0's                   new
=======================================  ======================  ======================

Bit ``i`` of ``pt_in_data`` and of ``pt_out_data`` still sit at the same
height, in 1.0's bit order along the west and east edges.

Supplies and drop
~~~~~~~~~~~~~~~~~

The M7 supply pins are straps of 0.544 um at the same x positions as in 1.x,
over the taller core (y 2.151 to 196.569 um). The chip must provide the same
M8 grid as for 1.x (each net every 40 um at any offset, with vias at every
crossing with our M7 straps of the same net). Four lanes draw about 1.1 to
1.15 times 1.0's current through that grid, so the chip's share grows beyond
0.68%, and the block keeps 2.2% per rail. Sign-off gives its drop as 1.835%
on VDD and 1.957% on VSS in run r11, at the recorded worst rows of the chip's
grid, with the VDD rows 1.4 um and the VSS rows 12.5 um above the south edge.
The offsets were last swept in run r08.

Clocks and power
~~~~~~~~~~~~~~~~

Periods and uncertainties are those of 1.x. The mean insertion at the
registers of each clock, measured on the derivative's final layout with
extracted wires by ``scripts/clock_insertion.tcl`` (run r11):

============  ========  ========  ========
clock         SS (ps)   TT (ps)   FF (ps)
============  ========  ========  ========
``core_clk``  240.7     175.3     138.1
``ring_clk``  104.4     76.6      60.6
============  ========  ========  ========

The 170 spare flops sit behind gates whose enable is tied low, take no edge
in the functional mode and are counted apart.

At TT, with the final layout's parasitics, the macros at 31 mW as in 1.x and
the idle window taken from the bench's own idle figures, the three activity
runs give 18.91 mW of standard cells at full load, 1.87 mW idle (9.9%) and 6.54 mW at quarter duty (34.6%). With the pass-through and the macros the block takes 54.9, 36.9 and 42.5 mW (run r11).

Scan has 16 chains as in 1.x. Chains 0 to 13 on ``core_clk`` hold 861 or 862
flip-flops, the spare flops among them, and chains 14 and 15 on ``ring_clk``
hold 185.

Spare cells
~~~~~~~~~~~

The derivative holds 85 islands of spare cells on a grid over the
standard-cell area, 1,275 cells in all, for a chip's metal-only fix. Every
island has the same 15 cells:

=====  ===================  =====  ==============================================
role   cell                 count  connection
=====  ===================  =====  ==============================================
tie    TIELOx1              1      drives the island's low net
nand2  NAND2x1              2      inputs low, output open
nor2   NOR2x1               2      inputs low, output open
inv    INVx2                2      input low, output open
buf    BUFx2                2      input low, output open
xor2   XOR2x1               1      inputs low, output open
aoi22  AOI22x1              1      inputs low, output open
oai22  OAI22x1              1      inputs low, output open
icg    ICGx1                1      CLK on ``core_clk``, ENA low, SE on
                                   ``scan_en``
flop   SDFHx1               2      CLK from the island's gate, D low, SE on
                                   ``scan_en``, SI and QN in a scan chain
=====  ===================  =====  ==============================================

A cell is named ``spare_<island>_<role>``, where the island is
``r<row>c<column>`` of the grid and a role with two cells takes an index
(``spare_r00c02_nand20``, ``spare_r00c02_flop1``). "Low" is the island's net
``spare_<island>_low`` from its TIELO. ``views/l4/ppe_spares.txt`` lists every
spare cell with its cell, location in um and orientation.

A metal-only fix uses a logic cell by cutting the inputs it needs from the
low net, connecting them to the fix's nets, and connecting the open output to
its loads. Using a spare flop also means cutting its island's ICG enable from
the low net and driving it from the fix, because the gate otherwise never
clocks in the functional mode. Both flops of the island share that gate, so
an unused one loads its tied D whenever the gate opens. SE stays on
``scan_en`` and the gate's test enable opens it in shift, so scan still
reaches the flop, and the chains keep their order and length.

Sign-off's functional constraints hold every spare flop's output constant,
since its gate stays closed, and its shift constraints take every spare
gate's output as free. The functional views (``ppe_func.sdc`` and the
Liberty models) are written with the spare gates' enables free instead, so
that the model keeps an arc at every scan port, including the chains that
start or end on a spare flop. A fix that uses a spare flop must take it out
of the functional line before the block is timed again.

Release 2.1
-----------

Release 2.1 is a metal-only revision of the routed 2.0 layout, level
``ppe_l4_eco2``. Every cell of 2.0, fill, taps and spares included, is the same
cell in the same place, and only metal and via shapes on M1 to M4 changed.
A chip takes it with new masks of those layers alone:

=========  ==========================================  ===========================
mask       content                                     shapes only in 2.0 / 2.1
=========  ==========================================  ===========================
M1, V1     pin access of the rewired cells             44 / 54 each
M2         wires                                       220 / 216
V2         vias                                        70 / 66
M3         wires                                       152 / 320
V3         vias                                        15 / 127
M4         wires                                       24 / 202
=========  ==========================================  ===========================

No base layer, no wire or via above M4, no pin and no supply shape differs
(``scripts/gds_layers.py`` on the two GDS files, run r11).

Two things change in the ring node (Conesus-PPE interface, section Registers):

- REVISION reads 2, against 1 in 2.0. ID still reads 0x50504504, so software
  tells 2.1 from 2.0 by REVISION and the four-lane parts from 1.x by ID.
- A read of ACC_NEXT while READY is 0 sets REFUSED. It still returns ACC_HI
  and starts nothing. A host that clears REFUSED with a STATUS write in the
  next flit finds it clear, since the node takes one flit a cycle.

Every other register, the ports, the resets, the clocks and the scan chains
behave as in 2.0. The views stand in ``views/2.1/``, written by
``make eco2-views-commit``. The LEF, both SDC files and the scan order are
byte for byte those of 2.0, so the chip's floorplan and routing to the block
stay as they are. The Liberty models differ from 2.0's in the last digit of a
few table indices, and the spare list ``ppe_spares.txt`` leaves out the ten
spares that 2.1 uses.

The change took ten spare gates in three islands of the top row, beside the
ring node:

=======================  ======  ============================================
island                   used    function
=======================  ======  ============================================
``r12c03``               8       both NAND2, one NOR2, both INV, AOI22, OAI22:
                                 the early ACC_NEXT read and the REVISION
                                 read's bit 0
``r12c04``               1       one NAND2: the REVISION address decode
``r12c02``               2       one INV, OAI22: the REVISION read's bit 1
=======================  ======  ============================================

The changed paths are ring-to-ring at 10 ns. Through the spares the least
setup margin is 9.08 ns at SS and the least hold margin 42.3 ps at FF (run
r09), and every other path keeps 2.0's cells and margins. The mean insertion
of each clock is within 0.1 ps of 2.0's at SS, TT and FF
(``make eco2-insertion``, run r11), and the port budgets and the drop are
2.0's.

85 islands with 1,265 spare cells are left. Island ``r12c03`` has one NOR2,
both BUF, the XOR2, its clock gate and both flops left; its other logic cells
are in use.

Deeper-accumulator derivative (3.0)
-----------------------------------

``ppe_s128`` is release 2.1's function at ``LANES`` = 4 with up to 128 steps a
block and ACC in a 256x64 macro, at the same clocks, in an outline of its own
with spare cells. It is a new part with its own LEF, not a drop-in for 2.x.
The views stand in ``views/s128/``, written by ``make s128-views-commit``, in
the same set as those of 2.0: the LEF, Liberty of both modes at SS, TT and FF,
both SDC files, the scan order and the spare list. The resets, the port
budgets, the pass-through's latency and the register ring are those of 2.x.

Software sees these changes (Conesus-PPE interface, section Release 3.0):

- NUM_STEPS takes 1 to 128 in [7:0]. A write of 0 or of 129 and above is
  refused with REFUSED set, as before.
- ACC holds 256 words. Step ``s`` has its real sum at ``{s[6], 0, s[5:0]}``
  and its imaginary sum at ``{s[6], 1, s[5:0]}``, so steps 0 to 63 sit at 2.x's
  addresses and steps 64 to 127 at ``128 + s - 64`` and ``192 + s - 64``.
  ACC_ADDR takes 8 bits, and ACC_NEXT steps modulo 256.
- The STATUS step field is [14:8].
- REVISION reads 3, and ID reads 0x50504504 as in 2.x.

A block of 128 steps takes about twice the time of one of 64, since a step
still takes 1,247 cycles at 4 lanes.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 133.920 x 200.880 um with a core of 131.112 x 196.560 um. The LEF
has the same 1,237 pins as 2.0, with the same names, directions, layers and
edges. M1 to M7 are blocked over the whole die. The pins were placed again for
the new outline:

=======================================  ======================  ======================
item                                     2.x                     3.0
=======================================  ======================  ======================
die                                      132.462 x 198.720 um    133.920 x 200.880 um
``pt_in_data``, ``pt_out_data``          y 2.240 to 195.104 um   y 2.240 to 197.216 um
``pt_in_valid``, ``pt_out_valid``        y 99.712 um             y 101.120 um
north pins (ring and ``done``)           x 35.6 to 60.9 um       x 30.8 to 48.1 um
south pins                               x 9.5 to 125.5 um       x 10.4 to 126.6 um
=======================================  ======================  ======================

Supplies and drop
~~~~~~~~~~~~~~~~~

The M7 supply pins are straps of 0.544 um at the same x positions as in 2.x,
over the taller core. The chip must provide the same M8 grid as for 2.x. The
block keeps 2.2% per rail. Sign-off gives its drop as 1.985% on VDD and
1.907% on VSS in run r11, at the recorded worst rows of the chip's grid, with
the VDD rows 1.4 um and the VSS rows 12.5 um above the south edge. The
offsets were last swept in run r10. Every standard-cell rail has a via up
to the M5 straps within two strap pitches.

Clocks and power
~~~~~~~~~~~~~~~~

The mean insertion at the registers of each clock, on the final layout with
extracted wires (``scripts/clock_insertion.tcl``, run r11):

============  ========  ========  ========
clock         SS (ps)   TT (ps)   FF (ps)
============  ========  ========  ========
``core_clk``  282.4     207.6     165.6
``ring_clk``  117.8     86.6      68.7
============  ========  ========  ========

At TT, with the final layout's parasitics and the macros at 31 mW, the three
activity runs give 19.24 mW of standard cells at full load, 2.05 mW idle
(10.7%) and 6.76 mW at quarter duty (35.1%). With the pass-through and the
macros the block takes 55.6, 37.3 and 43.1 mW (run r11).

Scan has 16 chains as in 2.x. Chains 0 to 13 on ``core_clk`` hold 862 or 863
flip-flops, the spare flops among them, and chains 14 and 15 on ``ring_clk``
hold 186 and 187, three more in all than in 2.x for the wider NUM_STEPS,
readout address and step snapshot of the ring node.

Spare cells
~~~~~~~~~~~

The deeper derivative has 85 islands of the same 15 cells as 2.0, 1,275 cells
and 1.59% of the final standard cells, named and connected as in 2.0 (see
Four-lane derivative). ``views/s128/ppe_spares.txt`` lists them.

Assumptions
-----------

- The macros have typical Liberty views only. They are timed with a 10% derate
  at every corner, and every figure that rests on them is an estimate.
- In the power table the macros' power is the specification's figure per
  macro, not an analysis of their activity. The drop uses the sign-off's
  higher macro power.
- The chip provides the M8 grid described under Supplies, and the block's drop
  share holds only with it.
- The chip's drivers and loads at the ports are no weaker than a BUFx4 and no
  heavier than 4 fF, as signed off.
