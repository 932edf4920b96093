========================
Ocanaridge-EFP interface
========================

The chip has 52 signal pads. The host sets up and starts an acquisition over
SPI, the pusher takes ``push_trig``, the ADC feeds ``adc_data`` and the
spectrum leaves on ``spec_data``. The JTAG TAP controls memory BIST, test mode
and the boundary-scan register. D is the overlap depth, 5 in this design. Pad
positions are in *Ocanaridge-EFP pad map*. Why the chip behaves as it does is
in *Ocanaridge-EFP specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 15 6 20 19 40

   * - Port
     - Dir
     - Pad cell
     - Clock
     - Function
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - defines ``clk_core``
     - core clock, 103 MHz
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - chip reset, active low, resets neither the TAP nor the boundary-scan
       register
   * - ``push_trig``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk_core``
     - pusher trigger, active high
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk_core`` in shift
     - scan shift enable, acts only in test mode
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous, sampled by ``clk_core``
     - SPI select, active low
   * - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous, sampled by ``clk_core``
     - SPI clock, mode 0, at most 10 MHz
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous, sampled by ``clk_core``
     - SPI data from the host
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadTriOut4mA``
     - ``clk_core``
     - SPI data to the host, driven only while the chip is selected
   * - ``jtag_trst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - TAP reset, active low, driven low by boards from power-up
   * - ``jtag_tck``
     - in
     - ``sg13g2_IOPadIn``
     - defines ``clk_tck``
     - TAP clock, at most 20 MHz
   * - ``jtag_tms``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk_tck`` rising
     - TAP mode select
   * - ``jtag_tdi``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk_tck`` rising
     - TAP data in
   * - ``jtag_tdo``
     - out
     - ``sg13g2_IOPadTriOut4mA``
     - ``clk_tck`` falling
     - TAP data out, driven in Shift-IR and Shift-DR only
   * - ``adc_clk``
     - in
     - ``sg13g2_IOPadIn``
     - defines ``clk_adc``
     - ADC clock, 50 MHz nominal, at most 51.5 MHz, data on both edges
   * - ``adc_data[19:0]``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk_adc``, both edges
     - one sample pair per edge, ``[9:0]`` the earlier sample and ``[19:10]``
       the later, ``[7:0]`` also scan inputs 0 to 7 in test mode
   * - ``spec_data[15:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk_spec_out``
     - spectrum beat, ``[7:0]`` also scan outputs 0 to 7 in test mode
   * - ``spec_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk_spec_out``
     - beat valid, active high
   * - ``spec_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     - defines ``clk_spec_out``
     - forwarded ``clk_spec``, 25.75 MHz

The other 18 pads are supplies: five VDD, five VSS, four IOVDD and four IOVSS.

Under EXTEST every output pin and the enable of ``spi_miso`` are driven by the
boundary-scan register on ``clk_tck`` in place of the core (see TAP).

In test mode ``spec_data[15:8]``, ``spec_valid`` and ``push_trig`` follow
scanned registers and toggle during shift, and ``spec_clk`` carries
``clk_core``.


Port timing
===========

ADC input
---------

- ``adc_data`` changes between 0.5 ns and 4.5 ns after each edge of
  ``adc_clk``, measured at the pins, on rising and falling edges alike.
- A pair launched after one edge is captured on the next edge. The pair
  captured on a rising edge holds samples 4n and 4n+1, and the pair captured
  on the following falling edge holds 4n+2 and 4n+3.
- ``adc_clk`` must not run faster than half the core clock (51.5 MHz). The
  nominal 50 MHz leaves 3%.

Spectrum output
---------------

``spec_data`` and ``spec_valid`` are launched on the rising edge of
``clk_spec``, and ``spec_clk`` is that clock forwarded. The receiver samples on
the rising edge of ``spec_clk``. At the pins the data is stable from 15.5 ns
before a rising edge of ``spec_clk`` up to that edge, and changes only after
it.

SPI
---

SPI is mode 0 (``spi_sclk`` idles low, ``spi_mosi`` is sampled on the rising
edge, ``spi_miso`` changes on the falling edge). The chip oversamples all three
inputs with ``clk_core`` through two-stage synchronizers, which sets these
limits:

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

``spi_miso`` changes at most 44.6 ns after each falling edge of ``spi_sclk``,
at the pins: the oversampling takes 2 to 3 core cycles, and the constraints
bound the rest. It is driven from 2 to 3 core cycles after ``spi_cs_n`` falls
until 2 to 3 core cycles after it rises, and is high-impedance otherwise. A
frame that was already running when ``rst_n`` was released never drives it. A
host that samples 50 ns after the falling edge keeps 5.4 ns for its board
delay and setup time.

JTAG
----

``jtag_tck`` runs at up to 20 MHz. ``jtag_tms`` and ``jtag_tdi`` are sampled
on the rising edge, and ``jtag_tdo`` and its output enable change on the
falling edge. After ``jtag_trst_n`` rises, ``jtag_tms`` must be high at the
first rising edge of ``jtag_tck``. Under EXTEST the output pins change after a
falling edge of ``jtag_tck``, and every boundary cell captures its input on a
rising edge.

Trigger
-------

``push_trig`` is high for 8 core cycles (77.7 ns) for every push. Its latency
and its offset from bin 0 are given in *Ocanaridge-EFP specification*, Trigger
timing.


SPI frame
=========

One frame, framed by ``spi_cs_n`` low, carries one access. Bits go MSB first.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 1 to 8
     - command
     - bit 7 is 1 for a read and 0 for a write, bits 6:0 are the word address
   * - 9 to 40
     - data
     - write data on ``spi_mosi``, or read data on ``spi_miso``

- A write takes effect within 4 core cycles of the 40th rising edge of
  ``spi_sclk``.
- A read takes the register's value 2 to 3 core cycles after the 8th rising
  edge of ``spi_sclk``. Bit 31 appears on ``spi_miso`` after the 8th falling
  edge of ``spi_sclk`` and the host samples it on the 9th rising edge. The
  data bits that the host sends during a read are ignored.
- ``spi_miso`` is not defined during the command byte and during the data of a
  write.
- A frame that ends before the 40th rising edge is discarded. Edges after the
  40th in the same frame are ignored.
- Reads have no side effects.


Registers
=========

All registers are 32 bits wide at word addresses. Unused bits and unused
addresses read 0. Writes to unused addresses and to read-only registers are
ignored and set no flag.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 52 16

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - [31:8] 0x0EF040, [7:0] D
     - constant
   * - 0x01
     - CONTROL
     - WO
     - bit 0 START, bit 1 ABORT (write 1 to act, reads 0)
     - 0
   * - 0x02
     - ACQ_RESET
     - RW
     - bit 0 RESET
     - 0
   * - 0x03
     - STATUS
     - RO
     - bit 0 BUSY, bit 1 CLEARING, bit 2 READOUT, bit 3 MBIST_ACTIVE, bit 4
       ACQ_IN_RESET
     - live
   * - 0x04
     - FLAGS
     - RW1C
     - bit 0 START_REFUSED, bit 1 INTERVAL_SHORT, bit 2 WRITE_IGNORED, bit 3
       FIFO_OVERFLOW, bit 4 SATURATED, bit 5 ABORTED
     - 0
   * - 0x05
     - FRAMES
     - RW
     - [31:0] sequences per acquisition
     - 1
   * - 0x06
     - BASELINE
     - RW
     - [9:0] even lane, [25:16] odd lane
     - 0
   * - 0x07
     - THRESHOLD
     - RW
     - [9:0] threshold for both lanes
     - 0
   * - 0x08
     - PUSH_COUNT
     - RO
     - [31:0] pushes fired since the last accepted start
     - 0
   * - 0x09
     - MEM_ADDR
     - RW
     - [9:0] word address, [19:16] macro index m
     - 0
   * - 0x0A
     - MEM_DATA
     - RW
     - [31:0] memory word
     - 0
   * - 0x0B
     - REVISION
     - RO
     - [3:0] revision (3 at release 2.1)
     - constant
   * - 0x10 + i
     - INTERVAL_i
     - RW
     - [15:0] pairs from push i to push i+1 of the sequence, i from 0 to 2D-1
     - 256

STATUS
------

- BUSY is set from an accepted START until readout has written its last zero,
  or until the acquisition is aborted or reset.
- CLEARING is set from the event that calls for a clear pass until the pass
  has written its last word, including the time the pass waits for MBIST or
  for the acquisition reset to end. An MBIST request is such an event. It reads
  1 while the acquisition path is in reset.
- READOUT is set while readout runs. BUSY is then also set. Both fall when
  readout writes its last zero, up to 8 core cycles before the last beat of
  bin 1023 leaves the formatter. That beat is still sent.
- MBIST_ACTIVE is set from the moment a BIST request reaches the controller
  (including any wait for readout to finish) until ACTIVE falls, 16 core cycles
  after DONE rises.
- ACQ_IN_RESET is set while the acquisition path is in reset.

The chip is idle, and accepts a START with legal settings, when bits 0 to 4
all read 0. STATUS never reads idle between an abort, the end of a BIST run or
the release of the acquisition reset and the end of the clear pass that
follows.

FLAGS
-----

Each flag is set by its event and stays set until the host writes 1 to it. A
flag that is set and cleared in the same cycle stays set.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Flag
     - Set when
   * - START_REFUSED
     - a START is refused
   * - INTERVAL_SHORT
     - a START finds an interval below ceil(512 / D) pairs, whatever else
       refused it (START_REFUSED is set as well)
   * - WRITE_IGNORED
     - a write to ``INTERVAL_i``, FRAMES, BASELINE or THRESHOLD arrives while
       BUSY is set, or a write to MEM_ADDR or MEM_DATA arrives while the chip is
       not idle
   * - FIFO_OVERFLOW
     - an ADC word is dropped because the FIFO is full
   * - SATURATED
     - an accumulate add saturates at 0xFFFFFFFF
   * - ABORTED
     - an acquisition is abandoned by ABORT or by the start of MBIST

Other registers
---------------

- **ID** reads 0x0EF04005 at D = 5.
- **FRAMES** is 32 bits so that saturation can be reached in a long
  acquisition. FRAMES = 0 makes START refused.
- **PUSH_COUNT** counts modulo 2^32. It is cleared by an accepted START, by
  ``rst_n`` and by the acquisition reset, and it keeps its value after an
  abort. After a complete acquisition it reads 2D x FRAMES.
- **MEM_ADDR** selects macro m = 2c + p (column c, p = 0 for even bins and 1
  for odd bins) and a word. Bin b of histogram h is in macro
  2 (h mod D) + (b mod 2) at word 512 (h >= D) + (b >> 1). A write to MEM_ADDR
  also fetches that word through port A, and MEM_DATA holds it within 10 core
  cycles of the 40th rising edge of ``spi_sclk``. A write that is ignored
  leaves MEM_ADDR unchanged. An index of 2D or more reaches no macro. A fetch
  from it returns 0, and a write to it is dropped without a flag.
- **MEM_DATA** reads the word fetched by the last accepted MEM_ADDR write. A
  write to MEM_DATA writes the word at MEM_ADDR through port B and does not
  change what MEM_DATA reads.
- **INTERVAL_i** resets to a value that is legal for every D from 3 to 5.

Frames are at least 40 ``spi_sclk`` periods long, so a memory access always
completes before the next frame can read MEM_DATA or issue another access.


Requests that meet
==================

Register writes by state
------------------------

The states are those of STATUS. Where two hold at once (MBIST with a clear
pass waiting, or the acquisition reset with a clear pass waiting), a request is
refused if either state refuses it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 14 13 13

   * - Write
     - Idle
     - Clearing
     - Acquiring (BUSY, not READOUT)
     - Readout
     - MBIST
     - Acquisition reset
   * - START
     - accepted if FRAMES and intervals are legal
     - refused
     - refused
     - refused
     - refused
     - refused
   * - ABORT
     - no effect
     - no effect
     - acquisition dropped, ABORTED, clear pass
     - no effect
     - no effect
     - no effect
   * - ``INTERVAL_i``, FRAMES, BASELINE, THRESHOLD
     - written
     - written
     - ignored, WRITE_IGNORED
     - ignored, WRITE_IGNORED
     - written
     - written
   * - MEM_ADDR, MEM_DATA
     - performed
     - ignored, WRITE_IGNORED
     - ignored, WRITE_IGNORED
     - ignored, WRITE_IGNORED
     - ignored, WRITE_IGNORED
     - ignored, WRITE_IGNORED
   * - ACQ_RESET = 1
     - path reset, clear pass after release
     - pass cut, restarted after release
     - acquisition lost, ``push_trig`` low at once, no ABORTED
     - spectrum cut short
     - MBIST goes on, clear pass after both end
     - no change

Writes to FLAGS and to ACQ_RESET are taken in every state, and reads are served
in every state. Writing 0 to ACQ_RESET releases the acquisition path, and a
clear pass follows.

MBIST requests by state
-----------------------

A run starts when the core sees RUN rise (see TAP).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - State when RUN rises
     - Outcome
   * - Idle
     - the run starts, and a clear pass follows it
   * - Clearing
     - the run starts at once, and the clear pass runs again from the first
       word after it
   * - Acquiring
     - the run starts at once, and the acquisition is dropped with ABORTED set
   * - Readout
     - the run waits until readout has written its last zero, so the spectrum
       is complete, or until ACQ_RESET cuts the readout, and then starts at once
   * - Acquisition reset
     - the run starts, and the clear pass waits for both to end

A run that ends early, because RUN falls or ``jtag_trst_n`` is asserted,
leaves DONE at 0 and is followed by a clear pass.

Other meetings
--------------

- **START and ABORT in one write.** Both act on the state before the write.
  When idle the START is judged as usual and the ABORT has no effect. While
  acquiring the ABORT acts and the START is refused.
- **START in the cycle MBIST starts.** The order is free. Either the START is
  refused, or it is accepted and the acquisition is then dropped with ABORTED
  set. MBIST runs in both cases and a clear pass follows.
- **Memory fetch when MBIST starts.** The order is free. The word in MEM_DATA
  is then not defined, and the memories are cleared after MBIST anyway.
- **Read of a register that changes.** A read takes the value in one core
  cycle (see SPI frame). A change in that same cycle may or may not be seen.
- **STATUS.MBIST_ACTIVE and the TAP's MBIST status.** Both show the same state
  through separate synchronizers and may differ for a few cycles of either
  clock.
- **RUN left at 1 across rst_n.** The core leaves reset with RUN seen as 0, so
  it sees RUN rise and starts a new run.
- **SCAN_MODE set during any activity.** The core's state is abandoned, the
  macros are deselected and ACQ_RESET is blocked. SPI accesses in test mode
  have no lasting effect, because leaving test mode resets the core, registers
  included, and a clear pass follows. A BIST run with SCAN_MODE set reports
  fails and is not valid. With ``clk`` or ``adc_clk`` running, setting
  SCAN_MODE can glitch the ADC and spectrum clocks, so the tester stops them
  first.
- **EXTEST loaded during any activity.** The core goes on as before and only
  its outputs are cut off from the pins, so a push fired meanwhile never
  reaches ``push_trig`` and spectrum beats are lost to the receiver. An MBIST
  run and SPI writes complete as usual, while an SPI read returns what the
  update flops of ``spi_miso`` drive. When EXTEST ends the pins take the core's
  values at once, which can be in the middle of a trigger pulse or a beat.
- **EXTEST loaded in test mode.** SCAN_MODE is cleared on the same edge, so
  the chip leaves test mode and the core is reset (see TAP).
- **ADC pairs stop during an acquisition.** The sequencer waits with BUSY set
  and fires no push until pairs arrive again. ABORT or a reset ends the wait.
- **Reset of the spectrum domain during readout.** The spectrum stops short.
  The host knows this because it issued the reset, and discards the partial
  spectrum. The next spectrum starts with bin 0.
- **FIFO full.** The word is dropped and FIFO_OVERFLOW is set. The acquisition
  continues and its spectrum is not valid.
- **Saturation.** The word stays at 0xFFFFFFFF, SATURATED is set and the
  acquisition continues.
- **The two ports of one macro.** They never address the same word in one
  cycle (see *Ocanaridge-EFP specification*, Memory organisation).


TAP
===

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. Capture-IR loads 0001. The instruction and every data register shift
LSB first from ``jtag_tdi`` to ``jtag_tdo``. Capture and shift act on the
rising edge of ``jtag_tck``. The instruction, the EXTEST select (``extest_q``),
RUN, SCAN_MODE and every update flop of the boundary-scan register are updated
on the falling edge of ``jtag_tck`` in Update-IR or Update-DR, where IEEE
1149.1 places the update.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 32 30

   * - Code
     - Instruction
     - Length
     - Capture-DR
     - Update-DR
   * - 0000
     - EXTEST
     - 48
     - every boundary cell (see Boundary-scan register)
     - loads the update flops, which drive the output pins
   * - 0001
     - IDCODE
     - 32
     - 0x3EF04001
     - none
   * - 0010
     - SAMPLE/PRELOAD
     - 48
     - every boundary cell
     - loads the update flops, while the pins stay with the core
   * - 0100
     - MBIST_CTRL
     - 1
     - RUN
     - sets RUN
   * - 0101
     - MBIST_STATUS
     - 4D+2 (22)
     - {fail[4D-1:0], DONE, ACTIVE}
     - none, read only
   * - 0110
     - SCAN_MODE
     - 1
     - SCAN_MODE
     - sets SCAN_MODE
   * - 0011, 0111, 1000 to 1111
     - BYPASS
     - 1
     - 0
     - none

IDCODE carries the revision in its version field (bits 31:28), part number
0xEF04 in bits 27:12, manufacturer field 0 in bits 11:1 and 1 in bit 0. The
revision is 3 at release 2.1, so IDCODE reads 0x3EF04001. Release 2.0, the
first with the boundary-scan register, read version 2 from fixed logic.
A manufacturer field of 0 is not an assigned JEDEC identity, so board test
software must be given this IDCODE explicitly.

The revision is set by four ID cells in the layout rather than by logic, and
the REVISION register reads the same four bits. A later metal-only change
sets a new value by moving the join of each bit between the tie-high and
tie-low output of its pair on Metal1 or Metal2, so IDCODE and REVISION follow
the metal layers (see *Ocanaridge-EFP specification*, Floorplan).

Loading EXTEST clears SCAN_MODE on the same falling edge, and SCAN_MODE can
only be set while another instruction is loaded, so test mode and EXTEST are
never on together once ``jtag_trst_n`` has been low (``scripts/prove_tap.py``
proves it on the TAP's RTL by k-induction). If test mode was on, loading
EXTEST ends it, which resets the core (see *Ocanaridge-EFP specification*,
Resets).

Resets of the TAP
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 24 18 20

   * - Event
     - Controller state
     - Instruction, EXTEST select, RUN, SCAN_MODE
     - Boundary update flops
     - Capture flops, shift registers, TDO
   * - ``jtag_trst_n`` low
     - Test-Logic-Reset at once
     - IDCODE, 0, 0, 0 at once
     - 0 at once
     - 0 at once, TDO not driven
   * - Test-Logic-Reset state
     - reached with ``jtag_tms`` high for five rising edges
     - IDCODE, 0, 0, 0 on the falling edge in the state
     - 0 on the falling edge in the state
     - unchanged, TDO not driven
   * - ``rst_n`` low
     - unchanged
     - unchanged
     - unchanged
     - unchanged

``jtag_trst_n`` acts asynchronously and has no release synchronizer. The TAP
ignores ``jtag_tck`` while it is low. ``rst_n`` resets neither the TAP nor the
boundary-scan register, because IEEE 1149.1 lets no system input initialize
them. It has a boundary cell of its own like any other input, so it can be
captured at 0 and at 1, and a pulse on it under EXTEST leaves the instruction
and every pin unchanged while the core is reset.

Boundary-scan register
----------------------

The register has one cell for each of the 47 signal pins other than the five
JTAG pins, and a control cell for the enable of the tri-state ``spi_miso``, 48
cells in all:

- An input cell is observe-only. Its capture and shift flop reads the pad's
  core-side net through a buffer of its own, and the pin reaches the core as
  usual.
- An output cell has a capture and shift flop, an update flop and a
  multiplexer at the pad. The multiplexer passes the core's value, or the
  update flop's while EXTEST is loaded.
- The control cell is an output cell on the enable of the ``spi_miso`` pad.
  A 1 drives the pin and a 0 leaves it high-impedance, so its disable value
  is 0.

The capture and shift flops run on the rising edge of ``jtag_tck`` and the
update flops on the falling edge. Cell 0 is next to ``jtag_tdo``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Cell
     - Pin
     - Kind
     - Captures
   * - 0
     - ``spec_clk``
     - output
     - ``clk_spec`` as the core forwards it, through a buffer of its own
   * - 1
     - ``spec_valid``
     - output
     - the core's value
   * - 2 to 17
     - ``spec_data[15]`` to ``spec_data[0]`` (``spec_data[i]`` is cell
       17 - i)
     - output
     - the functional value, taken ahead of the scan-out multiplexer
   * - 18 to 37
     - ``adc_data[19]`` to ``adc_data[0]`` (``adc_data[i]`` is cell 37 - i)
     - input
     - the pin
   * - 38
     - ``adc_clk``
     - input
     - the pin
   * - 39
     - ``push_trig``
     - output
     - the core's value
   * - 40
     - ``rst_n``
     - input
     - the pin
   * - 41
     - ``clk``
     - input
     - the pin
   * - 42
     - ``scan_en``
     - input
     - the pin
   * - 43
     - ``spi_cs_n``
     - input
     - the pin
   * - 44
     - ``spi_sclk``
     - input
     - the pin
   * - 45
     - ``spi_mosi``
     - input
     - the pin
   * - 46
     - ``spi_miso``
     - output
     - the core's value
   * - 47
     - ``spi_miso`` enable
     - control
     - the core's enable (1 while the core drives ``spi_miso``), disable
       value 0

``jtag_tdi`` enters cell 47 and cell 0 drives ``jtag_tdo``, so the register
follows the pad ring from ``jtag_tdi`` west along the north edge to
``push_trig``, then east along the south edge from ``adc_clk`` to
``spec_clk``, and back to ``jtag_tdo``. Each shift moves every cell's value
one cell toward ``jtag_tdo``. After Capture-DR the first bit on ``jtag_tdo``
is cell 0 (``spec_clk``), then cell 1, and the 48th is cell 47. A pattern
for PRELOAD or EXTEST is shifted in with cell 0's bit first.

An output cell captures what the core sends toward the pin, not the pin itself.
Under EXTEST it therefore reads back the core's value, not the value that its
update flop drives. Outside test mode and EXTEST the captured value equals the
pin. In test mode ``spec_data[7:0]`` carry the scan outputs, while their cells
still capture the functional value.

Every capture is taken on a rising ``jtag_tck`` edge. A pin that changes near
that edge, such as ``clk`` or ``adc_clk`` under SAMPLE/PRELOAD while the chip
runs, is captured at either level. Such a value is a snapshot and is only read
out through ``jtag_tdo``.

Pins under EXTEST
-----------------

EXTEST takes effect on the falling edge in Update-IR that loads it. From that
edge on, every output pin and the enable of ``spi_miso`` follow their update
flops, and each later Update-DR changes them on its falling edge. The update
flops hold what the last Update-DR of EXTEST or SAMPLE/PRELOAD loaded into
them, or 0 after ``jtag_trst_n`` or Test-Logic-Reset, so a pattern is normally
preloaded before EXTEST is loaded. The input pins still reach the core, which
is not reset by EXTEST and keeps running, and only its outputs are cut off
from the pins.

Under EXTEST an output pin changes only on a falling ``jtag_tck`` edge, or
when ``jtag_trst_n`` falls. The pins return to the core:

- on the falling edge in Update-IR that loads any other instruction, with the
  update flops unchanged,
- on the falling edge in Test-Logic-Reset, with the update flops cleared,
- at once when ``jtag_trst_n`` falls, with the update flops cleared.

``rst_n`` does not return them. Under SAMPLE/PRELOAD the pins stay with the
core, and Update-DR only loads the update flops. The pin timing under EXTEST
and SAMPLE/PRELOAD is given against ``jtag_tck`` in *Ocanaridge-EFP
specification*.

Undriven JTAG pins
------------------

The kit's input pads have no pull-up or pull-down. An undriven ``jtag_tms``,
``jtag_tdi`` or ``jtag_trst_n`` therefore does not read 1 as IEEE 1149.1
requires. The TAP has no power-on reset, so with ``jtag_trst_n`` undriven at
power-up the EXTEST select can start at 1 and hand every output pin,
``push_trig`` among them, to update flops that were never cleared. Boards must
drive ``jtag_trst_n`` low from power-up and pull ``jtag_tms`` and ``jtag_tdi``
high (see *Ocanaridge-EFP integration notes*, JTAG and boundary scan).

Memory BIST through the TAP
---------------------------

MBIST_STATUS has ACTIVE in bit 0 and DONE in bit 1. Bit 2 + 2m is the port A
fail flag of macro m and bit 3 + 2m its port B flag. DONE is set when a run
completes and cleared when the next run starts or by ``rst_n``. ACTIVE falls
only after DONE has risen, so a poll never reads both at 0 at the end of a
run. The fail flags are sticky through a run, cleared when a run starts, and
valid when DONE is 1.

A BIST run from the TAP:

1. Load MBIST_CTRL and shift in 1. The run starts when the core sees RUN rise.
2. Load MBIST_STATUS and read it until DONE is 1 (run time in
   *Ocanaridge-EFP specification*, Memory BIST).
3. Read the fail flags.
4. Load MBIST_CTRL and shift in 0. RUN must fall before the next run can start.
   A fall before the march has issued its last operation stops the run (see
   *Ocanaridge-EFP specification*, Memory BIST).


Spectrum stream
===============

- A spectrum is exactly 2,048 beats, two for each bin from 0 to 1023 in
  order.
- The first beat of a bin carries bits 15:0 of the 32-bit minimum and the
  second carries bits 31:16. The two beats of one bin are on consecutive
  ``spec_clk`` cycles.
- ``spec_valid`` is high on every beat and low between most bins, because
  readout produces a bin more slowly than two beats (see
  *Ocanaridge-EFP specification*, Readout). The receiver must accept any gap
  between bins. ``spec_data`` is not defined while ``spec_valid`` is low.
- Bin b carries the minimum of bin b over the 2D histograms, each holding
  FRAMES records.
- One spectrum follows every acquisition that is not aborted or reset. The
  first beat after reset, or after a complete spectrum, is the low half of
  bin 0.
