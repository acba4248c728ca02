Memories
========

Each of the seven SRAM macros sits behind a wrapper that holds the macro
(instance ``u_mem``) and one register on every read port. The wrapper ties
the delay pins ``A_DLY`` and ``B_DLY`` to 1, ties the functional and BIST bit
masks to all ones, clocks both the functional and the BIST clock pins from
``clk``, and gates every ``MEN`` and ``BIST_MEN`` with ``~scan_en``. Nothing
else lies between the wrapper's ports and the macro pins.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Words x bits
     - Instances
     - Clock to output, slow corner
   * - ``brx_sram_2p_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32, two ports
     - ``u_bb0``, ``u_bb1``
     - 6.62 ns
   * - ``brx_sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 x 32, two ports
     - ``u_fs0``, ``u_fs1``, ``u_oq``
     - 5.32 ns
   * - ``brx_sram_1p_64x64``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 x 64, one port
     - ``u_ac``
     - 5.22 ns
   * - ``brx_sram_1p_256x16``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 256 x 16, one port
     - ``u_ps``
     - 5.06 ns

The clock-to-output figures are the macro datasheets' values at 1.08 V and
125 C without the load of the placed design.

Ports
-----

The address is 9 bits wide in the 512-word wrapper and 8 bits in the
256-word ones.

.. list-table:: Two-port wrappers
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``scan_en``
     - in
     - 1
     - holds every enable of the macro off
   * - ``a_men``, ``a_wen``, ``a_ren``
     - in
     - 1 each
     - port A enable, write enable, read enable
   * - ``a_addr``
     - in
     - 9 or 8
     - port A address
   * - ``a_din``
     - in
     - 32
     - port A write data
   * - ``a_dout``
     - out
     - 32
     - port A read register
   * - ``b_men``, ``b_wen``, ``b_ren``, ``b_addr``, ``b_din``, ``b_dout``
     - 
     - 
     - port B, as port A
   * - ``bist_en``
     - in
     - 1
     - selects the BIST pins of both ports
   * - ``bist_a_men``, ``bist_a_wen``, ``bist_a_ren``, ``bist_a_addr``,
       ``bist_a_din``
     - in
     - 
     - port A BIST pins, widths as the functional ones
   * - ``bist_b_men``, ``bist_b_wen``, ``bist_b_ren``, ``bist_b_addr``,
       ``bist_b_din``
     - in
     - 
     - port B BIST pins

The one-port wrappers have the same ports without the ``a_`` and ``b_``
prefixes (``men``, ``wen``, ``ren``, ``addr``, ``din``, ``dout``, ``bist_en``,
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``), with
a 6-bit address and 64-bit data for ``brx_sram_1p_64x64`` and an 8-bit
address and 16-bit data for ``brx_sram_1p_256x16``.

Timing
------

An access is presented in cycle t when its enable, read or write enable,
address and data are set before the edge that ends t. A write with ``men``
and ``wen`` high is performed at that edge. A read with ``men`` and ``ren``
high puts the word on the macro output after that edge, and the wrapper's
register presents it on ``*_dout`` in cycle t + 2. The register is loaded on
every cycle and has no reset. The macro output holds the last word read, so
``*_dout`` keeps that word until the next read on the same port, and it is
unknown until the first read after power-up.

A port with ``men``, ``wen`` and ``ren`` all high writes and returns the
written word (write-through). No unit uses this.

The read register is the only load of the macro output, and it is placed
beside the macro's pins. Its clock lead over the macro is given in the clock
tree description (Targets).

Conflicts
---------

The two ports of a macro work independently and have no conflict handling.
An access on one port and a write on the other port to the same address in
the same cycle leaves the word and the read data undefined, so it must never
happen. Each two-port wrapper carries a concurrent assertion that fails on
such a collision, in functional mode on the functional pins and in BIST mode
on the BIST pins. The assertion fails only on a collision of known values, so
it stays quiet while the enables are still unknown before the first reset.
The shared-resource table of the interface description states for every
shared macro why a collision cannot occur.

BIST pins
---------

With ``bist_en`` high the macro takes its address, data, enables and clock
from the BIST pins and ignores the functional ones, and with ``bist_en`` low
it ignores the BIST pins. In the cycle before and the cycle after a change of
``bist_en``, ``MEN`` and ``BIST_MEN`` must both be low, as the macro datasheet
requires. ``brx_mbist`` keeps that rule for the BIST pins. The functional
enables are low in those cycles because the datapath is held in reset from
before the first change until after the last.

Scan
----

While ``scan_en`` is high, ``MEN`` and ``BIST_MEN`` are forced low, so scan
shift never reads or writes a macro. The read registers are scan flops like
any other register and are loaded from the macro output during capture.

Address maps
------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Address
     - Word
   * - ``u_bb0``, ``u_bb1``
     - circular buffer of channel N, written at ``bb_wr_ptrN`` by the
       canceller
     - canceled sample, I in [31:16], Q in [15:0]
   * - ``u_fs0``, ``u_fs1``
     - pending canceller taps a_1 to a_P at addresses 0 to
       ``PRED_ORDER`` - 1, with tap a_(k+1) at address k. The equalizer taps
       and the solver scratch area are placed by the equalizer and solver
       chapters.
     - one complex tap, 16 bits each for I and Q
   * - ``u_ac``
     - lag k of channel c at c * 16 + k, for k from 0 to ``PRED_ORDER``.
       Addresses 32 to 63 are not used.
     - averaged lag, I in [63:32], Q in [31:0]
   * - ``u_ps``
     - symbol k of channel c at c * 128 + k
     - preamble symbol, I in [15:8], Q in [7:0]
   * - ``u_oq``
     - circular queue of 256 entries, written at the queue's write pointer
       and read at its read pointer
     - [7:0] Q, [15:8] I, [16] channel, [17] first symbol, [18] last
       symbol, [19] abort, [31:20] zero

March C- leaves every word of every macro at zero. The autocorrelation
averages are therefore invalid after BIST (each channel's valid flag is
cleared by the datapath reset), and the preamble store must be reloaded.
