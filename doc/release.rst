Release 1.0
===========

Release 1.0 of ``fec_decoder`` is commit a690511, tagged ``v1.0``. The RTL
is that of the freeze (commit bcab5fe), and the outline is the frozen one:
a core of 277.344 x 173.340 um and a die of 279.504 x 175.500 um.

Release run
-----------

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on a
clean checkout of a690511 into an empty build folder, in 29 minutes. It
rebuilt the approved cell list, synthesis, floorplan, placement, clock tree,
routing, the repair on extracted wires and the GDS, then ran the whole
sign-off and the project's own checks. The record is
``runs/release_1_0.rst``, and the sign-off figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - sign-off
     - SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels,
       faults and record not applicable
   * - scan shift, every chain
     - passed, 16 chains of 1,844 and 1,845 flops, ``cfg_clk`` 3 ns late
       and early
   * - four-state reset
     - passed
   * - targets
     - passed
   * - cell count
     - 0 off-list instances, SLVT 7.2% of 107,726 cells
   * - views check
     - passed
   * - hold census
     - 654 hold buffers, 4 of them before scan inputs

The main figures are setup +44.7 ps at SS and hold +6.6 ps at FF in both
modes, LDPC latency 1,212 cycles and interval 866 cycles, BCC 485 cycles per
1,000 bits, IR drop 1.78% on VDD and 2.08% on VSS, and 243.8 mW on the
sustained workload.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view
     - file in ``build/layout/views/``
     - make target
   * - routed GDS, cells merged
     - ``fec_decoder.gds``
     - ``layout-views``
   * - abstract LEF
     - ``fec_decoder.lef``
     - ``layout-views``
   * - Liberty at SS and FF
     - ``fec_decoder_slow.lib``, ``fec_decoder_fast.lib``
     - ``layout-views``
   * - netlist with supplies
     - ``fec_decoder.v``
     - ``layout-views``
   * - SPEF at the slow and fast corners
     - ``fec_decoder_slow.spef``, ``fec_decoder_fast.spef``
     - ``layout-views``
   * - integration SDC by mode
     - ``fec_decoder_func.sdc``, ``fec_decoder_shift.sdc``
     - ``layout-views``
   * - pin order
     - ``fec_decoder_pins.csv``
     - ``layout-views``
   * - agreement of the views
     - ``build/layout/views_check/``
     - ``views-check``
   * - approved cell list and count
     - ``build/synth/cells/``, ``build/synth/check/``
     - ``cells``, ``cell-count``

The integration notes describe each view, the pins, clocks, resets, scan
and supply.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - LDPC quantisation
     - the specification's limits (channel +-15, messages at most 9) cost
       about 0.2 dB at rate 1/2, with an error floor
   * - instance count
     - 96,909 after synthesis and 107,749 routed, against the
       requirement's estimate of about 50,000
   * - surviving mutants
     - 2 of 30; one proved equivalent, one with identical port traces on
       every bench run and no proof on the whole design
   * - timing models
     - input arcs 12 to 28 ps more pessimistic than the routed block
   * - extraction corners
     - one set of rules, so both SPEF files carry the same parasitics
   * - north pins
     - register, clock and scan groups interleaved along the north edge
