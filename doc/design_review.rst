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

Review of release 1.1
---------------------

The change of release 1.1 (a readout that steps the ACC address, and a
revision register) was reviewed once before design work, from the
requirements, the 1.0 interface and the change's plan. The plan's first form
stepped on a read of ACC_HI, enabled by a bit in ACC_ADDR. Each finding below
is fixed in the change as built. The bench runs are those of the patched bench
(``eco/eco1/tb.patch``) on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the step on a read of ACC_HI, a repeated or retried read (a
       response dropped by a node in ring reset, or a register dump of 0x00
       to 0x0C) starts the next word silently, and every later word shifts
       by one.
     - serious
     - ACC_HI keeps no side effect. The step is a read of its own address,
       ACC_NEXT, which returns ACC_HI and starts the next word only when READY
       is 1. ACC_LO is read before it. If the response to an ACC_NEXT read
       of word ``a`` is lost, the host waits for READY and writes ``a`` to
       ACC_ADDR again.
     - ``limits`` (ACC_HI read twice and a dump of 0x00 to 0x0C while a word
       is ready step nothing; a repeated ACC_NEXT read, and the recovery)
   * - E2
     - A write of ACC_ADDR right behind a stepping read is refused, because
       the stepped readout stays pending for at least three ring cycles.
       REFUSED is set and the stepped word loads instead of the one asked for.
     - serious
     - The last word of a group is read with ACC_HI. The interface states that
       a write of ACC_ADDR must follow READY = 1, and its table of requests
       that meet has the row.
     - ``limits`` (a write of ACC_ADDR in the ring cycle after a stepping
       read: refused, REFUSED set, the stepped word loads)
   * - E3
     - The 1.0 bench probes 0x0C as unmapped, so REVISION fails two of its
       checks.
     - minor
     - The unmapped probe moves to 0x0E, 0x0F, 0x3F, 0x7F, 0x80 and 0xFF, and
       REVISION must read 1 and ignore writes. Every other 1.0 check runs
       unchanged.
     - ``limits``, and the other eleven runs
   * - E4
     - The 1.0 bench prints no readout figure, and the 1.0 readout costs four
       ring transactions a word, not three.
     - minor
     - The bench sweeps all 128 words with each method in one run and prints
       the ring cycles per word of each; the ECO's goal is the difference.
     - ``workload`` (``FIGURE readout_cycles_write`` and
       ``FIGURE readout_cycles_next``)

Further runs cover the rest of the change: a full sweep with ACC_NEXT that
wraps from 127 to 0, every word against the model (``limits``), ACC_NEXT with
READY at 0 (``limits`` and ``core_reset``), a core reset and a ring reset each
with a stepped readout pending and a readout in the first ring cycle after
the reset (``core_reset``, ``ring_reset``), and stepped sweeps during runs
(``races``). With the 1.0 ring node in place of the patched one, five runs
fail (``workload``, ``limits``, ``core_reset``, ``ring_reset`` and ``races``).

Review of the 1.1 GHz grade
---------------------------

The speed grade (release 1.1's function at 909 ps in the same outline, level
``ppe_1100``) was reviewed once before design work, from the requirements,
the specification, the release records and the grade's plan. Each finding
below is part of the grade as built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The chip's grid took 0.70% of the 3% drop at 1.0 GHz. At 1.1 GHz every
       current grows by about 1.1, so a drop-in swap ends near 3.3% on each
       rail (the block's 2.30% grows to about 2.53%, the chip's share to about
       0.77%).
     - serious
     - The grade's limit is 2.2% per rail, with the macros at 4.4 and 7.7 mW.
       The chip's M8 rule stays as in 1.0, and the margin comes from the
       block's grid: within 40 um of the south and north edges each net has
       two M6 straps of 0.6 um in each M6 pitch (one of 0.544 um in 1.0). A
       single strap of 1.5 um, the first fix tried (run r06, layout B),
       broke M6's maximum width of 0.64 um.
     - the drop of the grade at four offsets of the chip's rows for each net
       (``make grade-drop-offsets``, run r07: 1.90% and 1.84% at the worst)
   * - G2
     - The own power check ran the bench at 1.0 ns with macros at 4 and 7 mW
       and an idle window fixed at 2,000 to 21,000 ns, which at 909 ps falls
       outside the idle run.
     - moderate
     - The activity runs take the grade's period (the bench's 1 ps time step
       makes it 0.910 ns), the idle window comes from the bench's own idle
       figures, and macro power from the grade's limits.
     - the three activity runs of the grade (``make grade-checks``, run r07:
       idle 11.8%, quarter duty 35.9%)
   * - G3
     - Issuing the 1.0 and 1.1 views again with a 5% derate on the
       clock-to-output arcs would change released files under the same
       release numbers, and the chip, which applies its own derate to those
       arcs, would derate them twice.
     - moderate
     - The released views stay as they are. The grade keeps 1.0's convention
       (no derate in the arcs, the chip applies its own) and adds Liberty
       models of the shift mode.
     - the grade's view checks, and sign-off's ``rebuilt`` check of all
       three configurations
   * - G4
     - The outline is fixed and the floorplan check allowed 52% +- 2 points,
       so every fix of the grade together had about 518 um2 (6%) of cells to
       spend.
     - moderate
     - The grade's utilization at the floorplan is budgeted at most 55%,
       checked at its first synthesis, and its floorplan check holds it to
       that bound.
     - the floorplan check of the grade in ``make grade-checks`` (52.5%)
   * - G5
     - A new clock tree can move the mean insertion, and the chip's hold at
       the ports rests on it (``ring_in_valid`` 9.6 ps and ``pt_in_data``
       13.0 ps at FF in the 1.1 views).
     - moderate
     - The grade's mean insertion of each clock at each corner stays within
       10 ps of 1.1's, measured on both layouts by the project's own script.
       The grade also repairs hold with twice 1.0's margin, so that the port
       hold in its views stays near 1.1's.
     - ``scripts/clock_insertion.py`` in ``make grade-checks`` (run r07:
       within 7.0 ps at every clock and corner)

Review of the four-lane derivative
----------------------------------

The four-lane derivative (release 1.1's function with ``LANES`` = 4 in an
outline of its own with spare cells, level ``ppe_l4``) was reviewed once
before design work, from the requirements, the plan, the derivative's limits
and the records of the released design. Each finding below is part of the
derivative as built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The first plan held the derivative to 3% per rail, while 1.0's 2.30%
       leaves the chip's grid only 0.70% of the 3% from the bumps to the
       cells. Four lanes draw about 1.1 to 1.15 times 1.0's current, and the
       chip's share grows with it, so a block at 2.6% to 2.9% would meet its
       own limit while the whole path ends above 3.3%. The grade, at 1.1
       times the current on 1.0's grid, dropped 2.57%.
     - serious
     - The derivative's limit is 2.2% per rail, as for the grade. Its grid
       starts from the grade's M6 straps at the south and north edges, and
       the drop is swept over the offsets of the chip's M8 rows.
     - the derivative's drop at four offsets of the chip's rows for each net
       (``make l4-drop-offsets``, run r08: 1.834% on VDD and 1.956% on VSS at the worst rows)
   * - D2
     - A spare flop outside the chains breaks full scan. The chain check
       counts every scan flop as a member of a chain, so spare scan flops
       with SE tied fail it, and they stop the stitching if they are present
       then. A spare flop that a later metal-only fix puts to use would hold
       state that scan can neither load nor observe.
     - serious
     - The spare flops are scan flops in the chains (D tied, SE on
       ``scan_en``), clocked from ``core_clk`` through a spare clock gate
       whose enable is tied low and whose test enable is ``scan_en``. They
       are inserted before the chains are stitched, count as gated and stay
       quiet while idle.
     - the chain check and the shift simulation through every chain of the
       derivative, and the gating share (``make l4-checks``, run r08:
       16 chains with the 170 spare flops, a shift through every chain, 95.9% of the flops gated)
   * - D3
     - Sign-off elaborates the top with its default parameters, the bench
       instantiates ``ppe`` without an override, and the RTL declares
       ``LANES`` = 2. With 4 given to synthesis alone, the netlists have 4
       lanes while the bench, coverage, mutants and the comparison with the
       RTL run 2. The bench then prints 2 lanes and fails the ``bench_lanes``
       goal, and the comparison fails because the ID register's lane field
       reads 4 against 2.
     - serious
     - The derivative's copy of the sources carries one standing patch that
       sets the default of ``LANES`` to 4, and synthesis and both
       equivalence proofs read that copy.
     - sign-off's bench (4 lanes, a step of 1,247 bench cycles against at
       most 1,400), goals and ``rtl`` check of the derivative (run r08)

Review of the metal-only revision
---------------------------------

Release 2.1 (REVISION reads 2, and a read of ACC_NEXT while READY is 0 sets
REFUSED) is a metal-only change of the routed 2.0 layout, level
``ppe_l4_eco2``. It was reviewed once before design work, from the
requirements, the plan, the derivative's limits and the records of releases
1.1 and 2.0. Each finding below is part of the revision as built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MR1
     - Routing "only the changed nets" in the router's ECO mode on the
       routed database also moves neighbours and clock trunks, whatever the
       wire type or dont_touch (ECO 1 stripped 485 nets and routed 668
       again for 188 cells). A change of a few tens of nets then passes twice
       the plan's count, adds masks that a chip would remake, and can move
       the insertion that a chip balanced to 2.0.
     - serious
     - Only the plan's nets are routed. A scratch session from the patched
       DEF makes every other net special with its shapes as special wires,
       routes the changed nets on M2 to M4 (M1 at the pins), and their
       wiring is spliced into the patched DEF (``eco/eco2/route.tcl``,
       ``eco/eco2/splice.py``). M5 to M7 and the vias above M4 are under the
       frozen table's ``layers``, and each clock's mean insertion must stay
       within 2 ps of 2.0's.
     - the own layout check and GDS comparison (``make eco2-checks``, run
       r09: 23 nets changed, all in the plan; masks M1 to M4 and V1 to V3),
       sign-off's ``frozen`` check and ``nets_rerouted`` goal, and the
       insertion of both layouts (``make eco2-insertion``)
   * - MR2
     - ``equiv`` needs a netlist with both the spare cells and the new
       function. 2.0's netlist with the spares has 2.0's next state of
       ``u_ring_node.refused`` and of the read data, and the patched copy's
       synthesized netlist has the function but not the 170 spare flops.
     - serious
     - The revision writes its own netlist from its database before routing
       (2.0's cells with the spares rewired) as ``files.synth``. ``equiv``
       proves the layout equal to it, sign-off's ``rtl`` check and the own
       proof compare it with the patched RTL.
     - sign-off's ``equiv`` and ``rtl`` on 2.1 (run r09: no ring-node
       register left to random cycles), the own proof (``make eco2-equiv``:
       EQUIVALENT in run r09, INCONCLUSIVE on the layout of runs r11 and r12,
       listed as open) and the plan's proof of every endpoint in reach of the
       ring node
   * - MR3
     - The locked 1.1 bench patch expects REVISION to read 1 and REFUSED to
       stay clear after an ACC_NEXT read with READY 0, so the locked bench
       fails on 2.1's RTL.
     - lesser
     - The 2.1 bench patch (``eco/eco2/tb.patch``) changes exactly those
       expectations, for 2.1 only, and touches no other check; the locked
       files stay as they are.
     - the bench on 2.1's RTL (sign-off's ``bench`` and gate simulation, run
       r09); the locked bench on 2.0 (run r08); the list of changed checks in
       run r09
   * - MR4
     - The plan had a set of REFUSED winning over a write of 1 "in the same
       cycle", which cannot happen: the node takes one flit a cycle and every
       cause of REFUSED comes from that flit. The real meeting is a STATUS
       write of 1 in the flit right after a refused ACC_NEXT read.
     - lesser
     - The interface note's "Requests that meet" gains that row: REFUSED is
       set by the read and cleared by the next flit's write, in ring order.
     - ``limits``: an ACC_ADDR write, an ACC_NEXT read and a STATUS write on
       three consecutive ring edges, once with a write of 0 (REFUSED stays
       set) and once with 1 (REFUSED clear)
   * - MR5
     - The spare stage sets dont_touch on each spare gate and its tie net,
       so reconnecting a spare errors out. The spare-island check requires
       every spare input tied and output open, so it fails on the used
       spares. Tying a replaced cell's inputs to a distant island adds nets
       for nothing, and a rebuilt start that differs from 2.0 would make
       "metal-only" judged against another base.
     - lesser
     - dont_touch is cleared on the spares in use and their tie nets. The
       spare-island check takes the list of spares in use and checks that
       each drives a net with no input left on its tie. The change replaces
       no 2.0 cell, so none is left disconnected. The rebuilt 2.0 DEF is
       checked against release 2.0's digest before the plan is applied.
     - the spare-island check with the used list (``make eco2-checks``),
       the start digest (``eco/eco2/start.sha256``, in the patch stage of
       ``make eco2`` and ``make signoff``)

Review of the deeper-accumulator derivative
-------------------------------------------

Release 3.0, level ``ppe_s128``, is release 2.1's function at four lanes with
up to 128 steps and ACC in a 256x64 macro. It was reviewed once before design
work, from the requirements, the plan, its locked limits and the released
design's RTL, bench, model and records. Each finding below is part of 3.0 as
built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The plan put step s's imaginary sum at 128 + s. The locked bench reads
       it at 64 + s in its ACC check, which every run calls, and in the
       abort, core-reset, limits and races runs and the 1.1 readouts; the
       case files hold 128 ACC words and the loader refuses more than 64
       steps. Every run would fail at its first imaginary word, and cases
       generated again for 128 steps would break 1.x and 2.x.
     - serious
     - ACC address ``{s[6], imaginary, s[5:0]}``: steps 0 to 63 where 2.x has
       them, steps 64 to 127 in the upper half. Every locked check and case
       stays valid. The 3.0 bench patch changes the loader's step limit, reads
       the ACC length from the case header and checks the 8-bit ACC_ADDR
       read-back, and one 128-step case is appended after the existing ones.
     - the 3.0 bench on the RTL and both netlists (sign-off's ``bench`` and
       ``gatesim``, run r10); the locked benches on 2.0 and 2.1 (CI's source
       checks), whose cases are unchanged byte for byte
   * - A2
     - Sign-off allows twelve bench runs and the bench has twelve, so a new
       128-step or adder run fails the design check. Inside ``workload``, two
       blocks of 128 steps (about 322 us) pass its 400 us watchdog, and a
       ``max_steps`` figure printed there would be 16 and fail the goal.
     - serious
     - No run is added. The 128-step case goes into ``limits`` with its
       watchdog extended by the case's length, and ``limits`` alone prints
       ``FIGURE max_steps``. The adder case goes into ``fullscale``.
     - sign-off's ``design`` and ``bench`` checks and the ``bench_max_steps``
       goal (run r10: 128)
   * - A3
     - The plan widened the step index, the sequencer's count and the snapshot
       but not the crossing's 7-bit copy of NUM_STEPS (reset 1), so 128
       arrives as 0, the last-step compare never holds and a 128-step run
       never ends. Width warnings stop nothing in the bench build.
     - lesser
     - NUM_STEPS is 8 bits in the ring node, the crossing and the sequencer,
       with an 8-bit last-step compare (``flow_s128/steps.patch``).
     - ``limits``: 128 steps over two blocks, STATUS polled through every step,
       step 127 of block 1 at the end and every ACC word against the model
   * - A4
     - A test of running sums whose carries cross every group cannot catch
       mutant 32: a propagate term stuck at 1 changes the sum only where a
       carry generated in bits 18 to 21 must stop inside bits 22 to 25, and a
       carry that crosses the group already has propagate 1.
     - lesser
     - Case ``quadrature``, chosen with the model so that ``u_corr1``'s
       imaginary sum of every step holds such a stopped carry above 2^22, is
       checked word by word in ``fullscale``.
     - ``fullscale`` on the mutant's copy fails at ACC[64] to ACC[67] and
       passes on the clean copy (run r10); sign-off's ``mutants`` on 3.0
   * - A5
     - The plan moved the released derivative's flow out of CI, and the grade's
       early sign-off had already left it at 2.1, so CI would judge the
       constraints of only 1.0 and the new level, while the early sign-off
       runs on every level. The new level's bench, coverage and mutants would
       also join a source-check lane that takes 25 minutes.
     - lesser
     - CI runs ``--early`` on every configuration with its own implementation
       (placed for 1.0 and the new level, synthesized netlists for the grade
       and the four-lane derivative) and gives the new level's source checks
       a lane of their own, within 30 minutes on an idle machine.
     - CI's step list and times in the README

Mutants that the bench does not catch
-------------------------------------

Sign-off draws 30 mutants of the whole RTL and 20 of the control logic, and
the bench catches 26 and 16 of them. We answer a survivor that changes no
output with a proof rather than a test, in ``make mutant-proofs``. Each file in
``tests/mutants`` repeats one drawn mutant on a copy of the RTL, names the
region of the design that holds it and states the expected verdict. The region
is cut out with every signal that leaves it as an output, and the rest of the
design must come out the same in both copies. Clock gates become enables of
the registers behind them, which must all lie in the region, and both copies
start from the same arbitrary state. Idle macro read data is a free value
shared by the copies. Only a proof by sequential signal correspondence counts
as equivalent, and each proof has a control, a nearby change that reaches an
output, which must come out as a difference.

.. list-table::
   :header-rows: 1
   :widths: 8 34 28 30

   * - mutant
     - change
     - status
     - evidence
   * - 2 (all)
     - bit 59 of WORK2's registered write data stuck at 1
     - proved to change no output
     - ``work2_data59_stuck1`` (65 s), control ``work2_data3_stuck1``
   * - 11 (all)
     - test enable of the capture clock gate inverted
     - proved to change no output with ``scan_en`` low
     - ``capture_gate_test_inverted`` (84 s), control
       ``capture_gate_open_address``
   * - 102 (control)
     - reset term of the WORK1 write gate inverted, so the gate is open
       outside reset and follows the write enable in reset
     - proved to change no output
     - ``work1_write_gate_open`` (65 s), control
       ``work1_write_gate_open_data``
   * - 16 (all)
     - the flag of a word taken in the ABORT cycle is kept
     - open: the proof did not finish in 11 minutes
     - argument below
   * - 12 (all)
     - reset term of the loader gate enable stuck at 1, so the gate never
       closes
     - survives the bench, which sees only the ports; caught by the idle
       gate check
     - ``make gate-idle``, argument below
   * - 96 (control)
     - the loader's clock enable ignores the words still in flight, so it
       stays on
     - survives the bench; caught by the idle gate check
     - ``make gate-idle``, argument below
   * - 106 (control)
     - the loader's first sample is loaded on every edge of the loader's
       gated clock
     - open: no test reaches it and the proof did not finish
     - ``tests/mutants/open``, argument below
   * - 90 (control)
     - ``cap_ready`` rises one cycle later after the loader releases CAP
     - changes a port, in a cycle that the specification leaves free
     - Conesus-PPE interface, section Capture port

Mutant 16 cannot reach a port. ``taken_q`` can only be set in the ABORT cycle
itself, because ``cap_ready`` falls on the next edge. The extra CAP write goes
to the address of that word, and the next run writes all 256 addresses from 0
before ``block_full`` rises, so the word is overwritten before any read.
``block_full``, which the extra write may set, is read only by the sequencer
in ``WAIT_BLOCK``. After an ABORT the sequencer passes through ``STOP`` and
``IDLE`` and enters ``WAIT_BLOCK`` only on a START, and that same START
clears ``block_full``. No register of the host interface holds either signal.
This is an argument, not a proof.

The loader gate mutants (12, 96 and 106) leave the gate open or the first
sample loaded more often. Mutants 12 and 96 keep the phase, sine and rotator
pipelines behind the loader gate clocking while the engine is idle. Those
pipelines feed only the loader's sample, which is read only on a valid word,
and a load restarts them from its first gated edge, so their stale contents
are flushed before any word uses them. In a side-by-side simulation with the
RTL over the twelve bench runs and 40 randomly placed ABORTs and core resets,
which is not kept in the repository, neither mutant changed a port in any
cycle. Their only effect is idle power, so
``make gate-idle`` (``tests/gates``) checks every engine clock gate's enable
inside the design while the engine idles after reset. It passes on the RTL of
1.0 and 1.1, reports both mutants as planted faults (the loader gate's enable
is 1 at 93 ns and 94 ns), and runs in the own checks and in CI. Mutant 106
reloads ``first_q`` on every gated edge, but ``first_q`` is read only on the
odd word of a pair, whose even partner always comes on the edge before with
the gate open, so it changes no port and stays open with its reason. With the loader alone as the region, a bounded check
finds a difference at frame 11, but it needs the loader to be restarted in the
other direction while its reads are still in flight, which the sequencer never
does. With the sequencer in the region, correspondence, induction to 14 frames
and property-directed reachability all stopped without a result, so these stay
open.

Fix R5 puts ``core_rst`` into the enable of every clock gate of the core, so
that a register behind a closed gate still takes its reset. No register
behind the loader gate has a reset, so the term changes no output there, and
neither the bench nor the four-state simulation fails without it.
``tests/mutants/reset_term.sh`` therefore proves the rule itself: every clock
gate of the core except the pass-through's is open while ``core_rst`` is
high, whatever the registers hold. It passes on the RTL and fails with the
loader gate's term removed.

Mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws the derivative's mutants from its own sources, 1.0's RTL with
the 1.1 change and ``LANES`` = 4. The bench catches 26 of the 30 of the whole
RTL and 16 of the 20 of the control logic, and the survivors are 2, 13, 16,
32, 90, 96, 101 and 104. The sources are those of the 2-lane draw above, so
all but one of them are survivors of that draw under a new number, and the
same answers hold. ``make l4-mutant-proofs`` runs the proofs on the
derivative's patched copy with ``LANES`` = 4 (the list
``tests/mutants/l4/mutants.txt``), then the reset-term check and the adder
check below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 26 26 30

   * - mutant
     - 2-lane mutant
     - change
     - status
     - evidence
   * - 2 (all)
     - 2
     - bit 59 of WORK2's registered write data stuck at 1
     - proved to change no output
     - ``l4/work2_data59_stuck1``, control ``l4/work2_data3_stuck1``
   * - 101 (control)
     - 102
     - reset term of the WORK1 write gate inverted
     - proved to change no output, and reported by the idle gate check
     - ``work1_write_gate_open`` at 4 lanes, control
       ``work1_write_gate_open_data``, and ``make l4-gate-idle``
   * - 13 (all)
     - 12
     - reset term of the loader gate enable stuck at 1
     - survives the bench; caught by the idle gate check
     - ``make l4-gate-idle``
   * - 96 (control)
     - 96
     - the loader's clock enable ignores the words still in flight
     - survives the bench; caught by the idle gate check
     - ``make l4-gate-idle``
   * - 16 (all)
     - 16
     - the flag of a word taken in the ABORT cycle is kept
     - open: argument only, no proof
     - argument above
   * - 104 (control)
     - 106
     - the loader's first sample is loaded on every edge of the loader's
       gated clock
     - open: argument only, no proof
     - argument above
   * - 90 (control)
     - 90
     - ``cap_ready`` rises one cycle later after the loader releases CAP
     - changes a port, in a cycle that the specification leaves free
     - Conesus-PPE interface, section Capture port
   * - 32 (all)
     - none
     - a group propagate term of bit 25 in the second level of the prefix
       adder of ``u_corr1``'s imaginary running sum stuck at 1
     - changes the running sums; a listed miss of the bench
     - ``l4/corr1_propagate121_stuck1`` (comes out different),
       and the adder check ``tests/mutants/adder_sum.sh``

The region of mutant 2 moves from lane 0 to lane 2, because at 4 lanes lane k
reads and writes WORK k alone. Its control, bit 3 of the same data stuck at 1,
reaches lane 2's butterfly and comes out different.

Mutant 101 is proved on WORK1's macro alone, as 102 was. The idle gate check
at 4 lanes also plants this change in every WORK write gate at once and
reports it. That check probes the enable of each WORK write gate on its own,
WORK1's among them, and it reports the loader gate plants of mutants 13 and
96 at 4 lanes as it does at 2.

The capture, the loader and the sequencer's run phases do not depend on
``LANES``, so the arguments above for 16 and 106 hold for 16 and 104 as
written. No proof was tried for them at 4 lanes, and both stay open.

Mutant 32 has no counterpart in the 2-lane draw, although the adder is the
same. It changes the running sum of ``u_corr1`` for some operands, yet no
bench run sees it, so it stays a listed miss of the bench.
``l4/corr1_propagate121_stuck1`` repeats it and comes out as a
difference. Our answer is ``tests/mutants/adder_sum.sh``. It proves the
prefix adder equal to a + b modulo 2^WIDTH for all inputs at every width in
use (32 and 33 in the accumulator, 48 in the correlators), and it is seen to
fail on a copy of the adder with the mutant's propagate term stuck at 1.

Mutants of the deeper derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws the deeper derivative's mutants from its own sources, the 2.1
copy with the step patch. The bench catches 27 of the 30 of the whole RTL and
16 of the 20 of the control logic (run r10). The survivors are 2, 13 and 16 of
the whole RTL and 90, 97, 102 and 105 of the control logic. They are the
four-lane derivative's survivors 2, 13, 16, 90, 96, 101 and 104 under the same
or a new number, with the same changes, so the answers above hold for them and
``make s128-mutant-proofs`` repeats the proofs on the deeper derivative's
copy.

Mutant 32, the propagate term of ``u_corr1``'s imaginary adder stuck at 1,
is drawn again and is now caught by ``fullscale``, whose case ``quadrature``
holds a carry generated in bits 18 to 21 that must stop inside bits 22 to 25
(review case A4). ``tests/mutants/bench_mutant.sh``, the last step of ``make
s128-mutant-proofs``, builds the bench on the copy with that mutant and shows
``fullscale`` failing there at ACC[64] and passing on the clean copy. The
locked benches of 2.0 and 2.1 have no such case, so the mutant stays a listed
miss for them.

