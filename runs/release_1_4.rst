Release 1.4, the gated die at 1.0 GHz
=====================================

Release 1.4 signs the die of release 1.3 off again at the 1.0 GHz
product's limits, so that one die serves both grades. Its release commit
is 53bb1d2. ``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8``
ran on ``git archive 53bb1d2`` unpacked into an empty folder, with an empty
build folder, in 242 minutes, and exited with 0. It built the
frozen design from its RTL to the GDS, applied 1.1.1's change, built the
1.1 GHz grade from its own copy, signed off all three, signed off the
grade's die at 1.0 GHz with ``signoff/fec_decoder_gated.toml`` beside the
grade's own checks, and ran the own checks of every design::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    DIGESTS PASS
    SIGNOFF PASS fec_decoder_gated: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 64 minutes longer than release 1.3's (178 minutes), for the
die's sign-off at 1.0 GHz (about 50 minutes beside the grade's own checks)
and its own checks after it. The figures of the frozen design, 1.1.1's
change and the grade equal those of release 1.3's run: the rows of
``runs/signoff.csv`` for them did not change, and the run added the rows
of ``fec_decoder_gated``. 1.1.1's masks equal their digests (DIGESTS PASS
above).

No layout is built for the die at 1.0 GHz. Its sign-off reads the grade's
synthesized netlist, DEF and GDS, the frozen constraints and a design
description of its own (``build/gated/design.json``, the grade's copy with
``clk`` at 1.0 ns), and it holds the product's limits with a goal of at
most 195 mW on the workload at TT.

The die's masks
---------------

Before the release, ``git archive cf7a33a`` was rebuilt at 8 threads
(synthesis and the grade's layout only, ``make fast-final``, 9 minutes).
Its DEF has release 1.3's digest, and its GDS with the dates cleared and
its netlists equal those of release 1.3's release run.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - file
     - release run of cf7a33a
     - rebuild of cf7a33a
     - release run of 53bb1d2
   * - DEF (sha256)
     - c46ea6d5762c...
     - c46ea6d5762c...
     - c46ea6d5762c...
   * - GDS, dates cleared
     - 6a87e6a19182...
     - 6a87e6a19182...
     - 6a87e6a19182...
   * - final netlist
     - 5a6547cb60d4...
     - 5a6547cb60d4...
     - 5a6547cb60d4...
   * - synthesized netlist
     - d444d3cf4cfd...
     - d444d3cf4cfd...
     - d444d3cf4cfd...

The GDS files differ byte for byte only in the dates that each merge
writes. ``fast/die_1_3.sha256`` holds the full DEF and GDS digests, and
``make gated-digests`` holds the die to them in every release run, after a
copy of the GDS with one byte of its library name changed must fail::

    damaged GDS: MISS die.gds: 88140ea76d9d06f2a550bf56c4f97763a0e2bb3f6238f24172da15c674c1d24a, recorded 6a87e6a19182c0b0aa56fc65da74fecf172a71da201c6bf7ded090fc88ae1cbe
    damaged GDS: DIGESTS FAIL
    die.def: c46ea6d5762cd2048cd9b4ef196dcaea7a8e31fdf005e99e2fadf4b39c5585dd
    die.gds: 6a87e6a19182c0b0aa56fc65da74fecf172a71da201c6bf7ded090fc88ae1cbe
    DIGESTS PASS

Sign-off of the die at 1.0 GHz
------------------------------

A first whole sign-off of ``fec_decoder_gated`` ran in the working tree on
f0c5a5f, on the grade's layout (the same DEF digest), in 51 minutes. Every
check passed but the record, since ``runs/signoff.csv`` had no row for the
configuration yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fec_decoder_gated: run once with --record, and commit it
    SIGNOFF FAIL fec_decoder_gated (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The release run recorded the row, and ``runs/signoff.csv`` of this commit
is that run's file.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sign-off figure
     - gated die at 1.0 GHz
     - gated die at 1.1 GHz
     - 1.1.1 at 1.0 GHz
   * - setup at SS, functional and shift
     - +119.3 ps, +612.0 ps
     - +28.3 ps
     - +42.7 ps
   * - hold at FF, functional and shift
     - +6.5 ps, +5.7 ps
     - +6.5 ps, +5.7 ps
     - +6.9 ps, +6.6 ps
   * - power on the workload at TT, whole run (goal)
     - 176.9 mW (at most 195)
     - 193.8 mW (at most 214)
     - 244.2 mW
   * - of it the register files
     - 141.6 mW
     - 155.2 mW
     - 208.5 mW
   * - static drop, VDD and VSS
     - 1.43%, 0.97%
     - 1.57%, 1.06%
     - 1.74%, 2.08%
   * - cells after synthesis, routed
     - 98,422, 111,816
     - 98,422, 111,816
     - 97,419, 109,814
   * - bench: LDPC interval, latency, BCC cycles a kbit
     - 866, 1,212, 485
     - 866, 1,212, 485
     - 866, 1,212, 485
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The slack at 1.0 GHz is the grade's plus 91 ps, the period's difference,
on the same paths. Hold is the same at FF, because the die and its
constraints are the same but for the period. Power falls with the clock,
by 16.9 mW, of which 13.6 mW in the register files (the specification's
figure from 89.1 to 81 mW among them).

Views at 1.0 GHz
----------------

``make gated-views`` copies the grade's views to ``build/gated/views`` and
writes the integration SDCs from ``constraints/func.sdc`` and
``constraints/shift.sdc``. The twelve files below equal the grade's byte
for byte (``sha256sum --check`` against the grade's folder)::

    fec_decoder.gds fec_decoder.lef fec_decoder.v fec_decoder_pins.csv
    fec_decoder_slow.spef fec_decoder_slow.arrival fec_decoder_slow.lib fec_decoder_shift_slow.lib
    fec_decoder_fast.spef fec_decoder_fast.arrival fec_decoder_fast.lib fec_decoder_shift_fast.lib

.. list-table:: ``create_clock`` periods of the integration SDCs (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - set
     - func ``clk``
     - func ``cfg_clk``
     - shift ``clk``
     - shift ``cfg_clk``
   * - 1.0 GHz (``build/gated/views``)
     - 1000
     - 5000
     - 10000
     - 10000
   * - 1.1 GHz (``build/fast/views``)
     - 909
     - 5000
     - 10000
     - 10000

The functional models were written under the grade's 0.909 ns SDC. The
views check timed the block under the frozen constraints and held the
models true, so they are handed off as the grade's and none was written
again:

::

    model func slow setup: 210 ports, model minus block from -0.6 ps (out_valid) to +0.0 ps (llr_desc[2]), allowed -1 to +1
    model func slow hold: 210 ports, model minus block from -0.2 ps (out_data[34]) to +0.0 ps (out_valid), allowed -1 to +1
    model func fast setup: 210 ports, model minus block from -0.4 ps (out_stream[1]) to +0.0 ps (llr_desc[21]), allowed -1 to +1
    model func fast hold: 210 ports, model minus block from -0.1 ps (out_data[34]) to +0.0 ps (reg_rdata[25]), allowed -1 to +1
    model shift slow setup: 32 ports, model minus block from -0.6 ps (scan_out[15]) to +0.1 ps (scan_out[9]), allowed -1 to +1
    model shift slow hold: 32 ports, model minus block from -0.3 ps (scan_out[9]) to +0.0 ps (scan_out[14]), allowed -1 to +1
    VIEWS CHECK PASS

The damaged copy (a moved pin, a covered pin, the fast models and an SDC
in place of the slow ones) failed with 905 misses, as it must. Every
integration SDC is within 0.1 ps of the frozen constraints' own timing.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check of the gated die at 1.0 GHz
     - result in the release run
   * - mask digests (``make gated-digests``)
     - DIGESTS PASS; the damaged GDS copy failed
   * - targets with the product's limits and this sign-off's bench
     - TARGETS CHECK PASS (866, 1,212 and 485 cycles; cells 0 off the list,
       SLVT 9.2%; floorplan check; the damaged cases failed)
   * - views at 1.0 GHz
     - 12 files equal to the grade's, byte for byte; integration SDCs with
       ``clk`` at 1000 ps
   * - views check, block at 1.0 ns
     - VIEWS CHECK PASS, models from -0.6 to +0.1 ps of the block
   * - integration trial at 1.0 GHz (``build/gated/trial``)
     - PASS, 0 DRC markers, func slow worst setup 142.7 ps, hold 25.2 ps;
       func fast hold 5.1 ps; shift slow hold 30.8 ps, shift fast hold
       9.2 ps

The frozen design's and 1.1.1's own checks passed as in release 1.3, and
so did the grade's, its views check (models from -0.6 to +0.1 ps) and its
integration trial at 0.909 ns (func slow worst setup 51.7 ps, hold
25.2 ps).

Not checked
-----------

The grade's own checks that do not depend on the clock period (scan shift,
four-state, cells, hold census, spares, unit benches, equivalence of the
final netlist, register-file clock pins, late enable, equivalence outside
the wrappers, lint) ran once, in the grade's own checks, on the netlist
and RTL copy that the 1.0 GHz sign-off reads, and were not run again for
it. The sign-off's mutants and coverage ran on the same copy at 1.0 ns.
Power in each mode is measured beside sign-off, not in this run (run
record Power and static drop by mode).
