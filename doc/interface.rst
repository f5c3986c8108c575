Interface
=========

This is the reference for everything that can be seen at the ports of ``ifc`` and in its registers. The function behind it is described in the Specification.

Ports
-----

==================== ===== ===== =========== =================================================================
Port                 Dir   Width Clock       Description
==================== ===== ===== =========== =================================================================
``clk_core``         in    1                 core clock, 122.88 MHz, 8.138 ns
``rst_core_n``       in    1     async       core reset, active low, at least 4 ``clk_core`` cycles
``clk_ring``         in    1                 ring clock, 25 MHz, asynchronous to ``clk_core``
``rst_ring_n``       in    1     async       ring reset, active low, at least 4 ``clk_ring`` cycles
``ddc_data``         in    32    clk_core    sample, I in bits 31 to 16, Q in bits 15 to 0, two's complement
``ddc_valid``        in    1     clk_core    sample valid
``ddc_ready``        out   1     clk_core    sample accepted when valid and ready are high
``ring_in_data``     in    8     clk_ring    ring byte from the previous node
``ring_in_valid``    in    1     clk_ring    ring byte valid
``ring_out_data``    out   8     clk_ring    ring byte to the next node
``ring_out_valid``   out   1     clk_ring    ring byte valid
``test_mode``        in    1     static      1 in scan test, 0 in functional operation
``scan_en``          in    1     clk_core    scan shift enable
``scan_in``          in    6     clk_core    scan chain inputs
``scan_out``         out   6     clk_core    scan chain outputs
``egress_tdata``     out   64    clk_core    AXI4-Stream data
``egress_tkeep``     out   8     clk_core    AXI4-Stream byte qualifiers
``egress_tlast``     out   1     clk_core    last beat of a packet
``egress_tvalid``    out   1     clk_core    beat valid
``egress_tready``    in    1     clk_core    sink ready
``agg_in``           in    144   clk_core    aggregation bus from the east neighbour
``agg_out``          out   144   clk_core    aggregation bus to the west neighbour
==================== ===== ===== =========== =================================================================

Port timing in functional mode is given in the Specification under Clocks and modes, and in the constraints. ``agg_out`` equals ``agg_in`` delayed by exactly two ``clk_core`` cycles, through either reset and while the block is disabled.

DDC samples
-----------

A sample is transferred in each ``clk_core`` cycle in which ``ddc_valid`` and ``ddc_ready`` are high. ``ddc_ready`` may fall without a transfer, and ``ddc_data`` is not required to hold. ``ddc_ready`` is low during a core reset, while the block is disabled, and in the cycle after ``CONTROL.ENABLE`` is cleared. At the nominal rate the DDC offers one sample every two cycles, and the block then never holds ``ddc_ready`` low for long. The DDC may pause and burst. A sample that a window read needs before it has been transferred makes that frame an underrun frame.

Egress stream
-------------

The stream follows AXI4-Stream. A beat is transferred when ``egress_tvalid`` and ``egress_tready`` are high, and the beat holds until then. Packets are made of 32-bit words. Beat i of a packet carries word 2i in ``egress_tdata[31:0]`` and word 2i+1 in ``egress_tdata[63:32]``. ``egress_tkeep`` is ``8'hff`` except on the last beat of a packet with an odd number of words, where it is ``8'h0f`` and ``egress_tdata[63:32]`` is zero.

After every core reset the first beat is a lone beat with ``egress_tlast`` at 1, ``egress_tkeep`` at 0 and zero data. It ends a packet that the reset may have cut. A sink must discard a packet whose header size (in words) disagrees with the bytes kept up to ``egress_tlast``, and must ignore a packet with no byte kept. After that beat the first packet is a context packet.

For each frame that is not dropped the block sends the frame's context packet and then one data packet per span, in ascending bin order. An underrun frame has no data packet.

Header word
~~~~~~~~~~~

Word 0 of every packet is a VITA 49.2 header.

========= ================================================================================
Bits      Field
========= ================================================================================
31-28     packet type: 1 (signal data with stream identifier) or 4 (context)
27        class identifier present: 0
26        data: trailer present, 0; context: 0
25        0
24        data: spectrum (S) 1; context: timestamp mode 0
23-22     TSI: 0, no integer timestamp
21-20     TSF: 1, sample count
19-16     packet count, modulo 16, counted separately for data and context packets from 0 after a core reset
15-0      packet size in 32-bit words
========= ================================================================================

Context packet
~~~~~~~~~~~~~~

======= ===================================================================================
Word    Contents
======= ===================================================================================
0       header, type 4, size 24
1       stream identifier (``STREAM_ID``)
2       timestamp bits 63 to 32
3       timestamp bits 31 to 0
4       context indicator field 0: zero, the words that follow are the block's own
5       frame status, below
6-21    sent map, word 6+i holds bins 32i to 32i+31, bin 32i+j in bit j
22      bits 31 to 16 frames dropped since the core reset, bits 15 to 0 underrun count
23      bits 31 to 16 zero, bits 15 to 0 frame number
======= ===================================================================================

Frame status (word 5):

======= ===================================================================================
Bits    Field
======= ===================================================================================
0       underrun: the frame's window was incomplete; the map is empty and no data packet follows
1       overflow: a stage of the frame's transform saturated
2       dropped: at least one frame was dropped since the previous context packet
3       skipped: at least one window was skipped since the previous frame
4       parity present (always 0 in this revision)
5       data held back (always 0 in this revision, see Parity, Metal change 2)
12-8    number of spans (0 to 16)
24-16   runs found in the map (0 to 256); more than 16 means that runs were merged
31-25   zero
======= ===================================================================================

The sent map is the union of the frame's spans. The frame number counts frames from 0 after a core reset or an enable, and the underrun count counts underrun frames and skipped windows since the core reset, this frame included. Both wrap at 16 bits.

Data packet
~~~~~~~~~~~

A span of L bins from bin ``first`` to bin ``last`` gives a packet of 6 + L words.

============ ===================================================================================
Word         Contents
============ ===================================================================================
0            header, type 1, size 6 + L
1            stream identifier
2            timestamp bits 63 to 32
3            timestamp bits 31 to 0
4            bits 31 to 16 first bin, bits 15 to 0 number of bins L
5            bits 31 to 24 span index (0 to 15), bits 23 to 16 number of spans, bits 7 to 0 block exponent e
6 to 5 + L   bin first + i in word 6 + i: bits 31 to 16 I, bits 15 to 0 Q
============ ===================================================================================

Each part is the transform's 16-bit value shifted right arithmetically by e and sign-extended from 12 to 16 bits. e is the smallest value from 0 to 4 for which every part of the span fits in 12 bits, as defined in the Specification under Block exponents.

Register ring
-------------

Frame format
~~~~~~~~~~~~

A frame is 9 bytes on consecutive ``clk_ring`` cycles with ``ring_in_valid`` high. Frames are separated by at least one cycle with ``ring_in_valid`` low.

====== =====================================================================================
Byte   Contents
====== =====================================================================================
0      hop count: the node that receives 0 is addressed; every node forwards it decremented (0 becomes 255)
1      command: bit 7 is 1 for a write and 0 for a read, bits 6 to 0 are 0
2      register address bits 15 to 8
3      register address bits 7 to 0
4-7    data, most significant byte first: write data, or read data in the answer
8      status: sent as 0, set by the addressed node
====== =====================================================================================

Every byte leaves on ``ring_out_data`` exactly two ``clk_ring`` cycles after it arrived, and ``ring_out_valid`` follows ``ring_in_valid`` with the same delay. The addressed node changes only byte 0 (decremented), byte 8 (status), and bytes 4 to 7 of a read that is answered done (read data) or error (zero). Bytes after the ninth are forwarded unchanged. A frame of fewer than 9 bytes is forwarded with its hop count decremented and starts no access. Bits 6 to 0 of the command are ignored. A frame matches a held result when its command bit and address are equal and, for a write, its data too.

The node leaves reset on the second rising edge of ``clk_ring`` after ``rst_ring_n`` rises. Bytes sampled on or before that edge are dropped, ``ring_out_valid`` is low until two cycles after that edge, and the first valid byte after it starts a frame. A frame cut by a ring reset is therefore forwarded short and starts nothing. A ring reset discards a held result.

Status codes
~~~~~~~~~~~~

====== ============ ============================================================================
Code   Name         Meaning
====== ============ ============================================================================
0x00   idle         not answered (no node was addressed)
0x01   done         the access of this frame has been carried out; a read returns its data
0x02   busy         the access has been started, or another access is in flight; repeat the frame
0x03   not ready    the core is in reset, or the access was lost to a core reset; repeat the frame
0x04   error        no register at this address; a write is ignored, a read returns zero
====== ============ ============================================================================

Access sequence
~~~~~~~~~~~~~~~

An access takes at least two frames: the first starts it and is answered busy, and a repeat of the same frame (same command, address and, for a write, the same data) is answered done or error once the core has carried it out. Each access is carried out exactly once. A register access completes within about 8 ring cycles of the frame's end, and a threshold access within one frame period of the datapath (at most about 5 us) while the block runs, so a host that repeats a frame every 12 ring cycles or more waits at most one repeat for a register.

Outcome where requests meet
---------------------------

============================================================ ======================================================================
Case                                                         Outcome
============================================================ ======================================================================
a frame arrives while an access is in flight                 busy; the frame starts nothing, whatever it asks
a different frame arrives while a result is held             the held result is discarded, the new access starts, busy
the same frame arrives twice after its result                the second is a new access (busy), carried out again
ring write to T and the detector's read of that bin          done in the detector's cycle for that bin; the detector uses the written value in that frame
ring read of T and the detector's read of that bin           the value read is the one the detector uses in that cycle
ring access to T while the block is disabled                 carried out at once
P: the extractor's write and the packer's read               the write goes first, the read waits one cycle; the order is invisible at the ports
S: the detector's read and write                             always to different bins in one cycle; no conflict can occur
register write while a frame is in flight                    frame-shaping fields apply from the next window read; others at once
ring access during a core reset                              not ready until at most five ``clk_core`` cycles plus three ``clk_ring`` cycles after ``rst_core_n`` rises; nothing is started (a frame addressed within about three ring cycles after the reset's assertion, or whose ninth byte leaves during the reset or the adoption that follows it, may still be answered busy, and is then either completed as not ready or carried out once the reset and the adoption have ended)
access in flight when the core is reset                      completed as not ready, never carried out afterwards
ring reset while an access is in flight                      the access completes in the core, the node captures its result after the reset, and a repeat of the frame is answered with it
ring access in the first ring cycle after either reset ends  answered by the rules above; the node takes frames from its first cycle out of reset
============================================================ ======================================================================

Registers
---------

Addresses are 16 bits and registers are 32 bits wide. Fields not listed read as zero and ignore writes. Writes to read-only registers are ignored and answered done. All registers but ``THRESHOLD[k]`` are reset by a core reset.

========== ================ ====== ================ ==================================================================
Address    Name             Access Reset            Fields
========== ================ ====== ================ ==================================================================
0x0000     ``ID``           RO     0x49464301       block identifier and revision
0x0001     ``CONTROL``      RW     0x00000000       bit 0 ``ENABLE``; bit 1 ``PARITY`` (reads 0 in this revision)
0x0002     ``STATUS``       RO     0x00000000       bit 0 datapath clocks running, bit 1 draining after a disable; bits 0 and 1 also read 1 after a core reset until the sink takes the first beat after the reset, and at the end of a drain bit 0 falls one cycle after bit 1
0x0003     ``STREAM_ID``    RW     0x00000000       VITA stream identifier in every packet
0x0004     ``SCALE``        RW     0x000001FF       bits 8 to 0: halve the outputs of stage s+1 when bit s is 1
0x0005     ``DETECT``       RW     0x00010004       bits 3 to 0 smoothing a, bits 11 to 8 threshold shift t, bits 18 to 16 hysteresis h
0x0006     ``FRAMES``       RO     0x00000000       bits 15 to 0: context packets written into the egress FIFO, modulo 2\ :sup:`16`
0x0007     ``DROPS``        RO     0x00000000       bits 15 to 0: frames dropped
0x0008     ``UNDERRUNS``    RO     0x00000000       bits 15 to 0: underrun frames and skipped windows
0x0009     ``OVERFLOWS``    RO     0x00000000       bits 15 to 0: overflow frames
0x1000+k   ``THRESHOLD[k]`` RW     undefined after  bits 15 to 0: threshold of bin k (k from 0 to 511)
                                   power-up, kept
                                   by a core reset
========== ================ ====== ================ ==================================================================

Every other address answers error. ``SCALE`` and ``DETECT`` shape frames: a write takes effect from the next window read, as the Specification describes under Frame information.

Speed grade
-----------

The speed grade ``ifc_fast`` has the same ports, packets, ring protocol and registers as the final revision after metal change 2 (Parity, Metal change 2), with these differences:

========================= ========================================================================================
Item                      Speed grade
========================= ========================================================================================
``clk_core``              138.24 MHz, 7.233 ns
``ID``                    0x49464306
DDC samples               up to 69.12 MSPS, one sample in two core cycles on average, as in the revisions
port budgets              ``ddc_*`` 2.667 ns, ``egress_*`` 3.2 ns, ``agg_*`` 3.645 ns, ``ring_*`` 18 ns, from the mean clock arrival at the block's registers
latency                   1,526 core cycles, as in the final revision, which is 11.04 us
========================= ========================================================================================

The ring runs at 25 MHz as in the revisions, and every figure given in core cycles holds at the grade's clock.
