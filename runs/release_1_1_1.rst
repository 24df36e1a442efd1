Release 1.1.1
=============

Release 1.1 (commit 6e56cbb) carried 77 spare modules in its base layers,
and no metal-only change had been tried on them. Release 1.1.1 makes the
first: the register change that the SoC's firmware asks for (ID
0x0FEC0101, DROPPED and DECODED stopping at 0xFFFF, STATUS bit 3
``drop_seen``), in metal only on 1.1's routed database. The patch, its
derivation, the spares, the moved pins, the rerouted nets and the slack
through every spare are in ``runs/metal_change_1_1_1.rst``.

The release run was ``make signoff SIGNOFF_ARGS="--record -j 8"
LAYOUT_THREADS=8`` on a clean checkout of commit 185bd30 into an empty
build folder, 66 minutes in all. It rebuilt 1.1's routed database from
commit 6e56cbb by 1.1's own make (the DEF and spare record matched their
digests), applied the change, synthesized the RTL of 1.1.1, and ran the
whole sign-off on the changed layout, then the project's own checks. The
verdict was SIGNOFF PASS (29 checks passed; antenna, rebuilt, levels,
faults and record not applicable), and every own check passed.

A first release run, on commit 320638f, gave the same SIGNOFF PASS and the
same layout (the same DEF and netlist digests), but its target check
failed one step: the floorplan check looked for the placement of the flow
from the RTL, which a release of the change does not build. The check now
reads 1.1's placement and synthesis, which the base layers keep, and the
release was run again.

Sign-off of the change
----------------------

The frozen check compares the changed DEF with 1.1's (from the run's
report)::

    PASS  frozen       19 of 19 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass ports: 0 changes
            pass clock_tree: 0 changes
            pass layer/V0: 0 changes
            pass layer/M5: 0 changes
            pass layer/M6: 0 changes
            pass layer/M7: 0 changes
            pass layer/M8: 0 changes
            pass layer/M9: 0 changes
            pass layer/V4: 0 changes
            pass layer/V5: 0 changes
            pass layer/V6: 0 changes
            pass layer/V7: 0 changes
            pass layer/V8: 0 changes
            pass layer/V9: 0 changes
            pass layer/Pad: 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 87

M1 to M4 and V1 to V3 are left out of the held layers, because the
patch's nets are routed on M2 to M4 and reach the cells' M1 pins through
new VIA12, whose lower enclosures stand on M1; held in a trial of the
first patch, M1 read 88 changes, all of them such vias. A first patch tied some spare inputs high through
the modules' ``TIEHIx1`` cells, and the goals then read four added cells:
the frozen check counts a cell that had no connection in the start as
added, though the base-layer comparison found the same cells in the same
places. The patch now ties high by joining inputs in pairs, and leaves
the tie cells unconnected, so the goals hold at 0 with no ``except``
entry.

Sign-off's equivalence and RTL checks passed on the changed netlist
against the synthesis of the new RTL and the RTL itself, with the three
spare flops standing for the RTL's ``drop_seen``, ``status_hold[33]`` and
``dropped_full``. The crossings check passed with the snapshot's spare flop
(``spare_m02_sdfh_1``) listed beside ``u_registers.status_hold`` in the
qualified crossing into ``cfg_clk``. The project's own proof of the
changed netlist against the synthesized RTL passed too::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled,
      with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Project checks
--------------

::

    func slow: worst setup 90.1 ps through spare_m01_aoi22_0/Y, worst hold 95.6 ps through spare_m01_oai22_0/Y
    func fast: worst setup 548.8 ps through spare_m00_nor2_1/Y, worst hold 39.9 ps through spare_m01_oai22_0/Y
    shift slow: worst setup 627.8 ps through spare_m01_ao22_1/Y, worst hold 95.6 ps through spare_m01_oai22_0/Y
    shift fast: worst setup 820.8 ps through spare_m01_ao22_1/Y, worst hold 39.9 ps through spare_m01_oai22_0/Y
    ECO TIMING PASS: 42 spare outputs at 2 corners in 2 modes
    unit-registers: seed 1 passed, 331 snapshots, 6 drops in a capture cycle, 24 drops and 7 decodes at the limit, 4 reads in reset after a drop
    chains: 16 of 1844 to 1845 flops, 29512 of 29512 scan flops chained, 231 spare flops on no chain
    netlist build/eco/final.v: 109837 instances, 356 hold buffers
    reach of whole modules: 73 of 77 modules have every cell free, the farthest site 43.58 um from one,
      centred on (1.107, 174.285) um in row ROW_641_1, nearest whole module m59
    patch: 147 of 147 rows hold, 83 nets, 83 of them routed
    SPARE CHECK PASS: 1617 spares in 77 modules, 218.9 um2, 1.12% of the design's own cell area,
      every site within 23.00 um of a module, 42 spares used by the patch
    abstract: 279 pins and the obstructions compared, 0 differ
    eco-views-diff: abstract and pin order as in release 1.1
    integration trial: PASS in 6 s, 0 drc markers, 0 unrouted, 0 open, func slow worst setup 126.2 ps hold 47.7 ps,
      func fast worst setup 290.3 ps hold 7.0 ps, shift slow worst setup 963.4 ps hold 33.7 ps,
      shift fast worst setup 986.1 ps hold 14.8 ps

The spare check failed first on its damaged copies: the one of 1.1 (a
spare flop removed, an inverter resized) and a copy in which the patch's
first spare input stays on its tie (``MISS spare_m01_ao22_1: input A1
still on its tie net spare_m01_tie_lo, the patch names
u_registers._198_``). The timing table failed first when held to an
unreachable setup target, and the abstract compare on a copy with one
supply rectangle moved. The scan check, the four-state check, the target
check, the cell count and the views check ran as in 1.1, each first on its
damaged cases.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.1
     - 1.1.1
     - limit
   * - spares used / free
     - 0 / 1,617
     - 42 / 1,575 (3 flops used)
     -
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - -
     - 87 (45 of 1.1's, 42 new)
     -
   * - layers changed
     - -
     - M1 to M4, V1 to V3
     - supply strap layers unchanged
   * - setup, func SS / TT / FF
     - +42.7 / +245.8 / +296.0 ps
     - +42.7 / +245.7 / +295.4 ps
     - SS at least +25 ps
   * - hold, func SS / TT / FF
     - +26.8 / +16.6 / +7.3 ps
     - +26.8 / +16.6 / +6.9 ps
     - FF at least +5 ps
   * - setup, shift SS / TT / FF
     - +525.1 / +669.5 / +745.2 ps
     - +525.0 / +669.4 / +745.1 ps
     -
   * - hold, shift SS / TT / FF
     - +26.8 / +16.6 / +7.1 ps
     - +26.8 / +16.6 / +6.6 ps
     - FF at least +5 ps
   * - worst new path, setup SS / hold FF
     - -
     - +90.1 ps (DROPPED's increment gate into the carry chain) / +39.9 ps
       (``drop_seen``'s snapshot)
     - +25 / +5 ps
   * - insertion delay ``clk``, SS / FF
     - 229.4 / 148.2 ps
     - 229.4 / 148.2 ps
     - within 2 ps of 1.1
   * - insertion delay ``cfg_clk``, SS / FF
     - 52.1 / 32.7 ps
     - 52.2 / 32.7 ps
     - within 2 ps of 1.1
   * - static drop VDD / VSS
     - 1.74% / 2.08%
     - 1.74% / 2.08%
     - 2.5% each
   * - power on the workload, TT
     - 244.2 mW (clock 8.5 mW)
     - 244.2 mW (clock 8.5 mW)
     -
   * - cells placed and routed
     - 109,814
     - 109,814
     -
   * - cells after synthesis of the RTL
     - 96,909
     - 97,419
     - 100,000
   * - SLVT share, off-list cells
     - 6.6%, 0
     - 6.6%, 0
     - 32%, 0
   * - hold buffers
     - 356
     - 356
     -
   * - wire length
     - 989,869 um
     - 990,299 um
     -
   * - DRC, LVS, antenna
     - 0, clean, not applicable
     - 0, clean, not applicable
     - 0, clean
   * - port hold at FF, trial
     - +7.3 ps
     - +7.0 ps
     -

Moved the wrong way: hold at FF by 0.4 ps in the functional mode
(``llr_desc[7]`` into ``u_ingress.beat_desc[7]``) and by 0.5 ps in shift
mode (``scan_in[14]`` into a scan input of the lane pool), both port paths
far from the register block, and the trial's port hold at FF by 0.3 ps.
These were not traced to a wire. The change reroutes nets around the
register block's clock leaves, which moves their extracted coupling, and
the integration files' reference register changed with it
(``u_bcc.u_survivor_memory.pending_data[29]`` at SS, where 1.1 picked a
lane register), so that at FF the integration constraints read up to
1.0 ps below the block's own, against 0.1 ps in 1.1 and at the edge of
the views check's allowance of 1 ps. The wire length grew by 430 um.

Not run or weak
---------------

- DROPPED and DECODED reach 0xFFFF only in the register block's unit bench.
  A top-level run would need 65,536 dropped codewords, 4.9 s of
  simulation in Verilator against the bench's budget, and DECODED far
  more, so sign-off's mutants drawn in the stop logic would survive; this
  draw drew none there.
- The unit bench takes the capture cycle from the register block's own
  capture condition, so a fault in that condition moves the bench's model
  with the design; its count of one snapshot a read guards this in part.
- The three spare flops that the change uses are on no scan chain
  (section Spare cells of the specification).
- All four modules of the register block are in use, so the farthest
  site from a module with every cell free is 43.6 um, in the register
  block's corner of the core.
- The spare check holds each pin of the patch to its net and each other
  spare to its tie; the function of the patch rests on the equivalence
  checks.
- The kit has no antenna rules, so no antenna check ran on the new wires.
- The patch was derived by hand; no tool computed it.
