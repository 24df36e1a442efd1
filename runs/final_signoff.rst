Supply grid fixes and the whole sign-off
========================================

The first whole sign-off run (First whole sign-off run) failed on static IR
drop (10.2% VDD, 13.3% VSS at the register files) and on 204 DRC markers of
M6 wider than 640 nm. The RTL of commit bcab5fe and every other setting
stayed as they were, and three grids were laid and judged by the whole
sign-off run, each on a layout rebuilt with `make layout-final` from the
floorplan on.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - M6.W.2 markers
     - result
   * - M8 and M9 of 1.6 um at 21.6 um, four M5 straps a macro
     - 10.2%
     - 13.3%
     - 204
     - first run
   * - M8 and M9 of 2.0 um at 10.8 um, seven M5 straps a macro, seven cut rows in the M5-to-M8 stacks
     - 2.98%
     - 4.29% at the east survivor register file
     - 0
     - VSS over
   * - a second, 1.1 um pair between the 2.0 um ones
     - -
     - -
     - -
     - the grid generator laid only the first stripe set of each layer, so nothing changed
   * - M8 and M9 of 1.7 um at 5.4 um, 1.0 um apart, seven M5 straps a macro, seven cut rows
     - 1.78%
     - 2.08%
     - 0
     - chosen

The M6 markers came from the stacked vias between the M5 straps and the M8
straps. Each stack left an M6 landing as tall as the M8 strap (1.57 um),
and the deck allows 640 nm. Seven rows of cuts at 80 nm keep the landings
at 534 nm, which a scan of every supply shape in the database confirmed
(none over 640 nm, 2,718 before). The remaining VSS drop of the 10.8 um mesh
sat at the survivor register file in the south-east corner, 33 um east of
the last VSS bump column, so the lateral resistance of M8 set it. A mesh at
5.4 um with the widest straps that the 1.0 um wide-metal spacing allows
nearly doubles the lateral conductance of each rail.

The bump plan stayed as before (16 um bumps, 43.2 um apart on each rail in
rows 45 um apart, the rails staggered). With the finer mesh each bump lands
on several straps of its rail, so the sign-off sources are now every M9
strap of the rail under a bump, at three points along it.

Whole sign-off run
------------------

`signoff run signoff/fec_decoder.toml --record` on the chosen grid
(layout of commit 8c90c61 with the grid of commit de6d30c, 20 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           drop/VDD 1.78 %, drop/VSS 2.0827 % (at most 3)
    FAIL  ir           pending/drop/VSS: nothing fails under the pending row
    SIGNOFF FAIL fec_decoder (not signed off): 27 passed; failed: ir

The only failure was the pending row of the drop that now passed, which was
then removed. The figures were written to runs/signoff.csv. A second whole
run on the same layout, with the row removed and the figures compared with
the record, gave::

    PASS  ir           2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +33.0 / +255.0 / +305.5 ps
   * - hold slack, func FF / SS
     - +7.8 / +26.9 ps
   * - setup and hold slack, shift
     - +625.2 ps (SS), +7.9 ps (FF)
   * - clock latency (SS), skew, slew at TT, port skew
     - 243 ps, 38.8 ps, 33.3 ps, 14.6 ps
   * - synthesized cells, placed cells
     - 96,909, 117,356
   * - SLVT share, off-list cells (final netlist)
     - 6.4%, 0
   * - utilisation
     - 54.1%
   * - DRC markers judged, router violations
     - 0, 0
   * - static drop, VDD and VSS
     - 1.78%, 2.08%
   * - power on the workload
     - 243.7 mW, 208.5 mW of it in the register files
   * - coverage, lines and branches
     - 99.9%, 99.9%
   * - mutants caught, all and control
     - 93%, 95%

The project's own scan shift check passed on the routed netlist of the
previous grid (16 chains of 1,844 or 1,845 flops, every flop chained, both
clock skews); the grid change touches no signal, and the check was not
repeated on this layout.
