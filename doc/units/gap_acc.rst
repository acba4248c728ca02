Gap accumulator
===============

``brx_gap_acc`` measures the ingress of each channel between bursts. For every
gap sample x(n) of channel c it adds the products x(n) conj(x(n-k)) for
k = 0 to p into that channel's window sums, where p is the run-time order.
When the MAC's gap-end strobe arrives and the window holds 1,024 samples, the
window is folded into the exponential average in ``u_ac`` and the solver is
asked for a new filter.

Each channel has a delay line of ``PRED_ORDER`` + 1 samples (position 0 holds
the current sample) and a window of 32-bit sums, I and Q for lags 1 to
``PRED_ORDER`` and I alone for lag 0. Lag 0 is formed by a real squarer. Lags
1 to p are formed by two complex 10x10 lanes, lane A for the odd lags and lane
B for the even lags. A fold sequencer owns the port of ``u_ac`` and serves the
solver's reads behind it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - 1 each
     - core clock, core datapath reset, test enable of the clock gates
   * - ``word_valid``, ``word_chan``, ``word_i``, ``word_q``, ``word_gate``, ``word_strobe``
     - in
     - 1, 1, 10, 10, 1, 2
     - sample word, as in the core structure
   * - ``smp_reset``
     - in
     - 1
     - the sample side holds the FIFO in reset
   * - ``ctrl_order``, ``ctrl_avg_shift``
     - in
     - 4, 3
     - run-time order p (1 to ``PRED_ORDER``) and averaging shift S
   * - ``solve_req``
     - out
     - 2
     - pulse per channel, after the fold's writes
   * - ``strobe_in_burst``
     - out
     - 2
     - pulse, one cycle after a word that carries a strobe of an open burst
   * - ``sol_ac_req``, ``sol_ac_addr``
     - in
     - 1, 6
     - solver read of ``u_ac``, held until granted
   * - ``sol_ac_gnt``
     - out
     - 1
     - combinational grant; the data is on ``ac_dout`` two cycles later
   * - ``ac_men``, ``ac_wen``, ``ac_ren``, ``ac_addr``, ``ac_din``
     - out
     - 1, 1, 1, 6, 64
     - port of ``u_ac``
   * - ``ac_dout``
     - in
     - 64
     - read data of ``u_ac``, shared with the solver

The port ``smp_reset`` lets the gap accumulator and the canceller agree on
when a burst is open after the sample side is reset.

Window rules
------------

A burst of channel c opens with the first word of c that has ``word_gate``
high and closes with the first later word of c that has it low. The other
words of c are gap samples. A gap segment is a run of gap samples that are
accumulated. Within a segment every gap sample adds its products, as long as
the window holds fewer than 1,024 samples.

A segment of channel c starts at:

- the first gap sample of c after the datapath reset or an order change, if
  no burst of c has been open since;
- the (P+1)-th gap sample of c after a burst closes, the closing word counting
  as the first, where P is ``PRED_ORDER``;
- the (P+1)-th gap sample of c after a fold of c, or after a burst of c was
  closed by ``smp_reset``.

At each segment start the channel's delay line is cleared, so both samples of
every product lie inside the segment. Each segment then contributes the
autocorrelation of a finite sequence, and the lag set stays positive
semidefinite even when the ingress fades.

The window sums and the sample count carry across segments until 1,024
samples are in. The window is then complete, and further gap samples are
ignored until it is folded. A burst ends the current segment.

A strobe takes effect after the word that carries it. For a strobe of channel
c:

1. If a burst of c is open, ``strobe_in_burst[c]`` pulses and the strobe is
   otherwise ignored.
2. If the window of c is complete, it is folded, the window is cleared and
   ``valid[c]`` is set.
3. If it is not complete, accumulation of c pauses until the next segment
   start, which comes after the next burst of c.
4. If ``valid[c]`` is set, ``solve_req[c]`` pulses once the channel's fold has
   been written.

When one word carries both strobes, channel 0 is handled first. While
``smp_reset`` is high an open burst of either channel is closed, after the word
of the same cycle and before its strobes.

The model in ``model/gap_acc.py`` follows these rules word by word and is the
reference for the testbench.

Fold
----

``u_ac`` holds channel c's lag k at address c * 16 + k, I in [63:32] and Q in
[31:0]. A fold writes lags 0 to ``PRED_ORDER``. Per I and Q, with the window
value w and the stored average a:

.. code-block:: text

   new = valid[c] ? a + ((w - a) >>> S) : w

The difference is formed in 33 bits and the result is kept in 32 bits. Lags
above p have zero windows, so they fold as zero. ``u_ac`` is not initialized
by reset. The first fold after ``valid[c]`` was cleared therefore writes the
window without reading the old word.

The ``valid`` flags are cleared by the datapath reset and by an order change.
An order change also clears both windows and restarts both channels' segments
at their next gap sample.

Timing
------

A word accepted in cycle t that adds products issues them in cycles t+1 to
t+6, one step a cycle. In step j lane A takes lag 2j+1 and lane B lag 2j+2, and
steps above p are skipped. Each lane registers its operands, forms the four
partial products in the next cycle, and adds the complex result into the
window in the cycle after that. The squarer adds lag 0 at the end of cycle
t+2, and the last lane product reaches its window at the end of cycle t+8. Two
words of the same channel may come six cycles apart, since the delay line is
only shifted when the next word is accepted.

The fold sequencer works in groups of four lags. In the eight cycles of a
group it reads the four stored averages, forms the differences two cycles
after each read, forms the new averages a cycle later, and writes them in the
last four cycles. A window is cleared as its average is written. With G =
(``PRED_ORDER`` + 4) / 4 groups, rounded down, a fold takes 8G cycles.

.. list-table::
   :header-rows: 1

   * - Event, strobe word in cycle t
     - Cycle
   * - first read of ``u_ac`` for the fold
     - t+7
   * - end of the fold (lags above ``PRED_ORDER`` are not written, so the
       last write comes earlier)
     - t+6+8G
   * - ``solve_req`` pulse
     - t+8+8G
   * - the second channel's ``solve_req``, both strobes in one word
     - t+9+16G

``ctrl_avg_shift`` is sampled when a fold starts. A solve request that belongs
to a strobe without a fold pulses in cycle t+3, unless a fold of the same
channel is still outstanding, in which case it follows that fold.
Requests of one channel are never merged: each strobe outside a burst with
``valid`` set gives its own pulse, with at least one idle cycle between two
pulses.

A fold must have read a channel's window before that channel adds new
products. The P gap samples skipped after a fold guarantee this. The first new
product of a folded channel reaches its window at the end of cycle
t+6(P+1)+2 or later, while the second fold of a double strobe ends in cycle
t+7+16G (56 against 55 at ``PRED_ORDER`` 8, 80 against 71 at 12).
The first group, which holds lag 0, is written far earlier. For every lag of
both channels, an assertion in the RTL checks that a product of the window
being folded reaches that lag's window before the fold reads it, and that a
product of the next segment reaches it only after the fold has cleared it.

Order changes
-------------

An order change is applied in the first cycle in which ``ctrl_order`` differs
from the unit's order and no fold, fold request or solve request is
outstanding. A word in that cycle already uses the new order. Products of
earlier words still in the lanes are dropped, which matches the model, where
the change clears the windows after those words. The testbench changes the
order only 150 cycles or more after the last strobe.

``u_ac`` port
-------------

The fold has the port in every cycle in which it reads or writes a lag up to
``PRED_ORDER``. In every other cycle a pending ``sol_ac_req`` is granted in
the same cycle, and its data is on ``ac_dout`` two cycles later. A solve
request of channel c comes only after c's fold has been written, and a fold
of c needs 1,024 new gap samples, so it cannot start again before the solver
has copied the lags.

Clock gating
------------

Each window word and each delay line has its own clock gate, enabled only in
the cycles that add to it or clear it. The test enable is ``test_mode``.

Verification
------------

The testbench in ``tests/unit/gap_acc`` drives word streams generated from the
model, with both channels, runs of one channel at the full rate, gaps and
bursts of many lengths, strobes inside and outside bursts, strobes on the
word that completes a window and on the next word, strobes of both channels
in one word with complete windows, strobes during a channel's own fold, order
and shift changes, and sample-side resets. ``u_ac`` is modelled with the
wrapper's timing and starts with random contents, and the solver's
reads are issued at random and checked. At each ``solve_req`` pulse the
channel's ``u_ac`` words are compared with the model's averages, and every
``strobe_in_burst`` pulse is checked in its cycle. Runs of 600,000 cycles at
``PRED_ORDER`` 8, 10 and 12 pass.
