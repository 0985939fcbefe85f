Run r06: the 1.1 GHz grade, from the first synthesis to a clean layout
======================================================================

Run r05 left 358 endpoints short of 909 ps, all in the arithmetic. We built
the grade anew from the 1.1 sources and judged each layout with sign-off
(``signoff run signoff/ppe_1100.toml``, whole or with ``--only``) on the
working tree. Five layouts were built; the last one is the grade.

======  ====================================================================  ========  ========  =============  ========================================================
layout  change                                                                setup SS  hold FF   drop VDD, VSS  sign-off
======  ====================================================================  ========  ========  =============  ========================================================
A       1.0 scripts, synthesis at 909 ps                                      +46.1 ps  +5.3 ps   2.57%, 2.49%   ``ir`` fails; 205 pins moved from 1.1's
B       pins from the 1.1 LEF, M6 1.5 um wide near the south and north edges  +44.2 ps  +3.3 ps   1.70%, 1.69%   ``drc`` (M6.W.2) and ``electrical`` (``cap_valid``) fail
C       twice the hold margin, port buffers held                              met       met       not run        ``slack`` and ``electrical`` pass
D       M6 as two 0.6 um straps of each net a pitch                           +43.1 ps  +10.2 ps  1.90%, 1.84%   every check but ``record`` passes
E       a BUFx6f ahead of the core clock tree                                 run r07   run r07   run r07        mean insertion within 10 ps of 1.1's
======  ====================================================================  ========  ========  =============  ========================================================

Timing
------

Synthesis at 909 ps met the period without any RTL change. It used 1.4% more
cell area than at 1,000 ps (12,215.7 against 12,049.4 um2 in synthesis,
58,246 cells) and more SLVT cells, and the utilization at the floorplan came
out at 52.5%, within the grade's 55%. At placement the worst setup slack was
+61.3 ps with ideal clocks, and after routing sign-off found +46.1 ps at SS
(layout A). The worst path moved from the butterfly's product to a
correlator's running sum. So none of the fixes that the plan held ready
(operand register duplication, sizing, a third multiplier stage) was needed,
and the step keeps its latency.

The tightest clock-gate enables are those of the bus's first stage, which
``pt_in_valid`` drives. On layout E (``make grade-slack``) the worst had
176.7 ps of slack at placement, with ideal clocks, and 73.6 ps after routing,
where the gates' clock arrives about 100 ps ahead of the registers' mean from
which the port budget counts. No other clock-gate enable is among the ten
worst. On layouts A to D the enables were judged only through the flow's
timing reports, where no endpoint failed.

Drop
----

With 1.0's grid, layout A dropped 2.57% on VDD and 2.49% on VSS at the
recorded worst offsets of the chip's rows, against 2.2%:

.. code-block:: text

   fail drop/VDD: 2.5703 % (at most 2.2), 18 mV at u_work0_mem.u_macro (122.548, 19.104)
   fail drop/VSS: 2.4894 % (at most 2.2), 17.4 mV at u_work3_mem.u_macro (122.548, 173.04)

Both worst points are the WORK macros in the corners of the east column,
which lie below the chip's first VDD row or above its last VSS row and are
fed from that one row. A comparison of grid variants with the router's own
drop analysis and the sign-off run's cell powers (not kept) showed that the
M6 straps near the edges set this drop: 1.5 um wide M6 there took the drop to
1.70% and 1.69% (layout B), while three more M7 fill pitches beside the WORK
macros gained only 2%. But M6 may be at most 0.64 um wide:

.. code-block:: text

   fail rule/M6.W.2: 33 of 'Max. vertical width of M6 : 640nm' at (63.95, 163.09) in ppe, ...

So the grade gives each net two straps of 0.6 um in each 4.32 um M6 pitch
within 40 um of the south and north edges (``m6_edge_width`` and
``m6_edge_straps`` in ``flow_1100/settings.tcl``), which leaves about 40% of
M6 free there for signals. Layout D dropped 1.90% and 1.84% and passed DRC,
and routed with no overflow and no router marker.

Pins, port buffers and hold
---------------------------

The pin placer put 205 of the 1,237 pins of layout A elsewhere than in 1.1,
because the placement differs. The grade places every signal pin from
``views/1.1/ppe.lef`` instead (``flow/pins.tcl``), and its LEF is byte for byte
1.1's. With those pins, setup repair took the port buffer of ``cap_valid``
away (``port_buffers`` fails in ``electrical``), so the grade holds the port
buffers through repair. Its port hold at FF in the views fell to 2.6 ps at
``pt_in_data`` (13.0 ps in 1.1), so the grade repairs hold with a margin of
12 ps against 6 ps in 1.0 (layout C), which gave 10.1 ps there.

Clock insertion
---------------

Layout D's core clock reached its registers 10.5 ps earlier than 1.1's at SS,
outside the 10 ps that the chip's port hold allows (``make grade-checks``,
``scripts/clock_insertion.py``):

.. code-block:: text

   FAIL insertion core_clk SS: grade 257.6 ps over 10796 registers, reference 268.1 ps over 10796, -10.5 ps, at most 10 ps either way

A buffer between the ``core_clk`` port and its tree (``clock_root_delay``)
adds the same delay to every core register. A BUFx4 added 27 ps at SS and a
BUFx6f 18 ps at SS and 10 ps at FF, estimated on layout D's tree, so the grade
uses a BUFx6f. Layout E's mean insertion against 1.1's is +5.3, +2.9 and
+1.8 ps for the core clock at SS, TT and FF, and -7.0, -5.3 and -4.3 ps for
the ring clock. Layout E was signed off from a clean checkout in run r07.
