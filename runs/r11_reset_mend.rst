Run r11: the lock and capture-port mend in all six layouts
===========================================================

Two faults sat in the 1.0 RTL that every configuration patches. A ring reset
during a run cleared the configuration lock, so the node then took
configuration writes, ignored ABORT and refused START until a core reset.
And ``cap_ready`` came from a flip-flop that first saw the synchronized core
reset one edge after the reset acted, so the edge at which the capture logic
was in reset could still count as a transfer for the host. The locked bench
tests both (runs ``core_reset``, ``ring_reset`` and ``abort``), and on the old
sources those three runs failed in all six configurations.

The mend (commit ``46d3de5``):

- the ring node sets the lock from the crossing's synchronized busy flag
  (``core_busy``) as well as from an accepted START, and a core reset or the
  run end still clears it first;
- ``cap_ready`` is the capture's ready flip-flop ANDed with the inverted
  synchronized core reset, so it is low from the second ``core_clk`` edge
  after ``core_rst_n`` falls.

Run r11 laid out 1.0, the grade, the four-lane derivative and the deeper
derivative anew from the mended sources, made 1.1 and 2.1 again as their ECOs
on the new 1.0 and 2.0 layouts, and ran ``signoff run CONFIG --record`` on
each in the working tree. All six ended in ``SIGNOFF PASS``.

Pins
----

The first layouts from the mended sources placed the capture and ring pins
anew, since only the grade read a released LEF: 1.0's LEF differed from
release 1.0's at every capture pin (828 lines of diff), 2.0's and 3.0's
likewise. A new run of a released macro must keep its pins, so 1.0, the
derivative and the deeper derivative now read their released LEFs
(``views/ppe.lef``, ``views/l4/ppe.lef``, ``views/s128/ppe.lef``) as the grade
reads 1.1's, and the LEF that the settings name is an input of the floorplan
stage. The second layouts' LEFs equal the released ones byte for byte in all
six configurations.

ECOs on the new layouts
-----------------------

Release 1.1's plan on the new 1.0 layout adds 182 cells, removes 157, moves
none and routes 648 nets again (goals at most 376 cells and 1,010 nets). Its
chain tracer followed only buffers, and repair had put inverter pairs on scan
paths of the new 1.0 layout, so the first 1.1 scan order stopped at 4,243 of
11,166 flops and the shift simulation failed 13 of 16 chains. The tracer now
follows inverters too. The final DEF, GDS and netlist came out byte for byte
the same, the scan order lists all 11,166 flops and the shift passes 16 of
16.

Release 2.1's plan names nets of the routed 2.0 layout, which the new layout
names anew. We rebuilt release 2.0 from ``5b1d11b`` in a scratch folder (its
final DEF matched the old start digest ``26c4ee9a...``), simulated the old
and new 2.0 netlists from the same register values, and took for each of the
ten nets of ``eco/eco2/gates.txt`` and the planted gate's two the new net
with the same words. The plan then proved the patched layout as before:

.. code-block:: text

   endpoints compared: 13324; 0 differ by simulation; 470 in reach of the ring node proved, 0 of them differ
   patched layout: every endpoint equals the changed RTL's netlist
   plan: 10 spare cells, 3 pins rewired, 23 nets routed again, no cell disconnected

The planted gate still fails the proof (``middle_data[0]``,
``middle_data[1]``), and the own equivalence proof of 2.1's netlist against
the patched RTL ended ``EQUIVALENT (exit 0)``. The start digest is the new
2.0 DEF's.

Spare islands
-------------

The own spare check failed on the first final DEFs of both derivatives (2.0:
an island's row spread over 2.7 um; 3.0: island r04c02 spread over 7.78 x
4.59 um), although the islands were whole at placement. The clock tree
stage moves every clock gate to the middle of its registers, the spare
islands' gates too, and the legalizations after it then pushed island cells
apart. The islands are now FIRM from the placement stage's detailed placement
on, and the tree stage leaves FIRM gates where they are. The spare check
passes on the second final DEFs (85 islands, at most 1.35 um tall), and
release 2.1's plan was made again on the second 2.0 layout. Repair had taken
the driver of its ring-reset net, so that net is now ``_010495_``, another
net with the same words. The same ten spares carry the change.

The grade's clock
-----------------

With the buffer ahead of its core tree, the new grade's mean core insertion
at SS was 272.2 ps against 1.1's 261.4 ps, 10.9 ps apart where the grade
allows 10. Without it the grade is 3.9, 3.5 and 3.1 ps below 1.1 at SS, TT
and FF (``make grade-checks``), and the buffer is gone from
``flow_1100/settings.tcl``. A first reading, taken before the new layout's
parasitics were written, gave 4.9, 4.2 and 3.6 ps.

Sign-off
--------

Each configuration ran alone, or beside one other, with ``--record``; the
table gives sign-off's figures (slack at SS and FF in ``func``, drop at the
rows that the earlier four-offset sweeps found worst, power at TT on the
workload run) and the earlier layout's in brackets.

=============  ===========  ==================  ================  ================  ===============  ==============  =========
configuration  verdict      setup at SS (ps)    hold SS, FF (ps)  drop VDD, VSS     power (mW)       mutants caught  minutes
=============  ===========  ==================  ================  ================  ===============  ==============  =========
1.0            PASS, 29     +37.9 (+42.1)       +21.5, +6.8       2.32%, 2.27%      79.72 (80.19)    26/30, 16/20    25
1.1            PASS, 30     +37.9 (+42.1)       +21.5, +6.8       2.32%, 2.27%      79.72 (80.19)    27/30, 16/20    14
grade          PASS, 30     +16.0 (+39.8)       +25.8, +10.0      1.92%, 1.83%      88.38 (88.51)    27/30, 16/20    20
2.0            PASS, 29     +42.5 (+39.0)       +18.0, +5.8       1.84%, 1.96%      85.27 (85.27)    26/30, 16/20    21
2.1            PASS, 30     +42.5 (+39.0)       +18.2, +5.8       1.84%, 1.96%      85.27 (85.27)    26/30, 16/20    20
3.0            PASS, 29     +35.5 (+48.3)       +21.6, +6.5       1.98%, 1.91%      85.98 (85.73)    27/30, 16/20    22
=============  ===========  ==================  ================  ================  ===============  ==============  =========

1.1 was signed off twice. The first run passed with the scan order that
stopped at 4,243 flops, and after the tracer mend, on the same final DEF,
GDS and netlist, the second passed with the whole order. The table gives the
second.

The bench passes all twelve runs in every configuration, ``core_reset``,
``ring_reset`` and ``abort`` among them, and so does the gate simulation on
both netlists. The goals of the ECOs hold: 1.1 adds 182 cells (at most 376),
moves none and routes 648 nets again (at most 1,010); 2.1 adds, removes,
moves and resizes no cell and routes 23 nets again (at most 46), with the
base layers, pins, clock tree and M5 to M7 frozen. The grade's step takes
1,894.4 ns (at most 1,935). 3.0 runs 128 steps (``FIGURE max_steps``) and
its die is 26,902 um2 under the outline goal of its locked limits.

From 1.0's report:

.. code-block:: text

   slack setup/func/SS     0.037902 ns (at least 0), g_lane[1].u_lane.reference_x1[0]$_DFF_P_/QN to u_corr1.square_high_q[2][19]$_DFF_P_/D
   slack hold/func/FF      0.006791 ns (at least 0), u_rotator.g_stream[2].rotated_im_q[7]$_DFF_P_/QN to u_rotator.g_stream[2].rotated_im_q[8]$_DFF_P_/SI
   slack output_setup/shift/SS  0.51442 ns (at least 0), core_rst_n to cap_ready
   ir drop/VDD             2.319 % (at most 3), 16.2 mV at u_work0_mem.u_macro (122.548, 19.104)
   power total             79.72 mW on the run test=workload, mode func, corner TT
   equiv registers         11166 of 11166 registers' next states proved equal to the synthesised netlist
   rtl registers           8260 of 11166 registers' next states proved equal to the RTL
   mutants all             86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   SIGNOFF PASS ppe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The AND gate at ``cap_ready`` makes ``core_rst_n`` to ``cap_ready`` the
least output margin of the shift mode (0.51 ns under the reset pin's 5 ns
bound, 0.50 ns in 3.0). In ``func`` the view check gives ``cap_ready`` 314.1
ps of setup slack at SS against its 400 ps budget in 1.0.

The grade's setup margin fell from +39.8 to +16.0 ps. Its worst path is a
butterfly product of lane 0, as in run r07. The first grade layout of this
run, with the buffer ahead of its tree, had passed sign-off with +8.2 ps.

Failed runs on the way
----------------------

- Four sign-off runs side by side with the own checks of 1.0 ran the machine
  out of memory, and the kernel stopped the grade's and the ECO's runs. A
  sign-off of this size peaks above 20 GB, so at most two ran at once after
  that.
- A cleanup of the own checks' simulation builds also stopped 2.1's first
  sign-off run, whose bench builds matched the same process name (``power``,
  ``ir``, ``mutants`` and ``gatesim`` reported that the bench did not
  build). A second run of 2.1 was stopped by hand when memory ran short beside
  3.0's routing check. The run recorded here is the third.

Own checks
----------

Each layout's own checks ran on the layout that was signed off, with
``THREADS=2``, beside the sign-off runs.

=============  =========================================  =========================================
layout         target                                     result
=============  =========================================  =========================================
1.0            ``make own-checks``,                       PASS; utilization 52.0%, gating 95.5%,
               ``make mutant-proofs``                     SLVT 6.7%, idle 11.1%, quarter 35.4%, six
                                                          mutant proofs and the reset term
1.1            ``make eco1-checks``                       PASS after the tracer mend; idle 11.1%,
                                                          quarter 35.4%
grade          ``make grade-checks``                      PASS; utilization 52.6%, SLVT 10.5%, idle
                                                          11.9%, quarter 36.0%, insertion against
                                                          1.1 -3.9, -3.5, -3.1 ps (core) and +0.7,
                                                          +0.9, +1.0 ps (ring) at SS, TT, FF
2.0            ``make l4-checks``                         PASS; 85 spare islands (1.60%), SLVT 5.5%,
                                                          idle 9.9%, quarter 34.6%, both proofs
                                                          EQUIVALENT
2.1            ``make eco2-checks``                       FAIL at the own equivalence proof, which
                                                          ended INCONCLUSIVE (exit 2); the 23
                                                          changed nets, masks M1 to M4 and V1 to
                                                          V3, ten spares in use, chains, views,
                                                          shift, four-state simulation, idle gates,
                                                          power and insertion (+0.0 ps against 2.0)
                                                          and the planted gate pass
3.0            ``make s128-checks``                       PASS; 85 spare islands (1.59%), 729 rail
                                                          segments with a via up, SLVT 10.2%, idle
                                                          10.7%, quarter 35.1%, both proofs
                                                          EQUIVALENT
=============  =========================================  =========================================

1.0's own checks passed up to their power step, which we stopped to free
memory for the sign-off runs. ``make power`` then ran alone on the same
layout and passed.

The own proof of 2.1's netlist against the patched RTL was EQUIVALENT on the
first 2.0 layout of this run and INCONCLUSIVE on the second, with 2 and with
4 threads: the checker found no relation between the registers of the two
designs. Sign-off's ``equiv`` proves 2.1's routed netlist equal to its own
netlist in full, and the plan proves every endpoint in reach of the ring node
against the patched RTL's netlist, but no own proof covers 2.1 against the
RTL in full on this layout. A trial with both resets named in the proof's
set-up had not ended after 17 minutes and was stopped.

CI
--

A clean clone of ``e26d4fb`` with an empty home folder passed all 28 steps
of ``.ci/run`` in 18 minutes on an idle machine.

Not run or open
---------------

- The runs were made in the working tree, not in a clean clone, and no
  release run has been made of the mended sources. A clean rebuild of 1.0 and
  the grade in other folders, after the last change of the flow scripts, gave
  the same final DEF, netlist, LEF, Liberty and scan order as the signed-off
  layouts (the GDS differs only in its time stamps).
- The four-offset drop sweeps were not repeated. The configurations keep the
  rows that runs r03 to r10 found worst, and sign-off judged the drop there.
- The mutant proofs of the four-lane copies (``make l4-mutant-proofs``,
  ``eco2-mutant-proofs``, ``s128-mutant-proofs``) were not run again. 1.0's
  ran and passed, the capture gate's two among them.
- The own proof of 2.1 against the patched RTL is INCONCLUSIVE (above).
- The grade's FF hold at nine port groups is below 1.1's in the view checks
  (the largest fall at ``pt_out_data``, 17.6 ps against 34.5 ps, the least
  margin 13.9 ps at ``ring_in_valid`` against 16.2 ps). It rises at
  ``pt_in_data`` (13.1 against 10.4 ps) and the ring and scan inputs.
- The worst-case latencies that the interface now gives and the CORE_READY
  bound rest on a derivation and a scratch simulation that is not committed.
- Every figure that rests on the SRAM models is an estimate.

The routed 1.1 layout:

.. image:: images/r11_eco1_routed.png
   :width: 520
