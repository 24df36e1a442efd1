Release 1.1
===========

Release 1.0.1 (commit 74dd178) had no spare cells, so any later fix would
have needed new base layers, and its record listed two weaknesses of the
views: one integration constraint file a mode, which read port hold 85.7 ps
pessimistic at SS, and no timing model of scan shift. Release 1.1 lays 77
spare modules into the base layers, writes the integration constraints for
each mode and corner, and adds slow and fast models of scan shift. The RTL
and the outline are those of 1.0.

The release run was ``make signoff SIGNOFF_ARGS="--record -j 8"
LAYOUT_THREADS=8`` on a clean checkout of commit 6e56cbb into an empty
build folder, 56 minutes in all. It rebuilt every stage from the cell
list to the GDS, ran the whole sign-off, the project's own checks on the
final netlist and DEF, the cell count, the hold census, the spare check,
the hand-off views, the views check and the integration trial. The verdict
was SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), and every own check passed. Sign-off
needed no entry for the spares: its structure, equivalence and RTL checks
passed with them in.

Spare modules
-------------

A layout stage after global placement (``flow/spares.tcl``, placed by
``flow/spare_plan.py``) sets down 77 modules of 21 RVT cells, fixed and
held against sizing and removal, with every input on the module's low tie
and every output open. The specification's section Spare cells gives the
mix, the reasons and the rules. Three layouts were judged before the one
released, each to the routed database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - trial
     - setup SS, flow
     - ``cfg_clk`` SS
     - what it showed
   * - 1.0.1's flow, no spares (rebuilt here)
     - +43.8 ps
     - 55.0 ps (1.0.1's release)
     - the reference
   * - spares after global placement, at their targets
     - +17.7 ps
     - not read
     - ten modules among the ACS nodes; their data paths 21 ps longer
   * - spares after the first placement without pins
     - +32.5 ps
     - 87.0 ps
     - the register modules landed 120 um from the register block
   * - spares, then global placement spread again
     - +41.1 ps
     - 66.5 ps
     - the register block scattered over 20 x 71 um (11 x 14 um before)
   * - released: least crowded span, spare flops hung after the tree
     - +35.6 ps
     - 52.1 ps
     - sign-off +42.7 ps

The first trial's worst path ran from one ACS node to another, with the
same 40 ps of skew as before and 21 ps more in the data path::

    u_ldpc.u_lanes.lane_group[4].lane[2].u_lane.trellis.u_acs.tag_inverted[5]$_DFF_P_/D  1169.0  1151.3  17.7 (MET)

Ten modules stood inside the cluster of the ACS nodes, and legalization had
pushed their cells apart. The planner now weighs crowding against distance
(a full 10 um window costs as much as 20 um) and takes the least crowded
free span within 15 um of each target. With the spare flops among its 75
sinks, the tree builder made the ``cfg_clk`` tree of five leaves of up to
25 registers instead of eight of up to 12, so the spare flops are now left
off while the trees are built and then hung on the nearest leaf of their
clock that drives registers without a gate. The tree builder then built
the ``cfg_clk`` tree as before (CTS: 67 sinks, 9 leaf buffers, 87 um of
wire, latency 54.3 to 55.8 ps).

``make spare-check`` on the release layout::

    spares: 1617 cells in 77 modules (21 to 21 cells each), 218.9 um2, 1.12% of the design's own standard-cell area (19460.7 um2 in 114866 cells, taps included)
    reach: 2603855 sites, the farthest 23.00 um from a spare module at the site centred on (113.643, 1.215) um in row ROW_0_4, nearest module m36 (limit 25 um)
    ties: 3619 spare inputs on their module's tie cell, 77 tie nets, each routed
    outputs: 1540 spare outputs open
    clocks: 8 spare flops on cfg_clk, 223 spare flops on clk
    SPARE CHECK PASS: 1617 spares in 77 modules, 218.9 um2, 1.12% of the design's own cell area, every site within 23.00 um of a module

It failed first on a copy with one spare flop removed and one inverter
resized, as it must::

    MISS spare_m00_sdfh_0: in the record, missing from the DEF
    MISS spare_m00_inv_1: master INVx2_ASAP7_75t_R in the DEF, INVx1_ASAP7_75t_R in the record
    SPARE CHECK FAIL: 2 misses

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - spare cell
     - count
     - area
   * - ``SDFHx1_ASAP7_75t_R``
     - 231
     - 84.2 um2
   * - ``NAND2x1``, ``NOR2x1``, ``AO22x1``, ``INVx1``
     - 154 each
     - 53.9 um2 together
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``, ``AO32x1``,
       ``INVx2``, ``BUFx2``, ``BUFx4``, ``TIELOx1``, ``TIEHIx1``
     - 77 each
     - 80.8 um2 together
   * - all
     - 1,617
     - 218.9 um2, 1.12% of the design's own standard cells

Constraints and models
----------------------

The integration constraints are written for each mode and corner. Each
file counts the port budgets from the early and late arrival, at its own
corner, of the register that the block's own constraints count from. A
first version that added the mean arrival to both minimum and maximum
delays read the input ports 19.6 ps optimistic at SS against the block, so
the reference register's own arrivals are used. The views check now reads
every file on the final netlist at its corner against the block's own
constraints, and compares the shift models with the block in shift mode.
It failed first on a copy with five faults, each reported::

    MISS LEF pin llr_data[0] ...
    MISS abstract opening: clk: ...
    MISS func slow model setup llr_data[0]: ...
    MISS shift slow model setup scan_in[0]: ...
    MISS func slow SDC hold llr_data[0]: ...

On the release views the check passed. The models agree with the block
within 0.5 ps in the functional mode and 0.7 ps in shift mode, and every
integration file equals the block's own constraints within 0.1 ps::

    model shift slow setup: 32 ports, model minus block from -0.7 ps (scan_out[14]) to +0.2 ps (scan_out[8]), allowed -1 to +1
    SDC func slow hold: 210 ports, integration SDC minus own SDC from -0.0 ps (llr_ready) to +0.0 ps (reg_write), allowed -1 to +1; worst port +48.9 ps (reg_addr[5]), own SDC +48.8 ps (reg_addr[5])
    SDC func fast hold: 210 ports, integration SDC minus own SDC from -0.0 ps (out_data[10]) to +0.0 ps (reg_write), allowed -1 to +1; worst port +7.2 ps (llr_desc[7]), own SDC +7.2 ps (llr_desc[7])
    VIEWS CHECK PASS

The integration trial timed the top with each mode's file at each corner::

    integration trial: PASS in 7 s, 0 drc markers, 0 unrouted, 0 open, func slow worst setup 126.0 ps hold 47.5 ps, func fast worst setup 290.6 ps hold 7.3 ps, shift slow worst setup 963.5 ps hold 33.5 ps, shift fast worst setup 986.1 ps hold 15.1 ps

Port hold at SS now reads +47.5 ps in the trial, where 1.0.1's one file
read -20.3 ps. The shift-mode setup figure of the trial is the reset's
bound; the scan ports alone have over 5 ns. A copy of the trial with the
functional file in shift mode failed, as it must, with all 32 scan ports
untimed.

Figures
-------

Sign-off figures of the release runs of 1.0.1 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - 1.0.1
     - 1.1
     - limit
   * - setup, func SS / TT / FF
     - +52.1 / +253.7 / +297.2 ps
     - +42.7 / +245.8 / +296.0 ps
     - SS at least +25 ps
   * - hold, func SS / TT / FF
     - +26.5 / +15.2 / +6.9 ps
     - +26.8 / +16.6 / +7.3 ps
     - FF at least +5 ps
   * - setup, shift SS / TT / FF
     - +566.3 / +694.1 / +762.6 ps
     - +525.1 / +669.5 / +745.2 ps
     -
   * - hold, shift SS / TT / FF
     - +25.1 / +15.2 / +7.1 ps
     - +26.8 / +16.6 / +7.1 ps
     - FF at least +5 ps
   * - insertion delay ``clk``, SS / FF
     - 239.1 / 153.4 ps
     - 229.4 / 148.2 ps
     - at most 244.1 / 158.4 ps
   * - insertion delay ``cfg_clk``, SS / FF
     - 55.0 / 34.6 ps
     - 52.1 / 32.7 ps
     - at most 60.0 / 39.6 ps
   * - port skew, func SS ``clk``
     - 8.3 ps
     - 5.8 ps
     - 50 ps
   * - static drop VDD / VSS
     - 1.82% / 2.08%
     - 1.74% / 2.08%
     - 2.5% each
   * - power on the workload, TT
     - 244.0 mW
     - 244.2 mW (clock 8.5 mW)
     -
   * - cells placed and routed
     - 108,400
     - 109,814 (108,197 own, 1,617 spares)
     -
   * - standard-cell area
     - 19,293.8 um2
     - 19,485.1 um2 (218.9 um2 spares)
     - spares at most 2%
   * - SLVT share, off-list cells
     - 7.5%, 0
     - 6.6%, 0 (spares included)
     - 32%, 0
   * - hold buffers
     - 681
     - 356
     -
   * - wire length
     - 986,616 um
     - 989,869 um
     -
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - port hold at SS, integration constraints, trial
     - -20.3 ps
     - +47.5 ps (block +48.8 ps)
     -

Moved the wrong way: setup at SS by 9.4 ps and in shift mode by 41.2 ps at
SS, power by 0.2 mW, wire length by 0.3%, and the worst port skew, now
15.0 ps in shift mode at SS against a limit of 500 ps (the functional port
skew fell from 8.3 to 5.8 ps). The worst clock slew at a register pin is a
spare flop's (``spare_m54_sdfh_2/CLK``, 44.7 ps at TT against 60 ps), since
a hung spare adds one load to a leaf that the tree builder sized without
it.

Not run or weak
---------------

- The spare check reads the spares' routing only by the routed flag of
  each tie net in the DEF, not segment by segment, and recognizes the
  tree's buffers by their cell names.
- The scan trace's new rule that spare flops stand on no chain has no
  damaged case of its own; the spare check's tie rule covers a spare whose
  scan input is rewired.
- Output ports read up to 12.3 ps in the functional mode and 21.9 ps in shift mode at SS pessimistic in the integration files,
  because the block's own constraints give an output path a clock
  reconvergence credit that no top can give.
- The integration files' reference register is picked by sign-off's SDC
  helper in the views session, with the derates off, as in the block's own
  constraints; a change of that order would move the pick by up to about
  1.6 ps, which the views check would report.
- ``scan_en`` is held constant in every sign-off mode and integration file,
  so no file times it.
- No metal-only change was made on the spares, so no routing or timing of a
  used spare was tried.
