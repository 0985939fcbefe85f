Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases came later from a
reading of the plan. Every finding below was fixed in the plan and the
specification before the affected RTL was written. The last column names the
bench run (``+test=NAME`` of ``tb/ppe_tb.sv``) or the flow run that shows the
fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The forward transform cannot overlap a step, so a run of 8 steps over
       2 blocks averages about 1,446 cycles a step, over the 1,400 bound, and
       any run under 10 steps fails it.
     - serious
     - The step period is the interval between step starts within one block.
       The forward transform is budgeted as its own row, and the sustained
       workload runs 16 steps over 2 blocks.
     - ``workload`` (``FIGURE step_cycles`` against the goal)
   * - R2
     - ACC is never cleared, so the first run adds to power-up content and a
       second run adds to the first.
     - serious
     - Step k of block 0 writes its sum without reading ACC.
     - ``races`` (second run over the first run's ACC, against the model)
   * - R3
     - At 2 lanes a lane's second WORK macro sat 67 um away, across the other
       lane's band.
     - moderate
     - East column order WORK0, WORK2, WORK1, WORK3; lane 0 takes reference X
       then residual X.
     - floorplan script order and ``scripts/check_floorplan.py``
   * - R4
     - Stage 1 of the pass-through within 20 um of the west pins left a
       1.3 um strip beside the macro column for about 530 um2 of cells.
     - serious
     - A 5 um band at each macro pin edge for interface registers and hold
       buffers; each pass-through stage within 35 um of its pins.
     - placed timing of the pass-through ports, ``scripts/check_floorplan.py``
   * - R5
     - Gated flops with synchronous reset leave reset unknown when idle gates
       are off at power-up, and a core reset mid-capture kept the old fill
       count.
     - serious
     - Every clock gate enable is ORed with its domain's synchronized reset;
       resets are held for at least 8 cycles; the fill count restarts at 0.
     - ``core_reset`` (reset mid-capture), the four-state reset simulation
       (``make xsim``)
   * - R6
     - A stalled host could only be cleared by ``core_rst_n``, which also
       cleared the neighbor's bus and lost its beats.
     - serious
     - The pass-through is not reset by the block (see S4), and ABORT is
       accepted during a run.
     - ``core_reset`` and ``abort`` (bus scoreboard, no beat lost), ``abort``
       (stalled capture)
   * - R7
     - Without rounding between the products, one correlation term reaches
       2^54 and the 48-bit running sum wraps on the first full-scale sample.
     - serious
     - Rounding points after P and after P*A keep every term within 2^38, a
       lane's 128 terms within 2^45 and ACC within 2^61; the model asserts the
       bound.
     - ``fullscale``, the model's bound assertion in ``tests/model``
   * - R8
     - A core reset just after it took START left the ring's request set, so
       the run restarted after the reset; a configuration write just after
       ``done`` was refused silently.
     - serious
     - Each side's reset clears the other side's requests and lock; START
       needs the core out of reset and idle; ``done`` rises only after the
       ring releases its lock; a refused write sets a sticky bit.
     - ``core_reset``, ``ring_reset``, ``races`` (write and START in the first
       ring cycle after ``done``)
   * - R9
     - A ring reset released between edges frees the node only at the third
       edge, so a flit in the first two cycles was dropped without notice.
     - moderate
     - The specification states a reset recovery of three ring cycles with
       ``ring_out_valid`` low, and the first access is tested at that cycle.
     - ``ring_reset``
   * - R10
     - A ripple 48-bit running sum takes about 2 ns at SS.
     - moderate
     - The running sum is a parallel-prefix adder, checked at the first
       synthesis.
     - run r01 (prefix structure of the sum), sign-off slack in run r02
   * - R11
     - Hold on about 860 fakeram inputs needs about 4,300 buffers, missing
       from the cell and area estimates.
     - moderate
     - Hold buffers are counted in the estimates and the outline.
     - run r02 (4,358 hold buffers after routing, hold met at FF)
   * - S1
     - A core reset of the minimum 8 ns can fall between two ring edges, so
       the ring keeps its lock and refuses every START; a slightly longer one
       leaves a pending START that restarts a run.
     - serious
     - The core stays in reset until the ring acknowledges the reset through
       a synchronizer. A ring in reset holds the acknowledge low, and its
       synchronized reset releases the core instead, so the handshake loop
       has a defined state after reset.
     - ``core_reset`` (minimum-length reset during a run)
   * - S2
     - A ring reset at the end of a run cleared the pending run-end request,
       so ``done`` never rose.
     - serious
     - The run-end request is core state that a ring reset does not clear; it
       is repeated after the ring leaves reset, and ``done`` rises on its
       acknowledgement.
     - ``ring_reset`` (reset around the end of a run)
   * - S3
     - ABORT while about 100 words of the next block are in CAP could leave
       the fill count or a taken word behind, so that the next run starts
       mid-block instead of at the host's sample 0.
     - serious
     - None needed. ABORT restarts the fill count, ``cap_ready`` stays low
       until the next START, and every block is written again from address 0
       before it is read. The run with 100 words in CAP, one with 93, and a
       sweep of 16 ABORTs around the 256th word all match the model after a
       new START.
     - ``abort_cap`` (every ACC word against the model, ``cap_ready`` low
       while idle, exactly NUM_BLOCKS x 256 words a run)
   * - S4
     - The pass-through's valid flags were cleared by the block's own
       synchronized ``pt_rst_n``, so a neighbor's source that leaves its reset
       one cycle earlier than that synchronizer lost its first word.
     - serious
     - The pass-through has no reset, and ``pt_rst_n`` is removed. Its valid
       flags follow the source from any edge. This is an RTL change after the
       freeze, with the same outline. On the previous RTL the new run fails
       (``pt_out_valid 0 after core edge 1056, expected 1 (the source's first
       word after its reset sampled on edge 1055)``, and 0 of 19 first words
       passed).
     - ``pt_first`` (the source leaves reset from 8 cycles before to 40 after
       the old synchronizer's release, in runs and resets) and ``pt_reset``
