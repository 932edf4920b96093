==================================
Ocanaridge-EFP integration notes
==================================

Ocanaridge-EFP is a single die, ``efp_chip``, 5538.72 x 1931.58 um around a
core of 4812.96 x 1205.82 um (release 1.3, commit 97f79df, floorplan
report), with 70 pads in ``sg13g2`` I/O cells and the kit's 70 x 70 um bond
pads on TopMetal2.
It is handed off as the views that ``make views`` writes into
``build/efp_chip/views/`` from the final database. Pins and registers are
specified in *Ocanaridge-EFP interface* and pad positions in *Ocanaridge-EFP
pad map*.

.. list-table:: Views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``efp_chip.gds``
     - layout with seal ring and fill
   * - ``efp_chip.lef``
     - abstract: die outline, the bond pads as pins, every routing layer
       blocked
   * - ``efp_chip_{slow,typ,fast}.lib``
     - timing model of the functional mode at each corner
   * - ``efp_chip.v``
     - netlist, with the antenna diodes and without fill, pad fillers, corners
       and bond pads
   * - ``efp_chip_{slow,typ,fast}.spef``
     - parasitics, extracted with the platform's OpenRCX rules, capacitance
       scaled by 1.12 at slow and 0.88 at fast
   * - ``efp_chip_{func,shift,mbist,bscan}.sdc``
     - constraints of each mode as read on the final database
   * - ``efp_chip.bsdl``
     - BSDL of the boundary-scan register for board test (see JTAG and
       boundary scan)
   * - ``scan_chains.json``, ``iddq_regions.csv``
     - test program data (*Ocanaridge-EFP production test*)

The timing models are nominal. Port delays, loads, derates and the
constraints' board driver (``sg13g2_buf_4`` on every input) are set aside while
they are made, so the board's drivers and loads and the 5% on-chip variation
must be applied by the user. The spectrum bus, ``spec_clk`` and ``scan_en`` have no arc
in the models: the spectrum bus runs on a clock divided inside the chip, which a
model cannot name, and ``scan_en`` is held low in functional mode. The spectrum
bus is timed by its relation at the pins below.


Pads and bond order
===================

The pinout is that of the previous part. Bond order follows the pad map, with
the north and south edges from west to east and the east and west edges from
south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Edge
     - Position
     - Pad
   * - south
     - 0
     - ``adc_clk``
   * - south
     - 1 to 10
     - ``adc_data[0]`` to ``adc_data[9]``
   * - south
     - 11, 12
     - ``VSS_0``, ``VDD_0``
   * - south
     - 13 to 22
     - ``adc_data[10]`` to ``adc_data[19]``
   * - south
     - 23, 24
     - ``IOVSS_0``, ``IOVDD_0``
   * - south
     - 25 to 32
     - ``spec_data[0]`` to ``spec_data[7]``
   * - south
     - 33, 34
     - ``VDD_1``, ``VSS_1``
   * - south
     - 35 to 42
     - ``spec_data[8]`` to ``spec_data[15]``
   * - south
     - 43, 44
     - ``spec_valid``, ``spec_clk``
   * - north
     - 0, 1
     - ``VDD_2``, ``VSS_2``
   * - north
     - 2 to 5
     - ``push_trig``, ``rst_n``, ``clk``, ``scan_en``
   * - north
     - 6, 7
     - ``IOVDD_1``, ``IOVSS_1``
   * - north
     - 8 to 11
     - ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``, ``spi_miso``
   * - north
     - 12, 13
     - ``VSS_3``, ``VDD_3``
   * - north
     - 14 to 18
     - ``jtag_trst_n``, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
   * - north
     - 19, 20
     - ``VDD_4``, ``VSS_4``
   * - east
     - 0, 1
     - ``IOVDD_2``, ``IOVSS_2``
   * - west
     - 0, 1
     - ``IOVSS_3``, ``IOVDD_3``

Every input is a ``sg13g2_IOPadIn``. ``push_trig`` and the spectrum bus use
``sg13g2_IOPadOut16mA``, and ``spi_miso`` and ``jtag_tdo`` use
``sg13g2_IOPadTriOut4mA``. The constraints assume these board loads and
drivers:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Pins
     - Load
     - Note
   * - ``push_trig``, ``spec_data``, ``spec_valid``, ``spec_clk``
     - 10 pF
     - 16 mA pads
   * - ``spi_miso``, ``jtag_tdo``
     - 5 pF
     - 4 mA pads, high-impedance when not driving
   * - every input
     - 
     - driven as by a ``sg13g2_buf_4``


Supplies
========

The core runs from VDD and VSS at 1.2 V nominal (1.08 V at the slow corner,
1.32 V at the fast one), fed through five VDD and five VSS pads. The pad ring
runs from IOVDD and IOVSS at 3.3 V nominal (3.0 V to 3.6 V over the corners),
with one pair on every edge.

The static IR drop inside the die is held under 2% per rail at 1.25 times the
worse of full-rate acquisition and scan shift, measured from the core supply
pads. At the power of either activity that leaves 1.6% of 1.08 V, which is
17.3 mV on VDD and on VSS separately. The whole budget is spent on the die, so
the package and board drop comes on top of it and is not covered here.

The first and last figures below are from the sign-off of release 1.4. The
others are from the own check (``scripts/shift_power.tcl``) on the release 1.4
build, which takes the functional activity from the trace of the bench
workload and toggles every scan flop on half the shift cycles
(*Own IR check against the sign-off's ir*).

.. list-table:: Power and drop
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - power over the bench workload's full-rate window, slow corner (sign-off)
     - 114.2 mW
   * - functional power on the traced workload, slow corner
     - 111.0 mW
   * - scan shift power
     - 16.1 mW
   * - worst static drop at 1.25 times the functional power
     - 8.25 mV on VSS (0.76% of 1.08 V)
   * - worst static drop at the sign-off's power
     - 6.64 mV on VSS (0.61%), 5.44 mV on VDD (0.50%)

At the traced workload the own check gives 5.38 mV on VDD and 6.60 mV on
VSS, within 0.07 mV of the sign-off's drop at every cell pin, since both feed
each rail at the bond pads of its supply pads.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 52

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - core
     - ``clk``
     - 103 MHz
     - reference of the core, SPI sampling and ``push_trig``
   * - ADC
     - ``adc_clk``
     - 50 MHz, at most 51.5 MHz
     - asynchronous to ``clk``, must not exceed half of it
   * - TAP
     - ``jtag_tck``
     - at most 20 MHz
     - asynchronous to both
   * - spectrum, out
     - ``spec_clk``
     - 25.75 MHz
     - ``clk`` divided by 4, 50% duty, forwarded with the spectrum bus

In scan shift ``clk`` runs at 25 MHz, and ``spec_clk`` carries ``clk``.

Timing is closed in four modes, each with its own constraint file:

- ``func`` (``constraints/efp_chip_func.sdc``), normal operation,
- ``mbist`` (``constraints/efp_chip_mbist.sdc``), memory BIST at the
  functional clock,
- ``shift`` (``constraints/efp_chip_shift.sdc``), scan shift on ``clk`` at
  25 MHz,
- ``bscan`` (``constraints/efp_chip_bscan.sdc``), EXTEST and SAMPLE/PRELOAD,
  with the pins timed against ``jtag_tck`` and every clock defined as in
  ``func``.

Only ``bscan`` has the EXTEST select at 1. The other three hold it at 0.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum
     - Rule
   * - ``rst_n``
     - 80 ns low
     - all clocks running; resets neither the TAP nor the boundary-scan
       register
   * - ACQ_RESET (register)
     - 8 core cycles
     - resets the acquisition path only
   * - ``jtag_trst_n``
     - 50 ns low
     - driven low from power-up; ``jtag_tms`` high at the first rising
       ``jtag_tck`` edge after release

After ``rst_n`` rises the chip clears its memories for about 513 core cycles
(5.0 us), and a START in that time is refused. An SPI frame that starts within
100 ns after ``rst_n`` rises may be performed or ignored.


JTAG and boundary scan
======================

Every JTAG input is a plain ``sg13g2_IOPadIn`` with no pull-up or pull-down,
so an undriven ``jtag_tms``, ``jtag_tdi`` or ``jtag_trst_n`` does not read 1
as IEEE 1149.1 requires. The TAP has no power-on reset, and with
``jtag_trst_n`` floating it can power up with EXTEST selected, which hands
every output pin, ``push_trig`` among them, to boundary cells that were never
cleared. Boards must therefore:

- drive ``jtag_trst_n`` low from power-up and keep it low in normal use,
- pull ``jtag_tms`` and ``jtag_tdi`` high.

Held low, ``jtag_trst_n`` keeps the TAP in Test-Logic-Reset, so neither test
mode nor EXTEST can be entered. ``jtag_tms`` and ``jtag_tdi`` are sampled on
the rising edge of ``jtag_tck``, and ``jtag_tdo`` changes on the falling edge.
The constraints allow the probe 10 ns after falling TCK to drive TMS, TDI and
TRST, and 10 ns before rising TCK for its TDO setup. IDCODE is 0x3EF04001 at release 2.1 (its version field follows the revision).
Its manufacturer field is 0, so board test software must be given it
explicitly.

The TAP provides EXTEST, SAMPLE/PRELOAD, IDCODE and BYPASS for board test. A
48-cell boundary-scan register covers the 47 signal pins other than the five
JTAG pins, with observe-only cells on the inputs and a control cell on the
enable of ``spi_miso``. A board test can drive every output at 0 and at 1,
disable ``spi_miso``, and capture every input at 0 and at 1, which finds opens
and shorts between the chip and the board. The cells, their order and the
rules for leaving EXTEST are in *Ocanaridge-EFP interface*, TAP. Under EXTEST
the core keeps running and its outputs return at once when EXTEST ends.
``push_trig`` is driven by the boundary register like any other output, so
the pusher must be disarmed while a board test runs.

``make views`` writes ``build/efp_chip/views/efp_chip.bsdl``. It gives the
entity, the pins, the instruction codes, the IDCODE, the register's order
from ``jtag_tdi`` to ``jtag_tdo``, the cell types and the control cell's
disable value of 0, and notes the missing pull-ups as a departure from
IEEE 1149.1. A netlist simulation in ``make checks`` reads
this file alone to run SAMPLE/PRELOAD and EXTEST on the final netlist, so the
file and the chip are checked against each other.

The ``bscan`` mode times the pins at up to 20 MHz on ``jtag_tck``. Output pins
are launched from the update flops on the falling edge and must settle before
the next rising edge, where another device captures them. Input pins are
driven by other devices on the falling edge and captured on the rising edge.
The budgets are given in *Ocanaridge-EFP specification*.


Port timing at the pins
=======================

SPI master
----------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - ``spi_sclk`` frequency
     -
     - 10 MHz
   * - ``spi_sclk`` high time
     - 45 ns
     -
   * - ``spi_sclk`` low time
     - 50 ns
     -
   * - ``spi_cs_n`` falling to first rising ``spi_sclk``
     - 50 ns
     -
   * - ``spi_mosi`` stable before and after rising ``spi_sclk``
     - 20 ns
     -
   * - last rising ``spi_sclk`` to ``spi_cs_n`` rising
     - 50 ns
     -
   * - ``spi_cs_n`` high between frames
     - 100 ns
     -
   * - ``spi_miso`` after falling ``spi_sclk``, at the pin
     -
     - 44.6 ns

The last row adds the 29.1 ns of synchronization, 4 ns from the SPI pins into
the core and 11.5 ns from ``clk`` to the ``spi_miso`` pin, which the
constraints bound. A master that samples on the rising edge 50 ns or more after
the falling edge keeps at least 5.4 ns for its board delay and setup.

ADC and spectrum buses
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Bus
     - Rule at the pins
     - Setup slack
     - Hold slack
   * - ``adc_data`` in
     - changes 0.5 to 4.5 ns after each edge of ``adc_clk``; captured on the
       next edge
     - 2.111 ns
     - 0.093 ns
   * - ``spec_data``, ``spec_valid`` out
     - stable from 15.5 ns before a rising ``spec_clk`` edge up to it, changes
       after it
     - 14.789 ns
     - 0.967 ns

The figures are the worst over the three corners in the functional mode, with
``adc_clk`` at 51.5 MHz (19.416 ns), from the sign-off's timing run on release
2.3. Setup and the ADC hold are worst at the slow corner and the spectrum hold
at the fast one. The ADC figures are the worst into the receiver's rising and
falling capture registers: a falling-edge register for setup
(``adc_data[8]``) and a rising-edge one for hold (``adc_data[3]``).
The timing run also lists the paths from ``adc_data[0]`` to ``adc_data[7]``,
which are the scan inputs, to the first flop of each chain. They are timed in
functional mode, though unused there, and the worst has 2.810 ns of setup
slack (``adc_data[1]``).
``push_trig`` reaches its pin within one core period of the ``clk`` edge that
sets it and stays high for 8 core cycles (77.7 ns).


Operating limits
================

Timing is closed for setup and hold in every mode at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C), with 5% on-chip variation, and at
the typical corner (1.20 V, 25 C), in the four modes ``func``, ``mbist``,
``shift`` and ``bscan``. Outside these corners, above the clock
limits above, or with board loads above 10 pF and 5 pF, nothing has been
analysed.


Open items
==========

The chip is not signed off. Sign-off timing on release 2.3 gives a setup slack
of +0.207 ns (``shift``, the ``spec_clk`` pin; +0.466 ns in ``func`` and
``mbist``, the ``push_trig`` pin) and a hold slack of +0.065 ns over its four
modes and every corner, with ``adc_clk`` at 51.5 MHz. These items are open:

- **Bond-pad slew.** Under the board loads the kit's bond-pad instances on the
  output nets see up to 5.595 ns on the 4 mA pads and 2.812 ns on the 16 mA
  pads at the slow corner, against the constraints' 1 ns. The sign-off cannot
  take these instances as pad pins, and an own check shows each no slower than
  its pad's outside pin.
- **Timing model.** The spectrum bus has no arc in the Liberty views, for the
  reason given at the top.

The kit's antenna deck, with a diode counted only on the layers where it is
joined, also judges gates inside the SRAM macros, which the router's antenna
check does not see. The ECO stage places a diode beside each macro pin named
in the flow's ECO settings, and release 2.3's GDS passes the deck. The diodes
are placed by pin name, so a layout that moves the routing must be run through
the deck again.
