Release 1.3, the 1.1 GHz grade with gated register-file clocks
==============================================================

Release 1.3 is the 1.1 GHz grade of release 1.2 with each of the 46
register-file ports clocked through a clock gate of its own. Its release
commit is 150c202. ``make signoff SIGNOFF_ARGS="--record -j 8"
LAYOUT_THREADS=8`` ran on ``git archive 150c202`` unpacked into an empty
folder, with an empty build folder, in 191 minutes, and exited with
2, set by one own check (below). It built the frozen design (release 1.1) from its RTL to the GDS,
applied 1.1.1's change to its routed database, built the 1.1 GHz grade
from its own copy with the patches of 1.1.1 and 1.3, signed off all three
and ran the project's own checks on each::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    DIGESTS PASS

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
     - release 1.3 (150c202)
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
     - EQUAL in 442 s; the damaged copy DIFFERENT in 423 s
   * - views check
     - **failed**, 1 miss: ``MISS shift slow model hold scan_out[9]: model
       slack 227.8 ps, block 228.8 ps`` (allowed -1 to +1 ps); every other
       item of the four models and four SDCs within it
   * - abstract and pin order
     - ``fast-views-diff: pins and pin order as in release 1.1``
   * - integration trial at 0.909 ns
     - PASS, func slow worst setup 51.7 ps, hold 25.2 ps; func fast hold
       5.1 ps

The views check's miss is a timing model 1.0 ps more pessimistic than the
block on one scan output's hold in shift mode at SS, which harms no SoC
timing but breaks the check's own bar. It was not traced in this release,
and it stays listed in the release notes. ``make views-check`` on the same
layout in the working tree (the grade's DEF equal to the release run's)
gave the same miss with the same figures, so it is no accident of the run.

Not checked
-----------

Power in BCC mode is not measured, since the sign-off workload is LDPC
only; no figure is given for it. The unit benches of the BCC engine and of
the staging memory, which no target runs, leave the new ``gate_reset`` and
``scan_en`` inputs open and were not run on the grade's copy. No lint for
implicit nets runs on the grade's copy. The leads at the macro clock pins
are the flow's, not sign-off's.
