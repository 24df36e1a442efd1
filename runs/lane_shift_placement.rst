Lane pool with the shift network alone
======================================

The design review's item B2 asks for the lane pool and the shift network to
be placed and timed alone before the outline freezes, and for the lane
order that closes to be kept. This run did so in the straight order (lanes
0 to 80 west to east) and in the folded order (lanes 0 to 40 out, 41 to 80
back beside them).

Setup
-----

A scratch top held ``shift_network``, ``lane_pool`` and the posterior read
register that feeds the rotator, wired as in ``ldpc_engine``. It was
synthesized alone with the settings of the full synthesis (approved cells,
kept registers, same polarity) into 96,126 cells and 25,758 registers
(15,224 um2), and every flop was swapped for its scan twin. The top and
its scripts were scratch files and are not kept.

The core was the lane band of the full floorplan, 245.9 x 115.2 um between
the two macro rows, which put the utilization at 63%. Each lane's posterior
read and write bytes had their pins on the north edge above the lane's
place in the order under test, the check words sat on the south edge below
their macro's lanes, and the ACS ports lay on the east edge. Inputs from
registers were given 150 ps, the check read data 240 ps (the macro's
218 ps with its 10% derate) and outputs to macros 100 ps. The clock was
1.0 GHz with 30 ps of setup uncertainty and 5% derates. The layout flow
ran with a plain floorplan of its own (no macros, the platform's grid, no
scan stitching), then one global route, all timed at the slow corner with
ideal clocks and no timing repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - worst slack
     - straight, placed
     - straight, routed
     - folded, placed
     - folded, routed
   * - shift network (selects and read register to its output registers)
     - +111.3 ps
     - +102.9 ps
     - +5.5 ps
     - -8.3 ps
   * - posterior read register through the shift network
     - +129.0 ps
     - +102.9 ps
     - +34.4 ps
     - +11.0 ps
   * - shift network outputs into the lanes
     - +88.0 ps
     - +92.1 ps
     - +87.0 ps
     - +93.3 ps
   * - ACS loop
     - -11.0 ps
     - -25.8 ps
     - -25.5 ps
     - -54.7 ps
   * - whole block
     - -78.5 ps
     - -75.3 ps
     - -31.4 ps
     - -61.5 ps
   * - routing demand over capacity
     -
     - 30.8%
     -
     - 30.0%

The whole block's worst paths run from the branch metric input ports into
the ACS nodes, whose 150 ps input budget stands in for registers that lie
elsewhere in the full design. In both orders the lane pool's density over
its box was 0.65 to 0.66, with no 10 um bin above 0.74.

Decision
--------

The straight order closes the shift network with 103 ps to spare after
global route, and the folded order misses by 8 ps. The rotator is placed as
one compact block in either order, so the folded order gains nothing on the
long lane wires and loses inside the rotator, whose stages then combine
bytes from lanes that lie apart. The straight order stays
(``LANE_ORDER = straight`` in ``flow/config.mk``). In the full placement
(the run record First full placement) the shift network kept 64 ps, and
the ACS paths set the clock.

Not checked
-----------

No clock tree was built, so the skew between the read register, the
rotator's output registers and the lanes is not in these slacks. The
posterior read register was placed freely, as in the full design, and the
macros themselves were absent.
