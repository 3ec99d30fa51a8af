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
   * - P9
     - f9060ba and working tree
     - routed, flow
     - +24.6
     - +62.3
     - 0
     - +5.1 (FF, flow)
     - 0 (1)
     - 0
     - 15,746
   * - P10
     - before 9f2a9f1
     - routed, flow
     - +17.0
     - +49.9
     - 0
     - +5.1 (FF, flow)
     - 0 (1)
     - 0
     - 15,651
   * - P11
     - before 9f2a9f1
     - routed, flow
     - +22.2
     - +43.5
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - 15,910
   * - P12
     - before 32e179a
     - routed, flow
     - +10.9
     - +34.3
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - 16,003
   * - P13
     - 32e179a
     - routed, flow
     - +17.4
     - +45.7
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - 15,615
   * - P14
     - not kept
     - routed, flow
     - +18.9
     - +79.3
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - 15,785
   * - P15
     - not kept
     - routed, flow
     - +16.0
     - +33.0
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - 15,583
   * - P16
     - 54a6d37
     - routed, whole sign-off
     - +20.5
     - +57.9
     - 0
     - +6.3 (func and shift, FF)
     - 0 (1)
     - 0
     - 15,615
   * - P17
     - not kept
     - routed, flow
     - +24.2
     - +25.6
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - 15,586
   * - P18
     - 886b49a
     - routed, flow
     - +26.5
     - +45.0
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - (2)
   * - P19
     - not kept
     - routed, flow
     - +12.9
     - +66.7
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - (2)
   * - P20
     - not kept
     - routed, flow
     - +4.3
     - +6.9
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - (2)
   * - P21
     - e0a31a8
     - routed, flow
     - +27.7
     - +40.7
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - (2)
   * - P22
     - 9cc7693
     - routed, flow
     - +27.6
     - +40.7
     - 0
     - +8.0 (FF, flow)
     - 0 (1)
     - 0
     - 15,707
   * - P23
     - 9970371
     - routed, whole sign-off
     - +28.7
     - +44.7
     - 0
     - +4.8 (shift, FF)
     - 0 (1)
     - 0
     - 15,874
   * - P24
     - before 2f53d1c
     - routed, flow, sign-off slack
     - +24.4
     - 
     - 0
     - -3.2 (``func``, SS)
     - 
     - 0
     - 15,179
   * - P25
     - 2f53d1c
     - routed, flow, sign-off slack
     - +29.6
     - 
     - 0
     - +2.6 (FF)
     - 
     - 0
     - 15,149
   * - P26
     - not committed
     - routed, flow, sign-off slack
     - +31.0
     - 
     - 0
     - +1.1 (FF)
     - 
     - 0
     - 15,115
   * - P27
     - 22026ad
     - routed, whole sign-off
     - +29.6
     - 
     - 0
     - +2.6 (FF)
     - 
     - 0
     - 15,149
   * - P28
     - af234b4
     - routed, whole sign-off
     - +29.6
     - +57.1
     - 0
     - +2.6 (FF)
     - 
     - 0
     - 15,151
   * - P29
     - 1eee137
     - routed, whole sign-off, release
     - +29.6
     - +57.1
     - 0
     - +2.6 (FF)
     - 
     - 0
     - 15,151
   * - P30
     - 0d930c6, 4c058b8
     - change ``lost_count`` on release 1.2's routed database, own checks, its sign-off in two parts
     - +28.6
     - +58.1
     - 0
     - +2.6 (FF)
     - 
     - 0
     - 15,218
   * - P31
     - 9d57dc0
     - release 1.3: both configurations' whole sign-off and record
     - +28.6
     - +58.1
     - 0
     - +2.6 (FF)
     - 
     - 0
     - 15,218
   * - P32
     - ec6a0a5
     - release 1.3's RTL as source (``lost_count`` in the RTL), routed, flow
     - +35.1
     - +33.9
     - 0
     - +4.1 (FF, flow)
     - 
     - 0 (router)
     - 
   * - P33
     - e908e95
     - the mended RTL, routed, ``make signoff`` (no record)
     - +15.7 (worst of both)
     - 
     - 0
     - +2.2 (FF)
     - 
     - 0
     - 15,245
   * - P34
     - 2d886d9
     - the mended RTL on release 1.2's outline, ``make signoff --record``,
       stopped at the clock report
     - +36.1 (flow)
     - +36.0 (flow)
     - 0
     - +4.1 (FF, flow)
     - 
     - 0 (router)
     - 
   * - P35
     - ccc75ee
     - release 1.4: ``make signoff`` with record
     - +35.8
     - +37.8
     - 0
     - +2.1 (shift, FF)
     - 
     - 0
     - 15,271
   * - P36
     - babdc95
     - release 1.5: ``make signoff`` with record on P35's layout
     - +35.8
     - +37.8
     - 0
     - +2.1 (shift, FF)
     - 
     - 0
     - 15,271

The records:

- ``placement_first.rst``: runs P1 to P4, the first placements of the full
  netlist.
- ``clock_mux_consensus.rst``: run P5 and the early sign-off failure that
  came before it.
- ``routed_first.rst``: run P6, the first clock tree, routing, GDS and
  whole sign-off run, with its report excerpts.
- ``routed_second.rst``: runs P7 and P8, the flow changes between them and
  P8's whole sign-off run, with its report excerpts and the project's own
  checks.
- ``clock_tree.rst``: runs P9 to P15, P17 and P18 to P22, the diagnosis of
  the ``clk_core`` tree, the measurement of its nets on global and detailed
  routes, the fixes tried and their figures, the trials of an evening on the
  routed database, hold after the tree changes and the test nets.
- ``release_1_1.rst``: run P23, one ``make signoff`` from a clean checkout
  of 9970371 with the flow of P22 and a routed hold margin of 10 ps, its own
  checks, the sign-off command's whole run, and the release run on the same
  build (release 1.1). The layout pictures in ``runs/`` are P23's.
- ``hold_recovery.rst``: runs P24 to P29, the hold-fix area taken apart by
  cause, the hold correlation with sign-off, the reading of gate inputs
  that switch together, the changes and their figures.
- ``release_1_2.rst``: run P29, release 1.2's ``make signoff``, the
  sign-off command's whole run and its release run; run P28, the candidate
  before it with the same layout, and P27.
- ``lost_count.rst``: runs P30 and P31, the engineering change
  ``lost_count`` on release 1.2's layout, its trials, goals, own checks and
  sign-off, and release 1.3's record run.
- ``release_1_4.rst``: runs P32 to P35, the five faults of release 1.3 and
  their tests before and after the mends, the choice of a new layout, the
  outline and clock-stage changes, and release 1.4's record run.
- ``release_1_5.rst``: run P36, the one-handshake-at-a-time assertions,
  their test before and after the mend, synthesis of the new RTL equal to
  release 1.4's, and release 1.5's record run on release 1.4's layout.
- ``release.rst``: run P16, one ``make signoff`` from a clean checkout
  with the flow of P13, its own checks, the sign-off command's whole run,
  and the release run on the same build (release 1.0).

From P6 on, slack is the sign-off command's, on extracted parasitics in
every mode and corner, and TNS is the setup total of the missing
endpoints. Runs P9 to P15, P17 and P18 to P22 were judged by the flow's own timing after the
repair stage, on its own extraction with both corners loaded, and by the
project's clock report; the sign-off command did not run on them. Their
hold is the flow's worst fast-corner hold, which the repair pads to its
margin.

(1) No gcell edge is short of real tracks after global routing; 1,748
edges in P8 exceed the capacity that is left once a quarter of each layer is
kept back for the detailed router, by 1,827 tracks in all, and detailed
routing ends with no violations.

(2) Not measured: their build folders were later reused by other runs.
