Boreray-ATTN specification
==========================

Boreray-ATTN computes attention for one KV-head group of an LLM serving
accelerator. The keys and values of one context sit in a ring of 256 keys in
SRAM, and the top streams that ring past eight lanes. Each lane holds one row:
a query with its own limit and its own softmax state. A row joins the ring at a
chunk boundary, stays until it has seen every chunk below its limit, and leaves
as 64 BF16 outputs with an FP32 log-sum-exp.

This document fixes every format, alignment width and rounding, so that the
reference model (``model/attn_model.py``) and the RTL agree bit for bit. The
ports, beat formats and registers are in the interface guide.

Parameters
----------

======================  =========  ==============================================
Name                    Value      Meaning
======================  =========  ==============================================
``LANE_WIDTH`` (W)      8          E4M3 products per cycle in each tree (4, 8, 16)
``HEAD_DIM``            64         elements of a query, key or value
``CHUNK_KEYS``          32         keys in one DMA chunk and one ring slot
``RING_SLOTS``          8          chunk slots in the key and value buffers
``BLOCK_KEYS``          8          keys in one softmax block
``ROW_SLOTS``           16         staged row descriptors
``LANES``               8          lane partitions
``BLOCK_PERIOD`` (P)    512 / W    cycles of one block in the key stream
``VALUE_OFFSET``        16         cycles from a block's last key beat to its
                                   first value beat, both at the lane input
``LANE_SCAN_CHAINS``    7          scan chains of one lane
``SCAN_CHAINS`` (N)     64         scan chains of the top: 56 from the lanes,
                                   7 in ``clk`` and 1 in ``cfg_clk``
======================  =========  ==============================================

W is a build parameter, set by the macro ``ATTN_LANE_WIDTH`` in
``rtl/attn_params.vh``. The lane is built without parameter overrides, so
every level reads the same include file.

Number formats
--------------

E4M3 (FP8)
   Sign, 4-bit exponent with bias 7, 3-bit mantissa. An exponent field of 0
   encodes subnormals (value ``m / 8 x 2^-6``). ``S.1111.111`` (0x7F and 0xFF)
   is NaN. There is no infinity. The largest magnitude is 448.

FP32
   IEEE 754 binary32. Every FP32 operation inside the lane rounds to nearest,
   ties to even, to 24 significant bits as if the exponent range had no lower
   end. A result below ``2^-126`` in magnitude after that rounding is flushed
   to zero: ``fp32_mul`` gives a zero with the product's sign and ``fp32_add``
   gives +0. A subnormal operand is taken as zero, and ``fp32_add`` gives +0
   for every zero sum. Flushing happens only when o[d] or l decays after
   large jumps of the running maximum. The value ranges never produce an
   overflow or an infinity, except the minus infinity that marks a masked
   score and the initial running maximum.

BF16
   The upper 16 bits of an FP32 number after rounding to nearest even
   (``(x + 0x7FFF + x[16]) >> 16``). The canonical NaN is 0x7FC0.

An E4M3 element with exponent field E and mantissa M is taken as the integer
significand ``s = 8 + M`` (``s = M`` when E is 0) and the exponent
``e = max(E, 1)``. Its value is ``s x 2^(e - 10)``.

Score path
----------

Products
~~~~~~~~

For each query element q and key element k, the product has the 8-bit
significand ``Pi = s_q x s_k`` (0 to 225), the sign ``x_q xor x_k`` and the
exponent ``ei = e_q + e_k`` (2 to 30). Its value is ``Pi x 2^(ei - 20)``.
Products are exact.

Product tree
~~~~~~~~~~~~

One key beat carries W key elements (slice s holds dimensions ``sW`` to
``sW + W - 1``). The W products of a slice are aligned to the largest exponent
``emax`` of the slice (zero products included):

``Ti = floor(Pi x 2^8 / 2^(emax - ei))``

Each term keeps 8 guard bits and is truncated towards zero in magnitude; a
shift of 16 or more gives 0. The slice sum ``S = sum(+/- Ti)`` is exact, and the
slice value is ``S x 2^(emax - 28)``.

Score accumulator
~~~~~~~~~~~~~~~~~

The slices of one key are summed exactly in a 52-bit two's complement
accumulator whose least significant bit weighs ``2^-26``:
``A = sum(S << (emax - 2))``. The score is A x 2^-26 rounded once to FP32
(round to nearest even). This is the split accumulator of the plan: the FP32
normalization is deferred to the end of the key, so that the per-slice add is
a plain integer add. |A| stays below ``2^50``, so nothing overflows.

Scale and mask
~~~~~~~~~~~~~~

The scaled score is ``x = fp32_mul(score, scale)``. The scale register holds a
positive FP32 number with a biased exponent from 64 to 190 (magnitudes
``2^-63`` to just under ``2^64``); a write of any other value is refused. The
scale is applied as written. To get the natural softmax, write
``log2(e) / sqrt(64) = 0.18033688`` (0x3E38AA3B), because the exponential below
is base 2.

A key whose context index is at or above the row's effective limit is masked:
its scaled score is minus infinity, its probability is +0, and its value
products are +0 whatever its bytes hold.

Block maximum and running maximum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block is eight consecutive keys of a chunk (keys 8b to 8b + 7 of the chunk).
For a block with at least one unmasked key, ``bmax`` is the largest scaled
score of its unmasked keys and ``m_new = max(m, bmax)``. A block whose keys are
all masked changes nothing: m, l and every o[d] keep their values.

Exponential
~~~~~~~~~~~

``exp2(-D)`` for ``D >= 0`` is evaluated from a table and a first-order
polynomial:

1. ``Dq = floor(D x 2^10)``. If ``D >= 64`` the result is exactly 0.
2. ``i = Dq >> 10`` (0 to 63), ``f = Dq mod 2^10``, ``j = f >> 5``,
   ``r = f mod 32``.
3. ``c0[j] = round(2^16 x 2^(-j/32))`` for j = 0 to 31 and ``c0[32] = 32768``;
   ``c1[j] = c0[j] - c0[j + 1]``. ``round`` is to nearest, ties away from zero.
4. ``y = c0[j] - floor(c1[j] x r / 32)``, an integer from 32791 to 65536.
5. ``exp2(-D) = y x 2^(-16 - i)``.

The table is generated by ``model/attn_model.py`` and typed into the RTL.

Probabilities
~~~~~~~~~~~~~

For each unmasked key k of the block, ``D = fp32_sub(m_new, x_k)`` and the
probability ``p_k`` is ``exp2(-D)`` rounded to E4M3 (round to nearest even,
with subnormals; the result is never above 1.0 and values below ``2^-10`` round
to +0). Masked keys get ``p_k = +0``. The block sum ``bs`` is the exact sum of
the eight probabilities (a multiple of ``2^-9``, at most 8.0), taken as FP32
exactly.

Rescale factor
~~~~~~~~~~~~~~

``F = exp2(-fp32_sub(m_new, m))`` as an FP32 number (exact, since y has 17
bits), or 0 when the difference is 64 or more. F is 1.0 when the maximum does
not move.

Value tree
~~~~~~~~~~

For output dimension d, the eight products ``p_k x v_k[d]`` of the block are
formed as in the product tree (E4M3 times E4M3). For a masked key both
operands are replaced by +0, so its product is +0 with exponent 2 and never
raises the tree's largest exponent. An unmasked key whose probability is +0
keeps its value's exponent, as every zero product does. They are aligned to the largest exponent of the eight
with 8 guard bits, truncated and summed exactly, as above. The tree value
``t_d = S x 2^(emax - 28)`` is exact in FP32. The tree always spans the
block's eight keys, whatever W is: at W = 16 two trees work side by side on
dimensions 2j and 2j + 1, and at W = 4 the first four products are held
unaligned in a partial register and the tree completes in the next cycle, so
the result does not depend on W.

Running state
~~~~~~~~~~~~~

At admission a lane sets ``m = -inf`` and ``l = 0``, and marks o[] as not
loaded. For each block with an unmasked key, in the row's order:

* the row's first such block loads ``l = bs`` and ``o[d] = t_d`` by selection;
* every later one computes ``l = fp32_add(fp32_mul(l, F), bs)`` and
  ``o[d] = fp32_add(fp32_mul(o[d], F), t_d)``;
* then ``m = m_new``.

Because the block that holds the maximum contributes ``p = 1.0``, l is at least
1 after the first unmasked block.

Results
~~~~~~~

After the row's last block:

* ``r = 1 / l`` rounded to nearest even in FP32 (an exact division);
* output ``out_d = bf16(fp32_mul(o[d], r))``;
* log-sum-exp ``lse = fp32_mul(fp32_add(m, L2(l)), LN2)`` with
  ``LN2 = 0x3F317218``.

``L2(l)`` is ``log2(l)`` from a table and a first-order polynomial. With
``l = 2^e x (1 + g / 2^23)``, ``j = g >> 18``, ``u = (g >> 8) mod 2^10``:
``a0[j] = round(2^16 x log2(1 + j/32))`` for j = 0 to 32,
``a1[j] = a0[j + 1] - a0[j]``, and
``L2 = e + (a0[j] + floor(a1[j] x u / 1024)) / 2^16``, converted exactly to
FP32.

Special rows
~~~~~~~~~~~~

======================  ===========================================================
Case                    Result
======================  ===========================================================
limit 0                 every output +0, lse minus infinity (0xFF800000), flag
                        ``empty``
NaN                     a NaN element (E4M3 0x7F or 0xFF) in the query, in an
                        unmasked key, or in the value of an unmasked key: every
                        output 0x7FC0, lse 0x7FC00000, flag ``nan``
limit above ``32 x C``  the limit is clamped to ``32 x C`` at admission, flag
                        ``clamped``
======================  ===========================================================

A NaN in a masked key or in the value of a masked key has no effect. The
query's NaN counts only if the row has an unmasked key.

Ring, rows and scheduling
-------------------------

The context has C chunks of 32 keys (C from 1 to 2048, set in the register
``CTX_CHUNKS``). The ring holds eight slots. The key stream visits chunks in
the order 0, 1, ..., C - 1, 0, 1, ..., and slot ``n mod 8`` holds the n-th
chunk of that order. When C is 8 or less, every chunk stays resident. When C is
above 8, a slot is released after the value pass of its last block has ended
and is refilled with the chunk eight ahead in the order, which is requested on
the chunk request port at once. A request waits only while 63 requested
chunks, those of earlier contexts included, are not yet delivered. Chunks
return on the fill port in request order.

The stream advances one block per block period P and pauses, a whole number of
block periods at a time, at a chunk boundary whose next slot is not filled. It
runs while any lane holds a row or a row waits in staging. It also streams the
chunk that starts at the boundary where the last row retires. Block periods
run on a fixed grid of P cycles from the release of ``rst_n``, so the stream
starts or resumes at a period boundary.

A row's effective limit is ``L = min(limit, 32 x C)``. It needs chunks
0 to ``ceil(L / 32) - 1``. It joins a lane at a chunk boundary, at the chunk
``c0`` that starts there, and takes chunks in stream order. Its last chunk is:

* ``c0`` when L is 0;
* ``c0 - 1`` when ``0 < c0 < ceil(L / 32)``;
* ``ceil(L / 32) - 1`` otherwise.

The row retires after the last key of its last chunk. Its result header carries
``c0``, so the model reproduces every result bit for bit.

Staged rows are loaded in arrival order into the next-query register of a lane
that has no row or whose row is in its last chunk, lanes taken in index order.
A row joins at a chunk boundary once that lane's next-query register is loaded
and the lane can join (see below). Any number of lanes can change rows at one
boundary without pausing the stream.

Context start
~~~~~~~~~~~~~

A write to ``CTX_CHUNKS`` starts a context, even with the same value. It is
accepted only while the block is idle: no next-query register loaded, no row
active in a lane and no result waiting. Rows in staging do not count, since
they take the context only when they join. The scheduler then discards every
fill still owed for earlier requests, marks every slot empty and requests the
new context's first ``min(C, 8)`` chunks. Rows are loaded into lanes only
while C is at least 1, and they join once the first chunk is filled. Because nothing is kept between contexts, the
host starts the context again whenever it changes the keys or values in memory,
for example after appending a key. A busy write is refused and sets the sticky
``refused`` bit of ``STATUS``. After reset C is 0 and no row joins.

Lane timing
-----------

Key stream
~~~~~~~~~~

Each lane sees one key beat per cycle while the stream runs: W elements of one
key (slice s, dimensions sW to sW + W - 1), the slices of a key in order, the
eight keys of a block in order, 64/W beats per key. A beat carries the key's
context index (chunk x 32 + key), and flags for the key's first and last slice
and for the first beat of a chunk. Block n's beats occupy one block period of P
consecutive cycles.

Value stream
~~~~~~~~~~~~

The value pass of block n starts exactly ``VALUE_OFFSET`` cycles after the
last key beat of block n has been in the lane input register, and lasts P
cycles. Value beat j carries W elements:

=====  ==========================================================
W      Beat j
=====  ==========================================================
4      dimension j / 2, keys 4(j mod 2) to 4(j mod 2) + 3
8      dimension j, keys 0 to 7
16     dimensions 2j and 2j + 1, keys 0 to 7 of each (low byte
       group for 2j)
=====  ==========================================================

Element i of a beat sits in bits 8i + 7 to 8i. Passes of consecutive blocks
follow each other without a gap. The value pass of the last block before a
pause still runs.

Lane depth
~~~~~~~~~~

``LANE_DEPTH``, from a block's last key word at the lane input register to its
eight probabilities at the value tree, is ``VALUE_OFFSET + 1`` = 17 cycles,
the same in every lane.

Read-out
~~~~~~~~

o[] is a ring of 64 FP32 registers that advances W/8 dimensions per cycle
(one dimension every second cycle at W = 4) during each pass, so that the
dimension at its head is the one that the value beat updates. A row's
read-out is one pass over the ring: each o[d] is multiplied by 1/l, rounded to
BF16 and written to the lane's output buffer of one result (a header and eight
beats).

The read-out of a retiring row starts P cycles after its last value pass
started, which is also the first value pass that a row joining at the same
boundary can make; that row's first update of o[d] loads t_d while the old
o[d] goes to the read-out. 1/l is ready before then. If the output buffer
still holds an earlier result at that moment, o[], m and l are kept and the
read-out starts at the first cycle that the buffer is empty.

A lane can join a row at a chunk boundary when it has no row and no read-out
pending, when its read-out is running, or when the boundary ends its row's
last chunk and its output buffer is empty. A finished result is offered to the
result collector once its read-out pass has ended.

Lanes and the result port
~~~~~~~~~~~~~~~~~~~~~~~~~

``result_collect`` takes whole results from the lanes in round-robin order,
starting after the lane that it served last, and sends each result's nine
beats back to back on the result port, stalling while ``res_ready`` is low.
Results therefore leave in an order that depends on timing; match them by tag.

Resets
------

``rst_n`` resets the compute domain and ``cfg_rst_n`` the configuration domain.
Each is asserted asynchronously and released through a two-stage reset
synchronizer in its own domain. The registers behind it use a synchronous
reset. In ``test_mode`` the synchronizer outputs are replaced by the raw reset.

While a domain is in reset, each ready and valid output of its ports is low.
The reset gates each handshake output after its port register, so the output
falls with the asynchronous assertion.

``rst_n`` must stay low for at least 4 cycles of ``cfg_clk`` (16 ns, 15
``clk`` cycles). It clears every row, result, slot, request and fill in
flight, and the registers return to their reset values. The DMA, the row
source and the result sink share ``rst_n`` and drop their own transfers. A
register access in flight is performed after ``rst_n`` is released and then
acknowledged.

``cfg_rst_n`` must stay low for at least 4 cycles of ``cfg_clk``. It clears
the register port's handshake only. An access in flight may or may not have
been performed. ``cfg_ack`` stays low until the compute domain has seen the
request fall, so the host can start its next access once ``cfg_ack`` is low.

Utilization
-----------

Utilization is measured on the placed design of each level, with its scan
flops and clock gates in and before the clock tree and its hold buffers.

==========  ======================================  ===================
Level       Utilization                             Target
==========  ======================================  ===================
attn_lane   standard cells over the core            58%, within 1 point
attn_top    own cells and SRAMs over the core       53%, within 1 point
            less the lanes' outlines
==========  ======================================  ===================

The point covers the rounding of the core to whole rows and sites and the
buffers that placement repair adds. The routed figure, with the tree and the
repair buffers, is reported beside it. The other physical targets are in
"Floorplan, clocking and power".
