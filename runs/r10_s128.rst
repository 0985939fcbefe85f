Run r10: the deeper-accumulator derivative signed off
=====================================================

Run r10 built the deeper-accumulator derivative ``ppe_s128`` (release 3.0's
design) in the working tree with ``make s128`` and ran ``signoff run
signoff/ppe_s128.toml --record``. The final layout has DEF sha256
``be983283716a48e3...`` and netlist sha256 ``714f5e15cf1bae38...``. The run
ended in ``SIGNOFF PASS ppe_s128: 29 passed`` in 31 minutes, and its 27
figures became the deeper derivative's rows of ``runs/signoff.csv``. The rows
of the other five configurations were not touched.

A second run under the release bars on the same layout (``signoff run
signoff/ppe_s128.toml --release``, its own output folder) ended in ``SIGNOFF
PASS ppe_s128: 30 passed`` in 27 minutes, with ``record`` at 29 of 29 items
within 2% of the recorded rows and nothing pending.

First synthesis and outline
---------------------------

The 2.1 sources with ``flow_s128/steps.patch`` synthesized in 18 s to 62,157
cells (12,277 registers), 9,372.8 um2 of cells, with an estimated 8 ps to
spare at 1.0 ns. The seven macros take 3,932.5 um2, 341 um2 more than 2.0's
with ACC in a fakeram_256x64. The floorplan computed the outline from these
by the rule of 1.0, and it was frozen in ``flow_s128/settings.tcl`` before
placement:

=========================  ======================  ======================
item                       2.0 and 2.1             3.0
=========================  ======================  ======================
first synthesis            62,291 cells            62,157 cells
core                       129.654 x 194.400 um    131.112 x 196.560 um
die                        132.462 x 198.720 um    133.920 x 200.880 um
utilization at floorplan   51.8%                   52.0%
=========================  ======================  ======================

Floorplan and grid
------------------

The first floorplan, with 2.0's rules in the new outline, left four M2 rail
segments without a via up, each the first rail outside a macro's halo, where
the core's M5 straps end 30 to 50 nm short of it. The floorplan log listed
them:

=========  ====  =====================================
macro      net   segment (um)
=========  ====  =====================================
ACC        VDD   1.404 to 21.504 at y 154.710
WORK0      VSS   120.792 to 132.516 at y 37.800
WORK2      VDD   120.984 to 132.516 at y 92.070
WORK3      VSS   120.792 to 132.516 at y 163.080
=========  ====  =====================================

It also dropped 176 via arrays of 16 cuts between the WORK macros' M4 VSS rails and
their M5 straps (44 a macro), because the east column stood off the 0.048 um
track grid to which the macro grid's straps are snapped. In 2.0 the column
happened to stand on it. Two settings fixed both:

- ``row_halo_y`` 2.27 um cuts one more row above and below each macro, so
  the first rail lies at least 0.27 um inside the straps.
- ``macro_x_grid`` 0.048 um steps the east column west until it stands on the
  track grid as well as the site grid (0.162 um here, with the sliver to the
  edge blocked).

The second floorplan lists no rail segment and drops no via at the WORK
macros (one via array at CAP's corner is dropped, as in 2.0). The own rail
check, which reads the DEF and not the log, agrees:

.. code-block:: text

   PASS: 729 M2 rail segments checked, 107892 V2 cuts, none without a via up within 4.32 um
   PASS rails in the floorplan log: no segment without a via up in build/ppe_s128/logs/2_floorplan.log

On 2.0's floorplan the same check lists the three known segments and fails.

Paths at placement and route
----------------------------

The flow's own timer, at SS in ``func``:

=============================  ===========  ==========
stage                          setup (ps)   hold (ps)
=============================  ===========  ==========
placement (estimated wires)    +32.4        not timed
clock tree, after repair       +26.7        +5.9 (FF)
global route, before repair    +5.8         +2.4 (FF)
detailed route                 +41.5        +6.4 (FF)
sign-off (extracted)           +48.3        +6.4 (FF)
=============================  ===========  ==========

The worst setup path at sign-off runs inside lane 1's butterfly
(``g_lane[1].u_lane.w_im_q[7]`` to ``u_butterfly.re_im_high_q[18]``), as in
2.0. ``make s128-acc-paths`` times the ACC macro's pins and every register
that grew by a bit, with 5% on cell delays (slack in ps):

==============================  ================  ================  ================
group                           placed, SS setup  routed, SS setup  routed, FF hold
==============================  ================  ================  ================
ACC inputs                      785.7             666.9             18.2
ACC outputs                     700.4             701.1             164.0
ACC address register            623.0             575.3             17.9
NUM_STEPS, ring node            850.9             854.4             17.2
NUM_STEPS, crossing copy        372.4             360.8             18.6
step index                      463.7             461.8             14.6
accumulator step                824.7             812.8             17.1
readout address, accumulator    823.1             825.6             11.9
readout address, crossing       820.4             815.1             15.6
readout address, ring node      829.1             826.0             20.8
status snapshot                 853.9             857.9             13.8
==============================  ================  ================  ================

None is near the clock. The tightest, the crossing's NUM_STEPS copy and the
step index, end on the sequencer's block count through the 8-bit last-step
compare, with 361 ps to spare. Nothing in the patch needed a change.

First layout and fixes
----------------------

The first routed layout passed ``slack``, ``clocks``, ``sdc``,
``constrained``, ``exceptions`` and ``crossings`` (setup +50.1 ps, hold
+5.6 ps at FF) and failed one item:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: cap_valid

Setup repair had taken the port buffer from ``cap_valid``, as in the grade
(run r06), so ``keep_port_buffers`` now holds all 1,233 port buffers through
repair. The layout was rebuilt from the floorplan (placement came out the same,
with the same slack after the tree) and passed ``electrical``.

The first whole run then failed one goal, ``die_area_um2/min: 26902 (at least
26902)``: the goal's bounds had been set from a wrong product of the frozen
die's sides. The die is 133.920 x 200.880 um, 26,901.85 um2, and the bounds are
now 26,901 to 26,903 um2 around the same frozen die. Nothing else changed
before the run recorded here.

Drop
----

``make s128-drop-offsets`` swept each net's M8 rows over four offsets:

============  ============  =========  =========
VDD rows      VSS rows      VDD drop   VSS drop
============  ============  =========  =========
1.4 um        21.4 um       1.974%     1.504%
12.5 um       32.5 um       1.689%     1.556%
22.5 um       2.5 um        1.369%     1.534%
32.5 um       12.5 um       1.325%     1.905%
============  ============  =========  =========

The worst rows are those of 2.0, VDD at 1.4 um and VSS at 12.5 um, and the
configuration's feed points stay there. The worst cells are in WORK0 (VDD) and
WORK2 (VSS), whose eastern half has no M7 strap above it, as in 2.0.

Sign-off excerpts
-----------------

.. code-block:: text

   slack setup/func/SS   0.048251 ns (at least 0), g_lane[1].u_lane.w_im_q[7]$_DFF_P_/QN to g_lane[1].u_lane.u_butterfly.re_im_high_q[18]$_DFF_P_/D
   slack hold/func/SS    0.022814 ns (at least 0), u_sine_table.cos[8]$_DFF_P_/QN to u_sine_table.cos[9]$_DFF_P_/SI
   slack hold/func/FF    0.006372 ns (at least 0), u_sine_table.cos[8]$_DFF_P_/QN to u_sine_table.cos[9]$_DFF_P_/SI
   slack setup/shift/SS  4.203 ns (at least 0), core_rst_n to u_sequencer.gap_q[6]$_DFFE_PP_/D
   clocks port_skew/func/SS/core_clk  0.0084625 ns (at most 0.05), g_lane[0].u_lane.first_q[28]$_DFFE_PP_/CLK at 0.2769, mean 0.2685; 0 of 1141 port registers over
   electrical port_buffers  0 ports meet logic with no buffer or pad between
   ir drop/VDD  1.9744 % (at most 2.2), 13.8 mV at u_work0_mem.u_macro (128.164, 19.104)
   ir drop/VSS  1.905 % (at most 2.2), 13.3 mV at u_work2_mem.u_macro (128.164, 73.008)
   power total  85.73 mW on the run test=workload, mode func, corner TT
   size cells   64169 cells (at most 1.875e+05), buffers and ties aside; 125000 planned
   equiv registers  12447 of 12447 registers' next states proved equal to the synthesised netlist
   rtl registers    9042 of 12402 registers' next states proved equal to the RTL
   note: not a full proof: 3360 of 38393 compare points rest on 20000 random cycles
   mutants all      90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines   99.527 % (at least 90), 841 of 845 covered
   goals bench_max_steps/min  128 (at least 128)
   goals die_area_um2/min     26902 (at least 26901)
   goals bench_revision/min   3 (at least 3)
   figures: bench_lanes=4 bench_step_cycles=1247 bench_readout_cycles_next=12 bench_readout_cycles_write=16 bench_revision=3 bench_max_steps=128

Sign-off's bench runs the twelve runs of the 3.0 bench in 7.2 s of wall time
(1,215 us simulated; ``limits`` takes 540 us with the 128-step case, against
156 us in 2.1), and its gate simulation passes all twelve on both netlists
from three random starts and from all ones. ``rtl`` leaves 3,360 compare
points, the product registers, on random cycles, as in 2.0.

Own checks
----------

``make s128-checks`` and ``make s128-mutant-proofs`` ran on the same layout.

=========================================  ===================================
check                                      result
=========================================  ===================================
floorplan, outline, pins, macros, chains   PASS, utilization 52.0% (52% +- 1
                                           point), 16 chains with the 170
                                           spare flops
spare islands                              PASS, 85 islands, 1,275 cells,
                                           1.59% of the cell area
rails with a via up                        PASS, 729 segments, none without;
                                           none in the floorplan log
view checks (LEF, GDS, port budgets)       PASS
shift through all 16 chains                PASS
four-state reset, RTL and netlist          PASS
idle clock gates, with four plants         PASS
gated flops, SLVT share                    95.9% (11,937 of 12,447), 7.5%
                                           of 72,957 cells
power at TT, standard cells                18.88 mW full load, idle 10.3%,
                                           quarter duty 34.9%
clock insertion, mean at SS/TT/FF          core_clk 267.9/196.5/155.4 ps,
                                           ring_clk 134.8/99.3/78.9 ps
equivalence, synthesized and placed        EQUIVALENT, both
mutant proofs at 4 lanes                   PASS, 5 proofs, reset term on
                                           31 gates, adder at 32, 33, 48
mutant 32 in the bench                     PASS, ``fullscale`` fails on the
                                           mutant's copy at ACC[64]
=========================================  ===================================

The block's power with the macros at their 31 mW is 55.3 mW at full load,
37.3 mW idle and 43.0 mW at quarter duty.

3.0 against 2.1
---------------

============================================  =========================  =========================
item                                          2.1 (run r09)              3.0 (run r10)
============================================  =========================  =========================
steps a block                                 1 to 64                    1 to 128
ACC macro                                     fakeram7_128x64            fakeram_256x64
REVISION                                      2                          3
die                                           132.462 x 198.720 um       133.920 x 200.880 um
cells (sign-off's count)                      64,229                     64,169
setup at SS, hold at SS and FF                +39.0, +19.9, +6.1 ps      +48.3, +22.8, +6.4 ps
drop, VDD and VSS, worst rows                 1.834%, 1.956%             1.974%, 1.905%
rails without a via up                        3                          0
power at TT (sign-off, workload)              85.27 mW                   85.73 mW
idle, quarter duty against full load          11.0%, 35.4%               10.3%, 34.9%
SLVT share                                    4.1%                       7.5%
mutants caught, all and control               26 of 30, 16 of 20         27 of 30, 16 of 20
step cycles at 4 lanes                        1,247                      1,247
readout cycles a word, write and ACC_NEXT     16 and 12                  16 and 12
============================================  =========================  =========================

Bench changes
-------------

``flow_s128/tb.patch`` changes these checks of the 2.1 bench for 3.0 only and
adds no run:

- the case loader: up to 128 steps, the ACC length from header word 6 (0
  meaning 128, so every existing case keeps its meaning), capture words after
  the ACC words;
- the ACC check: step s at ``{s[6], imaginary, s[5:0]}`` in every run;
- the register read-back masks of NUM_STEPS and ACC_ADDR: 8 bits;
- the STATUS step field at [14:8] in the end-of-run check, the step waits and
  the step-period measurement (steps up to 127);
- the stepped readouts: ACC_NEXT modulo 256, the workload's two sweeps over
  all 256 words with the readout figures per word over 256;
- REVISION 3 in ``workload`` and ``limits`` and in the register dump;
- NUM_STEPS writes in ``limits``: 65 and 128 accepted, 0, 129, 255 and 256
  refused;
- ``limits`` gains case ``steps128`` over two blocks (every step seen in
  STATUS, step 127 of block 1 at the end, all 256 ACC words against the model,
  a readout sweep of all 256 words with ACC_NEXT, an ACC_ADDR write of 0x1C5
  read back as 0xC5), its watchdog extended by the case's length, and alone
  prints ``FIGURE max_steps`` (128);
- ``fullscale`` gains case ``quadrature`` for mutant 32, every ACC word
  against the model.

On 2.1's RTL the 3.0 bench fails ``workload`` and ``limits`` at the new
checks (ACC_ADDR read-back, REVISION, NUM_STEPS 128 refused), and a planted
3.0 copy with the range opened to 255 and the step field cut to 6 bits fails
the 129 and step-field checks.

Not run or open
---------------

- The run was made in the working tree, not in a clean clone. Release 3.0's
  run from a clean clone with all six configurations was made afterwards at
  ``3682079`` and passed; ``release_3.0.rst`` holds it.
- A clean clone of ``4857cb3`` with an empty build folder, after its CI dry
  run, rebuilt all six layouts with ``make layout eco1 grade l4 eco2 s128``
  (no sign-off run). The deeper derivative's final DEF and netlist equal this
  run's (``be983283...``, ``714f5e15...``) and its views equal those
  committed. The netlists of 1.0 (``9985beab...``), 1.1 (``457bcb46...``)
  and the grade (``b1dd697f...``) and the final DEFs of 2.0 (``26c4ee9a...``)
  and 2.1 (``dd9e1891...``) kept the digests of their releases, so the
  floorplan script's two new settings, whose defaults are the old values,
  changed none of them.
- The eastern half of each WORK macro has no M7 strap above it, as in 2.0, and
  the worst cells of both nets sit there (1.974% and 1.905%, under 2.2%).
- 85 islands stand where about 75 would give 1.5% (1.59% of the final cells).
- Mutants 16 and 105 rest on an argument, as 16 and 104 of the four-lane
  derivative do.
- The quadrature case catches mutant 32 through the correlator's present
  sample order and adder operands; a change there could leave the case
  passing without reaching the mutant, which only the model tests would show.
- The drop's macro power is the specification's figure, and every figure on
  the SRAM models is an estimate.

The routed deeper derivative:

.. image:: images/r10_s128_routed.png
   :width: 520
