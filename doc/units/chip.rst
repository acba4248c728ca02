Chip top, resets and core wiring
================================

``brx_chip`` is the die: one pad per signal bit, sixteen supply pads and the
core ``brx_core`` (instance ``u_core``). Its ports are those of the interface
description's port table, and its parameter ``PRED_ORDER`` (default 8) is
passed to ``u_core``. The core's ports carry the same names as the chip's,
and the pads sit between them with no other logic.

Pads
----

Each pad is an instance of a cell of the PDK's ``sg13g2_io`` library. A
scalar port ``p`` has the pad ``u_pad_p``, and bit i of a bus ``p`` has the
pad ``u_pad_p_i``. The floorplan finds the pads by these names and places
them on the sides that the pinout gives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Cell
     - Pads
   * - ``clk_smp``, ``smp_data``, ``smp_chan``, ``smp_gate``,
       ``smp_gap_end``, ``clk_core``, ``rst_n``, ``clk_cfg``, ``cfg_in``,
       ``cfg_frame``, ``test_mode``, ``scan_en``, ``bist_en``, ``scan_in``
     - ``sg13g2_IOPadIn``
     - 36
   * - ``clk_mac``, ``mac_data``, ``mac_inv``, ``mac_valid``, ``mac_chan``,
       ``mac_sob``, ``mac_eob``
     - ``sg13g2_IOPadOut30mA``
     - 23
   * - ``cfg_out``, ``scan_out``
     - ``sg13g2_IOPadOut16mA``
     - 3
   * - core supply
     - ``sg13g2_IOPadVdd`` (``u_pad_vdd0`` to ``u_pad_vdd5``),
       ``sg13g2_IOPadVss`` (``u_pad_vss0`` to ``u_pad_vss5``)
     - 12
   * - pad ring supply
     - ``sg13g2_IOPadIOVdd`` (``u_pad_iovdd0``, ``u_pad_iovdd1``),
       ``sg13g2_IOPadIOVss`` (``u_pad_iovss0``, ``u_pad_iovss1``)
     - 4

The MAC bus and its forwarded clock drive board loads of up to 10 pF, which
the 30 mA output cell is chosen for. The ring output and the scan outputs
drive a single receiver at 10 MHz or the 20 MHz shift clock, for which the
16 mA cell is enough. The 78 pads are 62 signal pads and 16 supply pads.

The supply pins of every pad (``vdd``, ``vss``, ``iovdd``, ``iovss``) are
left open in the RTL. The floorplan joins them to the VDD, VSS, IOVDD and
IOVSS nets by global connections, and the pad ring's abutment carries them
round the die. Every pad has the ``keep`` attribute, so that synthesis keeps
the supply pads, which drive nothing, and the ``scan_in`` pads, whose core
side has no load until the chains are stitched.

Resets
------

``brx_resets`` (instance ``u_resets``) makes every reset of the core from the
``rst_n`` pin, the soft reset bits of the ring and the BIST hold. Each reset
output comes from a ``brx_reset_sync``, whose two flops are cleared
asynchronously by its input and released on the second rising edge of its
clock after the input rises.

The soft reset bits are ``clk_cfg`` flops. Each enters the core domain
through its own ``brx_sync`` (``u_core_request_sync``, ``u_smp_request_sync``),
and the core request and ``dp_hold`` are combined in the flop
``datapath_stop``. The clears of ``u_datapath``, ``u_smp_seen`` and
``u_fifo_read`` therefore come from core flops only, and ``rst_dp_n``,
``smp_reset`` and ``rst_fifo_rd_n`` assert a fixed time after a core edge
rather than at any moment of ``clk_core``. Only ``rst_n`` clears them without
a clock.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Asserted by
     - Asserted
     - Released
   * - ``rst_hard_n``
     - ``clk_core``
     - ``rst_n``
     - at once
     - 2 core edges after ``rst_n``
   * - ``rst_dp_n``
     - ``clk_core``
     - ``rst_n``, ``soft_core_rst``, ``dp_hold``
     - 3 core edges after ``soft_core_rst``, 1 after ``dp_hold``
     - 5 core edges after ``soft_core_rst`` falls, 3 after ``dp_hold``
   * - ``rst_smp_n``
     - ``clk_smp``
     - ``rst_n``, ``soft_smp_rst``, ``soft_core_rst``, ``dp_hold``
     - with ``smp_reset`` or ``rst_dp_n``, whichever is first
     - 2 sample edges after the clear of ``u_fifo_read`` rises
   * - ``smp_reset`` (active high)
     - ``clk_core``
     - ``rst_n``, ``soft_smp_rst``
     - 2 core edges after ``soft_smp_rst``
     - 4 core edges after ``soft_smp_rst`` falls
   * - ``rst_fifo_rd_n``
     - ``clk_core``
     - ``rst_n``, ``soft_smp_rst``, ``soft_core_rst``, ``dp_hold``
     - with ``smp_reset`` or ``rst_dp_n``, whichever is first
     - 2 core edges after the later of the two requests falls
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - ``rst_n``
     - at once
     - 2 ring edges after ``rst_n``

The edge counts for the soft resets hold where the bit changes well clear of
a core edge. The ``brx_sync`` can take one more edge where it does not.

``smp_reset`` is also driven high by the synchronized sample request itself,
so the datapath units that read it as data see it rise on a core edge. The
sample interface masks ``word_valid`` and ``fifo_overflow`` with it, so no
unit takes a word that ``rst_fifo_rd_n`` is clearing. The
FIFO's read side is released within one core cycle of the later of
``rst_dp_n`` and ``smp_reset``, and both ends of the sample FIFO are in reset
whenever either the datapath or the sample side is.

``datapath_running`` is a core flop on ``rst_hard_n``. It falls on the core
edge at which ``datapath_stop`` rises, before the clear reaches any flop on
``rst_dp_n``, and rises on the edge that releases
``rst_dp_n``. The out queue takes a beat and the ring registers serve or
abandon a ``PS_DATA`` access only on that signal, so no flop on
``rst_hard_n`` loads a value that the datapath reset is clearing.

``rst_smp_n`` shares the clear of ``u_fifo_read`` rather than taking
``rst_dp_n`` itself, so that its clear never follows the release of the
datapath synchronizer. It is still low whenever ``rst_dp_n`` is low, because
both clears fall together and two sample edges (at least one ``clk_smp``
period of 48.8 ns) end later than two core edges (at most 16.3 ns). This
holds in every functional mode, since ``clk_smp`` is the slower clock, and in
test mode both outputs are the pin.

In test mode every output is the ``rst_n`` pin, and every synchronizer is
cleared by the pin alone. The soft reset bits, ``dp_hold`` and the request
flops are scan flops, so they cannot reset anything during shift. The
request flops follow the soft bits in test mode too, so the soft bits must
be clear for three core cycles before test mode ends.

The unit testbench checks the pin reset's assertion without a clock, and
each soft reset's and the BIST hold's assertion and release after the stated
number of edges. It covers each soft reset alone, both soft resets together,
the BIST hold, a pin reset during a soft reset, and test mode. It also
checks that ``rst_smp_n`` is never released before ``rst_dp_n`` and that
``datapath_running`` is never high while ``rst_dp_n`` is low.

Core wiring
-----------

``brx_core`` holds the units, the two filter-set arbiters, ``u_resets``,
``u_mbist`` and the seven memory wrappers, wired as the core structure
chapter gives. It has no logic of its own. Where a port of a wrapper has a
fixed use, its enables are tied:

.. list-table::
   :header-rows: 1

   * - Instance
     - Port A
     - Port B
   * - ``u_bb0``, ``u_bb1``
     - read only (``a_wen`` 0, ``a_ren`` 1), enable ``bbN_rd_en``
     - write only (``b_wen`` 1, ``b_ren`` 0), enable ``bbN_wr_en``
   * - ``u_fs0``, ``u_fs1``
     - every pin from ``u_fs_arbN``
     - every pin from ``u_fs_arbN``
   * - ``u_oq``
     - write only, enable ``oq_wr_en``
     - read only, enable ``oq_rd_en``

The write data of a read-only port is tied to zero. The read register of a
write-only port is read only by ``u_mbist``.

The BIST pins of every wrapper come from ``u_mbist``. ``macro_bist_en[i]``
drives the ``bist_en`` of macro i, the shared operation pins drive both
ports of every macro, ``bist_addr`` is cut to each macro's address width,
and ``bist_data`` is copied to every data bit.

``scan_out`` is tied low in the RTL, and ``scan_in`` has no load there. Both
are joined to the chains when they are stitched after placement.
``scan_en`` reaches every wrapper, and ``test_mode`` reaches ``u_resets`` and
every unit that has a clock gate.

Verification
------------

``tests/unit/infra`` holds the testbenches of this chapter and of the
memory and BIST chapters. ``make`` in that folder runs them all.

.. list-table::
   :header-rows: 1

   * - Target
     - Testbench
     - Checks
   * - ``lint``
     - 
     - Verilator lint with ``-Wall`` of every module of these chapters, and of
       ``brx_chip`` with all the RTL, against the PDK's models
   * - ``wrappers``
     - ``tb_sram_wrappers``
     - read latency, write held off by ``scan_en``, BIST pins, and the
       collision assertion failing on a collision
   * - ``resets``
     - ``tb_resets``
     - the reset table above
   * - ``mbist``, ``mbist_faults``, ``mbist_check``
     - ``tb_mbist``
     - the memory BIST chapter's runs
   * - ``chip_bist``
     - ``tb_chip_bist``
     - a BIST run from the ``bist_en`` pad of ``brx_chip``, with every macro
       clean and with a stuck bit in ``u_ps``, read from ``BIST_STATUS``
