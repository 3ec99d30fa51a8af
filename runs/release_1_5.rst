Release 1.5: the one-handshake-at-a-time assertions (run P36)
=============================================================

Release 1.4's RTL (commit c0fae30) asserts one handshake at a time at the
``pclk`` end of the three handshakes to the fast domains
(``core_send |-> !core_busy``, ``mac_send |-> !mac_busy`` and
``snapshot_request |-> !snapshot_busy`` in ``es_apb_regs``). These failed
on legal input: a write of a fast domain's register that completes at the
third ``pclk`` edge after that domain's reset is asserted, and so is served,
sent while ``busy`` was set.

Cause and mend
--------------

A fast reset clears the fast end's ``request_seen`` at the first edge of
the fast clock, and the ``pclk`` end's acknowledge synchronizer passes that
on two ``pclk`` edges later, so ``busy`` rises after edge 2 whenever the
request toggle was 1 (after an odd number of handshakes). The ``pclk`` end
is cleared by its handshake reset, which comes from the reset's capture
through the second synchronizer and so acts at edge 3. A write with its
setup phase from edge 1 commits at edge 3, with ``busy`` set. The handshake
reset clears the request toggle at that same edge and drops the send, and
the configuration sent after the reset carries the written image, so the
logic does what the interface specification, Resets, states. The
assertions claimed more than that.

Commit bcd266a changes the three assertions alone: a send is checked
against ``busy`` only at an edge where the handshake reset of its ``pclk``
end is not asserted. The same pattern was looked for in every other
assertion on a handshake. The configuration synchronizer's
``busy |=> $stable(image)`` is disabled by the same handshake reset and did
not fail, and the pulse synchronizer of the link error has no assertion.
The logic is unchanged.

Layout change or new run
------------------------

Neither. Synthesis of the new RTL gives a netlist byte for byte equal to
release 1.4's (run P35), every intermediate stage file included:

.. code-block:: text

   a6a93e9727cfd33d2e6c0c21f552ed85db17c56cc8909526d7a1d92dbc3720e8  egress_shaper.v   (commit bcd266a)
   a6a93e9727cfd33d2e6c0c21f552ed85db17c56cc8909526d7a1d92dbc3720e8  egress_shaper.v   (run P35, commit ccc75ee)

Release 1.5 is therefore release 1.4's layout. Run P36 is one ``make
signoff SIGNOFF_ARGS=--record`` at commit babdc95 in P35's checkout folder
and on P35's build, so that every stage whose inputs are unchanged in
content was kept: synthesis ran again, and the floorplan, placement, tree,
routing, clock, repair and GDS stages reported their inputs unchanged. The
own checks and the sign-off command's whole run then ran on the new RTL,
the equivalence proofs of P35's placed netlist against it and of the
routed netlist against the placed one included.

The test
--------

The testbench's ``fast_reset_access`` (appended to the run
``fill,reset_core_init``) writes ``DEPTH`` around ``rst_mac_n`` and
``PORT_CFG`` and ``SNAPSHOT`` with take around ``rst_core_n``, each with its
setup phase from the first ``pclk`` edge after the assertion and completing
at the third, after an odd and an even number of handshakes, and then
twelve rounds of random reset widths (2 to 60 ns) and write times. It
checks that an access completing before the fourth edge is served, that
later ones are refused until ``STATUS`` shows the domain ready, that a
served configuration write is in effect afterwards and that a served
snapshot request is dropped with the snapshot registers cleared.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Release 1.4's RTL (commit 01523fd)
     - Mended RTL (commit bcd266a)
   * - simulator, run ``fill,reset_core_init,fast_reset_access``, four banks
     - FAIL (exit 1), the mac, core and snapshot assertions
     - pass
   * - simulator, ``fast_reset_access`` alone, two banks
     - FAIL (exit 1), the same three, and the core one again in a random round
     - pass
   * - sign-off command's bench (``--only bench``)
     - FAIL, 17 of 18 items
     - pass, 18 of 18 items

Lines from the runs on release 1.4's RTL:

.. code-block:: text

   ERROR: es_apb_regs.sv:402: [ProcAssertFail] concurrent assertion failed   (simulator, 34,393,830 ps, round 0, DEPTH)
   ERROR: es_apb_regs.sv:401: [ProcAssertFail] concurrent assertion failed   (38,753,830 ps, round 2, PORT_CFG)
   ERROR: es_apb_regs.sv:403: [ProcAssertFail] concurrent assertion failed   (41,553,830 ps, round 4, SNAPSHOT)
   fail run/test=fill,reset_core_init,fast_reset_access: %Error: es_apb_regs.sv:402: Assertion failed in egress_shaper_tb.dut.u_apb_regs: 'assert' failed.

On the mended RTL, lines from the four-bank run:

.. code-block:: text

   34514.830 ns: fast_reset_access round 0, DEPTH write: rst_mac_n for 15.0 ns, handshake count odd, write served at pclk edge 3, 1 later accesses refused
   38972.369 ns: fast_reset_access round 2, PORT_CFG9 write: rst_core_n for 35.0 ns, handshake count odd, write served at pclk edge 3, 2 later accesses refused
   63854.830 ns: fast_reset_access: accesses at pclk edges 0, 1, 2, 3, 4 and later: served 3 1 3 8 0 11, refused 0 0 0 0 1 34
   BENCH PASS

The simulator reports a failed concurrent assertion by its exit status and
lets the run go on, so the run on release 1.4's RTL still ends with
``BENCH PASS``; ``make bench`` fails a run on either. Every access that
completed at the fourth edge in these runs was refused.

Run P36 (release 1.5)
---------------------

Run P36 ran on 15 cores with the layout stages at four threads, from 00:55
to 01:58, and ended with exit 0. Its lines:

.. code-block:: text

   synth: running
   floorplan: inputs unchanged   (and place, cts, route, clock, repair, gds)
   xcheck: PASS, 969 clk_core cycles with every control output known
   clock report: PASS
   scan_shift: PASS, 32 of 32 chains, four-state, 1018 cycles, 10 s
   hold buffers: PASS, 295.8 um2 is 1.94% of the standard-cell area, under 7% (1068.9 um2)
   cell mix: PASS, SLVT is 9.84% of the standard cells, at most 35%
   routing check: PASS, no router violation and no unrouted net
   own checks: PASS, every check failed on its bad input
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...        (P35's placed netlist against the new RTL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...       (routed against placed)
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   figures: ... synth_cells=63576 die_area_um2=97721 core_area_um2=94982 cell_area_um2=15271 wire_length_um=1.6276e+06 power_mw=358.84 ... setup_slack_ns=0.03584 hold_slack_ns=0.002136 ...
   SIGNOFF PASS egress_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record it wrote equals release 1.4's ``runs/signoff.csv`` to the
digit. Item by item, its sign-off report differs from P35's only in the
bench run that now carries ``fast_reset_access``, in the bench and in both
gate-level simulations, so every layout figure, the mutant count (26 of
30, 19 of 20 control) and the coverage (100% of lines, 99.4% of branches)
are P35's. The release run, ``signoff run signoff/egress_shaper.toml
--release --out build/signoff/release`` on P36's build, from 01:58 to
02:40, ended:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS egress_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make bench`` passed all twelve runs and ``make reset-split``
both tests on the final RTL.

``.ci/run`` from a fresh clone of commit c04b9d7 with an empty ``HOME``
ran in 1,162 s with exit 0, after the release run had ended.

Not run: a new layout (none was needed), and a simulation of the netlist
with delays. The change's sign-off configuration of release 1.3
(``signoff/egress_shaper_lost_count.toml``) runs at commit 34a5708 only and
was not run.
