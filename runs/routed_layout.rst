Routed layout
=============

The placement was taken through the clock tree, global and detailed
routing, filler cells, a repair on extracted wires and the final database,
and sign-off's timing checks (slack, electrical, clocks, sdc, constrained,
exceptions, corners and parasitics) were run on the routed DEF. Three
netlists went through: that of the first placement (RTL 1e61109), and two
after the ACS was shortened (RTL 69b5649 and bcab5fe). All ran on 8 threads
with ``make layout-final layout-views layout-image``, and sign-off with
``make layout-timing``.

Clock tree
----------

The tree is built from the approved SLVT buffers (BUFx4 to BUFx16f) with
``-max_skew 40``, so that the port registers stay near the mean arrival.
The register files' clock pins are taken off the clk net before the tree
and are hung on it afterwards, each through a BUFx12f beside its pins, on
the branch whose arrival puts the pins 40 ps ahead of the registers that
drive the macro inputs. The SDC is then read again with the tree built, and
setup and hold are repaired at the slow and fast corners.

With the register files left on the net as ordinary sinks, hold repair
after the tree added 6,704 buffers, led by the staging macro's write data::

   0 | -20.768 | -5463.259 | u_staging.u_odd.u_macro/wdata_in[34]

Hung ahead of their feeding registers, the same netlist took 3,768. The
first attempt hung the pins on the root net while the feeding registers
were timed, and its wire slowed the whole tree by about a nanosecond, so
the targets are now taken with each macro already behind its own buffer.
Hung straight on a leaf branch, the two clock pins of 25 fF each slowed
that branch by some 60 ps, and a BUFx4 in front of them took 88 ps with its
input wire, so each macro gets a BUFx12f.

Macro pin access
----------------

The first detailed route of the old netlist stopped with 1,121 violations,
all on M4 inside three macros (check banks 3 and 6 and the upper survivor
macro)::

   Metal Spacing net:u_ldpc._3861_ net:VSS 126.1790 1.9680 126.1920 2.0160 M4
   [WARNING DRT-9910] 1121 violations are left after 4 rounds; this layout does not close.

The macros' y positions were not whole M4 pitches, so no pin lay on an M4
track, and at these three an M5 track ran through the pin's 24 nm width.
The router then dropped its via into the pin, whose M4 landing reached the
macro's own supply stripes 72 nm further in. Each macro's y is now a whole
number of M4 pitches (0.048 um) and its pin edge lies midway between two
M5 tracks. The route then closed with no violation, and the floorplan
check holds both rules.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - RTL 1e61109
     - RTL 69b5649
     - RTL bcab5fe
   * - synthesized cells
     - 119,585
     - 96,631
     - 96,932
   * - standard cells, final (fill and taps apart)
     - -
     - 114,059
     - 117,060
   * - cell area, final
     - 22,298 um2 with taps
     - 19,550 um2
     - 19,885 um2
   * - utilization with macros
     - 54%
     - 54%
     - 54%
   * - SLVT share
     - -
     - 7.1%
     - 6.9%
   * - clock buffers (clk, cfg_clk, register files)
     - 1,665
     - 1,587
     - 1,659
   * - hold buffers
     - -
     - 7,459
     - 10,242
   * - global route: gcell edges over the adjusted capacity, all with free tracks
     - 55
     - 13
     - 28
   * - router violations
     - 0
     - 0
     - 0
   * - repair on extracted wires
     - hold, 457 nets routed again
     - none
     - hold, 2,034 buffers, 457 nets routed again
   * - flow: setup WNS at SS
     - +14.9 ps
     - +22.6 ps
     - +26.8 ps
   * - flow: hold WNS at FF
     - +5.0 ps
     - +2.9 ps
     - +8.4 ps
   * - sign-off: setup WNS, func, SS / TT / FF
     - +23.7 / +237.1 / +283.7 ps
     - +32.2 / +242.5 / +296.2 ps
     - +36.3 / +243.5 / +290.8 ps
   * - sign-off: hold WNS, func, SS / TT / FF
     - +25.5 / +13.2 / +5.4 ps
     - +17.9 / +7.0 / +2.4 ps
     - +25.9 / +16.4 / +8.0 ps
   * - sign-off: hold WNS, shift, SS / TT / FF
     - +25.5 / +14.5 / +7.0 ps
     - +22.8 / +15.0 / +5.6 ps
     - +25.9 / +16.4 / +8.0 ps
   * - sign-off: clock latency at SS, skew, port skew
     - 233 ps, 34.0 ps, 23.2 ps
     - 225 ps, 34.1 ps, 14.3 ps
     - 236 ps, 27.9 ps, 9.1 ps
   * - sign-off: clock slew at TT
     - 31.7 ps
     - 33.8 ps
     - 33.5 ps
   * - sign-off verdict of the eight checks
     - electrical failed
     - all passed
     - all passed

Setup is met with no negative slack anywhere and TNS 0 in both modes at
every corner. The worst setup path at SS is still an ACS path metric of the
lane pool (``trellis.u_acs.metric_state``). The worst hold path of the last
run is a register port input at FF, ``reg_addr[4]`` into
``u_registers.address[4]``, which has only its port buffer between pin and
register. In the first run electrical failed on one port::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

That chain ends on ``u_registers.status_hold[13]``, whose output also feeds
functional logic, so placement left its port unbuffered. Before the tree,
every port whose net meets anything but buffers now gets a buffer of its
own (three to six ports a run).

The flow's timing on extracted wires came within 1 ps of sign-off's hold at
FF and 9 to 10 ps under its setup at SS. With a hold margin of 2 ps the
second netlist needed no repair and signed off with 2.4 ps of hold, so the
margin was raised to 5 ps. The repair then added 2,034 buffers for five
ends under the margin, most of them to pad ends near it, and left 8.0 ps.

Of the hold buffers of the second run, 6,698 lie in front of scan inputs
(the shift paths of the chains, which are stitched before the tree), 539
before data inputs and the rest before logic. On extracted wires the
register files led the registers that feed them by 7 to 44 ps at SS in the
last two runs, against the 40 ps aimed at on estimated wires.

Run times
---------

For RTL 69b5649: synthesis 17 s, floorplan 9 s, placement 28 s, clock tree
with the register files and repair 82 s, global route with repair 14 s,
detailed route 32 s, filler cells 2 s, repair on extracted wires 15 to
20 s, final database and SPEF 6 s, GDS 20 s, views and picture 30 s; 4 to
4.5 minutes for the whole flow. Sign-off's timing checks took 13 minutes,
the early checks of the placement 3.6 minutes (passed).

Not checked
-----------

Sign-off's other groups (function, logic, placement, routing, grid,
power and drop, DRC, LVS) were not run on these layouts. The supply
sources for the drop analysis are set for a die of at least 267 by 172 um.
The flow's own drop analysis, fed at the M9 pins with its own estimate of
460 mW at SS, read 17% on the first layout, against the 3% that the
sign-off drop check will ask at the typical corner. The macros are
timed by their typical views with a 10% derate.
