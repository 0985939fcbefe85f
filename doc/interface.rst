Conesus-PPE interface
=====================

This note gives everything that is seen at the ports and in the registers of
``ppe``. The arithmetic and the schedule are in ``plan.rst``.

Ports
-----

==================  =====  ======  =========  ======  =================================================
port                dir    width   clock      side    function
==================  =====  ======  =========  ======  =================================================
``core_clk``        in     1                  south   engine and pass-through clock, 1.0 GHz
``core_rst_n``      in     1       async      south   engine reset, active low
``ring_clk``        in     1                  north   register ring clock, 100 MHz
``ring_rst_n``      in     1       async      north   ring node reset, active low
``cap_valid``       in     1       core_clk   south   capture word valid
``cap_data``        in     64      core_clk   south   capture word
``cap_ready``       out    1       core_clk   south   capture port can take a word
``pt_in_valid``     in     1       core_clk   west    neighbor's bus valid
``pt_in_data``      in     512     core_clk   west    neighbor's bus data
``pt_out_valid``    out    1       core_clk   east    neighbor's bus valid, two cycles later
``pt_out_data``     out    512     core_clk   east    neighbor's bus data, two cycles later
``done``            out    1       core_clk   north   the last run has ended
``ring_in_valid``   in     1       ring_clk   north   ring flit valid
``ring_in_data``    in     48      ring_clk   north   ring flit
``ring_in_id``      in     6       ring_clk   north   this node's ring address, static
``ring_out_valid``  out    1       ring_clk   north   ring flit valid
``ring_out_data``   out    48      ring_clk   north   ring flit
``scan_en``         in     1       static     south   scan shift enable
``test_mode``       in     1       static     south   test mode, bypasses the reset synchronizers
``scan_in``         in     16      shift      south   scan chain inputs
``scan_out``        out    16      shift      south   scan chain outputs
==================  =====  ======  =========  ======  =================================================

``done``, ``pt_out_*`` and ``ring_out_*`` come straight from flip-flops.
``cap_ready`` is a flip-flop ANDed with the inverted synchronized core reset,
and with ``test_mode`` high ``core_rst_n`` reaches it through that gate.
``cap_data`` and ``ring_in_*`` are registered at the port. In
functional mode ``scan_en`` and ``test_mode`` are held low.

With ``test_mode`` high the three reset synchronizers are bypassed, so each
domain's logic is in reset from the first edge at which its pin is low and out
of reset from the first edge after the pin rises. A ring flit sampled on the
first ``ring_clk`` edge after ``ring_rst_n`` rises is then accepted, where
functional mode drops the flits of the first two edges.

Capture port
------------

A word is transferred on a rising ``core_clk`` edge at which ``cap_valid`` and
``cap_ready`` are both high. The words of a block arrive in time order, sample
0 first, and the 256th word completes the block. ``cap_data`` need not be held
while ``cap_valid`` is low, and ``cap_valid`` may rise or fall at any time.

``cap_ready`` is high only during a run, outside reset, while CAP is free and
while the run still needs blocks. It first rises at most 2 ``ring_clk`` cycles
after the ``ring_clk`` edge that samples an accepted START. It falls after the
256th word of a block, so at most one block waits in CAP. It stays low while
the forward transform reads CAP, and rises again once CAP has been read and
more blocks are needed. It is low from the second ``core_clk`` edge after
``core_rst_n`` falls and during ABORT handling, and a word presented then is
not taken. A word taken on an earlier edge is discarded with the aborted run.
After a core reset or an ABORT the fill count
restarts at 0, so the first word taken after the next START is sample 0 of a
block.

Pass-through
------------

A word sampled with ``pt_in_valid`` high on edge ``n`` appears on
``pt_out_data`` with ``pt_out_valid`` high after edge ``n + 1``, two cycles
after the neighbor launched it. Data with
valid low is not passed, and ``pt_out_data`` then holds its last valid word.
The two stages have no reset, so neither a core reset, a ring reset nor ABORT
affects the bus, and the neighbor's source can leave its own reset on any
edge. Its first valid word passes like any other. After power-up
``pt_out_valid`` is known from the second edge with ``pt_in_valid`` low, and
``pt_out_data`` is undefined until the first valid word has passed.

Done flag
---------

``done`` rises when a run has ended, normally or by ABORT, and the ring node
has acknowledged the end, so the configuration lock is already released. It
stays high until the next START is accepted or a core reset is applied. It is
low after reset.

Ring flit
---------

A flit is 48 bits: ``{op[1:0], node[5:0], addr[7:0], data[31:0]}``, with
``op`` in bits [47:46].

====  ================  =====================================================
op    name              handling by this node
====  ================  =====================================================
00    none              passed unchanged
01    write             if ``node`` equals ``ring_in_id``, written; passed unchanged
10    read request      if ``node`` equals ``ring_in_id``, returned as a read response
                        with ``data`` filled; otherwise passed unchanged
11    read response     passed unchanged
====  ================  =====================================================

Every flit sampled with ``ring_in_valid`` high on ``ring_clk`` edge ``n``
leaves on ``ring_out_data`` with ``ring_out_valid`` high after edge ``n + 2``,
in order and one per cycle. A read of an unmapped address (0x0E and above
from 1.1 on, 0x0C and above in 1.0) returns 0, and a write to an unmapped address
or a read-only field is ignored. No flit sampled from the first ``ring_clk``
edge after ``ring_rst_n`` falls leaves the node, but those of the first two
edges can still act. ``ring_out_valid`` is low from the third edge. After
``ring_rst_n`` rises, the flits of the first two edges are dropped, and the
node is out of reset from the third.

Registers
---------

All registers are 32 bits. Fields not listed read as 0. "lock" is the
configuration lock, held from an accepted START until the ring has seen the end
of the run. It also follows the core's synchronized busy flag, so a ring reset
during a run leaves it held.
The map is that of releases 1.1, 1.2, 2.0 and 2.1; REVISION and
ACC_NEXT are new in 1.1, and every other register behaves as in 1.0. Release
2.1 changes two things, both in the ring node: REVISION reads 2, and a read of
ACC_NEXT while READY is 0 sets REFUSED. Release 3.0 takes up to 128 steps, so
NUM_STEPS, ACC_ADDR and the STATUS step field grow by one bit and REVISION
reads 3 (see the 3.0 rows below). Only a read of ACC_NEXT has a side effect, so
any other register may be read again or dumped safely.

=======  ============  ======  ==========  =========================================================
addr     name          access  reset       fields
=======  ============  ======  ==========  =========================================================
0x00     ID            R       see below   [7:0] LANES, [31:8] 0x505045
0x01     CONTROL       W                   [0] START, [1] ABORT; reads as 0
0x02     STATUS        R, [3]  0           see below
                       W1C
0x03     NUM_STEPS     RW      1           [6:0] steps per block, 1 to 64; in 3.0 [7:0], 1 to 128
0x04     NUM_BLOCKS    RW      1           [15:0] blocks per run, 1 to 32,768
0x05     GUARD         RW      0           [6:0] samples excluded at each end of a block
0x06     PHASE_START   RW      0           [23:0] phase coefficient of step 0
0x07     PHASE_STEP    RW      0           [23:0] coefficient increment per step
0x08     STEP_GAP      RW      0           [15:0] idle core cycles after each step
0x09     ACC_ADDR      RW      0           [6:0] ACC address, in 3.0 [7:0]; [31] READY (read only)
0x0A     ACC_LO        R       0           [31:0] low half of the last ACC word read out
0x0B     ACC_HI        R       0           [31:0] high half of the last ACC word read out
0x0C     REVISION      R       see below   [7:0] design revision (new in 1.1)
0x0D     ACC_NEXT      R       0           [31:0] ACC_HI; with READY set, the read also starts the
                                           readout of the next word (new in 1.1)
=======  ============  ======  ==========  =========================================================

REVISION reads 0 in 1.0 (an unmapped address), 1 in 1.1, 1.2 and 2.0, 2 in
2.1 and 3 in 3.0. ID tells the two-lane parts (1.x) from the four-lane ones
(2.x and 3.0), and REVISION then tells 2.0, 2.1 and 3.0 apart.

STATUS fields:

=======  ============  =========================================================================
bits     name          meaning
=======  ============  =========================================================================
[0]      BUSY          the lock is held
[1]      DONE          the last run has ended, normally, by ABORT or by a core reset; cleared by
                       an accepted START
[2]      ABORTED       the last run was ended by ABORT or by a core reset; cleared by an accepted START
[3]      REFUSED       sticky; a write, START or (2.1) early ACC_NEXT read was refused; cleared by
                       writing 1 to it
[4]      CORE_READY    the ring sees the core out of reset and idle
[13:8]   STEP          step index (see below); in 3.0 [14:8]
[30:16]  BLOCK         block index (see below)
=======  ============  =========================================================================

STEP and BLOCK are a snapshot that the ring node refreshes about every 60 ns.
They are 0 after a ring reset until the first refresh. During a run, STEP names
the next step while a gap runs, and BLOCK names the block that the engine waits
for. After a run they hold the step and block at which it ended (NUM_STEPS - 1
and NUM_BLOCKS - 1 after a normal end), and 0 from the first refresh after a
core reset.

Configuration writes (addresses 0x03 to 0x08) are refused while the lock is
held. A refused write leaves the register unchanged and sets REFUSED. A write
of NUM_STEPS outside 1 to 64 (1 to 128 in 3.0) or of NUM_BLOCKS outside 1 to
32,768 is refused in the same way. The range compare reads all 32 bits of the
written value.

START is accepted when the lock is free and CORE_READY is 1. The node then sets
the lock and BUSY, clears DONE and ABORTED, and sends the start request with the
configuration to the core. START is refused, with REFUSED set, while the lock
is held or while CORE_READY is 0. ABORT is taken only while the lock is held
and is otherwise ignored. Writing START and ABORT together is taken as ABORT.

A write to ACC_ADDR starts a readout of that ACC word and clears READY. When the
word arrives, ACC_LO and ACC_HI take it and READY is set. READY is set at most
5 ``ring_clk`` cycles after the edge that samples the write, also while a run
updates ACC. A write sampled on the edge right after the one at which the
previous readout set READY takes one cycle more. A write to ACC_ADDR
while a readout is pending is refused. A readout pending at a core reset is
dropped, with READY left at 0, and a new readout may then be started. One
written while the core is in reset is served once the core is out of it.
After a ring reset no readout is pending.

A read of ACC_NEXT returns the value of ACC_HI. When READY is 1, the same read
starts the readout of the next word, at ACC_ADDR[6:0] + 1 modulo 128 (in 3.0
ACC_ADDR[7:0] + 1 modulo 256), exactly
as a write of that address to ACC_ADDR would: READY clears, ACC_ADDR[6:0] shows
the new address, and ACC_LO and ACC_HI take the new word when it arrives. When
READY is 0 the read returns ACC_HI and starts nothing. In 2.1 it also sets
REFUSED, so that a host that read too early, or after a core reset dropped its
readout, can tell that the word it got is stale. A write of ACC_ADDR must
follow READY = 1, since the readout that a stepping read starts stays pending
for at least three ring cycles.

The host steps through ACC as follows: write ACC_ADDR with the first address,
then for each word poll READY, read ACC_LO and read ACC_NEXT, or ACC_HI for the
last word of a group so that nothing is left pending. If the response to an
ACC_NEXT read of word ``a`` is lost, the host waits for READY and writes
``a`` to ACC_ADDR again.

Release 3.0
-----------

Release 3.0 (``ppe_s128``) runs up to 128 steps a block and keeps its sums in
256 ACC words. Step ``s`` has its real sum at ACC address ``{s[6], 0, s[5:0]}``
and its imaginary sum at ``{s[6], 1, s[5:0]}``, so steps 0 to 63 sit where 2.x
has them (``s`` and ``64 + s``), and steps 64 to 127 at ``128 + s - 64`` and
``192 + s - 64``. A host of 2.x that runs 64 steps or fewer reads the same
addresses. Every rule above stands, the REFUSED rules of 2.1 included.

==========================  ==========================  ==========================
item                        2.x                         3.0
==========================  ==========================  ==========================
NUM_STEPS                   [6:0], 1 to 64              [7:0], 1 to 128
ACC_ADDR                    [6:0], [31] READY           [7:0], [31] READY
ACC_NEXT steps              modulo 128                  modulo 256
STATUS STEP                 [13:8]                      [14:8]
REVISION                    1 (2.0), 2 (2.1)            3
ID                          0x50504504                  0x50504504
==========================  ==========================  ==========================

Requests that meet
------------------

==================================================  ============================================================
case                                                outcome
==================================================  ============================================================
readout of an ACC word that the engine is updating  the engine's read-modify-write of one word is not split; the
                                                    readout returns the word as it was before or after that
                                                    step's update, and the order is free
readout during a run, of a word not yet updated     the value that the word held before the run (undefined
                                                    after power-up until it is first written)
configuration write during a run                    refused, REFUSED set, register unchanged
START during a run                                  refused, REFUSED set
START while the core is in reset                    refused, REFUSED set (CORE_READY is 0)
START and ABORT in one write                        taken as ABORT
ABORT while idle                                    ignored
ABORT mid-step                                      the step is dropped; ACC holds every finished step, and an
                                                    update in progress is completed
capture of the next block while the forward         ``cap_ready`` is low while the loader reads CAP; the next
transform reads CAP                                 block is taken after that read
capture word while CAP holds an unread block        not taken (``cap_ready`` low)
STEP_GAP pacing                                     the gap follows every step but the last of the run,
                                                    including the last step of a block; a block's forward
                                                    transform starts after it
core reset during a run                             run aborted, DONE and ABORTED set, lock released, ``done``
                                                    low
ring reset during a run                             run continues with the lock held (BUSY 1, configuration
                                                    writes and START refused, ABORT taken); ``done`` rises at
                                                    its end
write of ACC_ADDR while a readout started by        refused, REFUSED set; the stepped word loads
ACC_NEXT is pending
read of ACC_NEXT while READY is 0 (1.1 to 2.0)      returns ACC_HI; no readout starts, REFUSED unchanged
read of ACC_NEXT while READY is 0 (2.1, 3.0)        returns ACC_HI; no readout starts, REFUSED set
STATUS write of 1 to REFUSED in the flit right      REFUSED set by the read, then cleared by the write, in ring
after a refused ACC_NEXT read (2.1)                 order; the node takes one flit a cycle, so a set and a clear
                                                    never meet in one cycle
configuration write in the first ring cycle         accepted
after ``done`` rises
START in the first ring cycle after ``done`` rises  accepted
==================================================  ============================================================

Figures
-------

The testbench prints ``FIGURE step_cycles N``, the mean step period of the
sustained workload, and ``FIGURE lanes N``, read from the ID register. From 2.1
the ``workload`` run also prints ``FIGURE revision N``, read from REVISION.

From 1.1 the ``workload`` run also sweeps all 128 ACC words once with each
readout method and prints ``FIGURE readout_cycles_write N`` (write of ACC_ADDR,
poll of READY, ACC_LO and ACC_HI) and ``FIGURE readout_cycles_next N`` (poll of
READY, ACC_LO and ACC_NEXT), each in ring cycles per word. In 3.0 the sweeps cover
all 256 words. The 3.0 bench's ``limits`` run alone prints ``FIGURE max_steps
N``, the largest NUM_STEPS of its runs whose every ACC word matched the model.
