Hold-fix area recovery, runs P24 to P28
=======================================

Release 1.1 (run P23) met hold with 15,087 hold-fix cells, 1,056.7
um\ :sup:`2` or 6.66% of the standard-cell area. This record takes that
area apart by cause, compares the flow's hold timing with the sign-off
command's endpoint by endpoint, and gives the changes that followed and
their figures. Runs P24 to P26 are flow runs at four threads (P24 was also
run at eight, with the same result), each judged by ``make hold-check``,
the project's clock report and the sign-off command's ``slack`` group alone.
Runs P27 and P28 are whole ``make signoff`` runs from clean checkouts.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Run
     - Flow
     - Result
   * - P24
     - no hold repair on the tree stage's placement estimates; scan chains
       ordered by shared clock net; HB delay cells alone for hold, RVT
       first; the layout tool's extraction with ``-context_depth 1`` and
       every net priced exactly in the routed repair; hold margins 1 ps on
       global routes and 4 ps on extracted wires
     - hold-fix 2.04%; sign-off slack FAIL: hold missed on transfers into
       ``clk_mac``, 51 ends at SS (worst -3.2 ps), 6 at TT, 36 at FF
   * - P25
     - P24 and a BUFx12f at each functional clock pin
     - hold-fix 1.94%; sign-off slack PASS (setup +29.6 ps, hold FF
       +2.6 ps); clock report PASS
   * - P26
     - P25 and the ``clk_mac`` and ``pclk`` alignment aimed by the shift
       that routing gave them on P25; also with the clock stage's leads read
       on the default extraction
     - hold-fix 1.68%; sign-off slack PASS (hold FF +1.1 ps); clock report
       FAIL, one SRAM clock pin 5.0 ps ahead at FF (window 5 to 35) in both
       variants. Not kept (see Tree alignment)
   * - P27
     - P25's flow, ``make signoff`` from a clean checkout of 22026ad
     - the same layout as P25 (1.94%); sign-off FAIL: 149 clock-gate SE pins
       over the 320 ps slew limit at SS (electrical), and the views check
       missed one figure by 0.2 ps
   * - P28
     - P27 and the slew and load limits of ``scan_en`` and ``scan_mode``
       repaired with their case analysis lifted, before the routed hold
       repair; ``make signoff`` from a clean checkout of af234b4
     - see ``release_1_2.rst``

Where the hold cells came from
------------------------------

``make hold-parts`` times the tree stage's database after setup repair and
before any hold repair (``3_2_setup.odb``) on global routes, one corner and
mode a session, and takes the hold slack of each endpoint under 40 ps apart
(``scripts/hold_parts.tcl``):

- skew: the capture edge less the launch edge, without derates;
- OCV: what the 5% early and late derates add on the part of the tree that
  launch and capture don't share, after the reconvergence credit (a port's
  launch edge is its reference register's clock pin, which shares no tree
  with the capture register in the timer's model);
- clock-to-Q and wire, including logic and the port's driving cell;
- the capture pin's library hold time, and the 8 ps uncertainty.

``scripts/hold_parts.py`` then counts, for each interface, the endpoints
under the repair's 5 ps margin, the mean of each term over them, and how
many of them each cost alone puts under the margin (the ends whose slack
would reach the margin without that term). The margin column counts the
ends that meet hold but not the margin.

.. code-block:: text

   Run P23, before hold repair, global routes, margin 5 ps (ps; counts of endpoints)
   mode  corner interface                       under  viol  slack   skew   ocv   c2q  wire  hold  unc |  skew   ocv  hold   unc  marg
   func  ff     Scan shift (SI)                  2485   833    0.7   11.9   4.4  31.1   0.1   6.2  8.0 |  2426  1259  1878  2138  1652
   func  ff     Other register paths              165    67    0.5   17.4   8.9  33.3   7.3   5.9  8.0 |   165   151   109   136    98
   func  ff     Ingress inputs                    913   901  -19.5   -3.4  21.8   0.0  13.3   6.3  8.0 |     0   159    10    22    12
   func  ff     clk_core to clk_mac and back       84    57   -6.9   27.3  21.5  32.3  22.5   5.0  8.0 |    84    63    24    39    27
   func  ff     SRAM inputs                        24     0    3.5   -4.5  10.0  31.6  35.4  50.0  8.0 |     0    24    24    24    24
   func  tt     Scan shift (SI)                   719   169    1.4   16.7   8.0  41.3   0.1   7.3  8.0 |   719   670   630   650   550
   func  tt     Ingress inputs                    921   911  -28.9    6.1  25.6   0.0  17.7   6.9  8.0 |    16    85     4    17    10
   func  ss     Ingress inputs                    905   891  -26.4    2.6  33.9   0.0  24.8   6.7  8.0 |    10   563    13    20    14
   shift ff     Scan shift (SI)                  2630   904    0.6   12.0   4.5  31.1   0.2   6.2  8.0 |  2554  1302  1957  2231  1726
   shift ff     Other register paths              616   492  -17.3   32.8  15.3  34.7   9.8   5.8  8.0 |   616   214   132   163   124
   shift ff     Ingress inputs                    920   910  -23.8   -2.1  25.0   0.0  13.4   6.3  8.0 |     0   136     6    16    10
   shift ss     Other register paths              336   335  -23.0   63.3  26.7  66.2  15.3   6.5  8.0 |   336   127     1     1     1
   shift ss     Ingress inputs                    900   889  -24.8   -4.5  39.2   0.0  24.6   6.8  8.0 |     1   852    11    18    11

The rows left out (TT and SS rows of scan shift, other register paths and
transfers in ``func``, TT rows of shift) have fewer ends under the margin
than the FF row of the same interface; the whole table is in
``build/hold_parts/summary.txt`` of the run. What it shows:

- Scan shift. FF binds. 2,485 SI pins were under the margin in ``func``
  and 2,630 in shift, and the skew of the hop alone put 2,426 and 2,554 of
  them there (a mean of 12 ps, the capture flop on a later clock net). The
  SI pin is checked in both modes. Yet P23 ended with 7,151 cells on 6,929
  SI pins: the rest were padded by the tree stage's repair on placement
  estimates and by the routed repair's 10 ps margin.
- Other register paths. In shift, 616 ends at FF and 336 at SS, with a mean
  skew of 33 and 63 ps: paths between the ``clk_core``, ``clk_mac`` and
  ``pclk`` trees, which ``scan_clk`` drives together. In ``func`` 165 at
  FF.
- Ingress inputs. The need comes from the constraints. The port's launch is
  taken at the reference register's clock pin, early, and the capture at
  the register's, late, with no common tree, so the derates put 21.8 ps
  (FF) to 33.9 ps (SS) on every ingress end, and the uncertainty 8 ps; the
  skew is -3.4 ps at FF. The 13 ps of port driver and wire can't cover
  that, so every ingress end needs about 20 to 25 ps of delay. The
  constraint stays as it is.
- ``clk_core`` to ``clk_mac``. 84 ends on global routes at FF; but on the
  placement estimates that the tree stage's hold repair used, 948 (run P23
  timed the same way, ``HOLD_WIRES=placement``).
- SRAM inputs: 24 ends, all within the macros' 50 ps hold time.

Hold correlation
----------------

``make hold-correlation`` times the routed layout in the flow's timer with
the flow's extraction, one corner and mode a session, and again with the
sign-off command's own parasitics, and sets each endpoint's hold slack
beside the sign-off command's (its ``timing/MODE/CORNER/sta.tsv``), and
each register's clock arrival likewise (``scripts/hold_correlation.py``).
The difference is the flow's figure less sign-off's, so a positive one is
where the flow is the more hopeful. The figures below are over the ends
within 30 ps of failing in sign-off.

.. code-block:: text

   Before: run P23, the flow's extraction with the platform's rules and default options
                                   ends    mean    sd    p99.9    max   clock arrival mean
   func  SS (flow's session)        279   +0.88  0.84   +4.99   +4.99   +2.75
   func  TT (one corner)          22248   +0.77  0.52   +3.56   +5.85   +1.69
   func  FF (flow's session)      34480   +0.59  0.72   +3.93   +5.19   +0.93
   shift SS (flow's session)        291   +0.95  0.97   +5.85   +5.85   +3.29
   shift TT (one corner)          22165   +0.78  0.52   +3.76   +5.85   +1.76
   shift FF (flow's session)      34062   +0.60  0.72   +4.03   +5.59   +0.89

   After: run P25, calibrated extraction, every net priced exactly, clock pins buffered
   func  SS                         940   +0.42  0.70   +3.36   +3.36   -4.41
   func  TT                       23292   +0.33  0.43   +2.68   +3.66   -3.74
   func  FF                       34365   +0.19  0.64   +2.60   +4.01   -3.58
   shift SS                         787   +0.52  0.72   +3.47   +3.47   -2.77
   shift TT                       22988   +0.37  0.43   +3.29   +4.00   -2.85
   shift FF                       34340   +0.27  0.68   +2.87   +4.00   -2.94

The causes were looked for one at a time on P23's routed layout:

- Corners in one session. The flow's repair session loads SS and FF
  together; one corner a session moved each figure by under 0.1 ps. The
  constraints have no generated clock, whose latency mixes corners.
- The timer. With sign-off's own SPEF, the flow's timer came within 0.85 ps
  of sign-off at FF in ``func``, 1.43 ps in shift, 0.84 ps at TT and 3.1 ps at
  SS, clock arrivals within 0.9 ps. The rest is the port budgets'
  reference register, which each tool picks near the mean of its own
  arrivals. A first run of this comparison read the constraints before the
  parasitics and saw up to 8.3 ps on ingress ends at TT; the flow already
  reads them again after extraction, as sign-off reads them after its SPEF.
- The extraction. The layout tool's extraction read 314.2 pF of wire
  capacitance where sign-off's, with the same rules file, read 293.2 pF
  (+7.2%; clock nets +11.2%, nets under 2 fF +18.9%); resistance agreed
  within 1.3%. Of the options tried, ``-context_depth 1`` gave +1.7%
  (+3.3%, +7.6%) and cut the hold spread at FF to a mean of +0.23 ps and a
  largest of 3.9 ps; ``-cc_model 2 -context_depth 1`` gave +0.4% and 3.7
  ps, ``-cc_model 1`` +1.8% and 5.1 ps, both with clock arrivals 3 ps or
  more early. The flow takes ``-context_depth 1`` (``tools/layout_steps.tcl``)
  and the routed repair prices every net exactly.
- The SRAM derate. The SRAM inputs read up to 9 ps below sign-off in the
  flow, never above, so they need nothing. The gap is not the derate but
  the reading of inputs that switch together (below).
- The clock pins' driving cell. On P24 the transfers into ``clk_mac`` read
  7.2 ps above sign-off at SS on the mean and 10.6 ps at most, and 51 of them
  missed hold in sign-off. ``clk_mac``'s registers came out 11.6 ps earlier in
  the flow than in sign-off at SS, ``clk_core``'s 7.2 ps. The tree stage had
  moved each clock mux 100 to 190 um from its pin, so that the locked
  BUFx2 port driver drove a wire of 24.0 fF (``clk_mac``) and 19.5 fF
  (``clk_core``) in sign-off's extraction, 22.2 and 18.3 fF in the flow's,
  worth 85 and 59 ps at SS. With a BUFx12f at each functional clock pin
  (P25), the transfers read -0.02 ps on the mean at SS and 2.5 ps at most.

The margins in the specification (Sizing, Hold margins) come from the
spread that remains. On extracted wires the largest spread at any corner is
4.0 ps, so the routed repair keeps 4 ps; P25 then met hold in sign-off by
2.6 ps at FF. On global routes, P23's routed layout timed on its global
routes read the same ends 0.3 to 0.9 ps above sign-off on the mean at FF,
with a standard deviation of 1.8 to 2.9 ps, so the first repair keeps 1 ps
and leaves the nearer ends to the routed repair. The clock arrivals after
the change lie 3 to 4 ps early in the flow on the mean; for hold that is
common to launch and capture on most ends, and the slack spread above is
what the margin covers.

Inputs switching together
~~~~~~~~~~~~~~~~~~~~~~~~~

The views check of run P28 found the shift model's hold figure of
``apb_pwrite`` 15.2 ps above flat timing at SS. The path runs through an
AO331x1 whose B1 and B2 carry the same signal: the layout tool's timer
takes such inputs as switching together and read 26.7 ps from B1 rising,
where the library's table gives 46.1 ps, which OpenROAD's timer and so
sign-off read. The timing models are now written with each input on its
own table (``time_inputs_alone`` in ``tools/layout_steps.tcl``), and the six
models of P28's layout came within -2.2 and +1.3 ps of flat timing (run
P29, ``release_1_2.rst``).

The flow's own timing keeps the joint reading, which is the more cautious
one for hold. ``make hold-correlation`` now reads sign-off's parasitics a
second time with each input alone. Its two readings on sign-off's
parasitics, on run P29 (the layout of P28), over every hold end, flow less
sign-off:

.. code-block:: text

                         joint inputs (flow)             each input alone
                  ends   mean     min     p1    max     mean     min     p1    max
   func  SS      59013  -0.13  -37.42  -10.48  +2.69    +0.09   -0.68  -0.17  +2.69
   func  TT      59013  -0.12  -27.74   -7.55  +1.05    +0.03   -0.48  -0.14  +1.05
   func  FF      59013  -0.06  -21.39   -5.71  +1.32    +0.04   -0.30  -0.10  +1.32
   shift SS      59438  -0.14  -37.42  -10.45  +2.31    +0.07   -0.68  -0.17  +2.31
   shift TT      59438  -0.12  -27.74   -7.52  +1.18    +0.03   -0.48  -0.14  +1.18
   shift FF      59438  -0.07  -21.39   -5.69  +0.96    +0.03   -0.30  -0.10  +0.96

With each input alone the flow's timer on sign-off's parasitics equals
sign-off to within -0.68 and +2.69 ps at every end, so the joint reading is
the whole of the cautious tail. Near failing it is small: of the 34,374
``func`` ends within 30 ps of failing at FF, the joint reading puts the
register ends (6,585) 5.1 ps low at the first percentile and 8.7 ps at
most, the SRAM inputs (876) 9.0 and 9.3 ps, and the 17 ends under 4 ps are
the same in both readings. A probe session on sign-off's FF parasitics
found 14 ends between 5 and 10 ps of slack that read more than 0.5 ps
higher with each input alone, so the joint reading can have padded few
ends at the routed repair's 4 ps margin; how many of the 3,857 hold-fix
cells it accounts for was not measured. The margins above stand: they
cover the hopeful side of the spread, which the joint reading does not
touch.

The same run's reading on the flow's own extraction, over the ends within
30 ps of failing, gave a largest hopeful spread of 3.37 ps at SS, 4.43 ps
at TT (``func``; 3.66 in shift) and 4.00 ps at FF. TT thus exceeds the
routed repair's 4 ps margin by 0.43 ps on P29, against 4.0 on P25; the
repair works at SS and FF only, and sign-off's hold at TT is +7.0 ps.

Scan order by shared clock
--------------------------

The tree stage now takes each chain again after the tree: its flops, its
first and last flop and its domain are kept, the flops of one clock net
follow each other by location, and the chain goes on to the net whose hop
costs least in wire and hold need (``flow/scan_reorder.py``). ``make
scan-hops`` counts the hops of the routed layout by the level of the
deepest clock net that the two flops share, counted up from the capture
flop's own net:

.. list-table:: Scan hops (QN to SI) by level of the common clock net
   :header-rows: 1

   * - Level
     - P23
     - P25
   * - 0 (same net)
     - 11,151 (42.1%)
     - 23,072 (87.1%)
   * - 1
     - 300
     - 454
   * - 2
     - 7,696
     - 1,488
   * - 3
     - 2,898
     - 645
   * - 4
     - 2,143
     - 458
   * - 5
     - 1,060
     - 216
   * - 6 and more
     - 1,230
     - 145
   * - All
     - 26,478
     - 26,478

The tree stage's own count on P25's tree: 811 hops over 6 ps of hold need
(5,583 in the placed order), for 73.1 mm of scan wire (59.3 mm placed).
Before hold repair, 184 SI pins lay under the 5 ps margin at FF in
``func`` and 189 in shift, against 2,485 and 2,630 on P23; the routed
layout has 76 SI pins with hold cells, against 6,929. The scan-shift
simulation through all 32 chains, the scan structure check and both
equivalence steps pass on P27 and P28 (``release_1_2.rst``), and the hand-off views
carry the chain list (``egress_shaper_chains.txt``).

Delay per area
--------------

On P23 the repair took LVT HB cells (7,434 HB1, 3,224 HB2, 1,386 HB3) and
3,043 buffers named by the repair (1,545 BUFx4, 1,495 BUFx2 and others),
each driving one pin, and the ingress ends took 2.83 cells each (2,627 on
929). At FF an RVT HB3xp67 gives 31.7 ps for 0.087 um\ :sup:`2`, 363 ps a
um\ :sup:`2`, against 299 for the LVT one, 197 for a BUFx2 and 189 for a
BUFx4 (the libraries' tables at 10 ps input slew and the first loads).
Hold repair now takes the HB cells alone, RVT first; on P25 the ingress
ends take 1.98 cells each (1,949 on 982), and 81 buffers named by the
repair remain, which the repair put in although buffers were barred from
it. The ingress hold need itself comes from the constraints, as the table
above shows: 21.8 ps of derates and 8 ps of uncertainty at FF against a
port whose launch shares no tree with its capture. The constraint is left
as it is.

Clock trade
-----------

``make clock-trade`` (``scripts/clock_trade.tcl``) asks, on a routed
layout and without changing it, which hold-fix chains into register D pins
could go if a clock leaf were advanced (the capture side) or delayed (the
launch side), each leaf on its own, inside the register window of the
specification at SS and while every register on the leaf keeps 5 ps of
setup and 4 ps of hold on its other paths. On P25: advancing capture
leaves would free 224 of the 3,857 hold-fix cells (188 ends, mostly
ingress registers whose leaves had room); delaying launch leaves would free
1, since only 3 of the padded register ends are launched from a
``clk_core`` register, the others from ports and ``clk_mac``. The figure is
an upper bound, since leaves that share paths are judged alone, and each
move needs a new clock stage that hangs one leaf on another tree net, as
the SRAM clock pins are hung. It was not built: at 1.94% the area lay far
inside the aim, and 224 cells are 5.8% of P25's hold-fix cells, about
0.1% of the standard-cell area.

For the ingress registers in particular, an advance of their leaves pays
at the ingress ends and costs at the paths they launch: on P23 before
repair, 1,379 of the 1,735 hold ends launched by ``u_front.u_ingress``
registers lay under 25 ps at FF (761 into ``u_front.u_admission``, 974 scan
hops), so an advance of 25 ps would have moved the need rather than taken
it away.

Tree alignment
--------------

On P25 ``clk_mac`` came out 17.4 ps after ``clk_core`` at SS (12.3 at TT,
10.6 at FF) and ``pclk`` 16.4 ps before (13.9, 11.7), inside the 20 ps of
the specification but far from P23's 1.0 and 6.5 ps. The tree stage aims
each with a bias for what routing does to it, and the biases came from
runs before the clock pins were buffered: routing had moved ``clk_mac`` 12
ps earlier and ``pclk`` 32 ps earlier; on P25 it moved them 13.3 and 12.2
ps later. Most of P25's 934 hold cells between ``clk_core`` and
``clk_mac``, and of the shift-mode register paths between the trees, come
from that spread.

P26 aimed both by P25's shifts and let ``pclk`` take up to 12 alignment
buffers (it had reached the cap of 8 on P25). The trees came out 8.6 ps
(``clk_mac``) and 2.2 ps (``pclk``) from ``clk_core`` at SS, the
``clk_core``-to-``clk_mac`` hold cells fell from 934 to 60, and the
hold-fix area to 1.68%; sign-off slack passed with hold at FF +1.1 ps. The
clock report failed on one SRAM clock pin 5.0 ps ahead of the mean at FF,
the edge of its 5 to 35 ps window. The clock stage had read that pin's lead
at 11.6 ps (calibrated extraction) or 13.4 ps (default extraction, the
second P26 variant, where another pin missed the same way): the layout
tool's extraction reads the leads of some SRAM clock pins 6 to 8 ps higher
at FF than sign-off's extractor does, which the clock stage's 12 ps trigger
doesn't cover. P26 was not kept. Its change is listed in the README as
open, with that reason.

Before and after
----------------

.. list-table:: Hold-fix cells by interface (``make hold-check``)
   :header-rows: 1

   * - Interface
     - P23 ends
     - P23 cells
     - P23 um\ :sup:`2`
     - P25 ends
     - P25 cells
     - P25 um\ :sup:`2`
   * - SRAM inputs
     - 70
     - 71
     - 4.9
     - 1
     - 1
     - 0.1
   * - Scan shift
     - 6,929
     - 7,151
     - 426.5
     - 76
     - 76
     - 4.7
   * - Ingress inputs
     - 929
     - 2,627
     - 204.3
     - 982
     - 1,949
     - 156.2
   * - Other input ports
     - 4
     - 5
     - 0.3
     - 1
     - 1
     - 0.1
   * - ``clk_core`` to ``clk_mac`` and back
     - 964
     - 1,059
     - 78.5
     - 866
     - 934
     - 66.7
   * - Other
     - 1,898
     - 4,174
     - 342.2
     - 522
     - 896
     - 65.8
   * - Total
     - 10,794
     - 15,087
     - 1,056.7 (6.66%)
     - 2,448
     - 3,857
     - 293.7 (1.94%)

P25 has 81,143 standard cells and 15,148.6 um\ :sup:`2` of them, against
91,262 and 15,874.5 on P23. The release run's figures, with setup by
clock, hold by mode and corner, the clock report and power, are in
``release_1_2.rst``.
