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
