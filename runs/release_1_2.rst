Sign-off runs of release 1.2 (runs P28 and P29)
===============================================

Run P29 (release 1.2)
---------------------

Run P29 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 1eee137 into an empty build folder, with the locked
limits beside the checkout, on 15 cores, the flow at four threads. It
started at 17:43 and ended at 19:09, with exit 0: every own check and the
sign-off command's whole run passed. Against P28 (commit af234b4) the flow
changes only in how the timing models are written: each input of a gate is
timed on its own table, as sign-off times it (``runs/hold_recovery.rst``,
Inputs switching together). The routed DEF and netlist are byte for byte
those of P28 (same SHA-256), and the record that the run wrote equals P28's
``runs/signoff.csv``, so every layout figure below holds for both runs.

.. code-block:: text

   xcheck: PASS, 969 clk_core cycles with every control output known
   clock report: PASS
   scan_shift: PASS, 32 of 32 chains, four-state, 1016 cycles, 13 s
   aim of release 1.2: at most 5% (757.5 um2), met by 463.9 um2
   hold buffers: PASS, 293.7 um2 is 1.94% of the standard-cell area, under 7% (1060.5 um2)
   cell mix: PASS, SLVT is 9.49% of the standard cells, at most 35%
   own checks: PASS, every check failed on its bad input
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...        (placed against the RTL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...       (routed against placed)
   lef pins: PASS, 2367 signal pins on their sides and layers within 0.001 um, 2 supply pins with their M8 and M9 straps, M1 to M7 blocked
   egress_shaper_ss.lib: 4643 port figures compared with flat timing at ss, load 0 fF; largest difference -2.21 ps (in_data[1002] hold against clk_core)
   egress_shaper_shift_ss.lib: 4708 port figures compared with flat timing at ss, load 0 fF; largest difference -1.52 ps (scan_in[17] hold against scan_clk)
   egress_shaper_tt.lib: 4643 port figures compared with flat timing at tt, load 0 fF; largest difference -1.09 ps (in_data[802] hold against clk_core)
   egress_shaper_shift_tt.lib: 4708 port figures compared with flat timing at tt, load 0 fF; largest difference +1.03 ps (scan_out[31] late against scan_clk)
   egress_shaper_ff.lib: 4643 port figures compared with flat timing at ff, load 0 fF; largest difference -0.85 ps (in_data[1014] hold against clk_core)
   egress_shaper_shift_ff.lib: 4708 port figures compared with flat timing at ff, load 0 fF; largest difference +0.83 ps (scan_out[30] late against scan_clk)
   liberty timing: PASS, every port figure of egress_shaper_*.lib is at most 5 ps optimistic and 5 ps pessimistic against flat timing   (each of the six)
   own checks: PASS, every check failed on its bad input                         (the views)
   SIGNOFF PASS egress_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views check now bounds pessimism at 5 ps, as it bounds optimism; P28's
models, written with inputs that carry one signal taken as switching
together, were up to 15.2 ps pessimistic (below).

Release run
~~~~~~~~~~~

``signoff run signoff/egress_shaper.toml --release --out
build/signoff/release`` on P29's build, in its checkout brought to commit
6038195 (which adds a measurement target and its script after 1eee137),
started at 19:11 and took 67 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 1138 s
   PASS  routing      5 of 5 items passed, 2046 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=15151 ... power_mw=359.06 period_ns=0.714 setup_slack_ns=0.029584 hold_slack_ns=0.002575 ...
   SIGNOFF PASS egress_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make hold-correlation`` and ``make hold-report`` ran on the same build
beside it; ``doc/hold_report.rst`` is P29's.

Run P28 (release 1.2 candidate)
-------------------------------

Run P28 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit af234b4 into an empty build folder, with the locked
limits beside the checkout, on 15 cores, the flow at four threads. It
started at 13:24 and ended about an hour later. ``make signoff`` ended with
exit 1, because the views check failed (below); the sign-off command's
whole run passed. Run P27, the same from a clean checkout of 22026ad
without the repair of the test pins' limits, ended with SIGNOFF FAIL on the
electrical check (149 clock-gate SE pins over the 320 ps slew limit at SS,
worst 374.4 ps) and the same views-check miss.

Own checks
~~~~~~~~~~

.. code-block:: text

   xcheck: PASS, 969 clk_core cycles with every control output known
   clock report: PASS
   scan_shift: PASS, 32 of 32 chains, four-state, 1016 cycles, 8 s
   hold buffers: PASS, 293.7 um2 is 1.94% of the standard-cell area, under 7% (1060.5 um2)
   aim of release 1.2: at most 5% (757.5 um2), met by 463.9 um2
   cell mix: PASS, SLVT is 9.49% of the standard cells, at most 35%
   own checks: PASS, every check failed on its bad input
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...        (placed against the RTL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...       (routed against placed)
   lef pins: PASS, 2367 signal pins on their sides and layers within 0.001 um, 2 supply pins with their M8 and M9 straps, M1 to M7 blocked
   liberty timing: PASS for egress_shaper_ss, _tt, _ff and _shift_tt, _shift_ff
   FAIL apb_pwrite hold against scan_clk: model 103.4 ps, flat 88.2 ps, pessimistic by 15.2 ps
   liberty timing: FAIL, 1 figures of egress_shaper_shift_ss.lib are over 5 ps optimistic or 15 ps pessimistic against flat timing, or are missing on one side
   own checks: PASS, every check failed on its bad input                         (the views)
   views-check: failed: shift_ss
   signoff: failed: views-check

Sign-off command
~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS egress_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack in ps, run P28, sign-off command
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
     - +483.7 (``scan_clk``)
     - +4.9
     - +7.0
     - +2.6

Other figures of the run: 81,168 cells, 15,150.5 um\ :sup:`2` of standard
cells, utilization 67.99%, 1,625,413 um of wire, IR drop 1.95% (VDD) and
1.93% (VSS), power on the workload at TT 359.1 mW, of which 302.0 mW the
SRAMs' (estimate) and 57.1 mW the standard cells (clock 15.4, sequential
19.7, combinational 22.0); release 1.1 (P23): 91,262 cells, 15,874.5
um\ :sup:`2`, 360.4 mW and 58.3 mW.

Clock report on P28
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   corner ss
     clk_core 22405 registers, 40 macros: mean  334.4, earliest  300.6, latest  357.6, skew  57.0 ps
              macro clock pins 15.9 to 33.8 ps ahead of the mean
     clk_mac   3668 registers,  0 macros: mean  351.8, earliest  342.2, latest  377.7, skew  35.5 ps
     clk_core and clk_mac means 17.4 ps apart
     clk_core and pclk means 16.4 ps apart
   corner ff
     clk_core 22405 registers, 40 macros: mean  203.9, earliest  181.9, latest  224.2, skew  42.3 ps
              macro clock pins 7.7 to 22.0 ps ahead of the mean
     clk_core and clk_mac means 10.6 ps apart
     clk_core and pclk means 11.7 ps apart
   clock report: PASS

Hold-fix cells by interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``make hold-check``, P23 against P28
   :header-rows: 1

   * - Interface
     - P23 ends / cells / um\ :sup:`2`
     - P28 ends / cells / um\ :sup:`2`
   * - SRAM inputs
     - 70 / 71 / 4.9
     - 1 / 1 / 0.1
   * - Scan shift
     - 6,929 / 7,151 / 426.5
     - 77 / 77 / 4.8
   * - Ingress inputs
     - 929 / 2,627 / 204.3
     - 981 / 1,948 / 156.2
   * - Other input ports
     - 4 / 5 / 0.3
     - 1 / 1 / 0.1
   * - ``clk_core`` to ``clk_mac`` and back
     - 964 / 1,059 / 78.5
     - 866 / 934 / 66.7
   * - Other
     - 1,898 / 4,174 / 342.2
     - 522 / 896 / 65.8
   * - Total
     - 15,087 cells, 1,056.7 um\ :sup:`2`, 6.66%
     - 3,857 cells, 293.7 um\ :sup:`2`, 1.94%

Setup given back for hold: none measured; setup at SS in ``func`` went from
+28.7 to +29.6 ps (``clk_core``) and from +44.7 to +57.1 ps (``clk_mac``).
Release runs
~~~~~~~~~~~~

The sign-off command's release run on the same build, in the checkout at
commit af234b4 with ``runs/signoff.csv`` taken back to release 1.1's figures
before it, ended:

.. code-block:: text

   SIGNOFF FAIL egress_shaper (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
           fail cell_area_um2: 15151, recorded as 15874 (within 317)

The record it compared against was P23's, since P28's record had been
reverted in that checkout; the cell area had fallen by 4.6%. The release run
was repeated on the same build in the checkout brought to commit 2ded2f7,
which holds P28's record and changes records, documents, pictures and the
picture script only after af234b4:

.. code-block:: text

   SIGNOFF PASS egress_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

