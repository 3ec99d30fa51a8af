Egress shaper integration notes
===============================

``egress_shaper`` is one flat ASAP7 block with 40 SRAM macros, and a chip
holds four copies, one for each capture output. The ingress from the merge
fabric enters on the west edge on ``clk_core``, the egress to the MAC leaves
on the east edge on ``clk_mac``, and APB, resets, clocks and scan are on the
south edge. The outline was fixed at RTL freeze. The block's function,
clocking and floorplan are given in the specification, and what is seen at
its ports and registers in the interface specification.

.. list-table:: Outline, fixed at RTL freeze
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um\ :sup:`2`)
   * - Die
     - 383.400
     - 254.880
     - 97,721.0
   * - Core
     - 379.080
     - 250.560
     - 94,982.3

Measured figures in these notes come from run P23, release 1.1, which
``make signoff SIGNOFF_ARGS=--record`` built from a clean checkout of
commit 9970371, and from the sign-off command's whole run on that layout.
Every table that holds them names the run in its title, so that a later
run's figures can replace them table by table. The sign-off command's whole
run on P23 gave SIGNOFF PASS in both modes at SS, TT and FF. Every own check
passed as well, the project's clock report included, so ``make signoff``
passed on P23. The block meets the specification's clock-tree targets, as
the tables under Clocks show. Figures that rest on the SRAMs' typical-only
timing views are estimates, and are listed under Estimates.

Pins
----

Signal pins stand on the die edge. The ``in_`` and ``out_`` pins alternate
between M4 and M6, about one pin every 0.23 um, and the south-edge pins
alternate between M5 and M7. Data bits run in slice order from the north end
(bit 0 at the top), and the handshake and sideband pins sit between slices 3
and 4. The east edge mirrors the west edge bit for bit, so that a beat runs
straight across the block. The pin positions are those that the floorplan
stage gave run P23. They are the same as in run P16, and the ranges below
are the same as in run P8. The scan pins on the south edge start with
``scan_en`` and ``scan_mode``, followed by ``scan_in[k]`` and
``scan_out[k]`` in pairs from k = 0 at the west.

.. list-table:: Signal pins, from the routed DEF of run P23 (commit 9970371), pin centres along the edge in um
   :header-rows: 1
   :widths: 46 10 12 32

   * - Ports
     - Side
     - Layers
     - Range (um)
   * - ``in_data[511:0]`` (slices 0 to 3)
     - west
     - M4, M6
     - y 136.528 to 252.780
   * - ``in_valid``, ``in_timestamp[63:0]``, ``in_sop``, ``in_ready``,
       ``in_port[3:0]``, ``in_eop``, ``in_empty[6:0]``, from south to north
     - west
     - M4, M6
     - y 118.572 to 136.332
   * - ``in_data[1023:512]`` (slices 4 to 7)
     - west
     - M4, M6
     - y 2.124 to 118.352
   * - ``out_data[511:0]``
     - east
     - M4, M6
     - y 136.528 to 252.780
   * - ``out_valid``, ``out_timestamp[63:0]``, ``out_sop``, ``out_ready``,
       ``out_port[3:0]``, ``out_eop``, ``out_empty[6:0]``, as on the west
     - east
     - M4, M6
     - y 118.572 to 136.332
   * - ``out_data[1023:512]``
     - east
     - M4, M6
     - y 2.124 to 118.352
   * - ``apb_*`` (88 pins), then ``rst_apb_n``, ``rst_core_n``,
       ``rst_mac_n``
     - south
     - M5, M7
     - x 4.332 to 36.252
   * - ``clk_core`` (M7), ``clk_mac`` (M5), ``pclk`` (M7), ``scan_clk``
       (M5)
     - south
     - M5, M7
     - x 188.688 to 194.700
   * - ``scan_en`` (M5), ``scan_mode`` (M7), ``scan_in[31:0]`` (M5),
       ``scan_out[31:0]`` (M7)
     - south
     - M5, M7
     - x 347.196 to 379.024

Pin shapes reach the die edge and are 84 by 24 nm on M4 and M5 and 70 by
32 nm on M6 and M7, on the layers' tracks. Signals are routed on M2 to M7
over the whole block, and M8 and M9 carry its supply mesh, so the chip routes
no wire across the block on any layer. The supply pins are described under
Power.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Relation
   * - ``clk_core``
     - 1.4 GHz
     - main clock, from the chip PLL
   * - ``clk_mac``
     - 700 MHz
     - from the same PLL, 2:1, rising edges aligned with ``clk_core``
   * - ``pclk``
     - 100 MHz
     - asynchronous to both
   * - ``scan_clk``
     - 200 MHz
     - test clock, used in scan shift only

Paths between ``clk_core`` and ``clk_mac`` are timed in both directions as
single-cycle paths with no synchronizer, so the two clock pins must be driven
as one balanced pair. The block was timed with both pins switching at the
same instant. Skew that the chip leaves between them adds to the difference
between the block's own trees, which every such transfer carries, and only
the constraints' uncertainty (21 ps setup, 8 ps hold) covers it. Every
crossing to or from ``pclk`` passes a synchronizer or a held handshake, so
``pclk`` needs no phase relation to the fast clocks.

Each tree starts at a clock multiplexer behind its clock pin, which selects
``scan_clk`` when ``scan_mode`` is 1. The place stage puts each multiplexer
at the spine straight above its pin. The clock-tree stage does not hold
them in place: it moves each multiplexer 100 to 190 um from its pin
(run P24). Holding them in place gave more misses in the clock report (run
P17), so the flow leaves them free, and from release 1.2 a BUFx12f stands
at each functional clock pin and drives the wire to the multiplexer, so
that the pin's own driver sees one input pin.
The port budgets count from the mean arrival of the clock at the block's
registers (see Port budgets), so the chip's tree should treat each clock pin
as one sink whose insertion is the block's mean arrival in the table
below. The chip register on the far side
of an interface is then clocked at the same instant as the block's mean. The
insertion changes with the corner, so this balance holds at every corner
only if the chip's own tree scales in the same way. The ``clk_mac`` mean
lies 17.4 ps after the ``clk_core`` mean at SS, 12.3 ps at TT and 10.6 ps at
FF (run P27; 1.0 ps at most in release 1.1), so the chip should balance each
pin to its own mean.

The figures are those of the project's clock report on the extracted layout,
with every clock pin driven by ``BUFx2_ASAP7_75t_L`` as the constraints
assume, so they include that driver's delay, which the chip's own driver
replaces. The mean is taken over the domain's registers, and the earliest
and latest arrival and the skew over its registers and SRAM clock pins.

.. list-table:: Clock insertion in ps, run P27 (commit 22026ad), project's clock report
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
     - Skew
   * - ``clk_core``
     - SS
     - 334.4
     - 300.6
     - 357.6
     - 57.0
   * - ``clk_core``
     - TT
     - 250.7
     - 224.0
     - 270.1
     - 46.1
   * - ``clk_core``
     - FF
     - 203.9
     - 181.9
     - 224.2
     - 42.3
   * - ``clk_mac``
     - SS
     - 351.8
     - 342.2
     - 377.7
     - 35.5
   * - ``clk_mac``
     - TT
     - 263.0
     - 253.5
     - 285.6
     - 32.1
   * - ``clk_mac``
     - FF
     - 214.5
     - 205.0
     - 236.1
     - 31.0
   * - ``pclk``
     - SS
     - 317.9
     - 310.5
     - 321.8
     - 11.3
   * - ``pclk``
     - TT
     - 236.8
     - 231.3
     - 241.2
     - 9.8
   * - ``pclk``
     - FF
     - 192.2
     - 188.2
     - 196.8
     - 8.6

The latest arrival stays under the specification's 380 ps at every corner,
and every domain meets the 60 ps skew target at every corner, ``clk_core``
with 54.8 ps at SS. The specification, section Clock trees, splits that
budget for ``clk_core`` so that every sink lies between 35 ps before and
25 ps after the mean, with SRAM clock pins 5 to 35 ps early and port
registers within 20 ps of it. All three windows are met at every corner.

Each SRAM clock buffer is fed by a tap buffer at the driver of the tree net
that it hangs on. The clock stage on the routed database measures each SRAM
lead on extracted wires and moves or slows the feed of a pin outside its
lead. In P23 it moved two taps up to the net above and took three cells to
a slower flavour.

.. list-table:: ``clk_core`` sinks against the mean in ps, run P23 (commit 9970371), project's clock report
   :header-rows: 1
   :widths: 19 21 20 20 20

   * - Sinks
     - Window of the specification
     - SS
     - TT
     - FF
   * - Registers (22,405)
     - 35 before to 25 after
     - 14.3 before to 22.1 after
     - 10.6 before to 18.6 after
     - 9.9 before to 18.3 after
   * - Port registers (1,132)
     - within 20
     - 10.8 before to 13.6 after
     - 7.7 before to 11.2 after
     - 7.8 before to 10.5 after
   * - SRAM clock pins (40)
     - 5 to 35 early
     - 12.0 to 32.7 early
     - 11.2 to 26.1 early
     - 8.1 to 21.8 early

The clock report passes on P23 with no miss. The ``pclk`` mean lies 6.5 ps
ahead of the ``clk_core`` mean at SS and 8.7 ps at TT and FF, against
20 ps. ``pclk`` is held near ``clk_core`` because ``scan_clk`` drives all
three trees in shift.

``pclk`` and ``scan_clk`` need no balancing against the chip's fast clocks.
The APB budget leaves 5 ns of the 10 ns ``pclk`` period outside the block,
and scan shift runs at 5 ns. At SS ``scan_clk`` reaches the registers
292.4 to 411.0 ps after its pin (``scripts/scan_nets.tcl`` on P23, see
Scan), and the Liberty views for shift carry its insertion at each corner.

Resets
------

This section was written from the RTL (the top level ``egress_shaper`` and
the modules ``es_reset_sync``, ``es_handshake_reset``, ``es_config_sync``,
``es_apb_regs``, ``es_ingress``, ``es_egress_fifo`` and
``es_trailer_merge``) and from the interface specification, section Resets,
which states the behaviour at the ports in full. The testbench resets each
domain alone in mid-traffic and accesses each domain in the first cycle after
its reset. Those runs passed on the RTL and, in the sign-off command's
gate-level simulation of run P23, on the routed netlist.

Each domain has its own active-low reset pin (``rst_core_n``, ``rst_mac_n``,
``rst_apb_n``). A reset is asserted asynchronously and released through a
two-flop reset synchronizer in its own domain, which holds the domain in
reset for two edges of its clock after the pin rises. Every other register
takes a synchronous reset, so the clocks must run while a reset is held.
Both fast resets are also captured in ``pclk``, ``rst_apb_n`` in ``clk_core``
and ``clk_mac``, and ``rst_core_n`` in ``clk_mac``, each by a reset
synchronizer of its own, eight in all. A capture sees even a pulse shorter
than the receiving clock's period (the testbench uses pulses of 3 ns), and
passes a second two-flop synchronizer without reset, so that another domain
uses the reset only at its own clock edges. A foreign reset therefore acts
within three edges of the receiving clock after its assertion, and needs no
minimum pulse width.

The RTL requires no order of assertion or release. A fast domain's end of
each configuration handshake stays cleared until both its own reset and
``rst_apb_n`` are released, and for 32 ``clk_core`` cycles (16 ``clk_mac``
cycles, 22.8 ns) after that. After a reset of the fast domain itself, the
APB side then sends it its configuration again on its own. The hold has to cover more than one ``pclk``
period, so ``pclk`` must not run slower than one cycle in 22.8 ns (about
44 MHz). At power-up the testbench asserts all three resets with the clocks
running and releases ``rst_apb_n``, then ``rst_mac_n``, then ``rst_core_n``.
No other order of release was simulated at power-up. ``in_ready`` rises at
most 300 ``clk_core`` cycles after the later release of ``rst_core_n`` and
``rst_apb_n``, once the buffer is initialised and the configuration loaded. Software should wait for
``STATUS.core_ready`` and ``STATUS.mac_ready`` before it accesses a fast
domain's registers, since an access to a domain in reset or not yet ready
completes with ``apb_pslverr``.

A reset of one domain alone has these effects at the ports. No port accepts
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect at the ports
   * - ``rst_core_n``
     - ``in_ready`` falls as the reset is asserted, so no beat is taken at
       the next ``clk_core`` edge, and stays low until the buffer is
       initialised and the core configuration is loaded again. Beats before
       the next ``in_sop`` are discarded. The egress takes the reset two or
       three ``clk_mac`` edges later. It then ends a packet whose first
       beat has been valid on the egress port with the beat already waiting
       on the port and a trailer flagged truncated, with its own
       ``out_eop``, and a packet whose last beat had already left the egress
       FIFO ends whole. Packets that had not started are lost. Counters
       and admission state are cleared.
   * - ``rst_mac_n``
     - ``out_valid`` falls at the next ``clk_mac`` edge, and the packet on
       the egress is abandoned without ``out_eop``, so the MAC must be able
       to discard a partial packet. Egress resumes at the next whole packet
       once the mac configuration is loaded again, with the shaper's bucket
       empty. The ingress goes on accepting and admitting traffic, and the
       counters are kept.
   * - ``rst_apb_n``
     - The APB registers return to their reset values and ``apb_pready`` is
       low until release. A handshake in flight is abandoned at both ends.
       Traffic goes on with the configuration in use, which reads back as the
       reset values until software writes it again. A later fast reset
       reloads the domain from those reset values.

In scan mode (``scan_mode`` = 1) every synchronizer passes its reset pin
straight through, so the tester controls each domain's reset directly. In
shift the reset pins are timed as data inputs against ``scan_clk``.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The functional and shift constraints
(``constraints/func.sdc``, ``constraints/shift.sdc``) take as reference the
register whose clock arrival lies nearest that mean over every corner, and
time each port against that register's clock pin. The block's insertion
therefore cancels, and only skew and on-chip variation remain inside the
block's share.
For the chip this means that the register on the far side of an interface
should be clocked at the block's pin arrival plus the mean in the insertion
table. Any chip skew against that point comes out of the outside share
below. The uncertainty (21 ps setup, 8 ps hold) and the 5% derates are inside
the block's share. The egress port is on ``clk_mac``, so the MAC's registers
must be clocked by ``clk_mac`` itself, balanced to the block's ``clk_mac``
mean.

.. list-table:: Port budgets of the specification, as the constraints apply them
   :header-rows: 1
   :widths: 36 12 12 22 18

   * - Ports
     - Mode
     - Clock
     - Outside share, max (ps)
     - Load (fF)
   * - ``in_*`` inputs
     - func
     - ``clk_core``
     - 290
     - 
   * - ``in_ready``
     - func
     - ``clk_core``
     - 290
     - 2
   * - ``out_*`` outputs
     - func
     - ``clk_mac``
     - 715
     - 10
   * - ``out_ready``
     - func
     - ``clk_mac``
     - 640
     - 
   * - ``apb_*``
     - func
     - ``pclk``
     - 5,000
     - 5
   * - every data port, resets included
     - shift
     - ``scan_clk``
     - 2,000
     - 5

The minimum delay is 0 at every port, so data at an input may change at the
reference edge and no earlier, and an output holds until that edge. Every
input, clocks included, is driven by ``BUFx2_ASAP7_75t_L`` in the
constraints, and every input that switches meets a buffer at its pin inside
the block. Some ports carry no budget in functional mode. The resets are
asynchronous, and their path from the pin to the synchronizers is bounded by
one period of the fastest clock that samples them (714 ps for ``rst_core_n``
and ``rst_apb_n``, 1,428 ps for ``rst_mac_n``), with no hold check. The
functional constraints hold ``scan_in`` at 0, so the chip should drive it low
in functional mode. ``scan_out`` is bounded to 714 ps only to keep its nets
short.

.. list-table:: Worst slack in ps on extracted wires, run P28 (commit af234b4), sign-off command
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - ``func``
     - +29.6 (``clk_core``), +57.1 (``clk_mac``), +3,733.5 (``pclk``)
     - +5.2
     - +7.0
     - +2.6
   * - ``shift``
     - +483.7 (``rst_apb_n`` to ``apb_pready``), +1,702.1 (registers)
     - +4.9
     - +7.0
     - +2.6

The worst ``clk_core`` setup path starts at a link SRAM's read data, so that
figure is an estimate (see Estimates). Hold is met with 293.7 um\ :sup:`2`
of hold-fix cells, 1.94% of the standard-cell area against the
specification's 7% and the release's aim of 5.0% (``make hold-check`` on
P28; 6.66% on P23). Half of it is on the ingress inputs, whose hold need
the constraints set, and a fifth each on transfers between ``clk_core``
and ``clk_mac`` and on other paths.

Power
-----

In the routed DEF the block's supply pins are its M9 straps, which run the
height of the core. Below them an M8 mesh and M5 to M7 straps reach the M1
and M2 rails and the SRAMs' M4 supply pins. The specification, section
Power grid, gives the widths and pitches of every layer.

.. list-table:: Supply pins, from the routed DEF of run P23 (commit 9970371)
   :header-rows: 1

   * - Net
     - M9 straps
     - First strap centre, x (um)
     - Pitch (um)
     - Width (um)
     - Extent, y (um)
   * - VDD
     - 70
     - 5.86
     - 5.4
     - 1.6
     - 2.151 to 252.729
   * - VSS
     - 71
     - 3.16
     - 5.4
     - 1.6
     - 2.151 to 252.729

The block is meant to sit under the chip's bump array, and its IR analysis
feeds each rail only where bumps land, not along whole straps.
``scripts/bump_points.py`` derives the feed points from the floorplan DEF,
and its output stands in the ``[power]`` table of the sign-off configuration.
The analysis assumes the bumps below.

.. list-table:: Bump feed assumed by the IR analysis
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Assumption
   * - Bump grid
     - 50 um pitch, from the die's lower-left corner
   * - Nets
     - VDD and VSS alternate in both directions, VDD centred at (25, 25) um
   * - Bumps over the block
     - 40, 20 of each net, in 5 rows of 8
   * - Landing pad
     - 16 um square, centred on the bump
   * - Feed points
     - 3 points, 6 um apart, on every M9 strap of the pad's net that lies
       wholly under the pad, which gives 156 points on VDD and 159 on VSS

Each copy must therefore stand unmirrored with its lower-left corner 25 um
below and to the left of a VDD bump centre. A copy at another offset from
the chip's bump grid, or in another orientation, needs the analysis again
with the bumps that the chip gives.

The sign-off command's static analysis ran at TT (0.7 V) with the power of
the testbench's workload run on the routed netlist, in which each 256x128
macro counts 4.0 mW and each 256x64 or 256x34 macro 2.0 mW. These figures are
estimates, because the SRAMs' power is what the specification states and not
a characterised value.

.. list-table:: Power and static IR drop at TT, run P23 (commit 9970371), sign-off command
   :header-rows: 1

   * - Item
     - Value
   * - Power on the workload
     - 360 mW
   * - Current per rail, derived (power over 0.7 V)
     - about 0.51 A, about 26 mA a bump on average
   * - Drop on VDD
     - 1.95% (about 13.6 mV)
   * - Drop on VSS
     - 1.93% (about 13.5 mV)
   * - Worst place
     - both rails at the central link macros

The drop counts from the landing pads down. Drops above them (bumps, package
and any chip wiring between bump and pad) add to it, so the specification's
2% per rail is shared between the chip and the block, and the two shares
must add up to 2%. The block's share is what its analysis measures from the
pads, 1.95% on VDD in run P23. That leaves 0.05% (about 0.4 mV) above the
pads. A chip whose drop above the pads is larger needs a smaller share for
the block, which takes a denser feed or a wider M9 in the block and a new IR
analysis.

Scan
----

Scan is full, with 32 chains stitched by placement inside one clock domain
each. The 14 flops of the seven reset synchronizers stay out of the chains,
and 26,510 of the 26,524 flops are in them. No chain ends on a
synchronizer's first stage. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and each ``scan_out`` is driven by a buffer of its own.
Every stage shifts through the scan flop's inverting output, so a chain of
odd length inverts from ``scan_in`` to ``scan_out``. Chains are given out to
the domains in proportion to their flops, so the lengths below follow from
the flop count of each domain. After the clock tree each chain is ordered
again by the clock net at each flop's pin, keeping its flops and its ends,
so that 87.1% of the hops join two flops of one clock net (42.1% in release
1.1). The chain order of a build is written to ``build/layout/chains.txt``
and given with the views.

.. list-table:: Scan chains of run P27 (commit 22026ad), from ``build/layout/chains.txt``
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Inverting chains
   * - 0 to 26
     - ``clk_core``
     - 829 or 830
     - those of 829 flops: 0, 3, 6, 9, 12, 15, 18, 21, 24
   * - 27 to 30
     - ``clk_mac``
     - 916
     - none
   * - 31
     - ``pclk``
     - 445
     - 31

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock of all three trees
   * - Functional (``func``)
     - 0
     - 0
     - ``clk_core``, ``clk_mac``, ``pclk``
   * - Scan shift (``shift``)
     - 1
     - 1
     - ``scan_clk``, 200 MHz

In shift ``scan_en`` selects every flop's scan input and holds every clock
gate open through its test enable, and ``scan_clk`` drives all three trees
through the clock multiplexers. The multiplexers have no glitch protection,
so ``scan_mode`` may change only while the clocks are stopped. Shift is
timed at 200 MHz with its hold met at SS, TT and FF (see the slack table
under Port budgets). The scan-shift simulation of P23 moved data through
all 32 chains in 1,016 cycles, four-state, on the routed netlist.

The place stage (``flow/place.tcl``) builds the buffering of two scan
nets itself:

- ``scan_en`` reaches every scan flop and clock gate, 27,626 loads at
  placement (26,510 scan flops and 1,116 clock gates). Its tree is built
  over location clusters of at most 24 loads a buffer, level by level, up to
  one buffer placed at the ``scan_en`` pin. The leaves are
  ``BUFx4f_ASAP7_75t_L``, the second level ``BUFx8_ASAP7_75t_L`` and the
  levels above ``BUFx12f_ASAP7_75t_L``. At this load count the tree has four
  levels (2,048, 128, 8 and 1 buffers), and its buffers are kept out of
  later repair. The pin is under case analysis in both modes, so the tree
  has no timing and only slew and load limits bind it.
- ``scan_clk`` drives the three clock multiplexers through its port buffer,
  which is a ``BUFx6f_ASAP7_75t_SL`` clock buffer kept out of later repair.

The clock-tree stage adds 465 copies of clock gates, so the routed
``scan_en`` tree of P23 has 28,091 loads. The repairs for wire length and
slew still buffer the long nets of the tree's upper levels, which span the
die, so the loads lie 4 to 13 cells from the pin.

.. list-table:: Scan nets of run P23 at SS in shift, ``scripts/scan_nets.tcl`` on the clock report's extraction
   :header-rows: 1

   * - Net
     - Loads
     - Cells from the pin
     - Delay from the pin (ps)
     - Slew, at most (ps)
   * - ``scan_en``
     - 28,091
     - 4 to 13
     - 200.4 to 1,300.9
     - 282.3
   * - ``scan_clk``, to the clock multiplexers
     - 3
     - 1
     - 95.6 to 108.5
     - 108.7

Capture is not a timed mode. Neither the capture cycle nor the change of
``scan_en`` between shift and capture was timed, and no test patterns exist.
The tester must give ``scan_en`` time to settle through its tree before the
first capture or shift edge, at least 1.30 ns at SS by the table above.

Estimates
---------

The SRAM macros have typical timing views only (clock to output 218 ps,
setup and hold 50 ps at every corner). The constraints derate them by 10% at
every corner. These figures rest on them and are estimates:

- setup and hold slack at SS and FF on every path into or out of an SRAM,
- the hold-fix cells on SRAM inputs,
- the earliest and latest arrival and the skew of ``clk_core`` in the
  insertion table, and the SRAM clock pins' lead, since the load of each
  SRAM clock pin comes from the typical view at every corner,
- the SS and FF Liberty views of the block and their clock-to-output
  figures,
- power and static IR drop, which take the SRAM power from the
  specification.

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/views/`` (``flow/views.tcl``), and ``make views-check`` checks them
against the layout. Each view stands for the layout that the same make run
built, and none is committed. Any engineering change is followed by ``make
views`` and ``make views-check`` on its own database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - What it assumes
   * - GDS, merged
     - A copy of the routed GDS, into which the kit's cell layouts are
       merged. The kit has no layout for the three SRAM macros, so each
       stays an empty cell of its own name, which DRC and LVS take as a
       black box drawn by its LEF pins. The chip supplies the macros'
       layout, or keeps them as black boxes.
   * - LEF abstract
     - The outline and the signal pins above. M1 to M7 are blocked over the
       whole die, and the M8 and M9 straps of both nets are the supply pins.
       The chip routes no signal across the block, on M8 and M9 either,
       since the IR analysis took those layers to carry the block's supply
       alone.
   * - Liberty, SS, TT and FF, for each mode
     - Arcs from the clock pins include the block's insertion at that
       corner, so the chip's timing must not add it again as latency on the
       pin. Each view is written in a timing session of its corner alone,
       from constraints without the input driving cells, so its arcs count
       from a sharp edge at the pin. Port delays and loads are left out,
       and the delay arcs carry no derate, so the chip's timing applies its
       own. The setup and hold arcs include the block's derates. Scan
       shift, timed against ``scan_clk``, has a library of its own for each
       corner. SS and FF are estimates (see Estimates).
   * - Verilog, with and without supply pins
     - The routed netlist with the scan chains stitched, without tap and
       fill cells. Simulation must bind the project's own SRAM models in
       ``sram/``, because the kit's models OR each write into the old word
       and start unknown.
   * - SPEF
     - The layout tool's own extraction of the routed layout, the same that
       the repair stage writes. ASAP7's extraction rules hold one model, so
       the same parasitics serve SS, TT and FF. With its default options
       this extraction read 7.2% more wire capacitance than the sign-off
       command's own on run P23 (314.2 against 293.2 pF); from release 1.2
       it counts only the adjacent layers around a wire, which read 1.7%
       more on the same layout, so timing on it still differs slightly from
       sign-off's.
   * - Scan chain list (``egress_shaper_chains.txt``)
     - The order of the 32 chains as routed: chain, position, clock domain
       and flop, from ``scan_in`` to ``scan_out``. Every stage shifts
       through the flop's inverting output (see Scan).
   * - SDC, ``func`` and ``shift``
     - The block's constraints as the timer read them on the routed
       layout, with the reference register of every port budget named, so
       they need no file outside the view and fit only this netlist. The
       reference registers were picked in one session with SS and FF
       loaded, while sign-off picks them for each corner alone. On run P9
       the two picks lay up to 7.4 ps of clock arrival apart at FF. The
       case values on ``scan_mode``, ``scan_en`` and, in ``func``,
       ``scan_in`` must hold at the chip too.

The table gives the clock-to-output delays of the Liberty views, from the
earliest early arc to the latest late arc of each group of outputs. They are
read at a sharp clock edge and with no load beyond the pin's own, and they
include the block's insertion at the corner, without any driver at the
clock pin.

.. list-table:: Clock to output in ps, run P29 (commit 1eee137), Liberty views (made by ``make clock-to-output``)
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - Mode
     - Outputs
     - Clock
     - SS
     - TT
     - FF
   * - ``func``
     - ``in_ready``
     - ``clk_core``
     - 416.1 to 435.9
     - 311.6 to 324.7
     - 252.3 to 263.7
   * - ``func``
     - ``out_*`` (1,102)
     - ``clk_mac``
     - 366.3 to 463.1
     - 280.3 to 346.4
     - 232.8 to 281.8
   * - ``func``
     - ``apb_*`` (34)
     - ``pclk``
     - 431.2 to 604.7
     - 322.3 to 449.3
     - 261.6 to 361.7
   * - ``func``
     - ``scan_out`` (32)
     - all of ``clk_core``, ``clk_mac``, ``pclk``
     - 443.7 to 817.4
     - 336.5 to 598.8
     - 275.1 to 480.4
   * - ``shift``
     - ``apb_*``, ``in_ready``, ``out_*`` (1,137)
     - ``scan_clk``
     - 394.0 to 614.8
     - 298.9 to 445.7
     - 246.8 to 350.2
   * - ``shift``
     - ``scan_out`` (32)
     - ``scan_clk``
     - 482.4 to 855.1
     - 364.7 to 626.4
     - 298.2 to 502.9

``make views-check`` ran on P29 and passed. It found the abstract's 2,367
signal pins on their sides and layers within 0.001 um of the routed DEF,
with both supply pins on their M8 and M9 straps and M1 to M7 blocked. It
compared the port figures of each of the six Liberty views with flat timing
of the views' netlist and SPEF at the same corner, and found each at most 5
ps optimistic and 5 ps pessimistic. The largest difference was 2.21 ps,
optimistic, on the hold check of ``in_data[1002]`` at SS in ``func``; the
largest pessimistic one 1.31 ps (``scan_out[31]`` late at SS in shift). The
models time each input of a gate on its own table, as sign-off and flat
timing of the chip do; P28's models, written with inputs that carry one
signal taken as switching together, were up to 15.2 ps pessimistic
(``apb_pwrite`` in shift at SS). The same check failed, as it must, on views
of the same layout with one pin moved and with one hold figure lowered by 20
ps.

Hold at FF is met by +2.6 ps in both modes on the sign-off command's
extraction (run P28; +7.6 and +4.8 ps in release 1.1), less than the 4 ps
that the repair stage keeps on its own, so the chip should time the block
flat with its netlist and SPEF rather than rely on the Liberty views alone.

Engineering changes
-------------------

Routing, the clock stage and the repair are three stages. The route stage
(``make route``, ``flow/route.tcl``) ends at detailed routing and saves
``build/layout/4_3_detail.odb``. The clock stage (``make clock``,
``flow/clock_routed.tcl``) opens that database, measures the lead of each
SRAM clock pin on extracted wires at SS and FF, moves or slows the feed of
a pin outside its lead, routes the changed nets again and saves
``4_3_clock.odb``. The repair stage (``make repair``, ``flow/repair.tcl``)
opens the clock stage's database in both modes at SS and FF, extracts the
wires and reads the constraints again on them, so that every port budget
takes its reference register on extracted wires. It repairs setup with a
5 ps margin and hold with a 4 ps margin, round by round, pricing every net
exactly, routing again where cells changed and extracting again, and saves
``4_4_eco.odb``. The hold margin covers the largest spread measured between
the flow's timer and the sign-off command's on the same layout (the
specification, Sizing, Hold margins); the route stage's first hold repair,
on global routes, keeps 1 ps, and the tree stage repairs no hold. Hold
repair takes the HB delay cells alone, RVT first. The stage then places fill, connects the
supplies and saves ``5_final.odb`` together with the routed DEF and
netlist, and last extracts the wires and writes the SPEF. ``5_final.odb``
is the database of the released layout. Every run from P9 on has used the
separate repair stage, and every run from P22 on the clock stage. In P27
the clock stage moved one SRAM tap up and took 11 cells to a slower
flavour, and the repair stage added 418 hold buffers in one round, and left
setup at +31.7 ps and hold at +4.1 ps on its own extraction.

A later change, functional or metal-only, can be made as an engineering
change on the frozen design, as change ``lost_count`` (below) made release
1.3. While a change is built, the RTL, the testbench and the flow scripts of
the released layout stay as they are, so that ``make`` rebuilds the same
database, and ``make`` starts the change only after the rebuilt routed DEF
has the released SHA-256 (release 1.2's, run P29, is
``8a2d7fa9c4173f1237d69f19be8c49f383e979aef0643d5b96a7ef8513dfd74e``). CI
rebuilt run P8's routed DEF with the same SHA-256 from an empty build
folder. Ports, pins, pin order and outline stay frozen, so the chip's
floorplan and the LEF abstract keep their shape through any change.

A change named NAME consists of these files:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``eco/NAME.patch``
     - Any change to the RTL or the testbench, for ``patch -p1``. Make
       applies it to a copy of ``rtl/`` and ``tb/`` under ``build/eco/NAME/``
       and synthesizes the copy with the block's synthesis script.
       ``rtl/`` and ``tb/`` are never edited. A metal-only change that alters
       no function has no patch.
   * - ``eco/NAME.tcl``
     - The edit of the layout, run on a copy of ``5_final.odb`` in
       ``build/eco/NAME/``. It opens the database as the repair stage does
       and writes the database, DEF, netlist and SPEF there.
   * - ``signoff/egress_shaper_NAME.toml``
     - The change's own sign-off configuration, described below.
   * - Makefile
     - A target of the change's own that rebuilds the frozen layout, applies
       the patch, runs the script and the GDS merge on the result, and runs
       the change's sign-off configuration. ``make signoff`` runs it after
       the frozen block.

The change's sign-off configuration includes the same locked limits file as
the block's, so its limits are the same. Its ``[files]`` name the change's
DEF and GDS. A metal-only change keeps the block's synthesized netlist and
design description. For a functional change the files name the synthesized
netlist of the patched copy, so that the equivalence check compares the
layout with it, and the configuration names a design description of its own
(``eco/NAME_design.json``) that lists the patched copy's RTL and
testbench, so that the RTL comparison and the testbench runs use them. Its
``[frozen]`` table has these keys:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Key
     - Content
   * - ``start``
     - the rebuilt released DEF, ``build/layout/egress_shaper.def``
   * - ``keep``
     - ``ports``, ``pins``, ``pin_order`` and ``outline`` for every change.
       A metal-only change adds ``placement``, ``base_layers`` (the same
       cells in the same places, fill included) and ``clock_tree``. A
       functional change adds ``clock_tree`` where it leaves the tree alone.
   * - ``layers``
     - the metal and via layers whose wires must stay as they are, for a
       metal-only change every layer above those that it rewires
   * - ``except``
     - each cell or net that the change adds, removes or moves against a
       kept item, by name, with the reason

Its own goals (``[[goal]]``) bound what the change may move, for example the
counts of cells added, removed and moved that the frozen check reports, and
any figure that the change was made to improve. Open items of a change stand
in ``signoff/pending`` under its own name.

No tool computes a functional patch. The patched copy is synthesized whole,
for the equivalence checks, but its netlist is not copied into the
database: synthesis maps the whole design afresh, and the copy of run P7's
RTL with ``lost_count`` differs from P7's netlist in hundreds of cells far
from the change. The change's logic is written instead as a module whose
ports are nets that the database already has (``eco/NAME_eco.sv``): the
outputs of the registers it reads, the next state of the registers whose
function changes, and the buffer trees of resets, scan enable and port
inputs. That module is synthesized alone with the block's libraries
(``make eco-cells``), and its cells are added. No released gate is removed,
since the frozen placement counts a removed cell as moved, so a register
whose next state changes takes new logic in front of its D pin that reads
the released next state. The equivalence checks then prove the layout
against the patched RTL. Release 1.2's layout holds no spare cells, so a
metal-only change can only reconnect cells that are already placed.

The script goes through these steps on its copy of the routed database:

#. Open the database in both modes at SS and FF. Remove the fill cells,
   and note every released cell.
#. Create the change's cells, each flop as its scan twin, with the
   change's registers named as the patched synthesis names them. Start each
   cell at the mean place of the registers it reads or feeds and of its
   neighbours in the change, and legalize with every released cell locked
   and two free sites kept beside each new cell.
#. Connect the cells to the released nets. Each released register that the
   change reads, and each reset synchronizer output, drives it through a
   buffer of its own beside the driver, so that no released path takes the
   change's wires. A pin on a buffer
   tree takes the nearest net of the tree, at most a few new loads a net.
#. Put the new flops into the ``clk_core`` scan chain whose hop lies
   nearest them, if the chain stays within 1,500 flops, ordered from the
   hop's near end, and write the chain list.
#. Build each clock gate as the released register banks' gates are built
   (an ICGx2 and one SLVT buffer to the flops), and hang it, through a tap
   buffer beside the host net's driver, on the ``clk_core`` trunk net that
   puts its flops nearest the ``clk_core`` mean on global routes, one gate
   a net and clear of the SRAM clock pins. Size the buffer for a sharp
   edge.
#. Route in detail, extract, and repair setup, hold and limits on the
   extracted wires with the flow's margins, with the HB cells alone, the
   released cells locked and kept at their size, and no cell moves or
   clock-tree changes by the repair.
#. Place the fill again, connect the supplies, check the placement, and
   write the database, the DEF and the netlist before extraction, which
   drops the router's patches. Extract, write the SPEF and report setup and
   hold in both modes.

Make then merges the GDS and runs the project's own checks on the change's
build folder (``make eco-checks``): the floorplan check, the clock report,
the scan-shift simulation, the hold-fix check, the cell mix, the views and
the views check, the four-state check on the patched RTL, the abstract's
pins against release 1.2's routed DEF, and the equivalence of the change's
netlist with the patched RTL. ``make eco-signoff`` then runs the change's
sign-off configuration. The hand-off views of a release with a change are
those built from the change's database, in ``build/eco/NAME/views/``.

Change lost_count
~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2's layout with change ``lost_count``, which adds
``LOST`` at 0x144 (interface specification, Lost packets). Its files are
``eco/lost_count.patch`` (RTL and testbench), ``eco/lost_count_eco.sv``
(its logic at the database's nets), ``eco/lost_count.tcl``,
``eco/lost_count.mk``, ``eco/lost_count_design.json`` and
``signoff/egress_shaper_lost_count.toml``. The new registers sit in
``u_front.u_counters.u_lost_count`` and are read from ``pclk`` through the
snapshot handshake, as the other snapshot registers are. Ports, pins and
the abstract are those of release 1.2. The run record "Engineering change
lost_count (release 1.3)" gives its runs and figures.

Release 1.4 holds the change in the RTL and the testbench and was laid out
anew, so ``make`` no longer builds the change, and the files above are
outside the build and CI. They run at commit 34a5708, where ``make``
rebuilds release 1.2 and makes the change on it.

What was run and what was not
-----------------------------

No flow was run for these notes. Their figures were read from run P23's
log and build folder: the project's own checks that ``make signoff`` ran,
the logs of the clock and repair stages, the placed and routed DEF, the
chain order, the Liberty views and SPEF after ``make views-check`` and the
reports of the sign-off command's whole run. The scan-net figures come from
``scripts/scan_nets.tcl``, run on copies of P23's routed DEF and of the
clock report's extraction outside its build folder. The pins were compared
with the routed DEF of run P16. The figures of runs P9, P17 and P22 come
from the run record Clock-tree closure, runs P9 to P23.

On run P23 the sign-off command's whole run passed every check that applied,
including slack, electrical, clocks, IR drop, DRC, LVS, equivalence with the
synthesized netlist and the RTL, and gate-level simulation. Its DRC check
ran the deck on 203 of the die's 1,014 windows, and no other draw was run on
P23. Its lock check found the locked file unchanged and the locked limits
included. The project's own checks ran on the same layout, and every one
passed, the clock report included. ``make equiv`` proved the placed netlist
equal to the RTL, and ``make equiv-routed`` the routed netlist equal to the
placed one, both with ``scan_en`` and ``scan_mode`` held at 0.

Not run: flat timing of the chip with four copies, an IR analysis of the
chip's bumps and package, the sign-off command's own check of the views
against the layout (its rebuilt check lists no view), capture-mode timing,
test-pattern generation.

The section Engineering changes and change lost_count rest on run P30,
the change's layout on the rebuilt release 1.2 database: the layout
script's log, ``make eco-checks`` (the own checks, the views and their
checks, the four-state check on the patched RTL and the change's
equivalence in two steps) and the change's sign-off configuration, taken
in two parts (the run record of the change gives which checks ran where).
Release 1.2's SHA-256 was read from the DEF that ``make`` rebuilt from the
release's flow, which run P29's hold report names by its first twelve
digits.
