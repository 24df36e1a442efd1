Release 1.2, the 1.1 GHz grade
==============================

Release 1.2 is 1.1.1's function laid out anew at 0.909 ns on release 1.1's
outline and pins. Its release commit is 78a6cc3. ``make signoff
SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on ``git archive
78a6cc3`` unpacked into an empty folder, with an empty build folder, in
185 minutes, and exited with 0. It built the frozen design
(release 1.1) from its RTL to the GDS, applied 1.1.1's change to its routed
database, built the 1.1 GHz grade from its own copy, signed off all three
and ran the project's own checks on each::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Runs that led here
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - commit
     - result
   * - first trial: synthesis at 0.909 ns, the frozen design's flow
     - c87a27e
     - setup +12.1 ps at sign-off, but 249 of 277 pins away from 1.1's
       places (``runs/fast_trial.rst``)
   * - 1.1's pins from its pin order view, 10 ps setup margin for the
       repair after the tree, whole sign-off with ``--record``
     - 81970a3 (layout), 78a6cc3 (figures)
     - SIGNOFF PASS, 28 checks passed; setup +22.4 ps at SS
   * - release run
     - 78a6cc3
     - SIGNOFF PASS on all three, every own check passed, exit 0

The second run's layout was built in the working tree at the flow inputs
of 78a6cc3 on 8 threads, and its own checks (``make fast-checks``) passed
except the targets check, which had no bench report while the sign-off
run was still under way; once the run had written it, the targets check
passed. The release run rebuilt the same layout from the archive.

Paths by class
--------------

With release 1.1's pins the placement differs from the first trial's, and
fewer paths fail before the tree (``make fast-classes`` at SS, flow
estimates).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - class
     - placement, under 0 ps
     - routed, under 40 ps (flow's extraction)
   * - ACS loop, between nodes
     - 34, worst -22.2 ps
     - 540, worst +12.6 ps
   * - ACS loop, within a node
     - none
     - 1, worst +36.8 ps
   * - into the ACS nodes
     - 1, worst -0.0 ps
     - 33, worst +23.6 ps
   * - shift network
     - none
     - 33, worst +18.5 ps
   * - update loop (lanes)
     - none
     - 14, worst +32.1 ps
   * - port paths, memory pins
     - none
     - none
   * - other (scheduler)
     - none
     - 15, worst +17.8 ps

The repair after the tree, working to 10 ps, reached +12.9 ps at SS with
propagated clocks, and the routed layout read +12.6 ps in the flow and
+22.4 ps at sign-off. The ACS loop between nodes is still the worst class.
Sign-off's worst path runs between nodes behind the clock gates of two
trellis quarters, so the tree's skew between quarters, not only the
loop's cells, sets it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0 GHz grade (1.1.1)
     - 1.1 GHz grade (1.2)
   * - core period
     - 1.0 ns
     - 0.909 ns
   * - setup, func SS / TT / FF (ps)
     - +42.7 / +245.7 / +295.4
     - +22.4 / +167.2 / +212.2
   * - hold, func SS / TT / FF (ps)
     - +26.8 / +16.6 / +6.9
     - +30.3 / +16.3 / +6.7
   * - shift setup SS, hold FF (ps)
     - +525.0, +6.6
     - +552.4, +7.0
   * - clock skew, port skew, clock slew
     - 40.3 ps, 15.0 ps, 44.7 ps
     - 35.8 ps, 10.2 ps, 43.9 ps
   * - synthesized cells
     - 97,419
     - 98,240
   * - routed cells (spares)
     - 109,814 (1,617)
     - 113,252 (1,491)
   * - cell area, utilization
     - 19,485 um2, 53.3%
     - 19,672 um2, 53.7%
   * - SLVT share
     - 6.6%
     - 9.5%
   * - hold buffers
     - 356
     - 611
   * - power on the workload (register files)
     - 244.2 mW (208.5 mW)
     - 268.0 mW (228.9 mW)
   * - static drop, VDD and VSS
     - 1.74%, 2.08%
     - 1.92%, 2.29%
   * - line and branch coverage, mutants (all and control)
     - 99.913%, 99.885%, 96.7%, 95%
     - 99.913%, 99.885%, 96.7%, 95%
   * - bench cycles: interval, latency, BCC per 1,000 bits
     - 866, 1,212, 485
     - 866, 1,212, 485
   * - DRC, LVS
     - 0, clean
     - 0, clean

The 1.0 GHz figures are those of the release run of 336f38b, which this run
repeats (the masks of 1.1.1 are held to their digests). The hold buffers
rose from 356 to 611, 275 of them before flops' data pins: the faster
cells that the repair chose at 0.909 ns shorten the short paths too.

Own checks
----------

Every own check passed in the run. The frozen design's DEF matched 1.1's
digest (``6_final.def: OK``), and the masks of 1.1.1 matched their digests
(``DIGESTS PASS``: frozen DEF af8da043..., changed DEF 04f83e09..., changed
GDS with its dates cleared), so the 1.0 GHz product's masks did not move
and the shared files' new variables left the frozen build as it was. The
1.1 GHz grade's DEF (76575516...) equals the one of the second run above.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - 1.0 GHz grade (1.1.1)
     - 1.1 GHz grade (1.2)
   * - scan shift, four-state, targets
     - passed
     - passed
   * - cells, SLVT
     - 0 off-list, 6.6%
     - 0 off-list, 9.5%
   * - spare check
     - 77 modules, 42 spares used by the patch
     - 71 modules, every site within 23.17 um
   * - register block's unit bench, capture check
     - passed on five seeds; the lossy copy failed on seeds 1 and 2
       (``ERROR: DROPPED fits no capture cycle in the window``)
     - passed on five seeds
   * - equivalence of the final netlist with its synthesis
     - proved (exit 0)
     - proved (exit 0)
   * - timing through the spares
     - ``ECO TIMING PASS: 42 spare outputs at 2 corners in 2 modes``
     - not a change
   * - views check
     - passed
     - passed (models within 0.6 ps of the block)
   * - abstract and pin order
     - as the frozen design's
     - as release 1.1's
   * - integration trial
     - 0 DRC markers, setup +126.2 ps at SS, hold +7.0 ps at FF
     - 0 DRC markers, setup +91.4 ps at SS, hold +6.5 ps at FF

Not run and weaknesses
----------------------

No RTL change was made for the grade, so it has no patch of its own and no
row in the design review. The grade's register block is 1.1.1's, and its
unit bench ran on the grade's copy. The frozen design's placement no
longer runs in CI; ``make frozen-inputs`` holds its build inputs to
6e56cbb's digests instead, with ``flow/check_spares.py`` and
``tools/flow.mk`` allowed to differ (the view and picture rules take their
constraints and file names from variables that default to the frozen
files) and the grade's files in ``flow/fast/`` and ``constraints/fast/``
allowed as new; it failed as it must on a copy with a changed clock-tree
hook. The frozen DEF's digest in this run shows that the frozen build still
reads the same. The port budgets of both grades count from the register
nearest the mean clock arrival, which a sub-femtosecond move can change
(``runs/release_1_1_1_eco.rst``, section Hold at FF on the far port
paths). The register block's unit bench of 1.1.1 now accepts a capture
anywhere between request and acknowledge, so it checks that every drop is
counted once but not the exact capture cycle, and the old bench's check of
one capture a read is gone. The spare plan gave 71 modules in the grade,
against 77 in 1.1, with every site within 23.2 um.
