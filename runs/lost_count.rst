Engineering change lost_count (release 1.3)
===========================================

The change adds ``LOST`` at 0x144, the packets lost at link errors
(interface specification, Lost packets), to release 1.2's routed layout
(run P29, commit 1eee137). The RTL and bench stay as released;
``eco/lost_count.patch`` is applied to copies of both in
``build/eco/lost_count/``. ``eco/lost_count.tcl`` adds the change's cells to
a copy of the rebuilt ``5_final.odb``, once ``make`` has found the rebuilt
routed DEF's SHA-256 equal to release 1.2's.

Patched synthesis
-----------------

The block's own synthesis script on the patched copy, against release
1.2's synthesis, which is run P7's (the RTL, constraints and script are
unchanged since commit 91910ab), from ``make eco-synth``:

.. code-block:: text

   group                       base   changed   added  area added um2
   kind buffer                  171        97     -74            -6.3
   kind clock_gate             1116      1120      +4            +1.0
   kind flop                  26524     26612     +88           +25.7
   kind inverter              13868     13793     -75            -3.1
   kind logic                 20602     20852    +250           +28.6
   total                      62323     62516    +193           +46.0

The change's registers are 88 flops: the waiting count (10), the lost
counter (32), its snapshot (32) and fourteen event registers, which take
the events and the first beats in the push stages one cycle late, and the
error and the snapshot two cycles late, beside the arithmetic; with four
clock gates. The other kinds move both ways because synthesis maps the
whole design afresh (SLVT cells +471, LVT -278); the net growth is 193
cells.

Goals
-----

The change's own goals were set from the figures above before its first
sign-off run, and are not loosened after it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - Every released cell is locked while the change's cells are
       legalized and while the repair places its cells.
   * - ``cells_added``
     - 739
     - The change's logic synthesized alone from the same module by the
       block's libraries is 423 cells (88 flops, 4 clock gates). Each clock
       gate drives its flops through one buffer, as the counters' gates do,
       and takes its clock through a tap buffer; each of the 17 released
       registers that the change reads and the two reset synchronizer
       outputs drive it through a buffer beside them: 450. Hold cells: 122
       new timing ends (88 flops and the 34 response registers whose next
       state changes), two HB cells each, the ingress ends' rate in release
       1.2 (1.98 a padded end), 244. Sizing and repair cells on the change's
       own nets, a tenth of its cells, 45. Fill is taken out and laid
       again, and is excepted.
   * - ``nets_rerouted``
     - 2,280
     - About 470 new nets (the change's cells' outputs, taps and scan hops)
       and about 100 released nets that the change joins (19 register and
       reset outputs, 34 response next-state nets, a scan hop, up to 40
       buffer-tree nets of scan enable and the address, and four clock-tree
       nets), 570 in all, each with three neighbours that the incremental
       router may move.

The bounds were first set for an earlier form of the change's logic and
derived again, before any sign-off run of the change had judged them, each
time the logic changed (the layout trials below).

Layout trials
-------------

Four trials of ``eco/lost_count.tcl`` on the rebuilt release 1.2 database,
each judged on the flow's extraction and, for the clock, by the clock
report, led to the script as committed.

- The change's logic, synthesized first for the clk_core period alone with
  the arithmetic fed straight from the admission, the read engine and the
  snapshot synchronizer, missed setup by 235 ps once spread between those
  units (a 17-level path from ``slice_push``, 850 ps from the register's
  output to the waiting count). The events are now registered beside the
  arithmetic and the logic is synthesized for a 564 ps clock. The routed
  repair then closed setup at +30.4 ps.
- All four clock gates hung on one leaf net of the ``clk_core`` tree, whose
  other registers came out 6 ps later at SS; 32 of them left the register
  window (+28.8 ps against the window's +25) and the skew rose to 60.9 ps.
  Gates now hang one to a net, on nets that drive tree buffers alone.
- With the logic registered, the change's wires loaded the read engine's
  registers, and a released path to a clock-gate enable missed setup by
  28.7 ps, which the repair could not mend with the released cells held at
  their size. Each released register that the change reads now drives it
  through a buffer of its own beside the register, and setup closed at
  +21.1 ps on the flow's extraction.
- On trunk nets the gates' own wires still moved 23 registers below them
  3 ps later at SS, out of the window by 0.7 ps. Each gate now takes its
  clock from a tap buffer beside its host net's driver. The clock report
  then passed at SS, TT and FF, with the clk_core skew at 55.9 ps at SS
  against release 1.2's 57.0, and setup closed at +20.9 ps.
- That layout had left every new flop's functional output undriven: the
  scan stitch gave each flop's QN pin a net of its own. Sign-off's structure
  check found 86 undriven pins, and the script now chains the flops through
  their QN nets and checks that every input of the change has one driver.
  With the lost counter's feedback timed again, its 32-bit addition
  (waiting packets plus the counter, from the event registers) missed setup
  by 399 ps, and the change's 90 reset pins on the reset synchronizer's own
  net slowed the released clk_mac paths from reset by 30 ps (-17.0 ps). The
  error and the snapshot are now taken two cycles late, so that the
  addition reads registers alone, the logic is synthesized for a 414 ps
  clock, and the reset outputs drive the change through buffers of their
  own.

Run P30
-------

Run P30 is the change's layout on the rebuilt release 1.2 database (commit
0d930c6), with ``make eco-checks`` and the change's sign-off configuration.
The layout script added 463 cells (423 of the change's logic, 19 register
and reset taps, four clock-gate buffers and four clock taps, 13 HB hold
cells) and left setup at +24.8 ps and hold at the 4 ps margin on its own
extraction. No released cell moved, changed size or was removed, and the
repair added no buffer.

.. code-block:: text

   scan: 88 flops into chain 31 ahead of u_core_config_sync.config_data\[125\]$_DFF_P_, 445 flops
   cells added to the released design: 463
   sha256: PASS, build/layout/egress_shaper.def is release 1.2's
   clock report: PASS
   scan_shift: PASS, 32 of 32 chains, four-state, 1018 cycles, 12 s
   hold buffers: PASS, 294.4 um2 is 1.93% of the standard-cell area, under 7% (1065.3 um2)
   cell mix: PASS, SLVT is 9.56% of the standard cells, at most 35%
   liberty timing: PASS, every port figure of egress_shaper_*.lib is at most 5 ps optimistic and 5 ps pessimistic against flat timing   (each of the six)
   xcheck: PASS, 969 clk_core cycles with every control output known
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...      (patched synthesis against the patched RTL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...     (the change's netlist against the patched synthesis)
   own checks: PASS, every check failed on its bad input

The change's sign-off configuration ran whole at commit 0d930c6 until its
frozen check failed on its except for fill, which matched no change; lock,
size, structure, bench, crossings, design, equiv, coverage, rtl, grid and
placement had passed. At 4c058b8, without that except, the remaining checks
ran with ``--only``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed     (27 of 30 caught, 19 of 20 in control logic)
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: cells_added=463 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1591 power_mw=359.1

Goals and record failed in that partial run only for want of the bench's
figures and of a record row for the change, which the record run writes.
Mutant 29 (the count of first beats entering the egress FIFO stuck at 0)
survives: a first beat that leaves the slice stage and is not in the egress
FIFO a cycle later is subtracted as discarded, so a started beat is
subtracted either way, and the input is redundant. This was worked by hand;
the mutant check's proof did not decide it. The other survivors (21, 31 and
110) are the release's own classes: a clock inverted at a free-list gate,
an upper counter bit and a reset of a link read that no port shows.

Clock report before (release 1.2, rebuilt) and after (P30):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``clk_core`` mean (ps)
     - 334.2
     - 334.6
     - 250.7
     - 250.9
     - 203.8
     - 204.1
   * - ``clk_core`` earliest, latest (ps)
     - 300.4, 357.4
     - 302.0, 357.5
     - 224.0, 270.1
     - 225.0, 270.1
     - 181.8, 224.1
     - 182.2, 224.2
   * - ``clk_core`` skew (ps, limit 60)
     - 57.0
     - 55.5
     - 46.1
     - 45.2
     - 42.3
     - 42.0
   * - SRAM clock pins ahead of the mean (ps)
     - 15.9 to 33.8
     - 15.6 to 32.6
     - 11.3 to 26.7
     - 11.3 to 26.0
     - 7.7 to 22.0
     - 7.7 to 21.9
   * - ``clk_mac`` latest (ps, limit 380)
     - 377.1
     - 377.5
     - 285.3
     - 285.6
     - 235.9
     - 236.1
   * - ``clk_core`` to ``clk_mac`` means (ps, limit 20)
     - 17.0
     - 16.7
     - 12.0
     - 11.8
     - 10.4
     - 10.3

Run P31 (release 1.3)
---------------------

Run P31 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 9d57dc0 into an empty build folder, with the locked
limits beside it, on 15 cores with the flow at four threads, from 01:58 to
04:02. It rebuilt release 1.2's layout (routed DEF SHA-256 8a2d7fa9c417,
release 1.2's), ran the block's own checks and sign-off, built and checked
the change beside them, and ran the change's sign-off. The change's routed
DEF is byte for byte P30's (SHA-256 997e954bbbd9). Both sign-off runs
passed:

.. code-block:: text

   SIGNOFF PASS egress_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS egress_shaper_lost_count: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=463 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1591 (goals: 0, at most 739, at most 2,280)

Every own check of the block and of the change passed, but for one: the
block's views check failed its own bad-input test, whose liberty check
ended with exit 2 where exit 1 is asked for, and ``make signoff`` ended
with exit 1 (``signoff: failed: views-check``). The block's and the
change's views checks ran side by side for the first time in P31 and
shared one scratch folder, which the change's test emptied under the
block's. Commit 5bce81d gives each build's test a folder of its own, and
``make views-check`` on P31's build at that commit then passed, both bad
views failing as they must. The
record that P31 wrote (``runs/signoff.csv``) holds the block's figures
unchanged and the change's.

Hold-fix cells, ``make hold-report`` on the change: 3,870 cells, 294.4
um\ :sup:`2`, 1.93% of 15,217.9 um\ :sup:`2` of standard cells (release 1.2:
3,857 cells, 293.7 um\ :sup:`2`, 1.94% of 15,150.5), under the 7% bar and
the 5.0% aim. Power on the workload at TT is 359.1 mW on both, 302.0 mW of
it in the SRAMs. The cells after routing are 81,631 against 81,168.

Worst slack by clock, mode and corner on sign-off's extraction, release
1.2's layout and release 1.3's, both from P31 (``scripts/slack_table.py``
on the two sign-off folders):


Released paths lost up to 5.9 ps of setup (``clk_mac`` at FF, from +321.5
to +315.6 ps), the worst ``clk_core`` hold end at SS gained 6.3 ps, and
every slack that release 1.2 meets is met. The causes of these moves were
not traced. The clock report of P31's change is P30's (same DEF).

Release run
~~~~~~~~~~~

``signoff run signoff/egress_shaper_lost_count.toml --release --out
build/signoff/release_lost_count`` on P31's build, in its checkout brought
to commit 5bce81d with P31's record, from 04:02 to 04:58:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 551 s
   PASS  slack        45 of 45 items passed, 597 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  routing      5 of 5 items passed, 1974 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=15218 wire_length_um=1.6361e+06 power_mw=359.1 period_ns=0.714 setup_slack_ns=0.028568 hold_slack_ns=0.002575 ...
   SIGNOFF PASS egress_shaper_lost_count: 30 passed; not applicable: antenna, rebuilt, levels, faults

The block configuration's release run on the same build and checkout,
``--out build/signoff/release``, from 04:59 to 05:53:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS egress_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

