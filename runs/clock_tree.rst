Clock-tree closure, runs P9 to P23
==================================

Runs P9 to P15, P17 and P18 to P22 took the frozen RTL from synthesis to the routed database,
four threads a stage, about 8 minutes each. Each was judged by the project's
clock report (``scripts/clock_report.tcl``) on the routed DEF, extracted
afresh, at SS, TT and FF. The sign-off command was not run on them, but
for its slack and electrical checks on P22. P9 is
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

Result at release 1.0
---------------------

The flow kept P13's tree. Its clock report has five misses: ``clk_core``
skew at SS (72.2 ps against 60), the registers outside -40 to +20 ps at SS,
TT and FF (479, 71 and 16 of 22,405), and the pclk mean 20.9 ps ahead of
``clk_core``'s at SS. Every SRAM pin leads by 10 to 40 ps at every corner,
the port registers lie within 20 ps, the latest insertion is 348.7 ps at SS
and ``clk_mac`` is within 2.8 ps of ``clk_core``. The cause of the remaining
misses is the distance between the global routes on which the tree is
evened out and the detailed routes: 20 ps on the late registers of the
spine, which P14 and P15 did not close. Evening the tree out again on the
routed database would move the SRAM leads, which the layout tool's tree
repair does not know of, and was not tried. The row ``clock_tree`` stayed in
``signoff/pending`` with these figures. The measurement below shows that
this cause was wrong: the late registers were late on the tree stage's own
global routes already.

Global routes against detailed routes, on P16
---------------------------------------------

``scripts/clock_levels.tcl`` (``make clock-levels``) writes one line for
each net of the ``clk_core`` tree: its level from the root, its kind, its
fanout, its rule, its wire by layer and its stage delay and sink arrival at
SS. It was run on P16's database after global routing (the route stage's
``4_1_global.odb``, timed on its global routes) and after detailed routing
(``4_3_detail.odb``, extracted), and ``scripts/clock_levels.py`` joined the
two by net name. Changes are detailed minus global, in ps.

.. list-table:: Change in stage delay and in the latest sink's arrival, P16, SS
   :header-rows: 1

   * - Levels
     - Nets
     - With the builder's rule
     - Stage delay, mean
     - Stage delay, range
     - Sink arrival, mean
   * - 0 to 5
     - 21
     - 21
     - -1.1 to -6.6
     - -6.6 to -0.4
     - -6.6 to -15.5
   * - 6
     - 63
     - 0
     - -1.2
     - -9.3 to 0.0
     - -16.7
   * - 7
     - 275
     - 0
     - -0.7
     - -4.7 to +0.3
     - -17.9
   * - 8
     - 1,498
     - 0
     - -0.4
     - -5.1 to +1.5
     - -17.3
   * - 9 and 10
     - 1,968
     - 0
     - -0.5
     - -5.2 to +0.9
     - -18.2 to -21.6

The upper levels, which carry the tree builder's double-spacing rule, came
out faster after detailed routing, mostly on M7, and the whole tree came
earlier by 17.8 ps on average. That offset is common to all sinks. Below
level 5 each net's own delay moved by under 2 ps in the mean. On global
routes the leaf nets lie on M2 to M4 (92% of their wire), since the clock
layers apply only to nets that reach no register; detailed routing moved
clock wire up, from 69% to 53% on M2 to M4. The registers spread from
-18.1 to +41.9 ps of their mean on the global routes and from -18.6 to
+36.0 ps after detailed routing, so routing did not make them late.

The late registers all hung below the 19 nets that took the 40 SRAM clock
buffers after the tree had been evened out. Those nets grew from 2 to 48 um
of wire to 48 to 176 um, since each buffer stands at the mouth of its
macro's pin channel, and their stage delay rose by 9.8 ps on average and
by up to 25.5 ps. On the evened tree before the macros joined, the
registers below them averaged +3.1 ps of the mean, and +10.1 ps after.

The same measurement on P22, whose tree has the taps, against P16. Wire is
the ``clk_core`` tree's, in mm, global route to detailed route. Register
figures are the layout tool's timer at SS, in ps of the register mean, on
the database before the clock stage.

.. list-table:: ``clk_core`` tree on global and detailed routes, P16 against P22
   :header-rows: 1

   * - Figure
     - P16 global
     - P16 detailed
     - P22 global
     - P22 detailed
   * - Wire on M2 / M3 / M4
     - 14.8 / 28.1 / 12.5
     - 6.4 / 13.9 / 10.7
     - 14.7 / 28.0 / 12.4
     - 6.4 / 14.0 / 10.7
   * - Wire on M5 / M6 / M7
     - 7.7 / 10.8 / 6.3
     - 6.8 / 12.0 / 9.1
     - 7.9 / 11.8 / 6.9
     - 6.9 / 12.7 / 9.7
   * - Wire in all, share on M2 to M4
     - 80.1, 69.1%
     - 58.9, 52.6%
     - 81.7, 67.4%
     - 60.4, 51.5%
   * - Registers
     - -18.1 to +41.9
     - -18.6 to +36.0
     - -18.0 to +27.5
     - -15.0 to +22.2
   * - Branch means
     - -17.9 to +38.6
     - -15.2 to +33.7
     - -18.0 to +20.7
     - -14.1 to +17.6
   * - Registers outside -40 to +20
     - 903
     - 586
     - 164
     - 15

No routing rule was added. The levels that moved most already carry the
builder's rule and move together, and the nets without a rule moved by a
few picoseconds at most, so a rule on them could not have closed the skew.
The nets that do not end at registers keep M5 to M7, which the
specification now states in place of M5 and M6.

Runs P18 to P22
---------------

.. list-table:: ``clk_core`` at SS after routing, with TT and FF skew (clock report)
   :header-rows: 1
   :widths: 8 34 10 14 14 12 18

   * - Run
     - Change against the run before
     - Skew SS
     - Registers SS
     - SRAM lead SS / FF
     - pclk from ``clk_core``, SS
     - Skew TT / FF
   * - P16
     - (release 1.0)
     - 72.2
     - -17.0 to +36.0
     - 18.1 to 36.2 / 10.3 to 21.9
     - 20.9 ahead
     - 50.7 / 43.4
   * - P18
     - each SRAM buffer fed by a tap buffer at the driver of its tree net
     - 56.3
     - -13.1 to +22.9
     - 12.6 to 33.5 / 5.1 to 19.4
     - 20.1 ahead
     - 46.1 / 40.0
   * - P19
     - two taps on a net at most; the tree evened out once the SRAMs hang on
       it, with their buffers out of the timing, in place of before; pclk
       aimed 32 ps behind on global routes
     - 69.1
     - -18.6 to +32.4
     - 11.3 to 36.7 / 1.5 to 19.6
     - 3.9
     - 56.5 / 48.6
   * - P20
     - as P19, evened out both before and after the SRAMs join
     - 66.8
     - -16.6 to +29.8
     - 11.4 to 37.0 / 0.0 to 18.8
     - 4.9
     - 53.0 / 44.5
   * - P21
     - as P18, with two taps on a net at most and pclk aimed 32 ps behind
     - 59.7
     - -14.2 to +22.2
     - 7.5 to 37.5 / 7.6 to 21.5
     - 6.4
     - 46.2 / 39.8
   * - P22
     - P21 with the clock stage on the routed database
     - 54.8
     - -14.3 to +22.1
     - 12.0 to 32.7 / 8.1 to 21.8
     - 6.5 (8.7 at TT and FF)
     - 44.6 / 40.1

Taps. Each SRAM clock buffer stays at the mouth of its pin channel and is
now fed by a tap buffer (BUFx6f) placed at the driver of the tree net it
hangs on, so that the net takes one pin and no long wire. On P18 the
registers below the SRAM host nets came within +22.9 ps. Six taps on one
level-5 net still left its registers up to 23 ps late on global routes, so
from P19 a net takes two at most.

Evening after the SRAMs join. With the taps in place the tree could be
evened out with their load seen. Run so, alone (P19) or after the first
evening (P20), the layout tool's tree repair stopped after two rounds with
the branches at -17.3 to +25.8 ps and -15.8 to +18.5 ps on global routes,
and after routing the registers came out 7 to 10 ps later at the top than
P21's. The flow evens the tree once, before the SRAMs join.

pclk. Routing brought pclk 31.7 ps earlier against ``clk_core`` than the
tree stage's global routes had it on P16 and P18. From P19 the tree stage
aims pclk 32 ps behind, which took one more alignment buffer and left pclk
within 8.7 ps of ``clk_core`` at every corner.

Evening on the routed database
------------------------------

``flow/routed_evening.tcl`` (``make routed-evening``) evens the
``clk_core`` and ``clk_mac`` trees out again on extracted parasitics of the
detailed-routed database with the layout tool's tree repair, which routes
its changes and extracts again, and then runs the clock report on the
result. The SRAM clock buffers are taken out of the timing in that session,
so that their lead is not evened away. Five tries were made:

.. list-table:: Trials of the evening on the routed database
   :header-rows: 1
   :widths: 10 40 50

   * - Database
     - Session
     - Result
   * - P16
     - both modes, hold kept
     - the only round was taken back, since it broke a hold check by
       12.5 ps that had been met
   * - P16
     - both modes, hold set aside
     - taken back, as ``scan_clk``'s own skew grew from 110.6 to 118.2 ps
   * - P16
     - functional mode, hold set aside, SRAM buffers out of the timing
     - the tool's own ``clk_core`` skew 68.4 to 53.1 ps; registers -14.1 to
       +25.3 ps, but the register mean 40 ps later (314.2 to 354.0 ps at
       SS), SRAM leads 22.1 to 43.9 ps and pclk 61.2 ps ahead (layout
       tool's timer)
   * - P16
     - as above, with a slew aim of 30 ps
     - clock report: skew 67.8 ps at SS, registers -18.9 to +25.6 ps,
       latest insertion 373.8 ps, SRAM leads 23.2 to 42.1 ps, pclk 56.3 ps
       ahead at SS, 12 misses
   * - P18
     - as above
     - skew 62.3 ps at SS against P18's 56.3, registers -11.2 to +24.7 ps,
       the mean 17.6 ps later (layout tool's timer)

The repair evens a tree out by delaying its early branches, so each kept
round moved the whole ``clk_core`` tree later, to within 6 ps of the
insertion limit, and away from pclk and the SRAM leads. It is not part of
the flow.

Clock stage on the routed database
----------------------------------

``flow/clock_routed.tcl`` (``make clock``, between routing and the repair
stage) measures every SRAM lead on extracted wires. A pin short of 12 ps at
FF has its tap moved up to the net above the one it hangs on, whose driver
stands beside the tap, and the move is taken back if it loses. A pin past
34 ps at SS has its tap, then its buffer, taken from SLVT to LVT, which has
the same footprint and needs no new wires. The changed nets are routed
again incrementally and the design extracted again. On P22 two taps were
moved up (7.5 to 32.8 ps and 16.4 to 32.9 ps at SS) and three cells slowed
(37.3 to 31.2 ps at SS). The leads are the layout tool's own measure, which
read up to 2.5 ps more than the clock report at FF.

The skew budget
---------------

Against the plan's first split, a window of 40 ps before to 20 ps after the
mean with SRAM pins 10 to 40 ps early, P22's registers reached +22.1 ps at
SS and its SRAM leads came down to 8.1 ps at FF (P21: 15 registers and
six SRAM pins outside).
The specification now splits the 60 ps as every sink between 35 ps before
and 25 ps after the mean, with SRAM pins 5 to 35 ps early at every corner,
since a lead falls by 5 to 15 ps from SS to FF and the hold repair meets
the macro inputs at FF with a smaller lead. The skew over all sinks stays
at most 60 ps and the insertion at most 380 ps.

Result at release 1.1
---------------------

Run P23 is the flow of P22 with a routed hold margin of 10 ps, from a clean
checkout of commit 9970371 (see the release record). Its tree is P22's,
and the clock report passes at every corner:

.. code-block:: text

   corner ss
     clk_core 22405 registers, 40 macros: mean  311.4, earliest  278.7, latest  333.5, skew  54.8 ps
              registers from -14.3 to +22.1 ps of the mean
              macro clock pins 12.0 to 32.7 ps ahead of the mean
              1132 port registers from -10.8 to +13.6 ps of the mean
     clk_core and clk_mac means 1.0 ps apart
     clk_core and pclk means 6.5 ps apart
   corner tt
     clk_core 22405 registers, 40 macros: mean  232.2, earliest  206.2, latest  250.8, skew  44.6 ps
              macro clock pins 11.2 to 26.1 ps ahead of the mean
     clk_core and pclk means 8.7 ps apart
   corner ff
     clk_core 22405 registers, 40 macros: mean  188.2, earliest  166.4, latest  206.4, skew  40.1 ps
              registers from -9.9 to +18.3 ps of the mean
              macro clock pins 8.1 to 21.8 ps ahead of the mean
     clk_core and pclk means 8.7 ps apart
   clock report: PASS

With the routed hold margin of 8 ps, the sign-off command's slack check on
P22 read hold in shift mode at FF 0.6 ps short on ``scan_in[13]``, whose
flop is clocked 33 ps after the port budget's reference register. With 10
ps it read +4.8 ps, and the hold-fix area rose from 5.64% to 6.66%.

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
     - P13 and P16, margin 8 ps
     - P22, margin 8 ps
     - P23, margin 10 ps
   * - SRAM inputs
     - 46.5
     - 0.6
     - 3.4
     - 4.9
   * - Scan shift
     - 160.9
     - 248.8
     - 270.1
     - 426.5
   * - Ingress inputs
     - 168.7
     - 205.4
     - 204.3
     - 204.3
   * - Other input ports
     - 0.4
     - 0.3
     - 0.3
     - 0.3
   * - ``clk_core`` to ``clk_mac`` and back
     - 9.2
     - 93.0
     - 74.7
     - 78.5
   * - Other
     - 309.4
     - 200.9
     - 333.1
     - 342.2
   * - Total
     - 695.1 (4.41%)
     - 749.1 (4.80%)
     - 885.9 (5.64%)
     - 1,056.7 (6.66%)

From P13 to P23 the SRAM inputs took few hold cells, although their leads
at FF came down to 8.1 ps. From P16 to P22, with the same margin, the
"other" paths took 132 um\ :sup:`2` more, and from P22 to P23 the margin
of 10 ps alone added 156 um\ :sup:`2` on the scan-shift hops. The cause of
the first step was not traced. The whole stays under the 7% budget, with
0.34 points to spare.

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
