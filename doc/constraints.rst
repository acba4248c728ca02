Timing constraints
==================

The chip is timed on three input clocks and one forwarded clock. Every clock
is named after its port. ``clk_core`` clocks the datapath, the resets, the
MAC bus registers and the ``clk_mac`` divider. ``clk_smp`` clocks the sample
capture and the write side of the sample FIFO, and ``clk_cfg`` the ring shift
register and its own control stage. The three input clocks are asynchronous
to one another, so every path between them is a crossing, bounded as
described under Exceptions.

The constraints live in ``constraints/``, one file for each clock or
interface, read by one file for each mode.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``func.sdc``
     - functional clocks and ``test_mode`` held low, then the files below
       but ``scan.sdc``; the flow's constraints
   * - ``shift.sdc``
     - scan shift: test pins, shift clocks, the files below but ``mac.sdc``
       and ``scan.sdc``, and the MAC pins as plain outputs of the shift clock
   * - ``test_off.sdc``, ``bist.sdc``
     - the test pins of the functional and BIST modes, read after ``func.sdc``
   * - ``common.sdc``
     - uncertainty, derates, fanout limit, input drivers, the crossing bound
   * - ``sample.sdc``
     - sample bus and the sample FIFO words
   * - ``mac.sdc``
     - MAC bus, board load and the launch multicycle
   * - ``ring.sdc``
     - configuration ring and its handshake data
   * - ``core.sdc``
     - ``rst_n``, ``bist_en``, synchronizers and reset synchronizers
   * - ``scan.sdc``
     - scan ports and ``scan_en``, read by every mode of sign-off after its
       own files and appended to the flow's constraints

``func.sdc`` holds ``test_mode`` low and leaves ``scan_en`` free, so that the
flow times and repairs the shift paths together with the functional ones.
Sign-off holds ``scan_en`` by case analysis in each mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func and bist
     - Period, shift
   * - ``clk_core``
     - port ``clk_core``
     - 8.138 ns
     - 50 ns
   * - ``clk_smp``
     - port ``clk_smp``
     - 48.828 ns
     - 50 ns
   * - ``clk_cfg``
     - port ``clk_cfg``
     - 100 ns
     - 50 ns
   * - ``clk_mac``
     - port ``clk_mac``, generated from ``clk_core`` divided by 6
     - 48.828 ns
     - not defined

``clk_mac`` is defined on its output port, where the MAC samples it, with
``clk_core`` at its port as master. Its latency therefore includes the
divider register and the output pad, as the data's does. In shift mode the
divider is part of a scan chain, so ``clk_mac`` is timed as a plain output of
``clk_core``. All three shift clocks have one waveform (rising at 0, falling
at 25 ns), so shift paths between the domains are timed as synchronous.

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock in
every mode. Cell and net delays are derated by 5% early and late.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Files
     - Case analysis
   * - ``func``
     - ``func.sdc``, ``test_off.sdc``, ``scan.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0
   * - ``shift``
     - ``shift.sdc``, ``scan.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - ``func.sdc``, ``bist.sdc``, ``scan.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1

Interfaces
----------

All port timing is pin timing at the pads: an input delay counts from the
clock's edge at its own pad, and an output delay from the edge of ``clk_mac``
or ``clk_cfg`` at its pad. Every input, clocks included, is taken as driven
from the board by an ``sg13g2_buf_4``. The flow and sign-off time the pads
with the kit's pad library and the nets between the ports and the pads with
the pads' pin capacitance (clock tree chapter, Report).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``smp_*``
     - ``clk_smp``
     - 2 ns min, 22 ns max
     -
     -
   * - ``mac_*``
     - ``clk_mac``
     -
     - 0 ns min, 22 ns max
     - 10 pF
   * - ``clk_mac``
     - (forwarded clock)
     -
     -
     - 10 pF
   * - ``cfg_in``, ``cfg_frame``, ``cfg_out``
     - ``clk_cfg``
     - 0 ns min, 40 ns max
     - 0 ns min, 40 ns max
     - 10 pF
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 20% of the period min, 40% max
     - 0 min, 20% of the period max
     - 10 pF
   * - ``rst_n``, ``bist_en``
     - none (asynchronous)
     -
     -
     -
   * - ``scan_en``
     - ``clk_core``
     - 0 ns min, 40% of the period max
     -
     -
   * - ``test_mode``
     - none (static, held by case analysis)
     -
     -
     -

The specification gives no load for ``cfg_out`` and the scan outputs, so they
carry the same 10 pF board load as the MAC bus. In shift mode the functional
ports keep their budgets against the shift clocks, and the MAC outputs take
the 22 ns budget against ``clk_core``. Each output pad's Liberty capacitance
limit lies below the board load, while its delay tables reach beyond it.

Exceptions
----------

Every crossing between the asynchronous clocks, and every path from an
asynchronous pin, is bounded by ``set_max_delay -ignore_clock_latency`` of
one core period of the mode (8.138 ns in func and bist, 50 ns in shift),
with its hold check removed by
``set_false_path -hold``. No clock groups and no full false paths are used,
so each such path keeps a bound. The cells are found by name on the flat
netlist, which keeps the RTL's register names.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - from ``rst_n``
     - bound
     - asserted asynchronously, released by each domain's reset synchronizer
   * - from ``bist_en``
     - bound
     - asynchronous pin, taken by a ``brx_sync`` in the core domain
   * - to the D pin of every ``brx_sync`` first stage
     - bound
     - one signal from another domain or an asynchronous pin (Gray pointers
       of the sample FIFO, the FIFO overflow toggle, the ring's request and
       acknowledge toggles, the soft reset bits, the datapath reset seen by
       the ring, the BIST request)
   * - to the clear pins of both stages of every ``brx_reset_sync``
     - bound
     - the pin, the resets of other domains and the core flops that carry
       the soft resets and the BIST hold clear the synchronizer; its two
       stages retime the release
   * - from the sample FIFO words (``u_smp_if.g_entry[*].entry_word``) to ``clk_core``
     - bound
     - a word is read only after its write pointer has passed the
       synchronizer, at least two core edges after it was written
   * - from the ring shift register (``u_cfg_ring.u_link.shift``) to
       ``clk_core``
     - bound
     - the command is held from the end of its frame until the core has
       taken it after the synchronized request
   * - from the ring reply (``u_cfg_ring.u_regs.acknowledge_data``) to
       ``clk_cfg``
     - bound
     - the reply is held until the ring has seen the synchronized acknowledge
   * - ``clk_core`` to ``mac_*``
     - multicycle, setup 4 and hold 5, counted in launch cycles
     - the MAC bus registers load four core cycles before the ``clk_mac``
       rising edge and hold for six

The multicycle rests on the launch phase of the output queue (the interface
description, section Launch phase). The testbench checks in every core cycle
that the MAC pins change only after the core edge at which the divider phase
goes from 1 to 2, and that ``clk_mac`` is high for three core cycles and low
for three.

Margins
-------

MAC bus
~~~~~~~

The bus registers load on the core edge at which the divider phase goes from
1 to 2, and ``clk_mac`` rises four core edges later. Both leave through
output pads of the same kind into the same 10 pF, so their pad delays
cancel to first order. Setup at the MAC has the four core cycles less the
output delay and the setup uncertainty:

   4 x 8.138 ns - 22 ns - 0.25 ns = 10.30 ns

Hold is checked against the ``clk_mac`` edge two core cycles before the
launch, since the registers hold for six:

   2 x 8.138 ns - 0 ns - 0.05 ns = 16.23 ns

Both margins are taken before the skew between the data pads and the
``clk_mac`` pad.

Sample bus
~~~~~~~~~~

Data is valid from 22 ns after a ``clk_smp`` edge at the pin until 2 ns
after the next. The capture registers therefore have 48.828 - 22 - 0.25 =
26.58 ns for the input pad and their own setup, which is ample. The hold side
is the tight one: data may change 2 ns after the clock edge at its pin, so
the input pad and wire of each data bit must be no faster than the
``clk_smp`` pad and tree less 2 ns and the register's hold time. The clock
tree of ``clk_smp`` must stay short, or the flow adds hold delay on the data.

Ring
~~~~

``cfg_*`` leaves 100 - 40 - 0.25 = 59.75 ns for the pads and the ring
logic in each direction.

Crossings
~~~~~~~~~

The bound is one core period of the mode, the shortest period on either side
of any crossing in the design: 8.138 ns in func and bist. In shift every
clock runs at 50 ns, and ``rst_n`` reaches every flip-flop through the reset
synchronizers' test bypass, a tree far longer than one functional period, so
the bound there is 50 ns. Bits of a Gray pointer therefore
arrive within one period of their source clock of each other, so at most one
bit is seen changing. FIFO words and held ring data settle well
before the two synchronizer stages have passed their qualifier on. The bound
ignores clock latency, so the clock trees of the two domains do not enter it.

Scan
~~~~

The tester drives ``scan_in`` from 20% to 40% of the shift period after the
``clk_core`` edge and strobes ``scan_out`` 20% of the period before the next
one: 10 to 20 ns and 10 ns at the 50 ns shift clock. The hold of a fifth of
the period covers the insertion delay of the shift clock, which would
otherwise need a long chain of hold buffers behind ``scan_in``. The budgets
are shares of the period, so that the same file serves the functional modes,
where ``scan_en`` holds every flip-flop on its functional input and the
tester ignores ``scan_out``. In func and bist the chains still cross from
``clk_core``, where the scan ports are timed, into the ``clk_cfg`` and
``clk_smp`` flip-flops at their heads and behind the lockup latches, which
timed against ``clk_core`` gives edges a few nanoseconds apart. Those modes
therefore bound the paths from ``scan_in``, to ``scan_out`` and from the
lockup latches by one core period with ``set_max_delay``. The bounds to
``scan_out`` and from the latches have ``-ignore_clock_latency``, as every
other crossing. The bound from ``scan_in`` keeps the capture clock's
insertion delay, because the tester's input delay is referred to the
``clk_core`` edge at its pad, as in shift mode, and the hold of those paths
at the slow corner builds on that delay: without it the bound would ask for
less delay than their hold repair had to add. The scan data pins are
deselected there, and the equivalence proof of the placed netlist with
``scan_en`` held at 0 and the scan outputs taken off shows that the paths
carry no function. Shift mode times them against its 50 ns clocks.
