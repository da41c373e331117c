Sousse-ARD integration notes
============================

The SoC carries one instance of ``sousse_ard``. It is a flat hard block with its own clock tree and power grid, and
you connect it to five neighbours: the SoC clock spine and reset, the APB bus, the NoC through an AXI4 read port, the
encoder NPU and the CTC prefix scorer. This note gives what you must tie, route and guarantee around it. The ports and
registers are given in the interface document.

Hand-off views
--------------

The block is delivered as a routed GDS, a LEF abstract, the final netlist, the SDC by mode, Liberty models at the SS
and FF corners, and the register placement report. The Liberty models include the block's clock insertion, so the SoC
timer sees every pin's timing against the ``clk`` and ``apb_pclk`` pins.

Resets
------

``rst_n`` is the reset of the core domain, and it must also be the reset of everything that holds a transfer with the
core. Connect it, or a reset that is asserted whenever it is, to these parts.

* The AXI link. The NoC port that serves the block must drop every outstanding read of the block when ``rst_n`` is
  low, so that no beat of a burst requested before a reset reaches the block after it.
* The CTC prefix scorer, so that no score of an abandoned step arrives after the reset.
* The encoder NPU's write port, so that no write is half done across the reset.

``apb_presetn`` resets the APB bridge only. It can be the APB bus reset.

The SoC must hold each reset low for its minimum length, with the clocks running.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``rst_n``
     - 32 ``clk`` cycles and 8 ``apb_pclk`` cycles, whichever is longer (40 ns at the nominal clocks)
     - ``clk`` and ``apb_pclk``
   * - ``apb_presetn``
     - 8 ``apb_pclk`` cycles (40 ns)
     - ``apb_pclk``

Both resets are asynchronous at the pins and can be asserted and released in any order. The derivation of the lengths
is in the specification.

Clocks
------

``clk`` (1.06 GHz) and ``apb_pclk`` (200 MHz) are asynchronous, and the block assumes no phase or frequency relation
between them. The clock pin is on the south edge at the southwest corner, where the SoC clock spine ends. The block's
insertion delay from that pin is at most 350 ps and its skew at most 80 ps.

In functional operation tie ``scan_en`` and ``test_mode`` to 0. In scan shift both clocks run at 100 MHz, ``test_mode``
is 1 and ``scan_en`` is timed as an input.

AXI4 signals without ports
--------------------------

The read master has only the ports in the interface document. The AXI4 signals that it does not drive take fixed
values, and you tie them at the interconnect.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Signal
     - Tie to
     - Reason
   * - ``ARSIZE``
     - 3'b100
     - Every beat is 16 bytes, the full data width
   * - ``ARBURST``
     - 2'b01
     - Every burst is INCR
   * - ``ARID``
     - 0
     - The block uses one ID and needs its data in order. Tie the interconnect's ID for this port to 0.
   * - ``ARLOCK``
     - 1'b0
     - Normal access. The block makes no exclusive read.
   * - ``ARCACHE``
     - 4'b0011 (recommended)
     - Normal, non-cacheable, bufferable. The weights and embeddings are read-only during a step.
   * - ``ARPROT``
     - 3'b000 (recommended)
     - Unprivileged data access. Use the value that the SoC's security map needs for the weight region.
   * - ``ARQOS``
     - 4'b0000 (recommended)
     - The step bound leaves margin at the AXI load (about 36% busy in the weight phases at 6 multipliers a lane).
   * - ``ARREGION``, ``ARUSER``
     - 0
     - Not used

The block has no ``RID`` input, so the interconnect must return this port's data in order. It has no write channels.
If the interconnect port has them, tie ``AWVALID`` and ``WVALID`` to 0 and ``BREADY`` to 1.

Some bits of the address and length ports never change, because every burst starts on a 128-byte embedding row or a
256-byte weight block and is 8 or 16 beats long. ``axi_araddr[6:0]`` is always 0. ``axi_arlen`` is always 7 or 15, so
``axi_arlen[2:0]`` is always 3'b111 and ``axi_arlen[7:4]`` always 0. They are driven as constants and keep the full AXI4
widths for the interconnect.

Pins and power
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Ports
     - Neighbour
   * - North
     - ``enc_*``
     - Encoder NPU
   * - East
     - ``ctc_*``
     - CTC prefix scorer
   * - South
     - ``axi_*``, and ``clk`` at the southwest corner
     - NoC router, clock spine
   * - West
     - ``apb_*``, and south of them ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
     - APB bus, reset and test control

The outline is provisional until RTL freeze. The trial outline from the flow run is a die of 237.006 um wide by
265.680 um high, around a core of 232.686 by 261.360 um. The LEF abstract gives the final outline and pin positions.

Power enters on the M9 straps, which are the block's ``VDD`` and ``VSS`` pins. The block uses M1 to M7 for signals and
M8 and M9 for its power mesh. Connect the SoC grid to every M9 strap. The block keeps its own static drop within 3%
(21 mV at 0.7 V), counted from its M9 pins. The drop of the SoC grid up to those pins adds to it, so it must come from
the SoC's own share of the supply budget.

Port timing
-----------

The block is timed with these budgets outside its pins in functional mode. Every input is driven in the SDC by
``BUFx4_ASAP7_75t_L`` and every output is loaded with 5 fF, so the SoC must drive and load the pins no worse than that.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Interface
     - Edge
     - Budget outside
     - Clock
   * - ``axi_*``
     - South
     - 470 ps
     - ``clk``
   * - ``enc_*``
     - North
     - 380 ps
     - ``clk``
   * - ``ctc_*``
     - East
     - 380 ps
     - ``clk``
   * - ``apb_*``
     - West
     - 2.2 ns
     - ``apb_pclk``
   * - All ports in shift mode
     -
     - 4.0 ns
     - both at 10 ns

The minimum delay outside is 0 on every port. The AXI budget is long because the NoC router is distant. The budgets
count from the mean clock arrival at the block's registers, so the block's clock insertion does not consume them. The
AXI output registers sit under their pins with no logic after them (see the specification).

What the SoC must guarantee
---------------------------

* Both resets meet their minimum lengths with the named clocks running.
* ``rst_n`` also resets the AXI link, the CTC scorer and the encoder NPU port.
* ``scan_en`` and ``test_mode`` are 0 in functional operation.
* The interconnect returns this port's reads in order, with ``ARSIZE``, ``ARBURST`` and ``ARID`` as tied above.
* The encoder NPU stops writing before software starts an utterance. The block closes the port one cycle after it
  takes the start, and a write taken in the cycle of the start or the cycle after is counted only after the start's
  check.
* The CTC scorer answers every candidate it takes exactly once. The block tolerates duplicates and missing answers
  (see the interface), but each one costs a failed step or an error.
* Each port's timing is met outside the block within the budgets above.
