Core structure
==============

``brx_chip`` holds the pads and one ``brx_core`` (instance ``u_core``), whose
ports carry the chip's port names. ``brx_core`` instantiates the units, the
seven memory wrappers under their fixed instance names, the two filter-set
arbiters and the reset controller, and holds no logic of its own.

All signals below are in the ``clk_core`` domain unless named otherwise. A
pulse is high for exactly one cycle. Every unit takes ``clk``, an active-low
reset ``rst_n`` (the core datapath reset unless stated) and ``test_mode``,
which drives the test enable of its clock gates.

Memory ports
------------

A wrapper's read data (``*_dout``) is the register behind the macro's output,
loaded on every cycle. A read presented in cycle t (enable, read enable and
address before the edge that ends t) is in ``*_dout`` in cycle t + 2.

Where a port is shared, a requester holds ``*_req`` and its address until it
sees ``*_gnt``. The grant is combinational in the same cycle, and the access
is issued in that cycle. A requester with priority has no grant: its access
is always issued.

Sample words
------------

``brx_smp_if`` pops at most one word per slot of six cycles and presents it
for one cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``word_valid``
     - 1
     - pulse; at most one in any six cycles
   * - ``word_chan``
     - 1
     - channel tag
   * - ``word_i``, ``word_q``
     - 10 each
     - sample
   * - ``word_gate``
     - 1
     - ``smp_gate`` bit of the word's own channel
   * - ``word_strobe``
     - 2
     - ``smp_gap_end`` bits captured with the word, both channels
   * - ``fifo_overflow``
     - 1
     - pulse: a word was dropped
   * - ``sample_count``
     - 32
     - words popped since the datapath reset

Unit connections
----------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``brx_cfg_ring``
     - units
     - ``ctrl_order[3:0]`` (effective, 1 to ``PRED_ORDER``),
       ``ctrl_avg_shift[2:0]``, ``eq_cfg0[15:0]``, ``eq_cfg1[15:0]``
   * - ``brx_gap_acc``
     - ``brx_solver``
     - ``solve_req[1:0]`` pulses
   * - ``brx_solver``
     - ``brx_gap_acc``
     - ``sol_ac_req``, ``sol_ac_addr[5:0]``; back ``sol_ac_gnt``, and
       ``ac_dout[63:0]`` from ``u_ac``
   * - ``brx_solver``
     - ``brx_canceller``
     - ``solve_done[1:0]`` pulses, after the pending taps are written
   * - ``brx_solver``
     - ``brx_fs_arb`` (one per channel)
     - ``sol_fs_rd_req[1:0]``, ``sol_fs_rd_addr[7:0]``,
       ``sol_fs_wr_req[1:0]``, ``sol_fs_wr_addr[7:0]``,
       ``sol_fs_wr_data[31:0]``; back ``sol_fs_rd_gnt[1:0]``,
       ``sol_fs_wr_gnt[1:0]``
   * - ``brx_canceller``
     - ``brx_fs_arb``
     - ``ld_rd_req[1:0]``, ``ld_rd_addr[7:0]``; back ``ld_rd_gnt[1:0]``
   * - ``brx_equalizer``
     - ``brx_fs_arb``
     - per channel N: ``eq_fsN_rd_en``, ``eq_fsN_rd_addr[7:0]``,
       ``eq_fsN_wr_en``, ``eq_fsN_wr_addr[7:0]``, ``eq_fsN_wr_data[31:0]``
   * - ``brx_canceller``
     - ``u_bb0``, ``u_bb1`` port B
     - ``bbN_wr_en``, ``bbN_wr_addr[8:0]``, ``bbN_wr_data[31:0]`` (I in
       [31:16], Q in [15:0])
   * - ``brx_canceller``
     - ``brx_equalizer``
     - ``burst_open[1:0]`` levels; ``bb_wr_ptr0[8:0]``, ``bb_wr_ptr1[8:0]``,
       the address of the next write; ``burst_start[1:0]`` pulses, in the
       cycle that writes the first sample; ``burst_end[1:0]`` pulses, after
       the last sample is written; ``burst_abort[1:0]`` pulses with
       ``burst_end`` when the sample side's reset closed the burst
   * - ``brx_equalizer``
     - ``u_bb0``, ``u_bb1`` port A
     - ``bbN_rd_en``, ``bbN_rd_addr[8:0]``; back ``bbN_dout[31:0]``
   * - ``brx_equalizer``
     - ``u_ps``
     - owns the port and serves the ring's ``ring_ps_req``, ``ring_ps_we``,
       ``ring_ps_addr[7:0]``, ``ring_ps_wdata[15:0]``; back
       ``ring_ps_ack`` (pulse) and ``ring_ps_rdata[15:0]``, valid with it
   * - ``brx_equalizer``
     - ``brx_out_queue``
     - ``oq_push``, ``oq_chan``, ``oq_sob``, ``oq_eob``, ``oq_abort``,
       ``oq_i[7:0]``, ``oq_q[7:0]``
   * - ``brx_gap_acc``
     - ``u_ac``
     - owns the port and serves the solver's reads behind its folds
   * - ``brx_out_queue``
     - ``u_oq``
     - port A writes, port B reads
   * - units
     - ``brx_cfg_ring``
     - status pulses: ``fifo_overflow``, ``solve_abandon[1:0]``,
       ``stale_taps[1:0]``, ``strobe_in_burst[1:0]``, ``mac_abort[1:0]``,
       ``queue_full``, ``buffer_overrun[1:0]``; values ``sample_count[31:0]``,
       ``solve_cycles0[15:0]``, ``solve_cycles1[15:0]``,
       ``bist_status[4:0]``
   * - ``brx_mbist``
     - every wrapper
     - the BIST ports; back each wrapper's ``*_dout``
   * - ``brx_mbist``
     - ``brx_resets``
     - ``dp_hold``, high while BIST is requested or running
   * - ``brx_cfg_ring``
     - ``brx_resets``
     - ``soft_core_rst``, ``soft_smp_rst``, in the ``clk_cfg`` domain
   * - ``brx_resets``
     - ``brx_gap_acc``, ``brx_canceller``
     - ``smp_reset`` level, high while the sample side is in reset

Resets
------

``brx_resets`` makes every reset from ``rst_n``, the soft reset bits and the
BIST hold ``dp_hold`` with
``brx_reset_sync`` cells (assertion asynchronous, release after two edges of
the target clock). In test mode each output is ``rst_n`` itself.

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
     - Source
   * - ``rst_hard_n``
     - core
     - ``rst_n``
   * - ``rst_dp_n``
     - core
     - ``rst_n``, ``soft_core_rst``, ``dp_hold``
   * - ``rst_smp_n``
     - sample
     - ``rst_n``, ``soft_smp_rst``, ``soft_core_rst``, ``dp_hold``
   * - ``rst_fifo_rd_n``
     - core
     - ``rst_n``, ``soft_smp_rst``, ``soft_core_rst``, ``dp_hold``
   * - ``smp_reset`` (active high)
     - core
     - ``rst_n``, ``soft_smp_rst``
   * - ``rst_cfg_n``
     - ring
     - ``rst_n``

The ring's link runs on ``rst_cfg_n`` and its register file on
``rst_hard_n``, with status and counters on ``rst_dp_n``. ``brx_mbist`` and
the MAC side of ``brx_out_queue`` run on ``rst_hard_n``, and the sample
interface on ``rst_smp_n`` and ``rst_fifo_rd_n``, with its sample counter on
``rst_dp_n``. Every other unit runs on
``rst_dp_n``.
