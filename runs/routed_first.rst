First routed layout and whole sign-off run
==========================================

Run P6 took the RTL of commit e4fcd91 through every stage of the flow at
commit 84f6c8a (synthesis, floorplan, placement, clock trees with hold
repair, routing, GDS) and then through one whole run of the sign-off
command, four threads throughout.

Routing
-------

The first detailed routing call stopped at 54 shorts on M6, at the west edge
of the central block of link and descriptor macros, where the horizontal
traffic of the spine passes the block in about 20 um above and below it:

.. code-block:: text

   [WARNING DRT-9910] 54 violations are left after 8 rounds; this call does not close the route.
   [ERROR RCX-0577] 87 faults of the layout; no parasitics are kept.

Global routing had left M6 at 1,326 gcell edges over its adjusted capacity
(all with free tracks), the tightest spot at (134.5, 88.9) um at 109%. A
second detailed routing call from the wires that the first left cleared
the shorts in 11 s, so the route stage now calls it again while its report
lists violations. The router then reported none, and the antenna check
none.

Sign-off
--------

.. code-block:: text

   PASS  placement, grid, macros, crossings, design, bench, coverage, size
   PASS  equiv, rtl, lvs, parasitics, corners, power, antenna
   OPEN  slack        42 of 45 items passed
         fail setup/func/SS: -0.007012 ns, g_link[1] rd_out[10] to u_cg_info_hold copy1/ENA; 3 of 59413 endpoints
         fail hold/func/FF: -0.002132 ns, desc_fifo write_pointer[1] to g_pair[0].u_sram_high addr_in[0]; 3 endpoints
         fail hold/shift/FF: -0.002645 ns, egress FIFO entry_data[763] to head_entry[763]; 5 endpoints
   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 14 pins over; worst clone_13_u_pclk_mux_u_mux/B2 0.3687 ns (at most 0.32)
         fail port_buffers: 34 ports meet logic with no buffer or pad between
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.4166 % (at most 2), 30.9 mV at g_link[3].u_sram.u_macro (169.597, 128.688)
         fail drop/VSS: 4.0234 % (at most 2), 28.2 mV at hold31417 (173.583, 168.48)

Equivalence of the routed netlist with the synthesized one, and with the
RTL, passed; in the RTL comparison 4 of 85,637 points (bits of the shaper's
level) rest on 20,000 random cycles, not on a proof. The three timing misses
are each under 1% of the period. The setup miss is the link word's parity
check feeding a clock-gate enable, which the placed run had already shown
near zero. The hold misses are left because hold is repaired on global
routes and not again after detailed routing.

The project's own clock script failed with 67 misses:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean / latest / skew (ps)
     - ``clk_mac`` mean / latest / skew (ps)
   * - SS
     - 394.1 / 445.6 / 114.9
     - 382.6 / 430.9 / 59.8
   * - TT
     - 292.8 / 327.4 / 76.1
     - 281.4 / 325.4 / 53.9
   * - FF
     - 234.5 / 262.7 / 58.0
     - 224.0 / 265.0 / 49.9

The same scripts on the earlier placed design of P4 gave 314 ps and 83 ps of
skew at SS, so the tree is not yet stable from one netlist to the next.
Hold-fix buffers, counted on the routed netlist as the instances that hold
repair named, are 19,219 cells and 1,432.6 um\ :sup:`2`, 8.85% of the
standard-cell area of 16,191.9 um\ :sup:`2` against the 7% budget. The
count is by a one-off command, not yet a committed script.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Placed slack at SS, ideal clocks
     - ``clk_core`` +14.6 ps, ``clk_mac`` +136.9 ps
   * - Standard cells after routing
     - 94,918 (taps and fill aside), 16,191.9 um\ :sup:`2`, SLVT 11.3%
   * - Clock-gate copies made by the tree stage
     - 465
   * - Global route wire length
     - 1,825,867 um
   * - Router violations
     - 0, after a second call
   * - Static IR drop
     - VDD 4.4%, VSS 4.0%

The rest of the whole run, which ended after 75 minutes:

.. code-block:: text

   PASS  gatesim, clocks, constrained, sdc, exceptions, routing, mutants, goals
   OPEN  drc          3 of 5 items passed
         fail rule/M6.W.2: 1048 of 'Max. vertical width of M6 : 640nm' at (24.25, 70.66) ...
         fail rule/V7.M7.EN.1: 163 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (332.05, 109.24) ...
   OPEN  structure    5 of 6 items passed
         fail unread_input: apb_pprot[0], apb_pprot[1], apb_pprot[2], apb_pwdata[27], apb_pwdata[28] and 3 more
   OPEN  record       runs/signoff.csv has no row for egress_shaper

The deck ran on 203 of the die's 1,014 windows. Both DRC rules are broken by
the power grid, not by signal routing. The unread inputs are the protection
type, which the interface specification does not decode, and data bits that
no register has; they are now listed with that reason, and the structure
check passes 7 of 7 on its own. Power on the workload is 359 mW. A
scan-shift simulation through the chains has not been written. The pending
list carries every miss above.
