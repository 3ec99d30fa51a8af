Runs
====

Every run that decided something, failed ones too. Slack is setup slack at
the slow corner (SS, 0.63 V, 100 C) with the functional constraints, 5%
derates and 21 ps of uncertainty. Until the clock tree is built, clocks are
ideal and wires are estimated from placement, so placed figures are
estimates. Area is standard-cell area without taps. Hold, overflow and DRC
are given once the stage that measures them has run.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 12 12 8 8 8 8 14

   * - Run
     - Commit
     - Stage
     - WNS ``clk_core`` (ps)
     - WNS ``clk_mac`` (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
   * - P1
     - before a5f618e
     - placement
     - -488
     - -169
     - 
     - 
     - 
     - 
     - 
   * - P2
     - before a5f618e
     - placement
     - +36
     - +105
     - 0
     - 
     - 
     - 
     - 
   * - P3
     - a5f618e
     - placement
     - -10.7
     - +87.3
     - 
     - 
     - 
     - 
     - 
   * - P4
     - a5f618e
     - placement
     - +44.7
     - +127.5
     - 0
     - 
     - 0 (probe)
     - 
     - 14,092
   * - P5
     - 5385d10
     - placement
     - +48.1
     - +132.8
     - 0
     - 
     - 
     - 
     - 14,083
   * - P6
     - 84f6c8a
     - routed, whole sign-off
     - -7.0
     - met
     - -10.3
     - -2.6 (shift, FF)
     - 0
     - 0
     - 16,192
   * - P7
     - 91910ab
     - routed, slack, electrical and IR only
     - +36.1
     - +51.7
     - 0
     - -3.1 (shift, SS)
     - 0 (1)
     - 
     - 15,773
   * - P8
     - c54a807
     - routed, whole sign-off
     - +42.4
     - +42.1
     - 0
     - +0.2 (func and shift, FF)
     - 0 (1)
     - 0
     - 15,860

The records:

- ``placement_first.rst``: runs P1 to P4, the first placements of the full
  netlist.
- ``clock_mux_consensus.rst``: run P5 and the early sign-off failure that
  came before it.
- ``routed_first.rst``: run P6, the first clock tree, routing, GDS and
  whole sign-off run, with its report excerpts.
- ``routed_second.rst``: runs P7 and P8, the flow changes between them and
  P8's whole sign-off run, with its report excerpts, the project's own
  checks and the layout picture ``egress_shaper_routed.png``.

From P6 on, slack is the sign-off command's, on extracted parasitics in
every mode and corner, and TNS is the setup total of the missing
endpoints.

(1) No gcell edge is short of real tracks after global routing; 1,748
edges in P8 exceed the capacity that is left once a quarter of each layer is
kept back for the detailed router, by 1,827 tracks in all, and detailed
routing ends with no violations.
