Mutant survivors
================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, against bars of 26 and 14. Mutants 3, 8, 20 and 21 of the first
draw survive every bench run. This record gives what each one changes, the
pin-level sequences we worked through to separate it from the RTL, and why
each stays a listed survivor. None of them was proved equivalent, because the
sign-off's proof did not finish on them.

A check on internal signals is not open to us. The sign-off's design check
refuses a bench that reaches inside the design, and the mutants check
simulates each mutant on a flattened netlist with generated net names, so a
bench check on internal signals would not see the mutant there in any case.

Mutant 3
--------

``rtl/efp_readout.sv:173``, ``ro_first_q`` set to 1 in the branch that ends
readout after bin 1023, where the RTL leaves it at 0.

``ro_first`` marks the first of the two reads of a bin pair. Its only load is
``first_1_q`` in each accumulate pipeline, which travels with ``readout_1_q``
through the same registers and is used only as ``readout_3_q && first_3_q``.
``ro_read`` is 1 only in RO_LOW and RO_HIGH. Both ways into RO_LOW (from
RO_IDLE and from RO_SEND) set ``ro_first`` to 1, and RO_LOW sets it to 0 for
RO_HIGH, so the 1 that the mutant leaves in RO_IDLE is never read. We checked
the corners that could leave readout early: ACQ_RESET and ``rst_n`` during
readout clear the flag through ``acq_rst_n``, while ABORT and a BIST request
do not interrupt readout. The bench already runs all four, and they pass on the
mutant. The mutant is equivalent as far as we can see, so no test was added.

Mutant 8
--------

``rtl/efp_mbist.sv:102``, ``run_q`` (the last value of RUN seen by the
controller) loses its reset.

RUN reaches the controller through a two-flop synchronizer on the same reset,
which holds ``run`` at 0. *Ocanaridge-EFP specification*, Resets, asks for
``rst_n`` low for 80 ns with all clocks running. A stale ``run_q`` of 1 then
opens the controller's clock gate through ``run ^ run_q``, and ``run_q``
follows ``run`` to 0 on the next core clock edge, still inside the reset. Even
a reset with ``clk`` stopped would clear it on the first edge after release,
one edge before the synchronizer can pass RUN. The sequence that would show
the mutant is RUN held at 1 across ``rst_n``, and run ``mbist`` has it (phase
"RUN held across rst_n", where a new run must start). That phase passes on the
mutant, so no test was added.

Mutant 20
---------

``rtl/efp_scan_enable.sv:9``, test mode inverted at pin B of the kept AND
cell, so that the internal scan enable becomes ``scan_en`` AND NOT test mode.

In the RTL the internal scan enable reaches only the clock gates' test pins,
since the chains are stitched after global placement. With ``scan_en`` high
outside test mode (run ``regs_tap`` holds it high through an acquisition) the
gates pass every edge, and the registers behind them either hold their value
through their own enable or carry data that nothing reads while the bank is
idle. In test mode the RTL has no shift path. So no RTL bench run can see the
mutant at the pins.

We tried an internal check of the DFT control in a scratch copy of the bench:
a checker bound into ``efp_core`` that compares ``scan_enable`` with
``scan_en`` AND ``test_mode`` at each ``clk`` edge. It passed run ``regs_tap``
on the RTL and failed it on a hand-made copy of the mutant::

    ERROR: internal scan enable 0 with scan_en 1 and test mode 1 (scan mode entry, 779703.9 ns)
    BENCH FAIL 4 errors, first: internal scan enable 0 with scan_en 1 and test mode 1

The design check refused it, and CI runs that check, so the checker was not
kept::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/efp_tb.sv:103 bind efp_core

The scan shift simulation on the final netlist does see the mutant. The same
inversion, made by hand in a copy of route 8's netlist (``.B(~net8683)`` on
``u_core.u_scan_enable.u_and``), fails that simulation on every chain::

    chain 0 length 553 compared 570 mismatches 285 first_mismatch_cycle 553
    ...
    SCAN SHIFT FAIL 2276 mismatches
    scan shift: 0 passed, 8 failed

That was a run by hand. Since then ``make checks`` makes the same inversion
in a copy of the final netlist (``scripts/scan_shift_sim.py --bad
test-mode``) and passes only if the shift fails. On the working tree's final
netlist (the antenna-diode build that ``runs/antenna_diodes.rst`` records)
it gave::

    bad input: test mode inverted at u_core.u_scan_enable.u_and/B
    scan shift: 0 passed, 8 failed
    scan shift check caught the bad input

and with the inversion taken out of a scratch copy of the script, the same
run failed with "SCAN SHIFT FAIL: the bad input was not caught". This checks
the layout's netlist, not the RTL, so the mutant still survives the
sign-off's draw.

Mutant 21
---------

``rtl/efp_sync.sv:15``, the synchronizer that carries the FIFO's Gray read
pointer into the ``clk_adc`` domain loses its reset.

A stale pointer of 8 (Gray 1100) would make the write side see a full FIFO,
drop a word and set FIFO_OVERFLOW. Two sweeps in the bench aim at that:

- run ``reset_acq``, phase "ACQ_RESET over every FIFO read pointer": 40
  ACQ_RESET pulses with ``adc_clk`` streaming, the gap growing by half an
  ``adc_clk`` period each time, then FLAGS must read 0;
- run ``reset_core``, phase "rst_n over every FIFO read pointer": 40 pulses
  of ``rst_n`` of 80 ns with the same growing gap, with FIFO_OVERFLOW read
  200 ns after each release.

A probe in a scratch copy of the RTL showed the read pointer meeting the reset
at every value 0 to 15 in both sweeps, for seeds 1, 2 and 3, and a scratch
synchronizer whose flops hold their contents through reset fails both sweeps
("ACQ_RESET over every FIFO read pointer: FLAGS 0x08, expected 0x00").

The mutant still passes them, because a flop that loses its reset keeps
clocking during reset. The read pointer is cleared at once by the same
asynchronous reset, and ``adc_rst_n`` stays low for two ``clk_adc`` edges
after release, also when ``adc_clk`` was stopped through the reset. Both
stages therefore hold 0 before the receiver's ``word_valid`` rises, and
``full`` matters only when a word is written. The one exception is test mode,
where the reset synchronizers pass ``rst_n`` straight through with no edges in
reset. The specification does not define the acquisition path in test mode,
and leaving test mode resets the core, so we wrote no test there. The sweeps
stay as tests of the overflow rule across resets.

Result
------

The function checks were run on the working tree (the RTL and bench of
97f79df, unchanged) with ``signoff run signoff/efp_chip.toml --only
bench,mutants,coverage -j 4``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - bench
     - 16 of 16 items
     -
   * - mutants, all modules
     - 26 of 30 caught (1 proved equivalent, 1 set aside and redrawn)
     - 26
   * - mutants, control logic
     - 20 of 20 caught (1 proved equivalent)
     - 14
   * - coverage, lines
     - 98.9 % (821 of 830)
     - 90 %
   * - coverage, branches
     - 98.0 % (346 of 353)
     - 90 %

The 'all' draw meets its bar exactly, with 3, 8, 20 and 21 surviving as in
the release runs. Any new survivor in that draw fails the check.
