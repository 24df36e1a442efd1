First full placement
====================

The first synthesis of the full RTL (119,585 cells, 29,696 registers) was
taken through the floorplan, scan insertion, global and detailed placement
with ``make layout``, on 8 threads, and one global route was made of the
placement to read its congestion. Timing is at the slow corner with
``constraints/func.sdc``, ideal clocks and the placer's or router's wire
estimates. No timing repair runs before the clock tree, so the slacks below
are those of the netlist as placed.

Outline
-------

The outline script counts every flop at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area with scan flops
     - 20,297.5 um2
   * - macro area
     - 5,945.6 um2
   * - core area at 50%
     - 52,486 um2
   * - core
     - 289.872 x 180.900 um (1.602:1)
   * - die
     - 292.032 x 183.060 um

The core is 35% larger than the 250 x 155 um of the specification, section
Floorplan, because the netlist holds 20,300 um2 of cells against the
13,400 um2 that the section assumed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - global route
   * - functional WNS
     - -61.9 ps
     - -84.9 ps
   * - functional TNS, failing endpoints
     - -3.36 ns, 175
     - -8.31 ns, 330
   * - ``scan_en`` paths, WNS and endpoints
     - -76.8 ps, 13,080
     - met
   * - standard cells (taps and end caps apart)
     - 130,022
     -
   * - taps and end caps
     - 7,295
     -
   * - utilization with macros
     - 52.0%
     -
   * - SLVT share, off-list cells
     - 7.7%, 0
     -
   * - routing demand over capacity
     -
     - 24.3% (M6 31.6%, M4 29.8%)
   * - overflow
     -
     - 25 gcell edges by one track each, none short of tracks
   * - tightest gcell
     -
     - 102% at (128.8, 117.4) um
   * - wire length
     -
     - 1.285 m

Scan put the 29,696 flops into 16 chains of 1,856 each, with two lockup
latches around the register-clock flops of one chain. ``scan_en`` reaches
29,931 enables through 1,303 buffers in three levels, at most 24 loads a
net. ``make layout-check`` passed, and sign-off's early checks passed on
the placed DEF (``make early-place``, 3 min 40 s). The floorplan check
failed, as it should, with 18 misses on a copy of the placement in which
one posterior macro was moved into the lane band, one staging macro was
turned to face the west edge, ``llr_data[0]`` was moved to the north edge
and one scan link was cut.

Worst paths after global route::

   -84.9 ps  u_bcc.u_branch_metric_unit.metrics[36]
             -> u_ldpc.u_lanes.lane_group[0].lane[4].u_lane.trellis.u_acs.metric_state[12]
             units: u_bcc.u_branch_metric_unit > u_ldpc.u_lanes
   -80.9 ps  u_ldpc.u_lanes.lane_group[1].lane[5].u_lane.trellis.u_acs.metric_state[5]
             -> u_ldpc.u_lanes.lane_group[5].lane[6].u_lane.trellis.u_acs.metric_state[12]
             units: u_ldpc.u_lanes
   -74.6 ps  u_ldpc.u_lanes.lane_group[2].lane[3].u_lane.trellis.u_acs.metric_state[3]
             -> u_ldpc.u_lanes.lane_group[2].lane[3].u_lane.trellis.u_acs.metric_state[12]
             units: u_ldpc.u_lanes

Every failing endpoint is an ACS path metric. The worst slack of the other
paths at placement, by unit:

.. list-table::
   :header-rows: 1

   * - paths
     - placement
     - global route
   * - posterior read register through the shift network
     - +166 ps
     - +95 ps
   * - shift selects through the shift network
     - +135 ps
     - +64 ps
   * - shift network outputs into the lanes
     - +87 ps
     - +92 ps
   * - layer scheduler
     - +38 ps
     -
   * - LLR ingress
     - +42 ps
     -
   * - output packer
     - +77 ps
     -

Diagnosis
---------

The ACS paths fail on logic depth more than on wire. The worst loop path
has 25 cell levels and 899 ps of cell delay against 24 ps of wire delay: the
branch metric add, the two-level tournament over 13-bit modulo metrics and
the tag select in one cycle. The placer also splits the lane pool in two.
The LDPC cells of each lane stay together, in lane order under the
posterior macros (lane 0 at x = 29 um, lane 40 at 123 um, lane 80 at
252 um, each lane within 27 um as a median), but the 64 ACS nodes, which
the trellis ties to each other, form one cluster at the east end beside the
survivor macros (medians between x = 225 and 285 um). The branch metric
registers sit beside that cluster (x = 213 to 240 um), and the worst path
from them spends 382 ps in six cells that synthesis shares among the ACS
nodes at the lane pool's level before the node's own add-compare-select
starts. Floorplan changes cannot recover that much: the fix is a shorter
ACS in the RTL or a faster mapping of it.

The pool fills the whole core (90% of its 88,280 cells between x = 34 and
279 um), at a moderate density: 0.54 of the row area over that box, at most
0.64 in a 10 um bin, and routing has room everywhere. The shift network is
placed as one compact block below posterior macros 3 and 4, and its paths
keep 64 ps or more.

A trial of the flow's post-placement timing repair, which is not part of
``make layout``, closed setup at the slow corner (+27 ps at placement,
+7.9 ps after global route) for 1.5% of area and an SLVT share of 8.9%, and
added 644 hold buffers at ideal clocks. The floorplan therefore carries the
design through placement. The margin on the ACS loop is small once the tree
adds skew, so the ACS is the path to shorten in the RTL.

The ``scan_en`` paths fail at placement because the functional constraints
give ``scan_en`` the 400 ps input budget of a 1 GHz port, and the tree to
30,000 enables across the die takes more. They met after global route and
after repair. Sign-off holds ``scan_en`` at 0 in the functional mode.

The placed design holds 130,022 standard cells, above the ceiling of
100,000 in the specification's limits, and the netlist alone holds 119,585.

Run times
---------

Floorplan 13 s, placement 32 s, global route with its reports 15 s, the
floorplan check 5 s and the picture 15 s, all on 8 threads (57 s for
``make layout``).

Not checked
-----------

No clock tree, detailed route, extraction, hold at the fast corner with
real clocks, IR drop or DRC was run. The power grid was checked for
connectivity only. The macros' timing rests on their typical-only views.
