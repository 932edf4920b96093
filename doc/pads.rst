======================
Ocanaridge-EFP pad map
======================

The chip has 70 pads in ``sg13g2`` I/O cells: 52 signal pads, five VDD and
five VSS pads for the core, and four IOVDD and IOVSS pairs for the pad ring.
The pinout is that of the previous part, so that boards carry over. The ADC
bus and the spectrum bus share the south edge in ascending order, and clock,
reset, trigger, scan enable, SPI and JTAG are on the north edge. The north and
south edges are listed from west to east, and the east and west edges from
south to north. Scan reuses eight ADC and eight spectrum data pads, so
``scan_en`` is the only pad that test adds.

The core supply pads stand in VDD and VSS pairs on the two long edges, spread
along the macro rows and the channel, which draw the most current. On the
south edge one pair sits inside the ADC bus, toward the west end of the rows,
and one inside the spectrum bus, toward their east end. On the north edge
pairs sit at both ends and one in the middle above the macro rows. The pad
map was drawn when the plan put the receiver, sequencer, formatter and the
SPI, register and TAP block at the core's ends. These units were then placed
in the channel (see *Ocanaridge-EFP specification*, Placement of the corner
blocks), and the supply pads were left where they were, since the pinout is
that of the previous part and the static drop on the routed chip stays well
inside its limit (see *Ocanaridge-EFP integration notes*, Supplies). One IOVDD and IOVSS pair on every
edge feeds the pad ring, and on the south edge it separates the ADC inputs from
the 16 mA spectrum drivers.


South edge
==========

.. list-table::
   :header-rows: 1
   :widths: 10 25 35 30

   * - Position
     - Pad
     - Cell
     - Note
   * - 0
     - ``adc_clk``
     - ``sg13g2_IOPadIn``
     -
   * - 1
     - ``adc_data[0]``
     - ``sg13g2_IOPadIn``
     - scan input 0 in test mode
   * - 2
     - ``adc_data[1]``
     - ``sg13g2_IOPadIn``
     - scan input 1 in test mode
   * - 3
     - ``adc_data[2]``
     - ``sg13g2_IOPadIn``
     - scan input 2 in test mode
   * - 4
     - ``adc_data[3]``
     - ``sg13g2_IOPadIn``
     - scan input 3 in test mode
   * - 5
     - ``adc_data[4]``
     - ``sg13g2_IOPadIn``
     - scan input 4 in test mode
   * - 6
     - ``adc_data[5]``
     - ``sg13g2_IOPadIn``
     - scan input 5 in test mode
   * - 7
     - ``adc_data[6]``
     - ``sg13g2_IOPadIn``
     - scan input 6 in test mode
   * - 8
     - ``adc_data[7]``
     - ``sg13g2_IOPadIn``
     - scan input 7 in test mode
   * - 9
     - ``adc_data[8]``
     - ``sg13g2_IOPadIn``
     -
   * - 10
     - ``adc_data[9]``
     - ``sg13g2_IOPadIn``
     -
   * - 11
     - ``VSS_0``
     - ``sg13g2_IOPadVss``
     - core supply
   * - 12
     - ``VDD_0``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - 13
     - ``adc_data[10]``
     - ``sg13g2_IOPadIn``
     -
   * - 14
     - ``adc_data[11]``
     - ``sg13g2_IOPadIn``
     -
   * - 15
     - ``adc_data[12]``
     - ``sg13g2_IOPadIn``
     -
   * - 16
     - ``adc_data[13]``
     - ``sg13g2_IOPadIn``
     -
   * - 17
     - ``adc_data[14]``
     - ``sg13g2_IOPadIn``
     -
   * - 18
     - ``adc_data[15]``
     - ``sg13g2_IOPadIn``
     -
   * - 19
     - ``adc_data[16]``
     - ``sg13g2_IOPadIn``
     -
   * - 20
     - ``adc_data[17]``
     - ``sg13g2_IOPadIn``
     -
   * - 21
     - ``adc_data[18]``
     - ``sg13g2_IOPadIn``
     -
   * - 22
     - ``adc_data[19]``
     - ``sg13g2_IOPadIn``
     -
   * - 23
     - ``IOVSS_0``
     - ``sg13g2_IOPadIOVss``
     - pad ring supply
   * - 24
     - ``IOVDD_0``
     - ``sg13g2_IOPadIOVdd``
     - pad ring supply
   * - 25
     - ``spec_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - scan output 0 in test mode
   * - 26
     - ``spec_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - scan output 1 in test mode
   * - 27
     - ``spec_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - scan output 2 in test mode
   * - 28
     - ``spec_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - scan output 3 in test mode
   * - 29
     - ``spec_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - scan output 4 in test mode
   * - 30
     - ``spec_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - scan output 5 in test mode
   * - 31
     - ``spec_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - scan output 6 in test mode
   * - 32
     - ``spec_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - scan output 7 in test mode
   * - 33
     - ``VDD_1``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - 34
     - ``VSS_1``
     - ``sg13g2_IOPadVss``
     - core supply
   * - 35
     - ``spec_data[8]``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 36
     - ``spec_data[9]``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 37
     - ``spec_data[10]``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 38
     - ``spec_data[11]``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 39
     - ``spec_data[12]``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 40
     - ``spec_data[13]``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 41
     - ``spec_data[14]``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 42
     - ``spec_data[15]``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 43
     - ``spec_valid``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 44
     - ``spec_clk``
     - ``sg13g2_IOPadOut16mA``
     -


North edge
==========

.. list-table::
   :header-rows: 1
   :widths: 10 25 35 30

   * - Position
     - Pad
     - Cell
     - Note
   * - 0
     - ``VDD_2``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - 1
     - ``VSS_2``
     - ``sg13g2_IOPadVss``
     - core supply
   * - 2
     - ``push_trig``
     - ``sg13g2_IOPadOut16mA``
     -
   * - 3
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     -
   * - 4
     - ``clk``
     - ``sg13g2_IOPadIn``
     -
   * - 5
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     -
   * - 6
     - ``IOVDD_1``
     - ``sg13g2_IOPadIOVdd``
     - pad ring supply
   * - 7
     - ``IOVSS_1``
     - ``sg13g2_IOPadIOVss``
     - pad ring supply
   * - 8
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     -
   * - 9
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     -
   * - 10
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     -
   * - 11
     - ``spi_miso``
     - ``sg13g2_IOPadTriOut4mA``
     -
   * - 12
     - ``VSS_3``
     - ``sg13g2_IOPadVss``
     - core supply
   * - 13
     - ``VDD_3``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - 14
     - ``jtag_trst_n``
     - ``sg13g2_IOPadIn``
     -
   * - 15
     - ``jtag_tck``
     - ``sg13g2_IOPadIn``
     -
   * - 16
     - ``jtag_tms``
     - ``sg13g2_IOPadIn``
     -
   * - 17
     - ``jtag_tdi``
     - ``sg13g2_IOPadIn``
     -
   * - 18
     - ``jtag_tdo``
     - ``sg13g2_IOPadTriOut4mA``
     -
   * - 19
     - ``VDD_4``
     - ``sg13g2_IOPadVdd``
     - core supply
   * - 20
     - ``VSS_4``
     - ``sg13g2_IOPadVss``
     - core supply


East edge
=========

.. list-table::
   :header-rows: 1
   :widths: 10 25 35 30

   * - Position
     - Pad
     - Cell
     - Note
   * - 0
     - ``IOVDD_2``
     - ``sg13g2_IOPadIOVdd``
     - pad ring supply
   * - 1
     - ``IOVSS_2``
     - ``sg13g2_IOPadIOVss``
     - pad ring supply


West edge
=========

.. list-table::
   :header-rows: 1
   :widths: 10 25 35 30

   * - Position
     - Pad
     - Cell
     - Note
   * - 0
     - ``IOVSS_3``
     - ``sg13g2_IOPadIOVss``
     - pad ring supply
   * - 1
     - ``IOVDD_3``
     - ``sg13g2_IOPadIOVdd``
     - pad ring supply


Boundary-scan cells
===================

Every signal pad other than the five TAP pads has a boundary-scan cell, and
``spi_miso`` has two (data and control), 48 in all. We place each cell next to
the core-side pin of its pad: ``p2c`` of an input pad, ``c2p`` of an output pad
and ``c2p_en`` for the control cell of ``spi_miso``. The flow finds the cells
from the pad map. An input cell is the one whose tap buffer ``u_tap`` reads the
pad's core-side net, and an output cell is the one whose multiplexer ``u_mux``
drives the pad. Before global placement the cell's flops, its capture and
update gates and, for ``spec_clk``, the observe buffer ``u_spec_clk_tap`` are
lined up on the row sites nearest the pin, with the tap buffer or multiplexer
at the end nearest the pin, and fixed there. The placer then draws the logic
that drives each output pad toward its cell, and no later legalization moves
the cells.

- The multiplexer is the last cell before each output pad and before the
  enable of ``spi_miso``. Repair does not buffer the net between them.
- The cells of the south pads sit in the routing strip under the south macro
  row, within 100 um of their pins. The ``push_trig`` cell sits at the west end
  of the north macro row, about 105 um from its pin.
- The north macro row reaches the core's north edge, so no row lies within
  100 um of the pads above it. The ``rst_n`` cell goes to the row end west of
  that row, about 320 um from its pin. The cells of ``clk``, ``scan_en`` and the
  SPI pads go to the channel rows under the row, 455 to 470 um from their pins.
- The tap buffers of ``clk`` and ``adc_clk`` read the wires from their pads
  to the clock trees' root buffers, so they hang on no branch of the clk_core
  or clk_adc tree. The tree builder takes the taps for sinks, so they are put
  back once the tree is built. Where repair has buffered a pad's wire, as on
  both clock pads, the tap reads the first buffer's output rather than the pad
  net, so that the pad drives no more load than before. On the pad net the
  ``clk`` tap raised the pad's output slew from 0.31 to 0.41 ns in a trial
  build and delayed the clk_core root by about 0.16 ns.
- The boundary flops take ``jtag_tck`` from a chain of buffers around the
  ring, not from the tree builder's tree. The chain starts beside the TAP and
  runs down the east row end, west along the south cells, up the west row end
  and east along the north cells. This is against the shift direction, so
  every cell is clocked no later than the cell that shifts into it, and the
  shift paths hold whatever the chain's delay. Each chain buffer drives up to
  7 flops and the next buffer. The falling-edge update flops hang on inverters
  fed from the earliest chain buffer within 800 um, which keeps the output
  pins under EXTEST inside their budget. The chain spreads the boundary flops'
  clock over about 4.6 ns at the slow corner, well inside the 13.5 ns that
  each pin budget leaves the chip (*Ocanaridge-EFP specification*,
  Boundary-scan pin timing).
- The tap buffers are kept dont_touch from the floorplan on, since the
  floorplan step removes every other buffer of the synthesized netlist.

The distance of a cell is that of its farthest instance from the pad pin,
measured along x plus y. The distance in the table is a limit, and the
placement check (``scripts/check_floorplan.py``) fails when a cell lies
farther from its pad. The delay is what the distance costs at the slow corner
on placement estimates: the delay from the pad to the tap buffer, or from the
multiplexer's input ``A0`` to the pad pin, less the same delay with the tap
buffer or multiplexer moved onto the pad pin. For ``clk`` it is taken on the
built clock tree. The far cells cost 0.04 to 0.12 ns, most on the two
``spi_miso`` multiplexers, whose path is timed against a SPI clock of at most
10 MHz. The placed distances are those of the release 2.0 build's placement
report (``reports/3_boundary_cells.rpt``), within 1 um of a trial build of
the same placement, on which the delays were taken.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 30 12 12 10

   * - Cell
     - Pin
     - Pad pin
     - Placed
     - Distance (um)
     - As placed (um)
     - Delay (ns)
   * - 0
     - ``spec_clk``
     - ``c2p``
     - beside the pad
     - 100
     - 69
     - 0.037
   * - 1
     - ``spec_valid``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.016
   * - 2
     - ``spec_data[15]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.020
   * - 3
     - ``spec_data[14]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.025
   * - 4
     - ``spec_data[13]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.022
   * - 5
     - ``spec_data[12]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.023
   * - 6
     - ``spec_data[11]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.027
   * - 7
     - ``spec_data[10]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.023
   * - 8
     - ``spec_data[9]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.023
   * - 9
     - ``spec_data[8]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.024
   * - 10
     - ``spec_data[7]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.027
   * - 11
     - ``spec_data[6]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.023
   * - 12
     - ``spec_data[5]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.028
   * - 13
     - ``spec_data[4]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.023
   * - 14
     - ``spec_data[3]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.026
   * - 15
     - ``spec_data[2]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.014
   * - 16
     - ``spec_data[1]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.017
   * - 17
     - ``spec_data[0]``
     - ``c2p``
     - beside the pad
     - 100
     - 68
     - 0.021
   * - 18
     - ``adc_data[19]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.015
   * - 19
     - ``adc_data[18]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.013
   * - 20
     - ``adc_data[17]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.011
   * - 21
     - ``adc_data[16]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.011
   * - 22
     - ``adc_data[15]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.012
   * - 23
     - ``adc_data[14]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.012
   * - 24
     - ``adc_data[13]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.016
   * - 25
     - ``adc_data[12]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.014
   * - 26
     - ``adc_data[11]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.015
   * - 27
     - ``adc_data[10]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.017
   * - 28
     - ``adc_data[9]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.016
   * - 29
     - ``adc_data[8]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.016
   * - 30
     - ``adc_data[7]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.007
   * - 31
     - ``adc_data[6]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.016
   * - 32
     - ``adc_data[5]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.009
   * - 33
     - ``adc_data[4]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.007
   * - 34
     - ``adc_data[3]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.010
   * - 35
     - ``adc_data[2]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.009
   * - 36
     - ``adc_data[1]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.011
   * - 37
     - ``adc_data[0]``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.008
   * - 38
     - ``adc_clk``
     - ``p2c``
     - beside the pad
     - 100
     - 61
     - 0.027
   * - 39
     - ``push_trig``
     - ``c2p``
     - west end of the north row
     - 120
     - 106
     - 0.027
   * - 40
     - ``rst_n``
     - ``p2c``
     - west end of the north row
     - 340
     - 322
     - 0.081
   * - 41
     - ``clk``
     - ``p2c``
     - channel under the north row
     - 470
     - 457
     - 0.076
   * - 42
     - ``scan_en``
     - ``p2c``
     - channel under the north row
     - 470
     - 457
     - 0.042
   * - 43
     - ``spi_cs_n``
     - ``p2c``
     - channel under the north row
     - 470
     - 457
     - 0.054
   * - 44
     - ``spi_sclk``
     - ``p2c``
     - channel under the north row
     - 470
     - 457
     - 0.047
   * - 45
     - ``spi_mosi``
     - ``p2c``
     - channel under the north row
     - 470
     - 458
     - 0.048
   * - 46
     - ``spi_miso``
     - ``c2p``
     - channel under the north row
     - 480
     - 462
     - 0.119
   * - 47
     - ``spi_miso``
     - ``c2p_en``
     - channel under the north row
     - 480
     - 467
     - 0.121
