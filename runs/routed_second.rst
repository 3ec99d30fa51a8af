Second and third routed layouts and the whole sign-off run
==========================================================

Runs P7 and P8 took the frozen RTL through every stage of the flow, four
threads throughout. Each run took about 8 minutes from synthesis to the
routed database, and the GDS about 2 minutes more.

Run P7: changes against P6
--------------------------

P7 is the flow at commit 91910ab. Against run P6 it changed:

- RTL: the read engine's issue-stage clock gate is enabled in every plan
  cycle, so the link macro's read data no longer reaches a clock-gate
  enable. This was P6's setup miss.
- Placement: every switching input meets a BUFx2 at its pin. P6 had 34
  input ports without a buffer.
- Clock trees: the tree uses SLVT buffers and no gate copies by the tree
  builder. After the tree, each scan chain keeps its flops but steps to a
  flop of the same or an earlier clock arrival (20,642 scan inputs moved in
  P8), since uphill hops between clock-gate branches had taken a third of
  the hold cells in shift mode.
- Repair: from the tree on, repairs rebuild no logic cones. A repair stage
  on extracted wires follows detailed routing, with 5 ps margins for setup
  and hold.
- Power grid: M7 straps were added, and the M6 and M7 straps now have the
  mesh pitch of 5.4 um. Each strap layer connects only to its neighbours,
  with the cut pitches that the rule deck needs. The IR analysis feeds each
  rail at three points along every M9 strap under a 16 um bump pad.

P7 was checked by the sign-off command's slack, electrical and IR checks
alone. It passed setup (``clk_core`` +36.1 ps, ``clk_mac`` +51.7 ps), IR
drop (1.94% on VDD and 1.93% on VSS) and slew, and failed two items:

.. code-block:: text

   fail hold/shift/SS: -0.003096 ns (at least 0), scan_in[30] to u_egress.u_out.skid_payload[489]$_SDFF_PP0_/SI;
        1 of 59438 endpoints miss, by 0.003096 ns in all
   fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_pready, scan_out[0]

Causes and the fixes in P8
--------------------------

- The hold miss. The port budgets take as their reference the register
  nearest the mean clock arrival, which the constraints pick when they are
  read. The route stage had read them on estimated wires and picked
  ``g_slice[5]...read_data[101]``, with 414.9 ps of latency at SS in shift
  mode. Sign-off picked ``g_bank[2]...g_entry[131]``, at 401.1 ps. The
  layout tool's timer therefore saw this path at +6.8 ps, where sign-off saw
  -3.1 ps. The route stage now extracts and reads the constraints again
  before the repair on extracted wires.
- The port buffers. The placement stage buffered inputs only, and two
  outputs were driven by an AND gate and by the last flop of chain 0. Every
  output pin whose driver is not a buffer or an inverter now gets a buffer
  (33 at placement).

The floorplan check also failed on P7 with "23207 scan flops have SE off the
scan_en tree". The scan_en tree that placement builds under its fanout
limit runs up to 48 cells deep, and the check had stopped following it at
32. Its bound is now 256. The depth itself is a listed weakness: a tree of
that depth is slow, and shift mode has the time for it.

Run P8: whole sign-off
----------------------

P8 is the flow at commit c54a807. Global routing left no gcell edge short
of real tracks. 1,748 edges exceed the capacity that is left with a quarter
of each layer kept back, by 1,827 tracks in all. Detailed routing ended with
no violations, and the repair on extracted wires added 103 cells. The
whole run of the sign-off command on P8, with the pending rows of P6
removed, gave:

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, crossings, equiv, placement
   PASS  grid, rtl, lvs, mutants, gatesim, power, macros, parasitics, electrical
   PASS  corners, slack, ir, drc, routing, exceptions, clocks, constrained, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   figures: power_mw=360.97 period_ns=0.714 setup_slack_ns=0.042073 hold_slack_ns=0.000204
            cell_area_um2=15860 wire_length_um=1.5528e+06 timed_endpoints=1.2122e+05

The pass items above are from the report, and so are the slacks. The
checks listed as failing in that run failed only on the old pending rows
("nothing fails under the pending row ...: remove the row"). The record run
with ``--record`` that followed on the same layout is given under Record
below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup at SS (ps)
     - Worst hold SS / TT / FF (ps)
   * - ``func``
     - +42.1
     - +18.2 / +9.3 / +0.2
   * - ``shift``
     - +1,654.6
     - +12.6 / +9.3 / +0.2

Worst setup per clock at SS in ``func``: ``clk_core`` +42.4 ps, ``clk_mac``
+42.1 ps, ``pclk`` +3,712.8 ps. Static IR drop is 1.94% on VDD and 1.93% on
VSS, both at the central link macros. Power on the workload run is 361 mW
at TT. The DRC deck ran 258 rules with no markers. The hold slack at FF is
+0.2 ps. It is met, but with no margin, on ``u_front.u_admission.wr_data[627]``
to ``g_slice[4]...write_data[115]``.

The project's own checks on P8
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan structure (``make floorplan-check``)
     - pass: starting utilization 65.96%, 32 chains of 445 to 916 flops
   * - Scan-shift simulation (``make scan-shift``)
     - pass: 32 of 32 chains, four-state, 1,016 cycles
   * - Hold-fix area (``make hold-check``)
     - pass: 817.9 um\ :sup:`2`, 5.16% of 15,859.6 um\ :sup:`2`
   * - SLVT share and utilization (``make cell-mix``)
     - pass: SLVT 11.14% of cells; utilization 68.73% routed
   * - Insertion and skew (``make clock-report``)
     - fail: 44 misses, table below
   * - Each check on a bad input (``make check-scripts``)
     - every check failed on its bad input

.. list-table:: clock report, ps
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean / latest / skew
     - ``clk_mac`` mean / latest / skew
   * - SS
     - 316.7 / 354.5 / 98.9
     - 317.3 / 336.5 / 27.3
   * - TT
     - 237.0 / 269.6 / 73.0
     - 239.8 / 259.5 / 26.8
   * - FF
     - 193.4 / 223.6 / 62.8
     - 197.9 / 217.3 / 25.8

In P7 the same script gave ``clk_core`` 333.0 / 381.0 / 126.2 ps at SS. In
P8 insertion is under the 380 ps limit at every corner, and the two means
are within 5 ps of each other. ``clk_core`` skew is over 60 ps at every
corner. At SS its registers lie from 23.1 ps before to 37.8 ps after the
mean, 1,883 of them outside the window of 40 ps before to 20 ps after. The
port registers lie from 20.3 ps before to 23.5 ps after the mean, against
20 ps. The SRAM clock pins lead the mean by 11.1 to 61.1 ps, against 10 to
40 ps. ``clk_mac`` meets every clock target.

Record
------

With the old rows removed from the pending list, the whole run on the same
P8 layout was run again with ``--record``. It took 57 minutes. Its log,
condensed so that checks that passed share a line, ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size, structure, design, bench, crossings, coverage, equiv, mutants, lvs, grid, rtl
   PASS  placement, gatesim, macros, electrical, parasitics, corners
   PASS  slack        45 of 45 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 203 of the die's 1014 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  exceptions, clocks, constrained, sdc, goals
   N/A   levels, faults, frozen, antenna, rebuilt
   N/A   record       16 figures were written to runs/signoff.csv, not compared
           note: not a full proof: 3 of 85637 compare points rest on 20000 random cycles
                 (u_egress.u_shaper.level[16], u_egress.u_shaper.level[17], u_egress.u_shaper.level[18])
   SIGNOFF PASS egress_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC check draws 203 of the die's 1,014 windows of 10 um. Two more runs
of the DRC check alone on the P8 layout, with ``--seed 2`` and ``--seed 3``,
drew other windows and passed too (3 of 3 items each). How far the three
draws overlap was not measured, so they cover at most 609 windows.

The note on the RTL comparison belongs to the rtl check. Three bits of the
shaper's level rest on random simulation there, not on a proof. The
mutant check kept its three survivors, which the README lists.
``runs/signoff.csv`` is written by the sign-off command with ``--record``
and is not edited by hand.

Repeatability
-------------

``make ci`` was run at commit 20fefea into an empty build folder, with four
threads. It rebuilt the flow from synthesis to the routed design, and its
routed DEF has the same SHA-256 as P8's (942bf8ac378f...). Every CI step
passed: the function checks, the model tests, the four-state check, the
floorplan check, the scan-shift simulation, the cell mix, the own checks on
their bad inputs, the early check, the layout, slack, equiv and rtl checks
on the routed design, and the equivalence proof of the placed netlist.

The layout picture ``egress_shaper_routed.png`` is drawn by ``make
picture`` from P8's routed DEF: macros as outlines, standard cells in grey,
wires left out.
