Power grid: Metal5 straps across the core
=========================================

The first grid had Metal1 rails, Metal5 straps east to west across the core,
TopMetal1 straps north to south and Metal5 straps over the SRAMs. The grid
generator stopped with PDN-0179: every Metal1 rail within about 10 um of a
Metal5 strap got no via stack up to TopMetal1. Changing strap width, spacing
and alignment did not help, and the grid was first built without the core
Metal5 straps, to bring placement up.

Cause
-----

Metal5 runs parallel to the Metal1 rails, so a Metal5 strap joins no rail.
Each rail reaches TopMetal1 through a via stack with a 0.62 um Metal5 landing,
and a strap that covers a landing leaves that rail without its via. The
generator refuses only overlap: a 2.8 um strap passed it but would break the
0.24 um Metal5 spacing rule, which only the DRC deck catches.

Fix
---

The straps are 2.2 um wide and lie midway between two rails (4.5 row heights
off), clear of both landings by 0.48 um, one VDD and VSS pair every 75.6 um.
That is about 8% of the Metal5 tracks, which also carry east-west signals.
Rows stop 10 um short of the macros, which removed the isolated rail stubs
(PDN-0257).

.. list-table:: Static drop at the typical corner, fed where the chip's TopMetal2 straps cross TopMetal1 (router's analysis)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - without core Metal5 straps
     - 0.42%
     - 0.47%
   * - with the straps
     - 0.51%
     - 0.73%

The drop is the same within the analysis' spread, so width and pitch rest on
the spacing rule and the routing share. 128 PDN-0110 warnings remain, where an
SRAM strap clips the end of a Metal4 supply pin by 0.14 um. Every SRAM supply
pin still has four or more straps with vias. The sign-off grid and drop checks
had not been run on this grid when this was written.
