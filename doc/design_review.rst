Aegir-LRE design review
=======================

The plan was reviewed before design work by working concrete cases through it
against the customer's requirements. Rows R1 to R14 come from that review and
rows R15 to R19 from a second review of the plan. Rows R20 to R22 record later
changes to the architecture, made while the RTL was written, each for a
failing case shown in simulation of the RTL or worked through from its
timing. The power-on reset input ``dram_aresetn`` is also such a change, and
its failing case is R17. Rows C1 to C4 come from a review of the corrections
made after the first full pass (runs lane-8, lane-9 and top-9), worked through
the budgets. Every fix is part of the specification. The last column names the test or run that covers the case.
Whether it passes is recorded with the run in ``runs/``, not here.

Bench runs are named by their plusarg (``+test=workload`` and so on). The
protocol models are the message-level and cycle-level models run by
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 256-byte deltas at unaligned offsets on resident pages. With in-order
       issue and one word a cycle per lane, a record leaves dispatch every ten
       cycles while a lane needs 18 to apply it, which gives 900 beats per
       1,000 cycles instead of 2,000.
     - serious
     - The parser emits a header and two chunks a cycle and packs the last
       chunk of a record beside the first of the next. Dispatch has a FIFO per
       lane so that the four lane buses drain together.
     - ``+test=hotpage``, ``FIGURE apply_beats_per_kcycle`` at least 1,900
   * - R2
     - A page swap as one INCR burst of 256 beats of 32 bytes crosses a 4 KB
       boundary at beat 128, which AXI4 does not allow.
     - serious
     - Two bursts of 128 beats per page, with both addresses issued back to
       back and the page's write beats granted together.
     - bench assertion on every AR and AW in every run, and
       ``FIGURE swap_page_cycles`` in ``+test=workload``
   * - R3
     - A lane's window is full and its oldest entry waits for a swap. Later
       headers wait in the record queue after leaving the in-transit delay
       line, so the watermark jumps to another lane's larger LSN and then falls
       back.
     - serious
     - The window entry is allocated in the cycle the header arrives, and
       dispatch holds window credits, so every record is in transit or in a
       window.
     - message-level protocol model, ``+test=window``, and the bench's
       watermark assertion in every run
   * - R4
     - Residency kept per page-table index. Two aliased pages in one lane end
       up with two copies of one page, or a record checked in the cycle its
       page's swap starts or ends is applied to a slot being written back.
     - serious
     - Two slot registers are the only record of residency and are compared
       with every window entry each cycle. The table caches the LSNs of pages
       that are not resident. A swap waits while a record of the victim page
       is in the check.
     - cycle-level protocol model (both cases), ``+test=alias``
   * - R5
     - A core reset while the interconnect has taken part of a burst. After the
       release, the next burst's beats land at the old address, stale read
       beats fill a new page, and a page can carry its new LSN over old data.
     - serious
     - ``rst_n`` is a drain request. The page port finishes started bursts
       with strobes low and takes every owed response before the core is held
       in reset. The page LSN is written last as a one-beat burst after both
       write responses.
     - ``+test=core_reset`` (reset in mid write-back and with read data owed,
       pages checked after replaying again, access in the first cycle after
       the reset)
   * - R6
     - A core reset leaves a page-table entry at LSN 900 while DRAM holds the
       page at LSN 400. After the reset a record at LSN 500 is wrongly
       skipped.
     - serious
     - The table is swept invalid for 256 cycles after every core reset and
       memory test, while window credits are held at zero.
     - ``+test=core_reset`` (reset between two replays of the same pages)
   * - R7
     - The minimum of four lane LSNs and eight in-transit LSNs takes four
       levels of 64-bit compare and select, about 1.9 ns at the slow corner.
     - serious
     - The in-transit minimum is the oldest valid entry of the set. Five values
       are compared all-pairs in one stage and selected in the next, which
       gives 6 to 7 of the 8 cycles allowed.
     - watermark latency assertions in every bench run, and timing of the
       placed top at SS
   * - R8
     - The staging column is 187 um tall against a south half of 155 um and
       blocks M1 to M4. Below dispatch 2,120 to 2,640 wires need about 2,490
       usable tracks.
     - serious
     - Lanes drawn 140 x 156 um, a 115 um spine and a 407 x 326 um die. The
       south lanes' write data is multiplexed before it runs north. Dispatch
       sits at the north end of the column with the parser below it.
     - the top's first global route, overflow report and congestion picture
       in ``runs/``
   * - R9
     - Padding at byte 56 straddles the beat it should close, and an all-zero
       header fails the LSN and offset checks.
     - minor
     - LSN 0 is reserved. An 8-byte zero word where a record would start pads
       to the end of the beat and is never malformed.
     - ``+test=parser``
   * - R10
     - A core reset clears the acknowledge of an APB access before ``pclk``
       sees it. The access is repeated on reset state and ends OKAY.
     - minor
     - After either reset the core side takes a request only after seeing it
       low. An access that meets a core reset ends with ``apb_pslverr``.
     - ``+test=apb_reset`` (core reset and APB reset in mid-access)
   * - R11
     - Registers behind a closed clock gate get no edge during a synchronous
       reset.
     - minor
     - The clock-gate wrapper ORs the reset into the enable.
     - the four-state reset simulation
   * - R12
     - A memory test started in mid-traffic overwrites live queues and slots.
     - minor
     - The start drains and resets the core as in R5.
     - ``+test=mbist``, started during traffic
   * - R13
     - ``WINDOW_DEPTH`` is set at synthesis, but the target counts placed
       instances, and tree and repair buffers add a few percent.
     - minor
     - ``WINDOW_DEPTH`` is set from the first placed count.
     - the first lane placement, recorded in ``runs/``
   * - R14
     - Every macro has its pins on its west edge, so macros placed side by
       side face a neighbour's back.
     - minor
     - Macros are placed as MY and R0 pairs around a shared channel of about
       10 um.
     - the floorplan check in CI (macro orientation and keep-outs)
   * - R15
     - A hot page stays dirty in its lane and never reaches DRAM. The
       watermark passes its records, the host may release that part of its
       log, and a reset then loses the page.
     - serious
     - An APB flush command writes back every dirty slot and stores
       ``FLUSH_LSN``. A replay after any reset starts from ``FLUSH_LSN`` of the
       last completed flush, not from the watermark.
     - ``+test=flush``
   * - R16
     - A partly received record occupies the apply unit. The queue space its
       last chunks need is held behind an older record that waits for a swap,
       because the queue frees its space in order, and the lane stops.
     - serious
     - Dispatch reserves the record's queue credits and one window credit
       before it sends the header. The scheduler starts a record only when
       all its chunks are in the record queue.
     - ``+test=window`` and the cycle-level protocol model
   * - R17
     - At power-up the DRAM side of the page port has no reset. A draining
       ``rst_n`` waits for responses counted in random state, and the AXI
       valids are undefined until then.
     - serious
     - A power-on reset input ``dram_aresetn``, shared with the interconnect's
       reset, resets the whole core domain at once without a drain.
     - ``+test=power_on``, and gate-level runs from random starts
   * - R18
     - A record waits in its lane FIFO for credits while younger records of
       other lanes leave dispatch. It is in neither the in-transit set nor a
       window, so the watermark passes it.
     - serious
     - The in-transit set records an LSN when the header enters a lane FIFO
       and keeps it until ``TRANSIT_CYCLES`` (7) after the header leaves.
     - the bench's watermark assertion in every run, and the message-level
       protocol model
   * - R19
     - The LSN check compares with the previous record even when it was
       dropped. In the log 100, 5, 6 the record 5 is dropped but 6 is
       accepted, so LSNs leave dispatch out of order.
     - serious
     - The check compares with the last accepted record. A dropped record does
       not update it.
     - ``+test=parser``
   * - R20
     - Staging is full and the log is a hotpage-style stream. With the write
       winning a collision on a staging pair, a refused read is never made
       up, because the parser takes a beat every cycle. The rate held at
       about 1,800 beats per 1,000 cycles in simulation of the RTL, against
       the goal of 1,900.
     - serious
     - The read wins a collision. The refused write waits in the ingest's
       skid register, and ``log_tready`` is low while that register is in
       use.
     - ``+test=hotpage``, ``FIGURE apply_beats_per_kcycle`` at least 1,900
   * - R21
     - Records of one resident page arrive back to back in a lane. If a record
       waits until every older record of its page is done, each record loses
       2 cycles, so a 9-beat record takes 20 cycles instead of 18 and four
       lanes apply at most 1,800 beats per 1,000 cycles.
     - serious
     - An entry already in the apply unit does not block a younger record of
       the same page. The apply unit keeps its records in order and forwards
       the one beat still in flight. The protocol models do not cover this
       rule.
     - ``+test=hotpage``, and the comparison of every page with the reference
       model at the end of every bench run
   * - R22
     - ``rst_n`` is released in the cycle in which its drain takes the last
       AXI response. The spine's watermark leaves reset before the lanes'
       retimed reset and registered reports have cleared, and
       ``wmark_valid`` stays high at an LSN from before the reset. The bench
       found this in ``+test=flush``.
     - serious
     - The core reset lasts at least 8 cycles after the drain, and until
       ``rst_n`` has been high for two cycles.
     - ``+test=flush``, ``+test=core_reset`` and the watermark assertions in
       every bench run
   * - C1
     - The top's corrected planned size is 86,078 cells and the
       specification's size limit 90,000. Sign-off's size check allows 1.5
       times that limit, so the top could synthesize to 135,000 cells and
       pass, while the customer's requirements estimate about 18,000.
     - minor
     - Not adopted. The requirements give sizes as estimates, the top's
       lane queues, parser and chunk cut need their cells for the hotpage
       rate, and one reduction has been made (113,482 to 84,334 cells). The
       size check stays as a ceiling against growth, and the README gives
       the requirements' estimate beside the planned and measured sizes.
     - the size derivation in *Aegir-LRE specification*, Size, and
       sign-off's ``size`` check
   * - C2
     - In the kit M8 and M9 have the sheet resistance of M7 (0.401 ohm/sq).
       The first pass's M8 and M9 straps, 1.6 um of each net every 25 um,
       give about 6.3 ohm/sq per net, and M8 is the only horizontal power
       layer over the lanes. A heavier M7 alone takes the spreading term
       from about 5.3 to 2.1 and leaves about 3.5% of drop at the top,
       against its share of 1.9%.
     - serious
     - M8 and M9 are budgeted first and made dense, each bump feeds its
       straps at several points under its pad, and M7 is heavier over the
       lanes than over the spine.
     - an IR run on the placed top before routing, then sign-off's ``ir``
       check and our IR maps at 1.25 times peak power
   * - C3
     - The correction makes ``clk`` and ``pclk`` one synchronous group in
       shift mode and, as first written, dropped the 1 ns crossing bound in
       that mode. ``tck`` stays asynchronous to both in shift, so the
       memory-test handshake between ``tck`` and ``clk`` and the
       asynchronous resets would be left without the bound that the
       specification's limits require.
     - serious
     - Only ``core_clk`` and ``apb_clk`` are one group, and only in shift
       mode. The crossings between ``jtag_clk`` and ``core_clk`` and the
       inputs ``rst_n``, ``dram_aresetn``, ``presetn`` and ``trst_n`` keep
       their 1 ns bound in both modes.
     - sign-off's ``constrained``, ``sdc`` and ``exceptions`` checks in
       shift mode on the routed top of run top-9
   * - C4
     - The die's 5:4 aspect holds only for a lane taller than wide. A square
       lane of 22,690 um2 (150.6 um) gives a die of 446.6 x 315.3 um, an
       aspect of 1.42.
     - serious
     - The lane keeps its width at about 0.9 of its height (about 142.7 x
       159.1 um), which gives a die of about 424 x 333 um (aspect 1.27).
     - the floorplan check (die aspect, lane utilization and channel width)

The same review noted with C1 that the top's cell area in run top-9 (18,547
um2) includes 17,486 hold buffers, which the long wires of the SRAM clock
copies made the tree need. The spine is therefore sized again from the top's
cell area once the copies stand at their pins, and 18,547 um2 is taken as
the upper figure until then.
