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
   kind buffer                  171       188     +17            +1.7
   kind clock_gate             1116      1120      +4            +1.0
   kind flop                  26524     26610     +86           +25.2
   kind inverter              13868     13237    -631           -27.3
   kind logic                 20602     21431    +829           +71.0
   total                      62323     62628    +305           +71.7

The change's registers are 86 flops: the waiting count (10), the lost
counter (32), its snapshot (32) and twelve event registers, which take the
events, the first beats in the push stages and the snapshot one and two
cycles late beside the arithmetic, with four clock gates. The other kinds
move by hundreds of cells both ways because synthesis maps the whole design
afresh; the net growth is 305 cells.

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
     - 734
     - The change's logic synthesized alone from the same module by the
       block's libraries is 445 cells (86 flops, 4 clock gates), and each
       clock gate drives its flops through one buffer, as the counters'
       gates do: 449. Hold cells: 120 new timing ends (86 flops and the
       34 response registers whose next state changes), two HB cells each,
       the ingress ends' rate in release 1.2 (1.98 a padded end), 240.
       Buffers and sizing on the change's own nets, a tenth of its cells,
       45. Fill is taken out and laid again, and is excepted.
   * - ``nets_rerouted``
     - 2,200
     - About 450 new nets (the change's cells' outputs and scan hops) and
       about 100 released nets that the change joins (17 register outputs,
       34 response next-state nets, a scan hop, up to 40 buffer-tree nets
       of the resets, scan enable and address, and up to four clock-tree
       nets), 550 in all, each with three neighbours that the incremental
       router may move.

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
