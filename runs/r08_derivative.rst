Run r08: the four-lane derivative signed off
============================================

Run r08 rebuilt the derivative ``ppe_l4`` in the working tree at commit
``0d14823`` (``make l4``, final DEF sha256 ``26c4ee9a4155a3ef...``, the same
as on two earlier machines) and ran ``signoff run signoff/ppe_l4.toml
--record``. It ended in ``SIGNOFF PASS ppe_l4: 29 passed`` in 32 minutes, and
its 25 figures became the derivative's rows of ``runs/signoff.csv``. The rows
of 1.0, the ECO and the grade were not touched.

Cause and fix
-------------

The earlier full run of the derivative failed ``constrained`` on the spare
cells. Each island's clock gate has its enable tied low and its test enable on
``scan_en``. In ``func`` the gate is closed, so the spare flops never clock,
and the scan inputs and three scan outputs that follow a spare flop had no
timed path (155 endpoints). In ``shift`` the gate is open, but the timer
evaluated its output as stuck low while the enable is tied low, with the
same result. Taking the tied enables as free, our first form, timed the
spare flops but left the 85 enables as endpoints that no path reaches.

.. code-block:: text

   fail endpoints/func: 85 endpoints are unconstrained: spare_r00c02_icg/ENA, spare_r00c03_icg/ENA, ... and 80 more
   fail endpoints/shift: 85 endpoints are unconstrained: spare_r00c02_icg/ENA, spare_r00c03_icg/ENA, ... and 80 more

We now constrain each mode by what it does. ``constraints/spares_func.sdc``
takes the spare flops' outputs as constant in ``func``, where their gates
stay closed, and ``constraints/spares_shift.sdc`` takes the spare gates'
outputs as free in ``shift``. The tied enables stay constant, so they are no
endpoints. The functional views are written with the enables free
(``constraints/spares_views.sdc``), since the view checks failed on
``scan_in[6]`` and ``scan_out[3]``, ``[5]`` and ``[7]`` with the flops taken as
stopped. The early run then passed ``constrained`` with 19 of 19 items, and
CI runs it again.

The drop was swept over four offsets of each net's rows
(``make l4-drop-offsets``), and the configuration's feed points moved to the
worst rows, VDD at 1.4 um and VSS at 12.5 um:

============  ============  =========  =========
VDD rows      VSS rows      VDD drop   VSS drop
============  ============  =========  =========
1.4 um        21.4 um       1.834%     1.293%
12.5 um       32.5 um       1.769%     1.241%
22.5 um       2.5 um        1.103%     1.418%
32.5 um       12.5 um       0.998%     1.956%
============  ============  =========  =========

Sign-off excerpts
-----------------

.. code-block:: text

   slack setup/func/SS   0.039041 ns (at least 0), u_spec_mem.read_data[32]$_DFF_P_/QN to u_rotator.g_stream[1].re_cos_low_q[21]$_DFF_P_/D
   slack hold/func/SS    0.019919 ns (at least 0), u_corr1.residual_delay[386]$_DFF_P_/QN to u_corr1.real_low_q[3][18]$_DFF_P_/SI
   slack hold/func/FF    0.006059 ns (at least 0), u_corr1.residual_delay[386]$_DFF_P_/QN to u_corr1.real_low_q[3][18]$_DFF_P_/SI
   slack setup/shift/SS  4.1904 ns (at least 0), core_rst_n to u_sequencer.step_q[3]$_SDFFE_PP0P_/D
   clocks port_skew/func/SS/core_clk  0.010008 ns (at most 0.05), u_work0_mem.read_data[4]$_DFF_P_/CLK at 0.283, mean 0.273; 0 of 1136 port registers over
   constrained  19 of 19 items passed
   ir drop/VDD  1.834 % (at most 2.2), 12.8 mV at u_work0_mem.u_macro (126.868, 19.104)
   ir drop/VSS  1.9557 % (at most 2.2), 13.7 mV at u_work2_mem.u_macro (126.868, 72.288)
   power total  85.27 mW on the run test=workload, mode func, corner TT
   size cells   64229 cells (at most 1.86e+05), buffers and ties aside; 124000 planned
   equiv registers  12437 of 12437 registers' next states proved equal to the synthesised netlist
   rtl registers    9038 of 12419 registers' next states proved equal to the RTL
   note: not a full proof: 3381 of 38389 compare points rest on 20000 random cycles
   mutants all      26 of 30 caught (3 others proved equivalent, 1 set aside)
   mutants control  16 of 20 caught (0 others proved equivalent, 1 set aside)
   goals step_cycles_over_bound  197 (at most 350)
   figures: bench_lanes=4 bench_step_cycles=1247 bench_readout_cycles_next=12 bench_readout_cycles_write=16

``equiv`` compares the final layout with the netlist written with the spare
cells before the chains are stitched (``4_spares.v``), since the spare flops
are registers that synthesis never saw. The spare cells themselves are
therefore compared with a netlist that the flow wrote, not with the RTL. The
comparison with the RTL (``rtl``) is not a full proof: 3,381 compare points,
the multipliers' product registers, rest on random cycles, as in 1.x.

Own checks
----------

``make l4-checks`` and ``make l4-mutant-proofs`` ran on the same layout.

=========================================  ===================================
check                                      result
=========================================  ===================================
floorplan, outline, pins, macros, chains   PASS, utilization 51.8% (52% +- 1
                                           point), 16 chains with the 170
                                           spare flops
spare islands                              PASS, 85 islands, 1,275 cells,
                                           1.60% of the cell area
view checks (LEF, GDS, port budgets)       PASS
shift through all 16 chains                PASS
four-state reset, RTL and netlist          PASS
idle clock gates, with four plants         PASS
gated flops, SLVT share                    95.9% (11,933 of 12,437), 4.1%
                                           of 72,736 cells
power at TT, standard cells                19.00 mW full load, idle 11.0%,
                                           quarter duty 35.4%
clock insertion, mean at SS/TT/FF          core_clk 272.3/199.7/158.2 ps,
                                           ring_clk 132.9/97.3/77.0 ps
mutant proofs at 4 lanes                   PASS, 5 proofs, reset term on
                                           31 gates, adder at 32, 33, 48
=========================================  ===================================

The block's power with the macros at their 31 mW is 54.9 mW at full load,
37.0 mW idle and 42.6 mW at quarter duty.

Not run or open
---------------

- The run was made in the working tree, not in a clean clone. The release run
  repeats it from a clean clone.
- 85 islands stand where the asked share of about 1.5% needed 75, because
  every free grid point takes one (1.60% of the final cells).
- The floorplan stage warns that three M2 rail segments beside WORK0, WORK1
  and WORK3 have no via up over two strap pitches.
- Mutants 16 and 104 rest on an argument, and mutant 32 is a miss of the
  bench, answered by the adder check (design review, Mutants of the
  derivative).

The routed derivative:

.. image:: images/r08_derivative_routed.png
   :width: 520
