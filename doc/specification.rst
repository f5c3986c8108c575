IF spectral-occupancy compressor
================================

The block takes complex samples from the DDC, transforms overlapping windows of 512 samples, decides for each bin whether the band is occupied, and sends only the occupied runs of bins as block-scaled 12-bit I/Q in VITA 49.2 packets. It is the sending half of the link, one of four such blocks on the satellite-gateway digitizer ASIC, and the receiver rebuilds the band from the packets.

The block is one flat level named ``ifc`` in IHP SG13G2, so its sign-off timing is already flat and no separate timing run across a hierarchy exists. Its core clock runs at 122.88 MHz (8.138 ns), the sample rate is 61.44 MSPS, and the register ring runs at 25 MHz. Ports are listed in the interface description (the Interface document), which is the reference for everything seen at the ports and in the registers. This document gives the function, the frame schedule, the arithmetic and the implementation.

Units
-----

============================= ================ ===========================================================
Unit                          Module           Function
============================= ================ ===========================================================
Input framer                  ``ifc_framer``   accepts samples, keeps the overlap history, reads windows, counts samples
FFT                           ``ifc_fft``      512-point radix-2\ :sup:`2` single-path delay feedback transform
Detector                      ``ifc_detector`` smoothed power, thresholds with hysteresis, bin maps
Span extractor                ``ifc_spans``    spans from a bin map, block exponents, frame records
Packer                        ``ifc_packer``   bin frame buffer, context and data packets
Egress FIFO                   ``ifc_egress``   512 x 64 packet FIFO and the AXI4-Stream master
Ring node                     ``ifc_ring``     byte-wide register ring in the ring clock domain
Registers                     ``ifc_regs``     configuration, counters, enable sequencing, core half of the crossing
Aggregation stages            ``ifc_agg``      two register stages on the neighbouring channel's 144-bit bus
============================= ================ ===========================================================

Every SRAM, clock gate, clock multiplexer and synchronizer sits behind a wrapper: ``ifc_sram_2p``, ``ifc_sram_1p``, ``ifc_clock_gate``, ``ifc_clock_mux``, ``ifc_sync`` and ``ifc_reset_sync``. A wrapper ties the macro's ``A_DLY`` and ``B_DLY`` to 1, its BIST enables to 0 and its bit masks to all ones, and registers ``DOUT`` into flip-flops with no logic between. A read therefore returns its data two cycles after the address is presented.

Transform size
~~~~~~~~~~~~~~

``LOG2_POINTS`` in ``ifc_pkg`` sets the transform length. It is 9 (512 points). The choice between 8 and 9 was left to the first synthesis, and its figures are given under Implementation figures.

Data flow
---------

Samples enter the framer over valid/ready. The framer writes each accepted sample into the history memory H and, once enough of a hop has arrived, reads a window of 512 samples (256 old, 256 new) at one sample per cycle into the FFT. The FFT emits the 512 bins of a frame in bit-reversed order at one bin per cycle. That stream goes to three consumers at once: the packer writes each bin into the bin frame buffer, the detector updates the smoothed power of the bin, and the span extractor accumulates the block exponents of the frame's spans. After the frame's last bin the span extractor writes the frame record (timestamp, flags, sent map and span descriptors) into P, and the packer then builds the frame's packets from the record and the bin frame buffer and writes them into the egress FIFO.

Frames
~~~~~~

A frame is one window through the transform. Frames are numbered in the order in which they leave the FFT, from 0 after a core reset or an enable. Period n is the time from the first bin of frame n to the first bin of frame n+1. Periods are at least 512 cycles long, and exactly 512 while the DDC delivers at the nominal rate. Units downstream of the FFT act on frame boundaries, not on a fixed cycle count, so a period can stretch when the DDC pauses.

=========================== ===========================================================================
Unit                        Work in period n
=========================== ===========================================================================
Framer                      reads the window of frame n+1 (or n+2, depending on DDC phase) into the FFT
FFT                         emits frame n
Packer (bin frame writes)   writes frame n into bin frame buffer F[n mod 2]
Detector                    updates S from frame n and writes the bin map that applies to frame n+2
Span extractor              scans the map that applies to frame n+1 and keeps its spans in registers
Exponent accumulation       compares frame n's bins with frame n's spans, then writes frame n's record
Packer                      packs frame n-1 from F[(n-1) mod 2] and the record of frame n-1
=========================== ===========================================================================

The map applied to frame n is therefore decided from the smoothed power up to frame n-2. The spans of frame n are final before its first bin leaves the FFT, so every block exponent is complete when the frame ends and each bin is read from F once.

Input framer
------------

Samples are complex, 16-bit two's complement, with I in ``ddc_data[31:16]`` and Q in ``ddc_data[15:0]``. A sample is accepted in a cycle in which ``ddc_valid`` and ``ddc_ready`` are both high.

Sample count and timestamp
~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer counts accepted samples in a 64-bit counter that is cleared by a core reset and by nothing else. The count of a sample is the counter value before it is accepted, so the first sample after a reset has count 0. A frame's timestamp is the count of the first sample of its window.

Windows
~~~~~~~

After a core reset or an enable, let s0 be the count of the first sample accepted. Window w covers the 512 samples with counts s0 + 256w to s0 + 256w + 511, in that order. Its first half repeats the second half of window w-1, and its second half (the hop of window w) is new. Window 0 consists of 512 new samples, and its hop is its second half like any other.

Let a(w) be the cycle in which the sample with count s0 + 256w + 319 is accepted, so that 64 samples of the hop are in. The read of window w starts in cycle r(w), the first cycle after a(w) that comes after the last cycle of the previous read. It then runs for exactly 512 consecutive cycles, one sample per cycle, and never stalls: the sample s0 + 256w + j is read in cycle r(w) + j from H address (s0 + 256w + j) mod 512.

If r(w) - a(w) is more than 250, window w is skipped. A skipped window is not read, it produces no frame, and it counts as an underrun. The framer then goes on with window w+1 under the same rules, with the same previous read. The limit keeps every frame that is sent within the latency bound below.

Underrun
~~~~~~~~

The sample that is read in cycle r(w) + j must have been accepted in an earlier cycle. If it was accepted in that cycle or later, the frame is an underrun frame, and the missing sample enters the transform as zero. The read goes on, and the frame passes through the FFT and the detector, but the detector leaves its state unchanged, no data packet of the frame is sent, and its context packet carries the underrun flag with an empty map and no spans.

Flow control
~~~~~~~~~~~~

The sample with count c is written to H address c mod 512 and overwrites the sample with count c-512. ``ddc_ready`` is a register. It is high in a cycle when, in the cycle before, the block was enabled, the restart that follows an enable had been taken, and the next sample would overwrite no sample that a read still needs. A read starts only if the block was enabled in the cycle before it, and a read in progress is completed when the enable falls. While window w is being read, with p samples of it read so far (the sample read in that cycle included), the oldest needed sample has count s0 + 256w + min(p, 256). Between reads it is the first sample of the next window to be read, and a window that is skipped stops being needed in the last cycle of the read before it. A write and a read of the same address in one cycle never occur, because the read of a sample that is being accepted in that cycle is an underrun and is not issued to the memory.

Frame information
~~~~~~~~~~~~~~~~~

When the read of a window starts, the framer copies the frame-shaping configuration (scale schedule, smoothing, threshold shift, hysteresis and parity enable) into the frame's information. That copy travels with the frame through the FFT, the detector, the span extractor and the packer, so a register write takes effect at the next window read and never within a frame. The information also holds the timestamp, the frame number (16 bits, from 0 after a reset or an enable, counting windows that are read, so a skipped window gets no number), the frame's underrun flag, a skipped flag (at least one window was skipped since the previous frame) and the underrun count (16 bits, underrun frames and skipped windows since the last core reset, this frame included).

FFT
---

The FFT is a radix-2\ :sup:`2` single-path delay feedback pipeline with decimation in frequency. It takes 512 samples in natural order and emits 512 bins in bit-reversed order. Stage s (1 to 9) has a delay line of 2\ :sup:`9-s` words. The delay lines of stages 1 to 3 (256, 128 and 64 words) are the SRAMs D0, D1 and D2, and the 63 words of stages 4 to 9 are flip-flops. Frames enter as 512 contiguous samples, separated by any number of idle cycles. Every stage follows its own frame start, so the bins of a frame also leave as 512 contiguous outputs. The first bin leaves 530 cycles after the first sample enters, and the last bin 1,041 cycles after it. A restart discards every frame inside, and no partial output follows it.

The flip-flop lines of stages 4 to 6 (32, 16 and 8 words, ``ifc_fft_word_delay``) are circular buffers. A pointer steps in every cycle of the FFT's clock, and the word at the pointer is read and then written with the new value, so the read returns the value written exactly one line length earlier, whatever the pointer's start value. Each word is loaded through its own enable, the one-hot decode of the pointer, and synthesis gates its clock. A word's flip-flops are therefore clocked once in the line's length. The read is an AND-OR of the words with these enables, in which two enables change in a cycle, rather than a multiplexer tree on the pointer bits. The pointer has the asynchronous core reset and no restart, because the delay does not depend on it. The lines of stages 7 to 9 (4, 2 and 1 words, ``ifc_fft_shift_delay``) are shift registers.

Arithmetic
~~~~~~~~~~

The result is defined by the following in-place computation on an array x of 512 complex values with 16-bit two's complement parts. The pipeline must give exactly these values.

Functions used below, where sat(v) clamps v to the range -32768 to 32767 and every shift is arithmetic (rounding towards minus infinity):

==================== =======================================================================================
Function             Definition
==================== =======================================================================================
bf(v, s)             for each part of the 17-bit sum or difference v: v >> 1 if bit s-1 of the frame's scale schedule is 1, else sat(v)
neg_j(z)             (re, im) becomes (im, sat(-re))
cmul(z, w)           re = sat((z.re w.re - z.im w.im + 2\ :sup:`14`) >> 15), im = sat((z.re w.im + z.im w.re + 2\ :sup:`14`) >> 15)
W[e]                 (round(32768 cos(2 pi e / 512)), round(-32768 sin(2 pi e / 512))), 17-bit signed, round(v) = floor(v + 0.5)
bitrev(k)            the 9-bit index k with its bits in reverse order
==================== =======================================================================================

The computation, for pairs p = 1 to 4 with L = 512 / 4\ :sup:`p-1` (512, 128, 32, 8):

1. Stage 2p-1. In each block of L elements, for j = 0 to L/2-1, with a at offset j and b at offset j + L/2, write bf(a + b) at j and bf(a - b) at j + L/2.
2. Stage 2p. In each block of L/2 elements, for j = 0 to L/4-1, with a at offset j and b at offset j + L/4, first replace b by neg_j(b) if the block is the second half of its block of L, then write bf(a + b) at j and bf(a - b) at j + L/4.
3. Twiddles. For every position, with q its offset in its block of L, b1 = 1 if q >= L/2, b2 = 1 if (q mod L/2) >= L/4 and j = q mod L/4, replace the element by cmul(element, W[e]) with e = (512/L) j (b1 + 2 b2) mod 512.

Stage 9 then takes the pairs (2i, 2i+1) and writes bf(a + b) and bf(a - b). Position k of the array then holds bin bitrev(k), and the bins leave in position order.

W[0] is (32768, 0), so cmul with it returns its input unchanged, and the pipeline may bypass those multiplications. The twiddle table is generated by a script and committed with it.

Scaling and overflow
~~~~~~~~~~~~~~~~~~~~

The scale schedule (register ``SCALE``) has one bit for each stage. With every bit set, the output is the DFT divided by 512 and no butterfly can saturate, but neg_j of a real part of -32768 and the twiddle multiplications still can. A frame in which any butterfly, neg_j or cmul saturates is an overflow frame. The flag leaves the FFT with the frame's last bin and is carried in the frame's context packet. A full-scale corner rotated by a twiddle (32767 + j32767 times W[64]) reaches 46,340, so saturation after the multiplications is needed even with every stage scaled.

Detector
--------

The detector handles each bin in the order in which it leaves the FFT. It reads the bin's state word from S (port B) and its threshold from T, and writes the new state word to S (port A) a few cycles later. Each bin is visited once per frame, always in the same order, so the read and the write of one address never overlap and no bypass is needed.

The state word of bin k is ``{occupied, smoothed[30:0]}``. With the frame's smoothing a (0 to 15), threshold shift t (0 to 15) and hysteresis h (0 to 7), and the bin's threshold T[k] (16-bit unsigned):

==================== =====================================================================================
Quantity             Definition
==================== =====================================================================================
power                min(I\ :sup:`2` + Q\ :sup:`2`, 2\ :sup:`31` - 1)
smoothed'            smoothed + ((power - smoothed) >> a), a signed difference and an arithmetic shift
on level             T[k] << t (31 bits)
occupied'            if occupied: smoothed' >= (on level >> h), else: smoothed' > on level
map bit              occupied', in the map that applies to the frame two frames later
==================== =====================================================================================

After a core reset or an enable, the first frame that is not an underrun frame initializes every bin: smoothed' is the power and occupied' is 0. Until then map bits are 0. An underrun frame changes no state word, and its map bits are the bins' current occupied bits (0 before initialization).

Bin maps
~~~~~~~~

The detector fills the map of frame n+2 while the span extractor reads the map of frame n+1 from the completed map, a 512-bit register. Position p of a map holds bin bitrev(p), the p-th bin that leaves the FFT. The map being filled is written 16 bits at a time. A 15-bit collecting register shifts in the map bit of every valid bin, and with the bin at position 16g + 15 (g from 0 to 30) the collecting register and that bin's map bit are written into bits 16g to 16g + 15 of a 496-bit register through the group's own enable. With the frame's last bin (position 511) the completed map loads that bin's map bit, the collecting register and the 496 bits at once. The detector then raises ``map_ready`` for one cycle, 8 cycles after the frame's last bin. No map register is cleared, because every frame writes every group before its last bin. The extractor starts a reset or an enable with two empty span sets, so frames 0 and 1 have no spans.

Threshold access from the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T is a single-port memory read by the detector in every cycle of a frame. A ring access to T waits in a pending register. It is carried out in the cycle in which the detector reads that bin's threshold: a write is written to T in place of the read, and the detector uses the written value for that bin; a read returns the value that the detector reads. While no frame passes through the detector, the access is carried out at once. Every access therefore ends within one frame period. The threshold access path and T are clocked by the free-running core clock, so it works while the datapath is disabled. T holds no defined value after power-up, and the host must write every threshold before it enables the block.

Span extractor
--------------

When ``map_ready`` rises the extractor scans the completed map (the one that applies to the next frame but one from the detector's view, that is, to frame n+1 during period n) in natural bin order, two bins per cycle, 256 cycles in all.

Runs and merging
~~~~~~~~~~~~~~~~

A run is a maximal range of consecutive set bits. The number of runs R is counted (0 to 256). If R is 16 or less, each run is a span. Otherwise the gaps between consecutive runs are ranked by length, a longer gap ranking higher and, between gaps of equal length, the one at lower bins ranking higher. The 15 highest-ranking gaps are kept. The spans are then the ranges from the first run's first bin to the last run's last bin, split at the kept gaps, so exactly 16 remain. The extractor keeps the 15 best gaps during the scan by dropping the lowest-ranking one whenever a 16th arrives, and needs no pass after the scan. The spans are final a few cycles after the scan, well before the first bin of the frame that they apply to.

Block exponents
~~~~~~~~~~~~~~~

At a frame's first bin the spans of that frame are copied into a second set of registers, and every bin of the frame is compared with all 16 spans. For each span the extractor accumulates the bitwise OR of m(I) and m(Q) over its bins, with m(x) = x for x >= 0 and m(x) = -x - 1 otherwise. The exponent e of a span is the smallest value from 0 to 4 for which that OR is below 2\ :sup:`11+e`. A bin is scaled to x >> e, which always fits in 12 bits.

The extractor also records which bins fall in any span. That sent map equals the union of the spans.

Frame record
~~~~~~~~~~~~

After the frame's last bin the extractor writes the frame's record into P, 18 words of 64 bits at base 32 times the record slot (frame number mod 2), and raises ``record_ready`` with the slot. For an underrun frame the record holds no span, no run and an empty map.

====== ===========================================================================================
Word   Contents
====== ===========================================================================================
0      timestamp
1      bit 0 underrun, bit 1 overflow, bit 2 parity enable, bit 3 skipped, bits 8 to 12 span count (0 to 16), bits 16 to 24 runs found, bits 32 to 47 frame number, bits 48 to 63 underrun count
2-9    sent map, word 2+i holds bins 64i to 64i+63 with bin 64i+j in bit j
10-17  span descriptors, word 10+i holds span 2i in bits 0 to 31 and span 2i+1 in bits 32 to 63
====== ===========================================================================================

A descriptor holds the first bin in bits 0 to 8, the last bin in bits 16 to 24 and the exponent in bits 28 to 30. Spans are in ascending bin order, and descriptors beyond the span count are zero. The packer reads P through the extractor, which grants a read in any cycle in which it does not write.

Packer
------

The packer writes every bin of the FFT stream into F[n mod 2] at the bin's natural index, through port A. For frame n-1 it then works from F[(n-1) mod 2], reading two bins per cycle through ports A and B, so it must end before the first bin of frame n+1, which is at least 512 cycles after frame n-1's last bin. The worst frame needs about 350 cycles.

When a record is ready, the packer reads its header and descriptors and computes the frame's exact length in beats: 12 for the context packet, plus, for each span of L bins, 3 header beats and ceil(L/2) data beats. If that is more than the free space of the egress FIFO (512 less the beats in E0 and E1, where the beat in the output register does not count), the whole frame is dropped: no packet of it is written, the drop counter is incremented and the next context packet carries the dropped flag. Otherwise the context packet and then one data packet per span are written, in span order, at up to one beat per cycle. The packer never waits for the FIFO within a frame. Without backpressure no frame is dropped at any occupancy. The packet counts, the drop count and the pending dropped flag are kept through a restart and cleared only by a core reset.

Packet formats
~~~~~~~~~~~~~~

Packets are sequences of 32-bit words. Beat i of a packet carries word 2i in ``egress_tdata[31:0]`` and word 2i+1 in ``egress_tdata[63:32]``. A packet with an odd number of words ends with a beat whose upper half is zero and whose ``egress_tkeep`` is ``8'h0f``. Every other beat has ``egress_tkeep`` at ``8'hff``. ``egress_tlast`` marks the last beat of each packet. The formats are given bit by bit in the Interface document.

Each packet starts with the VITA 49.2 header word and the stream identifier (register ``STREAM_ID``). The timestamp is a 64-bit fractional timestamp of the sample-count kind (TSI = 0, TSF = 1). Data packets and context packets each have their own 4-bit packet count, which starts at 0 after a core reset.

The context packet (24 words) carries the frame's timestamp, status, sent map and drop count. Each span's data packet (6 + L words) carries the timestamp, the span's place and exponent, and its L bins with I and Q as 12-bit values sign-extended to 16 bits.

Egress FIFO
-----------

The FIFO holds 512 beats of 64 bits in E0 (low half) and E1 (high half). It stores only data. The AXI4-Stream side finds the packet boundaries from the size field of each packet's header word, so ``egress_tlast`` and ``egress_tkeep`` need no storage. The master holds ``egress_tvalid`` and the beat until ``egress_tready`` is high.

After every core reset the master first sends one beat with ``egress_tlast`` high, ``egress_tkeep`` at zero and zero data. The sink discards a packet whose size field disagrees with the bytes kept up to ``egress_tlast``, and ignores a packet with no byte kept. A packet that a reset cut is then lost alone, and the first context packet after the reset is received.

Register ring
-------------

The ring is a daisy chain of nodes, one byte per ``clk_ring`` cycle. A frame is 9 bytes on consecutive cycles with ``ring_in_valid`` high, and frames are separated by at least one idle cycle. The node forwards every byte to ``ring_out_data`` exactly two ring cycles after it arrives, with ``ring_out_valid`` following ``ring_in_valid``. The frame format, the status codes and the register map are in the Interface document.

Byte 0 of a frame is a hop count. Every node decrements it (0 becomes 255). A node that receives hop count 0 is addressed and answers in the same frame: it replaces the status byte and, for a completed read, the data bytes. The configuration registers live in the core domain, so an access is split. The first frame starts the access and is answered busy. A later frame with the same command, address and, for a write, the same data is answered with the result once the core has completed the access. The host repeats a frame that was answered busy or not-ready.

The node holds one request at a time. Its answer is decided from the node's state when the frame's address has been received (byte 3). The node starts the access as the ninth byte leaves, two ring cycles after it arrives, and a ring reset before then starts nothing. A frame shorter than 9 bytes is forwarded and starts nothing.

======================================= ============================================================
State when the frame is addressed       Answer and action
======================================= ============================================================
core in reset                           not-ready; nothing is started
access in flight                        busy
result held, frame matches it           the result (done or error), read data for a read; the result is released
no result, or result does not match     busy; the new access starts and replaces any held result
======================================= ============================================================

Crossing between the ring and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node starts an access by toggling the request toggle, with the command, address and write data held stable in registers. The core synchronizes the toggle through ``ifc_sync``, carries out the access, sets the response (status and read data), and then toggles the acknowledge toggle. The node synchronizes the acknowledge, and an access is in flight while the two toggles differ. The node captures the response when it sees them equal again. Both directions use two-stage synchronizers without reset, and every crossing is bounded by one core period.

Only the core adopts the other side's toggle. The request toggle and the held request are not reset by either reset. During a core reset and for three core cycles after it ends, the core copies the synchronized request toggle into its acknowledge toggle, and the response status is reset to not-ready. A request that was in flight at a core reset is therefore completed as not-ready: it is neither carried out nor repeated, and no access is invented. After a ring reset the node treats the request as in flight if the toggles differ, and waits for the acknowledge before it starts another.

Registers and enable
--------------------

The registers are in the core domain and are reset by a core reset. ``CONTROL.ENABLE`` starts and stops the datapath.

Enable
~~~~~~

When ``ENABLE`` is set, the datapath clocks run and a one-cycle restart clears the framer, the FFT, the detector's control state and maps, and the span extractor's frame state. The sample counter, the counters and the egress FIFO are not cleared. The framer then starts a new first window.

A restart ends nothing that the packer has taken. A frame whose record the packer has begun to read is measured, decided, and sent whole or dropped as in a run, and the span extractor keeps serving its record reads, so every packet that reaches the egress FIFO is whole and every context packet is followed by the data packets that it announces. The restart clears only the packer's pending record, whose frame is neither sent nor counted as dropped, and the write parity of the bin frame buffer, so the new run's frame 0 is written into F0. A write of ``ENABLE`` at 1 may therefore land at any point of a drain. The longest frame has 325 beats (13 context beats and 16 spans that cover every bin), which the packer writes within about 400 cycles of the restart, and the new run's first bin reaches F and P no earlier than 832 cycles after it (320 samples before the first read and 512 cycles of the read), so the two frames never share a buffer.

Disable
~~~~~~~

When ``ENABLE`` is cleared, ``ddc_ready`` falls in the next cycle and no new window read starts. A window read in progress is completed, and every frame in flight is processed and packed. The egress FIFO drains and the packet in progress ends with its ``egress_tlast``. Once every unit is idle, with ``ddc_ready`` and ``egress_tvalid`` low, the clock gates of the framer, FFT, detector datapath, span extractor, packer and egress FIFO close. ``STATUS`` shows the state. The aggregation stages, the ring node, the registers and the threshold access path are never gated, so the bus keeps its two-cycle latency and the ring can enable the block again. Thresholds can be written at once while the block is disabled.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous active-low resets. Each is released through a two-stage ``ifc_reset_sync`` in its own domain. ``test_mode`` bypasses both synchronizers.

=============== ============================ ===================================================================
Reset           Minimum length               Effect
=============== ============================ ===================================================================
``rst_core_n``  4 cycles of ``clk_core``     datapath, registers, counters, sample counter and egress FIFO to their reset state; ``ddc_ready`` and ``egress_tvalid`` low while it lasts; a ring access to the core is answered not-ready
``rst_ring_n``  4 cycles of ``clk_ring``     ring node answer state and output; ``ring_out_valid`` low while it lasts; the datapath keeps running with its configuration
both            4 cycles of each clock       as both above
=============== ============================ ===================================================================

The minimum lengths cover the reset synchronizer (two cycles) and the two-stage toggle synchronizers, which are not reset and hold the true level once their clock has run two cycles. The core's three cycles of adoption after its reset cover the synchronizer's latency, so a toggle seen during adoption is never taken for a new request. The aggregation stages have no reset. A core reset cuts an egress packet in flight, and the first beat after the reset ends it as described under Egress FIFO.

Latency and throughput
----------------------

Latency is counted from the transfer of the first sample of a window's hop to the last beat of the last packet of that window's frame, without backpressure. The worst frame has 16 spans of odd length that cover nearly every bin.

=================================================================== ==========
Step                                                                Cycles
=================================================================== ==========
64 samples of the hop before the read starts                        128
read start to the first sample at the transform (H and registers)   4
first sample in to the last bin out of the transform                1,041
detector, exponents and record written into P                       12
record to the first beat: header, descriptors, length and drop      15
context packet                                                      12
16 data packets: 256 data beats, 48 header beats, 16 partial beats  320
egress FIFO and output register                                     4
total, against a limit of 1,800                                     about 1,536
=================================================================== ==========

The bench's workload run measures the largest latency directly (``FIGURE latency_cycles``) over frames of full occupancy and frames of 16 odd-length spans. The figure and the run that gave it are in the README.

A window read can start up to 250 cycles late (see Windows), which keeps every frame that is sent within 1,800 cycles. Throughput is one transform per 512 cycles at any occupancy, because the framer, the FFT and the detector handle one bin per cycle and the packer needs at most about 350 cycles per frame. The bench's workload run measures both figures.

Clocks and modes
----------------

============ ======================== ============================================= =========== =========
Mode         ``clk_core``             Ring domain                                   test_mode   scan_en
============ ======================== ============================================= =========== =========
``func``     8.138 ns                 ``clk_ring``, 40 ns, asynchronous             0           0
``shift``    50 ns (20 MHz)           ``clk_core`` through ``ifc_clock_mux``        1           free
============ ======================== ============================================= =========== =========

In ``shift`` the whole block is on one clock and needs no lockup latch. The mode's constraints leave ``scan_en`` free, so the capture cycle (``test_mode`` at 1, ``scan_en`` at 0) is timed as well, including the paths between the two domains, which are then on one clock and get hold checks.

Test
~~~~

Every flip-flop is replaced by a scan flip-flop after the floorplan, and six chains, balanced to within one flip-flop, are stitched by placement after a first global placement. ``scan_in`` and ``scan_out`` are on the south edge, and ``scan_out`` is tied low in the RTL until the chains are stitched. Clock gates are ``sg13g2_slgcp_1`` behind ``ifc_clock_gate``, with ``scan_en`` on the test enable. Synthesis adds the same cell before every register bank that is written through an enable, where the enable is timed to the bank's clock without an exception. Its test enable is tied low in the synthesized netlist and joined to ``scan_en`` when the chains are stitched. No chain ends on the first stage of a synchronizer, and every chain ends on a flip-flop of ``clk_core``, because the functional constraints time ``scan_out`` against that clock.

Memories
--------

=========== ========================================= ====================== ===========================================
Instance    Macro                                     Unit                   Port use
=========== ========================================= ====================== ===========================================
H           ``RM_IHPSG13_2P_512x32_c2_bm_bist``       ``u_framer.u_hist``    A write (samples), B read (window)
D0          ``RM_IHPSG13_2P_256x32_c2_bm_bist``       ``u_fft.u_d0``         stage 1 delay line, 256 words
D1          ``RM_IHPSG13_2P_256x32_c2_bm_bist``       ``u_fft.u_d1``         stage 2 delay line, 128 words
D2          ``RM_IHPSG13_2P_256x32_c2_bm_bist``       ``u_fft.u_d2``         stage 3 delay line, 64 words
F0, F1      ``RM_IHPSG13_2P_512x32_c2_bm_bist``       ``u_packer.u_f0/u_f1`` A write (bins), then A and B read (packer)
S           ``RM_IHPSG13_2P_512x32_c2_bm_bist``       ``u_detector.u_state`` B read, A write a few cycles later
T           ``RM_IHPSG13_1P_512x16_c2_bm_bist``       ``u_detector.u_thr``   one read per cycle, ring accesses on visit
E0, E1      ``RM_IHPSG13_2P_512x32_c2_bm_bist``       ``u_egress.u_e0/u_e1`` A write (packer), B read (master)
P           ``RM_IHPSG13_1P_64x64_c2_bm_bist``        ``u_spans.u_rec``      two frame records, written by the extractor, read by the packer
=========== ========================================= ====================== ===========================================

The plan kept three records in P, because the span extractor was to write its part of a record a period early. Here the spans stay in registers until the frame ends, so two records are enough, and their base addresses are 0 and 32.

The macros hold no defined data after power-up. The framer reads no sample before it has been written, the detector initializes S on its first frame, T must be written by the host, and the FIFO, F and P are read only where they have been written.

Internal interfaces
-------------------

The units connect as ``rtl/ifc.sv`` shows. All of them are in the core domain except ``ifc_ring``. Units of the datapath take ``restart``, a one-cycle pulse that returns their control state to its reset value.

================================= =====================================================================================
Signals                           Timing
================================= =====================================================================================
``window_*`` (framer to FFT)      ``window_valid`` high for 512 consecutive cycles per frame, ``window_first`` with sample 0 and ``window_last`` with sample 511; ``window_scale`` is valid with ``window_first``, ``window_info`` with ``window_last``
``bin_*`` (FFT output)            ``bin_valid`` high for 512 consecutive cycles per frame in bit-reversed order, ``bin_index`` the natural bin index; ``bin_info`` holds the frame's information from ``bin_first`` to ``bin_last``; ``bin_overflow`` is valid with ``bin_last``
``map_ready``, ``map_pair_*``     ``map_ready`` pulses when a frame's map is complete; the extractor then reads bits 2i and 2i+1 as ``map_pair_bits`` for ``map_pair_index`` i, in the same cycle, until the next ``map_ready``
``threshold_*``                   ``threshold_request`` is held with the command, bin and data until ``threshold_done`` pulses, with ``threshold_read_data`` valid in that cycle; both sides on the free-running clock
``record_ready``, ``record_slot`` one-cycle pulse when a record is in P; the slot holds until the next pulse
``record_read_*``                 the packer holds ``record_read_request`` and the address (slot times 32 plus word); the read is taken in a cycle with ``record_read_grant`` high, and ``record_read_valid`` rises with the data two cycles later
``egress_write*``                 one beat per cycle at most; ``egress_free_beats`` is the number of beats that can be written without overflow, counted after the writes of earlier cycles
``*_busy``                        high while a unit holds a frame, a sample, a beat or a pending output; the datapath clock gates close when ``enable`` is low and every busy is low
================================= =====================================================================================

Frame information (``frame_info_t`` in ``ifc_pkg``) holds the timestamp, frame number, underrun count, the underrun and skipped flags, and the frame's copy of smoothing, threshold shift, hysteresis and parity enable. The scale schedule travels separately, because the first stage needs it with the first sample.

``map_ready`` must come one cycle after the last map bit of the frame is written, so that the register read through ``map_pair_bits`` is complete.

Final revision
--------------

The final revision adds Reed-Solomon parity to the context packet. It is built from the frozen RTL with a patch and two new files (``eco/``), in the base revision's outline and with every pin in place. Its parity, byte order, register bit and drop check are given below. ``ID`` reads 0x49464302 in the final revision, 0x49464303 after its first metal change, which also adds ``STATUS`` bit 2 (Parity, Metal change 1), 0x49464305 after its second, which also adds ``CONTROL`` bit 2 and a context-only mode (Parity, Metal change 2), and 0x49464304 in the compact derivative, which has the registers of metal change 1 in a smaller outline (Parity, Compact derivative).

.. include:: parity.rst

Implementation figures
----------------------

Synthesis
~~~~~~~~~

The first synthesis of the complete RTL at 512 points (commit ``daff36a``, run record First synthesis) gave the figures below. The plan estimated about 31,000 placed cells. The count is higher because the plan's unit estimates were low, mainly for the FFT, whose three general twiddle multipliers take about 4,400 cells each in this library, and for the span extractor, whose gap ranking compares a new gap with 15 kept ones in every cycle. A transform of 256 points would halve the frequency resolution that the plan was made for. ``LOG2_POINTS`` therefore stays at 9, and the planned size is corrected to the measured one. The locked bound of 1.5 times 62,000 cells is met.

No run was made at 256 points, and the RTL does not build with ``LOG2_POINTS`` at 8, because the FFT's nine stages are written out and the twiddle table is generated for a 9-bit exponent only. The saving at 256 points is therefore an estimate from the unit figures of run record First synthesis (47,781 cells in all):

=============================================================== ======== =======================================================
Change at 256 points                                            Cells    Arithmetic
=============================================================== ======== =======================================================
no multiplier after stage 8, which multiplies by eighth roots   1,394    its own figure
one butterfly stage fewer                                       540      FFT 25,718, less the four multipliers (16,941) and
                                                                         the flip-flop delay lines (3,894), over nine stages
detector maps of 256 bits                                       1,020    255 shift-register bits, 256 loaded bits at two cells
                                                                         each and half of the 512-to-2 read multiplexer
span positions one bit narrower                                 1,030    at most a ninth of the span extractor's 9,283
total                                                           3,984    8.3% of 47,781
=============================================================== ======== =======================================================

The flip-flop delay lines stay at 63 words, since the 32-word line moves from an SRAM into flip-flops. The twiddle table would hold about half as many entries, but the record does not give its share of the three general multipliers (15,547 cells), so it is left out. Each tenth of their cells saved would add 3.3% to the estimate.

================ ======== =========== =========== ==============
Unit             Cells    Flip-flops  Area (um2)  Planned cells
================ ======== =========== =========== ==============
``u_fft``        25,831   3,523       382,305     15,500
``u_spans``      9,131    1,230       131,806     2,200
``u_detector``   5,581    1,721       119,624     3,500
``u_packer``     2,848    602         50,256      2,000
``u_framer``     1,435    364         27,398      900
``u_ring``       665      165         12,677      2,000 with registers
``u_regs``       601      124         10,457
``u_egress``     660      205         14,245      500
``u_agg``        289      288         14,116      300
total            47,064   8,226       763,372     29,300
================ ======== =========== =========== ==============

Outline
~~~~~~~

The outline is computed by the floorplan script from the synthesized netlist. The tallest macro column (E0, F0, S and T with two 150 um channels and the 10 um gap between F0 and S) is 1,160.65 um, and with the halos the core is 1,285.20 um tall. The width then follows from the utilization of 48% over the core outside the macro outlines.

=================================== ========================
Figure                              Value
=================================== ========================
standard-cell area after scan swap  883,025 um2
macro area                          1,288,499 um2
core                                2,434.08 x 1,285.20 um
aspect                              1.89
utilization outside the macros      48.0%
bus corridor on Metal5              130 um
=================================== ========================

The Metal5 corridor for the aggregation bus is 130 um instead of the planned 80 um, because a trial global route with the 144 pins on adjacent tracks overflowed by up to 201% at the edge of H. With a pin on every second track it routes with free tracks left (run record First placements).

From release 1.2 on, P stands near the north edge with its pins facing south, under a 60 um band that holds the egress output registers, and D0's pin edge lies 240 um above the south edge instead of 200 um. With P's pins facing north under a 150 um band, every route between that band and the rest of the centre strip passed the gaps beside P, and in the narrower input band the FFT's stage 6 multiplier was pushed east of D0, where the bus and the DDC inputs pass. Each crossing of a Metal1 rail and a TopMetal1 strap has two columns of cuts, so that the stack leaves most of the vertical tracks under the strap free (run record Release 1.2).

D0's pin edge faces south 20 um above H's, which faces north, in the corner between D0's east edge and H's west edge. The routes of both macros' pins and the routes between the input band and the band east of D0 cross in that corner. In the first layouts of release 1.7 it held gcell edges up to seven tracks over the reserve in the final revision and the compact derivative, and metal change 2's global route overflowed there. The floorplan therefore keeps the corner free of cells, with a soft blockage between the two macros from 40 um below the lower pin edge to 40 um above the higher one, in every configuration. The same treatment of the corner between D1 and D2, where D1's pin edge faces north 65 um above D2's, was tried and not taken, because it moved the congestion and lost setup slack in four configurations (run record Release 1.7).

Timing closure
~~~~~~~~~~~~~~

Every layout goes through an ECO stage on its routed database. Where a scene misses setup by less than 0.15 ns without the fill, or misses hold, the stage buffers every stage slower than 0.8 ns on a failing path halfway to its load, repairs setup to that margin and hold, and routes the touched nets again. A layout that meets the margin is left as it was. The margin covers the fill, which took 0.09 to 0.11 ns from the worst setup paths of release 1.7's first layouts (Timing with the fill).

Scan port budgets
~~~~~~~~~~~~~~~~~

In ``shift`` the tester drives ``scan_in`` and ``scan_en`` 20 ns after the rising edge of ``clk_core``, which leaves about 30 ns for the buffer tree of ``scan_en``, and strobes ``scan_out`` at 20 ns, 40% of the 50 ns shift cycle. A bit launched by a rising edge must therefore be valid at ``scan_out`` 20 ns later, which the constraints express as an output delay of 30 ns. In ``func`` the scan pins take the 3.0 ns of the other south-edge pins, and ``scan_en`` and ``test_mode`` are held at 0.

Spare cells
-----------

Both revisions carry spare cells, so that a late change can be made in the metal and via layers alone, on the base layers of a signed-off layout. The flow inserts them after the first global placement and fixes their places. They are never in the RTL, where they would give mutants that no test can catch.

Changes to expect
~~~~~~~~~~~~~~~~~

The spares are sized for the changes that this block can expect after its base layers are out. Each is small and lies in the control logic, and each needs the cells below for one bit.

============================================== =============================== =====================================================================
Change                                         Units                           Cells for one bit
============================================== =============================== =====================================================================
a register field or status bit behind the ring registers, ring node            a flip-flop with its domain's reset, a set or clear term (AOI21 or
                                                                               OAI21 and an inverter), a write decode (NAND2, NOR2), a read term
                                                                               (MUX2 on the address decode, or AOI21)
a comparator or a counter's wrap               detector, span extractor,       an XOR2 for each compared bit, a NAND2 and NOR2 tree, a MUX2 for a
                                               packer                          load value
a word of a packet header                      packer                          a MUX2 and a select decode (NAND2, NOR2), and a constant from a tie
                                                                               cell
a new register bank behind an enable           any                             a clock gate
a hold repair on a new path                    any                             a delay cell
a new connection longer than the reach         any                             a buffer
a new net that breaks the antenna rule         any                             an antenna diode
============================================== =============================== =====================================================================

Clusters
~~~~~~~~

The spares come in clusters, 25.92 by 15.12 um and four rows high, of the design's own cells at drive strength 1 but the buffer. Every cluster holds the logic kinds below. Every other cluster of every other lattice row also holds a flip-flop and a clock gate, and the clusters beside the control units' registers hold two flip-flops and a clock gate. Every input is tied low by a tie cell of the cluster, seven inputs at most to a tie, so that a change can tie a freed or new input low on the same tie. Every output is left unconnected, and the cluster's high tie cell serves a change that needs a constant 1.

===================== ========================== ========= ========== =======
Kind                  Cell                       Logic     Sequential Control
===================== ========================== ========= ========== =======
NAND2                 ``sg13g2_nand2_1``         2         2          2
NOR2                  ``sg13g2_nor2_1``          2         2          2
inverter              ``sg13g2_inv_1``           2         2          2
AOI21                 ``sg13g2_a21oi_1``         2         2          2
OAI21                 ``sg13g2_o21ai_1``         1         1          1
XOR2                  ``sg13g2_xor2_1``          2         2          2
2:1 multiplexer       ``sg13g2_mux2_1``          2         2          2
buffer                ``sg13g2_buf_2``           1         1          1
delay cell            ``sg13g2_dlygate4sd3_1``   1         1          1
antenna diode         ``sg13g2_antennanp``       1         1          1
tie high              ``sg13g2_tiehi``           1         1          1
flip-flop             ``sg13g2_sdfrbpq_1``                 1          2
clock gate            ``sg13g2_slgcp_1``                   1          1
tie low               ``sg13g2_tielo``           5         6          6
===================== ========================== ========= ========== =======

The flip-flop is the scan flip-flop with asynchronous reset that every register of the design becomes. Its data, reset and scan inputs are tied low, so it holds 0 and stays outside the six scan chains. Its clock comes from the cluster's clock gate, whose enable and test enable are tied low and whose clock pin is on ``clk_core``, or in the ring node's cluster on the ring domain's clock. Sign-off then finds a clock on every register clock pin, as it requires, and the tree reaches one gate in each such cluster while the flip-flops behind it never toggle. A change that uses a flip-flop moves the gate's enable from its tie onto the new register's load enable, or onto the high tie cell, and its test enable onto ``scan_en``, which is the structure that synthesis gives every gated register. The leaf of the clock tree stays as built. The flip-flop's reset pin moves onto its domain's reset, and the flip-flop has no scan access unless the change also stitches it into a chain.

Reach
~~~~~

Every standard cell lies within 150 um of a spare of each logic kind, and within 400 um of a spare flip-flop and clock gate, measured from centre to centre along both axes.

The logic reach follows from what a new path can afford at the slow corner. Among the control units, the least setup slack on a path into a register is 0.38 ns in the packer, against 0.65 ns in the detector, 0.70 ns in the span extractor, 1.26 ns in the registers and 6.98 ns in the ring node (release 1.1's extracted layout of the base revision). At the slow corner a NAND2 of drive 1 takes about 0.1 ns and 4.3 ns per pF of load, and a routed wire adds 0.17 fF per um. A spliced NAND2 whose new wires run to the cluster and back, up to twice the reach with a fifth added for the route, drives about 60 fF and costs it about 0.4 ns with a realistic input slew. That fits every control unit's worst path but the packer's. Paths with less slack, the slower kinds (NOR2, AOI21 and OAI21, 9 to 11 ns per pF) and longer connections take the cluster's buffer.

A spare flip-flop starts a new register path, which has most of the period to spend. From 400 um away its wires add about 0.6 ns to the paths into and out of it. This lets the sequential kinds sit in fewer clusters, whose clock gates are all that the spares add to the clock tree.

Places
~~~~~~

The clusters lie on a diamond lattice whose rows are 110 um apart, with points 220 um apart along a row and every other row offset by half that, so that every point of the core is within 110 um of a lattice point. The sequential clusters take every other point of every other row, which puts every point within about 330 um of one. A lattice point that falls on a macro, its halo, a channel kept free of cells or a fixed cell moves to the nearest free place within 110 um, and is dropped where there is none.

The registers of each control unit (the registers, the ring node, the packer, the detector and the span extractor) are then divided into groups of about 300 by their nearest group centre, and each group gets a control cluster beside its register nearest to the group's centre. These regions therefore have more spares near them than the lattice alone gives.

A further cluster is placed, last, at the free place nearest any placed cell or any place in a channel that repair buffers may take, where that point is more than 115 um from a cluster's centre, or more than 364 um from a sequential cluster's. The margins below the reach cover the cluster's own size and the cells that legalization and repair move later. Where no place is free outside the channels, the cluster goes into the channel.

Placement, repair, the clock tree, hold repair, antenna repair and fill keep every spare where it is and at its size, since each is fixed and marked so that no repair touches it. The same marks make the database refuse to reconnect their pins, so a change clears them on the cells that it uses. The run record Release 1.2 gives the number of clusters in each revision and the cost of the spares in area, power and skew.

Metal fill
----------

Every configuration is delivered with metal fill on Metal1 to Metal5 and TopMetal1, inside its outline, so that it meets the kit's minimum metal densities without the chip's fill (Integration notes, Fill and density). TopMetal2 belongs to the chip and carries nothing, and the front-end layers meet their density rules without fill. The fill stage (``flow/fill.tcl``) runs after the final database, adds the fill as fill shapes of the database with ``density_fill``, and writes ``ifc_filled.def``, from which the GDS, the final extraction and the views are made.

Shapes and spacing
~~~~~~~~~~~~~~~~~~

The shapes follow the kit's filler rules (SG13G2 Layout Rules, Metal(n):filler and TopMetal1:filler). A Metal1 to Metal5 fill shape is 1 to 5 um wide (MFil.a1, MFil.a2) and keeps 0.42 um from other fill and from the layer's own shapes (MFil.b, MFil.c). A TopMetal1 fill shape is 5 to 10 um wide and keeps 3 um from both (TM1Fil.a, TM1Fil.a1, TM1Fil.b, TM1Fil.c). The block has no TRANS layer, so MFil.d and TM1Fil.d do not bind. The stage tries the shapes from the largest down in the free area that the previous ones leave:

========================= ==================================================================== ======== ========
Layers                    Shapes, width x height in um                                         To fill  To wires
========================= ==================================================================== ======== ========
Metal1, Metal3, Metal5    5 x 5, 5 x 3, 5 x 2, 5 x 1, 3 x 3, 3 x 2, 3 x 1, 2 x 2, 2 x 1, 1 x 1  0.42 um  0.42 um
Metal2, Metal4            5 x 5, 3 x 5, 2 x 5, 1 x 5, 3 x 3, 2 x 3, 1 x 3, 2 x 2, 1 x 2, 1 x 1  0.42 um  0.42 um
TopMetal1                 10 x 10, 5 x 5                                                       3.0 um   3.0 um
========================= ==================================================================== ======== ========

The narrow shapes are long along the layer's routing direction, so that they fit between parallel wires. The fill keeps 3 um from the die edge, so that nothing of the block lies within the spacing of the chip's own shapes beside it. The spacing to wires is the kit's minimum on Metal1 to Metal5, because Metal2 has little density to give up: with 0.5 um instead of 0.42 um the base revision's global Metal2 density was 0.9 points lower in a trial (run record Fill).

Keep-outs
~~~~~~~~~

Fill beside a wire adds to its capacitance, and the nets below get keep-outs around every wire, via pad, router patch and pin on the same layer. Each class is found by query on the final database, and a metal change keeps the critical and bus nets of the revision that it changes. The own check ``fill-distance`` measures the least distance from the fill to each class in the filled DEF.

======================= ========== =============================================================================
Class                   Keep-out   Nets
======================= ========== =============================================================================
clock                   1.0 um     every net of the clock trees, so that the insertion and skew change little
port                    1.0 um     every net with a block pin, so that the port budgets hold; the pins too
bus                     1.0 um     the aggregation bus's long wires from the first stage to the second, through
                                   their buffers
512-word reads          1.0 um     the data outputs of the 512-word SRAMs up to the capture flip-flops, through
                                   their buffers
setup-critical          2.0 um     every net on a path whose setup slack at the slow corner is below 0.4 ns on
                                   the unfilled wires, by the router's extraction
======================= ========== =============================================================================

A keep-out is a fill obstruction drawn the keep-out distance out from the shape and removed after the fill, because the fill reaches an obstruction's edge. On Metal1 to Metal3 the first four classes keep 0.6 um instead of 1 um, since those layers' global densities lie nearest the 35% minimum: keep-outs of about 1.5 um left the base revision's Metal2 at 34.0%, and the compact derivative's Metal2 stands at 35.07% with 0.6 um. The setup-critical class is small (24 paths and 262 nets in the compact derivative), so it takes 2 um on every layer. Its margin of 0.4 ns is about twice the most that fill took from a path in a trial without keep-outs (0.21 ns, run record Fill), because the router's extraction reads a little more capacitance than the final one.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction leaves fill out, so sign-off times each configuration as if it had none. The flow's final extraction therefore counts every fill shape as a wire of the ground net, which bounds floating fill from above, and the flow's final timing report at the slow, typical and fast corners of both modes is the slack with the fill. The own check ``fill-timing`` fails on a negative setup or hold slack there. The SPEF and Liberty views are made from that extraction.

Metal changes
~~~~~~~~~~~~~

A metal-only change starts from the revision's unfilled database and is filled by the same stage afterwards. The stage copies the revision's fill shape for shape on the layers that the change keeps, and fills the changed layers again by the plan above with the revision's setup-critical nets (Metal-only changes, Fill).

Compact derivative
------------------

The compact derivative ``ifc_compact`` has the final revision's function with metal change 1 in its RTL and reads ``ID`` as 0x49464304 (Parity, Compact derivative). It is laid out anew in an outline of at most 2,878,000 um2, 8% below the base revision's 3,128,300 um2, for a chip floorplan with less room for the block. Its pins are on the same edges and in the same order as the final revision's, with positions that follow the new edges. The flow runs with ``DERIVATIVE=compact``, which reads ``flow/compact/settings.tcl`` over the revisions' settings.

Outline
~~~~~~~

The floorplan script computes the outline from the derivative's own netlist, as for the base revision, and writes it to ``flow/compact/outline.tcl``. The cell area after the scan swap, over 57% utilization outside the macros, plus the macro area gives the core area. The height is set by the macro arrangement below. D2 must stand above D1, so the core holds the input band (200 um), D0, the 10 um gap and D1 (283.94 um) and a halo (20 um) under D2, F1, the smallest pin channel and E1 (736.51 um), which is 1,240.45 um and 329 rows. The width follows from the area.

=================================== ==============================
Figure                              Value
=================================== ==============================
standard cells                      45,932 (8,275 flip-flops)
standard-cell area after scan swap  903,303 um2
macro area                          1,288,499 um2
core and die                        2,310.72 x 1,243.62 um
die area                            2,873,658 um2
aspect                              1.86
utilization outside the macros      57.0%, 67.7% placed with all that layout adds
centre strip                        922.40 um
=================================== ==============================

The derivative's placement in the release 1.5 build, drawn by ``make compact-floorplan-picture``, shows the arrangement below.

.. image:: ../runs/ifc_compact_floorplan.png

Macros
~~~~~~

The eleven macros keep their sizes, orientations and units, and the arrangement follows the data flow as in the revisions: H by the DDC pins, D0 to D2 along the FFT, F0 and F1 and P by the packer, E0 and E1 by the egress pins, and T and S by the detector. The west column holds E0, F0, S and T, and the east column E1, F1, D2 and H, each flush with the north and south edges. P stands under a 60 um band at the north edge with its pins facing south, and D1 stands on D0's back above the input band.

======== ====================== ====================== =========================================================
Macro    Lower left (um)        Orientation            Faces
======== ====================== ====================== =========================================================
E0       0.00, 1,023.85         R0                     a 191.48 um channel to F0
F0       0.00, 612.60           MX                     that channel; back to back with S
S        0.00, 382.83           R0                     a 191.48 um channel to T; the slot beside D1
T        448.69, 0.00           MX                     that channel
E1       1,625.23, 1,023.85     R0                     a 150 um channel to F1
F1       1,625.23, 654.08       MX                     that channel; back to back with D2
D2       1,607.89, 507.11       R0                     a 287.34 um channel to H
H        1,625.23, 0.00         MX                     that channel
P        754.45, 1,119.26       R0                     the centre strip, under the 60 um band
D1       795.28, 346.97         MX                     the centre strip; back to back with D0
D0       795.28, 200.00         R0                     the 200 um input band
======== ====================== ====================== =========================================================

The arrangement differs from the revisions' in two places, each found in a placed and globally routed trial (run record Compact floorplan).

* In the revisions' arrangement at this height, S, D1 and D2 overlap in height and form a wall across the core with two slots of 150 um. The global router then counted 925 nets across the line under the wall and 668 tracks for them. The east column's spare height now goes to the channel between D2 and H, so that D2 stands 23 um above D1's top, and the routes between the south band and the rest of the core pass east of D1 through that channel.
* The input band is 200 um, against 240 um in the revisions, so that D2 can stand above D1 in this height. At 180 um the band under D0, where the DDC inputs, the bus corridor and D0's pins meet, overflowed by up to 6 Metal3 tracks.

The stack of D0 and D1 stands at the strip's centre. It leaves 110 um to S in the west slot, 110 um to D2 and 127 um to H. Trials that moved the stack 20 or 40 um east, to widen the slot, narrowed the gap to H, and the routes between the input band and the channel under D2 then overflowed there by up to 8 Metal2 tracks. The slot between S and D1, and the gap between D0 and H, carry routes only. They have no rows, so they hold no cells, no Metal1 rails and no via stacks from the TopMetal1 straps, and a soft blockage keeps the placer's cells away from their mouths during global placement. In a trial with cells there, the two slots beside D1 held about 900 cells each, which could reach the rest of the core only at the slots' ends, and overflowed by up to 10 Metal2 tracks a gcell. The gaps beside P (69 and 86 um) are kept free of cells as in the revisions.

Bus, grid and bands
~~~~~~~~~~~~~~~~~~~

The aggregation bus keeps its corridor, 130 um on Metal5 centred 100 um above the south edge, with each bit at one height on both edges. Its first stage stands at the middle of the core and its second at the west edge, so that each stage spans half the block, now 1,155 um. The corridor crosses T and H, whose Metal5 straps stop short of it, as in the revisions.

The grid is the revisions' grid on the new outline, without the rows of the two route-only slots: Metal1 rails, TopMetal1 straps of 4 um every 50.4 um from 12.6 um, which are the supply pins, and Metal5 straps of 1.6 um every 12.6 um across each macro. The chip's TopMetal2 straps, every 100 um, feed each rail where they cross its TopMetal1 straps (``signoff/ifc_compact_sources.toml``, written by ``scripts/gen_power_sources.py`` from the outline).

Placement density
~~~~~~~~~~~~~~~~~

The placer's target density is 0.69 instead of 0.58, because the utilization is 57% instead of 48%. At 0.68 the placed netlist of release 1.7 filled the channel between E1 and F1 to 75.4%, above the check's bound below, and at 0.69 to 69.3% (run record Release 1.7). The floorplan check holds every region of the placed netlist to 75% instead of 65%, which leaves room for repair buffers and the clock tree in the densest region.

Spares
~~~~~~

The spare plan is the revisions': the same kinds in each kind of cluster, the diamond lattice of 220 by 110 um, a control cluster for about 300 registers of each control unit, and further clusters wherever a cell is out of reach. The reach stays at 150 um to each logic kind and 400 um to a flip-flop and clock gate. The lattice covers the new outline, and lattice points that fall on a macro, a halo or a slot move or are dropped as in the revisions. The further clusters also reach a line 5 um outside each macro's pin edge, because in a trial the tie cells that repair later adds along F0's pin edge stood up to 160 um from a cluster.

Speed grade
-----------

The speed grade ``ifc_fast`` runs the core at 138.24 MHz (7.233 ns) for a digitizer that delivers 69.12 MSPS into ``ddc_*``, 12.5% above the revisions, and takes the same place on the chip. Its function is the final revision's with metal changes 1 and 2 in the RTL (parity, ``STATUS.OVERFLOW_SEEN``, ``CONTROL.CONTEXT_ONLY``), and ``ID`` reads 0x49464306. The RTL and the bench are built in a copy from metal change 2's copy by a fourth patch (``eco/fast.patch``), which changes only the ``ID`` and the bench's expected ``ID``, so the frozen RTL and the five released configurations stay as they are. The outline, the pins and the macro arrangement are the revisions'. The whole flow runs again with ``DERIVATIVE=fast``, which reads ``flow/fast/settings.tcl`` over the revisions' settings, and with the grade's constraints in ``constraints/fast``.

Clock and ports
~~~~~~~~~~~~~~~

=================================== =============================================================================
Item                                Speed grade
=================================== =============================================================================
``clk_core`` in ``func``            7.233 ns, 250 ps setup and 50 ps hold uncertainty, 5% OCV
``clk_ring``                        40 ns, unchanged
``shift``                           50 ns, unchanged
``ddc_*``                           2.667 ns in and out (3.0 ns at 8.138 ns)
``egress_*``                        3.2 ns (3.6 ns)
``agg_*``                           3.645 ns (4.1 ns)
``ring_*``                          18 ns, unchanged
``scan_*`` in ``func``              2.667 ns, as the other pins of the south edge
crossings and reset pins            bounded by 7.233 ns in both modes
=================================== =============================================================================

The port budgets are the chip's at 122.88 MHz scaled by 7.233 / 8.138 and rounded up. The shift constraints are the revisions' but for the reset pins' bound, which the grade's limits hold to 7.233 ns, and for the port budgets, which come from the same file as the functional ones. Synthesis reads the functional constraints with 0.4 ns more setup uncertainty (Synthesis margin below). The throughput and latency are those of the final revision in cycles: one transform per 512 cycles, and 1,526 cycles of latency, which is 11.04 us at 7.233 ns against 12.42 us at 8.138 ns.

Path budgets
~~~~~~~~~~~~

At the slow corner a register-to-register path has 7.233 ns less 0.25 ns of uncertainty, the capture flip-flop's setup of 0.35 to 0.55 ns (the scan flip-flop at the slews of the layout) and the launch's clock-to-output of 0.33 to 0.74 ns with the 5% late derate. That leaves 5.66 to 6.29 ns of logic and wire after the derate, against 6.56 to 7.19 ns at 8.138 ns. The derate on the clock tree's unshared branches costs another 0.1 to 0.2 ns of every class, since the insertion is 2.7 to 3.0 ns. The fill costs up to about 0.15 ns more on the worst paths (run record Speed grade).

Each class below was timed at 7.233 ns on metal change 2's routed layout of release 1.6, which was made for 8.138 ns, and on the grade's first layout (trial 1, with the macro clocking below and no other change), both with the fill as ground wiring. The first column shows where the logic is deep, the second what synthesis and repair reach at the new clock.

================================= ======================================================== ============ ============ ======================================
Path class                        Budget at 7.233 ns, slow corner                          Metal change Trial 1      Plan
                                                                                           2 (ns)       (ns)
================================= ======================================================== ============ ============ ======================================
512-word reads (H, F0, F1, S,     clock-to-output 6.56 to 6.70 ns, 6.89 to 7.03 with the   -0.435       +0.206       macros clocked ahead of their capture
E0, E1)                           derate, plus wire, setup and uncertainty: 7.5 to 7.9 ns  (F1)         (E0)         registers (Macro clocking)
T (512 x 16)                      6.25 to 6.39 ns, 6.56 to 6.71 with the derate            above 0      above 0.6    as the 512-word reads
256-word reads (D0 to D2), P      5.15 to 5.40 ns, 5.41 to 5.67 with the derate, which     above 0      above 0.6    clocked ahead as well
                                  leaves 0.76 to 1.22 ns without clocking ahead
SRAM address, data and enables    setup up to 0.70 ns at the macro; 6.28 ns less the       +2.76        +1.79        checked with the advance (Macro
                                  macro's advance for the launch and the wire              (F1 data)                 clocking)
FFT butterflies, stages 4 to 6    word line read, -j select, 17-bit sum, scaling and       -0.76        -0.319       synthesis margin; sum registers tried
                                  output select in one cycle                               (stage 4)    (stage 4)    in trial 3 and not taken
FFT rotators 2, 4 and 6           two 16 x 16 products, their sum and the rounding in      -0.534       -0.154       synthesis margin; product registers
                                  one cycle                                                (rotator 4)  (rotator 6)  tried in trial 3 and not taken
FFT butterflies 1 to 3, 7 to 9,   one sum and its scaling, or a sum of the parts           -0.458       +0.012       none
rotator 8                                                                                  (stage 2)    (rotator 8)
detector                          one multiply or add of the power, smoothing and          -0.195       +0.068       none
                                  threshold pipeline a stage
span extractor                    gap ranking, map reads and record words                  -0.599       +0.426       none
                                                                                           (record)     (map read)
packer, RS encoder                block scaling and one parity symbol step a cycle         above 0      above 0.6    none
ring crossing                     7.233 ns, without clock latency                          above 0      +2.133       none
bus stages                        3.645 ns at each pin, so 2.8 to 3.0 ns for half the      above 0      above 0.6    none
                                  block's wire after the setup at the pin's slew, less
                                  the port registers' offset from the mean (below)
reset recovery                    the synchronizer's output to every register              -0.447       +0.250       none; buffered by repair
================================= ======================================================== ============ ============ ======================================

Synthesis counted 45,980 cells (8,277 registers) at the grade's first synthesis, against 45,975 for metal change 2 at 8.138 ns, and estimated the clock missed by 0.04 ns. The registers behind the six unit clock gates, about 7,900 of 8,130 in the tree, wait four buffers longer than the ungated port registers of the bus stages and the reset synchronizer, which therefore stand 0.25 to 0.28 ns early of the mean at the slow corner. Sign-off allows 0.5 ns with macros, and the bus input's slack to its first stage was 1.65 ns in trial 1.

Macro clocking
~~~~~~~~~~~~~~

The flow clocks every macro ahead of the registers that take its read data, by a chain of buffers from the root of its clock net that the clock tree does not touch, while the registers of a gate that clocks macros get four buffers of their own ahead of their tree. The revisions aim at 0.4 ns. The grade aims at 1.2 ns, with the same 0.05 ns tolerance, because a 512-word read needs 0.35 to 0.8 ns more than the period.

* The macro's own inputs then have the advance less. The worst of them needs 0.70 ns of setup at the slow corner, and the least setup slack at a macro input was 1.79 ns in trial 1 and 2.40 ns in trial 2.
* Hold into the macro gains the advance, since the macro samples earlier than the registers that launch its address and data. Hold from the macro's output to its capture registers loses it, which the macro's own clock-to-output of at least 1.85 ns at the fast corner covers: the least was 1.16 ns in trial 1.
* The capture registers stay on the register tree, so the paths from them to the next stage see no skew from the macro clocking. The least setup slack of those paths was 1.56 ns in trial 1.
* A chain cannot be faster than its buffers. The gates of E0, E1 and H stand far from their macros, so those chains of five or six ``sg13g2_buf_16`` arrive late of the target.

Routed, in trial 2, the macros stood ahead of the mean of their capture registers by these amounts, taken from the late arrivals of the flow's final extraction:

=========== ============ ============
Macro       Slow (ns)    Fast (ns)
=========== ============ ============
H           0.78         0.29
E0, E1      0.80, 1.01   0.30, 0.39
F0, F1      1.17, 1.20   0.46, 0.49
S, T        1.28, 1.44   0.53, 0.63
D0 to D2    1.45 to 1.46 0.59 to 0.61
P           1.28         0.53
=========== ============ ============

Synthesis margin
~~~~~~~~~~~~~~~~

The routed layout of trial 1 lost up to 0.42 ns against synthesis's own estimate, in the FFT behind its clock gate and the gate's delay buffers. Synthesis therefore reads the functional constraints with a setup uncertainty of 0.65 ns instead of 0.25 ns, so that it builds the adders and multipliers for the clock tree and the wires. Layout, sign-off and the views keep 0.25 ns. In trial 2 this raised the slack from -0.319 to +0.038 ns with the fill, for 352 more cells (46,332). Placement with ideal clocks then read -0.092 ns in the FFT (1.3% of the period) and -0.255 ns at the macro reads, which the macro clocking recovers after the clock tree. Its worst figure, -0.776 ns at the packer's drop counter, comes from one gate driving 144 fF of unbuffered wire at placement, which the clock tree stage's repair buffers.

RTL changes
~~~~~~~~~~~

Trial 1 called for two changes, each one register level and one cycle in its unit, and trial 3 made both on top of trial 2's margin: the rotators 2, 4 and 6 registered their four products ahead of the sum (163 flip-flops each), and the butterflies of stages 4 to 6 registered their unscaled sums ahead of the scaling and output select (69 each). The FFT then grew by exactly 6 cycles and the latency to 1,532 cycles, and every bench run gave the same result as before. The routed slack with the fill fell to -0.020 ns, at stage 4's new sum register and rotator 4's product registers, because synthesis, which now estimated the shorter paths as met, built the 17-bit sum as a ripple adder behind the input's fanout to the 32-word line and the products as slow trees. The changes added 1,088 cells and 696 flip-flops, which the clock alone would take about 2.4 mW for at the workload, against the power goal's margin of about 0.7 mW (below). No RTL change is therefore made, and the grade keeps the final revision's latency.

Power
~~~~~

The power goal is release 1.1's 32.5 mW for the final revision scaled by the clock, 36.5 mW, so that a transform takes the same energy. Metal change 2 drew 31.86 mW at 8.138 ns, which scales to 35.84 mW at 7.233 ns, and the synthesis margin adds some drive strength on top.

Spares, fill and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare plan, the fill and its keep-outs are the revisions'. The reach rule of the spare plan assumed that a spliced gate costs about 0.4 ns and fits every control unit but the packer. At 7.233 ns the detector's and the span extractor's least setup slack is about 0.17 to 0.19 ns, so a change there needs the cluster's buffer as well. The fill kept Metal2, the layer nearest its minimum, at 36.08% globally and 30.69% in the least 800 um window in trial 1. The current of each net grows with the clock, and the own current density check takes the clock from the grade's constraints: the signal nets' worst bound is 0.672 of the limit at 138.26 MHz with the filled capacitance (``scan_enable_0_804``), against 0.568 in the base revision at 122.88 MHz, and the supply grid's worst is 0.252 (run record Speed grade).

Bench
~~~~~

The grade runs the locked bench with ``+period_ns=7.233``. The bench makes the clock by waiting half the period, 3.6165 ns, which its 1 ps time precision rounds up to 3.617 ns, so its clock runs at 7.234 ns in both simulators, while it keeps asynchronous reset edges off the clock edges by the exact 7.233 ns. The two drift apart by 1 ps a cycle, so the 0.3 ns guard around the clock edge holds only for about 300 cycles after time zero, and every later reset edge lands at an unguarded phase. In the ``core_reset`` run at seed 7, and in the ``overflow_seen`` run that the grade's own checks add on its RTL (the same run on the final netlist passed), a reset edge falls on a clock edge and the bench sees ``ddc_ready`` high under the reset. The same RTL passes both runs at 7.234 ns, whose half period the precision holds exactly. The bench is locked, so both failures stand in ``signoff/pending`` as faults of the bench, and every other run of the bench may meet the same drift at another seed.

Metal change 2's ``context_only`` run, which the grade's own checks also run, sends each aimed ``CONTROL`` write 104 ring periods after the last. At 8.138 ns that lands 0.82 core cycles earlier against each frame, so the writes sweep across a decision, but at 7.233 ns it lands 63 cycles later, and the run fails its own count of writes on each side of a decision. Every aimed write that it judged was taken as expected, and the run passes on the grade's RTL at 8.138 ns. This stands in ``signoff/pending`` as well.
