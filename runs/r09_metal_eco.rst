Run r09: release 2.1 as a metal-only change of the derivative
==============================================================

Run r09 built release 2.1 in the working tree (``make eco2``, commits
``86c0a9f`` to ``e3344a5``) on the rebuilt 2.0 layout, whose final DEF matched
release 2.0's digest (``26c4ee9a4155a3ef...``) before the plan was applied, and
ran ``signoff run signoff/ppe_l4_eco2.toml --record``. It ended in
``SIGNOFF PASS ppe_l4_eco2: 30 passed`` in 38 minutes, and its 26 figures
became the rows of ``ppe_l4_eco2`` in ``runs/signoff.csv``. The own checks
(``make eco2-checks``), the own equivalence proof (``make eco2-equiv``) and
the mutant proofs on 2.1's copy (``make eco2-mutant-proofs``) passed on the same
layout. A second build in another folder (``ECO2_BUILD=build/eco2_repro``)
gave the same final DEF, sha256 ``dd9e1891f04bce2a...``.

Plan
----

The synthesized netlist of the patched copy was compared with 2.0's routed
netlist, endpoint by endpoint, as for release 1.1 (``eco/eco2/plan.py``). All
13,324 endpoints were simulated with random flits drawn at the ring node's
registers, and the 470 in reach of the ring node were proved with an SMT
solver. Three registers change their next state:

=================================  =================================================================
register                           change
=================================  =================================================================
``u_ring_node.refused``            also set by a read of ACC_NEXT (0x0D) with READY 0, out of reset
``u_ring_node.middle_data[0]``     cleared by a read of REVISION (0x0C), so that it reads 2
``u_ring_node.middle_data[1]``     set by a read of REVISION
=================================  =================================================================

The new logic (``eco/eco2/gates.txt``) takes each register's 2.0 next state and
the 2.0 nets of the read strobe, the flit address decodes, READY and the ring
reset, all found by their function in the 2.0 netlist. After the patch the
plan proves every endpoint in reach of the ring node equal to the patched
RTL's netlist and simulates all the others. Our first mapping took a net that
decodes address 0x0C for REVISION, which random flits could not tell from a
net that also holds for a read of PHASE_STEP with its bit 0 set. The proof
refused it (``the patched layout still differs at middle_data[0],
middle_data[1]``), and ``make eco2-planted`` keeps that case as the plan's
planted failure. The REVISION read is now built from three partial decodes.

No 2.0 cell is replaced, so none is left with its output disconnected. The
three flops' D pins move to spare outputs, and the 2.0 logic that drove them
now drives a spare input.

Spare cells in use
------------------

Each group of gates took the free spares nearest to the mean place of the 2.0
cells that it joins (the flops and the drivers of its input nets):

=================  =====  ========================  ==================  =========  =================================
gate               cell   spare                     place (um)          distance   function
=================  =====  ========================  ==================  =========  =================================
next_read          NAND2  ``spare_r12c03_nand20``   48.060, 189.000     1.4 um     read strobe and address 0x0D
early_read         NOR2   ``spare_r12c03_nor21``    49.032, 189.270     1.1 um     the above with READY 0
refused_clear      AOI22  ``spare_r12c03_aoi22``    51.192, 189.000     2.8 um     REFUSED's 2.0 next state, or the
                                                                                   early read out of reset
refused_next       INV    ``spare_r12c03_inv1``     49.518, 189.270     1.3 um     to ``refused`` D
revision_low       NAND2  ``spare_r12c03_nand21``   48.330, 188.730     1.6 um     read strobe and address [7:4] 0
revision_high      NAND2  ``spare_r12c04_nand20``   62.478, 189.000     13.6 um    address [3:2] 3 and [1:0] 0
bit0_clear         OAI22  ``spare_r12c03_oai22``    51.516, 188.730     3.0 um     bit 0 cleared on a REVISION read
bit0_next          INV    ``spare_r12c03_inv0``     49.302, 188.730     1.6 um     to ``middle_data[0]`` D
bit1_hold          INV    ``spare_r12c02_inv1``     35.154, 189.000     13.8 um    bit 1's 2.0 next state, inverted
bit1_next          OAI22  ``spare_r12c02_oai22``    37.152, 188.730     11.9 um    to ``middle_data[1]`` D
=================  =====  ========================  ==================  =========  =================================

Island ``r12c03`` had only two NAND2 and two INV, so the third NAND2 and INV and
the second OAI22 came from the neighbouring islands, 14 um away.

Nets routed again
-----------------

The 23 nets whose pins change: the ten spare outputs, the ten 2.0 nets that
gain a spare input or lose a flop's D (``_013335_``, ``_014634_``,
``_014637_``, ``_014639_``, ``_014640_``, ``_014657_``, ``_014695_``,
``_031472_``, ``_044074_``, ``_056553_``), and the tie nets of the three
islands. All 23 were routed on M2 to M4 in the scratch session (no router
violation), with 82,269 other nets held as special wires (1,359,036 shapes),
and spliced into the patched layout. Sign-off counts 23 nets routed again
(goal at most 46), and the own check finds exactly those 23 changed, with the
cells, pins, supply nets and rows of 2.0.

Masks
-----

``scripts/gds_layers.py`` compared the two GDS files by layer: 412,387 cell
instances the same, 154 child cells the same, no base layer changed, and
seven metal and via layers changed, which are the masks a chip would remake:

=====  ================  ================
layer  shapes only 2.0   shapes only 2.1
=====  ================  ================
M1     54                65
V1     54                65
M2     255               270
V2     79                90
M3     177               401
V3     21                154
M4     34                246
=====  ================  ================

Sign-off's ``frozen`` check found no change on the base layers, the ports,
the pins and their order, the outline, the clock tree, M5 to M7 and V4 to V6.

Changed paths
-------------

The worst setup and hold paths through each spare in use, with extracted
wires and 5% on cell delays (``make eco2-paths``), in ps:

=================  ===============  ===============  ==============  ==============
spare              setup SS         hold SS          setup FF        hold FF
=================  ===============  ===============  ==============  ==============
nand20 (r12c03)    9,207.7          152.4            9,441.2         73.6
nor21              9,207.7          103.4            9,441.2         44.7
aoi22              9,078.8          91.3             9,368.9         42.3
inv1               9,078.8          91.3             9,368.9         42.3
nand21             9,180.3          150.5            9,431.7         71.6
nand20 (r12c04)    9,404.7          146.3            9,545.5         68.9
oai22 (r12c03)     9,148.7          113.6            9,403.7         51.9
inv0               9,148.7          113.6            9,403.7         51.9
inv1 (r12c02)      9,119.5          121.7            9,394.2         56.7
oai22 (r12c02)     9,119.5          121.7            9,394.2         56.7
=================  ===============  ===============  ==============  ==============

The least hold margin is 42.3 ps at FF, from the flit register through the
early read's four gates into ``refused``:

.. code-block:: text

   Startpoint: u_ring_node.port_data[33]$_DFFE_PP_ (ring_clk)
   Endpoint: u_ring_node.refused$_SDFFE_PP0P_ (ring_clk)
     35.3  107.8 v u_ring_node.port_data[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      7.6  148.3 ^ spare_r12c03_nand20/Y (NAND2x1_ASAP7_75t_L)
      8.7  157.0 v spare_r12c03_nor21/Y (NOR2x1_ASAP7_75t_L)
      8.9  165.8 ^ spare_r12c03_aoi22/Y (AOI22x1_ASAP7_75t_L)
      3.1  168.9 v spare_r12c03_inv1/Y (INVx2_ASAP7_75t_L)
           168.9   data arrival time
            95.3   data required time
            73.6   slack (MET)

No path through the spares needed a fix.

Bench
-----

``eco/eco2/tb.patch`` changes seven checks of the 1.1 bench, for 2.1 only,
and no other:

==============  =======================================================  ================  ====================
run             check                                                    1.1 expectation   2.1 expectation
==============  =======================================================  ================  ====================
``limits``      REVISION after reset                                     1                 2
``limits``      REVISION after a write to it                             1                 2
``limits``      register dump, REVISION                                  1                 2
``limits``      ACC_NEXT read with READY 0 after reset                   REFUSED clear     REFUSED set, then
                                                                         (at the next      cleared as a host
                                                                         write)            would
``limits``      repeated ACC_NEXT (the second read finds READY 0)        REFUSED clear     REFUSED set, cleared
``limits``      ACC_NEXT during a readout                                REFUSED clear     REFUSED set, cleared
``core_reset``  ACC_NEXT with READY 0 after a reset dropped a readout    REFUSED clear     REFUSED set, cleared
==============  =======================================================  ================  ====================

New checks: REVISION reads 2 and ``FIGURE revision`` prints it
(``workload``); REFUSED stays clear over the sweep's 127 ACC_NEXT reads with
READY 1 (``workload``) and after one more at ACC[100] (``limits``); REFUSED is
clear after the core reset and set by the ACC_NEXT read that follows it
(``core_reset``); an ACC_ADDR write, an ACC_NEXT read and a STATUS write on
three consecutive ring edges leave REFUSED set with a write of 0 and clear
with a write of 1 (``limits``, review case MR4). The patched bench fails on
2.0's RTL at nine checks in ``workload``, ``core_reset`` and ``limits``, and the
locked bench fails on 2.1's RTL only at REVISION and REFUSED checks and at the
checks that find REFUSED left set after them.

Sign-off excerpts
-----------------

.. code-block:: text

   goals nets_rerouted        23 (at most 46)
   goals cells_added          0 (at most 0)      cells_moved 0, cells_removed 0, cells_resized 0
   goals bench_revision       2 (at least 2, at most 2)
   goals die_area_um2         26323 (26322 to 26324)
   frozen base_layers 0 changes   clock_tree 0 changes   layer/M5, M6, M7, V4, V5, V6 0 changes
   slack setup/func/SS   0.039041 ns, u_spec_mem.read_data[32]$_DFF_P_/QN to u_rotator.g_stream[1].re_cos_low_q[21]$_DFF_P_/D
   slack hold/func/SS    0.019919 ns, u_corr1.residual_delay[386]$_DFF_P_/QN to u_corr1.real_low_q[3][18]$_DFF_P_/SI
   slack hold/func/FF    0.006059 ns, the same path
   slack hold/shift/FF   0.005984 ns, spare_r06c03_flop0/QN to u_passthru.g_group[7].stage1_data[23]$_DFF_P_/SI
   ir drop/VDD  1.834 % (at most 2.2)      ir drop/VSS  1.9557 % (at most 2.2)
   power total  85.27 mW on the run test=workload, mode func, corner TT
   equiv registers  12437 of 12437 registers' next states proved equal to the synthesised netlist
   rtl registers    9034 of 12419 registers' next states proved equal to the RTL
   note: not a full proof: 3385 of 38389 compare points rest on 20000 random cycles
   mutants all      26 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control  16 of 20 caught (0 others proved equivalent, 1 set aside)
   lvs opens        0 of 82294 nets open

``equiv`` compares the layout with the revision's own netlist, written from its
database before routing. ``rtl`` compares it with the patched RTL, and it
proves the next state of every ring-node register, ``refused`` and
``middle_data`` among them; its 3,385 unproved points are the product
registers of the lanes, the rotator and the phase generator, as in 2.0. The
own proof (``make eco2-equiv``) proves the revision's netlist equal to the
patched RTL at every output and macro input with ``scan_en`` at 0. The
function of the change is therefore covered by proof in three places: the
plan, ``rtl`` and the own proof. The mutants drawn are the derivative's eight
survivors, and ``make eco2-mutant-proofs`` repeats the derivative's proofs on
2.1's copy with the same verdicts.

2.1 against 2.0
---------------

=====================================  =====================  =====================
figure                                 2.0 (run r08)          2.1 (run r09)
=====================================  =====================  =====================
setup at SS, func                      +39.0 ps               +39.0 ps
hold at SS and FF, func                +19.9 and +6.1 ps      +19.9 and +6.1 ps
drop, VDD and VSS at the worst rows    1.834% and 1.956%      1.834% and 1.956%
power, sign-off, workload at TT        85.27 mW               85.27 mW
own power, full load, idle, quarter    19.00 mW, 11.0%,       19.00 mW, 11.0%,
                                       35.4%                  35.4%
mean insertion core_clk SS/TT/FF       272.3/199.7/158.2 ps   272.3/199.7/158.2 ps
mean insertion ring_clk SS/TT/FF       132.9/97.3/77.0 ps     133.0/97.4/77.0 ps
wire length                            437,583 um             437,706 um
gated flops, SLVT share                95.9%, 4.1%            95.9%, 4.1%
spare cells free                       1,275 in 85 islands    1,265 in 85 islands
REVISION, bench                        1                      2
step, bench                            1,247 cycles           1,247 cycles
=====================================  =====================  =====================

Sign-off counts 64,083 cells in 2.1's netlist against 64,229 in 2.0's, buffers
and ties aside, because 2.0's ``files.synth`` is the netlist before the clock
tree and repair, and 2.1's is the routed one.

Rails without a via up
----------------------

The floorplan leaves three M2 rail segments beside WORK0, WORK1 and WORK3
without a via up (``make eco2-rails`` with this run's drop map). None has a
V2 cut; each is fed through its M1 and M2 rails from the stacked via at its
west end, since the core's M5 straps stop at the macros' grid halo and no metal
runs above the segments.

=============================  =====  =========================  ===================  ==================
segment                        cells  worst cell on it           worst rest of net    worst other
                                                                                      standard cell
=============================  =====  =========================  ===================  ==================
VSS y 37.800 um, WORK0         109    0.984%, a butterfly flop   1.956%, WORK2        0.847%
VDD y 144.990 um, WORK1        100    0.548%, an output buffer   1.834%, WORK0        1.615%
VSS y 160.920 um, WORK3        109    0.869%, an output buffer   1.956%, WORK2        0.847%
=============================  =====  =========================  ===================  ==================

No cell on the segments drops more than the block's worst rest, so no via was
added in 2.1, and a via there would need metal above the segments that M1 to M4
alone can't give. On VSS the two segments' cells are the worst standard cells
of the net (0.984% against 0.847%), with four ``core_clk`` tree buffers on the
WORK0 segment. The weakness stays listed for the next floorplan.

Not run or open
---------------

- The run was made in the working tree, not in a clean clone; the release run
  repeats it from a clean clone.
- The own four-state simulation runs the revision's netlist, not the routed
  one with delays.
- The drop was not swept again over the chip's row offsets, since the grid and
  every cell are 2.0's; it was judged at 2.0's worst rows.
- The spare gates in use are x1 cells on wires up to about 14 um; their paths
  were timed in ``func`` at SS and FF only.
- The picture shows the change's region with only the 23 changed nets' wires.

.. image:: images/r09_metal_eco_region.png
   :width: 520

Correction to "Changed paths"
-----------------------------

The excerpt under "Changed paths" shows the worst hold path through
``nand20`` (73.6 ps), not the path of least margin that its text names. The
42.3 ps path runs from the crossing's readout flag through the AOI22 and the
inverter into ``refused`` (``build/ppe_l4_eco2/reports/eco2_paths_FF.rpt`` of
the same run r09, at FF):

.. code-block:: text

   Startpoint: u_cdc.readout_pending$_SDFF_PP0_ (ring_clk)
   Endpoint: u_ring_node.refused$_SDFFE_PP0P_ (ring_clk)
     31.7  102.3 ^ u_cdc.readout_pending$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      9.6  112.0 v _071937_/Y (INVx1_ASAP7_75t_L)
     17.0  129.0 v _109810_/Y (AO332x1_ASAP7_75t_SL)
      3.1  132.1 ^ spare_r12c03_aoi22/Y (AOI22x1_ASAP7_75t_L)
      3.1  135.2 v spare_r12c03_inv1/Y (INVx2_ASAP7_75t_L)
           135.2   data arrival time
            92.9   data required time
            42.3   slack (MET)

The table and the figures of the record are unchanged.
