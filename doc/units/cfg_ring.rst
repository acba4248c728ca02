Configuration ring
==================

``brx_cfg_ring`` is the chip's register port. It has two parts. The link
(``brx_cfg_link``) runs on ``clk_cfg`` and holds the 32-bit ring shift
register, the frame decode, ``RING_CTRL`` and ``RING_STATUS``. The register
file (``brx_cfg_regs``) runs on the core clock and holds every other
register. A command for a core address crosses from the link to the
register file by a toggle handshake through ``brx_sync``, and the answer
comes back the same way.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk_cfg``, ``rst_cfg_n``
     - in
     - 1 each
     - ring clock and ring reset
   * - ``cfg_in``, ``cfg_frame``, ``cfg_out``
     - in, in, out
     - 1 each
     - ring pins; ``cfg_out`` is bit 31 of the shift register
   * - ``soft_core_rst``, ``soft_smp_rst``
     - out
     - 1 each
     - ``RING_CTRL.CORE_RST`` and ``RING_CTRL.SMP_RST``, ``clk_cfg`` domain
   * - ``clk``, ``rst_hard_n``, ``rst_dp_n``
     - in
     - 1 each
     - core clock, core hard reset, core datapath reset
   * - ``ctrl_order``, ``ctrl_avg_shift``
     - out
     - 4, 3
     - effective run-time order and averaging shift
   * - ``eq_cfg0``, ``eq_cfg1``
     - out
     - 16 each
     - equalizer settings per channel
   * - ``fifo_overflow``, ``solve_abandon``, ``stale_taps``, ``strobe_in_burst``, ``mac_abort``, ``queue_full``, ``buffer_overrun``
     - in
     - 1, 2, 2, 2, 2, 1, 2
     - status pulses
   * - ``sample_count``
     - in
     - 32
     - processed-sample counter
   * - ``solve_cycles0``, ``solve_cycles1``, ``bist_status``
     - in
     - 16, 16, 5
     - values read through the registers of the same names
   * - ``ring_ps_req``, ``ring_ps_we``, ``ring_ps_addr``, ``ring_ps_wdata``
     - out
     - 1, 1, 8, 16
     - preamble store access, held until acknowledged
   * - ``ring_ps_ack``, ``ring_ps_rdata``
     - in
     - 1, 16
     - end of the access and its read data

Every output comes from a flop, except ``ring_ps_req``, which is the AND of
two flops.

Frames
------

The link counts the ``clk_cfg`` edges with ``cfg_frame`` high. The first
edge with ``cfg_frame`` low ends the frame. The command is taken only if the
count was exactly 32 and bits 23:16 are zero. Any other frame leaves the
shift register and every register as they were.

A command for ``RING_CTRL`` or ``RING_STATUS`` is carried out on the edge
that ends the frame, and a read loads bits 15:0 of the shift register on
that edge. A command for any other address is sent to the core, unless the
link sees the core datapath in reset or the previous core command is still
unanswered.

.. list-table::
   :header-rows: 1

   * - Condition at the frame's end
     - Outcome
   * - address 0x7E or 0x7F
     - carried out at once
   * - other address, ``CORE_IN_RESET`` set
     - dropped, ``DROPPED`` set, shift register unchanged
   * - other address, previous command unanswered
     - ignored, shift register unchanged
   * - other address
     - request sent; a read's answer replaces bits 15:0 when it arrives

Handshake
---------

The link flips ``request_toggle``. The command bits that the register file
uses (bit 31, bits 30:24 and bits 15:0) are taken straight from the shift
register, which does not move until the next frame. The register file sees
the toggle through ``brx_sync`` and carries out the command in one cycle,
or starts a preamble store access for ``PS_DATA``. It then loads its answer
register and flips ``acknowledge_toggle`` on the same edge. The link sees
that toggle through ``brx_sync`` and, for a read, loads the answer into
bits 15:0. Both ends are reset by ``rst_n`` alone, so the toggles always
start equal.

.. list-table::
   :header-rows: 1

   * - Step
     - Time, worst case
   * - request crosses and the core acts
     - 4 core cycles after the frame's end
   * - preamble store access (``PS_DATA`` only)
     - until ``ring_ps_ack``, plus 1 core cycle
   * - answer crosses and loads
     - 4 ``clk_cfg`` edges after the acknowledge

A write to a core register takes effect about 33 ns after the frame's end.
For the 10-cycle write rule and the 12-cycle frame gap of the interface
description to hold, the owner of the preamble store must answer
``ring_ps_req`` within 64 core cycles.

A preamble store access that is waiting when the core datapath reset
asserts is ended without being served. The register file decides this on
``datapath_running`` from ``brx_resets``, which falls on the core edge before
``rst_dp_n`` asserts, so the owner's acknowledge is never read while the
reset clears it. A read then answers 0 and ``PS_ADDR`` does not advance. A
write is lost, unless the store had already taken it at that address before
the acknowledge. ``ring_ps_req`` is low while the datapath is in reset.
``STATUS``, ``SAMPLES_LO``, ``SAMPLES_HI``, ``SOLVE_CYCLES0`` and
``SOLVE_CYCLES1`` read 0 from the same edge.

Registers
---------

The register map and its fields are those of the interface description,
section Registers. The table gives the implementation where the map leaves
a choice.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset by
     - Implementation
   * - ``ID``
     - none
     - constant 0xB2C0 + ``PRED_ORDER``
   * - ``CTRL``
     - ``rst_hard_n``
     - a write of ``ORDER`` outside 1 to ``PRED_ORDER`` stores
       ``PRED_ORDER``, so a read returns the order in use
   * - ``EQ_CFG0``, ``EQ_CFG1``
     - ``rst_hard_n``
     - reset value 0x9082
   * - ``STATUS``
     - ``rst_dp_n``
     - a pulse in the cycle of a clearing write still sets its bit
   * - ``SAMPLES_LO``, ``SAMPLES_HI``
     - ``rst_dp_n``
     - a read of ``SAMPLES_LO`` stores the upper half, and the next read of
       ``SAMPLES_HI`` returns it and frees the store; a read of
       ``SAMPLES_HI`` with nothing stored returns the live upper half
   * - ``SOLVE_CYCLES0``, ``SOLVE_CYCLES1``, ``BIST_STATUS``
     - at their source
     - read from the inputs
   * - ``PS_ADDR``
     - ``rst_hard_n``
     - advances after each served ``PS_DATA`` access and wraps from 0xFF to 0
   * - ``PS_DATA``
     - none
     - write data and the write bit are registered in the core domain when
       the access starts
   * - ``RING_CTRL``
     - ``rst_cfg_n``
     - ``soft_core_rst`` is bit 0, ``soft_smp_rst`` bit 1
   * - ``RING_STATUS``
     - ``rst_cfg_n``
     - ``CORE_IN_RESET`` is ``rst_dp_n`` through ``brx_sync`` on
       ``clk_cfg``, inverted

Minimum reset lengths
---------------------

``rst_n`` asserts asynchronously, and the soft resets assert a few core
cycles after their ``RING_CTRL`` bit is written. The lengths below make sure that every synchronizer that
must see a reset as a level sees it on at least two edges of its clock.
The slowest of these is the link's view of the datapath reset on
``clk_cfg``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What sets it
   * - ``rst_n``
     - 200 ns (two ``clk_cfg`` periods)
     - both ends of every crossing clear at once, so the flops' own reset
       pulse width would do; two ``clk_cfg`` periods let every synchronizer
       see the reset on an edge of the slowest clock
   * - ``RING_CTRL.CORE_RST``
     - one frame and the 12-cycle gap (4.4 us), the shortest the ring can
       make
     - two ``clk_cfg`` edges for ``CORE_IN_RESET``
   * - ``RING_CTRL.SMP_RST``
     - the same, 4.4 us
     - two ``clk_smp`` edges for the sample reset synchronizer
   * - ring handshake
     - 4 core cycles, the preamble store wait and 4 ``clk_cfg`` edges
     - must end within the 12-cycle gap between frames

After any datapath reset, core commands are dropped until the link has
seen ``rst_dp_n`` high, which takes two or three ``clk_cfg`` edges. A frame
that ends on the fourth ``clk_cfg`` edge after ``rst_dp_n`` rises, or
later, reaches the core.

Verification
------------

The unit bench (``tests/unit/io/tb_cfg_ring.sv``) drives frames with 12
cycles of ``cfg_frame`` low between them, as the host does. It models the
reset controller with ``brx_reset_sync`` cells and the preamble store owner
with a random wait of up to 20 core cycles. It runs at ``PRED_ORDER`` 8, 10
and 12 and from random start states. It checks:

* every register after reset, every unlisted address tried, and the
  command echo in bits 31:16 of each answer;
* write and read back of ``CTRL`` (all 16 order codes), ``EQ_CFG0``,
  ``EQ_CFG1`` and ``PS_ADDR``, and that writes to read-only and unlisted
  addresses are ignored;
* that a write has taken effect 10 ``clk_cfg`` cycles after its frame;
* frames of 31 and 33 edges and frames with bits 23:16 set, which are
  ignored;
* every ``STATUS`` bit set by its pulse, and clearing by ``RW1C``;
* the ``SAMPLES_LO`` and ``SAMPLES_HI`` hold;
* ``PS_DATA`` writes and reads with the address increment and its wrap;
* a core soft reset, under which a write, a read and a ``PS_DATA`` read are
  dropped with the shift register unchanged, ``DROPPED`` and
  ``CORE_IN_RESET`` are set, ``STATUS`` is cleared and ``CTRL`` is kept,
  followed by a read in the first frame after the release;
* a sample soft reset, and both together;
* a ``PS_DATA`` read cut by the datapath reset, which answers 0 and frees
  the ring;
* ``rst_n``, which clears ``RING_CTRL`` and the configuration.
