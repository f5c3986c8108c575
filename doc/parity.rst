Context packet parity
---------------------

In the final revision the timestamp and the sent map of a context packet can be protected by four parity bytes of a Reed-Solomon code. The parity is enabled by ``CONTROL.PARITY``, which is copied into the frame information at the window read like the other frame-shaping fields, so it is fixed before the packer's drop check. A context packet with parity has 25 words instead of 24, with the parity in word 24, and bit 4 of its frame status is set. A context packet without parity is the same as in the base revision.

Code
~~~~

The code is RS(76,72) over GF(2\ :sup:`8`), shortened from RS(255,251). It corrects up to two symbol errors in the 76 bytes that it covers. The two-error-correcting RS(n, n-4) codes shortened from RS(255,251), here by 179 symbols, are described in "Low-energy heterogeneous digit-serial Reed-Solomon codecs", section 4.1. Field elements use the polynomial basis of section 2 of the same document.

=========================== ===========================================================================
Parameter                   Value
=========================== ===========================================================================
Field polynomial            x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1 (0x11D), primitive element a = x (0x02)
Symbol                      one byte, bit i is the coefficient of a\ :sup:`i`
Generator                   g(x) = (x + a\ :sup:`0`)(x + a\ :sup:`1`)(x + a\ :sup:`2`)(x + a\ :sup:`3`) = x\ :sup:`4` + 0x0F x\ :sup:`3` + 0x36 x\ :sup:`2` + 0x78 x + 0x40
Message                     72 symbols, m(x) of degree 71 at most
Parity                      p(x) = m(x) x\ :sup:`4` mod g(x), 4 symbols
Codeword                    c(x) = m(x) x\ :sup:`4` + p(x), 76 symbols, systematic
=========================== ===========================================================================

Byte order
~~~~~~~~~~

The message is taken from the context packet's words as they are sent: words 2 and 3 (the timestamp), then words 6 to 21 (the sent map), 18 words in all. Each word gives four bytes, bits 31 to 24 first. The codeword is the sequence of these 72 bytes followed by the four bytes of word 24, and byte i of the sequence (i from 0 to 75) is the coefficient of x\ :sup:`75-i`. The first byte sent is therefore the highest-degree coefficient, and the symbols that shortening removes are zero coefficients above it.

========== ============================== =================================================
Bytes      Words                          Degree
========== ============================== =================================================
0 to 7     2 and 3, timestamp bits 63-0   x\ :sup:`75` to x\ :sup:`68`
8 to 71    6 to 21, sent map              x\ :sup:`67` to x\ :sup:`4`
72 to 75   24, parity                     x\ :sup:`3` to x\ :sup:`0`
========== ============================== =================================================

Map word 6+i holds bin 32i+j in bit j, so byte 8 holds bins 31 (bit 7) to 24 (bit 0) and byte 11 holds bins 7 to 0. Words 0, 1, 4, 5, 22 and 23 are not covered.

Word 24 holds the parity with the highest-degree coefficient in the top byte:

======= ====================================================
Bits    Contents
======= ====================================================
31-24   p\ :sub:`3`, coefficient of x\ :sup:`3`
23-16   p\ :sub:`2`, coefficient of x\ :sup:`2`
15-8    p\ :sub:`1`, coefficient of x
7-0     p\ :sub:`0`, coefficient of 1
======= ====================================================

The header's size field is 25. The packet is 13 beats long, and its last beat carries word 24 in ``egress_tdata[31:0]`` with ``egress_tdata[63:32]`` zero and ``egress_tkeep`` at ``8'h0f``.

The sink checks a packet by evaluating the syndromes S\ :sub:`j` = c(a\ :sup:`j`) for j from 0 to 3 over all 76 bytes. All four are zero when no byte has been corrupted. S\ :sub:`0` is the XOR of the 76 bytes.

Registers and drop check
~~~~~~~~~~~~~~~~~~~~~~~~

The final revision changes two registers of the Interface document. Every other register is as in the base revision.

========== ============ ====== ============ ==========================================================
Address    Name         Access Reset        Fields
========== ============ ====== ============ ==========================================================
0x0000     ``ID``       RO     0x49464302   block identifier, final revision
0x0001     ``CONTROL``  RW     0x00000000   bit 0 ``ENABLE``; bit 1 ``PARITY``, read-write
========== ============ ====== ============ ==========================================================

A write of ``PARITY`` takes effect from the next window read, as a write of ``SCALE`` or ``DETECT`` does, and never changes a frame in flight. The packer counts 13 beats for the context packet of a frame with parity when it compares the frame's length with the free space of the egress FIFO. A frame that fits exactly is sent, and a frame one beat longer is dropped whole. With parity the largest latency grows by one cycle, which the bench's workload run measures with parity enabled in every frame.

Metal change 1
~~~~~~~~~~~~~~

The final revision's first metal change adds an overflow flag to ``STATUS`` and raises the revision in ``ID``. It was first made on the spare cells of the final revision's layout, in the metal and via layers alone (Metal-only changes, Metal change 1), and is laid out by the whole flow from its RTL since the packer's restart was mended in the base layers (Metal-only changes, Changes laid out anew). Every other register and every port behave as in the final revision.

========== ============ ====== ============ ==========================================================
Address    Name         Access Reset        Fields
========== ============ ====== ============ ==========================================================
0x0000     ``ID``       RO     0x49464303   block identifier, final revision after metal change 1
0x0002     ``STATUS``   RO     0x00000000   bits 0 and 1 as in the base revision (Interface, Registers), bit 2 ``OVERFLOW_SEEN``
========== ============ ====== ============ ==========================================================

``OVERFLOW_SEEN`` is set in the cycle in which the span extractor counts an overflow frame in ``OVERFLOWS``, so it is set by exactly the frames that ``OVERFLOWS`` counts. It then holds, over frames without overflow and over a disable, until a core reset or a write of 1 to ``CONTROL.ENABLE`` while ``ENABLE`` is 0. The write clears it with the restart that the write causes, two core cycles after the write is taken, which is long before the ring can read ``STATUS`` again. A frame that is counted in the cycle of the restart sets the bit, because the frame is counted after the clear. A core reset clears it, and it reads 0 after the reset. It lives with ``OVERFLOWS`` in the span extractor's clock domain, whose clock runs while frames are in flight.

Metal change 2
~~~~~~~~~~~~~~

The final revision's second metal change, made on top of metal change 1, adds a context-only mode. While it is in effect, a frame sends its context packet and no data packet, so a receiver follows the spectrum's occupancy alone at a lower link rate. It was first made on spare cells in Metal1 to Metal3 alone, with every mask from Via3 up kept (Metal-only changes, Metal change 2), and is laid out by the whole flow from its RTL like metal change 1. ``OVERFLOW_SEEN`` and every other register and port behave as after metal change 1.

========== ============ ====== ============ ==========================================================
Address    Name         Access Reset        Fields
========== ============ ====== ============ ==========================================================
0x0000     ``ID``       RO     0x49464305   block identifier, final revision after metal change 2
0x0001     ``CONTROL``  RW     0x00000000   bit 0 ``ENABLE``; bit 1 ``PARITY``; bit 2 ``CONTEXT_ONLY``
========== ============ ====== ============ ==========================================================

A write to ``CONTROL`` sets all three bits from its data, and a read returns them at once. The packer takes ``CONTEXT_ONLY`` once for each frame, in the cycle in which it decides whether the frame's packets fit the egress buffer, before the frame's context packet. Every packet of a frame is therefore sent under one value, and a frame that is being sent when the bit changes is completed as it was begun. A write takes effect from the first frame whose decision follows it. Frames that were decided before the write, including a frame that waits at a stopped sink, keep the old value.

In a frame taken in the mode:

* the context packet is sent as usual, with bit 5 of the frame status set (below), and no data packet follows it;
* the sent map, the number of spans and the runs found are those of the frame's spans, as without the mode, so the map still shows the bins that the spans cover;
* the context packet count of the header and ``FRAMES`` count the context packet, and the data packet count does not advance, because no data packet is sent. It goes on from its value when the mode ends;
* the drop check is unchanged. It still counts the data beats of the frame's spans, so a frame is dropped, counted in ``DROPS`` and flagged in the next context packet exactly when it would be without the mode.

The parity word, when ``PARITY`` is set for the frame, covers the words of the context packet given under Byte order. The frame status (word 5) is not among them, so bit 5 does not change the parity.

Frame status (word 5), bit 5:

======= ===================================================================================
Bit     Field
======= ===================================================================================
5       data held back: 1 in the context packet of every frame taken in the mode, underrun
        frames included, and 0 in every other frame
======= ===================================================================================

A disable is a write to ``CONTROL`` with ``ENABLE`` at 0, so it writes ``CONTEXT_ONLY`` as well. A disable with bit 2 set keeps the mode for the frames after the next enable, and the frames that drain after a disable are sent under the value taken at their decision. A core reset clears ``CONTEXT_ONLY`` and the frame's copy of it, so ``CONTROL`` reads 0 and the first frames after the reset send their data packets.

The bench adds the run ``context_only`` beside the twelve runs and the overflow_seen run. Both are sign-off's extra benches, and the project runs the new one on the patched RTL (``make m2-context``), on the change's final netlist (``make m2-context-netlist``) and on the RTL of metal change 1, where it must fail at the first read of ``ID`` (``make m2-context-bad``).

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (``ifc_compact``) has the function of the final revision after metal change 1 in a smaller outline. Its RTL is that of metal change 1 with a third patch that changes the block identifier alone, so its registers are those of metal change 1, with ``OVERFLOW_SEEN`` in ``STATUS`` bit 2, and every port behaves as there. The one register that differs is given below.

========== ============ ====== ============ ==========================================================
Address    Name         Access Reset        Fields
========== ============ ====== ============ ==========================================================
0x0000     ``ID``       RO     0x49464304   block identifier, compact derivative
========== ============ ====== ============ ==========================================================

The derivative is synthesized from its own RTL and laid out anew, so ``OVERFLOW_SEEN`` is an ordinary flip-flop on the span extractor's gated clock, not a spare. The flow swaps it for its scan twin and stitches it into a chain like every other register, so it has scan access, which the spare of metal change 1 lacks.

The bench is that of metal change 1 with the new ``ID``. Its overflow_seen run is again sign-off's extra bench beside the twelve runs, and the project runs it on the patched RTL (``make compact-seen``), on the derivative's final netlist (``make compact-seen-netlist``) and on the RTL of metal change 1, where it must fail at the first read of ``ID`` (``make compact-seen-bad``).

Examples
~~~~~~~~

The examples below are printed by ``scripts/gen_rs_parity.py --examples``. Words are given in hexadecimal.

============ ==========================================================================
Word 24      Message
============ ==========================================================================
710D760A     bytes 0x00 to 0x47 in order (word 2 is 00010203, word 21 is 44454647)
E80A2DCF     timestamp 0123456789ABCDEF, words 8 and 9 FFFFFFFF (bins 64 to 127), other map words zero
0F367840     every byte zero except the last (word 21 is 00000001)
============ ==========================================================================

In the third example the parity is x\ :sup:`4` mod g(x), which is the low part of the generator.

Encoder
~~~~~~~

``ifc_rs_encoder`` takes the message as nine blocks of eight bytes, at most one block per cycle. Block 0 is words 2 and 3, and block k (1 to 8) is words 2k+4 and 2k+5, with the earlier word in the upper half of ``message``. The encoder holds the remainder r(x) of the blocks so far and updates it in one cycle as

r'(x) = (r(x) x\ :sup:`8` + b(x) x\ :sup:`4`) mod g(x) = (c(x) x\ :sup:`4`) mod g(x),

where b(x) is the block, with its first byte as the coefficient of x\ :sup:`7`, and c(x) = r(x) x\ :sup:`4` + b(x) is the block with the remainder added to its first four bytes. The second form is a GF(2) matrix from the 64 bits of c to the 32 bits of r', with 25 to 36 inputs to each output bit. The matrix is generated into ``ifc_rs_matrix`` by ``scripts/gen_rs_parity.py``, which first checks it against long division and by the syndromes of 2,000 random codewords.

================ ===== ===== ==========================================================================
Port             Dir   Width Description
================ ===== ===== ==========================================================================
``clk``          in    1     core clock
``reset_n``      in    1     asynchronous reset, active low, clears the remainder
``start``        in    1     discards the remainder; a block in the same cycle is the first of a message
``valid``        in    1     ``message`` holds a block
``message``      in    64    eight message bytes, the first in bits 63 to 56
``parity``       out   32    the remainder, which is the parity (word 24) after the ninth block
================ ===== ===== ==========================================================================

The parity appears in the cycle after the ninth block and holds until the next block or ``start``. The encoder does not count blocks, because the packer knows where the context packet stands. The matrix sits between the input and the remainder register with no other register, so the packer drives ``message``, ``valid`` and ``start`` from flip-flops.

Size
~~~~

The requirements estimate the parity at about 8% more logic, which takes the base revision's 48% utilization to about 52% in the same outline. The final revision's sign-off configuration holds its synthesized cells to that estimate, 8% above the base revision's 47,064 cells, so at most 50,830. Its other targets are the locked ones, with the base revision's pins, pin order and outline frozen.
