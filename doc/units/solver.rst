Levinson solver
===============

``brx_solver`` solves the prediction-error filter
``e(n) = x(n) + sum(k = 1..p) a_k x(n-k)`` of run-time order p for one
channel at a time from that channel's averaged lags in ``u_ac``, and writes
the taps into the channel's filter set as pending canceller taps. It has one
real 18x18 multiplier with two pipeline stages, one sequential divider that
forms the reciprocal of the error power, and a register array for the taps.
The lags are copied into the filter set's scratch area at the start of each
solve, so a later fold of the same channel cannot reach a running solve.

Lag k of channel c is taken as ``r_k = sum x(n) conj(x(n-k))`` over the gap
window, so ``r_0`` is real and ``r_-k = conj(r_k)``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - 1 each
     - core clock, datapath reset; the unit has no clock gate, so
       ``test_mode`` has no load
   * - ``ctrl_order``
     - in
     - 4
     - run-time order, sampled when a solve starts; 0 or a value above
       ``PRED_ORDER`` is taken as ``PRED_ORDER``
   * - ``solve_req``
     - in
     - 2
     - request pulse per channel from the gap accumulator
   * - ``word_valid``, ``word_strobe``
     - in
     - 1, 2
     - the popped sample word, for the latency counters
   * - ``sol_ac_req``, ``sol_ac_addr``, ``sol_ac_gnt``, ``ac_dout``
     - out, out, in, in
     - 1, 6, 1, 64
     - lag reads from ``u_ac`` through the gap accumulator
   * - ``sol_fs_rd_req``, ``sol_fs_rd_addr``, ``sol_fs_rd_gnt``
     - out, out, in
     - 2, 8, 2
     - scratch reads on filter-set port A, bit c for ``u_fsc``
   * - ``fs0_dout``, ``fs1_dout``
     - in
     - 32 each
     - port A read data of ``u_fs0`` and ``u_fs1``
   * - ``sol_fs_wr_req``, ``sol_fs_wr_addr``, ``sol_fs_wr_data``,
       ``sol_fs_wr_gnt``
     - out, out, out, in
     - 2, 8, 32, 2
     - scratch and tap writes on filter-set port B
   * - ``solve_done``, ``solve_abandon``
     - out
     - 2 each
     - completion pulses per channel
   * - ``solve_cycles0``, ``solve_cycles1``
     - out
     - 16 each
     - latency figures

Every request is held with its address until it is granted, and read data
is taken from ``*_dout`` two cycles after the granted cycle.

Algorithm
---------

The recursion runs for m = 1 to p:

.. code-block:: text

   N_1 = r_1
   N_m = r_m + sum(j = 1..m-1) a_j r_(m-j)
   k_m = -N_m / E_(m-1)                      E_0 = r_0
   a_j <- a_j + k_m conj(a_(m-j))            j = 1..m-1
   a_m <- k_m
   E_m = E_(m-1) + Re(k_m conj(N_m))         = E_(m-1) (1 - |k_m|^2)

Each order is worked in this sequence: the numerator N_m is scaled to the
units of E, k_m and E_m are formed, the divider starts on 1/E_m, the taps
are stepped up, and the numerator N_(m+1) is accumulated from the new taps.
The divider therefore runs while the multiplier steps up the taps and forms
the next numerator, and it is hidden from order 3 on.

Fixed-point steps
-----------------

Two operations are used throughout. ``rnd(x, s)`` is ``floor((x + 2^(s-1)) /
2^s)`` for s > 0 (round half up) and ``x * 2^-s`` for s <= 0 (exact).
``sat(x)`` clips x to the 18-bit range -131072 to 131071. Products and sums
are exact up to the rounding steps listed here.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
   * - Lag shift
     - ``r_0`` is the I half of lag 0. If ``r_0 <= 0`` the solve is
       abandoned. Otherwise ``L = msb(r_0) - 16``, where ``msb`` is the
       index of the highest set bit (-16 to 14).
   * - Lags
     - ``R_k = sat(rnd(r_k, L))`` for I and Q of lags 1 to p.
   * - Initial error power
     - mantissa ``M = sat(rnd(r_0, L))`` (65536 to 131071), exponent
       ``X = 0``. E is ``M * 2^-X`` lag units.
   * - Reciprocal
     - ``V = floor((2^33 - 1) / M)`` (65536 to 131071), by 17 steps of
       restoring division.
   * - First numerator
     - ``N = R_1 * 2^16`` (I and Q).
   * - Scaled numerator
     - ``n = sat(rnd(N, 16 - X))`` for I and Q.
   * - Reflection
     - ``k = sat(rnd(-n * V, 17))`` for I and Q. k is Q1.16.
   * - Error power
     - ``P = M * 2^16 + k_I n_I + k_Q n_Q``. If ``P <= 0`` the solve is
       abandoned. Otherwise, with ``T = msb(P)`` (at most 32),
       ``M = sat(rnd(P, T - 16))`` and ``X = min(31, X + 32 - T)``.
   * - Step-up
     - for j = 1 to m - 1, with ``b = a_(m-j)`` before the update:
       ``a_j,I = sat(a_j,I + rnd(k_I b_I + k_Q b_Q, 16))`` and
       ``a_j,Q = sat(a_j,Q + rnd(k_Q b_I - k_I b_Q, 16))``; then
       ``a_m = k``. Taps are Q1.16, so their range is -2 to 2 - 2^-16.
   * - Next numerator
     - ``N_I = R_(m+1),I * 2^16 + sum(a_j,I R_(m+1-j),I - a_j,Q R_(m+1-j),Q)``,
       ``N_Q = R_(m+1),Q * 2^16 + sum(a_j,I R_(m+1-j),Q + a_j,Q R_(m+1-j),I)``,
       j = 1 to m, in a 40-bit accumulator that cannot overflow.
   * - Tap words
     - ``t = rnd(a_j, 5)`` for I and Q (Q4.11), written as
       ``{t_I[15:0], t_Q[15:0]}`` at address j - 1 for j = 1 to p, and 0 at
       addresses p to ``PRED_ORDER`` - 1.

The error power of the last order is checked as well, although no further
reciprocal is needed. The bit-exact reference is ``model/solver.py``.

Precision
---------

Taps are kept with 16 fraction bits, because the numerator subtracts sums of
the size of ``r_0`` down to the size of E. With a carrier 40 dB above the
noise, E is about 10^-4 of ``r_0``, and a tap format with fewer fraction
bits leaves a numerator error of the size of E, which ends in an abandoned
solve. The price is the tap range of plus or minus 2, which covers one or two
carriers.

The table gives the prediction gain in dB at order 10 against
double-precision Levinson, for the process lags of the scene scaled to
32-bit words (``python3 -m model.solver``). Carrier powers are split evenly
between the carriers, at normalized frequencies 0.11 (one carrier), 0.07 and
-0.19 (two), and 0.07 and 0.085 (two close).

.. list-table::
   :header-rows: 1

   * - Scene
     - Double
     - Solver
   * - white noise
     - 0.00
     - 0.00
   * - one carrier, 20 dB
     - 19.63
     - 19.63
   * - one carrier, 30 dB
     - 29.59
     - 29.57
   * - one carrier, 40 dB
     - 39.59
     - 39.15
   * - two carriers, 20 dB
     - 19.15
     - 19.15
   * - two carriers, 30 dB
     - 29.11
     - 29.11
   * - two carriers, 40 dB
     - 39.11
     - 38.68
   * - two close carriers, 20 dB
     - 18.46
     - 18.46
   * - two close carriers, 30 dB
     - 28.37
     - 28.33
   * - two close carriers, 40 dB
     - 38.36
     - 35.01

Lags summed over a single gap window of 1,024 samples are not always
positive definite when two carriers stand 30 dB or more above the noise,
because the cross terms of the carriers do not average out within one
window. Double-precision Levinson then returns a poor filter (3 to 35 dB in
the self-check), and the solver abandons most such solves. Single-carrier
and white-noise gaps solve as in the table.

Schedule
--------

A solve is a sequence of phases with at most one multiply per cycle. An
operation is selected in cycle t, passes the two multiplier stages in t + 1
and t + 2, is accumulated in t + 3 and writes a tap or a reflection
coefficient in t + 4.

.. list-table::
   :header-rows: 1

   * - Phase
     - Multiplies
     - Notes
   * - lag 0
     - none
     - read of lag 0, lag shift, initial mantissa, divider start
   * - numerator
     - 2 + 4 (m - 1) for N_m
     - constant term ``R_m * 2^16``, then taps m - 1 down to 1
   * - scaling
     - none
     - 3 cycles of drain, then n_I and n_Q
   * - reflection
     - 2
     - waits for the reciprocal; 3 cycles of drain follow
   * - error power
     - 2
     - check, normalization and divider start follow in 2 cycles
   * - step-up
     - 4 (m - 1)
     - pairs (j, m - j) in 8 cycles, the middle tap in 4
   * - tap words
     - none
     - ``PRED_ORDER`` writes on port B

In a pair, the first multiply of each half reads the tap that it needs from
the array and loads it into a hold register, which the next three multiplies
use. The first half writes ``a_j`` no earlier than the end of its cycle 5,
after the second half has read ``a_j`` in cycle 4, so the array is updated
in place. The numerator then reads the taps from ``a_m`` downwards, which
reaches every tap after its last write.

The copy of lags 1 to p into the scratch area runs beside the recursion,
and a scratch read waits until its lag has been written. Scratch reads go
ahead in the order of use into a lag queue of four lags, which carries the
numerator through the equalizer's bursts on port A.

Memory use
----------

.. list-table::
   :header-rows: 1

   * - Memory
     - Addresses
     - Content
   * - ``u_ac``
     - c * 16 + k, k = 0 to p
     - lags read, lag 0 first
   * - ``u_fsc`` scratch
     - 0x20 + k, 0x30 + k, k = 1 to p
     - I and Q of lag k as read from ``u_ac``
   * - ``u_fsc`` pending taps
     - 0x00 to ``PRED_ORDER`` - 1
     - tap words, written at the end of a completed solve

Lag 0 is held in the unit and is not written to the scratch area.

Requests and completion
-----------------------

One request is queued per channel. When the solver is idle and both
channels wait, channel 0 is served first. A request that arrives for the
channel being solved is queued and served after the running solve. The
run-time order is sampled when a solve starts.

A completed solve writes all ``PRED_ORDER`` tap words and then pulses
``solve_done[c]``. A solve whose ``r_0`` or any error power P is not
positive is abandoned at once: it writes no tap word, pulses
``solve_abandon[c]`` and does not pulse ``solve_done[c]``.

Latency counters
----------------

A word presented with ``word_valid`` and ``word_strobe[c]``, in the cycle
after its pop, restarts counter c. The counter stops at the first
``solve_done[c]`` or ``solve_abandon[c]`` of a solve of channel c that started
after that strobe, and ``solve_cyclesc`` then takes the number of cycles from
that ``word_valid`` cycle to the cycle of the pulse. The figure saturates at
0xFFFF, holds the last completed value, and is 0 after reset.

Measured latency
----------------

Cycles from ``solve_req`` to ``solve_done``, the largest over the unit
testbench's cases with ``PRED_ORDER`` = 12. Idle means every port is granted
at once. Contention means the equalizer holds port A and port B for 10 of
every 24 cycles and the other channel's fold holds ``u_ac`` for 30 cycles
after the request.

.. list-table::
   :header-rows: 1

   * - Order
     - Idle
     - Contention
   * - 1
     - 51
     - 104
   * - 8
     - 385
     - 432
   * - 10
     - 549
     - 602
   * - 12
     - 745
     - 800

Two channels strobed together under contention both finished within 1,586
cycles of the strobes.
