Sign-off and release runs on run P23
====================================

Run P23 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit 9970371 into an empty build folder, with the locked limits beside
the checkout, on 15 cores. The flow ran at four threads, synthesis to the
routed database in 8.5 minutes and the GDS in 1.5 more. The own checks and
the views took 17 minutes, and the sign-off command's whole run 48 minutes
(2,893 s). ``make signoff`` ended with exit 0. The release run followed on
the same build, in the same checkout brought to commit 4a1f60c, which
changes records and documents only.

Own checks
----------

.. code-block:: text

   floorplan checks passed
   clock report: PASS
   scan_shift: PASS, 32 of 32 chains, four-state, 1016 cycles, 8 s
   hold buffers: PASS, 1056.7 um2 is 6.66% of the standard-cell area, under 7% (1111.2 um2)
   cell mix: PASS, SLVT is 10.90% of the standard cells, at most 35%
   xcheck: PASS, 969 clk_core cycles with every control output known
   seen to fail: clock_report (exit 1, "clock report: FAIL, 156 misses")        (the placed layout)
   own checks: PASS, every check failed on its bad input
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...        (placed against the RTL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...       (routed against placed)
   lef pins: PASS, 2367 signal pins on their sides and layers within 0.001 um, 2 supply pins with their M8 and M9 straps, M1 to M7 blocked
   liberty timing: PASS, every port figure of egress_shaper_ss.lib is at most 5 ps optimistic and 15 ps pessimistic against flat timing
   (the same for the TT and FF models and the three shift models)
   own checks: PASS, every check failed on its bad input                         (the views)

Clock report on P23
-------------------

.. list-table:: Project's clock report, routed DEF extracted afresh, ps
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean / latest / skew
     - Registers of the mean
     - SRAM lead
     - Port registers
     - ``clk_mac`` mean / skew
     - pclk mean / skew
   * - SS
     - 311.4 / 333.5 / 54.8
     - -14.3 to +22.1
     - 12.0 to 32.7
     - -10.8 to +13.6
     - 312.4 / 29.5
     - 304.9 / 9.1
   * - TT
     - 232.2 / 250.8 / 44.6
     - -10.6 to +18.6
     - 11.2 to 26.1
     - -7.7 to +11.2
     - 232.1 / 26.2
     - 223.6 / 7.3
   * - FF
     - 188.2 / 206.4 / 40.1
     - -9.9 to +18.3
     - 8.1 to 21.8
     - -7.8 to +10.5
     - 188.8 / 24.4
     - 179.5 / 6.7

The windows are the specification's: every ``clk_core`` sink between 35 ps
before and 25 ps after the mean, SRAM pins 5 to 35 ps early, port
registers within 20 ps, skew at most 60 ps and insertion at most 380 ps.

Sign-off command's whole run
----------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 450 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  slack        45 of 45 items passed, 910 s
   PASS  power        5 of 5 items passed, 912 s
   PASS  drc          3 of 3 items passed, 1280 s
           note: the deck ran on 203 of the die's 1014 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1314 s
   PASS  routing      5 of 5 items passed, 1544 s
   PASS  clocks       16 of 16 items passed, 2890 s
   PASS  sdc          23 of 23 items passed, 2893 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egress_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   setup/func/SS   0.028659 ns (at least 0), u_buffer.u_packet_memory.g_link[1].u_sram.u_macro/rd_out[10] to u_buffer_u_read_engine_u_cg_info_hold_u_icg_copy2/ENA
   hold/func/SS    0.02206 ns (at least 0)
   hold/func/TT    0.014389 ns (at least 0)
   hold/func/FF    0.007559 ns (at least 0), u_buffer.u_cell_writer.g_bank[3].u_free_list.g_entry[96].entry_value[6]$_DFF_P_/QN to ...write_data[103]
   setup/shift/SS  1.763 ns (at least 0)
   hold/shift/SS   0.010592 ns (at least 0), scan_in[10] to u_buffer.u_read_engine.issue_info[43]$_DFF_P_/SI
   hold/shift/FF   0.004787 ns (at least 0)
   drop/VDD        1.9479 % (at most 2), 13.6 mV at u_buffer.u_packet_memory.g_link[3].u_sram.u_macro
   drop/VSS        1.9286 % (at most 2), 13.5 mV at u_buffer.u_packet_memory.g_link[2].u_sram.u_macro
   total           360.4 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk_core  0.013556 ns (at most 0.0357)
   slew/func/TT    32.846 ps (at most 60)

Against P16, setup at SS rose from +20.5 to +28.7 ps on the same path, from
the link macro's read data to a copy of the read engine's issue-stage clock
gate, and hold at FF fell from +6.3 to +4.8 ps in shift mode, on a scan
input, and rose to +7.6 ps in functional mode. The ``clk_core`` port skew
item fell from 14.5 to 13.6 ps.

Release run
-----------

``signoff run signoff/egress_shaper.toml --release --out
build/signoff/release`` in the same checkout, at commit 4a1f60c, took 49
minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 861 s
   PASS  routing      5 of 5 items passed, 1590 s
   PASS  clocks       16 of 16 items passed, 2888 s
   PASS  sdc          23 of 23 items passed, 2889 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.028659 hold_slack_ns=0.004787 ...
   SIGNOFF PASS egress_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars cover the sign-off command's own checks. The project's
own checks, the clock report among them, passed in ``make signoff`` above,
and ``signoff/pending`` is empty, so the block is signed off.
