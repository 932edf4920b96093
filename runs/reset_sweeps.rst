Reset sweeps across the readout handshake and SPI frames
========================================================

The bench swept resets across the ADC word crossing and the MBIST start
crossing, but met the readout handshake to the formatter and the SPI frame
with one reset each. The runs ``reset_core`` and ``reset_acq`` now add:

- ``rst_n`` (80 ns) in every core cycle of one bin period, from two cycles
  before the request, in each of the four formatter lags, in ``reset_core``
  (44 steps, see below; the first version had 16), phases "rst_n in cycle N
  of the handshake of bin B, formatter edge at request + L",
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

Result of the first version
---------------------------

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

Bad inputs of the first version
-------------------------------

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

Every cycle in every lag
------------------------

The first version stepped from cycle -2 to cycle 13 of a bin's handshake and
changed the lag every four steps. We had counted 54 combinations of cycle and
lag (12 to 15 cycles up to the end of both beats for lags 1 to 4), but that
count repeats states. Readout requests a bin every D + 6 = 11 core cycles and
``clk_spec`` has a period of 4, so the readout's place in its bin and the
``spec_clk`` phase repeat together every 44 cycles. Cycle 11 + n of bin b is
cycle n of bin b + 1, whose lag is one cycle more (lag 4 becomes lag 1). The
states that exist are therefore the 11 cycles of one bin period in each of the
four lags, 44 in all. The first version met 13 of them, because its steps at
cycles 9 to 13 were cycles -2 to 2 of the next bin, and three of those it had
already met.

Both sweeps now take 4 (D + 6) = 44 steps, cycles -2 to 8 at lag 1 and then
the same at lags 2, 3 and 4. Each step picks the first usable bin with the lag
that it needs, at most three bins later, so no step is spent on a repeat.
Every check of the step is kept. The bench records the cycle and lag of each
step, prints them, and fails the run unless all 44 were met::

   4647486.5 ns: rst_n in cycle 3 of the handshake of bin 6, formatter edge at request + 1
   7055017.6 ns: rst_n met all 44 combinations of handshake cycle and formatter lag
   6460635.6 ns: ACQ_RESET met all 44 combinations of handshake cycle and formatter lag

Cycle 3 at lag 1 is one that the first version never met. The two count
lines are printed in every gatesim run as well.

The bench places the request from the beats, taking the formatter's edge to
come 1 to 4 cycles after it, as the specification's Readout section states. A
probe in a scratch copy of the bench (not kept, since it reads
``u_readout.ro_req_q`` and ``u_formatter.fmt_ack`` inside the chip) showed
that in the RTL simulation ``ro_req_q`` toggles one cycle after the request
that the bench places, and ``fmt_ack`` follows 0 to 3 cycles later. Where the
bench's lag is 1, the formatter takes the request on the same edge that
launches it, which zero-delay simulation allows. The bench thus places the
request one cycle before ``ro_req_q`` toggles, and its cycle numbers are one
higher than they would be counted from ``ro_req_q``. The sweep covers every
cycle of the period in every phase, so its reach does not depend on this. The
gate netlists were not probed.

Runs
----

``signoff run signoff/efp_chip.toml --only bench,gatesim,mutants,coverage -j 3``
with the netlists of a clean build of commit 04e1901 (``-D results``), which
have release 1.4's hashes, on the committed
bench (before) and on the new one (after), each in its own output folder on
the same machine, which is not the one that gave the first version's times
above, so the two sets of times differ. The RTL wall times in the first row come from
``--only bench`` runs, which have the machine to themselves.

.. list-table::
   :header-rows: 1

   * - check or run
     - before
     - after
   * - ``reset_core``, RTL alone
     - 3.1 s, ends at 5.53 ms
     - 3.9 s, ends at 7.27 ms
   * - ``reset_acq``, RTL alone
     - 2.6 s, ends at 4.79 ms
     - 3.2 s, ends at 6.62 ms
   * - all RTL runs together, alone
     - 12.1 s
     - 13.8 s
   * - ``reset_core``, synthesized netlist, four starts
     - 5.9 to 9.1 s
     - 9.3 to 11.4 s
   * - ``reset_core``, final netlist, four starts
     - 29.5 to 38.3 s
     - 46.4 to 50.3 s
   * - ``reset_acq``, synthesized netlist, four starts
     - 5.5 to 8.4 s
     - 9.1 to 10.5 s
   * - ``reset_acq``, final netlist, four starts
     - 25.5 to 32.3 s
     - 40.5 to 44.1 s
   * - bench
     - 16 of 16, 282 s
     - 16 of 16, 267 s
   * - gatesim
     - 22 of 22, 527 s
     - 22 of 22, 584 s
   * - mutants
     - 26 of 30 and 20 of 20, survivors 3, 8, 20, 21
     - the same, with the same survivors
   * - coverage
     - 98.9% of lines (821 of 830), 98.0% of branches (346 of 353)
     - the same
   * - whole run
     - 12 min 21 s
     - 13 min 27 s

Each step costs about 62 us of simulated time with ``rst_n`` and 66 us with
ACQ_RESET, most of it in the SPI frames of the checks. The 28 added steps take
``reset_core`` to 7.27 ms against its watchdog of 9 ms and ``reset_acq`` to
6.62 ms against 8 ms. The bench check's 267 s against 282 s reflects the load
of the parallel checks and is not a gain.

Bad inputs
----------

Each copy was run with ``--only bench`` in its own folder. No run other than
the two sweeps failed on either copy.

- The formatter's ``high_pending_q`` left out of its reset. Each sweep fails
  at 16 steps, the four cycles of every lag in which the high half is pending
  (cycles L to L + 3 for ``rst_n``, one cycle earlier for ACQ_RESET, which
  acts on the edge that ends its cycle). By the mapping above the first
  version met 7 of these 16 combinations::

      ERROR: spec_valid rose after a reset cut the spectrum (rst_n in cycle 1 of
      the handshake of bin 6, formatter edge at request + 1, 4523225.2 ns)
      ERROR: spec_valid rose after a reset cut the spectrum (rst_n in cycle 3 of
      the handshake of bin 6, formatter edge at request + 1, 4647594.4 ns)
      ERROR: spec_valid rose after a reset cut the spectrum (ACQ_RESET in cycle 6
      of the handshake of bin 44, formatter edge at request + 4, 6296051.6 ns)
      BENCH FAIL 16 errors, first: spec_valid rose after a reset cut the spectrum

- The bench's bin choice made to ignore the lag, which tests the new count::

      ERROR: rst_n met 18 of the 44 combinations of handshake cycle and
      formatter lag (rst_n in cycle 8 of the handshake of bin 6, formatter edge
      at request + 2, 7048134.7 ns)
      ERROR: ACQ_RESET met 36 of the 44 combinations of handshake cycle and
      formatter lag (ACQ_RESET in cycle 8 of the handshake of bin 44, formatter
      edge at request + 1, 6454141.0 ns)

The SPI copies above were not run again.

Not covered
-----------

- ACQ_RESET, made by two SPI writes, is never shorter than about 4.2 us,
  against its minimum of 8 core cycles.
- The step count assumes that D + 6 is odd, as at D = 5, so that every lag
  occurs. At D = 4 only two lags would occur and the sweep would fail its own
  count.
- The cycle numbers rest on the bench's placement of the request, which in
  the RTL probe falls one cycle before ``ro_req_q`` toggles. On which edge the
  formatter takes the request in the gate simulations was not looked at.
- The sweep does not choose whether the bin that it cuts is even or odd,
  which follows from the lag and the request's place in each acquisition.
- STATUS is not read during an ACQ_RESET pulse, since the read would lengthen
  it.
- The FRAMES check fails only when a write is performed after the release,
  because ``rst_n`` resets the register in any case. The ``spi_miso`` check is
  the sharper of the two.
- With the pull-up, a read that the chip ignores returns all ones instead of 0.
