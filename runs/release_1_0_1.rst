Release 1.0.1
=============

Release 1.0 (commit a690511) signed off, but three of the weaknesses that
its record listed would have stopped chip integration from taking the views
as they were. Its abstract obstructed every layer over the whole die, pins
included. Its timing models read 12 to 28 ps tighter than the block at the
input ports, for a cause that was not found. Its north pin groups were
interleaved along the edge. This record covers the three fixes and the
release run: ``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8``
on a clean checkout of commit 74dd178 into an empty build folder, 32
minutes in all. It rebuilt every stage from the cell list to the GDS, ran
the whole sign-off, the project's own checks on the final netlist and DEF,
the cell count, the hold census, the hand-off views, the views check and
the integration trial. The verdict was SIGNOFF PASS (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record not applicable), and
every own check passed. The RTL and the outline are those of 1.0.

North pin groups
----------------

The pin script gave each north group the free stretches of the edge that
no macro covers, and counted a macro only if it stood flush with the core's
top edge. The posterior macros end 0.02 um below it, so the script found
one stretch, the whole edge, and gave it to every group. The pin placer
then interleaved them (the table below). The stretches now come from the
macros' halos against the top edge, which leaves ten stretches of at least
4 um. The register port with ``cfg_clk`` and ``cfg_rst_n`` takes the west
one, beside the register block, ``clk`` and ``rst_n`` the one nearest the
core's centre, and scan the east one.

The floorplan check now holds each group to its stretch and the groups to
the order register, clocks, scan. On the placement of 1.0 it failed with 52
misses::

    MISS port clk at 89.568 um is outside the clock stretch 132.272-148.312
    MISS port reg_wdata[10] at 277.056 um is outside the register stretch 0.000-27.752
    MISS port scan_en at 131.328 um is outside the scan stretch 260.416-279.504
    north register pins: 1.440-277.080 um, stretch 0.000-27.752
    north clock pins: 86.496-89.592 um, stretch 132.272-148.312
    MISS north group clock overlaps the register group
    north scan pins: 0.768-144.888 um, stretch 260.416-279.504
    MISS north group scan overlaps the clock group
    FLOORPLAN CHECK FAIL: 52 misses

On the release layout it passed::

    north register pins: 0.768-27.672 um, stretch 0.000-27.752
    north clock pins: 132.288-132.408 um, stretch 132.272-148.312
    north scan pins: 260.448-278.712 um, stretch 260.416-279.504
    FLOORPLAN CHECK PASS

The clock pin now stands above the centre of the tree, and the register
port beside the register block, so both insertion delays fell (``cfg_clk``
by 37.2 ps at SS). The first rebuild left the worst hold end at FF at
5.0 ps after the repair on extracted wires, whose margin was 5 ps, and
sign-off read hold at FF 0.6 ps below the flow in 1.0. The repair's hold
margin is now 7 ps. It found 60 ends under it and added 60 buffers.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` draws one obstruction over
the whole die on every layer. ``flow/abstract_lef.py`` now cuts it back at
each signal pin on the pin's own layer, by the pin's depth and the layer's
spacing inward and by the spacing on either side, and around the M9 supply
straps. The spacing is the larger of the layer's plain spacing and its
spacing table's entry for a wide shape at the pin's run length, because the
obstruction is wide: 0.072 um on M4 and M5 and 1.0 um on M9 next to the
1.7 um straps. A first version with the plain spacing (0.024 um) left 61
metal spacing markers between the top's wires and the block in the router,
and OpenROAD's own router stopped with no access point for ``cfg_clk``.
Openings of pins at a 0.096 um pitch merge into slots, which leaves 10
rectangles on M4 and 15 on M5. On M9 nothing of the obstruction is left
between the straps, which stand 1.0 um apart.

The views check reads the openings with the same rule. It found 379
misses on the abstract of 1.0 (277 signal pins and 102 strap shapes)::

    MISS llr_data[0]: signal pin on M4: obstruction 0.0 0.0 279.504 175.5 covers the pin

Integration trial
-----------------

``make integration-trial`` (``tools/trial.mk``) checks the abstract's
openings, builds a top of 331.344 x 227.340 um with one copy of the block
at R0 and a port opposite every signal pin on the same layer, feeds the
block's M9 straps from Pad straps through V9 vias, routes on M2 to M7,
traces the routed DEF for opens, and times the top with the models and the
integration constraints at SS and FF, one corner a session.

On the views of 1.0 it failed, at the openings only::

    abstract_lef: 379 pin openings missed in .../views/fec_decoder.lef
    trial: drc markers 0
    trial: unrouted nets 0
    trial: power grid faults 0
    trial: layout PASS
    route_check: 277 nets, 0 unrouted, 0 open
    integration trial: FAIL at abstract pin openings after 3 s

The router reached every pin of the 1.0 abstract all the same, with no
marker: its wires end 0.012 um inside the whole-die obstruction, and
neither the router nor OpenROAD's own router flags an obstruction over the
block's own pin. Routing alone would therefore not have caught the 1.0
abstract, and the openings check stands in for a router that holds such an
obstruction against the pin.

On the release views it passed::

    abstract_lef: 0 pin openings missed in .../views/fec_decoder.lef
    trial: drc markers 0
    trial: unrouted nets 0
    trial: power grid faults 0
    route_check: 277 nets, 0 unrouted, 0 open
    trial timing slow west: 93 ports, worst setup 167.5 ps, worst hold -20.3 ps
    trial timing slow east: 70 ports, worst setup 136.2 ps, worst hold -14.5 ps
    trial timing slow register: 77 ports, worst setup 2514.8 ps, worst hold 31.8 ps
    trial timing fast west: 93 ports, worst setup 307.2 ps, worst hold 18.2 ps
    trial timing fast east: 70 ports, worst setup 215.8 ps, worst hold 28.6 ps
    trial timing fast register: 77 ports, worst setup 2645.2 ps, worst hold 17.7 ps
    integration trial: PASS in 3 s

The negative hold at SS belongs to the integration constraints, not to the
block. They set minimum delays from the insertion delay at FF (153.4 ps)
and maximum ones from that at SS (239.1 ps), so one file serves both
corners. At SS the clock reaches the registers 85.7 ps later than the
minimum delays assume, and port hold reads that much pessimistic. Port
hold is judged at FF, where the trial gives +17.7 ps or more. The scan
ports are not timed in the functional mode.

Timing models
-------------

The views check of 1.0 timed the block and the models under the
integration constraints with the derates taken out on both sides. The
paths of ``llr_valid`` at SS show the cause (setup and hold slack, ps):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - session
     - setup
     - hold
   * - block, derates taken out
     - 200.3
     - 23.2
   * - block, with its 5% derates
     - 172.1
     - 3.6
   * - model, derates taken out
     - 172.1
     - 3.6

The model was written under the block's derates, and its setup and hold
arcs carry them. Taking the derates out of the model's session changes
nothing, because STA's cell and net delay derates leave check arcs alone,
so the check compared a derated model against an underated block. The
clock-to-output arcs are plain delays instead. Read under the same
derates, ``out_valid`` at SS gives 212.3 ps of setup slack on the model and
212.6 on the block, and 236.1 on the model without them. The check now
keeps the derates on both sides, and every port agrees within 0.5 ps in
the release run, so it allows 1 ps either way. The residue is the table lookup of loads and
slews.

The model writer thus departs from the block only in where the derate
lives: inside the check arcs, and at the top for the output arcs. That
matches the block as long as the top derates cell and net delays by the
same 5%, which the integration notes now say. No pending row is needed.

The error of the models by port group, model slack minus block slack in
ps, as the 1.0 check read it (derates out on both sides) and as the
release check reads it (the same constraints on both sides). The scan
ports are not timed in the functional mode, and 30 of the 77 register
ports, write data bits 5 to 31 among them, reach no register.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ports, corner, check
     - 1.0 (a690511)
     - 1.0.1 (74dd178)
   * - ``llr_`` (93), SS, setup / hold
     - -28.2 to -0.4 / -19.7 to -0.1
     - -0.5 to 0.0 / 0.0 to 0.0
   * - ``out_`` (70), SS, setup / hold
     - -22.7 to +0.1 / -16.9 to -0.1
     - -0.5 to 0.0 / -0.3 to 0.0
   * - ``reg_`` (47), SS, setup / hold
     - -6.3 to -0.1 / -6.5 to 0.0
     - -0.2 to 0.0 / -0.1 to 0.0
   * - ``llr_`` (93), FF, setup / hold
     - -16.4 to -0.3 / -12.2 to 0.0
     - -0.4 to 0.0 / 0.0 to 0.0
   * - ``out_`` (70), FF, setup / hold
     - -14.3 to 0.0 / -10.7 to 0.0
     - -0.4 to 0.0 / -0.2 to 0.0
   * - ``reg_`` (47), FF, setup / hold
     - -3.7 to 0.0 / -3.9 to 0.0
     - -0.2 to 0.0 / -0.1 to 0.0

The views check fails on a damaged copy first, as it must. In the release
run it reported all three faults of the copy::

    MISS LEF pin llr_data[0] [('M4', 0.0, 91.584, 0.084, 91.608)] differs from the DEF [('M4', 0.0, 91.392, 0.084, 91.416)]
    MISS abstract opening: clk: signal pin on M5: obstruction 132.384 175.416 132.408 175.5 covers the pin
    MISS slow setup llr_data[0]: model slack 389.0 ps, block 370.4 ps
    VIEWS CHECK FAIL (419 misses)

and then passed on the release views::

    ports: 277 signal ports alike in netlist, LEF, DEF, pin order, slow model, fast model
    pin shapes: 279 of 279 LEF pins equal to the DEF
    abstract openings: every signal pin open on its own layer, supply pins open on M9
    model slow setup: 210 ports, model minus block from -0.5 ps (llr_ready) to +0.0 ps (reg_addr[6]), allowed -1 to +1
    model fast hold: 210 ports, model minus block from -0.2 ps (out_data[17]) to +0.0 ps (llr_desc[14]), allowed -1 to +1
    VIEWS CHECK PASS

Before and after
----------------

Release 1.0 is the release run of a690511, release 1.0.1 that of 74dd178.
Pin spans are pin centres from the pin order view, insertion delays the
mean clock arrival at the rising-edge registers from the ``.arrival``
views, and slacks sign-off's, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0
     - 1.0.1
   * - register group (79 pins), x
     - 1.452 to 277.068 um
     - 0.780 to 27.660 um
   * - clock group (2 pins), x
     - 86.508 to 89.580 um
     - 132.300 to 132.396 um
   * - scan group (33 pins), x
     - 0.780 to 144.876 um
     - 260.460 to 278.700 um
   * - ``clk`` insertion delay, SS / FF
     - 242.8 / 159.2
     - 239.1 / 153.4
   * - ``cfg_clk`` insertion delay, SS / FF
     - 91.9 / 57.6
     - 55.0 / 34.6
   * - port skew at SS
     - 15.2
     - 8.3
   * - setup, func, SS / TT / FF
     - +44.7 / +253.0 / +303.6
     - +52.1 / +253.7 / +297.2
   * - hold, func, SS / TT / FF
     - +31.1 / +13.9 / +6.6
     - +26.5 / +15.2 / +6.9
   * - setup, shift, SS / TT / FF
     - +582.0 / +693.1 / +753.5
     - +566.3 / +694.1 / +762.6
   * - hold, shift, SS / TT / FF
     - +31.1 / +16.6 / +6.6
     - +25.1 / +15.2 / +7.1
   * - model error, worst port
     - -28.2
     - -0.5
   * - integration trial
     - fails at the openings (routes with 0 markers)
     - passes
   * - placed cells
     - 107,726
     - 108,400
   * - hold buffers (scan, data, macro, logic)
     - 654 (4, 327, 33, 290)
     - 681 (0, 257, 89, 335)
   * - cell area
     - 19,171.0 um2
     - 19,293.8 um2
   * - signal wire length
     - 1,001,915 um
     - 986,616 um
   * - power on the workload run, TT
     - 243.8 mW
     - 244.0 mW
   * - static IR drop, VDD / VSS
     - 1.78% / 2.08%
     - 1.82% / 2.08%
   * - SLVT share
     - 7.2%
     - 7.5%

The targets of the release were met: setup at SS of at least +25 ps
(+52.1 ps), hold at FF of at least +5 ps in both modes (+6.9 and +7.1 ps),
insertion delays no more than 5 ps worse than 1.0's (all four fell), and
SIGNOFF PASS. Other figures moved both ways. The hold margin of 7 ps
added 27 hold buffers, and the layout has 674 cells more than 1.0's
(+0.6% of cell area), most of them from the repair after the clock tree.
Hold at SS fell by 4.6 ps in the functional mode and 6.0 ps in shift mode,
and shift setup at SS by 15.7 ps, all far above their limits. The LDPC and BCC figures of the bench, coverage (99.9% and
99.9%) and mutants (96.7%, control 95%) are those of 1.0, since the RTL is
unchanged.

Weaknesses found
----------------

- Neither router holds an obstruction against a block's own pin, so a
  routed top would not have shown the 1.0 abstract's fault. The trial
  catches it only through the openings check.
- The openings follow the layers' plain spacing and spacing tables. The
  end-of-line, corner and keep-out rules of the technology LEF are not
  modelled, and the trial's router reported no marker against them.
- The integration constraints read port hold 85.7 ps pessimistic at SS,
  because one file carries the minimum delays of FF. Per-corner
  constraints were not written.
- The views check compares the functional mode only. The models are
  written from the functional constraints, so the scan ports have no
  timed arc in them.
- The floorplan check takes the stretches from the same procedure as the
  pin script. A fault in that procedure would pass both, which is why the
  check was also run on the placement of 1.0, where it failed.
- The model writer warns that it leaves out exceptions with ``-through``
  or ``-to``. The views check found no port that differs, but the models
  are not checked for paths the block does not time.
- The kit has one set of extraction rules, so the slow and fast SPEF files
  differ only by rounding.
- Write data bits 5 to 31 of the register port reach no register, and have
  no arc in the timing models.

Not run
-------

The trial checked no layer above M7 for DRC (the Pad straps and V9 vias
included), ran no LVS or antenna check of the top, and timed the top in
the functional mode only. Nothing of the top was checked by sign-off.
