Runs
====

One line a run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) in the functional mode, with 30 ps setup uncertainty and 5%
derates, unless the record says otherwise. Hold is given once the clock tree
exists. Area is the standard-cell area by Liberty, macros apart. A dash means
the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - 1e61109
     - synthesis
     - +4 (estimate)
     - 0
     - -
     - -
     - -
     - 18,133
     - tools/README.rst, log excerpts
   * - first full placement
     - 1e61109
     - global route
     - -84.9
     - -8.31
     - -
     - 25 edges by one track
     - -
     - 20,298 with scan flops
     - first_placement.rst
   * - lane pool and shift network alone
     - 1e61109
     - global route
     - +102.9 (straight order)
     - 0
     - -
     - -
     - -
     - 15,224
     - lane_shift_placement.rst
   * - LDPC quantisation
     - 3f3a1c8
     - model run
     - -
     - -
     - -
     - -
     - -
     - -
     - model_quantization.rst
   * - first routed layout, sign-off timing
     - 1e61109
     - final database
     - +23.7
     - 0
     - +5.4
     - 55 edges, free tracks
     - 0
     - 22,298 with taps
     - routed_layout.rst
   * - routed layout after the ACS change
     - 69b5649
     - final database
     - +32.2
     - 0
     - +2.4
     - 13 edges, free tracks
     - 0
     - 19,550
     - routed_layout.rst
   * - routed layout, hold repaired to 5 ps on extracted wires
     - bcab5fe
     - final database
     - +36.3
     - 0
     - +8.0
     - 28 edges, free tracks
     - 0
     - 19,885
     - routed_layout.rst
   * - first whole sign-off
     - 191e0e1
     - GDS, sign-off
     - +36.3
     - 0
     - +4.4
     - 0
     - 204
     - 19,730
     - first_signoff.rst
   * - supply mesh at 10.8 um
     - bcab5fe
     - final database
     - +49.3
     - 0
     - +7.6
     - 64 edges, free tracks
     - 0
     - 19,777
     - supply_mesh.rst
   * - supply grid at 10.8 um
     - 8c90c61
     - GDS, sign-off
     - +37.3
     - 0
     - +7.2
     - 0
     - 0
     - 19,926
     - final_signoff.rst
   * - supply grid at 5.4 um, whole sign-off
     - de6d30c
     - GDS, sign-off
     - +33.0
     - 0
     - +7.8
     - 0
     - 0
     - 19,886
     - final_signoff.rst
   * - supply mesh at 7.2 um, six rows of cuts (trial, not kept)
     - bcab5fe
     - final database
     - +38.0
     - 0
     - +7.8
     - 29 edges, free tracks
     - 0
     - 19,931
     - supply_mesh.rst
   * - scan chains stitched again after the clock tree, hold repair only where needed; release run from a clean checkout
     - a690511
     - GDS, whole sign-off, views
     - +44.7
     - 0
     - +6.6
     - 0
     - 0
     - 19,171
     - release_1_0.rst
   * - north pin groups in stretches of their own, abstract cut open at the pins, models compared under the same constraints; release run from a clean checkout
     - 74dd178
     - GDS, whole sign-off, views, integration trial
     - +52.1
     - 0
     - +6.9
     - 0
     - 0
     - 19,294
     - release_1_0_1.rst
   * - spares after global placement, at their targets (routed in the flow only)
     - uncommitted
     - routed, flow timing
     - +17.7 (flow)
     - 0
     - +7.3 (flow)
     - 0
     - -
     - -
     - release_1_1.rst
   * - spares after the first placement without pins; whole sign-off
     - uncommitted
     - GDS, whole sign-off
     - +44.6
     - 0
     - +6.2
     - 0
     - 0
     - 19,382
     - release_1_1.rst
   * - spares, then global placement spread again round them
     - e4564f3
     - GDS, sign-off timing
     - +49.6
     - 0
     - +7.1
     - 0
     - -
     - -
     - release_1_1.rst
   * - 77 spare modules on the least crowded spans, spare flops hung after the tree, constraints for each corner, shift models; release run from a clean checkout
     - 6e56cbb
     - GDS, whole sign-off, views, integration trial
     - +42.7
     - 0
     - +7.3
     - 0
     - 0
     - 19,485
     - release_1_1.rst
   * - 1.1.1: metal-only register change on 1.1's rebuilt routed database, 42 spares, 87 nets rerouted on M2 to M4; release run from a clean checkout
     - 185bd30
     - GDS, whole sign-off with frozen, views, integration trial
     - +42.7
     - 0
     - +6.9
     - 0
     - 0
     - 19,485
     - release_1_1_1.rst
   * - 1.1.1 as a change on the frozen design: frozen design from RTL and the change, each signed off by its own configuration; release run from git archive
     - 336f38b
     - GDS, two whole sign-offs, digests, views, integration trial
     - +42.7
     - 0
     - +6.9
     - 0
     - 0
     - 19,485
     - release_1_1_1_eco.rst
   * - 1.1 GHz grade, first trial: 1.1.1's RTL synthesized at 0.909 ns, the frozen design's flow unchanged; whole sign-off (routing stopped from outside, no record row yet)
     - c87a27e
     - GDS, whole sign-off
     - +12.1
     - 0
     - +9.4
     - 0
     - 0
     - 19,553
     - fast_trial.rst
   * - 1.1 GHz grade with release 1.1's pins from its pin order view and a 10 ps setup margin after the tree; whole sign-off with --record
     - 81970a3
     - GDS, whole sign-off, own checks, views, integration trial
     - +22.4
     - 0
     - +6.7
     - 0
     - 0
     - 19,672
     - release_1_2.rst
   * - release 1.2: frozen design, 1.1.1's change and the 1.1 GHz grade, each signed off by its own configuration; release run from git archive
     - 78a6cc3
     - GDS, three whole sign-offs, digests, views of both grades, integration trials
     - +22.4 (1.1 GHz), +42.7 (1.0 GHz)
     - 0
     - +6.7 (1.1 GHz), +6.9 (1.0 GHz)
     - 0
     - 0
     - 19,672 (1.1 GHz)
     - release_1_2.rst
   * - 1.1 GHz grade's power split by kind and unit, and register-file port duty on the workload (saving of gated macro clocks estimated at 74.3 mW)
     - 78a6cc3
     - release run's power table, workload on the copy's RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - power_1_2.rst
   * - 1.1 GHz grade, gated register-file clocks with core_reset in the gate enables: synthesis (and three variants of the copy to find the cause)
     - ead95eb (working tree before it)
     - synthesis
     - -5 (estimate)
     - -
     - -
     - -
     - -
     - 22,028 (100,187 cells, over the ceiling)
     - fast_gating.rst
   * - gate enables with gate_reset, a register copy of core_reset
     - ead95eb
     - synthesis, bench
     - -2 (estimate)
     - -
     - -
     - -
     - -
     - 21,892 (98,445 cells)
     - fast_gating.rst
   * - first layout: ICGx1 and a clock buffer beside each pin, branches within 80 um (core_reset netlist)
     - working tree before 32ddfb8
     - tree
     - +5.2 (least lead -2.7 ps)
     - 0
     - +5.1
     - -
     - -
     - -
     - fast_gating.rst
   * - second layout: buffer, branches within 160 um (gate_reset netlist); stopped after the tree
     - working tree before 32ddfb8
     - tree
     - -49.9 (functional classes)
     - -
     - +5.3
     - -
     - -
     - -
     - fast_gating.rst
   * - third layout: each gate sized up to ICGx8DC beside its pin, branches within 80 um; whole sign-off stopped once crossings had failed (lockup latch after a synchronizer's first stage) and power had read 193.9 mW
     - 32ddfb8
     - GDS, sign-off to power, IR and gatesim
     - +10.1 (flow)
     - 0
     - +7.0 (flow)
     - 0
     - 0
     - -
     - fast_gating.rst
   * - third layout with the grade's own chain order after the tree; sign-off's crossings, structure and design checks, views, gate report
     - 59b3b7b
     - GDS, partial sign-off
     - +18.9 (flow)
     - 0
     - +7.2 (flow)
     - 0
     - 0
     - -
     - fast_gating.rst
   * - release 1.3, first release run: frozen design, 1.1.1's change and the 1.1 GHz grade with gated register-file clocks, each signed off by its own configuration, from git archive; the grade's views check failed on one item (exit 2)
     - 150c202
     - GDS, three whole sign-offs, digests, views of both grades, integration trials
     - +28.3 (1.1 GHz), +42.7 (1.0 GHz)
     - 0
     - +5.7 (1.1 GHz, shift), +6.9 (1.0 GHz)
     - 0
     - 0
     - 19,654 (1.1 GHz)
     - release_1_3.rst
   * - views check of the grade traced: scan_out[9]'s shift hold model 1.0 ps off between its load points 11.0 and 23.04 fF; models written again with the midpoint of each load interval timed on the routed block, on 150c202's layout
     - 1830685
     - views and views check of the routed grade
     - -
     - -
     - -
     - -
     - -
     - -
     - views_model_points.rst
   * - release 1.3, release run of the release commit: the same three sign-offs and every own check passed (exit 0), grade's models with their midpoints, lint and unit benches of the grade's copy; layouts and figures equal to the first run's
     - cf7a33a
     - GDS, three whole sign-offs, digests, views of both grades, integration trials
     - +28.3 (1.1 GHz), +42.7 (1.0 GHz)
     - 0
     - +5.7 (1.1 GHz, shift), +6.9 (1.0 GHz)
     - 0
     - 0
     - 19,654 (1.1 GHz)
     - release_1_3.rst
   * - rebuild of release 1.3's commit at 8 threads, synthesis and the grade's layout only: DEF digest c46ea6d5... as in its release run, GDS with dates cleared and netlists equal
     - cf7a33a
     - GDS of the grade
     - -
     - -
     - -
     - -
     - -
     - 19,654
     - release_1_4.rst
   * - first sign-off of the gated die at 1.0 GHz (fec_decoder_gated) in the working tree: every check passed but the record, which had no row yet; power 176.9 mW against the goal of 195
     - f0c5a5f
     - whole sign-off
     - +119.3
     - 0
     - +5.7 (shift)
     - 0
     - 0
     - 19,654
     - release_1_4.rst
   * - power and static drop in each mode (LDPC, BCC, idle windows) of the gated die at 1.0 and 1.1 GHz and of 1.1.1 at 1.0 GHz, nine runs of sign-off's power and ir checks
     - 53bb1d2 (working tree)
     - power and drop
     - -
     - -
     - -
     - -
     - -
     - -
     - power_modes.rst
   * - release 1.4, release run of the release commit: four sign-offs (the gated die at 1.0 GHz with its power goal), digests of both dies, every own check, views, views checks and integration trials of 1.1.1's die and of the gated die at both periods
     - 53bb1d2
     - GDS, four whole sign-offs, digests, views, integration trials
     - +119.3 (gated, 1.0 GHz), +28.3 (1.1 GHz), +42.7 (1.1.1)
     - 0
     - +5.7 (gated, shift), +6.9 (1.1.1)
     - 0
     - 0
     - 19,654 (gated die)
     - release_1_4.rst
   * - release 1.1.2, first metal change of the register block's mend, sign-off in the working tree: the frozen check failed on M5 and V4, because the patch rerouted a net that the base layers route partly on M5 (stopped after the failure)
     - working tree before 97ce7fa
     - whole sign-off, stopped
     - -
     - -
     - -
     - -
     - -
     - 19,485
     - release_1_5.rst
   * - release 1.1.2 and the gated die of release 1.5, sign-off of the three dies at their limits in the working tree, with the own checks of each die
     - a69def7
     - three whole sign-offs, digests, views, integration trials
     - +42.7 (1.1.2), +103.1 (1.5, 1.0 GHz), +12.1 (1.5, 1.1 GHz)
     - 0
     - +7.3 (1.1.2), +6.4 (1.5)
     - 0
     - 0
     - 19,953 (gated die)
     - release_1_5.rst
   * - power and static drop in each mode (LDPC, BCC, idle windows) of the gated die of release 1.5 at 1.0 and 1.1 GHz and of 1.1.2 at 1.0 GHz, nine runs of sign-off's power and ir checks
     - a69def7 (working tree)
     - power and drop
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_5.rst
   * - rebuild of a69def7 in an empty folder: the frozen base, 1.1.2's change and the gated die, held to their digests
     - a69def7
     - GDS of both dies, digests
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_5.rst
   * - releases 1.1.2 and 1.5, release run of e7a52b1 from an empty folder: four sign-offs, digests of both dies, every own check, views and integration trials; recorded figures equal runs/signoff.csv
     - e7a52b1
     - GDS, four whole sign-offs, digests, views, integration trials
     - +42.7 (1.1.2), +103.1 (1.5, 1.0 GHz), +12.1 (1.5, 1.1 GHz)
     - 0
     - +7.3 (1.1.2), +6.4 (1.5)
     - 0
     - 0
     - 19,953 (gated die)
     - release_1_5.rst
