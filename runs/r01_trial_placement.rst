r01: first synthesis and trial placement
========================================

The first full-size RTL was synthesized at both lane counts and taken through
floorplan, scan swap and placement on the designed floorplan. The purpose was
to set ``LANES`` and to see whether the RTL is pipelined well enough for
1.0 GHz before the layout work goes further.

Cell counts
-----------

==========================================  ============  ============
figure, synthesized netlist                 LANES = 4     LANES = 2
==========================================  ============  ============
cells, macros included                      62,102        56,832
flip-flops                                  12,267        11,166
clock gates (in RTL and inferred)           196           182
flip-flops behind a clock gate              95.9%         95.5%
SLVT share of cells                         2.9%          3.1%
standard-cell area (um2)                    9,293         8,479
placed cells, taps and repair included      not placed    61,837
step period at STEP_GAP = 0 (cycles)        1,246         2,082
==========================================  ============  ============

``LANES`` is set to 2, the count nearest the planned 50,000 placed cells. Both
meet their step bounds (1,400 and 2,450 cycles), and the goal
``step_cycles - 4200 / lanes`` is -18 cycles at 2 lanes against a maximum of
350. The design is larger than planned at either count. The two correlators
take about 14,000 cells each, since every lane carries 16 multipliers and the
input delay lines.

The correlators' 48-bit running sums came out as parallel-prefix adders. The
carry path from bit 0 to bit 47 is 15 to 18 cells and arrives at 0.61 to
0.64 ns, with arrival growing slowly with the bit position (bit 24 at 0.51 ns,
bit 47 at 0.62 ns), where a ripple chain would need 47 carry stages.

Hold buffers are not counted yet, because hold repair runs after the clock
tree. The plan's estimate of about 4,300 buffers on the fakeram inputs is still
to be compared.

Timing
------

Placed timing at SS with scan flops, clock gates, derates and uncertainty in
meets the period at both lane counts. The worst paths at 2 lanes start at the
sine table's registered cosine and sine or at SPEC's read register and end in
the rotator's first multiplier stage::

    Startpoint                       Endpoint                                    Slack
    u_spec_mem.read_data[48]         u_rotator.g_stream[1].im_sin_low_q[21]      68.23
    u_sine_table.sin[1]              u_rotator.g_stream[3].re_sin_low_q[21]      68.51
    u_corr0.reference_delay[169]     u_corr0.scaled_low_q[0][27]                 70.00

In synthesis each cosine and sine bit drove all four streams' multipliers (one
gate with 54 loads), which cost about 200 ps before buffering. After placement
the repair buffers absorbed it, so no RTL change was made. A copy of the sine
and cosine registers per stream is the fix if this path limits later.

Outline
-------

The floorplan computes the outline from the synthesized area at 52%
utilization and an aspect ratio of 1.5: a die of 128.142 x 192.240 um at 2
lanes (51.9% at the floorplan, 56% after placement), against the plan's
114 x 171 um, since the cells take 8,562 um2 against the 6,500 estimated. The
outline is not frozen yet.

.. image:: images/r01_placed.png

The picture shows the placed design at 2 lanes: CAP, SPEC and ACC in the west
column with their pins facing east, WORK0, WORK2, WORK1 and WORK3 from south to
north in the east column, and the interface bands beside each macro.

Not run here: the clock tree, routing, hold repair and every sign-off check
after placement.
