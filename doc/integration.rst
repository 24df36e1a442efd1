FEC decoder integration notes
=============================

``fec_decoder`` is delivered as one flat hard block in ASAP7. The SoC
places sixteen of them, eight per radio. The MIMO demapper abuts the west
edge and drives the LLR port, and the decoded bits leave on the east edge
towards the MAC descrambler. Register access, clocks, resets and scan enter
on the north edge.

Outline and pins
----------------

The core outline is set from the synthesized netlist by the rule in the FEC
decoder specification, section Floorplan, at an aspect ratio of 1.6:1 with
the long axis west to east. The first synthesis gave a core of
289.872 x 180.900 um and a die of 292.032 x 183.060 um, and the outline is
fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins, in order
   * - west
     - the ``llr_`` port (``llr_valid``, ``llr_ready``, ``llr_data``,
       ``llr_last``, ``llr_stream``, ``llr_desc``), centred on the lane
       band between the two staging macros, ``llr_data`` in bit order
   * - east
     - the ``out_`` port (``out_valid``, ``out_ready``, ``out_data``,
       ``out_stream``, ``out_last``, ``out_error``), centred on the lane
       band, ``out_data`` in bit order
   * - north
     - from west to east: the register port with ``cfg_clk`` and
       ``cfg_rst_n``, then ``clk`` and ``rst_n`` in the gap between the
       posterior macros nearest the centre, then the scan pins at the east
       end
   * - south
     - none

The north pins sit only in the gaps between the posterior macros, which
stand flush with the north edge. The die extends 1.08 um beyond the core
on each side.

Signals and pins use M1 to M7, and M8 and M9 carry the block's power
grid.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - clock
     - frequency
     - use
   * - ``clk``
     - 1.0 GHz
     - core, LLR port, output port
   * - ``cfg_clk``
     - 200 MHz
     - register port, asynchronous to ``clk``
   * - both
     - 100 MHz
     - scan shift

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of
setup uncertainty and 10 ps of hold uncertainty on both clocks. The
macros' clock pins are clocked about 40 ps ahead of the registers that
drive them, inside the block's clock tree, so the SoC sees one clock input
for each domain.

``rst_n`` and ``cfg_rst_n`` are active low and can be asserted and
released at any time. Each is synchronized inside the block, and both
clocks must run while either reset is low. ``rst_n`` must stay low for at
least 8 ``clk`` and 4 ``cfg_clk`` cycles, and ``cfg_rst_n`` for at least
8 ``clk`` and 5 ``cfg_clk`` cycles (the FEC decoder interface, section
Resets). During scan shift both resets must be inactive.

Constraints
-----------

The constraints are kept in ``constraints/``, one file a mode
(``func.sdc`` and ``shift.sdc``), each arranged by clock and interface.
The port budgets of the functional mode are the SoC's view of the block's
neighbours.

.. list-table::
   :header-rows: 1
   :widths: 20 10 24 24 10

   * - interface
     - mode
     - input delay, min and max
     - output delay, min and max
     - load
   * - ``llr_`` (west)
     - func
     - 0, 0.40 ns
     - 0, 0.50 ns
     - 2 fF
   * - ``out_`` (east)
     - func
     - 0, 0.50 ns
     - 0, 0.50 ns
     - 10 fF
   * - ``reg_`` (north)
     - func
     - 0, 2.00 ns
     - 0, 2.25 ns
     - 5 fF
   * - ``scan_`` (north)
     - shift
     - 0, 4.0 ns
     - 0, 4.0 ns
     - 5 fF

The requirements give no budget for ``llr_ready`` and ``out_ready``.
``llr_ready`` takes the west output budget, and ``out_ready`` takes 0.5 ns
because it comes from the east neighbour over a long wire. The constraints
drive each input with a ``BUFx4_ASAP7_75t_R``. Inputs are registered next
to their pins and outputs leave from registers, so the budgets hold for any
neighbour that meets them.

The resets and the paths between ``clk`` and ``cfg_clk`` pass through
synchronizers. Their setup is bounded by one core period (1.0 ns) and they
have no hold check. In shift mode the functional ports carry no data, and
they are not timed. ``scan_en`` is held at 0 in the functional sign-off
and at 1 in the shift sign-off. Cells have a 5% derate for on-chip
variation, and the SRAM macros, whose timing view is typical only, have
10%.

Scan
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``,
whose lengths differ by at most one flop. ``scan_en`` is 1 in shift mode
and 0 in functional mode, and it also opens all clock gates of the block.
Chains that cross between the two clock domains have a lockup latch at the
crossing, so both clocks can shift together at 100 MHz. ``scan_out`` is
driven only in the layout, where the chains are stitched, and reads 0 in
RTL simulation.

Power
-----

The supply pins are on M9, on the block's M8 and M9 mesh, which the core's
M5 straps reach through stacked vias. The static IR drop inside the block
stays at or under 3% of each rail at the power of the sustained workload
run, with 3 mW taken for each of the 11 64x64 macros and 4 mW for each of
the 12 128x64 macros (81 mW in all). The drop of the SoC grid adds to that
of the block, so the SoC must keep its share of the rail's budget above
the M9 pins.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout and the installed
tools. Each target runs the stages that it needs, from the cell list and
synthesis through floorplan, placement, clock tree, routing and the repair
on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - view
     - content
     - make target
     - file
   * - GDS
     - routed layout with the macros merged
     - ``layout-final``
     - ``build/layout/final.gds``
   * - LEF
     - abstract with pins, obstructions and supply pins
     - ``layout-views``
     - ``build/layout/views/fec_decoder.lef``
   * - Liberty
     - timing models of the block at SS and FF
     - ``layout-views``
     - ``fec_decoder_slow.lib`` and ``fec_decoder_fast.lib`` beside it
   * - netlist
     - routed Verilog netlist, scan chains stitched
     - ``layout-views``
     - ``fec_decoder.v`` beside it
   * - SPEF
     - parasitics extracted from the routed layout
     - ``layout-views``
     - ``fec_decoder.spef`` beside it
   * - SDC
     - functional constraints as the layout read them
     - ``layout-views``
     - ``fec_decoder.sdc`` beside it

The constraints of both modes are kept in ``constraints/``. The SRAM macros
of the kit have a typical-only Liberty model. Figures that rest on it,
macro paths in the block's Liberty views among them, are estimates and
carry a 10% derate.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - make target
     - check
   * - ``bench``
     - the testbench's twelve runs on the RTL, with the lock and design
       checks of sign-off
   * - ``function``
     - the same with coverage and mutants
   * - ``early-place``
     - sign-off's early checks on the placed design
   * - ``four-state``
     - the RTL from X through both resets, on the RTL and on two damaged
       copies that must fail
   * - ``scan-check``
     - every scan chain of the placed netlist traced and shifted, with
       ``cfg_clk`` 3 ns late and 3 ns early, after damaged copies that
       must fail
   * - ``targets-check``
     - approved cells, floorplan check, outline, start utilization, signal
       layers and the bench figures against the limits, after damaged
       cases that must fail
   * - ``checks``
     - ``scan-check``, ``four-state`` and ``targets-check``
   * - ``layout-timing``
     - sign-off's timing checks of the routed layout
   * - ``signoff``
     - the whole sign-off
   * - ``ci``
     - the steps of continuous integration, from the model self-test to
       ``targets-check``

The equivalence checks, which prove the synthesized netlist equal to the
RTL and the placed netlist equal to the synthesized one, are run from
``tools/``, whose notes name their targets.
