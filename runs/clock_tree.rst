Clock-tree closure, runs P9 to P17
==================================

Runs P9 to P15 and P17 took the frozen RTL from synthesis to the routed database,
four threads a stage, about 8 minutes each. Each was judged by the project's
clock report (``scripts/clock_report.tcl``) on the routed DEF, extracted
afresh, at SS, TT and FF. The sign-off command was not run on them. P9 is
the flow of commit f9060ba with the working tree's scan-enable tree, port
buffer and repair stage. The figures below are the clock report's unless a
line says otherwise.

Diagnosis on run P9
-------------------

``scripts/clock_diagnosis.tcl`` wrote one line for each ``clk_core`` sink:
the clock gate it hangs on (the original or a copy made by the tree stage),
the number of cells from the root, the leaf net, its driver, fanout and
span, the net above it and the arrival at each corner.

.. code-block:: text

   corner ss
     clk_core 22405 registers, 40 macros: mean  325.0, earliest  225.6, latest  376.2, skew 150.6 ps
              registers from -23.5 to +51.2 ps of the mean
              macro clock pins 1.4 to 99.4 ps ahead of the mean
              1132 port registers from -20.9 to +41.9 ps of the mean
   corner ff
     clk_core 22405 registers, 40 macros: mean  200.6, earliest  145.7, latest  230.7, skew  84.9 ps

Registers. Registers of one clock gate, or of one leaf net, arrived within
1 ps of each other, so the spread lay in the tree above the gates. The
tree builder reported its own tree as 18.7 ps wide, while the timer read the
registers 69.3 ps apart on the same estimates (CTS-0928), so the builder's
delay model, not the wires, left the spread. Every register hung 8 cells
from the root (32 at 7). Of the 2,204 registers more than 20 ps late at SS,
1,467 hung on gate copies, 389 on original gates and 348 on no gate. By
mean offset the ungated registers were +20.4 ps, the copies +1.9 ps and the
originals -3.8 ps, so the builder had given the ungated branches a buffer
more than the gated ones, whose gate it weighed heavier than the timer does.
The late registers lay in the spine near the root, 100 to 250 um from the
west edge (+17 to +34 ps on average by 50 um square). Their leaf nets were
no longer than the others' (17.2 against 15.9 um of span).

SRAMs. Each SRAM clock buffer hung 3 to 6 cells from the root, on nets of
52 to 189 um span. The lead over the register mean fell from SS to FF by
26.2 ps on average in the north row, 15.0 ps in the south row and 10.0 ps
among the central macros. The SRAM clock pin sits at the top end of the
macro's pin edge, so the north row's pins faced the north core edge, and
each buffer reached its pin through an 84 um wire up the pin channel (38.9
fF, 36.7 ps of wire delay and 103 ps of slew at SS on
``g_slice[5]...g_bank[1]``). That delay hardly changes between corners,
while the registers' path of eight cells is 38% faster at FF, so the lead
that a buffer was given at SS shrank at FF. The same macro, hung three cells
from the root, led by 99.4 ps at SS and 54.9 ps at FF.

Fixes and results
-----------------

.. list-table:: ``clk_core`` at SS after routing, with TT and FF skew
   :header-rows: 1
   :widths: 8 34 10 14 14 12 18

   * - Run
     - Change against the run before
     - Skew SS
     - Registers SS
     - SRAM lead SS / FF
     - Port registers SS
     - Skew TT / FF
   * - P9
     - (diagnosis)
     - 150.6
     - -23.5 to +51.2
     - 1.4 to 99.4 / -13.6 to 54.9
     - -20.9 to +41.9
     - 108.2 / 84.9
   * - P10
     - north row mirrored; the late branches hung straight on earlier nets
     - 81.6
     - -29.6 to +35.7
     - 12.5 to 45.9 / 3.8 to 22.7
     - -19.7 to +27.4
     - 62.8 / 54.2
   * - P11
     - late branches left as built; SRAM leads aimed at 18 to 36 ps on
       global routes; scan-enable tree kept from repairs
     - 69.8
     - -17.2 to +31.0
     - 21.2 to 38.8 / 11.4 to 24.0
     - -13.3 to +31.0
     - 54.2 / 47.6
   * - P12
     - clock muxes at the spine above the pins
     - 83.5
     - -15.3 to +32.5
     - 12.6 to 51.0 / 5.6 to 27.8
     - -11.4 to +31.8
     - 60.4 / 46.7
   * - P13
     - tree evened out on the timer's delays before the SRAMs join it
     - 72.2
     - -17.0 to +36.0
     - 18.1 to 36.2 / 10.3 to 21.9
     - -12.1 to +14.5
     - 50.7 / 43.4
   * - P14
     - the tree stage's global routes take clock nets on M2 to M7
     - 76.6
     - -25.9 to +27.8
     - 0.8 to 48.8 / -0.7 to 26.2
     - -17.6 to +27.2
     - 58.7 / 49.9
   * - P15
     - M2 to M7 for evening the tree only, M5 to M7 again for the SRAMs
     - 77.6
     - -23.8 to +36.0
     - 10.6 to 41.6 / 6.2 to 23.1
     - -15.1 to +19.2
     - 55.9 / 47.4
   * - P17
     - P13 with the clock muxes held in place by the tree stage
     - 84.0
     - -22.3 to +36.6
     - 16.7 to 47.4 / 4.6 to 26.9
     - -15.6 to +20.7
     - 62.7 / 50.5

North row. From P10 on the north row is mirrored top to bottom, so its
clock pins face the spine as the south row's do, and every SRAM buffer
stands at the mouth of its pin channel with a short wire to the pin. The row
stands 24 nm below the core edge to keep the pins on the M4 tracks. From P11
on every SRAM pin met 10 to 40 ps at all three corners. On P10 the leads
came out up to 10 ps smaller at FF after routing than on the global routes
that the tree stage hangs the buffers on, so from P11 the aim there is 18 to
36 ps.

Late branches. P10 hung every branch more than 8 ps late straight on a tree
net nearby whose arrival was earlier. Each new load delayed the other
branches of that net, and three rounds left the latest registers at +59.9
ps on global routes. A second form fed each late branch through a buffer at
the driver of the earlier net, so that the net took one pin, and took back
the moves that missed: on P11's placement four rounds left the latest
branch at +25.0 ps against +26.3 ps as built, because 43 to 80 late branches
found no earlier net within reach and others grew late. Neither form is in
the flow. P13 evens the tree out with the layout tool's own tree repair,
judged by skew on the timer's delays, before the SRAMs join the tree: on
global routes the branches went from -13.5 to +23.8 ps to -15.5 to +15.9 ps
of the mean.

Clock roots. On P11 pclk came out 41.4 ps ahead of the ``clk_core`` mean at
SS, although the tree stage had aligned it to 10 ps behind on global routes.
The placer had put the ``clk_mac`` and pclk muxes 200 um from their pins, by
their registers, on port wires that the tree stage read slower than
extraction did. From P12 the three muxes stand at the spine above their
pins. pclk then came within 26.7 ps (P12) and 20.9 ps (P13) at SS.

Routing against global routes. P13's branches spread from -15.5 to +15.9
ps on global routes and from -17.0 to +36.0 ps after routing. Of the 479
registers more than 20 ps late after routing, 189 hung on gate copies, 164
on original gates and 126 on no gate, in many branches of 20 to 34 ps, and
the spine 150 to 250 um from the west edge came out latest (+10 to +12 ps
on average). The detailed router put 35.7 of the 68.5 mm of clock wire on
M2 to M4 (pin access and leaf wires), where the global routes that the tree
stage estimates on keep clock nets on M5 to M7.

P14 and P15 tried to bring the estimates nearer to routing. With clock nets
on M2 to M7 in the tree stage's global routes, the registers as built spread
from -15.9 to +37.8 ps there, closer to what routing had shown, and evened
out to -19.5 to +19.5 ps. After routing P14's registers came within -25.9
to +27.8 ps at SS, but its SRAM leads, hung on those routes, spread from 0.8
to 48.8 ps. P15 evened the tree on those routes and hung the SRAMs on
global routes within M5 to M7 again, and its registers came out at -23.8
to +36.0 ps. Neither is in the flow.

P17 repeated P13 from its placement with the three clock muxes held where
the place stage puts them, since on P13 the tree stage had moved the
``clk_mac`` and pclk muxes up to 100 um away. pclk came within 10.7 ps of
the ``clk_core`` mean at SS, but the registers, the SRAM leads at FF and
the ``clk_mac`` port registers came out worse, with 16 misses against 5.
The flow does not hold the muxes.

Result and what stays open
--------------------------

The flow keeps P13's tree. Its clock report has five misses: ``clk_core``
skew at SS (72.2 ps against 60), the registers outside -40 to +20 ps at SS,
TT and FF (479, 71 and 16 of 22,405), and the pclk mean 20.9 ps ahead of
``clk_core``'s at SS. Every SRAM pin leads by 10 to 40 ps at every corner,
the port registers lie within 20 ps, the latest insertion is 348.7 ps at SS
and ``clk_mac`` is within 2.8 ps of ``clk_core``. The cause of the remaining
misses is the distance between the global routes on which the tree is
evened out and the detailed routes: 20 ps on the late registers of the
spine, which P14 and P15 did not close. Evening the tree out again on the
routed database would move the SRAM leads, which the layout tool's tree
repair does not know of, and was not tried. The row ``clock_tree`` stays in
``signoff/pending`` with these figures.

Hold after the tree changes
---------------------------

The repair stage pads hold on its own extraction with both modes and both
corners loaded. On P9 the sign-off timer's way of reading the same layout,
one corner a session on the extraction that the sign-off command makes,
read fast-corner hold up to 9.5 ps lower, on the ingress inputs. The
extraction accounted for little: the layout tool's extraction reads 7.6%
more capacitance than the other, but moved hold by -0.47 ps on average.
The rest was the port budgets' reference register, which the constraints
pick once for both corners in the flow and once a corner in sign-off: 7.4
ps apart at FF on P9. On P10 the largest distance was 4.1 ps. The routed
repair pads hold to 8 ps from P11 on, against 5 ps before.

.. list-table:: Hold-fix area by interface (own script, ``make hold-check``), um\ :sup:`2`
   :header-rows: 1

   * - Interface
     - P9, margin 5 ps
     - P13, margin 8 ps
   * - SRAM inputs
     - 46.5
     - 0.6
   * - Scan shift
     - 160.9
     - 248.8
   * - Ingress inputs
     - 168.7
     - 205.4
   * - Other input ports
     - 0.4
     - 0.3
   * - ``clk_core`` to ``clk_mac`` and back
     - 9.2
     - 93.0
   * - Other
     - 309.4
     - 200.9
   * - Total
     - 695.1 (4.41%)
     - 749.1 (4.80%)

The SRAM inputs lost most of their hold cells once every SRAM pin led by
10 ps or more at FF. The transfers between ``clk_core`` and ``clk_mac``
took more, as ``clk_mac``'s spread grew from 31 to 34 ps at SS and its
mean came from 10 ps ahead of ``clk_core``'s to 3 ps behind. The ingress
port registers were not scheduled early: with the ingress inputs at 27% of
the hold-fix area and the whole under 5%, the setup-for-hold trade of the
reference on clock-tree latency adjustment under OCV was left unused.

Test nets
---------

From P9 on, scan_en is a tree of buffers over clusters of its loads, built
by recursive halving from the pin: 2,048 first-level buffers (BUFx4f), 128
and 8 above them and one at the pin. From P11 on the tree's buffers are kept
from later repairs, which had taken out three quarters of the first level.
scan_clk enters through a BUFx6f. ``scripts/scan_nets.tcl`` on P13's routed
layout at SS in shift mode:

.. code-block:: text

   scan_en   28091 loads, 4 to 14 cells deep, insertion 195.8 to 1337.2 ps, slew at most 274.8 ps (SS, shift)
   scan_clk      3 loads, 1 to 1 cells deep, insertion 97.3 to 111.5 ps, slew at most 118.6 ps (SS, shift)

The repairs for wire length and slew still buffer the long nets of the
tree's upper levels, which span the die, so some loads lie 14 cells from
the pin. scan_en is held by case analysis in both modes and has no timing
of its own. scan_clk's slew at the clock muxes is 118.6 ps, against about
200 ps through the BUFx2 of P8, because the tree stage moves the
``clk_mac`` and pclk muxes away from the pins (see P17). Shift timing
passes on P16 (setup +1,725.9 ps, hold +6.3 ps at FF), and so does the
scan-shift simulation through all 32 chains.
