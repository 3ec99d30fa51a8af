Egress shaper specification
===========================

The egress shaper is one flat block, ``egress_shaper``, in the ASAP7 PDK. It
takes the merge fabric's time-ordered packet stream at 1,024 bits a
``clk_core`` cycle, decides at each packet head whether to store the packet
whole, trimmed or not at all, keeps it in a banked packet buffer of 40 SRAM
macros, and sends it in arrival order to one 400G capture MAC on ``clk_mac``
at a programmed rate, with a 16-byte capture trailer after its last byte. A
chip holds four copies, one for each capture output.

What the ports and registers show is given in the interface specification.
This document gives the design behind it: clocks and resets, units, the
cycle budget, the memories, the floorplan, the power grid, scan and sizing.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk_core``
     - 714 ps (1.4 GHz)
     - chip PLL
     - ingress, admission, cell writer, all 40 SRAMs, descriptor FIFO, read
       engine, write side of the egress FIFO
   * - ``clk_mac``
     - 1,428 ps (700 MHz)
     - same PLL, 2:1, rising edges aligned with ``clk_core``
     - read side of the egress FIFO, shaper, trailer merge, egress port
   * - ``pclk``
     - 10 ns
     - asynchronous to both
     - APB register file
   * - ``scan_clk``
     - 5 ns
     - tester
     - all three trees, in scan shift only

``clk_core`` and ``clk_mac`` are synchronous. Paths between them are timed in
both directions with the default single-cycle relation (714 ps), with no
synchronizer. The write pointer of the egress FIFO and the synchronized reset
of each fast domain cross this way. Paths between ``pclk`` and a fast clock
cross through synchronizer wrappers (toggle handshakes with held data), and
are bounded by a maximum delay of the faster clock's period, with the hold
check removed.

In functional mode (``func``) ``scan_mode`` and ``scan_en`` are 0. In scan
shift (``shift``) both are 1, ``scan_clk`` drives the three trees through the
clock-multiplexer wrappers at the roots, and the reset synchronizers pass
their reset pins through.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop reset synchronizer in its domain. Every other
register takes a synchronous reset, because the PDK has no scan flop with an
asynchronous reset, and data registers have no reset. A reset of one domain
alone acts as the interface specification, section Resets, states.

Each fast-domain reset is also captured in ``pclk`` by a reset synchronizer of
its own, so the APB side sees a reset pulse shorter than a ``pclk`` cycle. In
the same way ``rst_apb_n`` is captured in ``clk_core`` and ``clk_mac``, and
``rst_core_n`` in ``clk_mac``. A capture is asserted asynchronously and feeds
only a second two-flop synchronizer, whose output changes at the receiving
clock's edges, and a domain uses another domain's reset only in that form.
The asynchronous assertion of a domain's own reset reaches only registers
that it clears, two registers of its own domain that take it at their next
edge (the egress FIFO's reset register in ``clk_mac`` and the APB images'
reset register in ``pclk``), and the ready outputs ``in_ready`` and
``apb_pready``. Either end's reset clears both ends of every handshake
between that fast domain and ``pclk``. After its own reset a fast domain
holds ``in_ready`` low, or holds packet starts, until the APB side has
reloaded its configuration from the APB-side image.

The fast end of each handshake stays cleared for 32 ``clk_core`` cycles (16
``clk_mac`` cycles) after its resets are released. A fast reset shorter than
a ``pclk`` cycle is released in the fast domain before the ``pclk`` end has
cleared its request toggle, and without the hold the fast end would take a
stale image. The hold assumes that ``pclk`` stays near 100 MHz.

The egress FIFO is cleared by one ``clk_mac`` register, which either fast
reset sets, ``rst_core_n`` through its ``clk_mac`` synchronizer. Both
pointers are cleared and released at ``clk_mac`` edges, and the read engine
follows the same register, on a timed path since the fast clocks are
synchronous. A ``clk_core`` reset leaves the ``clk_mac`` output registers and
the open-packet state alone, so that a packet that has started on the port is
ended with a trailer flagged truncated.

Units and data flow
-------------------

A cell is one 128-byte beat. A packet is a linked list of cells, and its
descriptor holds the head cell and the packet's fields. Data flows from west
to east.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - Ingress register
     - ``clk_core``
     - registers every ``in_`` signal at the west edge, drives ``in_ready``
   * - Admission controller
     - ``clk_core``
     - at each head, chooses full, trim or drop in two cycles from the
       smoothed occupancy, the thresholds of the port's class and the free
       cells and descriptors; counts the packet's bytes, cuts a trimmed packet
       at its snap length, drops over-length and cut packets, and holds the
       per-class admit, trim and drop counters and their snapshot
   * - Cell writer
     - ``clk_core``
     - allocates a cell for each stored beat from per-bank free lists, from
       the permitted bank with the most free cells, writes data and link, and
       writes the descriptor at the packet's end
   * - Packet memory
     - ``clk_core``
     - ``NUM_BANKS`` banks of eight 256x128 data macros and one 256x34 link
       macro, with a write register and a read multiplexer for each slice
   * - Descriptor FIFO
     - ``clk_core``
     - 512 descriptors of 128 bits in four 256x64 macros, with a bypass
       register for an empty FIFO
   * - Read engine
     - ``clk_core``
     - pops descriptors, walks each chain at one cell a ``clk_mac`` cycle,
       reads links one slot ahead of data, returns cells to the free lists and
       fills the egress FIFO
   * - Egress FIFO
     - both
     - four entries of flops, written in ``clk_core`` and read in
       ``clk_mac``
   * - Shaper
     - ``clk_mac``
     - byte-accurate token bucket that charges a packet's whole egress length
       as it starts
   * - Trailer merge and output
     - ``clk_mac``
     - places the trailer after the last byte at any offset, adds a beat when
       the offset is above 112, and drives the ``out_`` port through a skid
       register
   * - APB register file
     - ``pclk``
     - configuration images, status and counter snapshots; configuration
       reaches the fast domains by toggle handshakes

SRAMs, clock gates and synchronizers stand behind wrapper modules. Every
register bank with a load enable is clocked through the clock-gate wrapper,
whose test enable is ``scan_en``.

Bank scheduling
~~~~~~~~~~~~~~~

The SRAMs are single-port. The read engine owns one read slot in every second
``clk_core`` cycle. It reads links one slot ahead of data, across packet
boundaries too, so that each slot reads the data of cell *k* and the link of
cell *k* + 1, and the bank of every data read is in a register three cycles
before its slot. The cell writer takes it from there and never writes the
data macros of that bank in that cycle. When the bank being read is the only
one with free cells, the writer takes the slot and the read engine skips it.
A packet of more than one beat starts on the egress only with its second beat
in the egress FIFO, and that beat absorbs one skipped slot within the packet
(interface specification, Shaping).

The link of a cell is written when the next cell is chosen, a cycle after its
data. A link write that meets a link read waits in a two-entry queue for its
bank. Two entries cover the worst case of the bank rule: with read slots on
even cycles and one bank leading the free counts by three, the writer can put
cells in that bank in cycles -1, 0 and 1, while slots 0 and 2 both read that
bank's link macro. A link read that matches a queued write takes the queued
value. A descriptor write that meets a descriptor read waits in one staging
register, since descriptors are written at most once every cycle and read at
most once every second cycle.

Each link word carries a parity bit. On a parity error the read engine does
not follow the link, ends the packet on the egress as truncated, sets the
sticky ``link_error`` status and initialises the buffer again.

Admission
~~~~~~~~~

The verdict takes exactly two cycles and sees every cell allocated up to two
cycles before. The free counts are registers that lag the allocations by
those two cycles, so a full verdict reserves two cells more than a 9,728-byte
packet needs (78) and a trim verdict two more than the snap length needs.
Three free descriptors are needed for the same reason: one for the packet and
two for packets whose descriptors may still be on their way.

Cycle budget
------------

Latency is counted from the ``clk_core`` edge that accepts a single-beat
packet to the ``clk_mac`` edge that presents its first egress beat, with an
empty buffer, shaper credit and ``out_ready`` high. The limit is 20
``clk_core`` cycles and the plan is 17.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_core`` cycles
   * - Ingress register
     - 1
   * - Admission verdict
     - 2
   * - Bank choice and write staging
     - 1
   * - Spine register to the slice, SRAM write
     - 1
   * - Descriptor publish (bypass)
     - 1
   * - Descriptor pop, wait for the read slot
     - 2
   * - SRAM read, slice multiplexer register
     - 2
   * - Spine register to the east end
     - 1
   * - Egress FIFO into ``clk_mac``
     - 2
   * - Trailer merge
     - 2
   * - Output register
     - 2

Sustained throughput is one beat written in every ``clk_core`` cycle and one
beat read in every ``clk_mac`` cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count at 4 banks
     - Size (um)
   * - Packet data, slice *s* holds bytes 16\ *s* to 16\ *s* + 15 of a cell
     - ``fakeram_256x128``
     - 32
     - 16.72 x 84.0
   * - Cell links (next bank and cell, last flag, byte count, parity)
     - ``fakeram7_256x34``
     - 4
     - 8.93 x 42.0
   * - Descriptors
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0

The sizes are those of the macros' LEF views. All pins are on the west edge
in M4, and the macros block M1 to M4. Their Liberty views are typical only
(clock to output 218 ps, setup and hold 50 ps), so timing derates them by
10%, and every figure that rests on them is an estimate.

The PDK's simulation models OR each write into the old word and start
unknown, so a zero byte reads back unknown and a reused cell returns the old
word ORed with the new. The project's own single-port models (overwrite on
write, read data unknown after any cycle without a read) replace them in every
simulation, RTL and netlist alike.

Floorplan
---------

The macros take 49,253 um\ :sup:`2` (32 x 16.72 x 84 + 4 x 8.93 x 42 + 4 x
16.72 x 42). The data macros stand in two rows along the north and
south core edges, banks 0 and 1 in the north row and banks 2 and 3 in the
south row. Each row holds eight facing pairs, one for each slice, with slice 0
at the west. The even bank's macro is flipped (MY), so that both macros of a
pair face one pin channel of 4 um (two 2 um halos), and the pairs abut back to
back with 1 um between them. The SRAM clock pin sits at the top end of the
pin edge, so the north row is also flipped top to bottom (R180 and MX), and
both rows bring their clock pins to the spine. The north row stands 24 nm
below the core edge, which keeps its mirrored pins on the M4 tracks. A row is then 8 x (2 x 16.72 + 4) + 7 x 1 =
306.5 um long.

Between the rows runs a spine 85 um high. The slice's write register and
read multiplexer sit in the spine between its north and south pairs, so the
write data runs east only as far as its slice and the read data from the
slice onwards. The ingress registers and admission are at the west end and
the cell writer west of centre. The four descriptor and four link macros
stand in the centre of the spine with the read engine. The egress FIFO,
shaper, trailer merge and output registers are at the east end. Bands 36 um
wide at the west and east edges hold the port registers.

The core is then 36 + 306.5 + 36 = 378.5 um wide and 84 + 85 + 84 = 253 um
high, 95,766 um\ :sup:`2` at a ratio of 1.50. At the starting utilization of
66% (cells, taps and macros over the core) it leaves 13,953 um\ :sup:`2` for
standard cells and taps.

Pins:

- ``in_`` pins along the west edge and ``out_`` pins along the east edge, on
  M4 and M6, in slice order,
- clock pins at the centre of the south edge, where the clock nets cross the
  south row on M5 and M7, which the macros leave free,
- APB and reset pins on the south edge of the west band, and scan pins on the
  south edge of the east band.

Macros have a 2 um halo, and the pin channels hold no cells. With
``NUM_BANKS`` = 2 only the north row is used. With 3, the south row holds
single macros, each facing its own channel.

Clock trees
-----------

The trees start at the clock-multiplexer wrappers, and each functional clock
pin drives a BUFx12f beside it, which takes the wire to its mux. ``clk_core`` and
``clk_mac`` are built to one insertion target of about 300 ps (limit 380 ps)
within 20 ps of each other, because every transfer between them carries the
difference between the trees. Skew in each domain is at most 60 ps over all
its sinks, SRAM clock pins included, so every ``clk_core`` sink lies between
35 ps before and 25 ps after the domain's mean arrival. SRAM clock pins are
scheduled 5 to 35 ps early at every corner, and port registers lie within
20 ps of the mean. The early SRAM clock spends setup margin on the macro
inputs, which have over 300 ps to spare, on hold.

The lead of an SRAM clock pin falls by 5 to 15 ps from SS to FF, because the
wires from the tree to the pin's buffer take a larger share of its delay at
FF, where the cells are faster. A lead of 5 ps at FF still leaves the macro
input hold to the hold repair, which meets it there with the flow's margin,
so the leads are capped at 35 ps at SS, and the 5 ps that this frees goes to
the late end of the register window. The clock stage on the routed database
measures each lead on extracted wires and moves or slows the feed of any
SRAM pin outside its lead. Each SRAM clock buffer is fed by a tap buffer at the driver of the
tree net that it hangs on, and a net takes two taps at most, so that the
SRAM wires add no load to the register branches. Clock nets that do not end
at registers are routed on M5 to M7, with the tree builder's double spacing
on the upper levels of the trunk.

Power grid
----------

M1 and M2 carry the rails. M5, M6 and M7 straps tie the rails to an M8 and
M9 mesh, which carries the current, and each macro's M4 supply pins are joined
by M5 straps across it. Each strap layer connects only to the layers next to
it, because a via stack from M5 straight to M8 leaves M6 and M7 landing pads
as tall as an M8 strap, which breaks the M6 width rule and the V7 enclosure
rule. Signals use M1 to M7 only. Static IR drop is held to 2% of each rail at
the typical corner, with 4.0 mW for each 256x128 macro and 2.0 mW for each
256x64 or 256x34 macro.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rows
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 5.4
   * - M8
     - horizontal
     - 1.6
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 5.4

A chip holds this block under its bump array, so the analysis feeds each rail
only where the bumps land, not along whole straps. The bumps stand on a 50 um
grid from the die's corner, VDD and VSS alternating in both directions, and
each has a 16 um square landing pad. A rail is fed at three points, 6 um
apart, along each of its M9 straps that lies wholly under one of its pads.
scripts/bump_points.py derives these points from the floorplan and prints them
for the sign-off configuration.

Scan
----

Full scan in 32 chains of at most 1,500 flops each, stitched by placement
inside one clock domain, so that no chain crosses trees. Only the 14 flops of
the seven reset synchronizers stay out of the chains: one in each domain for
its own reset, one in ``pclk`` for each fast reset, and one in each fast
domain for ``rst_apb_n``. No chain ends on a synchronizer's first stage. Shift runs at 200 MHz and its hold is met at
every corner.

The SI pin of a scan flop is checked for hold in both modes, and a hop
between flops on different clock nets carries their skew and the derates
on the part of the tree that they don't share. Once the tree is built, each
chain keeps its flops, its first and last flop and its domain, and is
ordered again by the clock net at each flop's pin: the flops of one net
follow each other in a walk by location, and the chain then goes on to the
net whose hop costs least in wire and in hold need, the capture flop's
arrival less the launch flop's plus 5% of the latency of each below their
deepest common net, with up to 6 ps of need free. The hand-off views carry
the chain order.

Sizing
------

``NUM_BANKS`` (2 to 4) sets the buffer: 4 banks give the 40 SRAMs and 1,024
cells. The slice registers and read multiplexers are shared by the banks, and
only the free lists, the link queues and the multiplexers' width grow with the
bank count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops (plan)
     - Cells (plan)
   * - Ingress, admission, counters
     - 3,400
     - 9,000
   * - Cell writer, free lists
     - 3,200
     - 9,000
   * - Slice registers and read multiplexers
     - 4,100
     - 14,000
   * - Descriptor FIFO, read engine
     - 3,000
     - 8,000
   * - Egress FIFO
     - 4,400
     - 7,000
   * - Shaper, trailer merge, output
     - 4,500
     - 14,000
   * - APB, crossings
     - 2,000
     - 7,000
   * - Clock tree, repair and hold buffers
     - 
     - 12,000
   * - Total
     - about 24,600
     - about 80,000

The first synthesis at full size set the bank count. The same RTL was
synthesized at the slow corner with 4 banks and, for the record, with 2:

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Cells
     - SRAMs
     - Flops
     - Clock gates
     - Cell area (um\ :sup:`2`)
   * - 4 (run P5)
     - 62,644
     - 40
     - 26,524
     - 1,116
     - 11,297
   * - 2
     - 52,131
     - 22
     - 22,082
     - 600
     - 9,201

Two banks take 17% off the synthesized cells, not the third that was
expected, because the free lists are the main part that scales and the
1,024-bit pipeline registers do not. ``NUM_BANKS`` is therefore 4, which
gives the 40 SRAMs and comes nearest the planned size: placement with scan,
taps aside, holds 70,279 cells (run P5), before the clock tree and hold
repair add theirs. The flop count is about 1,900 over the plan's 24,600,
mostly in the free lists (8,200 flops in 4 x 256 entries of 8 bits), the
three 1,024-bit admission stages and the egress FIFO's head register. The
floorplan stage derives the core from the netlist and the macros' LEF views;
the outline of the frozen RTL is given under RTL freeze.

Hold-fix buffers are held under 7% of the standard-cell area, and release
1.2 aims at 5.0%. Hold is fixed with the PDK's HB delay cells alone, HB1 to
HB3 in RVT and LVT: in RVT they give a fifth more delay for their area than
in LVT, and two to three times what a buffer gives. RVT serves hold cells
only. The hold area is budgeted by interface: SRAM inputs (about 4,900
pins), ingress inputs (1,100), transfers from ``clk_core`` to ``clk_mac`` and
scan shift. SLVT cells stay at or below 35% of cells, and LVT is the base
flavour.

Hold margins
~~~~~~~~~~~~

Hold is repaired twice: on global routes once the tree is built, and on
extracted wires after detailed routing. None is repaired on placement
estimates, which put the ``clk_core`` and ``clk_mac`` trees far enough apart
that 948 transfers between them lay under the margin at FF, against 84 on
global routes (run P23). Each repair pads only the ends that miss its
margin, and each margin is the spread between the flow's timer and the
sign-off command's, endpoint by endpoint on one routed layout, over the ends
within 30 ps of failing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Spread measured (flow less sign-off)
     - Margin
   * - Global routes
     - 0.3 to 0.9 ps on the mean at FF, standard deviation 1.8 to 2.9 ps (run
       P23's routed layout timed on global routes)
     - 1 ps
   * - Extracted wires
     - at most 4.0 ps at FF, 3.5 ps at SS and 4.0 ps at TT, in both modes
       (run P25)
     - 4 ps

On global routes the margin keeps only the mean, so what the first repair
pads extraction would still find short; the nearer ends are left to the
repair on extracted wires, whose margin covers the largest spread seen. Two
causes of spread were found and taken out before the margins were set. The
layout tool's extraction read 7.2% more wire capacitance than sign-off's
with the same rules, and counts only the adjacent layers around a wire now.
The locked port model drives each clock pin from a BUFx2, and the tree stage
moved the clock muxes 100 to 190 um from their pins, so that the pin's
driver took a 20 to 24 fF wire whose capacitance the two extractions read
6 to 8% apart; a strong buffer now stands at each functional clock pin. With
sign-off's own parasitics the flow's timer came within 3.1 ps of sign-off
at every end within 30 ps of failing (1.4 ps at FF), and loading both
corners in one session, as the flow does, moved the spread's figures by
under 0.1 ps against one corner a session.

The flow's timer takes the inputs of a gate that carry one signal as
switching together, and sign-off times each input alone. That reading
makes the flow the more cautious one, by up to 9.3 ps within 30 ps of
failing and 37.4 ps at worst (run P29), and so lies outside the hopeful
side that the margins cover; with each input alone, the flow's timer on
sign-off's parasitics came within -0.7 and +2.7 ps of sign-off at every end.
The repairs keep the cautious reading. The hand-off timing models are
written with each input alone, as the chip's sign-off will read the block.

RTL freeze
----------

The RTL is frozen at the commit that changed the read engine's issue-stage
clock-gate enable (34bbac6), the last change that the routed runs called
for. A later RTL change needs a reason from a timing or sign-off report, a
design review finding or a failing test, named in its commit message.

Synthesis of the frozen RTL at the slow corner (run P7) gives 62,283
standard cells of 13,224.1 um\ :sup:`2` and the 40 macros of 49,252.6
um\ :sup:`2`, with 5,891 taps of 171.8 um\ :sup:`2` added by the floorplan.
At 66% starting utilization (cells, taps and macros over the core) and a
ratio near 3:2 the floorplan stage of run P7 derives this outline:

.. list-table::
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

The core's ratio is 1.513:1 and its utilization 65.96%. The core is inset
2.16 um from the die on every side. The floorplan stage sizes the core from
the synthesized area at 66%, in whole sites (0.054 um) and rows (0.27 um),
so it differs from the estimate of 378.5 x 253 um under Floorplan.

Verification
------------

The self-checking testbench drives the ports alone and checks the egress
stream, the counters and the registers against the interface
specification. The sign-off command runs it in Verilator together with its
coverage and mutant checks, and the project's four-state simulator runs the
same bench. This section records what those checks leave open and why.

Mutants that no test catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants of the sign-off command's default draw survive the bench.
None of them can change a port in a run of the bench's length.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no run catches it
   * - 20
     - clock inverted at the clock gate of free-list entry 163 of bank 3
     - The gate then opens on the falling edge of the spill cycle instead
       of the next rising edge, and the entry stores the same value half a
       cycle early, because ``top_index`` changes only on rising edges. The
       entry is read only through ``top_index``, which is not loaded from
       the stack in a spill cycle, so no rising edge sees the early value.
       A simulation without delays cannot tell the two apart. In silicon
       the change is a timing fault, which timing analysis of the netlist
       would show.
   * - 29
     - bit 27 of the ``TRIM2`` snapshot stuck at 0
     - The counter starts at 0 after a ``clk_core`` reset and counts one
       trimmed packet of class 2 at most in each ``clk_core`` cycle, so bit
       27 is first set after 2\ :sup:`27` packets, about 96 ms of traffic.
       In the sign-off command's mutant runs Verilator simulates about
       6.7 us a second (9,400 ``clk_core`` cycles), which puts that count
       near four hours. No register presets a
       counter, and the bench reaches the design through its ports alone.
   * - 109
     - ``link_read_valid`` not cleared by the ``clk_core`` reset
     - The reset synchronizer holds the reset for at least two
       ``clk_core`` edges, however short the pulse on ``rst_core_n``. The
       first edge may leave a link read planned before the reset, while it
       clears the link queues, ``link_write_valid`` and every other read
       command. The second edge clears ``link_read_valid`` through
       ``buffer_init``, which the first one set, and clears the link result
       select and ``forward_hit``. The stray read only reads a link macro,
       and its data is selected by nothing.

Mutant 29 does change the ports, only too late for any run of the bench,
and no proof applies to it. A unit test of ``es_counters`` (``make
unit-tests``) preloads every counter below each carry and below its wrap by
a deposit in the testbench, which is a device of the unit test and not a
function of the block, and checks the snapshot of each count. It fails on a
copy of the RTL with mutant 29's change, and the own checks run that copy. A
unit test of ``es_read_engine`` asserts a two-edge ``clk_core`` reset in the
cycle of a planned link read and wants no command from the first reset edge
on. It fails on a copy with mutant 109's change, which the own checks run
too. Neither test counts in the sign-off command's mutant check, which
takes the top-level bench alone, so both mutants still survive there. A
top-level run that watched the link macros' pins from the first edge of a
``clk_core`` reset caught mutant 109, but the sign-off command's design
check refuses a bench that reaches inside the design, and a pin check
written into the macro model for the bench to read would pass that rule
only by another route, so the bench keeps to the ports. For mutant 20 the equivalence checker, run on a copy of
``es_free_list`` with the clock of entry 163 inverted, reports the clock pin
of that entry as a difference, because it compares the clock of every
register, so the argument above stands without a proof. No proof was run
for mutant 109, because the checker compares the link macros at their pins,
where the stray read in the reset cycle shows.

Branches that coverage does not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two branches of the RTL are not reached by any run of the bench.

The else branch of the admission tracker (``es_admission.sv``, the
``else if (active)`` of the tracker registers) holds the registers when
neither the reset nor ``active`` is true. Those registers are clocked
through a clock gate whose enable is ``active`` or the reset, so in
functional mode the gate is closed in exactly the cycles that would take
that branch. Only ``scan_en``, which opens every gate in scan shift, lets
the branch run. The equivalence checker proves this (``make
branch-proofs``). A copy of ``es_admission`` in which the tracker loads
whenever it is clocked is equal to the RTL at the module's ports with
``scan_en`` held at 0, and the same job with ``scan_en`` free fails with a
difference. The proof shows that the branch changes nothing at the ports
in functional mode, and the clock gate's enable shows that it is not
taken.

The then arm of the link queue's forward data (``es_link_queue.sv``,
``second_hit ? second_data : first_data``) takes the queue's second entry.
The second entry fills only when link writes to one bank fall in three
cycles in a row around two link reads of that bank, and it drains in the
next cycle, which has no read. A second entry that stays into a slot needs a
write in the cycle before that slot, which raises ``full`` and holds back
every link read of the slot. So ``forward_hit`` never rests on the second
entry, and the arm's value is never used. The arm can still be taken in a
cycle without a read, when the link read index happens to equal the second
entry's index. A probe build of the twelve bench runs, apart from the
bench, saw the second entry valid twice, both times in a cycle without a
link read and with other indices. The equivalence checker did not decide a
copy without the arm against the RTL at the ports of ``es_buffer`` (no
relation between the two designs' forward data registers found in 826 s),
since those registers do differ while they are not selected.
