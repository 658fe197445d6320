Suwannee-RX specification
=========================

Suwannee-RX is the beacon receiver baseband of the indoor-positioning chip, on IHP SG13G2 at 137 MHz. Beacon towers send 1023-chip Gold codes at 10.23 Mchip/s, and the RF front end delivers 8-bit I/Q samples at 20.46 Msample/s on its own clock. For every 100 us code period the receiver captures one frame, runs up to eight cancellation passes over it, strongest towers first, and tracks and demodulates 32 towers. The design is one top level, ``srx_top``, and four instances of one hardened channel partition, ``srx_chan``, each holding one channel engine. Ports, registers and record formats are in `Suwannee-RX interface`.

Numbers
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - code period
     - 100 us, 1,023 chips, 2,046 samples, 13,700 core cycles (7.299 ns)
   * - frame
     - 2,046 samples and two pad samples, 512 words of four samples
   * - raw sample
     - 16 bits: I in bits 7:0, Q in bits 15:8, each signed
   * - residual sample
     - 24 bits: I in bits 11:0, Q in bits 23:12, each signed
   * - replica sample
     - 16 bits: I in bits 7:0, Q in bits 15:8, each signed
   * - word
     - four samples, sample m of the word in the m-th lowest field; sample n of a frame is sample n mod 4 of word n / 4
   * - pass
     - 512 read cycles and a gap, 570 cycles from one ``pass_start`` to the next
   * - eight passes
     - 4,560 cycles, against 4,566 (a third of the period)
   * - towers
     - 8 slots in each of 4 engines; slot j of every engine is despread in pass j+1
   * - correlator taps
     - ``TAPS`` complex taps per engine, 3 to 7 (``srx_pkg``), one sample (half a chip) apart; 3 in this design
   * - soft symbol
     - 32 bits: I in bits 31:16, Q in bits 15:0; the symbol of slot j at block position p is word 32j + p of the engine's soft-symbol macro

Data flow
---------

Capture registers the ADC samples on ``adc_clk`` and writes them into the capture FIFO (Gray pointers through ``srx_sync``). The core side reads one sample per cycle whenever the FIFO holds one, numbers it, and writes frames into the raw slot buffer (two banks of two 256x64 macros, one frame per bank). Frame boundaries and sample numbers follow `Suwannee-RX interface`, section *Frames and periods*. Samples 2,046 and 2,047 of a frame are pads, written as zero. From release 1.2 the core side can negate the Q byte of every sample as it is read, before it is numbered and packed, to undo a front end that delivers the spectrum inverted. The setting is the top register CAPTURE_CTRL, and a frame keeps the value that held when the sample before its first was read, so no frame is captured with both values (`Suwannee-RX interface`, sections *Register map* and *Frames and periods*). The negation saturates, so -128 becomes +127, and I passes unchanged.

When a frame is complete and the previous period's status record has been sent, a processed period starts: the top applies the staged configuration, writes FRAME_START and PERIOD to every engine, pulses ``reg_period`` and runs the configured number of passes. Pass 1 reads the raw bank. Pass p > 1 reads the residual bank that pass p-1 wrote. Pass p writes residual bank (p-1) mod 2. Each pass reads one word (four samples) per cycle, subtracts the sum of the four engines' replica words, saturates each component to 12 bits, forces the two pad samples to zero, writes the result to the other residual bank and sends it to the engines. Raw samples are sign-extended to 12 bits for pass 1.

For a sample x (residual, 12-bit I and Q) and the engines' replica samples r_e (8-bit), the corrected sample is sat12(x - r_0 - r_1 - r_2 - r_3) for I and Q separately, where sat12 limits to -2048 to 2047.

In pass p each engine despreads its slot p-1 and regenerates slot p-2 (nothing in pass 1). A disabled slot is neither despread nor regenerated, and its replica words are zero. The engine always sends 512 replica words per pass. After the pass, the tracker updates the slot just despread, the demodulator forms its soft symbols, and the reporter queues its records.

Pass timing
-----------

The top's pipeline from a read address registered at a macro (cycle 0) to the write of the corrected word in the other bank takes at most 11 cycles, SRAM access and port registers included: address, SRAM access and capture register, transport, subtract and saturate, write and engine output registers, write, with the rest of the budget in transport stages. The read data register sits next to each macro, with no logic between DOUT and it.

At the partition pins, with ``pass_start`` in cycle T, corrected word k arrives in cycle T+48+k and replica word k must be driven in cycle T+40+k. The top registers the replica words, adds them in a registered two-level tree and subtracts the sum from residual word k, so the replica leads its corrected word by 8 cycles at the pins. The previous pass's last corrected word reaches the partition in cycle T-11, and the engine has until cycle T+40 to finish that pass's prompt correlations and divide them into the amplitudes that the regenerator needs.

The figure ``eight_pass_cycles`` is the pass-cycles field of a status record with eight passes: 8 x 570 = 4,560 cycles.

Measurement stream load
~~~~~~~~~~~~~~~~~~~~~~~

With ``TAPS`` = 3, 32 enabled towers and eight passes, a period sends 32 measurement records of 9 words, four engine status records of 2 words and a period status record of 4 words, 300 words in all. Each slot completes one symbol per code period, so each slot sends a symbol block record of up to 33 words every 32 periods, 33 words per period on average. The average load is therefore 333 words per period, and a period in which every slot completes a block sends 1,356 words.

A period starts only after the previous period's status record has been sent, and a frame is lost when no raw bank is free at its start. The bank of frame k+1 is freed by pass 1 of period k+1, which must end before frame k+3 starts, two periods after frame k completed. Period k's status record must therefore be sent within about 26,700 cycles of frame k's completion (two periods of 13,700 cycles less the period start and pass 1), and on average within one period, or the delay grows from period to period. The transmitter sends one word in every cycle in which ``meas_tready`` is 1 and a word is waiting, so no frame is lost if ``meas_tready`` is 1 in at least 2.4% of the cycles on average (333 of 13,700), and in at least 5.1% of the cycles over the two periods that follow a period in which every block completes (1,356 of 26,700). These figures are derived from the record sizes, not measured. The ``overrun`` run holds ``meas_tready`` at 0 for longer than this allows.

Engine arithmetic
-----------------

Every operation below is exact integer arithmetic. ``>>>`` is an arithmetic right shift (rounding toward minus infinity). satN limits to the N-bit signed range.

Slot state
~~~~~~~~~~

Each slot holds REF_SAMPLE R, the prompt code phase phi (a chip index 0 to 1022 and a 32-bit fraction, so a number modulo 1023 x 2^32), the code rate rc, the carrier phase theta (modulo 2^32) and the carrier rate rf (modulo 2^32), all as written by the host or updated by the tracker.

Start state of a pass
~~~~~~~~~~~~~~~~~~~~~

For a frame starting at sample F, with D = (F - R) mod 2^32 (only D < 2^21 is supported, and the engine uses its low 21 bits):

- phi_F = (phi + D x rc) mod (1023 x 2^32), the prompt code phase at the frame's first sample;
- theta_F = (theta + D x rf) mod 2^32.

The code generator runs 8 samples ahead of the frame, and ahead of the prompt by P = ``TAPS`` / 2 (integer division) samples, so its phase at its first sample (frame sample -8) is g = (phi_F - (8 - P) x rc) mod (1023 x 2^32).

Code generator
~~~~~~~~~~~~~~

The generator holds a code phase (chip index k, fraction f) and two 10-bit LFSRs. G1 has the polynomial 1 + x^3 + x^10 and G2 the polynomial 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10. In both, the stage numbered 1 receives the feedback, the output is stage 10, and the feedback is the XOR of the stages named by the exponents (G1: 3 and 10; G2: 2, 3, 6, 8, 9, 10). Both start from all ones. G1out(i) and G2out(i) are the outputs after i steps. With code select c, the chip at index k is G1out(k) XOR G2out((k + c) mod 1023), and its value is +1 for bit 0 and -1 for bit 1.

The generator produces one chip per sample, starting at sample -8 with phase g. From one sample to the next, the phase advances by rc (the fraction wraps into the chip index, which wraps from 1022 to 0). Four samples are produced per cycle, and the phase accumulator closes in one cycle. A generator epoch is a sample whose chip index wrapped from 1022 to 0 since the previous sample; the first generator sample is never an epoch.

Tap t (0 to ``TAPS``-1) at frame sample n uses the generator's chip of sample n - t, so tap 0 is the earliest. Tap P is the prompt, tap P-1 the early and tap P+1 the late tap. A prompt epoch at sample n is a generator epoch at sample n - P.

Carrier and wipe-off
~~~~~~~~~~~~~~~~~~~~

The carrier phase of frame sample n is theta(n) = (theta_F + n x rf) mod 2^32, and its index is a = theta(n) >> 28. The carrier table gives cos and sin as 5-bit signed values:

.. list-table::
   :header-rows: 1

   * - a
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - cos
     - 8
     - 7
     - 4
     - 2
     - -2
     - -4
     - -7
     - -8
     - -8
     - -7
     - -4
     - -2
     - 2
     - 4
     - 7
     - 8
   * - sin
     - 2
     - 4
     - 7
     - 8
     - 8
     - 7
     - 4
     - 2
     - -2
     - -4
     - -7
     - -8
     - -8
     - -7
     - -4
     - -2

The table is round(8 cos(2 pi (a + 0.5) / 16)) and round(8 sin(2 pi (a + 0.5) / 16)). For a corrected sample (I, Q), the wiped sample is wI = (I cos + Q sin) >>> 3 and wQ = (Q cos - I sin) >>> 3.

Correlator and segments
~~~~~~~~~~~~~~~~~~~~~~~

Samples 0 to 2,045 of the frame are correlated; the pads are skipped. The prompt epochs split the frame into segments: segment 0 runs from sample 0 to the sample before the first prompt epoch, segment 1 from the first epoch to the sample before the second, and segment 2 from the second epoch to sample 2,045. At most two epochs are counted; a third is not a segment boundary. An epoch at sample 0 gives an empty segment 0. Every tap t accumulates, for each segment s, C(t, s) = sum of chip x (wI, wQ) over the segment's samples, with the chip of tap t, in 26-bit signed accumulators (no overflow can occur). N(s) is the number of samples in segment s. E(s), P(s) and L(s) are C(P-1, s), C(P, s) and C(P+1, s).

Regenerator
~~~~~~~~~~~

The regenerator replays, in the pass after the despread, the slot's saved generator start phase g, G1 and G2 states at sample -8, code select and rates, and theta_F. It has its own code generator and carrier phase accumulator, and uses the prompt tap's chip only. For each segment s its amplitude is A(s) = (trunc(P_I(s) / N(s)), trunc(P_Q(s) / N(s))), each saturated to -128 to 127, where trunc rounds toward zero; A(s) is zero when N(s) is zero. The replica of frame sample n in segment s, with the prompt chip h(n) and the carrier table at theta(n), is

- vI = (A_I cos - A_Q sin) >>> 3, vQ = (A_I sin + A_Q cos) >>> 3,
- replica = (sat8(h vI), sat8(h vQ)),

and the pad samples have a zero replica.

Tracking and demodulation
-------------------------

Tracker
~~~~~~~

After a slot's despread pass, with M(s) = abs(P_I(s)) + abs(P_Q(s)) and sums over the frame's segments:

- e_code = sum over s of (abs(E_I(s)) + abs(E_Q(s))) - (abs(L_I(s)) + abs(L_Q(s)));
- e_carr = sum over s of (P_Q(s) if P_I(s) >= 0, else -P_Q(s));
- M = sum over s of M(s);
- M_t = sum over s of abs(C_I(t, s)) + abs(C_Q(t, s)) for every tap t, the tap profile that shows the correlation peak's shape (for multipath).

If LOOP bit 31 is 1:

- phi' = (phi_F + (sat24(e_code) << kdp)) mod (1023 x 2^32), with the shifted value taken as signed;
- rc' = (rc + (e_code >>> kdf)) mod 2^32;
- theta' = (theta_F + (sat24(e_carr) << kcp)) mod 2^32;
- rf' = (rf + (e_carr >>> kcf)) mod 2^32.

Otherwise phi' = phi_F, theta' = theta_F and the rates stay. In both cases REF_SAMPLE becomes F. The measurement record carries phi', rc', theta', rf', M, e_code and the tap profile. The tracker's ``TAPS`` = 3 covers the early, prompt and late taps that the loops need; more taps only widen the profile.

Demodulator
~~~~~~~~~~~

Each slot has an open symbol O (complex, 28-bit signed, modulo 2^28, as is the completed symbol O + P(s)), a flag V that O is a whole symbol's start, the position of the next symbol in its block, and a 16-bit symbol sequence number. A SLOT_CTRL write clears O, V and the sequence number, and sets the position and the block's first position to its p0 field. Before the slot's segments are taken, V is cleared if D (its low 21 bits) differs from 2,046, because the frames are then not contiguous. Then, for each prompt epoch of the frame in order, with s the segment that ends at it:

- if V is 1, the symbol O + P(s) is completed;
- O becomes 0 and V becomes 1.

Finally O becomes O + P(s) for the last segment. A completed symbol is stored as (sat16(S_I >>> 8), sat16(S_Q >>> 8)) at word 32j + position of the soft-symbol macro, and the sequence number and position advance. When position 32 is reached, the block is complete and is reported as a symbol block record of the positions from the block's first position to 31, whose sequence number is that of its first symbol; the position and the block's first position return to 0. A frame with two prompt epochs can complete a block at its first epoch and a symbol of the next block at its second. The record carries the completed block as it stood at its completion: a symbol completed after it in the same pass is held in a one-word register of the slot and written to position 0 only once the block's record has read the block. A period runs only after the previous period's records have left, so no later symbol can overwrite a block that waits for its record.

Capture, clocks and resets
--------------------------

The core clock ``core_clk`` (7.299 ns) runs everything except the ADC input registers and the FIFO's write side, which run on ``adc_clk`` (48.875 ns), asynchronous. The only crossings are the FIFO's Gray pointers and the reset-state signals, each through ``srx_sync``. Resets follow `Suwannee-RX interface`, section *Resets*. In scan shift mode both clocks run at 40 ns with ``scan_en`` and ``scan_mode`` at 1, ``scan_mode`` bypasses the reset synchronizers with the reset pins, and ``scan_en`` opens every clock gate.

Each partition has a clock gate at its root for the engine, closed when it has no pass, tracker, demodulator, register or report work. The strobe input registers (``pass_start``, ``reg_valid``, ``reg_period``, ``rpt_ready``, ``bist_en``) and the gate's enable logic stay on the ungated clock. The top gates the hub, the buffers and the host logic by activity in the same way. Its control registers (the sequencer's state, pass pipeline and flags, the banks' port and BIST control, the stream pointers and port registers, capture's frame state and events, the FIFO's read pointer and the canceller's engine strobes) run behind gates of their own, whose enables are every condition under which one of them can change. Between periods, with capture running, only capture's path and the partitions' strobe registers are clocked. Only the port strobe registers (``beat_valid``, the report word strobes, the BIST port registers), the synchronizers and the ADC domain run on the free clock. These gates, and the partition's, open while reset is asserted, so that a reset asserted from power-up reaches their registers at a clock edge.
