Reset sweeps across the readout handshake and SPI frames
========================================================

The bench swept resets across the ADC word crossing and the MBIST start
crossing, but met the readout handshake to the formatter and the SPI frame
with one reset each. The runs ``reset_core`` and ``reset_acq`` now add:

- ``rst_n`` (80 ns) in 16 consecutive core cycles of one bin's handshake, from
  two cycles before the request to after both beats, in ``reset_core``,
  phases "rst_n in cycle N of the handshake of bin B, formatter edge at
  request + L",
- the same with ACQ_RESET as two back-to-back SPI writes (set, then clear),
  the shortest pulse that SPI can make, in ``reset_acq``,
- ``rst_n`` in each of 42 steps across a FRAMES write frame and across an ID
  read frame, from ``spi_cs_n`` falling 10 ns before ``rst_n`` rises to a
  pulse after the write has taken effect, in ``reset_core``, phases "rst_n in
  SCLK cycle N of a write frame" and "... of a read frame".

The bench finds each request at the pins, by fitting the first five low beats
of a spectrum to one request every D + 6 core cycles with the formatter's edge
1 to 4 cycles later. Each acquisition of a sweep feeds a flat sample level
that changes at every step, so that a word left from before a reset lands in
a wrong bin. After each pulse it checks that ``spec_valid`` and ``push_trig``
are low, that ``spec_clk`` stays low while ``rst_n`` is, that no beat follows
until the next START, that every bin sent before the cut is right and none is
split, the access in the first cycle after the reset, STATUS, FLAGS,
PUSH_COUNT, and a word that readout had not reached reading 0 after the clear
pass. Each sweep ends with a checked ``mixed`` acquisition against the model.
In the SPI sweep FRAMES must keep its reset value and a normal frame must then
work, and ``spi_miso`` must stay undriven from the fall of ``rst_n`` to the
end of the frame. The bench pulls ``spi_miso`` up to see that.

Result
------

``signoff run signoff/efp_chip.toml --only bench,gatesim,mutants,coverage -j 3``
on the working tree, with the netlists of the working-tree build (release
1.3's hashes), before and after the change:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench
     - 16 of 16, 244 s
     - 16 of 16, 282 s
   * - gatesim
     - 22 of 22, 667 s
     - 22 of 22, 827 s
   * - mutants
     - 26 of 30 and 20 of 20
     - 26 of 30 and 20 of 20, the same four survivors
   * - coverage
     - 98.9% of lines, 98.0% of branches
     - the same
   * - whole run
     - 14 min 47 s
     - 18 min 1 s

On the final netlist ``reset_core`` now takes 80 to 84 s of wall time (41 to
44 s before) and ``reset_acq`` 71 to 72 s (46 to 49 s before).

Bad inputs
----------

Each sweep was run on a copy of the repository with one RTL line changed, with
the sign-off's bench check in its own folder. On none of the copies did another
run fail.

- The formatter's ``high_pending_q`` left out of its reset fails both
  handshake sweeps::

      ERROR: spec_valid rose after a reset cut the spectrum (rst_n in cycle 1 of
      the handshake of bin 6, formatter edge at request + 1, 4523225.2 ns)
      ERROR: ... (ACQ_RESET in cycle 0 of the handshake of bin 46, formatter edge
      at request + 1, 3737644.1 ns)

- The SPI's ``active_q`` left out of its reset::

      ERROR: spi_miso driven at 798 of its samples after rst_n fell (rst_n in
      SCLK cycle 1 of a write frame, 3261539.2 ns)

- The chip-select synchronizer reset to 1: step 0 first had ``spi_cs_n``
  falling 40 ns into the pulse, and this copy passed it, because its own
  release swallows the first SCLK edge. With step 0 at 10 ns it fails::

      ERROR: write frame across rst_n, rst_n in SCLK cycle 0 of a write frame:
      register 0x05 reads 0x8000005a, expected 0x00000001

The copies were run through the sign-off's bench check alone.

Not covered
-----------

- The handshake sweep meets 16 of the 54 combinations of core cycle and
  formatter lag.
- STATUS is not read during an ACQ_RESET pulse, since the read would lengthen
  it.
- The FRAMES check fails only when a write is performed after the release,
  because ``rst_n`` resets the register in any case. The ``spi_miso`` check is
  the sharper of the two.
- With the pull-up, a read that the chip ignores returns all ones instead of 0.
