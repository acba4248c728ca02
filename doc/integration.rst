Integration notes
=================

``brx_chip`` is a complete die in IHP SG13G2 with its pad ring, bond pads,
seal ring and fill. It is built as one flat level, so the views below
describe the die as a single block whose pins are its 78 bond pads. The
ports, registers and protocols are defined in the interface description,
and the positions of the pads are given in the pinout.

Deliverables
------------

``make handoff`` writes the views of the routed run into ``build/handoff/``
and then checks them. The run is ``final`` unless ``HANDOFF_RUN`` names
another one. ``manifest.sha256`` holds the SHA-256 sum of every view, so a
received copy can be verified with ``sha256sum -c manifest.sha256``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``brx_chip.gds``
     - the layout with the seal ring, the kit's Activ, GatPoly and metal
       fill and the core's own Metal2 to Metal5 fill, the same GDS that
       sign-off reads; ``HANDOFF_GDS`` selects another GDS of the run
   * - ``brx_chip.lef``
     - abstract of the die: its outline, the 66 pins on the bond pads
       (TopMetal2, 70 x 70 um), Metal1 to TopMetal1 blocked over the whole
       die and TopMetal2 blocked inside the seal ring, bond pads included
   * - ``brx_chip.v``
     - the routed netlist with pad cells, SRAM macros and standard cells;
       fillers, bond pads, pad corners and supply connections are left out
   * - ``brx_chip_slow_1p08V_125C.lib``, ``brx_chip_typ_1p20V_25C.lib``,
       ``brx_chip_fast_1p32V_m40C.lib``
     - timing model of the die as one cell at each corner, with the setup
       and hold of every input, the delay of every output and the insertion
       delay of each clock
   * - ``brx_chip_nominal.spef``
     - parasitics of the routed layout as the flow extracted them
   * - ``brx_chip_func.sdc``, ``brx_chip_shift.sdc``, ``brx_chip_bist.sdc``
     - constraints of the functional, scan shift and memory BIST modes, one
       file each, as sign-off times them
   * - ``pinout.rst``
     - every pad in order per side with its port, cell and coordinates
   * - ``brx_chip_workload.saif``
     - the power-virus activity: the testbench's ``workload`` run (both
       channels alternating, so that gap accumulation, solving,
       cancellation and equalization run at once, with random data,
       full-scale ingress and every SRAM at its highest functional access
       rate) on the routed netlist in the simulator, from unknown values,
       with the kit's cell models and no cell delays; the time at 0, 1 and
       unknown and the toggle count of every net of ``brx_chip`` over the
       664.1 us run, in ps, under the instance path ``brx_tb/dut``
   * - ``brx_chip_ir_drop.rpt``
     - static drop of each rail in sign-off's analysis of the workload (its
       median, 99th percentile and worst instance), at the workload's power
       and at 1.25 times it, against the limit of 2% at 1.25 times
   * - ``brx_chip_clock_cell_drop.rpt``
     - the drop on each rail at every clock buffer and clock gate of the
       three clock networks (1,995 cells), worst first, against the limit
       of 1.5% at 1.25 times
   * - ``brx_chip_grid_current.rpt``
     - the worst current of the grid on each layer and cut layer, at 1.25
       times the workload's current, as a share of the technology LEF's
       average DC limit
   * - ``brx_chip_bist_final.log``
     - the testbench's ``bist`` run on the routed netlist in the simulator,
       from unknown values with the kit's cell models: BIST over all seven
       macros ends with ``BIST_STATUS`` at ``DONE`` without ``FAIL``, and the
       traffic after it matches the model
   * - ``manifest.sha256``
     - sums of the files above

Each mode's SDC holds the files that the sign-off configuration lists for
that mode, in the same order, with every file they source inlined. The
functional mode holds ``test_mode``, ``scan_en`` and ``bist_en`` low by case
analysis. The shift mode holds ``test_mode`` and ``scan_en`` high and runs
the three input clocks at 50 ns. The BIST mode holds ``bist_en`` high on the
functional clocks. Every mode ends with the scan port budgets. The routed
netlist timed with a mode's SDC therefore has exactly the paths and
exceptions that sign-off times in that mode.

Each timing model is written in a session that holds only the libraries of
its corner, from ``brx_chip_func.sdc`` without the board's driving cell,
with propagated clocks and the extracted parasitics. The board's driver is
therefore left to the user of the model, and the clock-to-output of one
corner never stands in another corner's view. The model keeps no
path exception that is given with ``-through`` or ``-to``. The MAC bus
multicycle and the bounds on the clock crossings are among them, so the
model is more pessimistic than the chip on those paths.

The kit's extraction rules cover one RC corner, the nominal one, so a
single SPEF exists and all three models are built from it. Sign-off
extracts its own parasitics and takes the maximum and minimum RC as the
nominal capacitance times 1.12 and 0.88.

The pad cells and SRAMs are characterized at their own supplies and
temperatures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Core cells
     - Pad cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - 1.32 V, -55 C

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Use
   * - ``VDD``
     - 6, two each north and south, one each east and west
     - core supply, 1.2 V nominal
   * - ``VSS``
     - 6, placed as ``VDD``
     - core ground
   * - ``IOVDD``
     - 2, one east and one south
     - pad ring supply, 3.3 V nominal
   * - ``IOVSS``
     - 2, beside the ``IOVDD`` pads
     - pad ring ground

The pads of one net are joined on the die by the pad ring, and the core
pads also by the core ring. The power grid was designed and its drop
estimated with all twelve core pads feeding the ring, so every supply pad
must be bonded. ``VSS`` and ``IOVSS`` are separate nets on the die.

Inputs use ``sg13g2_IOPadIn``. The MAC bus and ``clk_mac`` use
``sg13g2_IOPadOut30mA`` for board loads of up to 10 pF. ``cfg_out`` and the
scan outputs use ``sg13g2_IOPadOut16mA`` and are timed into the same
10 pF board load.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pad
   * - ``clk_core``
     - 122.88 MHz
     - the line card's reference
     - first pad of the south side, at the south-west corner
   * - ``clk_smp``
     - 20.48 MHz
     - forwarded by the front-end ADC with the sample bus
     - west side, in the middle of the sample bus
   * - ``clk_cfg``
     - 10 MHz
     - the configuration ring's master
     - south side
   * - ``clk_mac``
     - 20.48 MHz, output
     - ``clk_core`` divided by 6 on the die
     - east side, in the middle of the MAC bus

``clk_smp`` and ``clk_core`` must be derived from one reference, so that
they are locked in frequency and differ only in phase. The sample
interface has no spare rate at the largest predictor order, so a
frequency offset between them fills the sample FIFO, drops samples and sets
``STATUS.OVERFLOW``. ``clk_cfg`` is asynchronous to both.

In scan shift every clock input runs at 50 ns with the same waveform.

Reset sequence
--------------

``rst_n`` is active low and asserted asynchronously. It must be held low for
at least 200 ns with all three input clocks running, because every domain
leaves reset through its own synchronizer on its own clock edges. After
``rst_n`` rises, a ring frame reaches the core only if it ends on the fourth
``clk_cfg`` edge after the release or later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Applied by
     - Minimum length
   * - Pin reset
     - ``rst_n`` low
     - 200 ns
   * - Core datapath
     - ``RING_CTRL.CORE_RST`` set, then cleared by a later frame
     - 4.4 us
   * - Sample side
     - ``RING_CTRL.SMP_RST`` set, then cleared by a later frame
     - 4.4 us
   * - BIST
     - ``bist_en`` high
     - until ``BIST_STATUS.DONE`` is set

The soft resets last at least one frame and the 12-cycle gap, which is the
shortest that the ring can make. A burst that has started on the MAC bus
ends with an abort beat when the datapath or the sample side is reset or
BIST is entered. The pin reset cuts it without one and drives the MAC lines
and ``clk_mac`` low at once.

Configuration ring and registers
--------------------------------

The ring is a 32-bit shift register on ``clk_cfg``. While ``cfg_frame`` is
high, each rising edge shifts ``cfg_in`` into bit 0, and ``cfg_out`` shows
bit 31. A frame is 32 edges with ``cfg_frame`` high, and the first edge with
``cfg_frame`` low ends it. The gap that frames need between them is given in
the interface description, section Configuration ring.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 write, 0 read
   * - 30:24
     - register address
   * - 23:16
     - zero
   * - 15:0
     - write data, or the read data in the next frame

A write takes effect in the core within 10 ``clk_cfg`` cycles of the frame's
end. A read returns its data in bits 15:0 of the next frame. ``RING_CTRL``
(0x7E) and ``RING_STATUS`` (0x7F) are held in the ring itself and answer at
once. Every other address crosses into the core, and while the core
datapath is in reset such a transfer is dropped and sets
``RING_STATUS.DROPPED``. The register map is given in the interface
description, section Registers.

A typical bring-up after the pin reset is:

#. Read ``ID``, which is 0xB2C0 plus the synthesized ``PRED_ORDER``.
#. Write ``CTRL`` with the run-time order and the averaging shift, and
   ``EQ_CFG0`` and ``EQ_CFG1``.
#. Write ``PS_ADDR`` with 0 and then the 256 preamble symbols to
   ``PS_DATA``, channel 0 first. Each access advances ``PS_ADDR``.
#. Start the sample stream.

MAC bus
-------

One beat leaves on each rising edge of ``clk_mac``, every six core cycles.
The MAC samples ``mac_*`` on that edge. The bus registers load on the core
edge four core cycles ahead of the ``clk_mac`` rising edge and hold for six
core cycles, which leaves about 10 ns of setup and 16 ns of hold at the MAC
against the specification's 22 ns output delay, before board skew between
``clk_mac`` and the data lines. ``clk_mac`` is high for three core cycles and
low for three.

Each byte of ``mac_data`` is bus-invert coded with its own invert line
(``mac_inv[1]`` for bits 15:8 and ``mac_inv[0]`` for bits 7:0), and the MAC
decodes a byte as its lines XOR its invert line. A beat with ``mac_valid``
low leaves the coded lines as they were. An abort beat has ``mac_valid`` and
``mac_eob`` high, ``mac_sob`` low, and I and Q of -128.

BIST
----

The memory BIST tests all seven SRAMs with March C- at the core clock rate.
``test_mode`` and ``scan_en`` must be low.

#. Raise ``bist_en``. The datapath is held in reset and the configuration
   registers keep their values.
#. Wait at least 21,163 core cycles (172.2 us at 122.88 MHz), then lower
   ``bist_en``. The ring drops core transfers while the datapath is held,
   so ``BIST_STATUS`` cannot be read before this.
#. Read ``RING_STATUS`` until ``CORE_IN_RESET`` is clear, then read
   ``BIST_STATUS``. ``DONE`` set means that every macro was tested.
   ``FAIL`` set means that a macro failed, and ``MACRO`` gives the first
   failing one. The status keeps its value until the next run or a pin
   reset.
#. Reset the core datapath (``RING_CTRL.CORE_RST`` or ``rst_n``) and load the
   preamble store again, because March C- leaves every SRAM cleared.

Lowering ``bist_en`` more than four core cycles earlier stops the run safely
with ``DONE`` low. Within those four cycles the run may still complete.

Scan
----

Every flip-flop is a scan flop in one of two chains of equal length, from
``scan_in[k]`` to ``scan_out[k]``. Lockup latches join the clock domains
within a chain. In shift, ``test_mode`` and ``scan_en`` are high and the three
input clocks run at 50 ns with the same waveform. Capture uses
``test_mode`` high and ``scan_en`` low. In test mode the reset synchronizers
are bypassed, so ``rst_n`` acts directly, the clock gates are open and the
SRAMs' enables are held off during shift.

The tester drives ``scan_in`` from 20% to 40% of the shift period after the
``clk_core`` edge and strobes ``scan_out`` 20% of the period before the next
edge. The chain order is held only in the netlist. No test patterns are
delivered.

Sign-off status
---------------

The design is not signed off. On the layout of these views the whole
sign-off (run record signoff14) gives SIGNOFF OPEN: every check passes,
timing in every mode and corner, DRC, LVS, antennas, static drop and
gate-level simulation among them, except the items below, which stand with
their figures in sign-off's pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Routing layers
     - the check counts the 62 signal ports, which lie on the bond pads on
       TopMetal2; no signal or clock wire runs above Metal5
   * - Decisions under a strong carrier
     - 52 of 5,600 payload decisions of the bench's carrier run wrong
       against a goal of none, in two of its six random scenes
   * - Mutants
     - 80% over all modules (24 of 30) against a bar of 85%, with two
       survivors that are equivalent at the pins

The workload's SAIF lists nets, as the simulator writes them, not cell
pins. OpenROAD's ``read_saif`` annotated only the 62 ports from it when it
was tried on these views; a power tool that maps nets by name reads all of
them.

``scripts/handoff_sdc.py`` writes the SDC files (``make handoff-sdc`` writes
and checks them alone). Its check fails when a mode of the sign-off
configuration has no SDC, when an SDC differs from its mode's files, and on an
SDC of no mode. It was seen to fail on a stale ``brx_chip.sdc``, an edited
functional file, an added mode and a missing constraint file.

``scripts/check_handoff.py`` runs at the end of ``make handoff``. It fails on
a missing or empty view, on a LEF pin that is missing, extra or off its pad's
side, on a pinout entry without a pin shape at its bond pad, on a Liberty file
that lacks a port, has another direction or was characterized at another
corner, on a driver without parasitics in a timing session, on a netlist port
that is missing or an instance that shares its name with a net, on a GDS
whose top cell or size is wrong, on a workload SAIF with a line that it
cannot read, a net whose times do not add up to the run, ``clk_core`` toggling less than its period
gives, or more than 5% of the netlist's nets without activity, on a drop or
current report without its pass line, on a BIST log without ``DONE`` alone in
``BIST_STATUS`` and the bench's pass, and on a manifest entry whose sum
differs. It was seen to fail on a SAIF cut short, with a wrong ``clk_core``
count and with a foreign line, and on a drop report with a failure line, a
BIST log without the bench's pass and a missing current report. It passed on
the views of the layout of signoff14, with one SDC for each mode (16 files
with matching sums, the BIST run on the routed netlist with ``BIST_STATUS
0x0001``). The reports need sign-off's ``ir`` folder
of the same layout, so ``make handoff`` runs after the sign-off.
