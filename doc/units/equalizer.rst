Burst equalizer
===============

``brx_equalizer`` equalizes the canceled bursts of both channels with one
time-shared engine. It estimates each burst's complex gain over the preamble,
starts a fractionally spaced feedforward filter (FFE) of eight taps at T/2
from that estimate, trains it with the known preamble symbols, and then runs
decision-directed over the payload. A two-tap noise predictor removes the
correlated part of the residual noise ahead of the slicer. One soft decision
per payload symbol is pushed into the output queue.

The engine consists of two complex 16x16 multiplier lanes and a sequential
setup unit. Lane F forms the filter products and lane U the LMS updates. Each
lane has operand registers, a register after the partial products (each
operand times the low and the high byte of the other) and a register after
the final adders, so a product is available two cycles after its operands.

The bit-exact reference is ``model/equalizer.py`` (``equalize_burst``). Every
step below is written so that the model can be checked against it.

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
     - preamble correlation and energy, normalization, centre tap and sample
       shift

Symbol period
-------------

A free-running phase counter divides time into periods of 24 cycles. Channel
0 owns the decision at phase 0 and channel 1 at phase 12, so each channel
makes one decision per symbol period, exactly the input symbol rate. All work
of one decision happens at fixed offsets r from it (r = 0 to 24), and the
two channels' offsets are 12 cycles apart. No lane, port or pipeline register
is used by both channels at the same phase.

At r = 0 the channel's controller chooses one of: nothing, one estimation
period of up to eight preamble symbols, or one symbol. A symbol is processed
only when its window is in the buffer (see Burst queue), so the equalizer
never overtakes the writer.

.. list-table:: Symbol schedule (offsets from the decision)
   :header-rows: 1

   * - r
     - Step
   * - 0
     - decision; period information registered
   * - 2 to 11
     - burst buffer reads of x(9) down to x(0)
   * - 6 to 15
     - filter-set reads of FFE taps 7 down to 0, then c1 and c2
   * - 6 to 15
     - lane U operands (update of the same taps)
   * - 9 to 18
     - filter-set writes of the updated taps (three cycles after the read)
   * - 10 to 17
     - lane F: FFE products, tap 7 first
   * - 18, 19
     - lane F: c1 * y(k-1) and c2 * v(k-2)
   * - 18
     - preamble store read of the training symbol
   * - 20
     - lane F: c1 * d(k-1), the newest decision term
   * - 21
     - FFE output y registered
   * - 23
     - partial slicer input and newest decision term registered
   * - 23
     - closing cycle: subtract, slice, register z and d
   * - 24
     - history update, soft decision into the output queue registers

.. list-table:: Estimation period (item i = 0 to 7)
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
     - both products added into the setup unit

Items with q at or beyond PRE_LEN read nothing and add zero.

Port use per channel and symbol period is at most ten burst buffer reads,
ten filter-set reads on port A and ten writes on port B. Each tap is read at
r and written at r + 3, and the reads and writes of one period touch ten
different words, so port A and port B never address one word in the same
cycle. The preamble store sees at most one read per symbol and eight per
estimation period from each channel.

Formats
-------

All values are two's complement. Every 16-bit saturation in this unit clips
to -32767 and +32767, so every value can be negated. ``rnd(x, s)`` is
``(x + 2^(s-1)) >> s`` with an arithmetic shift, which rounds half up.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Scale
   * - Burst sample s(n), after the sample shift
     - 16 + 16
     - 2^-5 input LSB times 2^-n_s
   * - FFE taps w0 to w7, predictor taps c1, c2
     - 16 + 16
     - Q2.13
   * - FFE output y, predictor output, newest term, v, e
     - 16 + 16
     - slicer units, A = 256
   * - Partial slicer input
     - 17 + 17
     - A = 256
   * - Slicer input z
     - 18 + 18
     - A = 256
   * - Decision d
     - 16 + 16
     - A = 256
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

The predictor taps are kept in prediction-error form (the sign of the
canceller's taps), so the predicted noise is -(c1 v(k-1) + c2 v(k-2)).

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
     - FFE step shift: MU_FFE + 10 while k <= L, MU_FFE + 12 after
   * - [15:13]
     - MU_NP
     - predictor step shift: MU_NP + 6

The larger FFE step up to and including the first payload symbol shortens
training on short preambles. Step shifts below 13 on the FFE can diverge.

Burst format
------------

A burst of N samples has K = floor(N / 2) symbols. Sample s(2k) is symbol
k's on-time sample and s(2k + 1) the one between. A trailing odd sample is
never used. Samples before the burst's first and from s(2K) on are taken as
zero. Symbols 0 to L - 1 are the preamble and symbols L to K - 1 the payload.
A burst with K <= L sends nothing.

Gain estimate and centre tap
----------------------------

The setup unit serves one channel at a time. A channel takes it when its
burst holds 2L + 2 samples (or has ended with a payload), keeps it through
estimation and the first symbol, and gives it up at its next decision. The
other channel waits for it at its own decisions.

Over the preamble, with s taken at its stored value (saturated to +-32767)::

   C = sum(k = 0..L-1) s(2k) * conj(p(k))      (32 bits, I and Q)
   E = sum(k = 0..L-1) |p(k)|^2               (24 bits)

The unit then works one step per cycle:

#. C is shifted right (arithmetic) until both parts lie in [-2^14, 2^14),
   then left while both lie in [-2^13, 2^13) and C is not zero. The number
   of right shifts less the left shifts is ec.
#. E is shifted right until below 2^15, then left while nonzero and below
   2^14. The net right shift is ee.
#. M = C_I^2 + C_Q^2 by shift and add, 16 steps for each square.
#. R = floor(E * 2^26 / M) by restoring division, 16 quotient bits (R is
   below 2^15 for any nonzero C).
#. The centre tap w3 = sat16(rnd(C_I * R, 14)) + j sat16(rnd(-C_Q * R, 14)),
   16 shift-and-add steps for each part.
#. The sample shift n_s = ec - ee - 5, limited to -8 to +7.

Every burst sample used by the filters and the LMS is then
``sat16(rnd(s, n_s))`` for n_s > 0, ``s`` for n_s = 0 and ``sat16(s << -n_s)``
for n_s < 0. The shift brings any burst level into the same range of
samples, so the taps and the step sizes do not depend on the input level,
and w3 comes out between about 0.35 and 2. The setup takes about 140 cycles
after the last estimation period.

Symbol processing
-----------------

For symbol k let x_m = s(2k + 3 - m), m = 0 to 9, so tap j multiplies x_j and
tap 3 is the on-time tap. The history registers of the channel hold y1 =
y(k-1), d1 = d(k-1), v1 = v(k-1), e1 = e(k-1), v2 = v(k-2) and v3 = v(k-3).
They are cleared before symbol 0, and at symbol 0 the taps are taken as w3
from the setup unit and zero elsewhere instead of the filter-set words.

LMS update (lane U), with P the complex product before rounding::

   w_j = sat16(w_j - rnd(v1 * conj(x_(j+2)), s_ffe))     j = 0..7
   c1  = sat16(c1 - rnd(e1 * conj(v2), s_np))
   c2  = sat16(c2 - rnd(e1 * conj(v3), s_np))

x_(j+2) of symbol k is x_j of symbol k - 1, so each tap gets the ordinary LMS
step for the previous symbol before it is used. Each part is rounded on its
own.

Filters (lane F), with the updated taps::

   y       = sat16(rnd(sum(j) w_j * x_j, 13))
   partial = y + sat16(rnd(c1 * y1 + c2 * v2, 13))
   newest  = sat16(rnd(c1 * d1, 13))

The accumulator is 36 bits and starts each sum at 2^12, so the rounding
costs no adder.

The decision feedback closes in one cycle. ``partial`` holds the slicer
input less the part of the prediction that is known a cycle early, and the
closing cycle computes ``z = partial - newest`` (18 bits), slices z and
registers z and d. Nothing else sits on that path.

After the decision::

   v = sat16(y - d)       (FFE error)
   e = sat16(z - d)       (error after the predictor)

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

Each channel keeps two burst entries: the burst being equalized and the next
one. An entry holds the start address (``bb_wr_ptrN`` in the cycle of
``burst_start``, which is the address written in that cycle), the settings,
and after ``burst_end`` the end address rounded down to an even sample count.
The next burst of a channel can therefore open while the tail of the
previous one is equalized. A third ``burst_start`` while both entries are
taken is not equalized and pulses ``buffer_overrun``. In operation this
cannot happen, because each gap-end strobe comes at least 20 us (102 symbols)
ahead of its burst and the equalizer lags its input by at most about 175
symbols.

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

All memory controls and queue outputs leave registers.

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

Each channel's history registers are clocked through ``brx_clock_gate``,
enabled only in the cycles that clear or update them. The setup unit's
registers have one gate, enabled while it accumulates or computes. Both idle
between bursts.

Verification
------------

The unit testbench (``tests/unit/equalizer``) drives both channels
interleaved through behavioral memories with the wrappers' timing, loads the
preamble store through the ring port and reads it back during traffic. It
compares every queue entry with the model, bit for bit. Its bursts cover
QPSK, 16-QAM and 64-QAM (MOD 3 included), PRE_LEN of 8, 16, 24, 32 and 128
(field values 0 and 200 included), odd sample counts, a burst without
payload, a burst that opens while the previous burst of its channel drains,
pointer wrap and an abort in mid-payload. For the aborted burst the entries
must be a prefix of the model's output followed by the abort entry. The
testbench also fails on any ``buffer_overrun`` and on a read and a write of
one address in one cycle.
