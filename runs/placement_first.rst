First placements of the full netlist
====================================

Runs P1 to P4 took the first full-size netlist (4 banks, 40 SRAMs) through
the floorplan and placement stages at the slow corner with ideal clocks.

P1 used an early trial netlist and a placement flow that repaired design
rules only. It missed by 488 ps on ``clk_core`` and 169 ps on ``clk_mac``.
The worst paths ran from the slice write registers to the data macros'
``wd_in`` pins across the spine, on zig-zag chains of about 20 buffers. The
timing-driven global placement had inserted those buffers for cell
positions that the incremental pass after scan stitching then moved.

P2 removed the buffers after the incremental placement, repaired design
rules and then setup (``repair_timing -setup``) on the final positions. That
met timing on the same netlist, and became the flow.

P3 was the first run of the committed RTL. It missed by 10.7 ps on
``clk_core``, on the free list's top index through the link word's parity
into ``link_write_data``. P4 moved the clock layers to M5 to M7 and raised
the repair's maximum wire length from 150 to 160 um, and met with +44.7 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` WNS (ps)
     - ``clk_mac`` WNS (ps)
     - Worst path
   * - P1
     - -488
     - -169
     - slice write register to ``wd_in`` across the spine
   * - P2
     - +36
     - +105
     - 
   * - P3
     - -10.7
     - +87.3
     - free-list top index to ``link_write_data`` parity
   * - P4
     - +44.7
     - +127.5
     - smoothed occupancy carry-save sum

P4 also gave 70,008 placed standard cells and 5,891 taps, 66.76% placed
utilization and a core of 378.9 x 250.6 um. A global route of the placed
design, run as a probe outside the flow, had no overflow. Its busiest spot,
at 118% of capacity, is the mouth of a descriptor macro's pin channel. Small
setting changes moved ``clk_core`` slack by about 40 ps, so slack of this
size is not yet a margin. Hold, the clock tree and routing were not run.
