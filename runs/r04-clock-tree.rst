Run r04: scan stitching and a first clock tree
==============================================

The placed database of run r03 (four slots, 32 scan ports) taken through the
new stitching and clock tree stages, at four threads. Build folder
``build/r1``. The run was stopped in timing repair after the tree, and no
database after repair was kept.

Scan stitching
--------------

The stage counted 21,520 flip-flops on ``clk`` and 79 on ``ring_clk``, which
need 60 chains of at most 400 with about 10% room and one chain. With the 32
scan ports of that RTL it built 31 ``clk`` chains of 694 or 695 flip-flops,
over the limit, and said so. The RTL now has 60 scan ports. Chains run out
and back through a wedge of the die seen from the scan pins, so both ends of
each lie near the west edge, and no chain ends on a synchronizer's first
stage. Legalization after stitching moved no cell more than 13.2 um. The
stitch took 5.5 minutes.

Clock tree
----------

The tree was built in about 5 minutes: 2,138 register sinks on the ``clk``
register tree, 98 clock gates, and 479 trunk nets given double width and
spacing on M6 and M7. The nine SRAM clock pins were taken off before the tree
and hung on the nearest leaf of the register tree afterwards, 2.6 to 27.8 um
from the leaf driver::

    cts_built: setup WNS -715.8 ps, TNS -898320.1 ps, hold WNS -208.2 ps

The tree builder put the 98 clock gates on an early tree of their own, about
250 ps deep, and delayed the ungated register tree to about 620 ps. Gated
registers are clocked near 385 ps and ungated ones near 620 ps. The hold
misses of -208 ps are scan paths from one group to the other.

Setup repair after the tree ran 33 minutes without a progress line and was
stopped. The stage now writes the built tree before repair. The next run
builds the tree without the early split for the gates, so that gated and
ungated registers are balanced, and repairs after that.
