Routes 7 and 8, closure of route 5's open items
================================================

Route 8 is the flow of commit c471a3d (unchanged up to b252ae2), built by
``make final`` from synthesis on. Route 7 was the flow of commit 4263729,
before three later fixes (scan inputs on clk_adc, the pin access order and
the ECO stage), with an earlier draft of the fill script; it ran up to the
final database. Both keep the outline of RTL freeze, a core of
4812.96 x 1205.82 um in a die of 5538.72 x 1931.58 um.

Changes against route 5
-----------------------

- The sequencer's frame count steps one cycle after the last push of a
  sequence (commit 5d38f72). On route 6 the push decision reached the 32-bit
  decrement through 18 levels and missed setup by 0.367 ns.
- After the tree, each clock gate's branch is balanced against the
  free-running registers (commit c518f45, ``reports/4_gated_branches.rpt``).
  Four late gates were moved up the tree (the readout's by 0.75 ns) and the
  early collar and MBIST gates got buffers in front of their clock pins.
- The first flop of each scan chain on clk_core takes its ADC pad's own net
  through a buffer, off the pad's hold delay cells (commits c518f45 and
  19abfd6).
- TopMetal2 core straps are 4.8 um wide (commit b70fd99).
- The own Metal1 and Metal5 fill keeps 0.5 um to all other fill, and the
  GDS is written without dates (commit 4565984).
- Pin access is built again at the end of global routing (commit f3d27a8).
- An ECO stage runs on the routed database (commit c471a3d).

Results
-------

Sign-off timing (``signoff run signoff/efp_chip.toml --only timing``) on
each final database, setup at the slow corner and hold at the worst corner,
and the flow's own reports:

.. list-table::
   :header-rows: 1

   * - figure
     - route 5
     - route 7
     - route 8
   * - worst setup, every mode and corner (ns)
     - +0.029
     - +0.747
     - +0.660
   * - worst hold (ns)
     - +0.045
     - -0.878
     - +0.050
   * - hold buffers after the tree
     - 225
     - 39
     - 39
   * - core pins over the slew limit, slow corner
     - 0
     - 16
     - 0
   * - antenna nets after detailed routing
     - 0
     - 1
     - 0
   * - clk_core insertion, slow corner (ns)
     - 1.988 to 3.921
     - not measured
     - 1.986 to 3.449

Route 7 missed hold by 0.878 ns at the slow corner in func and mbist, from
``adc_data[3]`` into ``u_core.u_fifo.memory[0][19]/SCD``. Chain 3 starts at
a FIFO flop on clk_adc, whose scan data pin the functional modes time
against the pad, and the scan input step had taken it off the pad's delay
cells. Route 8 moves only first flops on clk_core (7 of 8). Route 7 also
left 16 core pins over the 1 ns slew limit at the slow corner (worst 1.235 ns
on ``_16924_/Y``) and one net over the antenna ratio (223 against 200). On
route 8 the ECO stage found 8 slew misses on the extracted database and
cleared them::

    figure                       before      after
    setup_slow                   0.3012     0.3012
    hold_slow                    0.1314     0.1322
    slew_slow                         8          0
    hold_fast                    0.0509     0.0503
    Cells inserted 6, resized 9, moved 0, removed 0
    Nets rerouted 47, antenna rounds 0, antenna nets 0
    Routing violations 0 before, 0 after

The ECO stage's setup figure is the flow SDC's, in which test mode is free
and the ADC capture registers also see clk_core; sign-off's modes hold test
mode and give +0.660 ns.

Worst setup paths
-----------------

The ten worst distinct paths of the sign-off reports, every mode, slow
corner.

Route 5::

    0.029 func  path delay  adc_data[1] -> u_core.g_bank[3].u_sram.b_dout_q[0]
    0.493 func  path delay  adc_data[4] -> u_core.g_bank[5].u_sram.a_dout_q[11]
    0.515 func  clk_core    u_core.u_sequencer.state_q[2] -> u_core.u_sequencer.frames_left_q[21]
    0.533 func  clk_core    u_core.u_sequencer.state_q[2] -> u_core.u_sequencer.frames_left_q[28]
    0.534 func  clk_core    u_core.u_sequencer.state_q[2] -> u_core.u_sequencer.frames_left_q[23]
    0.593 func  clk_core    u_core.u_sequencer.state_q[2] -> u_core.u_sequencer.frames_left_q[18]
    0.603 func  clk_core    u_core.u_sequencer.state_q[2] -> u_core.u_sequencer.frames_left_q[17]
    0.949 shift clk_core    clk -> spec_clk
    1.050 func  path delay  adc_data[5] -> u_core.g_bank[7].u_accum.b_din[14]
    1.166 func  path delay  adc_data[6] -> u_core.g_bank[7].u_sram.b_dout_q[14]

Route 8::

    0.660 func  clk_core    u_core.u_readout.bin_q[0] -> u_core.u_readout.running_q[1][21]
    0.687 func  clk_core    u_core.u_readout.bin_q[0] -> u_core.u_readout.running_q[1][22]
    0.687 func  clk_core    u_core.u_readout.bin_q[0] -> u_core.u_readout.running_q[1][23]
    0.691 func  clk_core    u_core.u_readout.bin_q[0] -> u_core.u_readout.running_q[1][25]
    0.700 func  clk_core    u_core.u_readout.bin_q[0] -> u_core.u_readout.running_q[1][27]
    0.905 shift clk_core    clk -> spec_clk
    1.715 shift path delay  u_core.u_spi.spi_miso_oe -> spi_miso
    2.044 func  clk_spec    u_core.u_readout.ro_data[29] -> u_core.u_formatter.high_half_q[13]
    2.053 func  path delay  adc_data[6] -> u_core.g_bank[7].u_sram.b_dout_q[14]
    2.117 func  clk_spec    u_core.u_readout.ro_req -> u_core.u_formatter.spec_data[13]

No path lies within 0.15 ns of its limit. The sequencer paths left the list
with the RTL change, and the scan input paths with the buffer off the pads'
delay cells.

Clock branches
--------------

``scripts/clock_report.tcl`` on route 8, slow corner (``make checks``):

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - min (ns)
     - mean (ns)
     - max (ns)
   * - free register tree
     - 869
     - 2.771
     - 2.930
     - 2.991
   * - free macro clock pins (the 0.3 ns lead)
     - 40
     - 1.986
     - 2.108
     - 2.371
   * - readout gate
     - 235
     - 2.857
     - 2.942
     - 3.290
   * - MBIST gate
     - 45
     - 2.909
     - 2.913
     - 2.916
   * - accumulator gates
     - 1,951
     - 2.769
     - 2.930
     - 3.392
   * - collar gates
     - 281
     - 2.662
     - 2.855
     - 3.064
   * - registers behind SRAM lead buffers
     - 260
     - 2.877
     - 3.364
     - 3.449

On route 5 the readout branch ran from 3.605 to 3.921 ns and the collars
from 2.494 to 2.790 ns. The rest of the spread comes from the SRAM lead
buffers, which hold a bank's pipeline registers at least 0.35 ns after its
macro. Bank 5's accumulator branch reaches its registers at 3.377 ns, 0.45 ns
after the free tree: the path from its gate runs through five lead buffers
(``sram_lead_buf_0`` to ``_4``, 0.47 ns at the slow corner), since bank 5's
macro clock comes late among the ten. The balancing step runs before the lead
step and does not see them. It costs no timing check on route 8; moving the
late macro clocks up the tree instead of delaying their registers is left
open.

Supplies after the ECO
----------------------

The first sign-off of route 8 failed grid and ir: 418 cells had no supply
net. They were the SRAM lead buffers, the ADC skew and spectrum hold delay
cells, the gate branch buffers and the scan input buffers, which the ECO
marks dont_touch during repair, and ``global_connect`` passes over such
cells. The ECO now takes the marks off after repair and stops with FLW-0985
if any cell is left with a supply pin on no net. On the first route 8
database that count gave 418 and stopped the stage. The ECO was run again on
route 8 (commit b88fd55) with no such cell and the same repair (8 slew misses
cleared, 9 cells resized, 6 inserted), and that database is the one that the
release run rebuilt.

Repeatability
-------------

Route 5's clean-checkout rebuild differed from route 5 in two files. The
global-route database numbered the pin access classes of the antenna diodes,
whose master first appears in that step, in memory order; the step now builds
pin access again at its end (commit f3d27a8). The GDS carried KLayout's write
time in every library and cell record; it is now written with zero dates
(commit 4565984).

Four builds of the same flow inputs were then compared by MD5 of their
results: the development build of route 8 and clean checkouts of b88fd55,
cffc960 and 5f9d12b (release 1.0), each of the last three built from an empty
folder by ``make final`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - file
     - route 8
     - b88fd55
     - cffc960
     - 5f9d12b
   * - ``2_floorplan.odb``
     - 918b82f29d34
     - same
     - same
     - same
   * - ``3_place.odb``
     - 4939bb2ee7b2
     - same
     - same
     - same
   * - ``4_cts.odb``
     - 381f511dcb50
     - same
     - same
     - same
   * - ``5_1_grt.odb``
     - 1941172d7580
     - same
     - same
     - same
   * - ``5_route.odb``
     - fca20e399417
     - same
     - same
     - same
   * - ``6_final.gds``
     - 7f68562e9a4d
     - same
     - same
     - same
   * - ``6_final.v``
     - 90411bf445d3
     - same
     - same
     - same

The synthesised netlists ``1_2_yosys.v`` differ, but only in Yosys's ``src``
attributes, which hold the path of each RTL file relative to the build
folder; the floorplan database that is read from them is the same. The
development build's ``6_final.odb`` is older than its routed database and was
left out.

Not run or not checked
----------------------

- Route 7 did not reach a filled GDS (its final stage was stopped once route
  8's inputs were ready), so it has no DRC, LVS or power figures.
- The ECO stage had nothing to repair in timing on route 8; its setup and
  hold repair ran on route 6 only (``runs/runs.rst``).
