Release 1.4: five RTL faults mended and laid out anew (runs P32 to P34)
=======================================================================

Release 1.3 was release 1.2's layout with the engineering change
``lost_count``. Five faults of its RTL were then found: a packet starting on
an idle egress paused after its first beat, the assertion of each fast
reset entered the other fast domain's logic unsynchronized, APB writes took
effect one ``pclk`` cycle before the access completed, the ingress took a
beat at the first ``clk_core`` edge of a reset, and the used-cell count read
1,024 during the buffer initialisation. Commit ec6a0a5 takes the change's
patch into ``rtl/`` and ``tb/``, commit c0fae30 mends the five faults, and
release 1.4 is a new layout of that RTL by the unchanged flow.

Layout change or new run
------------------------

The mends reach fifteen modules in all four clock domains: new
synchronizers in ``clk_mac``, ``clk_core`` and ``pclk``, a new register
that clears both sides of the egress FIFO, new next-state logic for the
APB write commit, the egress start, the configuration load, the snapshot
registers and the occupancy filter, and a new output term on
``in_ready``. As an engineering change on release 1.3's database this
would mean new registers and new logic in front of some hundred released
registers spread over the die, each cloned through the layout script as
``lost_count``'s 88 flops were, while the flow lays the whole block out from
the RTL in about 20 minutes at four threads with the same floorplan script,
the same outline and the same pins. The block was therefore laid out
anew. The change's patch, its layout script and its configuration stay in
``eco/`` and ``signoff/`` outside the build and CI, and run at commit
34a5708.

The faults and their tests
--------------------------

Each fault has a test in the testbench, appended to one of its twelve
runs, since the sign-off command allows no more than twelve. Each test was
run on the RTL of release 1.3 (commit ec6a0a5, with the testbench of
commit 5cca05e) and on the mended RTL (commit 5cca05e), at four banks in
its run and at two banks alone (``+define+ES_NUM_BANKS=2``).

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Fault
     - Test (run)
     - Release 1.3
     - Mended
   * - 1
     - ``egress_gap`` (``shaper,egress_gap``)
     - FAIL, 8 of 16 packets paused after beat 1 (both bank counts)
     - pass, at four and two banks
   * - 2
     - ``reset_core_split``, ``reset_mac_split`` (``make reset-split``)
     - FAIL, no truncated trailer and an ``out_sop`` inside an open
       packet; a cell returned twice, OCCUPANCY 0x7ff with an empty buffer
       and packet data overwritten
     - pass
   * - 3
     - ``config_timing`` (``apb,...``), ``reset_apb_access``
       (``reset_apb,...``)
     - FAIL, heads accepted 3.7 to 11.7 ``clk_core`` cycles before the
       completing edge trimmed to the new snap length; ADMIT0 0 after a
       cut SNAPSHOT write where 40, 60 and 80 packets were sent
     - pass, at four and two banks
   * - 4
     - ``reset_core_ingress`` (``reset_core,...``)
     - FAIL, ``in_ready`` high at the first edge of the reset, and the
       packet whose head was offered there never sent
     - pass, at four and two banks
   * - 5
     - ``reset_core_init`` (``fill,reset_core_init``)
     - FAIL, the 1,000-byte packet trimmed to 128 bytes in all six rounds,
       OCCUPANCY 0x400 after both resets (0x200 at two banks)
     - pass, at four and two banks

Lines from the runs on release 1.3's RTL:

.. code-block:: text

   ERROR at 19418.658 ns: packet 287 paused: out_valid low after beat 1 while out_ready is high
   ERROR at 21849.221 ns: egress_gap: 8 of 16 packets paused inside the packet
   ERROR at 22914.509 ns: config_timing: a head accepted 11.7 clk_core cycles before the completing pclk edge left trimmed to 128 bytes
   ERROR at 19264.830 ns: counter ADMIT of class 0 reads 0 (0 taken before by a clear), the egress shows 40
   ERROR at 51183.090 ns: in_ready is high at the first clk_core edge after rst_core_n was asserted (in_valid 1, in_sop 1)
   ERROR at 51834.365 ns: reset_core_ingress round 0: the packet whose head was offered at the first clk_core edge of the reset (timestamp 0000014cbb5b16b6) was not sent
   ERROR at 24460.926 ns: packet 1222 (port 0, class 0, 1000 bytes, snap 128, verdict 0): 128 bytes sent, trimmed flag 1
   ERROR at 31864.830 ns: OCCUPANCY reads 00000400 in the first snapshot after rst_core_n (3 ns) with no traffic, expected 0
   ERROR at 951.762 ns: out_sop while an egress packet is open
   ERROR at 1398.833 ns: reset_core_split round 0: the packet on the egress at rst_core_n did not end with a truncated trailer
   ERROR at 826.098 ns: packet 3: data differs from the ingress (891 bytes compared)

On the mended RTL ``make bench`` passed all twelve runs, and ``config_timing``
found 74 heads before the completing edge whole and the 83 heads later than
four ``clk_core`` cycles after it trimmed. Every other test passed on both
RTLs, ``reset_core`` and ``reset_core_chain`` included, whose checks now
take ``rst_core_n`` at the egress two ``clk_mac`` edges after its assertion
(below).

Fault 2 cannot be shown by a simulation without delays, in which every
flop sees a reset at the same edge. ``make reset-split`` emulates the split
instead: it asserts the reset a few picoseconds from an edge and holds the
flops that the reset's asynchronous assertion reaches in the other domain
at their values from before that edge, as if the reset reached them after
it. On release 1.3 those are the trailer merge's truncation request (the
``rst_core_n`` case) and the read engine's cell state (the ``rst_mac_n``
case). On the mended RTL they are the first stage of the ``clk_mac``
synchronizer of ``rst_core_n`` and the ``clk_mac`` register that clears the
egress FIFO. The emulation leaves out real wire and clock-tree delays,
every other pair of flops that could split at the same edge, and
metastability; no simulation of the netlist with delays was run. The
hierarchical names differ between the two RTLs, so the runs are a build of
their own (``ES_SPLIT_EMULATION``, with ``ES_SPLIT_RELEASE_1_3`` for release
1.3's names); the sign-off command's bench may not reach inside the
design.

The mends
---------

Fault 1. The trailer merge starts a packet of more than one beat only once
an entry waits behind the egress FIFO's head, which a ``clk_mac`` register
(``head_more``) gives. The second cell of an idle start, which the read
engine reads a slot late, is then in hand, and the single-beat latency is
unchanged (15 cycles in the testbench). The interface specification,
Shaping, now states the one skipped read slot that this beat absorbs within
a packet.

Fault 2. ``rst_core_n`` is captured in ``clk_mac`` by a reset synchronizer
of its own, as the fast resets already were in ``pclk`` and ``rst_apb_n`` in
the fast domains, and every capture passes a second two-flop synchronizer
without reset, so another domain sees the reset only at its own edges. One
``clk_mac`` register, set by either fast reset, clears both pointers of the
egress FIFO and holds the read engine, so the read engine no longer reads
``rst_mac_n``. The configuration load enable comes from registers alone;
the APB images reset one ``pclk`` cycle into an APB reset, so that an image
loaded by a fast end that has not yet seen the reset is still held; and
the snapshot registers clear when the configuration first arrives after a
``clk_core`` reset, so that no read sees them change. A foreign reset now
acts within three edges of the receiving clock, so the egress takes
``rst_core_n`` two or three ``clk_mac`` edges after its assertion and sends
what the egress FIFO holds until then; the interface specification,
Resets, says so, and the testbench's ``rst_core_n`` checks take the reset at
the egress at the second ``clk_mac`` edge. No minimum pulse width is needed.

Fault 3. A write commits at the edge that completes the access
(``apb_psel``, ``apb_penable`` and ``apb_pready``), and only if the
registered response carries no error. A new value is in use at most four
cycles of the receiving clock after that edge.

Fault 4. ``in_ready`` is the ready register gated by the asserted
``clk_core`` reset, as ``apb_pready`` is gated by the APB reset.

Fault 5. The occupancy filter's input and ``OCCUPANCY`` take 0 used cells
while the buffer is initialised, after a reset or a link error.

Runs
----

Run P32 laid out the RTL of commit ec6a0a5 (release 1.3's RTL taken as
source, before the mends) with the flow of release 1.3, to the routed
database, for comparison. The flow's timer read setup at SS +35.1 ps on
``clk_core`` and +33.9 ps on ``clk_mac``, hold at FF +4.1 ps, and the
router left no violation.

Run P33 was ``make signoff`` without record on the working build of the
mended RTL (commit e908e95). Every own check passed, the clock report too,
and the sign-off command ended:

.. code-block:: text

   ERROR ir           1 of 2 items passed
           error drop/VSS: power.sources: ['M9', 381.16, 19.0] lies on no wire of VSS
   FAIL  goals        3 of 4 items passed
           fail die_area_um2: 97911 (at most 97722)
   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 946, recorded as 940 (within 0.02)
           fail synth_cells: 63576, recorded as 62283 (within 1.25e+03)
   SIGNOFF FAIL egress_shaper (not signed off): 26 passed; failed: ir, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan stage derived the outline from the synthesized area, and the
mended RTL's 0.5% more area put the core one height step (2.16 um) taller,
so the die missed its goal and the bump points, placed on release 1.2's
straps, missed the new ones. Commit 2d886d9 keeps release 1.2's outline
(core 379.080 x 250.560 um); the derivation is still printed, 376.596 x
252.720 um, and the starting utilization is 66.14% (66% +-1.5 points). The
record rows are release 1.2's and are written again by the record run of
the new RTL.

Run P34 was the first record run, from a clean checkout of commit
2d886d9. The flow's timer read setup +36.1 and +36.0 ps at SS and hold
+4.1 ps at FF, but the clock report failed:

.. code-block:: text

   MISS clk_core ff macro clock pin u_buffer.u_packet_memory.g_slice[3].u_slice.g_bank[0].u_sram.u_macro/clk 4.8 ps ahead of the mean, not 5 to 35
   clock report: FAIL, 1 misses

The clock stage had read that pin 9.7 ps ahead at FF, under its 12 ps
trigger, and undone the move of its tap up one net, which overshot at SS.
The run was stopped there. Two trials on P34's routed database were
rejected: taking every short pin up one to three nets and keeping the best
(29 taps moved, the moves delaying the registers below them, so that later
pins read short in turn), and moving up with the tap and buffer slowed
(8 moved; ``clk_core`` skew 60.4 ps at SS, five registers outside the
window and one SRAM pin 35.3 ps ahead). Commit ccc75ee instead takes a
short pin's buffer, then its tap, at the faster flavour (both were already
SLVT) and then at twice the drive (BUFx6f to BUFx12f), where the row has
room within 24 sites, so that no other cell moves. On P34's database that
grew six cells and the clock report passed, with SRAM pins 6.6 to 22.8 ps
ahead of the mean at FF and ``clk_core`` skew 59.5 ps at SS.

Run P35 (release 1.4)
~~~~~~~~~~~~~~~~~~~~~

Run P35 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit ccc75ee with the locked limits beside it, into an empty build
folder, on 15 cores with the flow at four threads, from 21:22 to 22:41. It
ended with exit 0. Its routed DEF is byte for byte that of the trial on
P34's database, from which the pictures in ``runs/`` were drawn.

.. code-block:: text

   floorplan derivation ... core derived 376.596 x 252.720 um
     core 379.080 x 250.560 um (1.513:1), 94982.3 um2, 66.14% at the start
   sram taps moved up: 2, cells taken to a faster flavour: 0, buffers grown: 6, cells taken to a slower flavour: 5
   xcheck: PASS, 969 clk_core cycles with every control output known
   clock report: PASS
   scan_shift: PASS, 32 of 32 chains, four-state, 1018 cycles, 13 s
   hold buffers: PASS, 295.8 um2 is 1.94% of the standard-cell area, under 7% (1068.9 um2)
   cell mix: PASS, SLVT is 9.84% of the standard cells, at most 35%
   routing check: PASS, no router violation and no unrouted net
   own checks: PASS, every check failed on its bad input
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...        (placed against the RTL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...       (routed against placed)
   lef pins: PASS, 2367 signal pins on their sides and layers within 0.001 um, 2 supply pins with their M8 and M9 straps, M1 to M7 blocked
   liberty timing: PASS, every port figure of egress_shaper_*.lib is at most 5 ps optimistic and 5 ps pessimistic against flat timing   (each of the six)
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  goals        4 of 4 items passed
   figures: ... synth_cells=63576 die_area_um2=97721 core_area_um2=94982 cell_area_um2=15271 wire_length_um=1.6276e+06 power_mw=358.84 ... setup_slack_ns=0.03584 hold_slack_ns=0.002136 ...
   SIGNOFF PASS egress_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack on the sign-off command's extraction, worst endpoint of each clock:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode, clock
     - P31 (release 1.3), SS / TT / FF
     - P35 (release 1.4), SS / TT / FF
   * - setup
     - ``func``, ``clk_core``
     - +28.6 at SS
     - +35.8 / +141.0 / +185.4
   * - setup
     - ``func``, ``clk_mac``
     - +58.1 at SS
     - +37.8 / +227.4 / +321.6
   * - setup
     - ``shift``, ``scan_clk``
     - +483.3 at SS
     - +493.9 / +628.5 / +704.5
   * - hold
     - ``func``, worst clock
     - +11.5 / +7.0 / +2.6
     - +9.2 / +8.0 / +2.9
   * - hold
     - ``shift``, ``scan_clk``
     - +12.2 / +7.0 / +2.6
     - +5.4 / +8.0 / +2.1

The worst ``func`` output setup is now the reset path to ``in_ready``
(+122.1 ps at SS, from the ``clk_core`` reset synchronizer), which the
functional constraints bound like the reset inputs. The clock report gives
``clk_core`` skew 59.5 / 49.4 / 43.3 ps at SS / TT / FF (limit 60), SRAM
clock pins 11.7 to 34.9 ps ahead of the mean at SS and 6.6 to 22.8 ps at FF
(window 5 to 35), and ``clk_mac`` 6.6 ps after ``clk_core`` at SS.

The mutant check caught 26 of 30 (86.7%, bar 85%) and 19 of 20 control
mutants. The survivors are 17 (the reset pin inverted at the scan bypass of
a reset synchronizer, which only scan mode selects), 21 (an inverted clock
at one free-list entry's gate, which stores the same value half a cycle
early), 29 (``lost_count``'s count of first beats entering the egress FIFO
stuck at 0, argued redundant in release 1.3's record) and 31 and 110 (the
upper bits of a trim counter and a ``clk_core`` reset that keeps
``link_read_valid``), which the unit tests catch. Coverage is 100% of
lines and 99.4% of branches, the two branches of release 1.2.

The release run on P35's build with its record, from 22:44 to 23:38 beside
a local CI run, ended ``SIGNOFF PASS egress_shaper: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (goals 4 of 4, record
18 of 18). The local CI run from a fresh clone of ccc75ee took 1,771 s and
ended with exit 2 on one own check's bad-input test, whose pass needs a
diagnosis line that the equivalence checker left out under that load.

Not run: a simulation of the netlist with delays for fault 2, and a comparison of P35's pins with
release 1.2's routed DEF (the outline, the pin script and the pin count
are the same).
