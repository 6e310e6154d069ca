Aegir-LRE interfaces
====================

The replay engine takes one port's redo log as 64-byte beats, cuts it into
records, and applies each record's delta to an 8 KB page held in one of four
replay lanes. Pages live in DRAM behind one AXI4 manager port. This note gives
everything that is seen at the ports and registers of ``lre_top`` and at the
boundary of each ``lre_lane``, in enough detail to verify from. Where two
requests can meet on one address or resource, the outcome is stated, or it is
stated that the order is free.

Log records
-----------

Byte 0 of a beat is ``log_tdata[7:0]``. Records are packed back to back, each
starting on an 8-byte boundary, and may straddle beats. A record is a 16-byte
header followed by ``length`` delta bytes, padded with zeros to the next 8-byte
boundary.

======== ===================================================
bits     header field
======== ===================================================
63:0     LSN (little-endian)
95:64    page ID
108:96   byte offset of the delta in the page
116:109  length minus one (1 to 256 bytes)
119:117  type (1 is a delta record)
127:120  reserved, ignored
======== ===================================================

- An 8-byte word of zeros where a record would start is padding. The rest of
  that beat is ignored, whatever it holds, and the next record starts at byte
  0 of the next beat.
  Padding is never counted as malformed. A header may start at byte 56 of a
  beat and end in the next one.
- A record is malformed when ``offset + length > 8192``, ``offset < 8``, its
  type is not 1, or its LSN is not greater than the LSN of the last accepted
  record. A malformed record is dropped, counted in ``ERR_COUNT``, and never
  dispatched. A dropped record does not update the last accepted LSN. After a
  core reset the last accepted LSN is 0.
- A malformed record's length field is still used to find the next record.
- The stream has no end marker. A record is taken when all of its bytes have
  arrived. A record whose bytes have only partly arrived counts as idle in
  ``STATUS.IDLE`` and in a flush, so a flush at the end of a log completes
  without it.
- The records sent to one lane leave dispatch with strictly increasing LSNs,
  in the order they were accepted. Across lanes the order is free, because
  each lane waits on its own credits.

Page hash
---------

Dispatch maps the page ID ``p`` to a lane and a page-table index:

::

   lane  = p[1:0]
   index = p[9:2] ^ p[17:10] ^ p[25:18] ^ {2'b00, p[31:26]}

Pages with equal lane and index share one page-table entry (aliases).

DRAM layout
-----------

Page ``p`` lies at byte address ``PAGE_BASE + p * 8192``. Bytes 0 to 7 of every
page hold the page LSN, little-endian. A record applies only when its LSN is
greater than the page LSN. Otherwise it is skipped. Applying a record sets the
page LSN to the record's LSN. Records never write bytes 0 to 7 (``offset >= 8``).

Top ports
---------

==================== ===== ========= ==================================================
port                 dir   clock     function
==================== ===== ========= ==================================================
clk                  in              core clock, 1.0 GHz
rst_n                in    async     core reset request, active low (draining)
dram_aresetn         in    async     DRAM interconnect reset, active low (immediate)
log_tvalid           in    clk       AXI4-Stream slave, one 64-byte beat a cycle
log_tready           out   clk
log_tdata[511:0]     in    clk
xbus_in_valid        in    clk       fabric bus, two register stages to the north edge
xbus_in_data[511:0]  in    clk
xbus_out_valid       out   clk
xbus_out_data[511:0] out   clk
dram_ar*, dram_r*    both  clk       AXI4 manager read channels (below)
dram_aw*, dram_w*,   both  clk       AXI4 manager write channels (below)
dram_b*
wmark_lsn[63:0]      out   clk       oldest dispatched LSN not yet applied
wmark_valid          out   clk       some record is in flight
pclk                 in              APB clock, 100 MHz, asynchronous to clk
presetn              in    async     APB reset, active low
apb_psel             in    pclk      APB3 slave
apb_penable          in    pclk
apb_pwrite           in    pclk
apb_paddr[11:0]      in    pclk
apb_pwdata[31:0]     in    pclk
apb_prdata[31:0]     out   pclk
apb_pready           out   pclk
apb_pslverr          out   pclk
tck, tms, tdi        in    tck       IEEE 1149.1 TAP
tdo                  out   tck       changes on the falling edge of tck
trst_n               in    async     TAP reset, active low
scan_en              in              scan shift enable
test_mode            in              test mode: bypasses the reset synchronizers
scan_in[39:0]        in              scan chain inputs (8 per lane, 8 top)
scan_out[39:0]       out             scan chain outputs
==================== ===== ========= ==================================================

Crossing bus
------------

``xbus_out_valid`` and ``xbus_out_data`` equal ``xbus_in_valid`` and
``xbus_in_data`` two ``clk`` cycles earlier. There is no back-pressure. The
data is not gated, so ``xbus_out_data`` follows ``xbus_in_data`` throughout,
during ``dram_aresetn`` too. The bus is cleared by
``dram_aresetn`` only, which holds ``xbus_out_valid`` low from the second
``clk`` edge after it falls. ``xbus_out_valid`` repeats ``xbus_in_valid``
again from the fourth ``clk`` edge after ``dram_aresetn`` rises. A core reset
does not disturb the fabric.

DRAM port
---------

The port is an AXI4 manager with 48-bit addresses, 256-bit data and 4-bit IDs.
Outputs: ``dram_awvalid``, ``dram_awid[3:0]``, ``dram_awaddr[47:0]``,
``dram_awlen[7:0]``, ``dram_awsize[2:0]``, ``dram_awburst[1:0]``, ``dram_wvalid``,
``dram_wdata[255:0]``, ``dram_wstrb[31:0]``, ``dram_wlast``, ``dram_bready``,
``dram_arvalid``, ``dram_arid[3:0]``, ``dram_araddr[47:0]``, ``dram_arlen[7:0]``,
``dram_arsize[2:0]``, ``dram_arburst[1:0]``, ``dram_rready``. Inputs:
``dram_awready``, ``dram_wready``, ``dram_bvalid``, ``dram_bid[3:0]``,
``dram_bresp[1:0]``, ``dram_arready``, ``dram_rvalid``, ``dram_rid[3:0]``,
``dram_rdata[255:0]``, ``dram_rresp[1:0]``, ``dram_rlast``.

- Every burst is INCR (``burst = 1``), 32-byte beats (``size = 5``). ID is
  ``{2'b00, lane}`` for both reads and writes of a lane.
- A page read is two bursts of 128 beats at the page address and the page
  address plus 4096. The second burst's address follows the first on AR, with
  no other address between them. Both carry the lane's ID, so the data
  returns in address order.
- ``dram_rready`` and ``dram_bready`` are high from the third ``clk`` edge
  after ``dram_aresetn`` rises, during a drain too.
- A page write-back is two bursts of 128 beats. The second burst's address
  follows the first on AW, with no other address between them, and the 256
  data beats follow on W without another lane's beats between them.
  Bytes 0 to 7 of the page are masked (``wstrb[7:0] = 0`` on the first beat).
  After both write responses have returned, the page LSN is written as a
  one-beat burst at the page address with ``wstrb = 32'h0000_00FF``. A page
  whose write-back was cut short therefore never claims an LSN that its data
  lacks.
- A lane has at most one page read and one page write-back in flight. A page is
  never read back before its write-back's last response has returned.
- W beats may be presented before their AW has been accepted. Beats of a
  page's second burst wait until its AW has been raised.
- Bursts never cross a 4 KB boundary.
- Read data of different IDs may interleave beat by beat. Write responses may
  return in any order between IDs.
- Each R beat and each B response other than OKAY adds one to
  ``DRAM_ERR_COUNT``. The transfer is otherwise treated as done.
- Between two lanes the order of requests on AR and AW is free (round robin).
- The address is computed modulo 2^48.

Watermark
---------

``wmark_lsn`` is the smallest LSN that has entered a lane FIFO in dispatch
and has not yet been applied or skipped in its lane. ``wmark_valid`` is low
only when nothing is in flight anywhere, and ``wmark_lsn`` then holds its last
value. The watermark never moves backwards between two core resets. It
follows a lane marking a record done (an internal event) by 6 ``clk`` cycles,
of which 4 run from the lane's ``wm_*`` pins to ``wmark_*``. Both are checked
by assertions in the RTL, against the limit of 8. Malformed records are never in flight. After a core reset
``wmark_valid`` is low and ``wmark_lsn`` is 0. A replay restarted from an
earlier LSN then starts the watermark again from its first record.

Reset behaviour
---------------

No port accepts a transfer while the logic behind it is in reset.

==================== =============================================================
reset                effect
==================== =============================================================
``dram_aresetn`` low Power-on reset of the core domain. The page port, the drain
                     control, the crossing bus and the whole core are reset. No
                     drain takes place. ``log_tready``, every AXI valid and
                     ``xbus_out_valid`` are low from the second ``clk`` edge after
                     ``dram_aresetn`` falls, because it is synchronized. AXI4 asks
                     for the valids to be low during reset, so the interconnect
                     is reset from the same source. It must be asserted at
                     power-up for at least 4 ``clk`` cycles. The core stays in
                     reset for at least 8 cycles after it is released, and while
                     ``rst_n`` is low.
``rst_n`` low        Draining core reset. ``log_tready`` is low from the second
                     ``clk`` edge after ``rst_n`` falls. From the fourth ``clk``
                     edge after ``rst_n`` falls, no AR or AW is raised, and every
                     W beat first presented from then on has ``wstrb = 0``, the
                     beat of a started page-LSN burst included. Every started
                     burst is finished, and every read beat and write response
                     still owed is accepted. The core reset reaches the lanes at most
                     2 cycles after the last owed response or ready handshake.
                     It then lasts at least 8 cycles, and until ``rst_n`` has
                     been high for two cycles. ``rst_n`` must be low for at least
                     4 ``clk`` cycles.
core release         Staging, parser, dispatch and lanes are empty, the counters
                     are cleared and the registers not listed below return to
                     their defaults.
                     Each lane sweeps its page table invalid (256 cycles) before it
                     returns window credits, so records can be taken into staging
                     at once but are applied only after the sweep.
``presetn`` low      Resets the APB side of the bridge only. The APB side is in
                     reset from the second ``pclk`` edge after ``presetn`` falls
                     until the second after it rises. No access may start while
                     ``presetn`` is low. An access in progress is abandoned, and a
                     write that ``presetn`` abandons may or may not take effect.
                     The core registers keep their values.
``trst_n`` low       Resets the TAP (IR to IDCODE). A running MBIST goes on.
==================== =============================================================

- While the core is in reset or draining, an APB access completes with
  ``apb_pslverr`` high and has no effect. When ``rst_n`` falls before the
  first ``clk`` edge of an access phase, one ``pclk`` cycle after the setup
  phase began, the access completes the same way. When it falls later, the
  access completes normally with its effect. In an access longer than 6
  cycles (APB registers) that point is one ``pclk`` cycle later for each
  cycle beyond 6. Within one ``clk`` cycle of it either outcome can occur,
  because ``rst_n`` passes a synchronizer. The error and the effect are
  decided together, so an access never ends with ``apb_pslverr`` after taking
  effect.
- After either reset, the core side of the APB bridge takes a new request only
  once it has seen the request low. An access whose request was already high
  when a reset ended is answered with ``apb_pslverr`` and has no effect.
- PAGE_BASE, FLUSH_LSN and the memory-test result keep their values through a
  core reset. PAGE_BASE and FLUSH_LSN also keep them through a memory test.
  Only ``dram_aresetn`` clears them, and the next memory test clears its
  result (JTAG TAP and MBIST).
- A core reset or a memory test abandons a running flush. FLUSH_BUSY falls and
  FLUSH_DONE stays low.
- Dirty pages held in the lanes are lost by a core reset. The host restarts a
  replay after a reset from ``FLUSH_LSN`` of the last completed flush, not from
  the watermark.

APB registers
-------------

Addresses are byte addresses. The register file lies in the ``clk`` domain
and is reached over a four-phase handshake. An access takes 6 ``pclk``
cycles, counting its setup phase as the first and the cycle with
``apb_pready`` high as the last. It takes 7 when its setup phase directly
follows the last cycle of the access before, so back-to-back accesses start
every 7 cycles. The first access after ``presetn`` or ``dram_aresetn`` takes up
to 9.

The core side takes an access at the third or fourth ``clk`` edge after the
access phase begins, one ``pclk`` cycle later for each cycle that the access
takes beyond 6. A write takes effect there, and a read takes the register's
value there.

An access to an unaligned or unlisted address (0x02C, and 0x040 and above)
completes with ``apb_pslverr`` and has no effect. A write to a read-only
register completes without an error and has no effect. Bits that the table
does not list read 0 and ignore writes.

Any write to an RW1C counter clears the whole counter, whatever the data. An
event counted in the same cycle as the clearing write is lost. The other
counters wrap, and they and the RW1C counters are cleared by every reset
of the core.

======= ================= ==== ========== ===================================================
offset  name              type reset      function
======= ================= ==== ========== ===================================================
0x000   ID                RO   0x4C524531 block identifier
0x004   CTRL              RW   0          bit 0 FLUSH: write 1 to start a flush (reads 0)
0x008   STATUS            RO   0x8        bit 0 IDLE (nothing in staging, parser, dispatch,
                                          transit or lanes, lags by about 2 cycles), bit 1
                                          FLUSH_BUSY, bit 2 FLUSH_DONE (set when a flush ends,
                                          cleared when the next one starts), bit 3 SWEEP (high
                                          from a core reset until every lane has returned its
                                          first window credit)
0x00C   PAGE_BASE_LO      RW   0          bits 31:13 of PAGE_BASE, bits 12:0 read 0
0x010   PAGE_BASE_HI      RW   0          bits 15:0 are PAGE_BASE[47:32]
0x014   ERR_COUNT         RW1C 0          malformed records, saturating, a write clears it
0x018   RECORD_COUNT      RO   0          records accepted into a lane FIFO, wraps
0x01C   APPLIED_COUNT     RO   0          records applied in the lanes, wraps
0x020   SKIPPED_COUNT     RO   0          records skipped in the lanes, wraps
0x024   SWAP_COUNT        RO   0          page reads completed, wraps
0x028   DRAM_ERR_COUNT    RW1C 0          non-OKAY R beats and B responses, saturating, a
                                          write clears it
0x030   FLUSH_LSN_LO      RO   0          last accepted LSN, written when a flush completes
0x034   FLUSH_LSN_HI      RO   0
0x038   WMARK_LO          RO              wmark_lsn[31:0]
0x03C   WMARK_HI          RO              wmark_lsn[63:32]
======= ================= ==== ========== ===================================================

Flush
~~~~~

Writing CTRL.FLUSH stops ingest. A log beat can still be taken at the second
``clk`` edge after the edge at which the write takes effect, and none after it
until the flush ends. The flush waits until staging, parser, dispatch and
every lane are idle and no record is in transit, and then has every lane
write back each dirty slot. The pages stay resident and clean. When the last
write-back's responses have returned, the last accepted LSN is written to
FLUSH_LSN, FLUSH_DONE is set, FLUSH_BUSY falls and ingest resumes. A flush
requested while one runs is ignored. After FLUSH_DONE, DRAM holds every
record accepted from the beats taken up to that second edge. A flush that a
reset abandons leaves FLUSH_LSN at the last completed flush. A flush
requested during the page-table sweep waits for the sweep to end and then
finds no dirty slot.

JTAG TAP and MBIST
------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

=========== ====== ======= ====================================================
instruction code   DR bits function
=========== ====== ======= ====================================================
IDCODE      0001   32      0x1C0DE4E7, selected after TAP reset
MBIST_CTRL  1000   1       Update-DR with 1 starts a memory test
MBIST_STAT  1001   58      bit 0 DONE, bit 1 FAIL, bits 57:2 failing macros
BYPASS      1111   1       all other codes select BYPASS too
=========== ====== ======= ====================================================

A memory test drains the engine as for ``rst_n``, holds the core logic in
reset, runs March C- on all 56 SRAMs, keeps the result, releases the core and
sweeps the page tables. The lanes' test is the longest, at 2,566 ``clk``
cycles. With the drain and the JTAG polling, a test took about 3,780 ``clk``
cycles in simulation of the RTL. DONE stays set and the result stays valid
until ``dram_aresetn`` falls or the next test starts. A start clears DONE and
FAIL once it has crossed to ``clk``, before the drain, and every MBIST_STAT
capture from the third rising ``tck`` edge after the one that leaves
Update-DR reads DONE = 0 until that test has ended. Since MBIST_STAT must be
loaded into the instruction register after the start, a capture made by the
integration notes' procedure never reads the previous test's result. While
the test runs, APB accesses end with ``apb_pslverr``, and a second start is
ignored and clears nothing. A start
that arrives while ``rst_n`` holds the core in reset runs, and the core then
stays in reset until ``rst_n`` rises.

``dram_aresetn`` ends a memory test that is draining or running, without a
result, and the host starts it again. A start that ``dram_aresetn`` meets
within about 3 ``tck`` cycles of its Update-DR, or that is made while
``dram_aresetn`` is low, can run once ``dram_aresetn`` rises.

MBIST_STAT bit ``2 + m`` is set when macro ``m`` failed.

============== ============================================================
m              macro
============== ============================================================
0 to 3         staging macro ``2 * pair + half``, where pair is the beat
               parity and half 0 holds bytes 0 to 31 of the beat
4 + 13k + i    lane ``k``, lane fail bit ``i`` (see Lane boundary)
============== ============================================================

Scan
----

``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` are the chains of lane ``k``.
Bits 32 to 38 are the top's chains on ``clk`` and bit 39 its chain on
``pclk``. In shift mode ``clk`` and ``pclk`` both run at 100 MHz, with
``test_mode`` and ``scan_en`` high. The TAP is not on a chain.

In shift mode the tester drives ``clk`` and ``pclk`` in phase, with their
rising edges together at the pins. The two clocks then form one synchronous
domain, and every path between them is timed for setup and hold at the 10 ns
shift period. This includes ``scan_en``, which is launched against ``clk`` and
also enables the chain on ``pclk``. Any skew between the two edges at the pins
comes out of the margin of these paths. In functional mode ``pclk`` is
asynchronous to ``clk``, as stated under Top ports.

``tck`` is asynchronous to ``clk`` and ``pclk`` in every mode. The
memory-test request and its acknowledge keep their synchronizers in shift
mode, and the paths between ``tck`` and ``clk`` are bounded to 1 ns in both
modes. The reset inputs ``rst_n``, ``dram_aresetn``, ``presetn`` and
``trst_n`` are asynchronous in both modes, with the same 1 ns bound from the
pin.

Lane boundary
-------------

Each ``lre_lane`` is a hardened partition whose ports all lie on its spine
edge. Every signal is registered on both sides, and no path passes through the
lane combinationally. Flow control is by credits.

==================== ==== =========================================================
port                 dir  function
==================== ==== =========================================================
clk                  in   core clock
rst_n                in   core reset, synchronous, active low, already synchronized,
                          retimed by one flip-flop inside the lane
scan_en              in   scan shift enable
test_mode            in   not used inside the lane
scan_in[7:0]         in   scan chains
scan_out[7:0]        out
disp_valid           in   a dispatch word this cycle
disp_head            in   the word is a record header
disp_data[255:0]     in   header word or delta chunk
disp_flush           in   one-cycle pulse: write back every dirty slot
disp_wcredit         out  one-cycle pulse: a window entry has been freed
disp_qcredit         out  one-cycle pulse: a record-queue entry has been freed
pp_req_valid         out  one-cycle pulse: page transfer request
pp_req_write         out  1 for a write-back, 0 for a read
pp_req_page[31:0]    out  page ID
pp_req_lsn[63:0]     out  page LSN, written last by a write-back, undefined on a read
pp_wcredit           in   one-cycle pulse: the lane may send one write beat
pp_wvalid            out  a write beat
pp_wdata[255:0]      out
pp_wdone             in   one-cycle pulse: the write-back is complete
pp_rvalid            in   a read beat for this lane
pp_rdata[255:0]      in   shared by all lanes
pp_rlast             in   the page's last (256th) beat
wm_valid             out  some window entry is not done
wm_lsn[63:0]         out  LSN of the oldest window entry not done
bist_start           in   level: run the memory test while high
bist_done            out  level: the test has ended, low again once bist_start is low
bist_fail[12:0]      out  failing macros, valid with bist_done
sts_idle             out  window and queue empty, no transfer in progress, low during
                          the page-table sweep
sts_clean            out  no dirty slot, no transfer in progress
sts_applied          out  one-cycle pulse: a record was applied
sts_skipped          out  one-cycle pulse: a record was skipped
sts_swapin           out  one-cycle pulse: a page read has completed
==================== ==== =========================================================

Dispatch words
~~~~~~~~~~~~~~

A header word carries ``disp_data[63:0]`` LSN, ``[95:64]`` page ID, ``[108:96]``
offset, ``[116:109]`` length minus one and ``[124:117]`` page-table index. Other
bits are zero. The header is followed on later cycles by the record's delta
chunks, with no word of another record between them. A record of offset ``o``
and length ``n`` has ``C = ((o mod 32) + n + 31) / 32`` chunks (1 to 9). Chunk
``k`` holds the delta bytes that land in page beat ``o/32 + k``, packed from
chunk byte 0 in page order: chunk 0 holds delta bytes 0 to ``31 - o mod 32``
and chunk ``k > 0`` holds delta bytes from ``32k - o mod 32`` on. Unused chunk
bytes are zero. The lane rotates chunk 0 left by ``o mod 32`` bytes.

Credits
~~~~~~~

Dispatch sends a record's header only when it holds one window credit and
``C`` queue credits, and spends them then. After a core reset, dispatch holds
128 queue credits and no window credits. Each lane sweeps its page table for
256 cycles and then returns ``WINDOW_DEPTH`` (12) window credit pulses on
consecutive cycles. A lane allocates a window entry in the cycle the header
arrives and retires entries in order. ``disp_wcredit`` pulses 2 cycles after
an entry retires, and the record's ``C`` queue credits follow on
``disp_qcredit`` at one a cycle. A skipped record retires only after all of
its chunks have arrived.

Page transfers
~~~~~~~~~~~~~~

A lane sends ``pp_req_valid`` once per transfer and keeps at most one read and
one write-back outstanding. For a write-back the spine returns ``pp_wcredit``
pulses. The lane sends beat ``k`` (page bytes ``32k`` to ``32k+31``) for the
``k``-th credit, 256 in all, on ``pp_wvalid`` 4 cycles after the credit. The
spine's write buffer of 10 beats covers a latency of up to 6 cycles. The
spine pulses ``pp_wdone`` when the LSN beat's response has returned. For a read the spine delivers 256 beats in
address order on ``pp_rvalid`` and ``pp_rdata``, with ``pp_rlast`` on the last.
The lane accepts a beat every cycle. A lane sends a read request for a slot
only after the write-back from that slot is done.

Lane timing and reset
~~~~~~~~~~~~~~~~~~~~~

A header on ``disp_*`` in cycle ``d`` is included in ``wm_*`` from cycle
``d + 4`` (``LANE_REPORT_CYCLES``), and an entry marked done is reflected in
``wm_*`` 2 cycles later. A skipped record shows on ``sts_skipped`` at
``d + 6`` at the earliest. A read beat's ``pp_rlast`` in cycle ``x`` gives
``sts_swapin`` at ``x + 3``. ``sts_idle`` and ``sts_clean`` lag the lane's
state by about 2 cycles.

During a memory test the lane's ``rst_n`` stays low. The memory-test
controller is cleared by ``bist_start`` being low, not by ``rst_n``.
``bist_done`` rises 2,566 cycles after ``bist_start``. The bits of
``bist_fail`` are numbered as follows.

======= ==========================================
bit     macro
======= ==========================================
0 to 3  record queue register files 0 to 3
4       page table
5 to 8  page buffer, slot 0 macros 0 to 3
9 to 12 page buffer, slot 1 macros 0 to 3
======= ==========================================
