Boreray-ATTN interface guide
============================

This guide gives everything that you see at the ports and registers of
``attn_top``, and the ports of the lane partition ``attn_lane``. The
arithmetic behind each result is in the specification.

Clocks and resets
-----------------

=============  ===========  ==================================================
Port           Direction    Description
=============  ===========  ==================================================
``clk``        in           compute clock, 1.111 ns (900 MHz)
``cfg_clk``    in           register port clock, 4.0 ns, asynchronous to clk
``rst_n``      in           compute reset, active low, asserted asynchronously
``cfg_rst_n``  in           register port reset, active low, asynchronous
=============  ===========  ==================================================

Each reset must be held low for at least 4 ``cfg_clk`` cycles (16 ns). While
``rst_n`` is low, ``fill_ready``, ``row_ready``, ``res_valid`` and
``req_valid`` are low, falling with the reset and not at a clock edge. While
``cfg_rst_n`` is low, ``cfg_ack`` is low. A port's ready or valid can first
rise at the third rising edge of its clock after release, so its first
transfer moves on the fourth edge. ``cfg_req`` is first sampled at the third
rising ``cfg_clk`` edge after release.

=========================  ===================================================
Reset                      What it clears
=========================  ===================================================
``rst_n`` alone            rows, results, slots, requests, fills, registers.
                           The DMA, the row source and the result sink are
                           reset by the same pin and drop their transfers. A
                           register access in flight is performed after
                           release and then acknowledged. An access whose
                           ``cfg_ack`` has risen is complete. ``rst_n`` does
                           not repeat it, and ``cfg_ack`` stays high until
                           ``cfg_req`` falls.
``cfg_rst_n`` alone        the register port handshake. An access in flight
                           may or may not be performed. ``cfg_ack`` stays low
                           until the compute domain has seen the request fall.
                           The host is reset by ``cfg_rst_n`` too and lowers
                           ``cfg_req`` while it is low.
both                       everything above
=========================  ===================================================

Streaming ports
---------------

Every streaming port is a valid/ready pair with a two-entry skid buffer: a
beat moves on a rising ``clk`` edge with valid and ready both high. Inputs and
outputs are registered at the boundary.

=====================  =========  ===========================================
Port                   Direction  Description
=====================  =========  ===========================================
``fill_valid``         in         KV fill beat valid
``fill_ready``         out        KV fill beat accepted
``fill_data[255:0]``   in         KV fill beat
``row_valid``          in         row input beat valid
``row_ready``          out        row input beat accepted
``row_data[127:0]``    in         row input beat
``res_valid``          out        result beat valid
``res_ready``          in         result beat accepted
``res_data[127:0]``    out        result beat
``req_valid``          out        chunk request valid
``req_ready``          in         chunk request accepted
``req_data[31:0]``     out        chunk number of the context (0 to C - 1)
=====================  =========  ===========================================

KV fill
~~~~~~~

The DMA returns each requested chunk as 128 beats, chunks in request order.
Byte i of a beat is ``fill_data[8i + 7:8i]``.

===========  ====================================================
Beat         Content
===========  ====================================================
2k           key k of the chunk, dimensions 0 to 31 (byte i = dimension i)
2k + 1       key k of the chunk, dimensions 32 to 63
64 + d       dimension d of the chunk's 32 values (byte i = key i)
===========  ====================================================

Fill never stalls for an SRAM conflict. ``fill_ready`` is low only in reset,
while the skid buffer is full, and while no request is owed, counting a
request from the second rising ``clk`` edge after it is taken. Beats that
arrive for requests made before a context start are accepted and discarded.

Row input
~~~~~~~~~

A row is five beats: one descriptor and four query beats. Once all 16 staging
slots are taken, the port still takes the first two beats of the next row into
its skid buffer, and ``row_ready`` then stays low until a slot is free.

=========  ===========  ====================================================
Beat       Bits         Content
=========  ===========  ====================================================
0          [15:0]       tag, returned in the result header
0          [31:16]      limit: keys 0 to limit - 1 are used
0          [127:32]     ignored
1 to 4     [8i+7:8i]    query dimension 16(beat - 1) + i, E4M3
=========  ===========  ====================================================

Result
~~~~~~

A result is nine beats, sent back to back: one header and eight output beats.

=========  ===========  ====================================================
Beat       Bits         Content
=========  ===========  ====================================================
0          [15:0]       tag
0          [31:16]      join chunk c0
0          [63:32]      log-sum-exp, FP32
0          [95:64]      effective limit, min(limit, 32 x C)
0          [96]         ``clamped``: the limit was above 32 x C
0          [97]         ``empty``: the effective limit is 0
0          [98]         ``nan``: a NaN reached an unmasked key
0          [127:99]     0
1 to 8     [16i+15:16i] output dimension 8(beat - 1) + i, BF16
=========  ===========  ====================================================

Chunk request
~~~~~~~~~~~~~

One beat per chunk, ``req_data`` holding the chunk number. Requests follow the
stream order, so the DMA returns fills in the same order.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================  ====================================
Case                                       Outcome
=========================================  ====================================
fill write and ring read on one SRAM       the read goes first, the write
                                           waits one cycle in that macro's
                                           write buffer
rows joining and retiring at one boundary  any number of lanes change rows
                                           together with no stall
lanes finishing together                   results leave in round-robin order
register write while rows are active       ``CTX_CHUNKS`` and ``SCALE``
                                           writes are refused and set
                                           ``STATUS.refused``; other
                                           registers take the write
result port stalled                        a finished row is kept in its lane
                                           and no new row joins that lane
                                           until its read-out has started
=========================================  ====================================

Register port
-------------

=====================  =========  ===========================================
Port                   Direction  Description
=====================  =========  ===========================================
``cfg_req``            in         access request (four-phase)
``cfg_write``          in         1 for a write
``cfg_addr[7:0]``      in         byte address
``cfg_wdata[31:0]``    in         write data
``cfg_ack``            out        access done
``cfg_rdata[31:0]``    out        read data, valid while ``cfg_ack`` is high
=====================  =========  ===========================================

An access is four-phase on ``cfg_clk``. The host sets ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``, and holds them all
until ``cfg_ack`` rises. ``cfg_ack`` rises once the access is done in the
compute domain. The host then lowers ``cfg_req``, and ``cfg_ack`` falls at
the second rising ``cfg_clk`` edge after that at the earliest. The next access
starts once ``cfg_ack`` is low.

Register map
~~~~~~~~~~~~

=======  ==============  ======  =============================================
Address  Name            Access  Content
=======  ==============  ======  =============================================
0x00     ``ID``          RO      0x41545401
0x04     ``CTX_CHUNKS``  RW      [11:0] context length C in chunks (reset 0).
                                 A write of 1 to 2048 starts a context; any
                                 other value, or a write while busy, is refused
0x08     ``SCALE``       RW      FP32 scale (reset 0x3E38AA3B). A positive
                                 value with a biased exponent of 64 to 190 is
                                 taken while idle; others are refused
0x0C     ``STATUS``      RW      [0] busy (RO): a row is loaded into a lane
                                 or active, or a result is waiting;
                                 [1] refused (sticky, write 1 to clear);
                                 [2] ring ready: set once the context's
                                 chunk 0 is filled, and kept until the next
                                 context start or reset
0x10     ``CONFIG``      RO      [7:0] LANE_WIDTH, [15:8] lanes (8),
                                 [23:16] VALUE_OFFSET
0x14     ``RESULTS``     RO      results sent since reset, modulo 2^32
=======  ==============  ======  =============================================

Other addresses read 0 and ignore writes.

Test ports
----------

===================  =========  ==============================================
Port                 Direction  Description
===================  =========  ==============================================
``scan_en``          in         scan shift enable
``test_mode``        in         bypasses the reset synchronizers and enables
                                every clock gate
``scan_in[63:0]``    in         chains 7i to 7i + 6 run through lane i,
                                chains 56 to 62 through the top's ``clk``
                                registers, chain 63 through ``cfg_clk``
``scan_out[63:0]``   out        chain outputs
===================  =========  ==============================================

Lane partition ports
--------------------

``attn_lane`` is hardened once and placed eight times. All its ports are on
``clk``, registered inside the lane, and driven by leaf registers of the
top's broadcast tree or read by the top's registers.

=========================  =========  =========================================
Port                       Direction  Description
=========================  =========  =========================================
``clk``                    in         compute clock
``rst_n``                  in         synchronous reset from the top's
                                      synchronizer, active low
``scan_en``, ``test_mode``  in        test controls
``scan_in[6:0]``           in         scan chain inputs
``scan_out[6:0]``          out        scan chain outputs
``key_valid``              in         a key beat is present
``key_data[8W-1:0]``       in         W key elements, slice s of one key
``key_first``              in         first slice of a key
``key_last``               in         last slice of a key
``key_chunk_start``        in         first beat of a chunk
``key_index[15:0]``        in         context index of the key (chunk x 32 +
                                      key)
``join_row``               in         with ``key_chunk_start``: the row in the
                                      next-query register joins here
``value_valid``            in         a value beat is present
``value_first``            in         first beat of a value pass
``value_data[8W-1:0]``     in         W value elements (see the specification)
``context_chunks[11:0]``   in         C, static while any row is active
``scale[31:0]``            in         scale, latched at each join
``load_valid``             in         a next-query word is present
``load_word[2:0]``         in         0: descriptor, 1 to 4: query beats
``load_data[127:0]``       in         the word, formatted as a row input beat
``next_loaded``            out        the next-query register holds a row
``can_join``               out        a row may join at the next boundary
``last_chunk``             out        the lane's row is in its last chunk
``row_active``             out        the lane holds a row
``result_valid``           out        a result beat is offered
``result_ready``           in         the collector takes the beat
``result_data[127:0]``     out        result beat, formatted as on the port
``result_last``            out        the last beat of a result
=========================  =========  =========================================

The top samples ``can_join`` and ``next_loaded`` when it issues a chunk's
first beat. Both stay true until a join, so a sample a few cycles old is
safe. ``load_valid`` is raised only while ``next_loaded`` is low, for the five
words of one row in order.
