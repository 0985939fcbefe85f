Integration notes
=================

``ppe`` is delivered as one flat hard macro with its GDS, LEF abstract,
Liberty views for the slow, typical and fast corners, the netlist, SPEF and SDC.
These notes cover what the chip level must provide and what it can rely on.

Pins
----

Signal pins sit on M4 to M6, with the pass-through bus on M6 so that it can run
straight across the block. The tables of ``interface.rst`` give every port and
its clock.

===========  ==================================================================
edge         pins
===========  ==================================================================
west         ``pt_in_valid``, ``pt_in_data[511:0]`` (M6, spread over the height), ``pt_rst_n``
east         ``pt_out_valid``, ``pt_out_data[511:0]`` (M6, spread over the height)
south        ``cap_*``, ``core_clk``, ``core_rst_n``, ``scan_*``, ``test_mode``
north        ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``done``
===========  ==================================================================

``pt_in_valid`` enters at mid-height, because it fans out to the clock gates of
the first stage along the whole west edge.

Supplies
--------

The block uses M1 to M7. VDD and VSS are vertical M7 straps of 0.544 um at an
8.64 um pitch, alternating between the nets, and they are the block's supply
pins. M8 and M9 belong to the chip. We assume horizontal chip M8 straps of
each net every 40 um, with VDD at 10 um and VSS at 30 um above the block's
south edge plus multiples of 40 um, and vias at every crossing with our M7
straps of the same net. Our drop analysis feeds the grid at those crossings
only (``scripts/feed_points.py`` writes them into the sign-off
configuration).

The static drop limit of 3% per rail covers the whole path from the chip's
bumps to the cells, so the chip's share and the block's share must add up to
no more than 3%. The block's own share at its workload is 2.65% (18.5 mV, run
r02), which leaves 0.35% to the chip's grid. A sparser chip M8 grid than the
one assumed raises the block's share.

Pass-through bus
----------------

The two register stages of the soft-decision bus belong to the neighbor. They
are in this netlist and share its clock and scan chains, but nothing else with
the engine. The bus has its own reset ``pt_rst_n``, synchronized on
``core_clk``. A core reset, a ring reset or ABORT never touches it. The latency
is exactly two ``core_clk`` cycles. Input and output budgets are 550 ps each,
counted from the mean clock arrival at the block's registers.

Register ring
-------------

The ring node is addressed by the static input ``ring_in_id``. Every flit is
passed on after two ``ring_clk`` cycles. After ``ring_rst_n`` rises, the ring
master must wait three ``ring_clk`` cycles before it sends a flit to this node,
which is the node's reset recovery time. Flits sampled in the first two cycles
are dropped and ``ring_out_valid`` stays low until the third.

Resets
------

All three resets are asynchronous at the pins, active low, and must be held for
at least 8 cycles of their own clock. After ``core_rst_n`` rises, the engine
stays in reset until the ring node has seen the reset, which takes up to 4
``ring_clk`` cycles and 4 ``core_clk`` cycles. ``test_mode`` bypasses the reset
synchronizers and must be low in functional mode.

Test
----

Scan is full, with 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) shifted
at 100 MHz with ``scan_en`` and ``test_mode`` high. Chains 0 to 13 are on
``core_clk`` and chains 14 and 15 on ``ring_clk``.
