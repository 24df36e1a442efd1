Closure and release 1.0
=======================

The layout of commit de6d30c signed off, but carried 10,293 hold buffers,
9% of its instances. This record covers the change that removed most of
them, the bench case that caught one more mutant, and the release run:
``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` on a clean
checkout of commit a690511 into an empty build folder, 29 minutes in all.
It rebuilt every stage from the cell list to the GDS, ran the whole
sign-off, the project's own checks on the final netlist and DEF, the cell
count, the hold census, the hand-off views and the views check. The
verdict was SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), and every own check passed.

Hold buffers
------------

``flow/hold_census.py`` follows each hold buffer of the final netlist to
the pins it delays. On the layout of de6d30c, 9,411 of the 10,293 stood in
front of scan data inputs. The chains were stitched by location after
global placement, and the clock tree, built later, clusters registers its
own way, so chain neighbours sat on different leaves. With a 10 ps hold
uncertainty and the 5% derates on the parts of the two clock paths that
are not shared, a shift path between leaves that meet only near the root
missed hold by up to 20 ps. The clock tree stage then found 3,829 ends
under its 5 ps margin.

The chains are now stitched again after the clock tree
(``flow/scan_reorder.tcl``), in the order of a depth-first walk of each
clock's tree with the nearest branch first. In the release layout 28,167
of the 29,511 neighbour pairs share a leaf net, and the rest meet at a near
branch. The ``cfg_clk`` registers form one piece of chain 15 with two
lockup latches.

Two repairs also padded ends that met their margin. At global route the
repair found 5 ends under 5 ps and added 602 buffers (124 and 2,056 on the
layout of de6d30c). On extracted wires it found one end, at 4.97 ps, and
added 1,980 buffers while the worst slack went from 5.38 to 8.12 ps. The
repair at global route is now left out, and ``flow/eco.tcl`` puts one
``BUFx2_ASAP7_75t_R`` in front of each end under the margin, round by
round. In the release layout it found 2 ends at the fast corner (worst
-7.1 ps) and added 3 buffers. Its report says that the wires of 0 nets were
routed again, because the buffer insertion already drops the wires of the
nets that it splits, which the script does not count. The detailed route
that follows wires them, and the timing after it is on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - hold repair
     - de6d30c, ends / buffers
     - release, ends / buffers
   * - clock tree stage
     - 3,829 / 6,257
     - 171 / 651
   * - global route
     - 124 / 2,056
     - not run
   * - extracted wires
     - 1 / 1,980
     - 2 / 3

Before and after
----------------

The figures before come from the whole sign-off run on the layout of
de6d30c (``runs/final_signoff.rst``), the figures after from the release
run. Slacks are sign-off's, with extracted parasitics, in picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - de6d30c
     - release (a690511)
   * - hold buffers in front of scan inputs
     - 9,411
     - 4
   * - hold buffers in front of flop data inputs
     - 493
     - 327
   * - hold buffers in front of register file inputs
     - 37
     - 33
   * - hold buffers in front of gate inputs and ports
     - 270
     - 290
   * - hold buffers in front of pins of more than one kind
     - 82
     - 0
   * - hold buffers in all
     - 10,293
     - 654
   * - placed standard cells (sign-off)
     - 117,356
     - 107,726
   * - standard-cell area
     - 19,886.1 um2
     - 19,171.0 um2
   * - signal wire length
     - 916,002 um
     - 1,001,915 um
   * - power on the workload run, TT
     - 243.7 mW
     - 243.8 mW
   * - of which the register files
     - 208.5 mW
     - 208.5 mW
   * - setup, func, SS / TT / FF
     - +33.0 / +255.0 / +305.5
     - +44.7 / +253.0 / +303.6
   * - hold, func, SS / TT / FF
     - +26.9 / +14.8 / +7.8
     - +31.1 / +13.9 / +6.6
   * - setup, shift, SS / TT / FF
     - +625.2 / +727.0 / +784.3
     - +582.0 / +693.1 / +753.5
   * - hold, shift, SS / TT / FF
     - +26.9 / +15.8 / +7.9
     - +31.1 / +16.6 / +6.6
   * - SLVT share
     - 6.4%
     - 7.2%
   * - static IR drop, VDD / VSS
     - 1.78% / 2.08%
     - 1.78% / 2.08%

The targets of the closure were met: scan-input hold buffers down by more
than three quarters (9,411 to 4), hold at FF of at least +5 ps in both
modes (+6.6 ps), setup at SS of at least +25 ps (+44.7 ps), and SIGNOFF
PASS kept. The cell power fell by less than 0.2 mW, because the removed
buffers were small and the chains now run longer wires: the walk of the
tree jumps between branches, and the signal wire length grew by 9%.

Mutants
-------

The sign-off draw of 30 mutants left three survivors at de6d30c. The bench
run ``test=bcc_rates`` now also decodes case ``bcc_close``, two rate-1/2
BCC blocks at 2 dB chosen by ``model/gen_cases.py`` because their decoded
bits change when ACS node 51 loses bit 6 of the half branch difference
between predecessors 2 and 3. The mutant of that bit is caught (the run
fails at output beat 1 on a mutated copy and passes on the design), and
the release run caught 29 of 30 (96.7%), control 19 of 20 (95%).

Two survivors remain and stay listed in ``signoff/pending``:

- ``processing_lane.v:44``, bit 0 of ``next_second`` inverted at the
  input of the compare ``value >= 10``. Inverting bit 0 swaps 2k and 2k+1,
  and the threshold is even, so the compare gives the same result for all
  32 inputs. An enumeration of the 32 inputs found no difference, and the
  same enumeration against a threshold of 11 found input 11. The
  equivalence checker proved a lane with the mutant equal to the lane as
  written, and reported a difference for bit 1 inverted.
- ``layer_scheduler.v:297``, the reset value of ``front_valid`` inverted.
  ``front_valid`` is then 1 only during the core reset and the first cycle
  after it, when every unit that reads it is itself held: ``prefetch``,
  ``back_ready`` and ``admit`` wait for ``back_valid``, which is 0 after
  reset, ``core_busy`` is sampled only after a status request, and the lane
  clock enable gives one extra edge to data registers that are written
  before use. The twelve bench runs were traced at every port on the design
  and on a mutated copy, and the traces were identical. A formal proof on
  the whole design ran out of its 20-minute budget undecided.

Hand-off views
--------------

``make layout-views views-check`` in the release run wrote the GDS, LEF,
both timing models and SPEF files, the netlist with supplies, the
integration SDC of both modes and the pin order, and the check passed::

    ports: 277 signal ports alike in netlist, LEF, DEF, pin order, slow model, fast model
    pin shapes: 279 of 279 LEF pins equal to the DEF
    integration SDC, func: read on the final netlist without a warning
    integration SDC, shift: read on the final netlist without a warning
    model slow setup: 210 ports, model minus block from -28.2 ps (llr_valid) to +0.1 ps (out_stream[1]), allowed -35 to +3
    model fast hold: 210 ports, model minus block from -12.2 ps (llr_valid) to -0.0 ps (reg_rdata[0]), allowed -35 to +3
    VIEWS CHECK PASS

It failed first, as it must, on a copy whose abstract had ``llr_data[0]``
moved by 0.192 um.

Weaknesses found
----------------

- The models' input arcs are 12 to 28 ps more pessimistic than the block's
  own timing, the same amount for setup and hold. The cause was not found.
  The check allows 35 ps.
- The kit has one set of extraction rules, so the slow and fast SPEF files
  differ only by rounding.
- The abstract obstructs every layer over the whole die, pins included.
  A top-level route to the pins was not tried.
- The north pin groups have the whole edge as their region, because no
  macro stands flush with the north edge and the pin script found no gap
  to confine them. The pins are on the north edge, as the requirements
  ask, but the register, clock and scan groups are interleaved along it.
- Write data bits 5 to 31 of the register port reach no register, and have
  no arc in the timing models.

Not run
-------

No timing of the block inside a top level, no check of the GDS beyond
sign-off's own DRC and LVS, and no proof of the ``front_valid`` mutant on
the whole design.
