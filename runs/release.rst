Sign-off and release runs on run P16
====================================

Run P16 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit 54a6d37 into an empty build folder, on 15 cores. The flow ran at
four threads, synthesis to the routed database in 9 minutes and the GDS
in 2 more, and its layout is the same as run P13's: the tree stage printed the same branch
spread and alignment, and the clock report gave the same figures. The own
checks and the views took 15 minutes, and the sign-off command's whole run
49 minutes (2,928 s). The release run followed on the same build.

Own checks
----------

.. code-block:: text

   floorplan checks passed
   clock report: FAIL, 5 misses
     MISS clk_core ss skew 72.2 ps over 60
     MISS clk_core ss 479 registers outside 40 ps before to 20 ps after the mean
     MISS ss clk_core and pclk means 20.9 ps apart, over 20
     MISS clk_core tt 71 registers outside 40 ps before to 20 ps after the mean
     MISS clk_core ff 16 registers outside 40 ps before to 20 ps after the mean
   scan_shift: PASS, 32 of 32 chains, four-state, 1016 cycles, 10 s
   hold buffers: PASS, 749.1 um2 is 4.80% of the standard-cell area, under 7% (1093.0 um2)
   cell mix: PASS, SLVT is 13.20% of the standard cells, at most 35%
   xcheck: PASS, 969 clk_core cycles with every control output known
   own checks: PASS, every check failed on its bad input
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...        (placed against the RTL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...       (routed against placed)
   lef pins: PASS, 2367 signal pins on their sides and layers within 0.001 um, 2 supply pins with their M8 and M9 straps, M1 to M7 blocked
   liberty timing: PASS, every port figure of egress_shaper_ss.lib is at most 5 ps optimistic and 15 ps pessimistic against flat timing
   (the same for the TT and FF models and the three shift models)
   own checks: PASS, every check failed on its bad input                         (the views)
   signoff: failed: clock-report

Clock report on P16
-------------------

.. list-table:: Project's clock report, routed DEF extracted afresh, ps
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean / latest / skew
     - Registers of the mean
     - SRAM lead
     - Port registers
     - ``clk_mac`` mean / skew
     - pclk mean
   * - SS
     - 312.7 / 348.7 / 72.2
     - -17.0 to +36.0
     - 18.1 to 36.2
     - -12.1 to +14.5
     - 315.5 / 34.0
     - 291.9
   * - TT
     - 232.7 / 257.6 / 50.7
     - -12.6 to +24.9
     - 13.5 to 25.7
     - -8.4 to +10.8
     - 234.5 / 30.4
     - 213.9
   * - FF
     - 188.2 / 209.7 / 43.4
     - -10.2 to +21.5
     - 10.3 to 21.9
     - -8.5 to +9.8
     - 190.7 / 28.5
     - 171.9

Sign-off command's whole run
----------------------------

.. code-block:: text

   PASS  bench        18 of 18 items passed, 84 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 527 s
   PASS  mutants      2 of 2 items passed, 537 s
   PASS  slack        45 of 45 items passed, 801 s
   PASS  power        5 of 5 items passed, 868 s
   PASS  gatesim      24 of 24 items passed, 877 s
   PASS  ir           2 of 2 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 1254 s
           note: the deck ran on 203 of the die's 1014 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 1583 s
   PASS  clocks       16 of 16 items passed, 2926 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egress_shaper: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   setup/func/SS   0.020453 ns (at least 0), u_buffer.u_packet_memory.g_link[1].u_sram.u_macro/rd_out[10] to u_buffer.u_read_engine.u_cg_info_hold.u_icg/ENA
   hold/func/SS    0.014498 ns (at least 0)
   hold/func/TT    0.010202 ns (at least 0)
   hold/func/FF    0.006331 ns (at least 0), u_buffer.u_packet_memory.g_slice[3].u_slice.read_data[84]$_DFF_P_/QN to ...read_data[81]$_DFF_P_/SI
   setup/shift/SS  1.7259 ns (at least 0)
   hold/shift/SS   0.012855 ns (at least 0), scan_in[13] to u_egress.u_fifo.g_e...
   hold/shift/FF   0.006331 ns (at least 0)
   drop/VDD        1.9483 % (at most 2), 13.6 mV at u_buffer.u_packet_memory.g_link[3].u_sram.u_macro
   drop/VSS        1.9299 % (at most 2), 13.5 mV at u_buffer.u_packet_memory.g_link[2].u_sram.u_macro
   total           359.9 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk_core  0.014519 ns (at most 0.0357)
   slew/func/TT    33.861 ps (at most 60)

Against P8, setup at SS fell from +42.1 to +20.5 ps, on the path from the
link macro's read data to the read engine's issue-stage clock gate, and
fast-corner hold rose from +0.2 to +6.3 ps in both modes. The sign-off
command's own ``clk_core`` port skew item (14.5 ps against 35.7) and its
clock slew pass; its skew figure over all clocks, 95.8 ps, is not a limit
there. The lock check was not applicable, because the checkout lay where
the locked limits were not beside it; the release run below had them and
passed it.

Release run
-----------

``signoff run signoff/egress_shaper.toml --release --out
build/signoff/release`` in the same checkout, with the locked limits beside
it this time, took 44 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 615 s
   PASS  routing      5 of 5 items passed, 1616 s
   PASS  sdc          23 of 23 items passed, 2637 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.020453 hold_slack_ns=0.006331 ...
   SIGNOFF PASS egress_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars cover the sign-off command's own checks. The rows of
``signoff/pending`` name the project's own clock report and equivalence
step, which that command does not run, so its release verdict passes while
the clock report still fails and the block is not signed off.
