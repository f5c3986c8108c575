Surviving mutants
=================

The first mutant check of the bench (commit ``daff36a``) passed its bars with 46 of 52 mutants caught, 2 set aside by rule and 4 survivors. Each survivor was traced in the RTL and given a test where a legal stimulus can show it at the ports.

========= ================================================================= ===================================================
Survivor  Mutant                                                            Outcome
========= ================================================================= ===================================================
6         ``u_fft.busy`` stuck at 0                                         caught by ``+test=enable``: a disable that lands
                                                                            while only the transform holds a frame; the frame
                                                                            must still come out
7         stage 9's negative saturation of the imaginary sum taken as       caught by ``+test=overflow``: a tone at bin 40
          positive                                                          that leaves stage 9 at (0, -40000) with stage 9
                                                                            unscaled
26        stage 9's last-output decode inverted                             caught by ``+test=overflow``: the overflow flag of
                                                                            that frame is lost
31        one bit of the position at stage 3's input inverted in the test   equivalent, no test (below)
          for the frame start
========= ================================================================= ===================================================

Survivor 31 moves the cycle at which stage 3 takes its frame's scale bit from position 0 to position 32. Stage 3 uses the bit only when it combines, at positions 64 to 127 and their repeats, and stage 4 takes its own bit at its position 0, later still. At position 32 stage 2 still holds the same frame's bits, because the next frame reaches stage 2 at least 512 cycles later. Frames are always 512 contiguous samples, and a restart clears the positions, so no legal stimulus changes a port.

A second draw (``--seed 2``) caught 49, proved one equivalent, and left one survivor: the packer's next-pair index ``span_index + 1`` taken as ``span_index``. It adds one read of a descriptor pair after the last span of a frame with an even span count. The read is granted at once, its data returns while the packer is in a header or idle, and the next frame's header read overwrites the word before any beat uses it. That survivor is equivalent at the ports as well.

After the new tests the default draw leaves survivor 31 alone, and the check passes with bench and coverage unchanged. All twelve runs take about 12 s together.

Final revision
--------------

The mutant check of the final revision (clean build of commit ``4c881cf``) caught 30 of 30 mutants of the default draw, with one set aside by rule, and 19 of 20 in control logic. It left survivor 109: ``u_packer.parity_start`` stuck at 0 as the condition that clears the parity encoder's remainder (``remainder <= '0`` in ``ifc_rs_encoder``, the branch after ``else if (start)``).

The branch is never taken in the correct design either. The packer drives the encoder's ``start`` and ``valid`` from two registers of one process with the same reset (and, before release 1.7, the same restart): ``parity_start`` is set at beat 1 of a context packet with parity, and ``parity_block`` at beat 1 and beats 3 to 10 of the same packet, under the same other terms. So ``start`` is never high without ``valid``, and the ``valid`` branch, which comes first, always wins. The previous packet's remainder still cannot reach a new packet's parity, because ``carried`` takes zero in place of the remainder while ``start`` is high, so the first block of every message is encoded from a zero remainder. The mutant therefore changes no port in any cycle.

This was checked in three ways, none of which is kept in the project:

- A one-step induction in Yosys on the packer alone proved that ``parity_start`` implies ``parity_block``. The reverse implication failed, so the property is not vacuous.
- The twelve bench runs on a copy of the patched RTL with the clear branch removed all printed ``BENCH PASS``. The workload run alone sends parity in all 46 of its frames, with maps that change from frame to frame, and every whole context packet is checked word for word against the model, parity included.
- A bench copy that hashed every egress beat and the remainder in every cycle gave the same digests for the correct and the mutated RTL in all twelve runs.

No other draw of the final revision was run.

Release 1.7
-----------

In the release 1.7 build the draws of the final revision, metal changes 1 and 2 and the compact derivative each left the same mutant, numbered 108 (109 in metal change 2): ``u_packer.parity_start`` stuck at 0 as the condition of ``remainder <= '0``. Release 1.7's restart clears neither ``parity_start`` nor ``parity_block``, and both are still set together at beat 1 of a context packet with parity, so the argument above holds unchanged and the mutant is equivalent at the ports. Each of those checks passed with 100% of all mutants and 95% of control mutants.
