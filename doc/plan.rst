Conesus-PPE specification
=========================

Conesus-PPE is the longitudinal power profile estimator of a 400G coherent
pluggable DSP. It estimates optical power against distance along the fiber by
the correlation method. The host streams blocks of 256 samples of the
remodulated reference field and of the equalizer residual. For each block we
transform both fields once. For each distance step we then rotate the four
spectra by that step's partial dispersion, transform them back, cube the
reference and correlate it with the residual. The complex sums of up to 64
steps build up over up to 32,768 blocks and are read out over a register ring.

The block is one flat hard macro, ``ppe``, on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). It holds about 50,000 placed cells and seven SRAM macros. A 512-bit
slice of a neighbor's soft-decision bus crosses it west to east through two
register stages that belong to the neighbor.

The ports, the ring flit and the registers are given in ``interface.rst``. The
Python model in ``model/`` is the executable form of the arithmetic below and
is bit-exact with the RTL.

Units
-----

=====================  ==========================================================
module                 function
=====================  ==========================================================
``ppe``                top level, parameter ``LANES`` (2 or 4)
``ppe_passthru``       two stages of the neighbor's bus, without reset
``ppe_capture``        valid/ready port, CAP write, block fill count
``ppe_loader``         reads CAP or SPEC in bit-reversed order, does DIT stage 1
``ppe_phase_gen``      phase of each bin for the current step
``ppe_sine_table``     quarter-wave table, 12-bit cosine and sine
``ppe_rotator``        four complex multipliers, one per stream, same phase
``ppe_fft_lane``       one radix-2 butterfly per cycle and its WORK macro
``ppe_correlator``     one correlator lane, 48-bit running sums
``ppe_accumulator``    ACC read-modify-write, readout port
``ppe_sequencer``      run, block and step schedule, stage order, pacing
``ppe_ring_node``      ring domain: flit decode, registers, status shadows
``ppe_cdc``            handshakes between the ring and core domains
``ppe_sram_*``         macro wrappers with registered inputs and outputs
``ppe_clock_gate``     integrated clock gate wrapper
``ppe_sync``           two-stage synchronizer
``ppe_reset_sync``     reset synchronizer with test bypass
=====================  ==========================================================

Data formats
------------

All samples are two's complement. A capture word carries one sample of each of
the four streams.

=========  ===========================
bits       field
=========  ===========================
[5:0]      reference X, I
[11:6]     reference X, Q
[17:12]    reference Y, I
[23:18]    reference Y, Q
[31:24]    residual X, I
[39:32]    residual X, Q
[47:40]    residual Y, I
[55:48]    residual Y, Q
[63:56]    reserved, ignored
=========  ===========================

The loader widens every component to the 14-bit transform format. Reference
components are shifted left by 7 and residual components by 5, so both span
-4096 to +4096 and every complex sample has a magnitude below 5,793.

A WORK word holds two 14-bit complex samples. Bits [13:0] and [27:14] are I and
Q of the even position, bits [41:28] and [55:42] those of the odd position, and
bits [63:56] are written as zero.

A SPEC word holds bin ``b`` of all four spectra as 16-bit I/Q, in the order
reference X, reference Y, residual X, residual Y from bit 0 upwards. Each
spectrum takes 32 bits, I in the lower half.

An ACC word is a 64-bit two's-complement sum. Address ``s`` holds the real
part of step ``s`` and address ``64 + s`` the imaginary part.

Rounding
--------

Every rounding point uses convergent rounding (round half to even). For an
integer ``v`` and a shift ``n``, ``cr(v, n)`` is ``v`` for ``n = 0``. Otherwise
let ``q = floor(v / 2^n)`` and ``r = v - q * 2^n``. The result is ``q + 1`` when
``r > 2^(n-1)``, ``q + (q mod 2)`` when ``r = 2^(n-1)``, and ``q`` when
``r < 2^(n-1)``.

Transform
---------

Both directions are 256-point radix-2 decimation-in-time transforms, in place
in the WORK macros. Position ``p`` of a stream starts with input
``bitrev8(p)``, and after stage 8 position ``p`` holds output ``p`` in natural
order.

Stage ``s`` (1 to 8) has the half span ``h = 2^(s-1)``. For every group start
``g`` (a multiple of ``2h``) and every ``j`` from 0 to ``h - 1`` it takes
``a = x[g + j]`` and ``b = x[g + j + h]`` and the twiddle index
``k = j * 2^(8-s)``, and writes::

    t_re = cr(b_re * w_re - b_im * w_im, 11)
    t_im = cr(b_re * w_im + b_im * w_re, 11)
    x[g + j]     = cr(a + t, sh(s))      (each of I and Q)
    x[g + j + h] = cr(a - t, sh(s))

Stage 1 has ``k = 0`` and ``w = 1`` exactly, so ``t = b``. The loader does it
while it writes the WORK macros. In stages 2 to 8 the twiddle of ``k = 0`` is
the table value ``(2047, 0)``, like any other.

The twiddle tables hold ``C(k) = min(2047, round(2048 * cos(2 pi k / 256)))``
and ``S(k) = min(2047, round(2048 * sin(2 pi k / 256)))`` for ``k`` from 0 to
127, rounded to the nearest integer. The forward transform uses
``w = (C(k), -S(k))`` and the inverse transform ``w = (C(k), +S(k))``.

================  ========================  =============================
direction         sh(s), stages 1 to 8      result
================  ========================  =============================
forward           1 1 1 1 1 1 1 0           SPEC, 16-bit
inverse           1 0 1 0 1 0 1 0           correlator lanes, 14-bit
================  ========================  =============================

The forward transform shifts at every stage but the last, so no value can
exceed the input magnitude before stage 8, and stage 8 at most doubles it into
the 16-bit SPEC field. The inverse transform shifts at odd stages only. After
``m`` stages a position holds a ``2^m``-point sum of rotated bins, which is at
most ``sqrt(2^m)`` times the square root of their energy, and the shifts so far
divide by at least that much. By Parseval the energy of the rotated spectrum
``G`` is that of the input block divided by 256, so no inverse value exceeds
the input magnitude either. The model asserts that every butterfly result fits
its field.

Phase rotation
--------------

Step ``k`` of a run has the coefficient
``c(k) = (PHASE_START + k * PHASE_STEP) mod 2^24``. Bin ``b`` (0 to 255) has the
signed frequency index ``f = b`` for ``b < 128`` and ``f = b - 256`` otherwise,
and the phase ``theta = (c(k) * f * f) mod 2^24`` in units of ``2^-24`` turns.

The sine table is indexed by ``u = theta[23:14]``. Its quarter-wave ROM holds
``T(i) = round(2047 * sin(2 pi (2i + 1) / 2048))`` for ``i`` from 0 to 255, so
the table gives the angle ``2 pi (u + 0.5) / 1024``, and a coefficient of 0
rotates by ``pi / 1024``, not by 0. With ``q = u[9:8]`` and ``i = u[7:0]``:

=====  ================  ================
q      cosine            sine
=====  ================  ================
0      T(255 - i)        T(i)
1      -T(i)             T(255 - i)
2      -T(255 - i)       -T(i)
3      T(i)              -T(255 - i)
=====  ================  ================

Each of the four SPEC fields ``S`` of bin ``b`` is rotated by the same angle::

    G_re = cr(S_re * cos - S_im * sin, 12)
    G_im = cr(S_re * sin + S_im * cos, 12)

The shift of 12 removes the table scale and the factor of two that stage 8 of
the forward transform left in SPEC. ``G`` is the 14-bit input of the inverse
transform, so the inverse input at position ``p`` is ``G`` of bin
``bitrev8(p)``.

Correlation
-----------

Stage 8 of the inverse transform pairs time samples ``t`` and ``t + 128``.
Correlator lane 0 takes the first output of each such butterfly
(``t`` from 0 to 127) and lane 1 the second (``t`` from 128 to 255). For each
sample, with ``Ax``, ``Ay`` the reference and ``Rx``, ``Ry`` the residual::

    P     = Ax_re^2 + Ax_im^2 + Ay_re^2 + Ay_im^2            29 bits unsigned
    Pr    = cr(P, 8)                                         21 bits unsigned
    Tx    = (cr(Pr * Ax_re, 10), cr(Pr * Ax_im, 10))         25 bits signed
    Ty    = (cr(Pr * Ay_re, 10), cr(Pr * Ay_im, 10))
    e_re  = Rx_re*Tx_re + Rx_im*Tx_im + Ry_re*Ty_re + Ry_im*Ty_im
    e_im  = Rx_re*Tx_im - Rx_im*Tx_re + Ry_re*Ty_im - Ry_im*Ty_re

The term ``e = conj(Rx) Tx + conj(Ry) Ty`` is kept exact (a rounding shift of
0). With 14-bit inputs ``|P| <= 2^28``, ``|Pr| <= 2^20``, every component of
``T`` lies within ``2^23`` and every component of ``e`` within ``2^38``. The
model asserts this bound on every term.

A sample counts when ``GUARD <= t <= 255 - GUARD``. Each lane adds its counted
terms into a 48-bit running sum for the real and the imaginary part, one term
per cycle. 128 terms stay within ``2^45``, so the running sum never wraps.

Step sums
---------

At the end of step ``k`` of block ``n`` the block sum is the sum of both lanes,
within ``2^46``. The accumulator then updates ACC::

    ACC[k]      = (n == 0 ? 0 : ACC[k])      + sum_re
    ACC[64 + k] = (n == 0 ? 0 : ACC[64 + k]) + sum_im

Block 0 writes without reading, so no clear pass is needed and no content from
power-up or an earlier run can leak into a run. 32,768 blocks stay within
``2^61``. Addresses of steps at or above NUM_STEPS are not written.

Schedule
--------

A run processes NUM_BLOCKS blocks. For each block the sequencer waits until
CAP holds a full block, runs the forward transform, whose loader releases CAP
to the capture port once it has read the block, and then runs NUM_STEPS steps.
Each step has these phases.

1. Rotate and load. The loader reads SPEC in bit-reversed order, two bins for
   each WORK word, rotates them, does stage 1 and writes all four WORK macros
   (256 cycles).
2. Stages 2 to 8. A stage reads the word pairs ``(i, i + h/2)`` over two
   cycles and writes both words back, one butterfly per cycle per lane. A stage
   starts once the last write of the stage before it has reached the macro.
3. Stage 8 sends its outputs to the two correlator lanes instead of WORK.
4. The correlator pipeline drains and the accumulator updates ACC.
5. The sequencer waits STEP_GAP idle cycles, except after the last step of the
   run, which ends the run.

The forward transform loads from CAP instead of SPEC, without rotation, runs
stages 2 to 7 in WORK, and writes stage 8 into SPEC at half rate, since SPEC has
one port and every word holds all four spectra.

At ``LANES`` = 4 each lane serves one stream. At ``LANES`` = 2 lane 0 takes
reference X and then residual X (WORK0, then WORK2) and lane 1 takes reference
Y and then residual Y (WORK1, WORK3). The reference pass writes its stage 8
back into WORK0 and WORK1, and the residual pass reads those finished samples in
step with its own stage 8, so the correlators see all four streams aligned.
``LANES`` = 3 is rejected at elaboration.

The step period is the interval between the starts of consecutive steps of
one block. Its bound is 1,400 cycles at 4 lanes and 2,450 at 2 lanes. The
forward transform cannot overlap a step, since it needs SPEC, the WORK macros
and the lanes, so it is budgeted on its own.

==============================================  ==============  ==============
phase, cycles                                   4 lanes         2 lanes
==============================================  ==============  ==============
rotate and load, with stage 1                   256             256
stages 2 to 8                                   about 952       about 1,904
correlator drain and ACC update                 about 20        about 20
step period at STEP_GAP = 0, planned            about 1,230     about 2,180
step period at STEP_GAP = 0, measured (RTL)     1,247           2,081
forward transform, once per block, measured     1,357           2,193
==============================================  ==============  ==============

The capture port fills CAP with the next block while the steps of the current
one run. It is stalled (``cap_ready`` low) while CAP holds a block that the
forward transform has not yet read, and while the loader reads it.

Runs, abort and reset
---------------------

A run starts when the ring accepts START (see ``interface.rst``). The core
copies the configuration into its own registers at that point, so a later ring
reset or register write does not change a run in progress. The run ends after
the ACC update of the last step of the last block, or when ABORT is taken.

ABORT is accepted only during a run. ``done`` rises at most 6 ``ring_clk``
cycles after the ``ring_clk`` edge that samples the ABORT flit. An
ACC update that has begun is completed, so ACC holds the complete sums of
every step that finished. The block in CAP and the capture fill count are
discarded. The end of the run is then reported as for a normal end, with the
aborted status bit set. ABORT stops a run whose host has stalled the capture
port.

The two resets are asynchronous at their pins and synchronized in their own
domain by two flip-flops. Logic resets synchronously from the synchronizer
output, because the kit's scan flip-flops have no asynchronous reset. With
``test_mode`` high the synchronizer output is taken from the pin. Every clock
gate enable of the engine and the ring node is ORed with its domain's
synchronized reset, so a synchronous reset reaches every gated register. The
pass-through stages have no reset. A reset pin must be held low for at least 8
cycles of its clock.

Core reset alone
  The run in progress is aborted, ``cap_ready`` and ``done`` are low, and the
  capture fill count restarts at 0. ACC keeps its content. The pass-through is
  untouched. The reset is reported to the ring node, which clears its
  configuration lock, any pending START, ABORT or readout request and any
  half-done handshake, and sets the done and aborted status bits if a run was
  active.
  The core stays in reset after the synchronized reset falls until the ring
  node has acknowledged the reset through a synchronizer, so a reset of any
  length is seen by the ring and no request from before it can start a run
  after it. A ring node in reset holds its acknowledge low, and the core
  takes the ring's own synchronized reset as the answer instead, so the core
  can leave reset while the ring is still in reset, and every register of the
  handshake loop has a defined state once both resets have acted.
  The core leaves reset within 4 ring cycles and 4 core cycles after
  ``core_rst_n`` rises.

Ring reset alone
  The registers take their reset values and flits in flight are dropped. The
  configuration lock stays held while a run goes on, because it follows the
  core's busy flag. BUSY then reads 1 from the first flit that the node takes,
  configuration writes and START are refused with REFUSED set, and ABORT is
  still accepted. A run
  in progress continues on the configuration that it took at START. The core
  clears its half-done status and readout handshakes, but it keeps the end of
  run notice pending until the ring node acknowledges it. The node repeats the
  handshake once it leaves reset, so ``done`` still rises at the end of the
  run. The node is out of reset from the third ``ring_clk`` edge after
  ``ring_rst_n`` rises. Flits sampled on the first two edges are dropped, and
  ``ring_out_valid`` stays low until then. This is the ring's reset recovery
  time of three cycles.

Pass-through
  Neither reset reaches the pass-through. Its valid flags follow the
  neighbor's source, which can leave its own reset on any edge, so the first
  valid word after that reset leaves two cycles after it enters, like every
  other word.

Clock domain crossings
----------------------

Every crossing between ``ring_clk`` and ``core_clk`` goes through ``ppe_cdc``.
Single control levels cross through two-stage synchronizers and form four-phase
request and acknowledge handshakes. Multi-bit values (the configuration, the
status snapshot, the readout data) are held stable by their sender while the
request is high and are sampled by the receiver only after it has seen the
synchronized request, so they are qualified by that synchronizer.

================  ===========  =====================================================
handshake         requester    purpose
================  ===========  =====================================================
core reset        core         the ring clears its lock and requests, then acknowledges
start             ring         the core copies the configuration and starts a run
abort             ring         the core ends the run
run end           core         the ring releases its lock, then ``done`` rises
status            ring         the core returns busy, block and step indices
readout           ring         the core reads one ACC word and returns it
================  ===========  =====================================================

The core drops its busy flag in the cycle in which it raises the run-end
request, and the ring node acknowledges the run end only once it sees busy low.
``done`` rises on that acknowledgement. By then the lock is released and the
ring sees the core idle, so a configuration write or START in the first ring
cycle after ``done`` is accepted.

Pass-through
------------

The pass-through has two stages of 512 data bits and a valid flag. Each data
stage loads only when its valid input is high, through clock gates of at most
32 flip-flops each whose enable is the valid flag. The neighbor owns its
latency of exactly two cycles. It shares only the clock and the scan chains
with the engine. It has no reset, because a reset synchronized in this block
would drop the first word of a source that leaves its reset a cycle earlier,
so an engine reset, a ring reset or ABORT never cuts the bus.

Clocks and modes
----------------

================  ============  ============  ==========================
clock             func period   shift period  uncertainty setup / hold
================  ============  ============  ==========================
``core_clk``      1.0 ns        10 ns         30 / 10 ps
``ring_clk``      10 ns         10 ns         300 / 10 ps
================  ============  ============  ==========================

The clocks are asynchronous. The modes are ``func`` and ``shift`` (scan shift,
``scan_en`` = 1 and ``test_mode`` = 1). Setup is met at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% on-chip variation and extracted parasitics.

Scan is full, with 16 chains. Chains 0 to 13 are on ``core_clk`` and chains 14
and 15 on ``ring_clk``, and no chain mixes clocks or ends on the first stage of
a synchronizer. Clock gates take ``scan_en`` on their test enable.

Power and gating
----------------

At least 90% of flip-flops, pass-through included, sit behind clock gates. An
idle engine stops every engine clock gate, so only the clock tree above the
gates, the ungated flip-flops and leakage remain. Standard-cell power without
the pass-through must stay at most 15% of full load when idle and at most 38%
at quarter duty (STEP_GAP of three step periods). Cells use LVT and SLVT, with
SLVT at most 25% of cells. Macro power for the drop analysis is 4 mW for CAP,
each WORK macro and ACC, and 7 mW for SPEC. Static drop is at most 3% per rail.

Memories
--------

=========  ======================  ============  =====  =================================
name       kit cell                size (um)     ports  use
=========  ======================  ============  =====  =================================
CAP        fakeram_256x64          16.72 x 42.0  1RW    one captured block
WORK0..3   fakeregfile_128x64      8.36 x 33.6   1R1W   reference X, reference Y,
                                                        residual X, residual Y
SPEC       fakeram_256x128         16.72 x 84.0  1RW    four spectra of the current block
ACC        fakeram7_128x64         16.72 x 21.6  1RW    step sums
=========  ======================  ============  =====  =================================

Every macro output is registered before any logic and every macro input comes
from a register, inside the ``ppe_sram_*`` wrappers. The macros' Liberty views
are typical only, so they are timed with a 10% derate and every figure that
rests on them is an estimate. The kit's simulation models of
fakeregfile_128x64 and fakeram7_128x64 do not match their LEF pins, so we
use our own models for all four macro types.

Floorplan
---------

The block is one flat level. The outline is a rectangle 1.5 times as tall as
wide, sized at the first full pass for 52% utilization (standard cells, taps
and macros over the core) and fixed with the RTL. The synthesized netlist at
``LANES`` = 2 holds 8,562 um2 of cells after the scan swap and the seven
macros 3,591 um2, which with the taps gives a core of 125.334 x 187.920 um and
a die of 128.142 x 192.240 um (24,634 um2). The core height is a multiple of
2.16 um so that macros flush with the edges keep their pins on M4 tracks.

=========================  ==============================================================
item                       placement
=========================  ==============================================================
west column                flush with the west edge, pins facing east (MY): CAP at the
                           south corner, SPEC two M4 pitches above it, ACC at the north
                           corner
east column                flush with the east edge, pins facing west (R0): WORK0, WORK2,
                           WORK1, WORK3 from south to north, so at 2 lanes each lane sits
                           between its two macros
halos                      2 um at every macro pin edge
interface bands            about 5 um beside each halo, fenced for that macro wrapper's
                           registers and hold buffers
pass-through pins          M6, bit by bit at the same height on the west and east edges,
                           ``pt_in_valid`` at mid-height
other pins                 capture, core clock and reset, and test pins south; ring pins,
                           ring clock and reset, and ``done`` north
power grid                 M1 and M2 rails, M5 straps at 2.16 um and M6 at 4.32 um
                           (0.544 um wide within 40 um of the south and north edges,
                           0.288 um between), nearly solid M5 over each macro's M4
                           supply pins, and M7 straps of 0.544 um at 8.64 um that are
                           the block's supply pins, with three more pairs in each
                           pitch over the macro columns
routing                    signals on M1 to M7; M8 and M9 belong to the chip
=========================  ==============================================================

SPEC stands two M4 pitches above CAP rather than abutting it. Abutted, the
wire into SPEC's lowest pin, 48 nm above its edge, broke the spacing to CAP's
wide M4 obstruction.

Timing budget
-------------

The core period of 1,000 ps leaves about 920 ps for logic after the 30 ps
setup uncertainty and the 5% derate. A macro read costs about 240 ps of
derated clock-to-output before its output register, so macro paths end at a
register and start again. Multipliers take two pipeline stages, and the 48-bit
running sums are one-cycle parallel-prefix adders of about 300 ps.

Port budgets count from the mean clock arrival at the block's registers. The
pass-through's 550 ps input and output delays leave 450 ps for each port
path, of which the wire from the edge to a stage takes most, since a stage
sits within about 35 um of its pins and a full cycle crosses the core between
the stages. The first stage's clock gates take ``pt_in_valid`` directly, so
that enable path is the tightest of the bus. Hold on the fakeram inputs needs
about 50 ps at every corner, which hold buffers in the interface bands
provide.

Speed grade at 1.1 GHz
----------------------

The grade ``ppe_1100`` is release 1.1's function with ``core_clk`` at 909 ps
in ``func``, implemented anew in the 1.0 outline as a drop-in replacement for
1.1. The register map is 1.1's, so REVISION reads 1. ``ring_clk`` and both
clocks in ``shift`` stay at 10 ns, and the port budgets stay in absolute time,
so they take a larger share of the period. Its sources are the 1.1 copy (the
ECO's patches applied to ``rtl/`` and ``tb/``), its constraints
``constraints/func_1100.sdc`` and its flow settings ``flow_1100/settings.tcl``.

==========================  ======================  ==========================
item                        release 1.1             grade
==========================  ======================  ==========================
core period in ``func``     1,000 ps                909 ps
logic after uncertainty     about 920 ps            about 833 ps
and derate
step period at 2 lanes      2,081 cycles            2,084 cycles (bench)
step time                   2,081 ns                1,894 ns (at most 1,935)
static drop per rail        at most 3%              at most 2.2%
macro power (CAP, WORK,     4 and 7 mW              4.4 and 7.7 mW
ACC; SPEC)
utilization at floorplan    52%                     at most 55%
==========================  ======================  ==========================

No RTL change was needed. The routed 1.1 layout misses 909 ps by 57 ps in the
multipliers and running sums, but synthesis at 909 ps maps that arithmetic
faster for 1.4% more cell area, and the same pipeline meets the period after
routing (runs r05 and r06). The step keeps its 2,081 cycles. The bench
measures it in ns and divides by the period that it was given, 0.909 ns, while
its clock runs at 0.910 ns on the 1 ps time step, so it reports 2,084 cycles.
The grade's own goal takes that figure: 2,084 x 0.909 = 1,894 ns a step,
against release 1.0's 2,081 ns.

The pass-through's 550 ps at each edge leave 359 ps for each port path at
909 ps. The tightest is the enable of the first stage's clock gates, which
``pt_in_valid`` drives directly: 909 ps less 550 ps and the 30 ps uncertainty
leave 329 ps before the 5% derate. The gates sit high in the tree, so their
clock arrives about 100 ps before the registers' mean, from which the budget
counts, and the routed grade meets the enable with 73.6 ps of slack at SS
(``make grade-slack``). Every other clock-gate enable has more.

The grade keeps the floorplan, the macro positions, the pins and the supply
pins of 1.1, and builds placement, clock tree and routing again. Its signal
pins are placed from the 1.1 LEF (``views/1.1/ppe.lef``) rather than by the pin
placer, so that the pin order and every pin's shape stay those of 1.1. Its
power grid differs in one place: within 40 um of the south and north edges
each net has two M6 straps of 0.6 um in each M6 pitch, against one of
0.544 um in 1.0, since M6 may be at most 0.64 um wide. The block's share of the 3% drop
from the bumps shrinks to 2.2%, because the chip's unchanged M8 grid carries
1.1 times the current, and the WORK macros in the corners, fed from one chip
row each, set the worst drop (run r06). The added M6 spreads their current
over more M7 straps and M6 to M7 vias.

Four-lane derivative
--------------------

The derivative ``ppe_l4`` is release 1.1's function and register map with
``LANES`` = 4, at the specification's clocks, in an outline of its own with
spare cells. It is a new part with its own LEF, not a drop-in for 1.x. The ID
register's lane field reads 4 and REVISION stays 1. Its sources are the 1.1
copy with one standing patch, ``flow_l4/lanes.patch``, which sets the default
of ``LANES`` to 4, because sign-off elaborates the top with its defaults and
the bench overrides no parameter. Its flow settings are
``flow_l4/settings.tcl``.

At 4 lanes each lane serves one stream, so a step takes one pass of stages 2
to 8 instead of two. The bench measures 1,247 cycles a step against 1,400 at
most, and 2,081 at 2 lanes.

The outline was computed by the floorplan from the derivative's first
synthesis and frozen then, by the rule of 1.0: 1.5 times as tall as wide at
52% utilization, with the core height a multiple of 2.16 um.

=========================  =================================
item                       derivative
=========================  =================================
first synthesis            62,291 cells, 12,267 registers
cell area                  9,385.1 um2
macro area                 3,591.5 um2 (the seven macros)
taps and end caps          2,931 cells, about 85 um2
core                       129.654 x 194.400 um
die                        132.462 x 198.720 um (26,323 um2)
utilization at floorplan   51.8% (52% within one point)
=========================  =================================

The floorplan keeps 1.0's topology: CAP, SPEC and ACC in the west column
facing east, the four WORK macros in the east column facing west, and the pins
on the specification's edges, with the bus bit by bit at the same height west
and east. At 4 lanes lane k reads and writes WORK k alone and sits in that
macro's interface band, so the east column's macros stand apart with equal
gaps of 20.0 um (``work_layout spread``) instead of in two abutted pairs.
The gaps are wider than the 14 um under which rows lose their taps. The
column keeps 1.0's order from the south, WORK0, WORK2, WORK1 and WORK3. At 4
lanes the order is free: every lane feeds both correlators and SPEC alike and
the loader writes all four macros, so no order shortens a path, and 1.0's
order keeps the floorplan script and its check one for all three layouts.

The power grid starts from the grade's: within 40 um of the south and north
edges each net has two M6 straps of 0.6 um in each M6 pitch, and M7 fill
reaches two pitches into the cells beside the WORK macros. The four lanes draw
about 1.1 to 1.15 times 1.0's current from the same chip grid, so the block
keeps 2.2% of the drop per rail. Over four offsets of each net's M8 rows the
worst drop is 1.83% on VDD (rows 1.4 um above the south edge) and 1.96% on
VSS (rows 12.5 um above it), both beside the east column's WORK macros
(run r08).

Spare cells
~~~~~~~~~~~

Islands of spare cells for later metal-only fixes are placed after global
placement and before the chains are stitched (``flow/spares.tcl``). Every
island holds the same mix in one row of 7.83 um:

=============  =====  ==================================================
cell           count  connection
=============  =====  ==================================================
TIELOx1        1      its output ties every input below
NAND2x1        2      inputs tied low, output open
NOR2x1         2      inputs tied low, output open
INVx2          2      input tied low, output open
BUFx2          2      input tied low, output open
XOR2x1         1      inputs tied low, output open
AOI22x1        1      inputs tied low, output open
OAI22x1        1      inputs tied low, output open
ICGx1          1      clock from ``core_clk``, enable tied low, test
                      enable on ``scan_en``
SDFHx1         2      clocked by the island's gate, D tied low, SE on
                      ``scan_en``, stitched into the chains
=============  =====  ==================================================

The islands stand on a regular grid over the core that skips the macros with
their halos, the interface bands and the blockages. The grid's pitch starts
where the asked share (1.5% of the cell area at insertion) would fill the free
area evenly and shrinks until its free points hold that many islands, and
every free point of that grid takes an island. The derivative has 85 islands
on a 14.4 x 15.0 um grid, 1,275 cells and 179.7 um2, which is 1.72% of the
cell area at insertion and 1.60% of the final standard cells. The spare flops
are in the chains, so the block stays full scan, and behind their island's
gate, so they count as gated and stay quiet. ``make l4`` lists their names
and places in ``reports/spare_list.txt`` of its build folder.

Two consequences for sign-off follow from the spares. The spare flops are
registers that synthesis never saw, so the netlist written with them, before
the chains are stitched (``4_spares.v``), is the netlist that the final layout
is proved equal to, and the RTL comparison covers the rest. The spare gates
also need one line of constraints in each mode. In functional operation a
spare gate stays closed, so its flops never clock, and the scan inputs and
three scan outputs that follow a spare flop have no timed path. Without
further lines sign-off's constrained check finds 155 such endpoints.
``constraints/spares_func.sdc`` takes the spare flops' outputs as constant in
that mode, which they are. In shift the gate is open through its test
enable, but the timer evaluates its output as stuck low while the enable is
tied low. ``constraints/spares_shift.sdc`` takes the gate outputs as free, so
every shift path through a spare flop is timed. Taking the tied enables as
free instead, the first form, left them as 85 endpoints that no path reaches
in each mode.

Metal-only revision (release 2.1)
---------------------------------

Release 2.1 changes the ring node on the routed 2.0 layout without touching a
base layer. REVISION reads 2, and a read of ACC_NEXT while READY is 0 sets
REFUSED (Conesus-PPE interface, section Registers). The change is planned by
comparing the patched RTL's synthesized netlist with 2.0's. Three registers
change their next state: ``u_ring_node.refused`` and bits 0 and 1 of the read
response. Each new next state is built from the 2.0 one and a few 2.0 nets
found by their function (the read strobe, partial address decodes, READY and
the ring reset), so no 2.0 cell is replaced. That takes ten spare gates, all
within 14 um of the ring node, and 23 nets whose pins change. Those nets alone
are routed again on M2 to M4 while every other net is held, so the base layers,
M5 to M7, the clock tree and the insertion stay 2.0's. A chip remakes the M1 to
M4 and V1 to V3 masks. The layout and its proofs are described in run r09.

Deeper-accumulator derivative (release 3.0)
-------------------------------------------

The derivative ``ppe_s128`` is release 2.1's function at ``LANES`` = 4 with up
to 128 distance steps a block instead of 64, so that an 80 km link is profiled
at about 625 m a step. ACC becomes a fakeram_256x64, the kit cell of CAP
(16.72 x 42.0 um), and the other six macros stay. It is a new part with its
own outline and LEF. Its sources are the 2.1 copy with ``flow_s128/steps.patch``
on top, and its flow settings are ``flow_s128/settings.tcl``.

Step ``s`` keeps its real sum at ACC address ``{s[6], 0, s[5:0]}`` and its
imaginary sum at ``{s[6], 1, s[5:0]}``::

    ACC[{s[6], 0, s[5:0]}] = (n == 0 ? 0 : ACC[...]) + sum_re
    ACC[{s[6], 1, s[5:0]}] = (n == 0 ? 0 : ACC[...]) + sum_im

Steps 0 to 63 therefore sit where 2.x has them (``s`` and ``64 + s``), and
steps 64 to 127 take the upper half (``128 + s - 64`` and ``192 + s - 64``).
A host of 2.x that runs 64 steps or fewer reads the same addresses. The
64-bit word keeps its bound, since the number of blocks does not change.

NUM_STEPS is 8 bits wide in the ring node, in the crossing's configuration
copy and in the sequencer, whose last-step compare is 8 bits, because a 7-bit
copy would hold 128 as 0 and the run would never end. The step index, the
accumulator's step and address, the readout address and the status snapshot
grow by one bit. The register changes are in the interface note (Conesus-PPE
interface, section Registers). A step still takes at most 1,400 cycles at 4
lanes, so a block of 128 steps takes about twice the time of one of 64.

The outline was computed by the floorplan from the first synthesis and frozen
then, by the rule of 1.0.

=========================  =================================
item                       deeper derivative
=========================  =================================
first synthesis            62,157 cells, 12,277 registers
cell area                  9,372.8 um2
macro area                 3,932.5 um2 (the seven macros)
taps and end caps          2,947 cells, about 86 um2
core                       131.112 x 196.560 um
die                        133.920 x 200.880 um (26,901.85 um2)
utilization at floorplan   52.0%
=========================  =================================

The die area stands in the specification's locked limits of 3.0, which hold it
at 26,901 to 26,903 um2.

The floorplan keeps 2.0's topology. The west column holds CAP at the south
corner, SPEC two M4 pitches above it and ACC at the north corner beside the
ring node, 168.1 um of macros in a core of 196.6 um, which leaves a gap of
28.5 um between SPEC and ACC, wider than the 14 um under which rows lose their
taps. The four WORK macros stand in the east column with equal gaps of 20.7 um,
as in 2.0.

Two changes keep every rail fed from a via up. In 2.0 the core's M5 straps end
at each macro's halo, and the first rail outside the halo lay 40 nm beyond
the straps' end, so three M2 rail segments beside the WORK macros had no via
up and were fed from one end. In 3.0 one more row is cut above and below each
macro (``row_halo_y`` of 2.27 um against the halo of 2.0 um), so the first
rail lies at least 0.27 um inside the straps. The east column also stands on the
0.048 um track grid, up to seven sites short of the east edge, because the
macro grid's M5 straps are snapped to that grid, and off it 44 VSS via arrays
from each WORK macro's M4 rails to its straps were dropped. The rail check
(``scripts/rail_vias.py``) finds no rail stretch of more than two strap
pitches without a via up in the floorplan.

