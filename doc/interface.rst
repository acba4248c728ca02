Chojnicea-BRX interface
=======================

Every signal has its own pad. The 78 pads are 62 signal pads, six VDD and six
VSS core pads, and two IOVDD and two IOVSS pads. Timing at the pads is pin
timing.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Timed against
     - Pad side
   * - ``clk_smp``
     - in
     - 1
     - clock, 20.48 MHz
     - west
   * - ``smp_data``
     - in
     - 20
     - ``clk_smp`` rising; I in [19:10], Q in [9:0], two's complement
     - west, north-west
   * - ``smp_chan``
     - in
     - 1
     - ``clk_smp``
     - west
   * - ``smp_gate``
     - in
     - 2
     - ``clk_smp``; burst gate, bit c for channel c
     - west
   * - ``smp_gap_end``
     - in
     - 2
     - ``clk_smp``; gap-end strobe, bit c for channel c
     - west
   * - ``clk_mac``
     - out
     - 1
     - core/6, forwarded
     - east
   * - ``mac_data``
     - out
     - 16
     - ``clk_mac`` rising; I byte in [15:8], Q byte in [7:0], bus-invert coded
     - east, north-east
   * - ``mac_inv``
     - out
     - 2
     - ``clk_mac``; [1] inverts [15:8], [0] inverts [7:0]
     - east, north-east
   * - ``mac_valid``, ``mac_chan``, ``mac_sob``, ``mac_eob``
     - out
     - 4
     - ``clk_mac``
     - east
   * - ``clk_core``
     - in
     - 1
     - clock, 122.88 MHz
     - south, first pad at the south-west corner
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low
     - south
   * - ``clk_cfg``
     - in
     - 1
     - clock, 10 MHz
     - south
   * - ``cfg_in``, ``cfg_frame``
     - in
     - 2
     - ``clk_cfg`` rising
     - south
   * - ``cfg_out``
     - out
     - 1
     - ``clk_cfg`` rising
     - south
   * - ``test_mode``, ``scan_en``, ``bist_en``
     - in
     - 3
     - static (``scan_en`` switches between shift and capture)
     - south
   * - ``scan_in``
     - in
     - 2
     - the shift clock
     - south
   * - ``scan_out``
     - out
     - 2
     - the shift clock
     - south

.. list-table:: Pad timing
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``smp_*``
     - ``clk_smp``
     - 2 ns minimum, 22 ns maximum
     -
     -
   * - ``mac_*``, ``clk_mac``
     - ``clk_mac``
     -
     - 0 ns minimum, 22 ns maximum
     - 10 pF or less
   * - ``cfg_*``
     - ``clk_cfg``
     - 0 ns minimum, 40 ns maximum
     - 0 ns minimum, 40 ns maximum
     -

Sample bus
----------

The front end drives one complex sample on every ``clk_smp`` cycle, tagged by
``smp_chan``. ``smp_gate[c]`` is high for the samples of a burst on channel c
and is read only on words tagged c. Each pair of ``clk_smp`` cycles carries
one word of each channel, in either order. A burst on channel c begins with
the first word tagged c that has ``smp_gate[c]`` high and ends with the first
later word tagged c that has it low. A burst of channel c opens 20 us or more
after the previous burst of c closed.

``smp_gap_end[c]`` is a strobe of one ``clk_smp`` cycle, 20 us or more ahead
of the burst's first sample. A strobe belongs to the word of the same cycle,
whatever its tag, and takes effect after that word. Both strobes may arrive
in one cycle. A strobe on channel c while a burst is open on c is a protocol
error: it is ignored and sets ``STATUS.STROBE_IN_BURST[c]``.

MAC bus
-------

One beat leaves on each ``clk_mac`` rising edge. A beat with ``mac_valid`` high
carries one symbol of channel ``mac_chan``: the I soft decision in
``mac_data[15:8]`` and Q in ``mac_data[7:0]``, before bus-invert coding.
``mac_sob`` marks the first symbol of a burst and ``mac_eob`` the last.
Symbols of one channel leave in order. Symbols of the two channels
interleave in the order in which the equalizer finishes them.

An abort beat has ``mac_valid`` and ``mac_eob`` high, ``mac_sob`` low, and I
and Q of -128 (0x80 before coding). It closes a burst that had sent ``mac_sob``
when the core datapath was reset, BIST was entered or the sample side was
reset. No abort beat is sent for a burst that had not yet sent ``mac_sob``.

With ``mac_valid`` low the coded lines hold their previous state.

Bus-invert coding
~~~~~~~~~~~~~~~~~

Each byte lane (``mac_data[15:8]`` with ``mac_inv[1]``, ``mac_data[7:0]`` with
``mac_inv[0]``) is coded on its own against the lane's nine lines as last
driven. Let t be the number of the nine lines that would toggle if the byte
were sent as it is with the invert line low. If t is 5 or more the byte is
sent inverted with the invert line high, otherwise as it is with the invert
line low. The two choices toggle t and 9 - t lines, so no lane toggles more
than four of its nine lines on any beat. The MAC decodes a byte as the lines
XOR its invert line. After the core hard reset all lines are low.

Launch phase
~~~~~~~~~~~~

``clk_mac`` rises on the core edge at which the divide-by-6 phase returns to
0, is high for phases 0 to 2 and low for 3 to 5. The MAC bus registers load
on the core edge at which the phase goes from 1 to 2, four core cycles before
the ``clk_mac`` rising edge, and hold for six core cycles.

Configuration ring
------------------

The ring is a 32-bit shift register on ``clk_cfg``. While ``cfg_frame`` is
high, each rising edge of ``clk_cfg`` shifts ``cfg_in`` into bit 0 and the
register moves up, and ``cfg_out`` shows bit 31. A frame is 32 edges with
``cfg_frame`` high. The first rising edge with ``cfg_frame`` low after a
frame ends it, and the word then held is the chip's command:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 write, 0 read
   * - 30:24
     - register address
   * - 23:16
     - zero; a word with any of them set is ignored
   * - 15:0
     - write data, or the read data on the way out

A read returns its data in the next frame: when the core answers, bits 15:0
of the shift register take the register's value and bits 31:16 keep the
command. A write takes effect in the core within 10 ``clk_cfg`` cycles of the
frame's end. Between frames ``cfg_frame`` must stay low for at least 12
rising edges of ``clk_cfg``, the edge that ends the frame being the first.
These edges cover the handshake, and ``clk_cfg`` may stop between frames
once they have passed.

Addresses 0x7E and 0x7F belong to the ring's own stage and answer at once.
Every other address crosses into the core domain by a request and
acknowledge handshake. While the ring side sees the core datapath in reset
it drops such a transfer, leaves the command in the shift register, and
sets ``RING_STATUS.DROPPED``.

Reset lengths
-------------

``rst_n`` asserts asynchronously. The soft resets and the BIST request
enter the core domain through synchronizers and assert within six core
cycles. The lengths below let every synchronizer that must see a reset as a
level see it on two edges of its slowest clock, and they cover the FIFO and
ring handshakes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect on the other domains
   * - ``rst_n``
     - 200 ns (two ``clk_cfg`` periods)
     - resets all three domains and the MAC side; an open burst is cut
       without an abort beat, and the MAC lines and ``clk_mac`` go low at once
   * - ``RING_CTRL.CORE_RST``
     - one frame and the 12-cycle gap (4.4 us), the shortest the ring can make
     - the sample side and the FIFO are held in reset with it; the ring drops
       core transfers and the MAC side sends abort beats for open bursts
   * - ``RING_CTRL.SMP_RST``
     - 4.4 us, as above
     - the FIFO read side is held in reset with it; open bursts end with an
       abort beat; core registers and the MAC side keep running
   * - BIST request (``bist_en``)
     - until ``BIST_STATUS.DONE`` is set (21,163 core cycles)
     - the datapath is held in reset and open bursts end with an abort beat;
       configuration registers are kept

After any datapath reset the ring drops core transfers until it has seen the
datapath out of reset on ``clk_cfg``. A frame that ends on the fourth
``clk_cfg`` edge after the release, or later, reaches the core.

Registers
---------

Registers are 16 bits. RW registers are reset by the core hard reset, status
and counters by the core datapath reset. Unlisted addresses read 0 and ignore
writes. Bits that no field covers read 0 and ignore writes. RW1C bits clear
where a 1 is written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xB2C0 + ``PRED_ORDER``
     - chip identity and the synthesized order
   * - 0x01
     - ``CTRL``
     - RW
     - ``PRED_ORDER`` + 0x20
     - [3:0] ``ORDER``, run-time predictor order, 1 to ``PRED_ORDER``
       (other values are taken as ``PRED_ORDER``); [6:4] ``AVG_SHIFT``, the
       averaging shift S, 0 to 7
   * - 0x02, 0x03
     - ``EQ_CFG0``, ``EQ_CFG1``
     - RW
     - see the equalizer chapter
     - channel 0 and channel 1 equalizer settings
   * - 0x04
     - ``STATUS``
     - RW1C
     - 0
     - sticky event bits, listed below
   * - 0x05, 0x06
     - ``SAMPLES_LO``, ``SAMPLES_HI``
     - RO
     - 0
     - processed-sample counter, 32 bits; reading ``SAMPLES_LO`` holds the
       upper half for the next read of ``SAMPLES_HI``
   * - 0x07, 0x08
     - ``SOLVE_CYCLES0``, ``SOLVE_CYCLES1``
     - RO
     - 0
     - core cycles from the cycle after the pop of the word that carried the
       channel's last strobe to the end of the solve that it started,
       saturating at 0xFFFF
   * - 0x09
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``DONE``, [1] ``FAIL``, [4:2] ``MACRO``, index of the first failing
       macro (0 ``u_bb0``, 1 ``u_bb1``, 2 ``u_fs0``, 3 ``u_fs1``, 4 ``u_ac``,
       5 ``u_ps``, 6 ``u_oq``); kept through the core datapath reset, cleared
       by the core hard reset and at the start of each BIST run
   * - 0x0A
     - ``PS_ADDR``
     - RW
     - 0
     - [7:0] preamble store address; channel c's symbol k is at c * 128 + k
   * - 0x0B
     - ``PS_DATA``
     - RW
     - 
     - a write stores [15:8] I and [7:0] Q at ``PS_ADDR``; a read returns the
       word at ``PS_ADDR``; either advances ``PS_ADDR`` by one
   * - 0x7E
     - ``RING_CTRL``
     - RW
     - 0
     - [0] ``CORE_RST``, [1] ``SMP_RST``; soft resets, cleared only by
       ``rst_n``
   * - 0x7F
     - ``RING_STATUS``
     - RW1C
     - 0
     - [0] ``DROPPED`` (sticky), [1] ``CORE_IN_RESET`` (live, read only)

Each ``STATUS`` bit is set by its event, bit c of a pair by an event of
channel c.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Set when
   * - 0
     - ``OVERFLOW``
     - a sample word found the sample FIFO full and was dropped
   * - 2:1
     - ``ABANDONED[1:0]``
     - a solve was abandoned because r_0 or an error power was not positive
   * - 4:3
     - ``STALE_TAPS[1:0]``
     - a burst opened before any taps of its channel were committed after
       the channel's last gap-end strobe outside a burst (strobes before the
       datapath reset do not count)
   * - 6:5
     - ``STROBE_IN_BURST[1:0]``
     - a gap-end strobe arrived while a burst of its channel was open
   * - 8:7
     - ``ABORT[1:0]``
     - an abort beat was sent on the MAC bus
   * - 9
     - ``QUEUE_FULL``
     - a symbol found the output queue full and was lost
   * - 11:10
     - ``BUFFER_OVERRUN[1:0]``
     - a burst opened while the equalizer held three bursts of its channel
       (the new burst is not equalized), or the canceller overwrote a sample
       that the equalizer still had to read

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Users
     - Outcome when requests meet
   * - ``u_ac`` port
     - gap accumulator fold, solver copy
     - the fold has the port first and the solver waits; the solver copies a
       channel's lags only after that channel's fold has finished, and the
       next fold of the same channel needs a new window of 1,024 samples,
       which takes far longer than a solve
   * - ``u_fsN`` port A
     - equalizer tap reads, tap loader, solver
     - the equalizer first, then the tap loader, then the solver; a loader
       read is not granted in a cycle in which port B writes the same
       address, so a solve that rewrites the pending taps never meets a load
       on one address
   * - ``u_fsN`` port B
     - equalizer tap writes, solver
     - the equalizer first; the regions are disjoint, so a read and a write
       never meet on one address in one cycle
   * - ``u_bbN``
     - canceller writes (B), equalizer reads (A)
     - the equalizer reads only addresses written in an earlier cycle
   * - ``u_ps`` port
     - equalizer preamble reads, ring ``PS_DATA`` accesses
     - the equalizer first; a ring access waits, so a read of the address
       that a waiting write targets returns the old word
   * - ``u_oq``
     - queue writes (A), MAC-side reads (B)
     - the reader reads only entries written in an earlier cycle
   * - solver
     - both channels' solve requests
     - one request queued per channel; channel 0 first when both wait; a
       request for a channel whose solve is running is queued again
   * - MAC bus
     - symbols of both channels
     - in the order that the equalizer writes them into the queue
