Burst equalizer
===============

``brx_equalizer`` equalizes the canceled bursts of both channels with one
time-shared engine. Each burst opens with a copy of the canceller's taps of
its channel. The equalizer estimates the burst's complex gain over the
preamble on the samples filtered by the second term of the canceller's
inverse, starts a fractionally spaced feedforward filter (FFE) of eight taps
at T/2 from that estimate and the inverse, presets six decision-feedback taps
from the canceller's response, trains both with the known preamble symbols,
and then runs decision-directed over the payload. A two-tap noise predictor
removes the correlated part of the residual noise ahead of the slicer. One
soft decision per payload symbol is pushed into the output queue.

The engine consists of two complex 16x16 multiplier lanes, a sequential
setup unit and a feedback unit. Lane F forms the filter products and lane U
the LMS updates. Each lane has operand registers, a register after the
partial products (each operand times the low and the high byte of the other)
and a register after the final adders, so a product is available two cycles
after its operands. The feedback unit holds the decision-feedback taps and
the decision levels of both channels and forms every product of a tap or an
error with a level by shift and add.

The bit-exact reference is ``model/equalizer.py`` (``equalize_burst``,
``estimate``, ``feedback_preset``, ``level_of``). Every step below is written
so that the model can be checked against it.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Function
   * - ``brx_eq_burst``
     - one per channel: burst queue, progress through the burst, burst
       buffer reads, overrun check
   * - ``brx_eq_cmul``
     - complex 16x16 multiplier, two stages (lane F and lane U)
   * - ``brx_eq_setup``
     - preamble correlations, energy and power, normalization, centre tap,
       sample shift and step, and the lag-1 term of the canceller's inverse
   * - ``brx_eq_fb``
     - decision-feedback taps and decision levels of both channels, their
       updates and the feedback sums

The parameter ``PRED_ORDER`` (8 to 12) is the number of canceller taps that
each burst copies.

Symbol period
-------------

A free-running phase counter divides time into periods of 24 cycles. Channel
0 owns the decision at phase 0 and channel 1 at phase 12, so each channel
makes one decision per symbol period, exactly the input symbol rate. All work
of one period happens at fixed offsets r from its decision (r = 0 to 24), and
the two channels' offsets are 12 cycles apart. No lane, port, unit or
pipeline register is used by both channels at the same phase.

At r = 0 the channel's controller chooses one of: nothing, one estimation
period of up to eight preamble items (even or odd pass), one preset pass, or
one symbol. A symbol is processed only when its window is in the buffer (see
Burst queue), so the equalizer never overtakes the writer.

.. list-table:: Symbol schedule (offsets from the decision)
   :header-rows: 1

   * - r
     - Step
   * - 0
     - decision; period information registered
   * - 1
     - first symbol: history cleared, sample shift and step taken from the
       setup unit
   * - 2 to 11
     - burst buffer reads of x(9) down to x(0)
   * - 4 to 9
     - feedback unit: u(k-1) times the conjugate level of d(k-1-i), i = 1
       to 6
   * - 5 to 10
     - feedback taps f1 to f6 updated
   * - 6 to 15
     - filter-set reads of FFE taps 7 down to 0, then c1 and c2
   * - 6 to 15
     - lane U operands (update of the same taps)
   * - 9
     - first symbol: lane U operands w3 and h1 for tap 4
   * - 9 to 18
     - filter-set writes of the updated taps (three cycles after the read)
   * - 10 to 15
     - feedback unit: f_i times the level of d(k-i), i = 1 to 6
   * - 10 to 17
     - lane F: FFE products, tap 7 first
   * - 12
     - newest feedback term f1 l(k-1) registered
   * - 13 to 17
     - sum of the older feedback terms, i = 2 to 6
   * - 18, 19
     - lane F: c1 * t(k-1) and c2 * u(k-2)
   * - 18
     - preamble store read of the training symbol
   * - 20
     - lane F: c1 * d(k-1), the newest decision term
   * - 21
     - FFE output y registered
   * - 22
     - early value plus the newest feedback term registered
   * - 23
     - partial slicer input and newest decision term registered
   * - 23
     - closing cycle: subtract, slice, register z and d
   * - 24
     - history update, level of d(k) into the level ring, soft decision
       into the output queue registers

.. list-table:: Even estimation pass (item i = 0 to 7)
   :header-rows: 1

   * - r
     - Step
   * - 4 + i
     - burst buffer read of the on-time sample s(2q), q = first item + i
   * - 7 + i
     - preamble store read of p(q)
   * - 10 + i
     - lane F: s(2q) * conj(p(q)); lane U: p(q) * conj(p(q))
   * - 12 + i
     - products added into C0 and E

.. list-table:: Odd estimation pass (item i = 0 to 7, read j = 0 to 8)
   :header-rows: 1

   * - r
     - Step
   * - 4 + j
     - burst buffer read of s(2q - 1), q = first item + j, for 1 <= q <= L
   * - 7 + i
     - preamble store read of p(q)
   * - 10 + i
     - lane F: s(2q - 1) * conj(p(q)); lane U: s(2q + 1) * conj(s(2q + 1)),
       the sample of read i + 1
   * - 12 + i
     - products added into C1 and P

Items with q at or beyond L read no preamble symbol and add zero; samples
that are not read are zero. The odd pass thus covers s(1) to s(2L - 1) for
the power and s(1) to s(2L - 3) for C1, in ceil(L / 8) periods like the even
pass.

.. list-table:: Preset pass m (m = 2 to PRED_ORDER + 1, one per period)
   :header-rows: 1

   * - r
     - Step
   * - 2
     - filter-set read of a_1; at r = 4 h1 = sat16(-a_1) into the setup unit
   * - 4 to 16
     - zeros shifted into the level ring (13 turns)
   * - 6
     - filter-set read of a_(m-1)
   * - 9
     - filter-set read of a_m (m <= PRED_ORDER); a_m is 0 above
   * - 9
     - lane F operands h1 and a_(m-1)
   * - 11
     - r_m = sat16(a_m + rnd(h1 * a_(m-1), 11)) into lane U operand a
   * - 12 to 17
     - lane U operands r_m and (v_i, 0), i = 1 to 6
   * - 14 to 19
     - feedback tap f_i = sat16(f_i - rnd(r_m * v_i, 8)) into the tap ring
   * - 15
     - setup unit, once: lane F operands h1 and C1

Port use per channel and symbol period is at most ten burst buffer reads,
ten filter-set reads on port A and ten writes on port B. Each tap is read at
r and written at r + 3, and the reads and writes of one period touch ten
different words, so port A and port B never address one word in the same
cycle. The preamble store sees at most one read per symbol and eight per
estimation period from each channel. The feedback unit is busy at r = 4 to
15 of each channel, which fills every cycle of its multiplier.

Formats
-------

All values are two's complement. Every 16-bit saturation in this unit clips
to -32767 and +32767, so every value can be negated. ``rnd(x, s)`` is
``(x + 2^(s-1)) >> s`` with an arithmetic shift, which rounds half up, and
``rnd(x, 0)`` is x.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Scale
   * - Burst sample s(n), after the sample shift
     - 16 + 16
     - 2^-5 input LSB times 2^-n_s
   * - FFE taps w0 to w7, predictor taps c1, c2, feedback taps f1 to f6
     - 16 + 16
     - Q2.13
   * - Canceller taps a_1 to a_PRED_ORDER, inverse term h1, response r_m
     - 16 + 16
     - Q4.11
   * - FFE output y, predictor output, feedback sums, newest term, t, u, e
     - 16 + 16
     - slicer units, A = 256
   * - Early value plus the newest feedback term
     - 17 + 17
     - A = 256
   * - Partial slicer input
     - 18 + 18
     - A = 256
   * - Slicer input z
     - 18 + 18
     - A = 256
   * - Decision d
     - 16 + 16
     - A = 256
   * - Decision level l(d)
     - 4 + 4
     - A, -7 to 7
   * - Preamble symbol p (preamble store word, I in [15:8], Q in [7:0])
     - 8 + 8
     - A/16
   * - Soft decision
     - 8 + 8
     - A/16, -127 to +127

The preamble store and the soft decisions share one scale, so a stored
preamble symbol is the soft decision that an ideal receiver would give for
it. The 64-QAM outer level 7A is 112, which leaves 15 steps of room below
the clip at 127.

The level of a decision is ``l(d) = rnd(d, 8)`` limited to -7 and +7 for each
part: the slicer's level for a payload symbol, and the rounded level of 16 p
for a preamble symbol.

Filter-set words
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - 0x10 + j, j = 0 to 7
     - FFE tap w_j, I in [31:16], Q in [15:0]
   * - 0x18, 0x19
     - noise predictor taps c1, c2
   * - 0x40 + 16 s + (k - 1), k = 1 to ``PRED_ORDER``
     - canceller tap a_k of the burst in queue slot s (0, 1 or 2), I in
       [31:16], Q in [15:0]

The words of each slot above lag ``PRED_ORDER`` are not used.

The predictor taps are kept in prediction-error form (the sign of the
canceller's taps), so the predicted noise is -(c1 t(k-1) + c2 u(k-2)).

Settings
--------

``EQ_CFG0`` and ``EQ_CFG1`` are sampled with the burst's ``burst_start``.
Their reset value is 0x9082 (64-QAM, 32 preamble symbols, MU_FFE 4, MU_NP 4).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [1:0]
     - MOD
     - 0 QPSK, 1 16-QAM, 2 and 3 64-QAM
   * - [9:2]
     - PRE_LEN
     - preamble symbols L, limited to 8 to 128
   * - [12:10]
     - MU_FFE
     - offset of the FFE step shift, see Step
   * - [15:13]
     - MU_NP
     - predictor step shift: MU_NP + 6

Burst format
------------

A burst of N samples has K = floor(N / 2) symbols. Sample s(2k) is symbol
k's on-time sample and s(2k + 1) the one between. A trailing odd sample is
never used. Samples before the burst's first and from s(2K) on are taken as
zero. Symbols 0 to L - 1 are the preamble and symbols L to K - 1 the payload.
A burst with K <= L sends nothing.

Canceller taps
--------------

At each ``burst_start`` that takes a queue entry, the equalizer copies lags 1
to ``PRED_ORDER`` of that channel's canceller taps into the channel's filter
set at 0x40 + 16 s + (k - 1), s being the entry's slot. One copy runs at a
time, channel 0 first when both wait. In cycle t the equalizer presents
``cancel_tap_chan`` and ``cancel_tap_lag``; the canceller answers on
``cancel_tap_data`` in cycle t + 1, with zero above the order that the burst
is canceled at, and the word is written on port B in that cycle. A cycle in
which the channel's own tap writes use port B holds the lag and presents it
again. A copy takes ``PRED_ORDER`` cycles plus at most ten held cycles for each
block of the channel's own writes it meets, so both channels' copies end
within about 60 cycles of their ``burst_start``, well inside the 100 cycles
for which every burst that reaches the setup is open. The canceller's taps do
not change while a burst of the channel is open, and the setup reads the
copied words only after the burst's estimation passes.

The three entries of a channel hold different slots, so the copy of a new
burst never touches the words of a burst still in the queue.

Gain estimate and centre tap
----------------------------

The setup unit serves one channel at a time. A channel takes it when its
burst holds 2L + 2 samples (or has ended with a payload), keeps it through
estimation, the preset and the first symbol, and gives it up at its next
decision. The other channel waits for it at its own decisions.

Over the preamble, with s taken at its stored value (saturated to +-32767)::

   C0 = sum(k = 0..L-1) s(2k) * conj(p(k))        (32 bits, I and Q)
   C1 = sum(k = 1..L-1) s(2k - 1) * conj(p(k))    (32 bits, I and Q)
   E  = sum(k = 0..L-1) |p(k)|^2                 (24 bits)
   P  = sum(k = 1..L) |s(2k - 1)|^2               (40 bits)

and h1 = sat16(-a_1) for each part. The unit then works one step per cycle:

#. C0 and C1 are shifted right (arithmetic) together until all four parts
   lie in [-2^14, 2^14).
#. At the owner's r = 14, lane F takes h1 and C1; three cycles later
   C = C0 + rnd(h1 * C1, 11) for each part, the rounding folded into the
   lane's accumulator as a seed of C0 2^11 + 2^10.
#. C is shifted right until both parts lie in [-2^14, 2^14), then left
   while both lie in [-2^13, 2^13) and C is not zero. The number of right
   shifts of both steps less the left shifts is ec.
#. E is shifted right until below 2^15, then left while nonzero and below
   2^14. The net right shift is ee.
#. M = C_I^2 + C_Q^2 by shift and add, 16 steps for each square.
#. R = floor(E * 2^26 / M) by restoring division, 16 quotient bits (R is
   below 2^15 for any nonzero C).
#. The centre tap w3 = sat16(rnd(C_I * R, 14)) + j sat16(rnd(-C_Q * R, 14)),
   16 shift-and-add steps for each part.
#. The sample shift n_s = ec - ee - 5, limited to -8 to +7, and the FFE step
   (see Step).

From the start of the setup, P is shifted right once per cycle while it is
not zero; the number of shifts is the bit length of P. Every burst sample
used by the filters and the LMS is then ``sat16(rnd(s, n_s))`` for n_s > 0,
``sat16(s)`` for n_s = 0 and ``sat16(s << -n_s)`` for n_s < 0. The shift
brings any burst level into the same range of samples, so the taps and the
step sizes do not depend on the input level, and w3 comes out between about
0.35 and 2. The setup takes 106 to 110 cycles after its start, counting the
wait for the lane.

At symbol 0 the FFE taps are w3 at tap 3, w4 = sat16(rnd(w3 * h1, 11)) at
tap 4 and zero elsewhere, and the predictor taps c1 and c2 are zero. Lane U
forms w4 in the slot of tap 4's update, with the product added to zero
instead of subtracted from the tap.

Feedback preset
~~~~~~~~~~~~~~~

The canceller's response after the two-term inverse is
r_m = sat16(a_m + rnd(h1 * a_(m-1), 11)) for m = 2 to ``PRED_ORDER`` + 1,
with a_(PRED_ORDER+1) = 0. Preset pass m forms r_m in lane F, the rounding
and a_m folded into the accumulator as a seed of a_m 2^11 + 2^10, and then,
for i = 1 to 6 in lane U::

   f_i = sat16(f_i - rnd(r_m * v_i, 8))

with v_i = 1024 for m = 2i, and for odd m 642, -190 and 89 where m - 2i is
-1 or 1, -3 or 3, and -5 or 5 (the transmit pulse at 0.5, 1.5 and 2.5
symbols, times 1024), and 0 otherwise. A zero weight leaves the tap
unchanged. Pass 2 starts every tap from zero. The passes run in ascending m,
so each tap takes its saturating subtractions in the order of m. One pass runs in each period
from the decision that ends the odd estimation pass, alongside the setup
unit's steps; the symbols start at the first decision after the last pass
with the setup done.

Step
~~~~

The FFE step shift is::

   s_ffe = bitlength(P) - 2 n_s - bitlength(L) + MU_FFE - 9,  limited to 11..25

The step follows the power of the samples between, so the loop gain does not
depend on the canceller's response. While k <= L the FFE uses s_ffe - 4, and
s_ffe from the symbol after the first payload symbol on. The feedback taps
keep their preset while k <= L and then use s_ffe - 8 (3 to 17), and the
predictor uses MU_NP + 6. The large training step lets the FFE leave its
preset within the 24 preamble symbols, and holding the feedback taps keeps
them from following the FFE's early errors.

Symbol processing
-----------------

For symbol k let x_m = s(2k + 3 - m), m = 0 to 9, so tap j multiplies x_j and
tap 3 is the on-time tap. The history registers of the channel hold t1 =
t(k-1), d1 = d(k-1), u1 = u(k-1), e1 = e(k-1), u2 = u(k-2) and u3 = u(k-3),
and the level ring the levels l(k-1) to l(k-7) of d(k-1) to d(k-7). They
are cleared before symbol 0, and at symbol 0 the FFE taps are taken from the
setup unit instead of the filter-set words.

LMS update (lane U for the FFE and the predictor, the feedback unit for the
feedback taps), with P the complex product before rounding::

   w_j = sat16(w_j - rnd(u1 * conj(x_(j+2)), s))          j = 0..7
   f_i = sat16(f_i - rnd(u1 * conj(l(k-1-i)), s - 8))     i = 1..6, k > L
   c1  = sat16(c1 - rnd(e1 * conj(u2), s_np))
   c2  = sat16(c2 - rnd(e1 * conj(u3), s_np))

x_(j+2) of symbol k is x_j of symbol k - 1, so each tap gets the ordinary LMS
step for the previous symbol before it is used. Each part is rounded on its
own. The feedback unit takes the rounding as the carry into its one adder,
which also forms the feedback sums.

Filters (lane F and the feedback unit), with the updated taps::

   y       = sat16(rnd(sum(j) w_j * x_j, 13))
   older   = sat16(rnd(sum(i = 2..6) f_i * l(k-i), 5))
   fb1     = sat16(rnd(f1 * l(k-1), 5))
   early   = sat16(y + older)
   s       = early + fb1                               (17 bits)
   partial = s + sat16(rnd(c1 * t1 + c2 * u2, 13))     (18 bits)
   newest  = sat16(rnd(c1 * d1, 13))

The lane F accumulator is 36 bits and starts each sum at 2^12, so the
rounding costs no adder; the feedback sum starts at 2^4. Each product of a
tap or an error with a level is a 16-bit value times a whole number of -7 to
7 for each part.

The decision feedback closes in one cycle. ``partial`` holds the slicer
input less the part that is known only a cycle early, and the closing cycle
computes ``z = partial - newest`` (18 bits), slices z and registers z and d.
Nothing else sits on that path. The sum early + fb1 + prediction - c1 d1 is
the model's (early + prediction) - (c1 d1 - fb1), term for term.

After the decision::

   t = sat16(s)           (filter output ahead of the predictor)
   u = sat16(t - d)       (error ahead of the predictor)
   e = sat16(z - d)       (error after the predictor)

and l(d) enters the level ring.

Feedback unit
~~~~~~~~~~~~~

Each channel's six feedback taps sit in a ring of six 32-bit registers and
its seven levels in a ring of seven 8-bit registers, each clocked through
``brx_clock_gate`` only in the cycles that turn it. Between symbols the tap
ring holds f6 at position 0 and f1 to f5 at positions 1 to 5, and the level
ring holds l(k-1) to l(k-7) at positions 0 to 6.

During a symbol the level ring turns 13 times (r = 4 to 16) and the tap ring
12 times (r = 5 to 16). The multiplier always takes its level from position
1 of the level ring. An update reads its tap at position 1 of the tap ring
and writes the result to position 0 as the ring turns; a filter product
reads its tap at position 2. While k <= L the ring turns without updates,
so the taps keep their preset. After the 13 turns the level ring holds l(k-7)
at position 0, which the new level replaces at r = 24, and after 12 turns
the tap ring is back in order. One multiplier of four 16 x 4 products, one
shifter for the update's step and one adder for both the updates and the
sums serve both channels by phase.

Slicer
~~~~~~

Each axis is sliced on its own, in units of A = 256:

.. list-table::
   :header-rows: 1

   * - MOD
     - Decision levels
     - Rule
   * - QPSK
     - -4A, 4A
     - z < 0 gives -4A
   * - 16-QAM
     - -6A, -2A, 2A, 6A
     - (4 floor(z / 1024) + 2) A, limited to +-6A
   * - 64-QAM
     - -7A to 7A, odd
     - (2 floor(z / 512) + 1) A, limited to +-7A

While k < L the decision is the preamble symbol, 16 p(k), and the slicer
output is not used.

Soft decisions
~~~~~~~~~~~~~~

For k >= L the soft decision of each axis is ``rnd(z, 4)`` limited to -127
and +127. The first payload symbol carries ``oq_sob`` and the symbol with
2k + 2 = 2K carries ``oq_eob``.

Burst queue
-----------

Each channel keeps three burst entries: the burst being equalized and the
next two. An entry holds the start address (``bb_wr_ptrN`` in the cycle of
``burst_start``, which is the address written in that cycle), the settings,
the slot of its canceller taps in the filter set, and after ``burst_end`` the
end address rounded down to an even sample count. A new entry takes the
lowest slot that is held neither by the entries ahead of it nor by the burst
that left the queue last. The next bursts of a channel can therefore open
while the tail of an earlier one is equalized. A fourth ``burst_start``
while all three entries are taken is not equalized and pulses
``buffer_overrun``.

In operation this cannot happen. A burst of a channel opens at least 205
samples (20 us) after the previous burst of that channel closed, so a burst
opens more than 615 samples after the close of the burst three places ahead
of it. The equalizer finishes a burst less than 450 samples after its close,
so that burst has left the queue by then. Two entries are not enough,
because a short burst between two gaps of 205 samples lets the next burst
open about 410 samples after the close of a burst that is still being
equalized.

The lag is largest when both channels open a burst of 128 preamble symbols
in the same cycle: one channel then waits for the other's estimation, preset
and first symbol before its own. The unit testbench measures this case at
428 samples between the writer and the oldest read with ``PRED_ORDER`` 8 and
444 samples with 12.

A symbol k of an open burst is processed once ``bb_wr_ptrN`` has passed
s(2k + 3). Addresses are compared modulo 512, which holds while the lag stays
below 496 samples. ``buffer_overrun[c]`` also pulses when the writer
overwrites the word eight samples before the next symbol's on-time sample,
the oldest word that the equalizer still reads.

Abort
~~~~~

``burst_abort`` arrives with ``burst_end`` and closes the newest open burst.

- If that is the burst being equalized, its remaining symbols, including a
  symbol already in the pipeline, are not sent. At its next output slot the
  channel pushes one entry with ``oq_abort``, ``oq_eob``, and I and Q of
  0x80. The output queue makes it an abort beat only after ``oq_sob``.
- If it is the waiting burst, it is dropped and nothing is pushed.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Use
   * - ``eq_cfg0``, ``eq_cfg1``
     - in
     - 16
     - settings of each channel
   * - ``burst_start``, ``burst_end``, ``burst_abort``
     - in
     - 2
     - burst edges from the canceller; ``burst_open`` is accepted and not used
   * - ``bb_wr_ptr0``, ``bb_wr_ptr1``
     - in
     - 9
     - address of the canceller's next write
   * - ``bbN_rd_en``, ``bbN_rd_addr``, ``bbN_dout``
     - out, out, in
     - 1, 9, 32
     - burst buffer port A
   * - ``eq_fsN_rd_en``, ``eq_fsN_rd_addr``
     - out
     - 1, 8
     - filter-set port A, without grant
   * - ``fsN_dout``
     - in
     - 32
     - filter-set port A read data
   * - ``eq_fsN_wr_en``, ``eq_fsN_wr_addr``, ``eq_fsN_wr_data``
     - out
     - 1, 8, 32
     - filter-set port B, without grant
   * - ``ps_men``, ``ps_wen``, ``ps_ren``, ``ps_addr``, ``ps_din``, ``ps_dout``
     - out, in
     - 1, 1, 1, 8, 16, 16
     - preamble store port
   * - ``ring_ps_req``, ``ring_ps_we``, ``ring_ps_addr``, ``ring_ps_wdata``
     - in
     - 1, 1, 8, 16
     - ring access to the preamble store
   * - ``ring_ps_ack``, ``ring_ps_rdata``
     - out
     - 1, 16
     - completion pulse and read data
   * - ``oq_push``, ``oq_chan``, ``oq_sob``, ``oq_eob``, ``oq_abort``, ``oq_i``, ``oq_q``
     - out
     - 1, 1, 1, 1, 1, 8, 8
     - output queue entry
   * - ``buffer_overrun``
     - out
     - 2
     - status pulses
   * - ``cancel_tap_chan``, ``cancel_tap_lag``
     - out
     - 1, 4
     - canceller tap asked for: channel and lag 1 to ``PRED_ORDER``
   * - ``cancel_tap_data``
     - in
     - 32
     - the canceller's answer in the next cycle, I in [31:16], Q in [15:0],
       Q4.11, zero above the burst's order

All memory controls and queue outputs leave registers. The write data on
port B is the tap register, or ``cancel_tap_data`` in the cycles of a copy.

Preamble store port
~~~~~~~~~~~~~~~~~~~

The equalizer's own reads have the port. A ring access goes out in the
next cycle that the equalizer leaves free, and ``ring_ps_ack`` follows two
cycles after the access with the read data. The ring holds ``ring_ps_req``
and its fields until the acknowledge and must drop the request in the
following cycle. Only one ring access is in flight at a time. A write that
waits behind the equalizer's reads is not seen by those reads.

Clock gating
------------

Registers that load in few cycles are clocked through ``brx_clock_gate``:
each channel's history registers, enabled only in the cycles that clear or
update them; each channel's tap ring and level ring in the feedback unit, in
the cycles that turn them; the feedback sum and the newest feedback term;
each channel's period information, at its decisions; the lane operand
registers, the tap register and the held c1, the lane F accumulator, the
early value, the partial slicer input with the newest term, z and d, and the
training symbol, each in the cycles that load it. The setup unit has one
gate for its main registers, enabled while it accumulates the even pass or
computes, and one each for C1, the power and h1. Everything idles between
bursts.

Verification
------------

The unit testbench (``tests/unit/equalizer``) drives both channels
interleaved through behavioral memories with the wrappers' timing, loads the
preamble store through the ring port and reads it back during traffic, and
answers the canceller tap port one cycle after each request with the
channel's taps, zero above the order in force. It compares every queue entry
with the model, bit for bit, and fails on an unknown value. Its bursts cover
QPSK, 16-QAM and 64-QAM (MOD 3 included), PRE_LEN of 8, 16, 24, 32 and 128
(field values 0 and 200 included), odd sample counts, a burst without
payload, a burst that opens while the previous burst of its channel drains,
pointer wrap and an abort in mid-payload. Their canceller taps are zero,
small and random, those of a strong carrier (a_1 near -0.97), and extreme
values with a_1 = -32768, at the full order and at orders 1, 2, 3 and
``PRED_ORDER`` - 5 and - 1; taps change between bursts of one channel while
the earlier burst is still equalized, and a few preamble symbols lie beyond
the outer level so that the level limit acts. Two bursts then open on
both channels in one slot with 128 preamble symbols, the case of the largest
lag, which the testbench reports. Four sequences follow, alike on both
channels: a burst of 128 preamble and 300 payload symbols opened in one
slot, a short burst 205 samples after its close and a burst of 128 preamble
and 100 payload symbols 205 samples after that. The short burst has 1 or 4
samples at a preamble of 128, or 18 or 22 samples at a preamble of 8, so the
lagging channel opens the third burst while the first is still equalized.
With two entries a channel the third burst was lost at ``PRED_ORDER`` 8 in
the first two sequences and at 12 in all four. For the aborted burst the
entries must be a prefix of the model's output followed by the abort entry.
The testbench also fails on any ``buffer_overrun`` and on a read and a
write of one address in one cycle. ``make run PRED_ORDER=12`` (after ``make vectors
PRED_ORDER=12``) runs it at another order.
