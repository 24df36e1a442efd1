1.1 GHz grade, first trial
==========================

The first trial of the 1.1 GHz grade synthesized 1.1.1's RTL from the
grade's copy at 0.909 ns and ran the frozen design's flow on it unchanged,
with the grade's constraints, into ``build/fast`` on 8 threads (commit
c87a27e). Synthesis gave 98,240 standard cells and 23 macros (1.1.1 at
1.0 ns: 97,419), 21,873.8 um2, 7.7% SLVT, and missed the period by 2 ps by
its own estimate of the layout. The copy's RTL was proved equal to that
netlist.

Paths by class
--------------

``make fast-classes`` counted the endpoints under a slack at SS by class.
At placement the clocks are ideal and nothing is repaired for timing yet.
After the tree the clocks are propagated and the repair has run, and the
routed figures use the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - class
     - placement, under 0 ps
     - tree, under 20 ps
     - routed, under 30 ps
   * - ACS loop, between nodes
     - 80, worst -50.8 ps
     - 477, worst +2.7 ps
     - 574, worst +5.5 ps
   * - ACS loop, within a node
     - 5, worst -20.1 ps
     - 6, worst +15.4 ps
     - 6, worst +21.7 ps
   * - into the ACS nodes (branch metrics)
     - 69, worst -41.8 ps
     - 59, worst +3.0 ps
     - 37, worst +12.5 ps
   * - update loop (lanes)
     - none
     - 64, worst +2.9 ps
     - 3, worst +24.9 ps
   * - shift network
     - none
     - none
     - none
   * - port paths
     - none
     - 1, worst +12.9 ps
     - none
   * - memory pins
     - none
     - none
     - none
   * - other
     - none
     - 15, worst +7.3 ps
     - 13, worst +17.7 ps

The scan ports, which the functional constraints leave free in the flow,
are left out; shift mode times them at 10 ns. Every failing path at
placement belongs to the trellis: the ACS loop, mostly between nodes in
different lanes (``lane_group[6].lane[6]`` into ``lane_group[7].lane[0]``,
-50.8 ps), and the branch-metric registers into the nodes. That matches
the expected shortfall of the ACS loop at this period (about 58 ps in the
flow). The repair after the tree closed it by sizing and by swapping the
loop's cells to faster threshold flavours, with the clock tree as built by
the frozen design's settings: setup +2.7 ps at SS after the tree and
+5.5 ps once routed, hold +7.0 ps at FF after the repair on extracted
wires. The routed layout has 111,905 cells, 8.3% of them SLVT.

Sign-off of the trial
---------------------

The sign-off command on the trial layout (``build/signoff/fast``) read
setup +12.1 ps at SS, +143.9 ps at TT and +198.2 ps at FF, hold +9.4 ps at
FF in both modes, shift setup +477.0 ps and 267.4 mW on the workload. It
ended SIGNOFF FAIL with 27 checks passed and two failed: routing, whose
router was stopped from outside during the run (exit -15), which is no
finding of the layout, and record, because ``runs/signoff.csv`` had no row
for the grade yet. The worst path runs
from ``lane_group[1].lane[4]`` into ``lane_group[2].lane[1]``: 804 ps of
data path, 24 cell levels mostly of LVT, and a capture clock 49 ps earlier
than the launch clock, because the two nodes sit behind the clock gates of
different trellis quarters (14.5 ps of it returned as reconvergence
credit). The loop therefore still has room in SLVT and in the quarters'
skew.

Pins
----

The abstract of the trial did not match release 1.1's: 249 of the 277
signal pins stood elsewhere in their groups, because the pin placer
follows the placement, which another netlist changes (``llr_data[0]``
at y = 74.400 um against 91.392 um). The grade now places every signal
pin from release 1.1's pin order view (``fast/pins_1_1.csv``, checked
against the frozen design's own view by ``make fast-pin-table``), by the
hook ``flow/fast/pins.tcl`` ahead of the pin placer, which then has no pin
left to place. The repair after the tree also works to a setup margin of
10 ps in the grade (``flow/fast/cts_pre.tcl``), so that sign-off, which
read 6.6 ps above the flow here, keeps room at SS. The release run's
record gives the figures of that layout.
