Clock trees and SRAM clock pins
===============================

Buffer distance
---------------

With ``CTS_BUF_DISTANCE`` at 160 um the tree builder chained the ``clk_sample``
tree to a depth of 30 and 2.8 ns of latency. At 400 um it was 15 levels and
2.1 ns. Left unset, the builder spaces its own buffers: 8 levels, 1.5 ns, with
``clk_lite`` at 1.40 ns against 1.42 ns for ``clk_sample``. The setting is left
unset.

SRAM clock pins
---------------

The SRAM clock pins are detached before the tree is built and hung afterwards
on the leaf that clocks most of the registers of their port. The first vote
counted the shared read-address registers, and put banks 1 and 2 on one leaf
that spanned the column: hold at the fast corner was -3.45 ns before repair,
and repair inserted 1,438 hold buffers. Counting only registers within 150 um
of the pin gave -0.94 ns before repair, which repair met. 16 of the 17 SRAM
clock pins now share a leaf with their own registers.

Lite tree
---------

``clk_lite`` arrived 0.19 ns before ``clk_sample``, although the two are timed
as one clock family. The tree hook adds buffers at the lite root until the
mean latencies are within 50 ps (two or three buffers). After routing the
means differ by 31 ps.

A clock buffer that stood in the 40 um gap between two bank pairs fed both pin
channels through 4.8 mm of wire. The rows in that gap were removed.
