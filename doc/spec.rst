============================
Ocanaridge-EFP specification
============================

Ocanaridge-EFP fires the pusher of a time-of-flight mass spectrometer on an
irregular, nonrepeating sequence of intervals and accumulates the ADC record
that follows each push. Pushes come faster than a record lasts, so up to D
records overlap in every sample. Each push is accumulated into the histogram of
its place in the sequence. Because the intervals are irregular, the other
pushes' records land on different bins in different histograms, and the minimum
of each bin over all histograms removes them. The chip streams that minimum out
as a 1,024-bin spectrum.

The chip is one flat level, ``efp_chip``, in IHP SG13G2. It contains the pad
ring, 2D two-port SRAM macros (``RM_IHPSG13_2P_1024x32_c2_bm_bist``) and the
logic, with a 103 MHz core clock. D is the overlap depth (``OVERLAP_DEPTH``),
which is 5 in this design (see Overlap depth). Sizes are given as formulas in D
with their values at D = 5.

Pins, registers, the SPI frame, the TAP and the stream format are specified in
*Ocanaridge-EFP interface*. Pad positions are in *Ocanaridge-EFP pad map*.


Operation
=========

Sample input
------------

The ADC sends four 10-bit samples per 50 MHz ``adc_clk`` period over 20 pins at
double data rate, 200 MS/s in all. Each edge carries one sample pair, the
earlier sample on ``adc_data[9:0]``. The receiver joins the pair captured on a
rising edge and the pair captured on the following falling edge into one 40-bit
word and writes it, on the next rising edge, into an eight-word asynchronous
FIFO with Gray-coded pointers. The core side presents the first pair of a word
2 to 3 core cycles after that write and the second pair in the cycle after,
one pair per core cycle. The core can therefore take 206 MS/s against the
200 MS/s that arrive, and the FIFO never fills while ``adc_clk`` is at most
half the core clock.

Two lanes condition the pair. The even lane takes the earlier sample and the
odd lane the later one. Each lane subtracts its own baseline, clips at zero and
zeroes anything below the common threshold::

    out = (s > baseline) ? s - baseline : 0
    out = (out < threshold) ? 0 : out

The result is a registered 10-bit unsigned sample. From the lanes on, all
timing inside the core is counted in sample pairs.

Push sequence
-------------

The host programs 2D intervals (``INTERVAL_i``, i from 0 to 2D-1), a frame
count (``FRAMES``), the baselines and the threshold, and writes START. P(0) is
the first pair at the lane outputs in a cycle after the one in which the START
is accepted, and the first pair of push 0. Push k+1 starts at pair P(k+1) =
P(k) + INTERVAL_(k mod 2D).

For push k:

- it is served by slot k mod D,
- it accumulates into histogram h = k mod 2D,
- it covers the 512 pairs from P(k) on, and sample s lands in bin s - 2 P(k),
  which runs from 0 to 1023.

The sequencer raises ``push_trig`` for every push (see Trigger timing). A frame
is one pass through the 2D intervals. After 2D x FRAMES pushes the sequencer
stops firing, waits until the last window has drained through the pipelines
and hands over to readout. Every histogram then holds exactly FRAMES records.

The number of histograms equals the number of intervals, so histogram h always
holds the pushes at place h of the sequence. With any other count a histogram
would mix places, every histogram would see the same overlap pattern, and the
minimum would remove nothing.

The host chooses the intervals. The minimum removes another push's record from
a bin only where at least one histogram has no overlap at that bin, which
irregular, nonrepeating intervals provide. The chip does not check this.

Accumulation
------------

The crossbar keeps one bin counter per slot. Every pair that falls in an active
window is sent to the column of that push's slot, the even sample to the even
macro and the odd sample to the odd macro. Each macro has its own accumulate
pipeline. It reads the word on port A, registers ``A_DOUT`` directly at the
pin, adds the sample with 32-bit saturation and writes the sum back on port B.

The path from the FIFO to the macros is a fixed pipeline with no stall. The
table counts core clock edges from the edge that registers a pair at the FIFO
output.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Edge
   * - lane output register
     - 1
   * - ``push_trig`` register (``trig_q``), for a push that starts on this pair
     - 2
   * - crossbar column outputs, after three registers
     - 4
   * - port A request register
     - 5
   * - macro read (``A_CLK``)
     - 6
   * - ``A_DOUT`` register
     - 7
   * - saturating add
     - 8
   * - port B request register
     - 9
   * - macro write (``B_CLK``)
     - 10

The sequencer compares the pair count with the next push in the cycle the pair
sits at the lane outputs, and its slot information passes two registers to
meet the pair at the crossbar.

Every covered sample costs one read-modify-write even when it is zero, so the
power drawn does not depend on the data. With D pushes covering every pair the
core performs 2D read-modify-writes per cycle.

Readout
-------

Readout starts when the last window has drained. For each bin b from 0 to 1023
it reads the two histograms held by every column (from the even macro for even
b, from the odd macro for odd b), writes zero back to both words on port B, and
passes the running minimum along a registered chain from column 0 to column
D-1. The 32-bit minimum goes to the formatter through a toggle handshake. The
formatter takes the word at the first ``clk_spec`` edge after the request,
which is 1 to 4 core cycles later. It launches the low half on that edge and
the high half on the next, as two 16-bit beats at a quarter of the core clock.

Readout has one bin in flight and takes D + 6 core cycles per bin, because
each bin waits for the macro reads and the D stages of the minimum chain before
the next bin is read. A readout therefore lasts 1,024 (D + 6) + 1 core
cycles, 11,265 cycles (109.4 us) at D = 5. The formatter needs only 8 core
cycles for the two beats of a bin, so readout sets the pace and the stream has
gaps between bins.

Once started, readout always completes all 1,024 bins, and only a reset cuts
it. It leaves every word at zero, so no clear pass is needed before the next
acquisition. BUSY falls when readout has written its last zero.

Clear pass
----------

The macros power up with random contents, and an acquisition that ends early
leaves partial histograms. The clear pass writes zero to every word of every
macro in 512 cycles, port A writing word i and port B word i + 512 in the same
cycle. It runs after each of these events:

- release of ``rst_n``,
- release of the acquisition reset,
- an aborted acquisition,
- the end of a memory BIST run, however it ends,
- leaving test mode, which resets the core (see Resets).

A clear pass that is owed while MBIST runs or while the acquisition path is in
reset waits until they end, and a later event restarts it from the first word.
CLEARING is set from the event until the last write has been issued, two
cycles before that write reaches the macro. START is refused while CLEARING is
set, so a START within about 513 core cycles (5.0 us) after any reset is
refused.


Sizes and margins
=================

Overlap depth
-------------

D was planned at 4 and is accepted from 3 to 5. It is set once, by the
default of ``OVERLAP_DEPTH`` in ``efp_chip``, to the value whose first
synthesis comes nearest to the 31,000 cells that were planned when D was
chosen. The ID register reports it.

The requirements' figures of eight macros, eight intervals, up to four
overlapping records and eight read-modify-writes per cycle are those of
D = 4. Their accepted range of D from 3 to 5, with twice D macros, sets them
at D = 5 to ten macros, ten intervals, five records and ten read-modify-writes
(see the table below). None of the specification's limits counts macros or
intervals.

We synthesized the full chip at each legal depth with Yosys, the SRAM macro as
a black box, mapped to the SG13G2 standard cells. The counts are before scan
insertion, clock tree and repair buffers, and include the 70 pads and the 2D
macros. The area is that of the standard cells alone.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - D
     - Cells
     - Flip-flops
     - Cell area (mm2)
   * - 3
     - 10,358
     - 3,156
     - 0.228
   * - 4
     - 12,362
     - 3,820
     - 0.275
   * - 5
     - 14,548
     - 4,484
     - 0.322

All three are far below 31,000 cells, and D = 5 comes nearest, so we chose
D = 5. No logic was added to reach a size. The specification's planned size
was then corrected to the first synthesis of the flow at D = 5 (about 17,300
cells), with a setting of twice that, 34,600, because synthesis settings alone
move the count by half. Releases 1.0 to 1.3 map 17,204 cells.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Quantity
     - Formula
     - D = 5
   * - push slots, columns
     - D
     - 5
   * - intervals, histograms, pipelines, macros
     - 2D
     - 10
   * - shortest interval (pairs)
     - ceil(512 / D)
     - 103
   * - read-modify-writes per cycle at full overlap
     - 2D
     - 10
   * - readout cycles per bin
     - D + 6
     - 11
   * - clock gates
     - 4D + 2
     - 22
   * - MBIST fail flags
     - 4D
     - 20
   * - macro area (mm2)
     - 2D x 0.2642
     - 2.642

Window and intervals
--------------------

The window is 1,024 bins of one sample each, which is 512 pairs or 5.12 us at
200 MS/s. Intervals are 16-bit counts of pairs. One pair lasts 10 ns at the
nominal ADC clock, so intervals range from the shortest legal value up to
65,535 pairs (655 us).

Counting in pairs makes every push start on an even sample. This is needed
because ``push_trig`` can only mark a core cycle, which carries a whole pair.
A push at an odd sample would fire in the same cycle as one at the even sample
before it, its histogram would sit one bin late, and the minimum would erase
peaks one bin wide.

Shortest interval
-----------------

Pushes k and k+D use the same slot. Their windows must not overlap, which
holds when the D intervals between them add up to at least 512 pairs. The chip
checks the simpler rule that every interval is at least ceil(512 / D) pairs,
which implies the sum rule and needs one comparison per interval. Under this
rule at most D pushes cover any pair. A START with a shorter interval is
refused.

Because 512 is not a multiple of 5, the D intervals between pushes k and k + D
add up to at least 5 x 103 = 515 pairs at D = 5. The windows of one slot are
then at least 3 pairs apart, and never back to back.

Memory organisation
-------------------

Histogram h lives in column c = h mod D. The column has two macros. Macro
m = 2c (north row) holds the even bins and macro m = 2c + 1 (south row) the
odd bins. Bin b of histogram h is the word at address {h >= D, b >> 1}, so
histograms c and c + D share the column in the lower and upper 512 words.

Accesses never collide, for these reasons:

- Push k uses column k mod D, because h mod D = k mod D. The pushes active at
  any time are consecutive and at most D in number, so each has a column of
  its own.
- Every push starts on an even sample, so the even sample of a pair always
  falls in an even bin. The two samples of a pair go to the two different
  macros of the column, and a pair never straddles two pushes of one slot.
- Each macro therefore sees at most one read on port A and one write on port B
  in a cycle. The write trails the read of the same word by the pipeline depth,
  and one push visits each bin once, so the two ports never address the same
  word in one cycle, and no word is read before its previous sum is written.
- Pushes k and k+D share a column but lie in opposite halves of it, because
  their histograms differ by D. Their windows are disjoint, so even back to
  back they address different words.
- Readout, the clear pass and host memory access run only while no
  acquisition is active. MBIST uses the macros' own BIST ports. The macro
  requires ``MEN`` and ``BIST_MEN`` low for one cycle before and after
  ``BIST_EN`` changes, and the controller holds them low for three.

The macro has no conflict handling of its own, so these rules are what keeps
the data correct.

Rate
----

Input is 2 samples per core cycle at most, and at full overlap every sample
costs D read-modify-writes, so the capacity is 2D = 10 read-modify-writes per
core cycle at D = 5. The requirement's two samples and eight read-modify-writes
per core cycle were stated for D = 4.

The throughput is measured by the rate run, which drives ``adc_clk`` at exactly
half the core clock, so that input equals capacity, with every interval at the
shortest legal value. At D = 5 those intervals leave 3 pairs in every 515
covered by four pushes instead of five (see Shortest interval), so the run
can reach at most 10 x 512 / 515 = 9.94 read-modify-writes per cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Minimum
     - Rate run, D = 5
   * - ``samples_per_cycle``
     - 1.99
     - 2.000
   * - ``rmw_per_cycle``
     - 7.96
     - 9.94

Its spectrum must match the reference model, so a lost sample fails the run.
The power workload is a different run, at the nominal clocks.

SRAM read budget
----------------

The SRAM read sets the clock. The budget from ``A_CLK`` to the register that
takes ``A_DOUT``, at the slow corner, is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ns
   * - period at 103 MHz
     - 9.708
   * - clock to data out, datasheet, wc_1d08V_125C, rising
     - 7.48
   * - 5% derate on that delay
     - 0.37
   * - setup uncertainty, 3% of the period
     - 0.29
   * - setup of the scan flip-flop (``sg13g2_sdfrbpq_1``, sharp edges)
     - 0.32
   * - slack before wiring
     - 1.24

The figures are from the macro's datasheet (RM_IHPSG13_2P_1024x32_c2_bm_bist,
Timing Characteristics) and the standard-cell Liberty. The Liberty table gives
7.41 to 7.71 ns over clock slew and load. We expect about 0.6 ns to be lost to
wiring at global route, which leaves about 0.6 ns before the clock lead below.

We therefore register ``A_DOUT`` and ``B_DOUT`` directly at the macro's pin
edge with no logic in between, in the functional and the BIST path alike. The
clock tree makes the macros' clock pins lead the pipeline registers by at least
0.3 ns. The lead takes 0.3 ns from the paths into the macro, which have several
nanoseconds of slack, and helps their hold. The macro's ``DIN`` hold is about
1.0 ns and its ``ADDR`` hold about 0.85 ns at the slow corner, so hold buffers
on the data and address inputs, functional and BIST, are expected.

Core size
---------

The core is a 4:1 rectangle, long side south, sized at 53% utilization counted
as standard cells plus macros over the core area:

- ten macros of 685.49 x 385.37 um take 10 x 0.2642 = 2.642 mm2,
- the standard cells of the first synthesis at D = 5 take 0.322 mm2 (an
  estimate, before scan, clock tree and repair),
- the core is (2.642 + 0.322) / 0.53 = 5.59 mm2, which is 4.73 x 1.18 mm.

The floorplan script repeats this sum from the netlist it places, with every
flip-flop counted at the area of its scan equivalent. We check that it fits:

- The macro rows with 60 um gaps are 5 x 685.49 + 4 x 60 = 3,667 um long and
  leave about 1.06 mm at the row ends. The plan kept it for the west and east
  blocks, and with those placed in the channel it holds repair and clock-tree
  buffers.
- Two macro rows are 771 um high and leave about 410 um for the channel, the
  south routing strip and the halos.
- The south edge has 45 pads of 80 um, 3.6 mm of pad cells along a 4.73 mm
  core edge, so the pads do not set the die width.

Power and IR drop
-----------------

The power workload is full-rate acquisition at the nominal clocks (103 MHz
core, 50 MHz ADC) with D pushes covering every sample. The macros dominate.
The Liberty gives 48.3 pJ per read and 58.9 pJ per write at the typical corner,
so a macro with one read and one write every cycle draws 11.0 mW, and the ten
macros draw 110 mW at full overlap. These figures rest on the typical corner
and are estimates.

The requirement is a static drop under 2% per rail at 1.25 times the worse of
full-rate acquisition and scan shift. Static drop is proportional to current,
so at the power of each activity the limit is 2 / 1.25 = 1.6% per rail, which is
17.3 mV of the 1.08 V slow-corner supply on VDD and on VSS separately. The
chip is a single level, so no share of the budget is set aside for a level
below it. The macros' own grids below Metal5 are not part of the analysis.

We run the static analysis twice, each rail against 1.6%:

- at the power of the full-rate workload,
- with the activity of scan shift on the final netlist.

The second run is needed because the two currents flow in different places.
In shift the macros are deselected and every flip-flop toggles, so the
current is drawn by the logic in the channel and not by the macros, and the
worst drop can sit in another place than in acquisition.


Floorplan
=========

The floorplan follows the data flow from the ADC pads in the south-west,
through the macro rows, to the spectrum pads in the south-east.

- **Macro rows.** The macros stand in two rows of D, facing each other across
  a channel. The north row is unflipped with its pins on its south edge, and
  the south row is mirrored with its pins on its north edge. Column c holds
  macro 2c (north, even bins) above macro 2c + 1 (south, odd bins). Gaps of
  about 60 um between macros, with halos, carry clock, scan and MBIST nets and
  the straps.
- **Channel.** The accumulate pipelines and BIST collars sit in the channel,
  each under its macro's pin edge and bit-sliced with the pins, so that bits i
  of ``DOUT``, ``DIN`` and ``BM`` lie within 20 um of each other.
- **West block.** The plan put the receiver and FIFO in the south-west by the
  ADC pads, the lanes and crossbar at the west mouth of the channel, and the
  sequencer in the north-west next to the ``push_trig`` pad. These units are
  placed in the channel instead (see below), and ``push_trig`` still meets
  its fixed latency from there.
- **East block.** The plan put the end of the readout chain and the formatter
  in the south-east by the spectrum pads, and SPI, registers, TAP and MBIST
  controller in the north-east by their pads. These units are placed in the
  channel as well. The readout's minimum chain runs from column 0 in the west
  to column D-1 in the east and ends at the formatter.
- **South routing strip.** A strip between the south macro row and the core's
  south edge carries the ADC, spectrum and scan nets along the edge to the
  gaps and row ends that lead into the channel. Every
  regional chain starts and ends there, so this strip fills first and is sized
  for those nets.
- **Over the macros.** The macros block Metal1 to Metal4. Metal5 and TopMetal2
  run east-west over them, and the only north-south layer above them is
  TopMetal1, which carries the straps. Every north-south signal between the
  channel and the strips or pads therefore passes through a gap or a row end,
  and the gaps are sized for these nets as well as for the straps.
- **Power.** A core ring and straps on TopMetal1 and TopMetal2 are fed by the
  core supply pads. Metal1 rails feed the cells. Metal5 straps over each macro
  cross its Metal4 ``VDD``, ``VDDARRAY`` and ``VSS`` pins, and ``VDDARRAY`` is
  tied to VDD. Strap width and pitch come from the IR budget. A TopMetal2
  line wider than 5.0 um keeps 5.0 um to any other TopMetal2 beside it over
  a run of more than 50 um (the kit's rule TM2.bR): the straps stay under
  5 um wide, and the ring's two TopMetal2 lines on the north and south sides
  are 8.5 um wide and 5.0 um apart.
- **Routing.** Signals may use Metal1 to TopMetal2. The die adds the pad ring,
  a seal ring and fill.

Placement of the corner blocks
------------------------------

Without constraints the global placer puts the sequencer, receiver, FIFO,
formatter, SPI, registers, TAP and MBIST controller in the channel, next to
the lanes, crossbar, accumulators and readout that they exchange data with,
and leaves both row ends empty. We tried placing them by region instead: the
sequencer in the north-west by ``push_trig``, the receiver and FIFO in the
south-west, the formatter in the south-east, and SPI, registers, TAP and
MBIST controller in the north-east. A second trial also held the lanes and
crossbar at the west mouth of the channel. Both started from the floorplan of
route 7 and were measured after detailed placement with placement parasitics
and ideal clocks at the slow corner. Port figures are the same under the
functional constraints.

.. list-table::
   :header-rows: 1

   * - Placement
     - HPWL (m)
     - WNS (ns)
     - TNS (ns)
     - ``push_trig`` slack (ns)
     - ADC capture, worst (ns)
     - Spectrum bus, worst (ns)
     - Global route overflow
   * - Channel (adopted)
     - 1.88
     - +0.64
     - 0
     - 3.54
     - 2.46
     - 16.30
     - 0
   * - Corner regions
     - 4.27
     - -17.46
     - -1909
     - 4.15
     - 2.50
     - 16.10
     - 58
   * - Corner regions and west mouth
     - 4.81
     - -15.28
     - -2896
     - 4.22
     - 2.50
     - 16.12
     - not run

The regions gain at most 0.68 ns on a port (``push_trig`` in the second
trial), and every port meets its setup constraint either way. Port hold is
not in the table, because the clocks are ideal there. With propagated clocks
the sign-off holds every ADC and spectrum port at the fast corner on the
adopted placement (see *Ocanaridge-EFP integration notes*, ADC and spectrum
buses). They stretch the nets between the corner blocks and
the channel across the core instead. The worst paths run from the readout to
the sequencer and from the FIFO to the lanes, repair adds about 4,900
buffers, and setup fails on about 600 endpoints. We therefore set no regions.
The row ends are left free for repair and clock-tree buffers.

Spare cells
-----------

From release 2.1 the base layers hold groups of spare cells, so that a small
logic fix after masks exist can be made in the metal layers alone. Each group
holds one fixed mix of 20 cells in two abutting rows:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - general logic
   * - ``sg13g2_and2_2``, ``sg13g2_or2_2``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_2``, ``sg13g2_a21oi_1``
     - 1 each
     - general logic
   * - ``sg13g2_buf_4``
     - 1
     - a buffer on a rerouted net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold repair on a rerouted macro input (about 1 ns at the slow corner)
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a register, already on the ``clk_core`` tree
   * - ``sg13g2_tielo``
     - 5
     - hold the 32 data inputs of the group low, 6 or 7 each

The data inputs of every spare, and the flops' ``D``, ``SCE``, ``SCD`` and
``RESET_B``, are held low by the group's own tie cells, and every output is
left open. The flops are sinks of the ``clk_core`` tree like any register, so
they sit at 0 in reset and a fix that needs a clocked flop finds one in place.
The scan stitcher leaves every ``spare_*`` instance out by name, so the chains
stay at eight of 553. The instances are named ``spare_<group>_<cell>``.

The groups are fixed (FIRM and ``dont_touch``) after the macros and boundary
cells and before global placement, so that no repair or buffer removal
touches them. A fix must find a group within 150 um (Manhattan) of any cell of
the design. The channel gets two lines of groups, at a quarter and three
quarters of its 354 um height, over the core's full width, and the south
strip one line, each spaced along x so that the point halfway between two
groups at the region's edge is still within reach. The row ends hold few
cells, but repair puts buffers on long wires there wherever the route runs
(on the trial placement three such buffers lay 160 to 186 um from a grid
that covered only the row ends next to the boundary cells). Every row site
of the row ends outside the lines' reach is therefore covered as well. This
takes 130 groups (64 in the channel, 18 in the
strip and 48 in the row ends), 2,600 cells and about
42,700 um2. The place of each group is listed below, as the lower-left
corner of its outline.

.. include:: spare_groups.rst

Revision ID cells
-----------------

The 4-bit revision comes from four ID cells. Each is a ``sg13g2_tiehi`` and a
``sg13g2_tielo`` placed abutting, with the bit's net joined to one of the two
outputs. A new revision is therefore a change to Metal1, Metal2 and Via1 inside
the pairs, with every base layer kept. The revision is 3 at release 2.1
(bits 0 and 1 on the tie-high, bits 2 and 3 on the tie-low). The pairs sit in
one row next to the TAP's data register (``u_core.u_revision.g_bit[i]``),
are ``dont_touch`` from the floorplan on and fixed after global placement.
IDCODE's version field and the REVISION register read them (see
*Ocanaridge-EFP interface*, Registers).

Decoupling capacitance
----------------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) go in twice, and are
LOCKED when placed, since the kit's LEF makes them CORE SPACER and the ECO
stage removes every unlocked spacer.

* Before global placement, a floor: two abutting ``decap_8`` every 64 sites
  (30.72 um) along each row of the channel between the macros' outer halos,
  staggered by half that pitch from row to row (``decap_floor_<n>``). A
  block that would overlap a spare or boundary cell moves along its row within
  its pitch, or is left out. The floor takes a quarter of the channel's sites,
  3 or 4 blocks in each of a window's 26 rows, so that every 100 um window
  holds at least about 5.1 pF whatever the logic's density there. The placer
  counts the floor as taken (target density 0.60 over the rest). Without the
  floor, release 2.1's first build left only 4.62 pF in the window above the
  south macro row at x = 1925 to 2025 um, where the accumulators and collars
  are densest; a lower target density alone (0.50) freed 2% of that window
  at placement, where 5% was needed.
* Before detailed routing, every free site of the channel band over the
  core's full width and of the south strip, since as fill after routing they
  broke M1.b. One gap of four sites is kept free after every 50 um of
  unbroken decap along a row, for the diodes of the router's antenna repair
  and the cells of the ECO stage, except in a channel window that would then
  hold less than 5.5 pF (the minimum below and 10% for the ECO stage). The
  gaps take plain fill after routing, together with the runs too short for
  a ``decap_4``. The row ends above and below the channel band hold plain
  fill, since they carry almost no logic.

The ECO stage removes, by name, the decap cells under or within 4 um of a
cell that it inserts or resizes, in its row and the rows beside it, and
before each round of the router's antenna diodes those within 4 um of each
gate over the ratio, so that the legalizer finds a site near; its report
counts them. Where the legalizer still moves such a cell more than 40 um
from the place that repair gave it, the stage removes the decap within
20 um of that place, in its row and two rows each side, and legalizes
again (212 cells removed on release 2.1, 102 of them from the floor).

The capacitance of each cell comes from the kit's device models:

.. include:: decap_capacitance.rst

On the final database of release 2.1 the decap is 94,150 ``decap_8``
(22,012 of them in the floor) and 5,600 ``decap_4`` cells, 3.28 nF at the
slow corner (33.77 and 17.07 fF a cell). The
logic outside the macros switches about 294 pF a cycle (release 2.0's 114.41
less 79.13 mW of the macros, at 1.08 V and 103 MHz). If the decap alone
supplied one cycle's charge, the supply would droop by
294 pF x 1.08 V / (294 pF + 3,275 pF) = 89 mV (8.2% of 1.08 V).
The figure is pessimistic, since the pads and the grid deliver part of the
charge within the cycle and the logic that does not switch adds capacitance
of its own. No 100 um by 100 um window of the channel may hold less than
5 pF of decap; on the release 2.1 database the smallest holds 7.36 pF
(the 100 um above the south macro row at x = 1925 to 2025 um, where the accumulators and collars are densest, which held 4.62 pF on the first build) and the mean 15.91 pF. Plain fill may be at most 8% of the
cell-free sites of the band and strip (5.76%). The decap's leakage
(about 0.67 nA a ``decap_8`` at the typical corner) is in the power figure and
in the delta-IDDQ region table. The own placement check
(``scripts/check_spares.py``, part of ``make checks``) measures these figures
on the final database.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - Clock
     - Source
     - ``func``
     - ``mbist``
     - ``shift``
   * - ``clk_core``
     - pad ``clk``
     - 9.708 ns
     - 9.708 ns
     - 40 ns, the only scan clock
   * - ``clk_adc``
     - pad ``adc_clk``
     - 19.416 ns (51.5 MHz, the highest ``adc_clk`` allowed), data on both edges
     - 19.416 ns
     - not defined, the ADC registers run on ``clk_core``
   * - ``clk_tck``
     - pad ``jtag_tck``
     - 50 ns
     - 50 ns
     - 50 ns, TAP not scanned
   * - ``clk_spec``
     - ``clk_core`` divided by 4
     - 38.832 ns
     - 38.832 ns
     - not defined, the spectrum registers run on ``clk_core``
   * - ``clk_spec_out``
     - generated on port ``spec_clk``
     - 38.832 ns
     - 38.832 ns
     - not defined

``clk_core``, ``clk_adc`` and ``clk_tck`` are asynchronous to each other.
``clk_spec`` is synchronous to ``clk_core``. It is the registered top bit of a
2-bit counter, with 50% duty, and is forwarded unchanged on ``spec_clk``.
Setup uncertainty is 3% of each clock's period and hold uncertainty 50 ps, with
5% on-chip variation. Timing is closed at the slow corner (1.08 V, 125 C) for
setup and hold, and at the fast corner for hold. Each mode has its own
constraint file arranged by clock and interface. The ``mbist`` mode times the
collars and the macros' BIST pins at the functional clock. The ``bscan`` mode
defines every clock as ``func`` does, holds EXTEST on and times the pins
against ``jtag_tck`` (see Boundary-scan pin timing).

The falling-edge ADC capture registers are rising-edge registers on an inverted
``adc_clk``. In test mode three clock multiplexers (``u_clk_adc_mux``,
``u_clk_adc_fall_mux``, ``u_clk_spec_mux``) switch the ADC, falling-edge and
divided domains to ``clk_core``. Every scanned register then runs on the rising
edge of one clock.

Clock domain crossings:

- ADC to core through the FIFO, with two-stage synchronizers on the Gray
  pointers.
- SPI pins into the core through two-stage synchronizers, the SPI being
  oversampled.
- TAP to core for RUN and SCAN_MODE, and core to TAP for the MBIST status,
  through two-stage synchronizers. The fail flags are stable once DONE is set.
- Readout to formatter through a toggle handshake, which keeps the word stable
  until the formatter has taken it.

Clock gates (``sg13g2_slgcp_1`` behind a wrapper, with the scan enable as test
enable) sit at every pipeline and every collar, at the readout and at the MBIST
controller. Each gate is open while a request for its unit arrives or is still
in flight, so the pipelines run during acquisition, readout, the clear pass
and a host memory access, and the collars and controller during an MBIST run.
The macros themselves stay on the free-running clock.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 34 30 22

   * - Reset
     - Clears
     - Leaves alone
     - Minimum length
   * - ``rst_n``
     - every register on ``clk_core``, ``clk_adc`` and ``clk_spec``, that is
       registers, SPI, acquisition path, MBIST controller and collars, clock
       divider
     - TAP (state, instruction, SCAN_MODE, RUN), SRAM contents
     - 80 ns low with all clocks running
   * - ACQ_RESET
     - receiver, FIFO on both sides, lanes, sequencer, crossbar, pipelines,
       readout, formatter
     - registers, SPI, MBIST, TAP, clock divider
     - 8 core cycles
   * - ``jtag_trst_n``
     - TAP
     - everything else, apart from the effects of clearing RUN and SCAN_MODE
     - 50 ns low

Every reset asserts asynchronously. ``rst_n`` and ACQ_RESET are released
through a two-flop reset synchronizer in each domain (``u_rst_sync_core``,
``u_rst_sync_acq``, ``u_rst_sync_adc``, ``u_rst_sync_spec``).

**rst_n alone.** The core returns to its reset state and a clear pass follows
the release. The TAP is not reset, because IEEE 1149.1 does not allow a system
reset to initialize it, and a board's scan chain through this TAP keeps
shifting. SCAN_MODE and RUN therefore survive ``rst_n``. If RUN is 1 when the
core leaves reset, the core sees RUN rise and starts a new MBIST run. The
``spec_clk`` output stops low while ``rst_n`` is low. The minimum length of
80 ns is four ``adc_clk`` periods, more than eight core cycles and two
``clk_spec`` periods. It lets every domain's synchronizers and both sides of
the FIFO and of the readout handshake settle in reset together before any of
them is released.

**Acquisition reset alone.** ACQ_RESET is a register bit, combined with
``rst_n`` at the asynchronous input of the acquisition reset synchronizers in
the core, ADC and spectrum domains. While it is 1 the acquisition path is held
in reset and STATUS.ACQ_IN_RESET is 1. An acquisition in progress is lost
without setting ABORTED, ``push_trig`` goes low at once even in the middle of
a pulse, and a spectrum being sent stops short. PUSH_COUNT returns to 0. A
clear pass follows the release. The minimum of 8 core cycles (77.7 ns) covers
two ``clk_spec`` periods and more than three ``adc_clk`` periods. Two SPI
writes are always further apart than that. In test mode ACQ_RESET is blocked.

**jtag_trst_n alone.** The TAP goes to Test-Logic-Reset at once, with no
release synchronizer, which clears the instruction to IDCODE and clears
SCAN_MODE and RUN. A running MBIST then stops and a clear pass follows. If
SCAN_MODE was set, the chip leaves test mode as below. Boards hold
``jtag_trst_n`` low in normal use. The pad has no pull-down, so the pin must be
driven. The host keeps ``jtag_tms`` high for the first rising ``jtag_tck``
edge after release, so that a release close to that edge cannot move the TAP
out of Test-Logic-Reset. The minimum of 50 ns is one TCK period.

**Leaving test mode.** The two flops of every reset synchronizer are cleared
while test mode is set, and release two clock edges of their own domain after
test mode ends. Leaving test mode, by an update of SCAN_MODE, by
Test-Logic-Reset or by ``jtag_trst_n``, therefore resets the whole core except
the TAP, and a clear pass follows. The registers and the sequencer never keep
a scan pattern into functional mode. The synchronizer flops are not scanned.
Entering test mode applies no reset, and the core state is left to the tester's
first load.

**No transfer in reset.** No port accepts a transfer while the logic behind it
is in reset:

- ADC words are dropped while the acquisition path is in reset. After release
  the receiver marks no word valid until it has captured one whole rising and
  falling pair, so the first word is written on the second rising edge of
  ``adc_clk`` after release.
- An SPI frame is either performed in full or ignored. A frame whose
  ``spi_cs_n`` falls while ``rst_n`` is low is ignored, and so is any frame that
  overlaps an ``rst_n`` pulse. A frame that starts within 100 ns after
  ``rst_n`` rises may be either. START and memory access are refused while the
  acquisition path is in reset.
- The TAP ignores ``jtag_tck`` while ``jtag_trst_n`` is low.
- ``push_trig`` and ``spec_valid`` are low while their domains are in reset.

The testbench applies each reset at its minimum length, alone and together,
from a random start state and in mid-traffic, and makes an access in the
first cycle after each reset ends. The pulses are swept across the transfers
between clocks:

- the ADC word into the FIFO, with ``rst_n`` and ACQ_RESET meeting every read
  pointer,
- the start of MBIST from the TAP, with ``jtag_trst_n`` in each cycle of the
  crossing,
- the readout handshake to the formatter, with ``rst_n`` and ACQ_RESET in
  each of the D + 6 core cycles of a bin period from two cycles before a
  request, at each of the four formatter lags,
- the SPI frame, with ``rst_n`` in each SCLK cycle of a write frame and of a
  read frame.

ACQ_RESET is made by two SPI writes, so its shortest pulse is two
back-to-back frames (about 4.2 us), far longer than its 8-cycle minimum. A later
cycle of one bin is an earlier cycle of the next, whose lag is one more, so
the 4 (D + 6) steps of the handshake sweep meet every combination of core
cycle and formatter lag.

In zero-delay RTL simulation a request made on a core edge that is also a
``clk_spec`` edge is taken on that same edge, because ``clk_spec`` comes from
a register and changes after the request. The constraints time that edge as a
hold check, so in the chip the request is taken one ``clk_spec`` period later.
The RTL bench therefore sees a formatter lag of 0 to 3 core cycles where the
chip has 1 to 4. The handshake waits for the acknowledge, so only the place
of the gaps in the stream differs. The workload run of the final netlist with
SDF delays passes its bench, but the reset sweeps were not run with delays.


Trigger timing
==============

``push_trig`` is driven directly by the sequencer's register ``trig_q``, which
is placed in the channel with the sequencer. Its path from the clock pad to
the ``push_trig`` pad is held to one core period by a port budget of the
sign-off. It rises 1 core cycle after the cycle in which the
sequencer matches the push's first pair at the lane outputs, within the three
cycles that the requirement allows, and the latency is the same for every
push. The shortest interval is far longer than the pulse, so pulses never
merge.

The pair that becomes bin 0 passes the receiver, the FIFO and the lane before
the trigger leaves. The offset below runs from the ``adc_clk`` edge that
captures the bin-0 pair to the rising edge of ``push_trig``. The testbench
measures it on every push, in zero-delay simulation before pad and board
delays. The table gives the range over the bench runs that fire pushes at the
nominal clocks (every run but rate and reset_core) in the sign-off's bench
check of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Bin-0 pair
     - Captured on
     - Offset (core cycles)
   * - first pair of a word
     - rising edge
     - 6.06 to 7.06
   * - second pair of a word
     - falling edge
     - 6.03 to 7.03

The fixed part is the latency of the receiver, the FIFO and the lane (see
Sample input). The second pair of a word is captured half an ``adc_clk``
period after the first and leaves the FIFO one core cycle after it, so its
offset is shorter by 0.03 cycle at the nominal clocks. The varying part comes
from the FIFO's pointer synchronization and spans one core cycle (9.708 ns),
about one pair, for pushes on the same pair of a word. Over all pushes the
spread is 1.03 core cycles. With ``adc_clk`` locked at exactly half the core
clock, as in the rate run, every push has the same offset.

The host subtracts the fixed offset from flight times. The one-cycle spread
widens every peak by up to one pair and cannot be removed, because the ADC and
core clocks are asynchronous. The testbench fails a run in which the offsets of
either kind of pair spread over more than one core cycle.


Refusals and special cases
==========================

Starting
--------

A START is accepted only when all of the following hold:

- BUSY is 0 (no acquisition or readout in progress),
- no clear pass is running or owed (CLEARING is 0),
- no MBIST run is active,
- the acquisition path is out of reset,
- FRAMES is not 0,
- every interval is at least ceil(512 / D) pairs.

Otherwise it is refused and START_REFUSED is set. INTERVAL_SHORT is also set
when any interval is below the minimum, whatever else refused the start. The
chip is ready for a START when STATUS bits 0 to 4 all read 0. BUSY stays set
from the accepted start until readout has written its last zero. A START
during readout would otherwise send new samples into words not yet read and
make both ports of the same macros serve two jobs.

Writes to ``INTERVAL_i``, FRAMES, BASELINE and THRESHOLD while BUSY is set are
ignored and set WRITE_IGNORED, so the settings stay fixed through an
acquisition and its readout.

Ending early
------------

- **ABORT while acquiring** (BUSY set, readout not started). The sequencer
  fires no further push, and a ``push_trig`` pulse already high completes its
  full width. The acquisition is dropped, BUSY falls, ABORTED is set and a clear
  pass runs. No spectrum is sent.
- **ABORT in any other state** has no effect and sets no flag. In particular
  it does not cut a readout.
- **MBIST requested while acquiring.** MBIST takes the memories at once and
  the acquisition ends as for ABORT, with ABORTED set.
- **MBIST requested during readout.** The march waits until readout has
  written its last zero, so the spectrum is always complete. MBIST_ACTIVE rises
  when the request reaches the controller and stays set through the wait, and
  CLEARING is set as well because a clear pass is owed after the run. Starts are
  refused from the request on.
- **MBIST requested during a clear pass.** The run starts at once, and the
  clear pass runs again from the first word after MBIST.
- **ADC stops during an acquisition.** The sequencer counts pairs, not time,
  so it waits with BUSY set until pairs arrive again. Only ABORT or a reset
  ends such an acquisition.

Overflow and saturation
-----------------------

- **FIFO full.** A word that finds the FIFO full is dropped and FIFO_OVERFLOW
  is set. The acquisition goes on, but the four samples are missing from the
  pair count, so later pushes and bins shift by two pairs against real time
  and that spectrum is not valid. This happens only when ``adc_clk`` exceeds
  half the core clock.
- **Saturation.** An add that would exceed 0xFFFFFFFF leaves the word at
  0xFFFFFFFF and sets SATURATED. A full-scale sample adds 1,023 per record, so
  saturation needs more than 4.2 million frames. Tests reach it by preloading
  words near the maximum through MEM_ADDR and MEM_DATA. The minimum in readout
  is then taken over the saturated values as they are.


Test
====

Test mode
---------

Test mode is the SCAN_MODE bit of the TAP. While it is set:

- The internal scan enable is ``scan_en`` AND test mode, from a kit AND cell
  that is kept through synthesis. Outside test mode the pad has no effect.
- Every scanned register runs on the rising edge of ``clk_core`` from the
  ``clk`` pad.
- Every macro is deselected (``MEN`` and ``BIST_MEN`` forced low), so that
  after a load with the clock stopped the die is quiescent.
- Every reset synchronizer passes ``rst_n`` straight through and ACQ_RESET is
  blocked, so that no flip-flop on a chain can reset others during shift. The
  tester holds ``rst_n`` high while shifting.
- ``adc_data[7:0]`` are the scan inputs and ``spec_data[7:0]`` the scan
  outputs of chains 0 to 7.

``push_trig`` is driven by a scanned register and toggles during shift. Test
mode is meant for the tester only, and boards cannot reach it while they hold
``jtag_trst_n`` low.

The test clock multiplexers are plain kit multiplexers, so changing SCAN_MODE
while the clocks run can glitch ``clk_adc`` and ``clk_spec``. The tester must
stop ``clk`` and ``adc_clk`` before it sets SCAN_MODE. Leaving test mode needs
no such care, because it resets the core (see Resets).

Scan
----

- Eight chains, ordered by placement, with lengths within 2% of each other.
  The flip-flops of each chain have a bounding box smaller than a quarter of
  the core.
- Shift runs at 25 MHz on ``clk_core``.
- A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes from the
  clock tree of one functional domain to another (``clk_core``, ``clk_adc``,
  ``clk_spec``). The rising and falling ADC trees are one domain, joined
  without a latch, and shift mode times their links for hold. In test mode
  every tree carries the rising edge of ``clk_core``, so each latch holds for
  the usual half cycle and none sits between opposite edges.
- The TAP and the reset synchronizer flops (``u_*rst_sync*``) are not scanned.
  No chain ends on the first stage of a synchronizer.
- A scan shift simulation through every chain on the final netlist, with
  patterns that toggle every flip-flop, shows each chain's length and order.

Delta-IDDQ
----------

The customer's program measures IDDQ after each load and compares the
readings. It loads one chain with a new pattern and reloads the other seven
unchanged, so only that chain's region switches. Because each chain is
confined to one region, a leakage fault shows up as a step in one region's
reading. We report the estimated leakage of each chain's region.

Memory BIST
-----------

The controller runs March C- on port A of every macro in parallel, then on
port B::

    {w0} up(r0, w1) up(r1, w0) down(r0, w1) down(r1, w0) {r0}

Each port takes 10 x 1,024 = 10,240 operations, so the march takes 20,480
cycles. With 14 cycles before the march and 4 after it, a run takes 20,498
core cycles (199 us) from the rise of RUN at the output of its synchronizer to
DONE, when the datapath is idle. A request that aborts an acquisition adds 13
cycles, and one made during readout waits for readout to end. The requirement
is under 40,000 cycles. The march uses solid data backgrounds (all zeros and
all ones) only.

A fall of RUN stops the run only while the march still has operations to
issue. The run completes when RUN stays high at the controller for at least
20,494 core cycles after its rise, which covers the 14 cycles before the march
and the march itself. A fall that arrives sooner stops the run before its last
read, and DONE stays 0. A later fall lets the run finish. Both edges of RUN
pass the same two-flop synchronizer, so the length seen by the controller
equals the time between the two updates of RUN to within one core cycle.

- The controller broadcasts to a collar at each macro, which registers the
  broadcast once, drives the macro's BIST pins and compares the registered
  ``DOUT`` with the expected word.
- The BIST clock pins share the functional clock net, and ``BIST_EN`` selects
  the BIST pins.
- A fail flag per macro and port is sticky and is cleared when the next run
  starts.
- ACTIVE falls 16 core cycles after DONE rises. The two reach the TAP through
  separate synchronizers, and the gap keeps a poll from reading both at 0 at
  the end of a run.
- The run is started and read through the TAP (see *Ocanaridge-EFP interface*,
  TAP).
- Macros are deselected in test mode, so a run with SCAN_MODE set sets every
  fail flag and is not a valid test.

On the final netlist the run must pass, and must flag a fault injected into
one macro's model on the right macro and port.

Boundary-scan pin timing
------------------------

The boundary-scan register runs on ``jtag_tck``, at up to 20 MHz (50 ns), with
the other devices of the board's chain. Every cell captures on the rising edge.
Every update flop, and with it every output pin under EXTEST, changes on the
falling edge. The devices at the other end of each board net follow the same
rule, so every pin has half a TCK period from the edge that drives it to the
edge that captures it. Of that half period, 10 ns go to the other device's
clock-to-output, its setup and the board, as for the probe on ``jtag_tdi`` and
``jtag_tdo``, and 1.5 ns to the uncertainty of ``jtag_tck``. The remaining
13.5 ns belong to the chip. On an output they cover the TCK branch, the update
flop, the boundary multiplexer and the pad, and on an input the pad, the tap
buffer and the capture flop's setup.

The budgets count at the pins, against ``jtag_tck`` at its own pin. The
``bscan`` mode closes them with test mode off and EXTEST on. The input cells
capture the same way under SAMPLE/PRELOAD, so the mode times that instruction
as well.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Instruction
     - Pins
     - Budget at the pins
   * - EXTEST
     - ``spec_data[15:0]``, ``spec_valid``, ``spec_clk``, ``push_trig``,
       ``spi_miso`` and its enable
     - change after falling ``jtag_tck`` and are valid 10 ns before the next
       rising edge (output delay 10 ns max, 0 ns min, rising edge)
   * - EXTEST and SAMPLE/PRELOAD
     - ``adc_data[19:0]``, ``rst_n``, ``scan_en``, ``spi_cs_n``, ``spi_sclk``,
       ``spi_mosi``
     - may change from falling ``jtag_tck`` on, and are stable from 10 ns after
       it until the next rising edge (input delay 10 ns max, 0 ns min, falling
       edge)
   * - EXTEST and SAMPLE/PRELOAD
     - ``clk``, ``adc_clk``
     - the same, held as at most 13.5 ns from the pin to the capture flop,
       because these pins carry their clocks in the ``bscan`` mode
   * - SAMPLE/PRELOAD while the chip runs
     - every input pin, and the core's value ahead of each output cell
     - none, because the value is a snapshot (see *Ocanaridge-EFP
       interface*, Boundary-scan register). Each path is bounded to 25 ns from
       the pin, input delay included, or to 9.708 ns from the core register.

An output's hold margin is half a TCK period, since it changes only on the
falling edge. The same holds for the inputs, which the other devices drive on
the falling edge.

Under EXTEST the input pins still reach the core, which runs on its own clocks
and takes them with no fixed phase. Those paths are bounded to 25 ns from the
pin, including the 10 ns drive, with no hold check. In the other modes the
pins reach their cells with their functional or tester input delays, the
largest being the tester's 15 ns in ``shift``, so the same 25 ns bound from
the pin applies there. These bounds replace no pin budget and only keep the
paths from the pins short.
