Mutant survivors
================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic. The release run of commit b88fd55 caught 26 of the first draw
and 20 of the second, against bars of 26 and 14. Mutants 3, 8, 20 and 21
survived. This record gives what each one changes, why the benches did not
see it, and the test that followed where one was possible.

The reasons for mutants 3, 8 and 20 come from reading the RTL. None of them
was proved equivalent, since the sign-off's proof did not finish on them, so
each stays a listed survivor.

Mutant 3
--------

``rtl/efp_readout.sv:173``, ``ro_first_q`` set to 1 in the branch that ends
readout after bin 1023, where the RTL leaves it at 0.

``ro_first`` marks the first of the two reads of a bin pair. Its only load is
``first_1_q`` in each accumulate pipeline, which travels with ``readout_1_q``
and is used only as ``readout_3_q && first_3_q``. Between readouts
``ro_read`` is low, so the flag is never used, and the next readout sets it to
1 in its first cycle anyway. We found no sequence of pin activity in which the
mutant changes an output, so no bench run was added.

Mutant 8
--------

``rtl/efp_mbist.sv:102``, ``run_q`` (the last value of RUN seen by the
controller) loses its reset.

RUN reaches the controller through a two-flop synchronizer on the same reset.
After a reset with RUN set in the TAP, the synchronizer restarts at 0, so the
mutant's stale ``run_q`` of 1 gives one ``run_fall`` in the IDLE state, which
IDLE ignores. The clock enable ``run ^ run_q`` keeps the controller's clock
running until ``run_q`` follows, and the rise of RUN two cycles later starts a
run in the same cycle as in the RTL. We found no output that differs, so no
bench run was added.

Mutant 20
---------

``rtl/efp_scan_enable.sv:9``, test mode inverted at pin B of the kept AND
cell, so that the internal scan enable becomes ``scan_en`` AND NOT test mode.

In the RTL the internal scan enable reaches only the clock gates' test pins,
since the chains are stitched after global placement. With ``scan_en`` high
outside test mode (the bench does this in run ``regs_tap``) the gates pass
every edge, and the registers behind them either hold their value through
their own enable or carry data that nothing reads while the bank is idle. So
no RTL bench run can see the mutant.

The scan shift simulation on the final netlist does see it. The same
inversion, made by hand in a copy of route 8's netlist (``.B(~net8683)`` on
``u_core.u_scan_enable.u_and``), fails that simulation on every chain::

    chain 0 length 553 compared 570 mismatches 285 first_mismatch_cycle 553
    ...
    SCAN SHIFT FAIL 2276 mismatches
    scan shift: 0 passed, 8 failed

This was a single run by hand, not a step of ``make checks``.

Mutant 21
---------

``rtl/efp_sync.sv:15``, the synchronizer that carries the FIFO's Gray read
pointer into the ``clk_adc`` domain loses its reset.

We first took the mutant to mean that a reset taken while the read pointer
stands at 8 (Gray 1100) leaves a stale pointer that makes the write side see
a full FIFO, drop a word and set FIFO_OVERFLOW, which the specification
allows only when ``adc_clk`` exceeds half the core clock. Two sweeps were
added to the bench on that basis:

- run ``reset_acq``, phase "ACQ_RESET over every FIFO read pointer": 40
  ACQ_RESET pulses with ``adc_clk`` streaming, the gap growing by half an
  ``adc_clk`` period each time, then FLAGS must read 0;
- run ``reset_core``, phase "rst_n over every FIFO read pointer": 40 pulses
  of ``rst_n`` of 80 ns with the same growing gap, with FIFO_OVERFLOW read
  200 ns after each release.

A probe in a scratch copy of the RTL (not part of the bench) showed the read
pointer meeting the reset at every value 0 to 15 in both sweeps, for seeds 1,
2 and 3. A scratch synchronizer whose flops hold their contents through reset
fails both sweeps ("ACQ_RESET over every FIFO read pointer: FLAGS 0x08,
expected 0x00"). The bench passes 16 of 16 items with the sweeps, and they add
about 0.35 ms of simulated time to ``reset_acq`` and 0.18 ms to
``reset_core``.

Mutant 21 still survives the new sweeps, and the reason is in the mutant
itself. A flop that loses its reset becomes a plain flop that keeps clocking
during reset. The read side's pointer is cleared at once by the same
asynchronous reset, and ``adc_rst_n`` stays low for two ``clk_adc`` edges
after the reset is released, so both synchronizer stages hold 0 before the
receiver's ``word_valid`` rises. ``full`` matters only when a word is
written, so the mutant cannot drop a word. The sign-off's proof stopped at
its limit of 8 time frames, which is why the mutant is listed as a survivor
and not as equivalent. We keep the sweeps as tests of the specification's
overflow rule across resets.

Result
------

With the sweeps, ``signoff run signoff/efp_chip.toml --only mutants`` on the
working tree (the RTL of b88fd55) caught 26 of 30 in the 'all' draw and 20 of
20 in control logic, the same as the release run, with 3, 8, 20 and 21
surviving. The 'all' draw meets its bar of 26 exactly.
