Release 1.1.1 as a change on the frozen design
==============================================

Commit 336f38b holds release 1.1.1 as a change on a frozen design. The
frozen design is release 1.1, whose RTL, benches, constraints, design
description and flow are again those of commit 6e56cbb. The change is in
``eco/``: the RTL and bench change as patches, the patch table, the
change's scripts and two digest files. Two configurations sign it off,
``signoff/fec_decoder.toml`` for the frozen design and
``signoff/fec_decoder_eco.toml`` for the change.

The release run was ``make signoff SIGNOFF_ARGS="--record -j 8"
LAYOUT_THREADS=8`` on ``git archive 336f38b`` unpacked into an empty
folder, with no ``.git`` in it and an empty build folder. It took 115
minutes on 8 threads and ended with exit 0. It built the frozen design from
its RTL to the GDS, signed it off, applied the change and signed that off,
then ran the project's own checks on both.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - configuration
     - verdict
   * - ``fec_decoder`` (frozen design, ``build/layout``)
     - SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults
       and record not applicable (the configuration freezes nothing, the
       kit has no antenna rules, record because ``--record`` wrote it)
   * - ``fec_decoder_eco`` (the change, ``build/eco``)
     - SIGNOFF PASS, 29 passed; antenna, rebuilt, levels, faults and record
       not applicable; frozen 19 of 19 items against the frozen design's
       DEF, goals 9 of 9 (cells added, removed, resized and moved 0)

::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff validate`` read both configurations without an error, and
``signoff lock`` passed (the lock check of the run counted 2 of 2 items).
``runs/signoff.csv`` now holds 19 figures for each name.

Digests
-------

The masks are those of the release run of 185bd30. ``make eco-digests``
holds both DEFs and the changed GDS to ``eco/release_1_1_1.sha256``, with
the dates of the GDS library and structures cleared, and first failed on a
copy of the GDS with one byte of its library name changed. The netlists
were compared by hand with the build folder of that run.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - file
     - sha256
     - release run of 185bd30
   * - frozen DEF (``build/layout/final.def``)
     - af8da043c07780297cecba5c1397ef7638a2dc558767bfdd7bc2554fa3c11b4a
     - equal (its ``build/base``)
   * - changed DEF
     - 04f83e0925a3ccdfc2e23bf06f78f487652f0c7718e66b5927ca9df91e1f0659
     - equal
   * - changed GDS, dates cleared
     - 7af55a44e94048fbab2ea7e6dd38252ef4320004ba11a4af4f62147fe383db7b
     - equal; the raw files differ in 1,674 bytes, all in dates
   * - changed netlist
     - b3be03fbd97b21ff96f30cd7338413a816d99731ef93c36135eebd415af1a19f
     - equal
   * - synthesis of 1.1.1's RTL (from the copy)
     - dd66947b1086c829c222fc26b4560457a96246357f8c0ebba1fa256d7daee90a
     - equal
   * - frozen final netlist
     - 0180d0518e4ad4db985c1708f31ffb9ffbbaf87abbfcc85296368f2c52f0ce09
     - equal

The frozen DEF and spare record also matched ``eco/base_1_1.sha256``::

    6_final.def: OK
    spares.csv: OK

The frozen design against 6e56cbb
---------------------------------

``git diff --stat 6e56cbb 336f38b`` over ``rtl``, ``tb``, ``constraints``,
``design.json``, ``flow``, ``tools/flow.mk``, ``tools/synth.mk``,
``tools/synth.tcl`` and the equivalence job in ``tools/`` names one file::

    flow/check_spares.py | 113 ++++++++++++++++++++++++++++++++++++++++++-

``flow/check_spares.py`` is the spare check, which reads the patch table
when given one. No layout step runs it. Other files that differ from
6e56cbb build nothing of the base layers. ``Makefile`` has the sign-off
target of both designs and includes ``tools/eco.mk`` and
``tools/units.mk``, which hold the change's targets and the unit bench.
``tools/checks.mk`` and ``tests/targets/check_targets.py`` let the targets
check read the bench's sources from the copy. ``tests/ci_steps.sh`` and
``.ci/run`` add the copy's steps and GNU patch. The rest is ``eco/``,
``signoff/fec_decoder_eco.toml``, ``signoff/pending`` (one row's wording)
and documents. With these, the frozen flow built 1.1's DEF again, as the
digests show.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - frozen design
     - change
   * - scan shift, 16 chains
     - passed
     - passed
   * - four-state reset (on that design's RTL)
     - passed, damaged copies failed
     - passed, damaged copies failed
   * - targets
     - passed
     - passed (bench of the copy)
   * - cell count
     - 0 off-list, SLVT 6.6% of 109,814
     - 0 off-list, SLVT 6.6% of 109,814
   * - hold census
     - 356 hold buffers
     - 356 hold buffers
   * - spare check
     - passed, 1,617 spares in 77 modules
     - passed, 42 spares used by the patch table
   * - register block's unit bench
     - 1.1's, passed on five seeds
     - 1.1.1's, passed on five seeds
   * - patches on a damaged copy
     - not run (change only)
     - failed as they must (hunk 1 of the RTL patch)
   * - equivalence of the changed netlist
     - not run (change only)
     - proved equal to the copy's synthesis (exit 0)
   * - timing through the spares
     - not run (change only)
     - setup +90.1 ps at SS, hold +39.9 ps at FF
   * - abstract and pin order
     - not run (change only)
     - equal to the frozen design's
   * - views check
     - not run (change only)
     - passed
   * - integration trial
     - not run (change only)
     - passed, port hold +47.7 ps at SS and +7.0 ps at FF

Views
-----

Each hand-off view in ``build/eco/views`` was compared with the one of the
release run of 185bd30 by ``cmp``. LEF, netlist, both Liberty files of
each mode, both SPEFs, both clock arrival files, the four integration
SDCs and the pin order are equal byte for byte. The GDS differs only in its
dates (digest above). No view changed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - frozen design
     - change
   * - setup, func SS / TT / FF (ps)
     - +42.7 / +245.8 / +296.0
     - +42.7 / +245.7 / +295.4
   * - hold, func SS / TT / FF (ps)
     - +26.8 / +16.6 / +7.3
     - +26.8 / +16.6 / +6.9
   * - shift setup SS, hold FF (ps)
     - +525.1, +7.1
     - +525.0, +6.6
   * - synthesized cells
     - 96,909
     - 97,419
   * - static drop
     - 2.08% (VSS, the larger)
     - 2.08%
   * - power on the workload
     - 244.2 mW
     - 244.2 mW
   * - line and branch coverage
     - 99.913%, 99.885%
     - 99.913%, 99.885%
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - DRC
     - 0
     - 0

The change's figures equal those of the release run of 185bd30, and the
frozen design's those of the release run of 1.1.

Hold at FF on the far port paths
--------------------------------

Hold at FF reads 0.5 ps lower in the change than in the frozen design on
port paths far from the register block, such as ``llr_desc[7]`` into
``u_ingress.beat_desc[7]`` (functional mode) and ``scan_in[14]`` into a
register of the lane pool (shift mode). Both paths were timed again at FF
by OpenSTA with sign-off's own database, Liberty, SPEF and constraints of
each design, and the reports equal sign-off's slacks. Every stage from the
port to the register and every stage of the capture clock are the same in
both designs to 0.001 ps. Only the reference of the input delay moves.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - frozen design
     - change
   * - reference register of the port delays
     - ``u_ingress.queue_flags[2][9]``
     - ``u_ldpc.u_lanes.lane_group[3].lane[0].u_lane.layer_first[3]``
   * - its early clock arrival (ps)
     - 137.584
     - 137.081
   * - ``llr_desc[7]``: data arrival, required, slack (ps)
     - 187.031, 179.611, +7.420
     - 186.528, 179.611, +6.917
   * - ``scan_in[14]``: data arrival, required, slack (ps)
     - 184.783, 177.703, +7.080
     - 184.280, 177.703, +6.577

The constraints of both modes set the core-clock port delays against the
clock pin of the register whose latency lies nearest the mean of all
29,670 ``clk`` sinks (``at_mean_arrival``). The change's new wires on M2 to
M4 add coupling to three leaf nets of the ``clk`` tree in the register
block's corner (``clknet_leaf_171_clk`` +0.732 fF, ``clknet_leaf_170_clk``
+0.357 fF, ``clknet_leaf_172_clk`` +0.200 fF). That delays 202 sinks by at
most 0.277 ps and moves the mean by 0.3 fs, enough for another register to
become the nearest. Twelve registers lie within 1 fs of the mean, with
early arrivals 1.3 ps apart, and the new reference sits behind a clock
gate with a wider spread between early and late arrival. Timed against the
other design's reference register, each design gives the other's slacks
exactly. Every core-clock port path moves alike (hold of inputs 0.503 ps
lower, of outputs as much higher, setup by 0.557 ps), and the
register-to-register paths do not move. The spliced DEF differs from the
frozen one only in the 87 changed nets, and the 32 nets of the four timed
paths have the same SPEF entries in both designs, so neither the
extraction nor the database read from DEF is the cause. The weakness is
in how the port budgets are referenced: a sub-femtosecond move of the mean
can move every port budget by up to about 1 ps.

Not rerun and weaknesses
------------------------

The pictures (``doc/layout.png``, ``doc/layout_units.png``,
``doc/eco_1_1_1.png``) and the tables of ``runs/metal_change_1_1_1.rst``
were not redrawn, because the DEFs they come from are unchanged. The
continuous-integration run on a clean clone of 336f38b passed all 18
steps in 714 s. The mutant survivors of the change's run name their file
by its real path under the build folder's link, because the copy sits in
the build folder. The digest check of the masks names the release run of
185bd30, so a later change to the masks must come with a new digest file.
The open items and weaknesses of 1.1.1 stand (``runs/release_1_1_1.rst``).
