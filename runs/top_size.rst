Top synthesis: size of the front end
====================================

Run top-1 synthesized ``lre_top`` with the four lanes as hardened blocks. The
top's own logic came to 113,482 cells against the planned 18,000 and the
sign-off ceiling of 36,000 cells (54,000 at synthesis). The front end
(ingest, staging, parser, dispatch) alone was 83,543 cells.

::

   lre_dispatch_lane x4   10,859 each
   lre_chunk_cut x2        9,180 each
   lre_parser             11,973
   lre_page_port + buffer 14,657

The lane queues in dispatch cost the most. Each lane needs about 10 words of
256 bits between the parser, which emits a record's ten words in about four
cycles, and the lane bus, which takes one word a cycle. ASAP7 has no
flip-flop with an enable, so every held word also costs a multiplexer per bit.

Fix: one-hot read and write rings with clock-gated entries and AND-OR read
trees, five chunk entries per bank instead of six, and the registers after the
chunk cut removed. The front end went from 83,543 to 59,281 cells, and the
whole top from 113,482 to 84,334 in run top-2. The hotpage run stayed at
1,928 applied beats per 1,000 cycles. Four entries per bank would drop the
rate to about 1,640 in simulation of the RTL.

The top is still over its ceiling. It is listed in ``signoff/pending`` with
its figure. A further reduction needs a change of the dispatch scheme, since
the lane queues alone need about 7,200 flip-flops for the throughput bound.
