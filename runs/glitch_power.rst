Glitch power on the final netlist
=================================

The workload's power figures (114.2 mW from the sign-off's power check and
111.0 mW from the own check's traced workload on release 1.3) both read
activity from zero-delay simulations, in which a net changes at most once per
time step, so the glitches that real cell and wire delays cause are left out.
We measured what they add by running the same bench twice on the final netlist
with Icarus Verilog, once with zero delay and once with delays back-annotated
from the final database, and by reading both traces into the same OpenROAD
power session over the same window.

Method
------

The database is a clean build of commit 04e1901, whose databases release 1.4
rebuilt with the same hashes (the build folder's
``6_final.odb``, ``6_final.v`` and ``6_final.spef``, copied after the flow
had written them and compared by SHA-256 once its log ended with ``final
rc=0``). ``scripts/glitch_power.py`` does the following.

- OpenROAD reads the slow-corner Liberty files (1.08 V, 125 C), which the
  power figure uses, the database, ``6_final.spef`` and the func SDC with
  propagated clocks, and writes the SDF with ``write_sdf -divider / -digits
  4``.
- The SDF is rewritten for Icarus (see below), and the netlist's instances
  are renamed ``c<number>``, because the SDF reader reads every dot of a flat
  name such as ``u_core.g_bank[3].u_accum...`` as a level of hierarchy. The
  trace takes the real names back before power is read.
- The kit's cell models are used at 1 ps precision (the kit's 10 ps would
  round every annotated delay), with each specify path reduced to one
  unconditional path per input edge. The SRAM is the kit's functional model
  with its four clock-to-DOUT paths added, which take 7.34 to 7.54 ns from
  the SDF.
- Both runs are ``efp_tb`` with ``+test=workload +seed=1``, built with
  ``iverilog -g2012``, the timed one with ``-gspecify -ginterconnect -Tmax``
  and ``$sdf_annotate`` at time 0. They run side by side, and each traces
  the output pin of every cell over the window.
- Each trace goes into ``read_vcd`` in its own OpenROAD session with the same
  database, parasitics and SDC. As in the own workload check, the output
  pads' board side is held still, and each trace must annotate at least 95%
  of the cell output pins (30,154 of 30,173 in both).

Both runs end with ``BENCH PASS``, so the spectrum is checked against the
model with delays as well. With delays every push leaves the pin 7.8 ns later
(``FIGURE full_rate_from_ns`` 84007.3 against 83999.5), the delay from the
clock pad through the tree and the trigger register to the output pad.

Window
------

The window is the sign-off's own power window, 83,999.5 to 120,055.0 ns in
``signoff/efp_chip.toml`` [power], from the first to the last push of the
``full_rate`` case, which is 3,714 core cycles of acquisition at D = 5. The
zero-delay run prints exactly these two times as its ``FIGURE
full_rate_from_ns`` and ``full_rate_to_ns``. In its trace every one of the
ten macros has ``A_MEN``, ``A_REN``, ``B_MEN`` and ``B_WEN`` high for 96.4 to
96.5% of the window, so all banks read and write in nearly every cycle.

The window is fixed in absolute time for both runs. The timed run's activity
comes later in each cycle by the clock insertion delay (about 3 ns), so the
window cuts it at a slightly different phase at each end. The clock group's
figures agree to 0.001 mW, which bounds that effect.

Results
-------

Power over the window at the slow corner, from ``report_power`` on each
trace:

.. list-table::
   :header-rows: 1

   * - group
     - zero delay (mW)
     - SDF delays (mW)
     - added (mW)
     - added
   * - registers (Sequential)
     - 14.235
     - 14.326
     - +0.091
     - +0.6%
   * - combinational
     - 1.241
     - 1.347
     - +0.107
     - +8.6%
   * - clock
     - 16.663
     - 16.663
     - 0.000
     - 0.0%
   * - macros
     - 79.102
     - 79.056
     - -0.046
     - -0.06%
   * - pads
     - 0.039
     - 0.039
     - 0.000
     - 0.0%
   * - total
     - 111.280
     - 111.432
     - +0.151
     - +0.14%

Glitches add 0.15 mW to 111.3 mW. The macros, the clock tree and the registers
draw 99% of the workload's power, and of these only the registers see
glitches, at their data inputs. The register group gains 0.09 mW although its
outputs switch as often as before, because a glitch on a D or scan input costs
internal power in the flop. The macro group falls by 0.046 mW, and we did not
trace why.

As a cross-check of the zero-delay side, ``scripts/workload_sim.py`` (the
own check's Verilator run, with its own trace of the same window) ran on the
same netlist, and its trace went through the same power session with the
scope ``TOP/efp_tb/dut``:

.. list-table::
   :header-rows: 1

   * - run
     - registers (mW)
     - combinational (mW)
     - clock (mW)
     - macros (mW)
     - total (mW)
   * - Verilator, zero delay
     - 13.925
     - 1.249
     - 16.663
     - 79.117
     - 110.994
   * - Icarus, zero delay
     - 14.235
     - 1.241
     - 16.663
     - 79.102
     - 111.280
   * - Icarus, SDF delays
     - 14.326
     - 1.347
     - 16.663
     - 79.056
     - 111.432

The two zero-delay runs differ by 0.29 mW, mostly in the registers, which is
twice the glitch power. They differ in the bench's random samples and start
jitter, which each simulator draws from its own generator, and in the
unknown start values of Icarus's cells. Only the two Icarus runs share their
stimulus, so only their difference is taken as glitch power.

Transitions on the traced cell outputs in the window, by cell kind (bus bits
counted one by one):

.. list-table::
   :header-rows: 1

   * - cells
     - zero delay
     - SDF delays
     - added
   * - registers and latches
     - 1,782,241
     - 1,782,465
     - +0.01%
   * - clock tree and clock gates
     - 7,626,846
     - 7,626,807
     - 0.00%
   * - macro DOUT
     - 56,682
     - 56,637
     - -0.08%
   * - pads
     - 31,106
     - 31,106
     - 0.00%
   * - other logic
     - 3,563,291
     - 4,085,399
     - +14.7%

2,989 cell outputs switch more often with delays (525,089 more transitions) and
1,049 less often (2,814 fewer). The worst switch about 1.4 times per
cycle with delays against 0.08 without, for example::

    _28473_/Y: 290 without delays, 5190 with
    _25586_/Y: 278 without delays, 5130 with
    _25445_/X: 1802 without delays, 5407 with

A scratch count, not part of the script, assigned each net's added
transitions to the unit of the first registers that its fan-out reaches: 46%
end in the sample FIFO's registers, 30% in the accumulate pipelines, 19% in
the two lanes, 3% in the crossbar and 1% in the sequencer.

Icarus's SDF reader
-------------------

Icarus Verilog 13.0 took from the SDF:

- IOPATH entries matched by port names. An entry without an edge sets both
  the posedge and the negedge path of the kit's models, with separate rise
  and fall delays. All 47,161 paths of 24,809 cells were placed except the
  enable path of the two tri-state pads (``c2p_en`` to ``pad``), which their
  model does not have. The 20 paths from the macros' BIST clock pins take
  the delays of the functional clock pins, which share their net.
- INTERCONNECT entries between cell pins, with ``-ginterconnect``: 63,644 of
  63,646, including 3,600 on bits of the macros' bus pins. The two refused
  ones lead to an ``A_BIST_DIN`` bit whose net also drives other bits of the
  same bus ("Could not find intermodpath").
- Triples: OpenSTA writes ``(min::max)`` with the typical value empty, and
  Icarus selects typical by default. It then annotates nothing and reports
  nothing, so ``-Tmax`` is needed. The TIMESCALE is read but not applied, and
  delays count in the cell module's unit, 1 ns, as in the SDF.

What it leaves out, and what had to change for it:

- COND and CONDELSE entries are skipped, by the parser's source, so none
  were passed to it. The SDF holds 32,219 of them among 67,831 IOPATH
  entries, so all entries of one input and output pair were
  folded into one path at the worst rise and fall delay, which leaves 47,141
  paths.
- TIMINGCHECK blocks are ignored, so the 88,509 checks were dropped. The
  compiler says of the models' checks "Timing checks are not supported.
  Delayed reference and data signals become copies of the original reference
  and data signals.", so no setup or hold violation can show in the timed run
  except through the bench's own checks.
- Edge-sensitive paths under ``ifnone`` are refused by the compiler, which
  is why the models' paths were reduced to unconditional ones.
- The parser drops pulse rejection limits given in delay values (OpenSTA
  writes none). A module path rejects a pulse shorter than its own delay
  (inertial delay), which a two-cell test showed.
- Multi-bit module paths (the SRAM's DOUT) take the delay of bit 0 for every
  bit, with the notice "multi-bit module path delays are currently not fully
  supported" repeated 30,119 times. Every bit carries the same folded delay
  here.
- We dropped the 83 entries on the chip's port nets, which carry the SDC's
  driving cell rather than chip wiring, and 128 entries to the antenna
  diodes and bond pads that ``6_final.v`` leaves out.

Wall time
---------

The script ran twice on the same files, as first written and as kept (the
later changes touch only its messages and arguments), and both runs gave the
figures above to the last digit. The kept script took 730 s (12 min 10 s),
with OpenROAD on two threads. The SDF took 9 s, the zero-delay run 90 s and
the timed run 630 s side by side (the annotation included), the traces'
renaming and counting 55 s, and each power session about 14 s. The first run
took 939 s, while the release build was still working on the same machine. The
traces of the window take 70 MB without delays and 147 MB with them. The
Verilator cross-check took 11 min 35 s, of which 693 s went to building the
model and 2 s to the run.

Before the release database was ready, the same script ran on a copy of the
build's ``4_cts.odb`` with placement estimates for the wires (``--spef
placement``). It gave +0.147 mW (111.295 to 111.442 mW) over the same window,
so the estimate barely depends on the routed parasitics. A trial by hand
with the synthesized netlist and its cell delays only, in which one pad
drives every clock pin, failed its bench in the timed run ("ID reads
0xffffffff"), so the timed bench does fail when the delays break the
design.

Release 2.0
-----------

The script first failed on release 2.0's bench: Icarus refused the
associative array in which the readout-handshake reset sweeps count their
combinations (``efp_tb.sv``, "has no method num"), added after release 1.4.
Commit cb515e4 counts them in a fixed array; the sign-off's bench passed 17
of 17 items with it (``signoff run --only bench`` on the working tree). The
script then ran unchanged, with OpenROAD on two threads, on the incremental
build of commit cb515e4 whose ``6_final.odb``, ``6_final.gds`` and
``6_final.v`` have the release build's hashes (6d9445ca, dbc2633e, 03593045;
its ``6_final.spef`` differs from the release build's only in the date
line)::

    zero: BENCH PASS, 108 s
    timed: BENCH PASS, 540 s
    group            zero mW  timed mW  added mW  added %
    Sequential        14.299    14.374     0.075      0.5
    Combinational      1.217     1.314     0.096      7.9
    Clock             17.145    17.145     0.000      0.0
    Macro             79.102    79.057    -0.045     -0.1
    Pad                0.042     0.042    -0.000     -0.0
    Total            111.805   111.932     0.127      0.1
    wall time 629 s
    GLITCH POWER DONE

Glitches add 0.127 mW (0.11%) on release 2.0, against 0.151 mW on release
1.4's hashes. The clock group rose from 16.663 to 17.145 mW in both runs
alike; the cells behind that rise were not traced (the ``clk`` and
``adc_clk`` taps of the boundary cells are one candidate). Both runs passed
their bench. The same limits as below apply: one corner, one seed, no OCV.

Not checked
-----------

- Only the slow corner, one seed and the max values of the SDF were run. The
  5% OCV spread of the sign-off was not applied to the delays.
- Every glitch that passes is counted as a full-swing transition, and every
  pulse shorter than a path's delay is removed. In silicon a short pulse is
  partly attenuated, which was not modelled.
- The sign-off's power check on the same build gave 114.21 mW from its own
  simulation, with 2.76 mW in the pads, and was not compared with these
  figures term by term.
- Transitions to or from x, which ``read_vcd`` counts as half, were 32,254
  in the zero-delay trace and 33,387 in the timed one. Where they come from
  was not looked into.
- Icarus prints "VVP ERROR: %cmp/u operand width mismatch" twice at time 0
  in both runs, at the bench's ``case`` statements on its string plusarg.
  The workload was still selected, with its own watchdog of 1 ms (the
  default of 0.1 ms would have ended the 252 us run).
- The macros' timing checks and the clock-to-DOUT spread between bits were
  not simulated, and the cause of the macro group's drop was not traced.

Command
-------

::

    python3 scripts/glitch_power.py --odb RESULTS/6_final.odb \
      --netlist RESULTS/6_final.v --spef RESULTS/6_final.spef --work FOLDER

Without options it takes ``build/efp_chip/results`` and the window of
``signoff/efp_chip.toml``. It writes ``scripts/glitch_power.tcl``'s SDF and
power sessions into the work folder and ends with ``GLITCH POWER DONE``. It
fails if either run misses ``BENCH PASS``, if Icarus refuses more than 1% of
the SDF entries, or if a trace annotates under 95% of the cell outputs. It
is not part of the Makefile. The last of these failed as it should when the
power session read the Verilator trace under the Icarus scope::

    workload.vcd annotates 0 of 30173 cell output pins
    Error: glitch_power.tcl, 69 workload.vcd annotates 0 of 30173 cell output
    pins, under 95%.

The other two failed together on one bad input, an SDF kept with
``--reuse-sdf`` in which every IOPATH delay was multiplied by 8 and every
fourth INTERCONNECT entry named a load pin that no cell has::

    timed: BENCH FAIL 2 errors, first: ID reads 0xffffffff, 407 s
       15173 x SDF ERROR: Could not find handles for both ports!
    the timed run ended with BENCH FAIL 2 errors, first: ID reads 0xffffffff
    Icarus refused 15178 SDF entries, over 1% of them
    GLITCH POWER FAIL: see the run logs
