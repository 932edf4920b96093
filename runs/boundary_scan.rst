Boundary scan: trial and clean builds
=====================================

The boundary-scan register, the falling-edge TAP updates and the ``bscan``
mode came in commits 9a649f7 to e52ea6a, with the bench in b9832e2 and the
placement of the cells in bc16d43. The runs below decided the flow changes
that followed. Trial builds ran in scratch folders on the working tree, and
the numbered builds on fresh clones of the commit named, each with an empty
build folder and ``make final``.

Placement trials
----------------

Two trial builds took the design to global routing, both with the cells'
tap buffers kept through the floorplan's buffer removal.

- Trial A moved the cells beside their pads after global placement. The
  logic that drives ``push_trig`` stayed where the placer had put it, and the
  output missed by 0.537 ns after the clock tree. The tree builder also hung
  the ``clk`` tap on a leaf of the clk_core tree.
- Trial B fixes the cells (FIRM) before global placement, which then draws
  the driving logic toward them. At global routing overflow was 0.

South strip at global routing, y from 363 to 423 um across the core:

.. list-table::
   :header-rows: 1

   * - build
     - usage, all layers
     - Metal2
     - Metal3
     - full gcells, Metal2 / Metal3
   * - release 1.4
     - 53.1%
     - 72.0%
     - 54.2%
     - 9 / 0
   * - trial B
     - 54.4%
     - 72.4%
     - 58.1%
     - 23 / 8

Clean build 1 (commit 61af353)
------------------------------

The build stopped at global placement::

    [ERROR FLW-0983] u_pad_adc_clk/p2c has no boundary-scan cell next to it.

The floorplan's sizing script removes the synthesized buffers before the pad
ring is made, so the tap buffers were gone before the pad ring script marked
them. Trial B had kept them with a hook after synthesis that was never
committed. Commit c850d44 marks the 28 tap buffers at the start of the sizing
script and stops the step if it does not find all of them.

Clean build 2 (commit c850d44)
------------------------------

The build ran to the final database with the tree builder's own tree for
clk_tck. After detailed routing the ECO stage took slow-corner setup from
-0.136 to +0.135 ns in its own timing. The sign-off's logic and timing groups
(``signoff run signoff/efp_chip.toml --only logic,timing -j 3``) and ``make
checks`` then ran on its final database:

- setup +0.911 ns in func (``spi_miso``), ``push_trig`` +0.939 ns, hold
  +0.048 ns; equiv, rtl, crossings, constrained, clocks, exceptions and sdc
  pass in all four modes;
- shift mode's ``spec_clk`` missed the tester's strobe by 0.064 ns::

      u_core.u_clk_spec_mux.u_mux/X (sg13g2_mux2_2)        0.6996  23.6099
      spec_clk_trunk_buf/X (sg13g2_buf_16)                 0.3443  23.9543
      spec_clk_pad_buf/X (sg13g2_buf_16)                   0.3003  24.2546
      u_core.u_boundary.u_cell_spec_clk.u_mux/X (mux2_2)   0.3375  24.5921
      u_pad_spec_clk/pad (sg13g2_IOPadOut16mA)             4.2717  28.8638
      slack (VIOLATED)                                              -0.0638

- 44 pins over the slew limit, where release 1.4 had the 21 bond-pad pins
  of the ``tool:`` row. The 23 new ones were the select pins of the pin
  multiplexers and their net, worst 6.083 ns on ``push_trig``'s, because the
  flow SDC held the EXTEST select at 0 by case analysis and repair left its
  net around the ring unbuffered;
- ``scripts/check_scan.py`` failed all eight chains, since it looked for the
  scan output mux right at each spectrum pad;
- scan shift, MBIST with and without the fault, the four-state runs and the
  BSDL run on the final netlist passed, and each bad input was caught.

Commit d32b100 false-paths the EXTEST select in the flow SDC instead of
holding it, drops the second spectrum clock driver, since the boundary
multiplexer now drives the pad, and lets the chain check follow the boundary
multiplexer.

clk_tck around the ring
-----------------------

On a copy of trial B the tree builder had spread an H-tree of depth 18 over
the core for clk_tck's 134 sinks. The chain of commit c7ac65c was tried on
that copy through the tree and global routing, on placement and global-route
estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder
     - chain
   * - clk_tck insertion min / mean / max, slow (ns)
     - 3.47 / 3.95 / 4.98
     - 2.01 / 3.80 / 6.58
   * - cells on the clk_tck tree
     - 224
     - 146
   * - hold on the 48 shift paths, slow / fast (ns)
     - 0.430 / 0.137
     - 0.605 / 0.219
   * - hold from the TAP to the boundary flops, slow / fast (ns)
     - 0.811 / 0.189
     - 1.436 / 0.154
   * - worst EXTEST output setup, slow (ns)
     - 2.10
     - 2.17
   * - worst boundary clock pin slew, slow (ns)
     - 0.114
     - 0.103
   * - global routing overflow
     - 0
     - 0

Clean build 3 (commit c7ac65c), the first with the chain, built it as planned
(69 flops in 16 groups on 24 buffers) and was stopped during detailed routing
once build 2 had shown the changes of d32b100.
