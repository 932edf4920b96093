===============================
Ocanaridge-EFP production test
===============================

The chip is tested through its own pins: eight scan chains for the logic and
for the delta-IDDQ program, a memory BIST for the ten SRAM macros, and the
boundary-scan register for the pad ring. All three are reached through the
IEEE 1149.1 TAP, and none needs a pin beyond ``scan_en``. Scan runs on ``clk``
alone. MBIST runs at the functional clock with test mode off. The TAP
instructions and registers are specified in
*Ocanaridge-EFP interface*, TAP, and the test structures in
*Ocanaridge-EFP specification*, Test.

``make views`` writes the test program data from the final database into
``build/efp_chip/views/``:

- ``scan_chains.json``, the chain definition, with each chain's scan-in and
  scan-out pad, its flops in shift order and the place of its lockup latch,
- ``iddq_regions.csv``, the region table of the delta-IDDQ program.

The chain and region figures below are those of release 2.1 (``make views``
on its clean build at commit a2514d6, *Release 2.1, fifth build: the ECO's
legalization kept near its nets* run record). The chains are the second
build's; the region leakage is up to 19 nA lower at the typical corner, since
the ECO stage removed more decap. The simulation results are from release 2.1's
``make checks``.


Scan
====

Entering test mode
------------------

The tester must stop ``clk`` and ``adc_clk`` before it sets SCAN_MODE,
because the test clock multiplexers are plain kit cells and can glitch the ADC
and spectrum clocks. It holds ``rst_n`` high and ``scan_en`` low. Then:

1. Release ``jtag_trst_n`` and keep ``jtag_tms`` high for the first rising
   ``jtag_tck`` edge.
2. Go to Test-Logic-Reset (five TCK cycles with TMS high) and on to
   Run-Test/Idle.
3. Shift the instruction 0110 (SCAN_MODE) into the instruction register, LSB
   first.
4. Shift a single 1 through Shift-DR. SCAN_MODE is set on the falling TCK
   edge in Update-DR.

The scan shift bench does this in 22 TCK cycles at 20 MHz. In test mode
``spec_clk`` follows ``clk``, which the bench uses to confirm the entry before
it shifts. Entering test mode applies no reset, so the first load sets the core
state.

Shift
-----

Shift runs at 25 MHz (40 ns) on ``clk`` with ``scan_en`` high. All eight chains
shift together, chain k from ``adc_data[k]`` to ``spec_data[k]``. The shift
constraints assume that the tester drives ``adc_data`` 5 to 15 ns after a
rising ``clk`` edge and strobes ``spec_data`` 10 ns before the next rising
edge. Flop 1 of a chain is the one next to its scan input, so the bit applied
in the first cycle sits in the last flop after a full load.

.. list-table:: Chains
   :header-rows: 1
   :widths: 10 16 16 12 46

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latch
   * - 0
     - ``adc_data[0]``
     - ``spec_data[0]``
     - 553
     - after flop 509 (``clk_core`` to ``clk_adc``)
   * - 1
     - ``adc_data[1]``
     - ``spec_data[1]``
     - 553
     - after flop 180 (``clk_adc`` to ``clk_core``)
   * - 2
     - ``adc_data[2]``
     - ``spec_data[2]``
     - 553
     - after flop 479 (``clk_core`` to ``clk_adc``)
   * - 3
     - ``adc_data[3]``
     - ``spec_data[3]``
     - 553
     - after flop 474 (``clk_core`` to ``clk_adc``)
   * - 4
     - ``adc_data[4]``
     - ``spec_data[4]``
     - 553
     - none
   * - 5
     - ``adc_data[5]``
     - ``spec_data[5]``
     - 553
     - none
   * - 6
     - ``adc_data[6]``
     - ``spec_data[6]``
     - 553
     - after flop 16 (``clk_spec`` to ``clk_core``)
   * - 7
     - ``adc_data[7]``
     - ``spec_data[7]``
     - 553
     - after flop 534 (``clk_core`` to ``clk_spec``)

A lockup latch adds no shift cycle, so a full load takes 553 cycles, the
length of every chain. Flop 249 of chain 3 is the ACQ_RESET register, whose
output reaches asynchronous clears. ACQ_RESET is blocked in test mode, and the
scan shift simulation on the final netlist showed that this flop carries both
values during a shift without disturbing the chains.

During shift ``spec_data[15:8]``, ``spec_valid`` and ``push_trig`` follow
scanned registers and toggle, so the load board must not treat them as
functional outputs.

Leaving test mode
-----------------

Test mode ends when SCAN_MODE is cleared by shifting a 0 through the same data
register, by loading EXTEST, by Test-Logic-Reset or by ``jtag_trst_n`` low.
Leaving test mode resets the whole core except the TAP, and a clear pass of the
macros follows, so no scan state survives into functional mode. START is
refused until that clear pass has ended.


Delta-IDDQ
==========

Each chain's flops lie in one region of the core, and the regions tile it. In
test mode the macros are deselected, so with the clock stopped after a load the
die is quiescent. A leakage defect therefore shows up as a step in the supply
current when the pattern in its region changes.

We expect the program to run as follows:

1. Load all eight chains with a base pattern, stop ``clk`` and measure IDDQ.
2. Load one chain with a new pattern and reload the other seven with exactly
   the bits that they held, which means applying the base pattern to them
   again. Stop ``clk`` and measure.
3. Take the difference from the base reading. It belongs to the region of the
   loaded chain, because only that region switched.
4. Repeat for each chain and for as many patterns as the program needs.

``rst_n`` stays high throughout, as for any shift.

A region's figure is the estimated leakage of every standard cell and macro
whose centre lies in its rectangle, summed from the kit's Liberty at two
corners. It gives the scale of the region's quiescent current. A difference
between two readings that is large against the region's figure points to a
defect in that region. The figures rest on Liberty leakage tables only and are
estimates. The pads have no leakage in their Liberty and are left out.

.. list-table:: Regions
   :header-rows: 1
   :widths: 8 10 30 10 16 16

   * - Chain
     - Flops
     - Region (um, x0 y0 x1 y1)
     - Macros
     - Typical, 1.20 V, 25 C (nA)
     - Slow, 1.08 V, 125 C (nA)
   * - 0
     - 553
     - 362.88 362.88 1586.87 1568.70
     - 2
     - 22,766
     - 17,846
   * - 1
     - 553
     - 1586.87 362.88 1946.84 1568.70
     - 0
     - 4,263
     - 5,526
   * - 2
     - 553
     - 1946.84 362.88 2292.05 1568.70
     - 2
     - 4,962
     - 12,540
   * - 3
     - 553
     - 2292.05 362.88 2684.59 1568.70
     - 0
     - 4,592
     - 6,061
   * - 4
     - 553
     - 2684.59 362.88 3042.78 1568.70
     - 2
     - 5,259
     - 12,415
   * - 5
     - 553
     - 3042.78 362.88 3462.18 1568.70
     - 0
     - 5,070
     - 6,127
   * - 6
     - 553
     - 3462.18 362.88 3822.27 1568.70
     - 2
     - 5,218
     - 12,753
   * - 7
     - 553
     - 3822.27 362.88 5175.84 1568.70
     - 2
     - 25,041
     - 19,131
   * - none
     - TAP (61), boundary-scan register (69), spares (260)
     - outside every region
     - 0
     - counted in the rectangle that holds each cell
     - counted in the rectangle that holds each cell

From release 2.1 each rectangle also holds decap cells and spare groups,
whose leakage is part of its figure. The decap dominates: at the typical
corner it is 20,671 nA of region 0's 22,766 nA and 22,811 nA of region 7's
25,041 nA, and about 3,000 to 4,100 nA in the others, while the spares add 19
to 160 nA (``iddq_regions.csv`` gives both for each region). The decap draws
gate-tunnelling current that does not depend on the pattern, so it drops out
of each difference, but it adds its noise to every reading and raises the
floor under which a defect can be seen.

The regions of chains 0 and 7 also hold the west and east blocks, so their
rectangles are large, although their flops' own boxes stay under a quarter of
the core. ``iddq_regions.csv`` also gives each chain's flop box and cell count.

The TAP's flops and the 69 flops of the boundary-scan register (48 capture and
shift flops, 21 update flops) are on no chain, so they lie outside every region
of the program. No load changes them, and ``jtag_tck`` stays stopped while IDDQ
is measured, so they hold the same state in every reading and their current
drops out of each difference. Their cells still sit inside the rectangles, and
the region table counts their leakage in the rectangle that holds each cell, as
for every other cell. ``iddq_regions.csv`` gives, for each region, how many
TAP, boundary and spare flops its rectangle holds (61 TAP flops, 69 boundary
flops and 260 spare flops in all). The spare flops are held in reset through
their tie cells, so they too keep one state in every reading.


Memory BIST
===========

The run needs test mode off, since the macros are deselected in test mode and
a run with SCAN_MODE set reports every port as failing. ``clk`` runs at
103 MHz and ``rst_n`` is high.

1. Shift instruction 0100 (MBIST_CTRL) and a data bit of 1. RUN is set on the
   falling TCK edge in Update-DR, and the march starts when the core sees it
   rise.
2. Shift instruction 0101 (MBIST_STATUS) and poll it. Only the two low bits,
   ACTIVE (bit 0) and DONE (bit 1), need to be shifted for a poll.
3. When DONE is 1, shift all 22 bits and read the fail flags.
4. Shift instruction 0100 and a data bit of 0. RUN must fall before another
   run can start.

The march is March C- on port A of all macros in parallel and then on port B,
20,480 core cycles at the macro pins. On the final netlist DONE was captured
20,519 core cycles (199 us) after the TCK edge that set RUN, within the
40,000 cycles allowed.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - 0
     - ACTIVE, set while a run is in progress
   * - 1
     - DONE, set when a run completes
   * - 2 + 2m
     - port A fail flag of macro m, m from 0 to 9
   * - 3 + 2m
     - port B fail flag of macro m


Boundary scan
=============

The boundary-scan register tests the pad ring and the bonds for opens and
shorts, with the core out of the path. Its 48 cells, their order from
``jtag_tdi`` to ``jtag_tdo`` and the instruction codes are given in
*Ocanaridge-EFP interface*, TAP, and the tester can take them from the BSDL
that ``make views`` writes (``efp_chip.bsdl``). The five JTAG pins have no
cell. They are covered by reading IDCODE and shifting through BYPASS.

We expect the program to run as follows:

1. Release ``jtag_trst_n`` with ``jtag_tms`` high for the first rising
   ``jtag_tck`` edge, go to Run-Test/Idle and read IDCODE (0x3EF04001).
2. Load SAMPLE/PRELOAD (0010) and shift in the first pattern, cell 0's bit
   first. Update-DR loads it into the update flops while the pins stay with
   the core.
3. Load EXTEST (0000). On the falling TCK edge in Update-IR every output pin
   takes its update flop and ``spi_miso`` is driven or released by cell 47.
4. Strobe the output pins and drive the input pins. Capture-DR takes the
   inputs, and the following Shift-DR reads them out while it shifts in the
   next pattern, which Update-DR applies on its falling edge.
5. Repeat until every output has been driven at 0 and at 1, ``spi_miso`` has
   been seen high-impedance with cell 47 at 0, and every input has been
   captured at 0 and at 1. Neighbouring pins at opposite levels show shorts
   between them.
6. End with Test-Logic-Reset, which returns the pins to the core and clears
   the update flops.

Loading EXTEST clears SCAN_MODE, so a boundary test that follows a scan test
ends test mode and resets the core. Under EXTEST the core still receives the
input pins, ``rst_n`` among them, but neither ``rst_n`` nor ``clk`` changes
the instruction or the pins. An output cell captures the core's value, not
the pin, so each output is judged at the tester's own pin. The tester drives
the inputs after a falling ``jtag_tck`` edge and strobes the outputs before
the next rising edge, within the ``bscan`` mode's budgets (*Ocanaridge-EFP
specification*).

Two runs check this sequence before silicon. The bench run ``bscan`` does it
on RTL, and adds the return to the core after Test-Logic-Reset and after
``jtag_trst_n`` in mid-EXTEST, ``rst_n`` pulsed in mid-EXTEST, BYPASS and
IDCODE from reset, and an assertion that a pin under EXTEST changes only on a
falling TCK edge. A netlist simulation in ``make checks`` reads the BSDL alone
and runs SAMPLE/PRELOAD and EXTEST on the final netlist.


Expected results
================

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Test
     - Expected
     - Seen
   * - IDCODE
     - 0x3EF04001
     - final netlist (BSDL run), RTL and both netlists (bench)
   * - BYPASS
     - a one-bit register that captures 0
     - final netlist, every BYPASS code
   * - scan, every chain
     - the unload equals the load, shifted by the chain's length
     - final netlist, 8 of 8
   * - MBIST, good part
     - MBIST_STATUS 0x000002 (DONE, no fail flag)
     - final netlist
   * - MBIST, stuck bit in macro 3
     - MBIST_STATUS 0x000302 (bits 8 and 9)
     - final netlist, injected fault
   * - delta-IDDQ
     - steps small against each region's figure above
     - not measured
   * - EXTEST, outputs
     - every output pin at 0 and at 1 as preloaded, ``spi_miso``
       high-impedance with cell 47 at 0
     - final netlist, 20 of 20 outputs
   * - SAMPLE/PRELOAD and EXTEST, inputs
     - every input cell reads its pin at 0 and at 1
     - final netlist, 27 of 27 inputs
   * - leaving EXTEST
     - outputs follow the core after Test-Logic-Reset and after
       ``jtag_trst_n``, and a ``rst_n`` pulse changes neither the instruction
       nor the pins
     - RTL and both netlists (bench run ``bscan``); ``rst_n`` also on the
       final netlist (BSDL run)

The results are from zero-delay simulation of release 2.0's final netlist
(``make checks``) and from the sign-off's bench runs, not from silicon. No
IDDQ figure has been measured.
