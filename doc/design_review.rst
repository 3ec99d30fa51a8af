Design review
=============

The plan was reviewed twice before design work, each time on the requirements
and the plan alone, by working concrete cases through it. Each row gives the
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. Rows P1 to P12 come from the first review,
and rows S1 to S6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The read engine learned the bank of cell *k* + 1 from the link read of
       cell *k*, 240 ps after the slot, while the writer fixes a beat's bank
       two cycles before its write. One even-cycle write in four lands on
       the bank being read, and a single-port macro loses the beat or the
       read.
     - high
     - Links are read one slot ahead of data, across packet boundaries, so
       the bank of every data read is in a register three cycles ahead and is
       passed to the writer.
     - testbench run ``workload`` (full-rate writes during chain walks,
       read rate 100%); RTL assertion that no macro sees a read and a write
       in one cycle
   * - P2
     - The PDK's SRAM models OR each write into the old word and start
       unknown, so a zero byte reads back unknown and a reused cell returns
       old OR new.
     - high
     - The project's own single-port models (overwrite, read data unknown
       after a cycle without a read) are bound in every simulation.
     - testbench run ``trailer`` (260 packets alternating data and its
       complement, so that every cell is written, freed and rewritten);
       four-state check after reset
   * - P3
     - The verdict does not see the last two cycles' cells. With exactly 76
       free cells a single-beat packet followed by a maximum-length one
       leaves the last beat without a cell, and with 511 descriptors used
       three single-beat heads in a row all see one free entry.
     - high
     - Each verdict reserves two cells more than it needs and requires three
       free descriptors.
     - testbench run ``fill`` (egress on hold, 509 descriptors then
       back-to-back single-beat packets; exactly 80, 78 and 77 free cells
       then a single-beat and a maximum-length packet); counters equal the
       egress
   * - P4
     - On a read slot the writer needs a cell outside the bank being read.
       When the last free cells sit in that bank, one beat has no legal bank
       while ``in_ready`` is high.
     - high at 2 banks, medium at 4
     - Cells come from the permitted bank with the most free cells, and when
       the bank being read is the only one with free cells the writer takes
       the slot and the read is skipped.
     - testbench runs ``overload`` with seeds 1 and 2 (random overload with
       framing faults; always-trim classes that keep 2 to 4 cells free while
       the egress reads every cycle); no admitted beat lost
   * - P5
     - The shaper decided a start at the egress FIFO but charged bytes as
       beats left, two or three ``clk_mac`` cycles later, so at a low rate
       three packets started where one was allowed.
     - medium
     - The whole egress length (stored bytes plus 16) is charged as the packet
       starts.
     - testbench run ``shaper`` (every start against a token-bucket model,
       bytes in every window within the burst bound, eight rate and depth
       pairs)
   * - P6
     - The egress FIFO's pointers were in two reset domains, so after one
       fast reset alone the reader saw more entries than the depth, or sent
       stale beats.
     - high
     - Either fast-domain reset clears both pointers and the egress packet
       state, and after a ``clk_mac`` reset the read engine discards up to
       the next packet start.
     - testbench runs ``reset_core`` and ``reset_mac`` (each fast reset
       with 0 to 4 beats in the FIFO, no beat without a start and no
       repeat)
   * - P7
     - The ends of each configuration handshake were in different resets, so
       after ``rst_apb_n`` alone the fast side loaded reset values or not
       depending on the number of earlier writes, and a write during
       ``rst_core_n`` was acknowledged but never applied.
     - high
     - Either end's reset clears both ends of every handshake, a fast domain
       reloads its configuration after its reset, and an access to a domain
       in reset ends with ``apb_pslverr``.
     - testbench runs ``reset_core``, ``reset_mac`` and ``reset_apb`` (one
       or two writes before each reset, writes during and right after it,
       readback against the configuration in use)
   * - P8
     - Eight facing pairs with 6 um channels and two 28 um bands used 371.5 of
       372 um, with no room for halos or a clock channel.
     - high
     - Pin channels of 4 um, pairs back to back, rows flush with the core
       edges, 306.5 um a row; clock nets cross the south row on M5 and M7.
     - floorplan stage, clean placement check; floorplan check script
   * - P9
     - The standard-cell area of 11,500 um\ :sup:`2` was below the floor of
       the PDK, since 24,600 scan flops alone take 9,000 um\ :sup:`2`.
     - medium
     - About 14,000 um\ :sup:`2` of cells and a core of about 95,800
       um\ :sup:`2`, recomputed from the first synthesis.
     - first scan-inserted synthesis and the outline derived from it
   * - P10
     - SRAM clocks 40 ps early and port registers 30 ps late spread
       ``clk_core`` over 70 ps against its 60 ps limit.
     - high
     - One window from 40 ps before to 20 ps after the mean for every sink,
       SRAM clock pins 10 to 40 ps early, port registers within 20 ps. At
       release 1.1 the split is 35 ps before to 25 ps after, SRAM clock pins
       5 to 35 ps early, with each SRAM clock buffer fed by a tap buffer.
     - skew measurement over every ``clk_core`` sink after the clock tree, at
       every corner (``make clock-report``); run P23: ``clk_core`` skew 54.8
       ps at SS (44.6 at TT, 40.1 at FF), registers 14.3 ps before to 22.1 ps
       after the mean, SRAM clock pins 8.1 to 32.7 ps early and port
       registers within 13.6 ps at every corner; closed (P16 had 72.2 ps)
   * - P11
     - Ingress hold against the clock source put four to six delay cells on
       each of 1,100 inputs.
     - medium
     - Port budgets count from the mean clock arrival, the HB delay cells are
       freed, and the hold area is budgeted by interface.
     - fast-corner hold after the clock tree, hold-buffer area by port group
       (``make hold-check``, the hold report); on run P16 hold is met at FF
       in both modes and hold-fix cells take 4.80% of cell area
   * - P12
     - The size rule picked the bank count from a saving that the plan's
       cell table did not show, and 3 banks had no floorplan.
     - medium
     - The specification states what scales with the banks and gives the 2-
       and 3-bank floorplans.
     - trial synthesis at 4 banks
   * - S1
     - One staging register for link writes overflows: with read slots on
       even cycles and one bank leading the free counts by three, two link
       writes to that bank meet two link reads, and one link is lost.
     - high
     - A two-entry write queue for each link macro; a link read that matches
       a queued entry takes it.
     - RTL assertion that no link queue overflows, in every run; runs
       ``workload`` and ``overload``
   * - S2
     - A ``clk_core`` reset cleared the egress packet state, so a started
       packet could not be ended with a truncated trailer and the MAC saw a
       new start inside an open packet.
     - high
     - A ``clk_core`` reset clears only the egress FIFO pointers. The output
       registers, the open-packet state and the trailer fields stay until the
       truncated end beat is accepted. Only a ``clk_mac`` reset clears them.
     - testbench run ``reset_core`` (a packet held at a stalled port: the
       waiting beat is sent, then a truncated trailer with its own
       ``out_eop``)
   * - S3
     - A fast-domain reset shorter than a ``pclk`` cycle was missed by the
       APB side, so no reload started and traffic ran on reset-value
       configuration.
     - high
     - Each fast reset is captured in ``pclk`` by an asynchronously asserted
       synchronizer. ``in_ready`` stays low after a ``clk_core`` reset, and
       packet starts wait after a ``clk_mac`` reset, until the reload ends.
     - testbench runs ``reset_core`` and ``reset_mac`` (a reset of 3 ns,
       shorter than one ``pclk`` cycle, then traffic on the configuration
       written before it)
   * - S4
     - Link parity was stored but no response was defined, so a flipped
       next-cell bit would send another packet's bytes and corrupt the free
       lists until a reset.
     - medium
     - On a parity error the link is not followed, the packet ends as
       truncated, ``STATUS.link_error`` is set and the buffer is initialised
       again.
     - testbench run ``latency,link_parity``: the link macro's simulation
       model stores one word with a bit inverted at a chosen ``clk_core``
       edge (``+link_flip_cycle``); the bench checks that ``in_ready``
       falls, that the packet on the egress ends truncated, that waiting
       packets are lost with their counts and that ``STATUS.link_error``
       sets and clears
   * - S5
     - The rest of an input packet cut by a ``clk_core`` reset had no defined
       treatment, so its last beat could publish a descriptor without a head
       cell or add a drop count.
     - medium
     - After a ``clk_core`` reset beats are accepted and discarded until the
       first ``in_sop``, with no cell, descriptor or count.
     - testbench run ``reset_core`` (beats before the next ``in_sop`` after
       the reset are discarded)
   * - S6
     - A short packet with a trim verdict could be counted as trimmed or as
       admitted.
     - medium
     - A packet is counted and flagged as trimmed only if bytes were removed.
     - testbench run ``admission`` (trim verdicts on packets shorter than,
       equal to and longer than the snap length)

Change lost_count
-----------------

The specification of change ``lost_count`` was reviewed before the patch,
apart from its writing, on the interface specification, the change's text
and the released RTL alone, by working cases through the RTL and by
simulating the released RTL with a model of the planned counter beside a
record kept for each packet (about 1,100 link errors in random runs, and
directed runs for L3 to L5). Rows L1 to L7 give what it found; the
specification and the patch carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - ``rst_mac_n`` is asserted asynchronously and the push pipeline takes
       it as a synchronous reset in ``clk_core``. The planned count took the
       first beats discarded by the reset from ``mac_rst_n`` itself, so an
       assertion in the setup window of an edge could let the pipeline
       flops and the count see different values: a beat subtracted twice
       wraps the count to 1,023, and the next link error adds 1,023.
     - medium
     - The count takes the discarded first beats from the pipeline
       registers alone: a first beat that was in a stage and is in neither
       the next stage nor the egress FIFO a cycle later was discarded, and
       is subtracted unless an error discarded it. ``mac_rst_n`` does not
       reach the count.
     - testbench run ``reset_mac,link_parity`` (first beats discarded by
       ``rst_mac_n`` are not counted at a later link error). The split
       edge itself needs a timed gate-level simulation, which was not run;
       the fix removes the count's use of the reset.
   * - L2
     - The change's text counts a packet when its descriptor was written,
       but the descriptors of packets counted in the error cycle and the
       cycle before it never reach the descriptor FIFO, though the packets
       were admitted and never leave.
     - medium
     - The specification counts a lost packet by its count alone and states
       that those descriptors are discarded and the packets counted.
     - testbench: ``LOST`` compared exactly with the scoreboard after every
       run with a link error; in the review's random runs such packets
       fell 2 to 9 times a run, all counted and none sent
   * - L3
     - The specification said the packet on the egress ends truncated, but
       a fault in a packet's second link, or in the link read ahead for the
       next head, discards that packet's first beat in the push pipeline:
       the packet never starts and no truncated packet is sent.
     - low
     - The specification states that the beats between the buffer and the
       egress FIFO are discarded, that such a packet is counted, and that
       an error may end no packet as truncated.
     - the review's directed run (one error, 10 admitted, 9 sent, no
       truncated trailer, ``LOST`` 1); not in the project's testbench
   * - L4
     - The exact balance of packets sent plus ``LOST`` against ``ADMIT``
       plus ``TRIM`` failed by one packet where a first beat waits on the
       port through a ``rst_core_n`` reset, did not exclude ``rst_core_n``
       inside the interval, and holds only modulo 2^32.
     - low
     - The interval starts at a ``rst_core_n`` release only with no beat on
       the port, excludes resets of both fast domains, and the equality is
       modulo 2^32.
     - testbench: the balance is checked wherever it is exact, and as a
       bound after ``rst_mac_n``; the review's directed run of the first
       gap is not in the project's testbench
   * - L5
     - A link error during ``rst_apb_n`` or up to 32 ``clk_core`` cycles
       after its release is counted in ``LOST`` but never sets
       ``STATUS.link_error``, because the flag's synchronizer is held by the
       core handshake reset.
     - low
     - The specification states it, and that software reads ``LOST`` after
       an APB reset.
     - the review's directed run (flag clear up to 32 cycles after the
       release); not in the project's testbench
   * - L6
     - The cycle of the outcome table was not named, and a snapshot one
       cycle earlier gives another answer. One row described a first beat
       entering the egress FIFO in that cycle, which the RTL cannot do.
     - low
     - The specification names the error cycle, drops the row and states
       the snapshot of the cycle before.
     - testbench runs ``apb,link_snapshot_clear`` and
       ``reset_apb,link_snapshot,lost_resets`` aim a snapshot with and
       without clear at the error cycle
   * - L7
     - The plan did not give the enables of the new registers' clock gates.
       A waiting count whose gate missed the error, the reset or a
       discarded first beat would keep a stale value.
     - low
     - The waiting count's gate opens on a count, a first beat entering the
       egress FIFO, a discarded first beat, the error and ``!core_rst_n``;
       the lost counter's on the error, a clear and ``!core_rst_n``;
       ``LOST``'s on a snapshot and ``!core_rst_n``.
     - testbench run ``reset_apb,link_snapshot,lost_resets``
       (``rst_core_n`` clears, ``rst_mac_n`` and ``rst_apb_n`` keep)
