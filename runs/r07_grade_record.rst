Run r07: the 1.1 GHz grade signed off from a clean checkout
===========================================================

Run r07 took a clean clone of commit ``86edb6a`` with an empty ``build/``,
built 1.0, the ECO and the grade (``make eco1 grade``, 11 minutes), and ran
``signoff run signoff/ppe_1100.toml --record``. It ended in
``SIGNOFF PASS ppe_1100: 29 passed``, and its 26 figures became the grade's
rows of ``runs/signoff.csv``. The rows of 1.0 and the ECO were not touched:
their layouts are byte for byte those of run r04 and release 1.1, which the
release run checks again. ``lock`` had nothing to judge in this clone, which
was not made beside the locked files, and the release run judges it.

The grade is layout E of run r06. Its own checks passed on the same layout,
rebuilt in the working tree with the same flow (``make grade-checks``,
``make grade-slack`` and ``make grade-drop-offsets``, with the checks of commit
``22c5e3b``, which follow scan chains through clock inverters), and sign-off's
``rebuilt`` check found every view in ``views/1100`` equal to the one rebuilt
in the clone.

Sign-off excerpts
-----------------

.. code-block:: text

   slack setup/func/SS   0.039771 ns (at least 0), g_lane[0].u_lane.reference_x0[0]$_DFF_P_/QN to u_corr0.square_high_q[0][19]$_DFF_P_/D
   slack hold/func/SS    0.028959 ns (at least 0), u_corr0.reference_delay[183]$_DFF_P_/QN to u_corr0.scaled_q[1][10]$_DFF_P_/SI
   slack setup/func/FF   0.18149 ns (at least 0), pt_in_valid to u_passthru.g_group[7].u_stage1_gate.u_icg/ENA
   slack hold/func/FF    0.010372 ns (at least 0), g_lane[0].u_lane.u_butterfly.a_delay[29]$_DFF_P_/QN to g_lane[0].u_lane.u_butterfly.a_delay[57]$_DFF_P_/D
   slack setup/shift/SS  4.2735 ns (at least 0), core_rst_n to u_sequencer.gap_q[15]$_DFFE_PP_/D
   clocks port_skew/func/SS/core_clk  0.016077 ns (at most 0.04545), u_passthru.stage1_valid$_DFF_P_/CLK at 0.2898, mean 0.2737
   electrical port_buffers  0 ports meet logic with no buffer or pad between
   ir drop/VDD  1.9023 % (at most 2.2), 13.3 mV at u_work0_mem.u_macro (122.548, 19.104)
   ir drop/VSS  1.8417 % (at most 2.2), 12.9 mV at u_acc_mem.u_macro (9.764, 178.896)
   power total  88.51 mW on the run test=workload, mode func, corner TT
   goals step_time_ns  1894.4 (at most 1935)
   rtl registers  8259 of 11166 registers' next states proved equal to the RTL
   note: not a full proof: 2907 of 34934 compare points rest on 20000 random cycles
   mutants all  26 of 30 caught (3 others proved equivalent); control 16 of 20 caught (1 set aside)

The worst setup path at SS is now a correlator's square, not the butterfly's
product of run r05. The worst hold at FF is inside a lane, 10.4 ps, and the
port paths at FF keep at least 10.1 ps in the views. The comparison with the
RTL (``rtl``) is not a full proof: 2,907 compare points, the multipliers'
product registers, rest on random cycles, as in 1.0 and 1.1. ``equiv`` proved
the final netlist equal to the synthesized one in full (564 outputs, 11,166
registers, 872 macro inputs).

Drop over the chip's rows
-------------------------

``make grade-drop-offsets`` ran sign-off's drop check at four offsets of each
net's rows on the same layout. The configuration's offsets (VDD at 1.4 um,
VSS at 32.5 um) are the worst of the sweep:

============  ============  =========  =========
VDD rows      VSS rows      VDD drop   VSS drop
============  ============  =========  =========
1.4 um        21.4 um       1.902%     0.718%
12.5 um       32.5 um       0.588%     1.842%
22.5 um       2.5 um        0.637%     1.108%
32.5 um       12.5 um       1.863%     0.693%
============  ============  =========  =========

Own checks
----------

=========================================  ===================================
check                                      result
=========================================  ===================================
floorplan, outline, pins, macros, chains   PASS, utilization 52.5% (at most
                                           55%)
view checks (LEF, GDS, port budgets)       PASS
shift through all 16 chains                PASS
four-state reset, RTL and netlist          PASS
idle clock gates                           PASS
gated flops, SLVT share                    95.5%, 9.8% of 68,372 cells
power at 0.910 ns, TT                      15.03 mW full load, idle 11.8%,
                                           quarter duty 35.9%
clock insertion against 1.1                within 7.0 ps (table in the
                                           integration notes)
worst clock-gate enable at SS              73.6 ps (``pt_in_valid`` into
                                           the bus's first stage)
=========================================  ===================================

The routed grade:

.. image:: images/r07_grade_routed.png
   :width: 520
