Release 1.3, the 1.1 GHz grade with gated register-file clocks
==============================================================

Release 1.3 is the 1.1 GHz grade of release 1.2 with each of the 46
register-file ports clocked through a clock gate of its own. Its release
commit is cf7a33a. ``make signoff SIGNOFF_ARGS="--record -j 8"
LAYOUT_THREADS=8`` ran on ``git archive cf7a33a`` unpacked into an empty
folder, with an empty build folder, in 178 minutes, and exited with 0. It
built the frozen design (release 1.1) from its RTL to the GDS, applied
1.1.1's change to its routed database, built the 1.1 GHz grade from its
own copy with the patches of 1.1.1 and 1.3, signed off all three and ran
the project's own checks on each::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    DIGESTS PASS

The first release run, of 150c202, had given the same verdicts in 191
minutes but exited with 2, because the grade's views check failed on one
item (section First run). The commits between the two add the timing
models' midpoints (``runs/views_model_points.rst``), the lint of the
grade's copy, the BCC engine and ingress unit benches on it, records and
documents. No input of the layouts changed. The grade's DEF of the second
run has the first run's digest (c46ea6d5...), the 1.0 GHz DEFs and GDS
passed their digests in both, and every sign-off figure is the same
(``runs/signoff.csv`` was written again without a change). The grade's GDS
and netlist were not compared with the first run's, whose files were not
kept.

The grade's sign-off includes the goal of at most 214 mW on the workload
at TT. Release 1.1.1's masks did not move: the frozen DEF and the changed
DEF and GDS equal their digests (``eco/release_1_1_1.sha256``). The grade's
DEF (sha256 c46ea6d5...) equals the one built in the working tree at
59b3b7b, on which ``runs/fast_gating.rst`` reports, so the pin report
(``runs/fast_gate_report.tsv``) and the views compared in the integration
notes are this layout's.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 1.1 GHz grade, sign-off figure
     - release 1.2 (78a6cc3)
     - release 1.3 (cf7a33a)
   * - power on the workload at TT
     - 268.0 mW
     - 193.8 mW
   * - of it the register files (Liberty and the specification's figure)
     - 228.9 mW
     - 155.2 mW
   * - of that the register files' clock pins
     - 136.0 mW
     - 62.2 mW
   * - setup at SS, functional
     - +22.4 ps
     - +28.3 ps
   * - hold at FF, functional and shift
     - +6.7 ps and +7.0 ps
     - +6.5 ps and +5.7 ps
   * - cells after synthesis
     - 98,240
     - 98,422
   * - cells routed (spares)
     - 113,252 (1,491)
     - 111,816 (1,533)
   * - SLVT share, off-list cells
     - 9.5%, 0
     - 9.2%, 0
   * - hold buffers (before register-file inputs)
     - 611 (44)
     - 849 (54)
   * - static drop, VDD and VSS
     - 1.92% and 2.29%
     - 1.57% and 1.06%
   * - left of the 3% to the SoC's grid, VDD and VSS
     - 1.08% and 0.71%
     - 1.43% and 1.94%
   * - bench: LDPC interval, latency, BCC cycles a kbit
     - 866, 1,212, 485
     - 866, 1,212, 485
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The power split of release 1.3 by ``fast/power_split.py`` on this run's
power table gives the register files' clock pins 62.24 mW (136.0 mW in
1.2), so gating saved 73.7 mW there, against the 74.3 mW estimated from
the measured duty (``runs/power_1_2.rst``). The 46 gates draw 0.86 mW and
the clock tree 8.68 mW (9.08 mW).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - kind
     - mW
     - share
   * - register-file clock pins
     - 62.24
     - 32.1%
   * - register-file other pins
     - 0.88
     - 0.5%
   * - register-file figure of the specification
     - 89.10
     - 46.0%
   * - clock tree (gates included)
     - 8.68
     - 4.5%
   * - registers
     - 17.58
     - 9.1%
   * - hold buffers
     - 0.08
     - 0.0%
   * - spares
     - 0.28
     - 0.1%
   * - other logic
     - 11.79
     - 6.1%
   * - leakage
     - 3.22
     - 1.7%
   * - total
     - 193.85
     - sign-off: 193.849

Own checks
----------

The own checks ran after the sign-off of each design, from the log of the
release run. On the frozen design and 1.1.1's change they all passed as in
release 1.2 (scan shift through all 16 chains, four-state, targets, cells,
hold census, spares, unit bench with the capture check, equivalence, the
timing through the used spares, views check, abstract and pin order,
integration trial). On the grade:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - scan shift, four-state
     - SCAN SHIFT PASS on all 16 chains; FOUR-STATE PASS, 384 clock gates
       forced on in core reset
   * - cells, hold census, spares
     - 0 off the list, SLVT 9.2%; 849 hold buffers (54 before register-file
       inputs); spare check passed, and failed on its damaged copy
   * - unit bench of the register block
     - 5 seeds passed
   * - equivalence of the final netlist with the synthesis
     - EQUIVALENT (exit 0)
   * - register-file clock pins
     - ``check_macro_clocks: PASS, 46 register-file clock pins each on a
       gate of its own``; the copy with one ``rclk`` on ``clk`` failed
   * - late gate enable
     - the locked bench failed on the late copy (``workload`` and
       ``ldpc_rates``, x on the first output beat) and passed on the grade
       (7,501 and 26,188 cycles)
   * - outside the wrappers against 1.1.1
     - EQUAL in 359 s; the damaged copy DIFFERENT in 351 s
   * - lint of the grade's copy
     - no implicit net, open or empty input connection or error (2
       unused-signal warnings, as in the frozen RTL); the copy with one
       ``gate_reset`` connection misspelt failed on that line
   * - BCC engine and ingress unit benches on the grade's copy
     - 27 runs passed (6 BCC cases and 3 ingress runs, 3 seeds); the copy
       with the staging and survivor write gates held off failed both
       (``UNIT FAIL rates: 140 failures``, ``BENCH FAIL 12895 errors``)
   * - timing models' midpoints
     - each of the four models: 952 tables of 119 outputs written again;
       model minus block at the model's own points within 0.147 ps (SS)
       and 0.010 ps (FF); the measurement with one point moved by 1 ps
       refused
   * - views check
     - VIEWS CHECK PASS; models against the block from -0.6 to +0.1 ps
       (``scan_out[9]`` shift hold at SS -0.3 ps), every integration SDC
       within 0.1 ps of the own SDC without its credit; the damaged copy
       failed on all five faults
   * - abstract and pin order
     - ``fast-views-diff: pins and pin order as in release 1.1``
   * - integration trial at 0.909 ns
     - PASS, func slow worst setup 51.7 ps, hold 25.2 ps; func fast hold
       5.1 ps

The grade's figures in the tables above are those of both runs. The
equivalence times are the second run's.

First run
---------

The release run of 150c202 gave the same sign-off verdicts and the same
layouts, and every own check passed but the views check of the grade::

    MISS shift slow model hold scan_out[9]: model slack 227.8 ps, block 228.8 ps

``make views-check`` on the same layout in the working tree gave the same
miss. The model was found to equal the block at its own load points and
to be off between them, where the block's delay bends
(``runs/views_model_points.rst``). The grade's models now carry the
midpoint of each load interval, timed on the routed block, and the check's
bar of 1 ps is unchanged.

Not checked
-----------

Power in BCC mode is not measured, since the sign-off workload is LDPC
only; no figure is given for it. The leads at the macro clock pins are the
flow's, not sign-off's. The unit benches do not exercise ``gate_reset``,
because the register-file models do nothing in core reset (they pass with
it tied to 0). Before their patch they passed with the new inputs open,
even on the copy with two write gates held off, because the clock gate's
model lets an x enable through as clock edges, so a floating test enable
goes unseen in simulation.
