Placement and power grid, first runs
====================================

Two things decided the placement stage: the supply pads did not reach the
core ring directly, and the placement checks stopped on four unconstrained
endpoints.

Grid
----

pdngen joined the core ring only to the east and west pad rows, so every core
supply pad on the north and south edges fed the ring through the pad ring's own
buses. The flow's static-drop analysis at the floorplan (default activity,
116 mW) read::

    VDD worst drop 2.51 %   VSS worst drop 2.30 %

``flow/scripts/pad_straps.tcl`` now draws a strap from each core supply pad's
pin straight to its ring. The same analysis then gave 0.65 % on VDD and 0.54 %
on VSS, under the 1.6 % limit. These figures rest on default switching
activity, not on the workload, and the pad straps had not been through DRC.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - ring fed through the pad ring
     - 2.51 %
     - 2.30 %
   * - direct pad straps
     - 0.65 %
     - 0.54 %

Constraints
-----------

The placement check (``check_place.tcl``) stopped the first full run with::

    Warning: There are 4 unconstrained endpoints.
      spec_clk
      u_core.u_spi.u_sync_cs_n.sync_stage[1]$_DFF_PN0_/D
      u_core.u_spi.u_sync_mosi.sync_stage[1]$_DFF_PN0_/D
      u_core.u_spi.u_sync_sclk.sync_stage[1]$_DFF_PN0_/D

The SPI pins had a maximum delay but no arrival, and the forwarded clock pin
had no reference. The SDCs now give the SPI pins a zero input delay under the
maximum delay and refer ``spec_clk`` to ``clk_spec``, and the check passed.

Timing at placement
-------------------

Slow corner, placement parasitics, ideal clocks: the worst functional path was
the macro read into its DOUT register (``g_bank[1]`` ``A_DOUT[2]`` to
``a_dout_q[2]``) at +0.911 ns. The only violations, down to -1.801 ns, were
``scan_en`` into the scan-enable pins, which the flow SDC timed at the 9.7 ns
functional period although the pin only changes in shift at 25 MHz; the flow
SDC bounds those paths to the shift period since.

The west and east blocks of the plan stay empty: the placer pulls the
receiver, sequencer and register logic into the channel beside the banks.
No region constraint enforces the plan's blocks yet.
