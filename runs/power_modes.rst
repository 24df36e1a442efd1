Power and static drop by mode, release 1.3's die and release 1.1.1
==================================================================

The die of release 1.3 (the 1.1 GHz grade with gated register-file clocks,
``build/fast``) is shipped as the 1.1 GHz grade and, from release 1.4, as
the 1.0 GHz product. Sign-off measures power on the LDPC workload alone and
averages it over the whole bench run. This record gives the power and the
static drop of the die at 1.0 and 1.1 GHz and of release 1.1.1 at 1.0 GHz
in three modes: the LDPC workload in its steady state, a BCC block in its
steady state, and idle. All figures are at TT, measured by sign-off's own
power and ir checks on the final netlists, DEFs and parasitics.

.. list-table::
   :header-rows: 1

   * - analysis
     - design
     - sign-off configuration
     - RTL copy of the probe runs
   * - ``die_1000``
     - release 1.3's die at 1.0 ns
     - ``signoff/fec_decoder_gated.toml`` (design ``build/gated/design.json``)
     - ``build/fast/src`` at 1.0 ns
   * - ``die_1100``
     - release 1.3's die at 0.909 ns
     - ``signoff/fec_decoder_fast.toml``
     - ``build/fast/src`` at 0.909 ns
   * - ``eco_1000``
     - release 1.1.1 at 1.0 ns
     - ``signoff/fec_decoder_eco.toml``
     - ``build/eco/src`` at 1.0 ns

The runs were made in the working tree on 53bb1d2, with the die's 1.0 GHz
configuration as committed in f0c5a5f and every design as built in
``build/``, which was only read.

Configurations
--------------

Each analysis has a configuration of its own in
``build/power_modes/configs``, written by ``fast/power_modes.py``. It
includes the committed configuration and adds three keys of ``[power]``:
the bench run (``workload``, its plusargs) and the window (``from_ns`` and
``to_ns``, a time or the name of a figure that the run prints). The
committed files already hold ``[power]`` keys of their own (the macro
figures in the limits, the supply bumps in the configuration), and
``signoff validate`` accepts the added ones beside them.

Every run is ``signoff run CONFIG --only power,ir --out
build/signoff/power_modes/NAME -j 2``. This is the smallest set: the power
check builds the parasitics and runs the gate-level simulation that gives
the activity, and ir takes that power. Each run took 24 to 27 minutes
(power 15 to 18 minutes, ir about 9 more). One run's processes held
4.5 GB at the one reading taken during its gate-level build.

Windows
-------

The windows come from the simulator's runs of all twelve runs of the locked
bench on each RTL copy, with a probe module (``fast/mode_probe.v``) that
dumps the clock, the resets, both ports' handshakes and the core's busy
state (``core_busy``, the OR of the LDPC and BCC engines, the ingress and
the packer not idle). A beat is a rising clock edge with valid and ready
both high before it.

.. list-table::
   :header-rows: 1

   * - mode
     - run
     - bounds
     - 1.0 GHz (ns)
     - cycles
     - 1.1 GHz (ns)
     - cycles
   * - LDPC steady
     - ``+test=workload``
     - the bench's ``workload_start_ns`` and ``workload_end_ns``
     - 126 to 7,310
     - 7,184
     - 126 to 6,664
     - 7,185
   * - BCC steady
     - ``+test=bcc_long``
     - first and last output beat
     - 333.5 to 2,272.5
     - 1,939
     - 315.315 to 2,079.805
     - 1,939
   * - idle
     - ``+test=registers +seed=13``
     - out of reset, before the first codeword
     - 28.5 to 1,607.5
     - 1,579
     - 27.755 to 1,602.055
     - 1,730

The 1.0 GHz windows of the die and of 1.1.1 are the same to the cycle.
The die's copy is 1.1.1's RTL with the register-file clock gates added,
which move no beat on either port.
At 0.909 ns the bench rounds the half period to 1 ps, so the clock runs at
0.910 ns in the simulator and in sign-off's gate-level run alike, and the
LDPC window is given by name and taken from the gate-level run's own
figures. The BCC window is set 0.1 ns after the edges of the first and
last output beat, because sign-off counts the changes after ``from_ns`` and
up to ``to_ns``. It then holds the 1,939 cycles after the first output beat
up to and including the last.

``+test=bcc_long`` is one rate-1/2 block of 4,000 payload bits, the run of
the bench's BCC throughput figure. Between its first and last output beat
the BCC engine is busy at 1,938 of the 1,940 edges, the LDPC engine is idle
throughout, 794 input beats are taken and 63 output beats leave. The other
BCC runs were not chosen: ``bcc_rates`` stops the output for 200 cycles at
each block, ``mixed`` holds LDPC codewords, and ``bcc_b2b`` (64 blocks of 2
to 254 payload bits back to back, busy at 8,916 of 8,919 edges) is a run of
block starts and tracebacks rather than one steady state.

Idle is taken as a stretch of rising edges, out of reset, with ``core_busy``
low, ``out_valid`` low, no beat on either port and every codeword that
came in gone out, after the last output beat of one codeword and up to the
first input beat of the next, or before the first codeword of a run. No
run of the locked bench holds 1 us between two codewords. The longest
stretches between two codewords are these.

.. list-table::
   :header-rows: 1

   * - run
     - 1.0 GHz (cycles)
     - 1.1 GHz (cycles)
   * - ``+test=latency +seed=3``
     - 230
     - 496
   * - ``+test=framing +seed=7``
     - 261
     - 283
   * - ``+test=stalls +seed=11``
     - 122
     - 100
   * - ``+test=registers +seed=13``
     - 89
     - 98
   * - ``+test=bcc_rates``
     - 87
     - 95

The latency run's input gaps reach 1,600 cycles, but they start at the
last input beat, and the decode of the codeword before takes up to
1,212 cycles of them, so the core empties only four times in that run at
1.0 GHz, for at most 230 cycles. The only longer stretches are at the start
of a run, before the first codeword (1,579 cycles at 1.0 GHz and 1,730 at
1.1 GHz in ``+test=registers +seed=13``, after the resets), and at its end
(at most 265 cycles at 1.0 GHz and 286 at 1.1 GHz). The stretch after
the resets of ``+test=registers +seed=13`` is the idle window: both clocks
run, both resets are released, no codeword has entered, every unit is
idle, and the register port is read and written as by a host that polls
the block. The three designs hold it at the same cycles.

The simulator's runs and sign-off's gate-level runs were held cycle for
cycle to each other in two ways. The die's LDPC figures at 1.1 GHz in the
simulator (126 and 6,664 ns, 7,501 cycles) equal those of release 1.3's
sign-off report. For every sign-off run of this record, the gate-level run
that gave the activity printed exactly the figures of the probe run of the
same plusargs (``cycles``, and for the workload also ``workload_start_ns``
and ``workload_end_ns``), ran the clock at the same period for the same
number of cycles, and sign-off's note gives the window that the
configuration set (for example "activity is counted from 333.6 to
2272.6 ns of the run's 2435.7").

Results
-------

Power is sign-off's ``power_mw``. Sign-off adds the specification's figure
to every register-file macro whatever it does (``power.macro_mw``, 3.0 and
4.0 mW a macro at 1.0 GHz, 3.3 and 4.4 mW at 1.1 GHz, 81 and 89.1 mW in
all). The split (``fast/power_split.py``) takes that figure out, and the
rest is what the Liberty and the parasitics give. The drops are the
``drop/VDD`` and ``drop/VSS`` items of the ir check, in percent of the
supply (limit 3%).

.. list-table::
   :header-rows: 1

   * - analysis
     - power (mW)
     - Liberty and parasitics (mW)
     - specification's macro figure (mW)
     - VDD drop
     - VSS drop
     - window
     - run folder
   * - die, 1.0 GHz, LDPC
     - 179.51
     - 98.51
     - 81.0
     - 1.461%
     - 0.986%
     - workload, 126 to 7,310 ns
     - ``build/signoff/power_modes/die_1000_ldpc``
   * - die, 1.0 GHz, BCC
     - 126.05
     - 45.05
     - 81.0
     - 1.108%
     - 2.136%
     - bcc_long, 333.6 to 2,272.6 ns
     - ``build/signoff/power_modes/die_1000_bcc``
   * - die, 1.0 GHz, idle
     - 96.28
     - 15.28
     - 81.0
     - 0.664%
     - 0.915%
     - registers, 28.6 to 1,607.6 ns
     - ``build/signoff/power_modes/die_1000_idle``
   * - die, 1.1 GHz, LDPC
     - 197.02
     - 107.92
     - 89.1
     - 1.603%
     - 1.082%
     - workload, 126 to 6,664 ns
     - ``build/signoff/power_modes/die_1100_ldpc``
   * - die, 1.1 GHz, BCC
     - 138.28
     - 49.18
     - 89.1
     - 1.216%
     - 2.346%
     - bcc_long, 315.415 to 2,079.905 ns
     - ``build/signoff/power_modes/die_1100_bcc``
   * - die, 1.1 GHz, idle
     - 105.57
     - 16.47
     - 89.1
     - 0.729%
     - 1.004%
     - registers, 27.855 to 1,602.155 ns
     - ``build/signoff/power_modes/die_1100_idle``
   * - 1.1.1, 1.0 GHz, LDPC
     - 244.94
     - 163.94
     - 81.0
     - 1.738%
     - 2.084%
     - workload, 126 to 7,310 ns
     - ``build/signoff/power_modes/eco_1000_ldpc``
   * - 1.1.1, 1.0 GHz, BCC
     - 237.25
     - 156.25
     - 81.0
     - 1.692%
     - 2.208%
     - bcc_long, 333.6 to 2,272.6 ns
     - ``build/signoff/power_modes/eco_1000_bcc``
   * - 1.1.1, 1.0 GHz, idle
     - 220.86
     - 139.86
     - 81.0
     - 1.692%
     - 2.083%
     - registers, 28.6 to 1,607.6 ns
     - ``build/signoff/power_modes/eco_1000_idle``

Every split adds up to sign-off's figure to the third decimal. Sign-off's
own figures averaged over the whole workload run stand beside the LDPC
window's figures below. The steady window leaves out the first 126 ns and
the tail after the last output beat, in which the decoder is mostly idle.

.. list-table::
   :header-rows: 1

   * - design
     - LDPC window (mW)
     - whole run (mW)
     - whole-run report
   * - die, 1.0 GHz
     - 179.51
     - 176.89 (0 to 7,470.7 ns)
     - release 1.4's run, ``signoff/gated/fec_decoder_gated`` (SIGNOFF PASS)
   * - die, 1.1 GHz
     - 197.02
     - 193.85 (0 to 6,825.7 ns)
     - release 1.4's run, ``signoff/fast/fec_decoder_fast`` (SIGNOFF PASS)
   * - 1.1.1, 1.0 GHz
     - 244.94
     - 244.16 (0 to 7,470.7 ns)
     - release 1.4's run, ``signoff/eco/fec_decoder_eco`` (SIGNOFF PASS)

The worst mode for power is the LDPC workload at both grades: 179.5 mW at
1.0 GHz and 197.0 mW at 1.1 GHz. The worst drop on VSS is in the BCC mode,
2.14% at 1.0 GHz and 2.35% at 1.1 GHz, at the upper survivor memory
(``u_bcc.u_survivor_memory.u_upper.u_macro`` at 274.2, 17.7 um, near the
lower right corner of the 279.5 by 175.5 um die), which is clocked only in
BCC blocks. The worst drop
on VDD is in the LDPC mode (1.46% and 1.60%, at posterior bank 7). Every
drop is within the 3% limit.

What the swap changes at 1.0 GHz
--------------------------------

Replacing release 1.1.1 by the die at 1.0 GHz changes the figures as
follows. The specification's 81 mW is the same in both, so every saving is
in the Liberty and parasitics part.

.. list-table::
   :header-rows: 1

   * - mode
     - power, 1.1.1 to die (mW)
     - Liberty and parasitics (mW)
     - VDD drop
     - VSS drop
   * - LDPC
     - 244.94 to 179.51 (-65.43, -26.7%)
     - 163.94 to 98.51
     - 1.738% to 1.461%
     - 2.084% to 0.986%
   * - BCC
     - 237.25 to 126.05 (-111.20, -46.9%)
     - 156.25 to 45.05
     - 1.692% to 1.108%
     - 2.208% to 2.136%
   * - idle
     - 220.86 to 96.28 (-124.58, -56.4%)
     - 139.86 to 15.28
     - 1.692% to 0.664%
     - 2.083% to 0.915%

The saving is in the register files' clock pins. In 1.1.1 every port is
clocked in every cycle, so its clock pins take 123.74 mW in every mode. On
the die they take 58.65 mW in the LDPC window, 12.74 mW in the BCC
window, where only the survivor and staging memories are enabled, and
nothing in idle, where every port's gate is closed. The die's idle figure
is then mostly the specification's 81 mW, which sign-off adds to the
macros whether they are clocked or not, so the real idle power of the die
is lower by whatever the macros draw less than that figure when stopped. The
clock tree, registers and logic move by less than 2 mW. In the BCC mode the
die's VSS drop at the upper survivor memory stays close to 1.1.1's
(2.14% against 2.21%), because that memory is clocked in BCC blocks on
both.

Commands
--------

``make power-modes`` runs the whole analysis from committed files (rules
in ``tools/power_modes.mk``, scripts in ``fast/``) and keeps everything in
``build/power_modes`` and ``build/signoff/power_modes``. It runs the probe
runs, finds the windows, checks that a damaged dump is refused, writes and
validates the configurations, runs sign-off three at a time, splits each
run and writes ``build/power_modes/summary.txt``. A sign-off run is made
again only when its configuration changes. The whole-run figures are
read from the release run of 53bb1d2 (``runs/release_1_4.rst``) by setting
``POWER_MODES_SIGNED_die_1000``, ``POWER_MODES_SIGNED_die_1100`` and
``POWER_MODES_SIGNED_eco_1000`` to its three reports; by default the target
reads the reports that ``make signoff`` wrote into the same build. The
three LDPC runs had been started by hand with the same command line as the
target's before the target was complete, and the three idle runs were made
by the target's own rule after the idle window was allowed before the
first codeword.

The window finder was seen to fail. On a copy of the die's probe dumps at
1.0 GHz in which the BCC run's dump is cut in the middle of its window, it
exits 1 with "test_bcc_long.vcd: 1303 rising clock edges, the bench counted
2436 cycles". The target runs this case every time and stops if the finder
takes the copy.

Not run or not checked
----------------------

The idle figure is for the stretch after the resets of one bench run,
because no run of the locked bench holds 1 us of idle between two
codewords. A decoder that has just finished a codeword may hold state that
toggles for some cycles more, which this window does not show. A bench
run with such a gap would need a change to the locked bench and was not
made.

The BCC figure is for one rate-1/2 block. The other code rates and
``bcc_b2b`` were not measured. The activity is from a zero-delay
gate-level run, so glitches are left out, and the register files' power is
only what their Liberty and the specification's figure state, as sign-off
notes for every run. The drop is static. The windowed runs were made in
the working tree on a build whose DEFs have the release run's digests,
not in the release run itself.
