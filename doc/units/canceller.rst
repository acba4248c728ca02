Canceller
=========

``brx_canceller`` removes the predicted ingress from every burst sample and
writes the result into the channel's burst buffer. For a sample x(n) of
channel c it forms the prediction error

.. code-block:: text

   e(n) = x(n) + sum(k = 1..p) a_k x(n-k)

with the channel's own delay line and tap registers. It also tracks the
bursts, tells the equalizer where each burst lies in the buffer, and loads
the taps of each completed solve from the filter set.

Each channel has a delay line of ``PRED_ORDER`` + 1 samples, position 0
holding the current word, which takes every word of the channel, gap or
burst, and is zero after reset. Each channel has ``PRED_ORDER`` tap registers
a_1 to a_P, 16-bit I and Q in Q4.11, zero after reset. Taps above the
run-time order p count as zero. Two complex 10x16 lanes form the products,
lane A for the odd taps and lane B for the even taps, so one sample takes six
cycles at order 12. Products are formed for burst samples only, since no
other result is kept.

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
   * - ``ctrl_order``
     - in
     - 4
     - run-time order p, taken with each sample
   * - ``solve_done``
     - in
     - 2
     - pulse per channel, after the solver wrote the pending taps
   * - ``ld_rd_req``, ``ld_rd_addr``
     - out
     - 2, 8
     - loader read of filter set N, held until granted
   * - ``ld_rd_gnt``
     - in
     - 2
     - grant of each filter-set arbiter
   * - ``fs0_dout``, ``fs1_dout``
     - in
     - 32 each
     - port A read data of ``u_fs0`` and ``u_fs1``
   * - ``bbN_wr_en``, ``bbN_wr_addr``, ``bbN_wr_data``
     - out
     - 1, 9, 32
     - port B write of ``u_bbN``, I in [31:16], Q in [15:0]
   * - ``burst_open``
     - out
     - 2
     - high from the cycle after ``burst_start`` to the cycle of ``burst_end``
   * - ``bb_wr_ptr0``, ``bb_wr_ptr1``
     - out
     - 9 each
     - address of the channel's next burst buffer write
   * - ``burst_start``
     - out
     - 2
     - pulse in the cycle that writes a burst's first sample
   * - ``burst_end``
     - out
     - 2
     - pulse one cycle after the last sample's write, or later
   * - ``burst_abort``
     - out
     - 2
     - pulse with ``burst_end`` when ``smp_reset`` closed the burst
   * - ``stale_taps``
     - out
     - 2
     - pulse when a burst starts with the taps of an older solve
   * - ``tap_rd_chan``, ``tap_rd_lag``
     - in
     - 1, 4
     - tap read by the equalizer: channel and lag (1 to ``PRED_ORDER``)
   * - ``tap_rd_data``
     - out
     - 32
     - that tap, I in [31:16] and Q in [15:0], one cycle later

Arithmetic
----------

Per I and Q the unit forms

.. code-block:: text

   t = (x << 11) + sum(k = 1..p) a_k x(n-k)
   out = saturate16(t >>> 6)

which is the error in units of 2^-5 of an input LSB. The complex product
a_k x(n-k) has I = a_I x_I - a_Q x_Q and Q = a_I x_Q + a_Q x_I. Each lane sums
its six products in 29 bits and starts from x << 11 (lane A) or zero (lane B),
the sum of both lanes needs 30 bits, and nothing overflows before the
saturation. The model in ``model/canceller.py`` is the reference.

Bursts and timing
-----------------

A burst of channel c opens with the first word of c that has ``word_gate``
high and closes with the first later word of c that has it low. While
``smp_reset`` is high an open burst is closed, after the word of the same
cycle, and the burst ends with an abort. Every burst sample is written at the
channel's write pointer, which then advances. The pointer wraps at 512, keeps
its value from one burst to the next and is reset to 0 by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Event, word in cycle t
     - Output
   * - burst sample
     - ``bbN_wr_en`` in cycle t+10, with ``burst_start`` for the first sample
   * - closing word, or the first cycle of ``smp_reset`` with the burst open
     - ``burst_end`` in cycle t+11, with ``burst_abort`` for a reset
   * - first sample of a burst whose stale flag is set
     - ``stale_taps`` in cycle t+1

A sample issues its products in cycles t+1 to t+6. The lanes register their
operands, form the partial products a cycle later and sum them a cycle after
that. The lane sums are complete at the end of cycle t+8, the output register
is loaded at the end of cycle t+9, and the write follows. Because the closing
word comes at least six cycles after the last sample, ``burst_end`` always
follows the last write.

Tap loading
-----------

A ``solve_done`` pulse marks the channel's load as pending. A loader reads
words 0 to ``PRED_ORDER`` - 1 of the channel's filter set through its arbiter
(``ld_rd_addr`` is the word number) into one staging set, which is shared by
both channels. When all words are in, the staged taps are committed to the
channel's tap registers in a single cycle, the first in which:

- no burst of the channel is open, or the word of that cycle closes it;
- the word of that cycle is not a sample of the channel;
- no sample of the channel is issuing products past that cycle.

The taps are read only while a sample issues its products, so a commit in the
cycle of a closing word is safe. With a free port A the taps of a solve_done
in cycle u are committed in cycle u+P+5, where P is ``PRED_ORDER``. Each
cycle in which the equalizer holds port A adds one cycle. A burst therefore
runs with the taps of the latest solve that was committed before its first
sample.

Loads are serialized, channel 0 first when both wait. A further
``solve_done`` for a channel that is waiting is merged with it. A
``solve_done`` for the channel that is being loaded or whose taps are staged
starts its load again, so the latest taps are the ones committed. Staged taps
that wait for the end of their channel's burst hold the staging set, and a
load of the other channel waits until the commit. This does not happen in
normal operation, where each solve ends in its own channel's gap.

The stale flag of channel c is set by a strobe of c whose word leaves c with
no burst open, and cleared by a commit of c. A commit counts before the word
of its cycle and a strobe after it. When a burst starts with the flag set,
``stale_taps[c]`` pulses and the burst runs with the previous taps.

Tap read port
-------------

The equalizer copies each burst's taps at its ``burst_start``. The unit
registers ``tap_rd_data`` from ``tap_rd_chan`` and ``tap_rd_lag`` in every
cycle. The word is the tap register of that channel and lag, or zero for lag
0, a lag above ``PRED_ORDER`` or a lag above the order that the channel's
latest burst took with its first sample. The tap registers cannot change from
a burst's first sample to the word that closes it, so every read in that
interval returns the taps that the burst is canceled with.

Filter-set arbiter
------------------

``brx_fs_arb`` is purely combinational, one instance per channel, between the
requesters and the wrapper's ports. Port A reads and port B writes. The
grants are given in the cycle of the request and the access is issued in that
cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``eq_rd_en``, ``eq_rd_addr``, ``eq_wr_en``, ``eq_wr_addr``, ``eq_wr_data``
     - in
     - equalizer reads and writes, always issued
   * - ``ld_rd_req``, ``ld_rd_addr``, ``ld_rd_gnt``
     - in, in, out
     - loader reads
   * - ``sol_rd_req``, ``sol_rd_addr``, ``sol_rd_gnt``
     - in, in, out
     - solver reads
   * - ``sol_wr_req``, ``sol_wr_addr``, ``sol_wr_data``, ``sol_wr_gnt``
     - in, in, in, out
     - solver writes
   * - ``a_men``, ``a_wen``, ``a_ren``, ``a_addr``, ``a_din``
     - out
     - wrapper port A, reads only
   * - ``b_men``, ``b_wen``, ``b_ren``, ``b_addr``, ``b_din``
     - out
     - wrapper port B, writes only

Port A serves the equalizer, then the loader, then the solver. Port B serves
the equalizer, then the solver. The loader reads the pending taps, which are
also the words that the solver writes, so a loader read is not granted in a
cycle in which port B writes the same address. The solver's read may use
port A in that cycle. The equalizer's accesses and the solver's own reads and
writes are kept apart by their owners.

Clock gating
------------

Each channel's delay line and tap registers and the staging set have their
own clock gates, enabled by a word of the channel, a commit of the channel and
a loader capture. The test enable is ``test_mode``.

Verification
------------

The testbench in ``tests/unit/canceller`` drives word streams generated from
the model, with both channels, runs of one channel at the full rate, bursts
and gaps of many lengths, strobes inside and outside bursts, order changes,
samples at full scale and taps at the full 16-bit range, and ``smp_reset``
during bursts. It acts as the solver, writing random taps through the
arbiters before each ``solve_done``, and as an equalizer that reads and
writes both filter sets at random. The filter sets are modelled with the
wrappers' timing, every read is checked against their contents, and a read
and a write of one address in one cycle is an error. Every burst buffer write,
``burst_start``, ``burst_end``, ``burst_abort``, ``stale_taps``,
``burst_open`` and write pointer is compared with the model in its cycle.
The tap read port is read at a random channel and lag in every cycle, and
each answer during a burst, from its ``burst_start`` to the word that closes
it, is compared with the model's taps at the burst's first sample, zero
above its order. A burst that starts before the previous one's
``burst_end`` has come out is read but not checked.
Solves are placed so that no burst edge, strobe or sample reset of the
channel falls within 300 cycles of them, because the commit cycle depends on
the arbitration. Some solves are followed by a second solve of the same
channel while the first is still being loaded, which exercises the restart
and the same-address guard. Runs of 300,000 cycles at ``PRED_ORDER`` 8, 10
and 12 pass.
