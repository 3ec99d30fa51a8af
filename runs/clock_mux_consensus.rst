Consensus terms in the clock muxes
==================================

The early sign-off check on the placed design of P4 failed ``constrained``
in both modes, and the crossings check failed:

.. code-block:: text

   FAIL  constrained  input_delay/func: scan_clk is an input without a delay
   FAIL  crossings    reset/rst_core_n: rst_apb_n reaches 463 flops and clock-gate enables

The clock muxes and the scan bypass of the reset synchronizers were written
as plain ``?:`` multiplexers. Synthesis built each as an OA222 with a
consensus term, which keeps the unselected input live whatever the select.
Under case analysis on ``scan_mode``, ``scan_clk`` then still reached the
functional trees in func mode, the functional clocks stayed live in shift
mode, and the raw ``rst_apb_n`` reached the logic past its synchronizer. The
same term put a path from ``rst_apb_n`` to ``apb_pready`` into every report,
at -4.5 ns against the reset's maximum delay.

Both wrappers now instantiate an inverter and an AO22 cell of the PDK, which
have no such term. Run P5 is the same flow on that RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - P4
     - P5
   * - early ``constrained``
     - fail in func and shift
     - pass (the two pending rows for it then matched nothing and were removed)
   * - ``crossings``
     - fail
     - 7 of 7, pass
   * - ``clk_core`` WNS (ps)
     - +44.7
     - +48.1
   * - ``clk_mac`` WNS (ps)
     - +127.5
     - +132.8
   * - placed standard cells
     - 70,008
     - 70,279

P5 placed 70,279 standard cells (SLVT 5.8%) and 5,967 taps on a 375.8 x
252.7 um core at 65.97% starting utilization. The worst ``clk_core`` path
runs from a link macro's read data into the read engine's slot select. The
crossings check judged structure only; Gray coding, pulse widths and data
stability are left to the testbench.
