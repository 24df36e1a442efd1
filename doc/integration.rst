FEC decoder integration notes
=============================

``fec_decoder`` is delivered as one flat hard block in ASAP7. The SoC
places sixteen of them, eight per radio. The MIMO demapper abuts the west
edge and drives the LLR port, and the decoded bits leave on the east edge
towards the MAC descrambler. Register access, clocks, resets and scan enter
on the north edge. Two dies are delivered. Release 1.1.2 is a metal-only
change of release 1.1 (commit 6e56cbb), whose base layers it keeps, for
SoCs already built (sections Release 1.1.1 and Releases 1.1.2 and 1.5).
The gated die of release 1.5 serves new SoCs at 1.0 GHz and at 1.1 GHz
(sections Speed grades and The gated die at 1.0 GHz). A figure names the
run that gave it. The figures of 1.1.2 and 1.5 come from their sign-off
runs and own checks at commit a69def7 (record ``runs/release_1_5.rst``),
and figures that no later run changed come from the release run of
1.1.1, a whole sign-off of commit 185bd30 from a clean checkout (record
``runs/release_1_1_1.rst``).

Outline and placement
---------------------

The outline was fixed at RTL freeze. The core is 277.344 x 173.340 um and
the die 279.504 x 175.500 um (49,053 um2), with 1.08 um between core and
die on each side. The die height is 650 rows of 0.27 um.

Copies are placed with their origin on the 0.054 um grid in x and on a row
boundary in y. Only orientations R0 and MX keep the LLR port on the west
edge. MX moves the north pins to the south edge. Keep a halo of at least
2 um between copies and around other blocks, except on the west edge,
where the demapper abuts and its pins face the LLR pins.

The abstract obstructs every layer from M1 to M9 over the die, so the SoC
routes no wire over the block. The obstruction is cut back at each signal
pin on the pin's own layer, by the pin's depth plus 0.072 um inward and by
0.072 um on either side, which is the spacing of M4 and M5 next to a wide
shape. A wire of the top therefore reaches each pin from outside the die
on the pin's layer. Openings of pins at a 0.096 um pitch merge into one
slot. On M9 the obstruction is cut back by 1.0 um around the supply
straps, the spacing of M9 next to a strap of that width, so nothing is
left of it between straps 1.0 um apart. The straps are fed from above with
V9 vias from Pad.

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north
edge, on the routing tracks of their layer. The table is taken from the pin
order view (``fec_decoder_pins.csv``), which gives every pin with its edge,
layer, position and order along the edge. Positions count from the die's
lower left corner, along y on the west and east edges and along x on the
north edge.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 26 26

   * - edge
     - pins
     - layer
     - span (um)
     - order along the edge
   * - west
     - ``llr_desc`` (24)
     - M4
     - 73.260 to 75.852
     - 1 to 25
   * - west
     - ``llr_stream`` (2)
     - M4
     - 75.564 to 75.948
     - 24 to 26
   * - west
     - ``llr_last``
     - M4
     - 77.964
     - 27
   * - west
     - ``llr_valid``
     - M4
     - 78.444
     - 28
   * - west
     - ``llr_ready``
     - M4
     - 78.540
     - 29
   * - west
     - ``llr_data`` (64)
     - M4
     - 91.404 to 97.452
     - 30 to 93
   * - north
     - ``reg_wdata`` (32)
     - M5
     - 0.780 to 27.660
     - 1 to 79
   * - north
     - ``reg_rdata`` (32)
     - M5
     - 1.452 to 13.932
     - 8 to 61
   * - north
     - ``reg_addr`` (10)
     - M5
     - 2.988 to 12.204
     - 24 to 43
   * - north
     - ``cfg_clk``
     - M5
     - 10.284
     - 33
   * - north
     - ``cfg_rst_n``
     - M5
     - 11.340
     - 34
   * - north
     - ``reg_ack``
     - M5
     - 11.724
     - 38
   * - north
     - ``reg_req``
     - M5
     - 13.260
     - 54
   * - north
     - ``reg_write``
     - M5
     - 13.452
     - 56
   * - north
     - ``rst_n``
     - M5
     - 132.300
     - 80
   * - north
     - ``clk``
     - M5
     - 132.396
     - 81
   * - north
     - ``scan_out`` (16)
     - M5
     - 260.460 to 261.900
     - 82 to 97
   * - north
     - ``scan_en``
     - M5
     - 261.996
     - 98
   * - north
     - ``scan_in`` (16)
     - M5
     - 275.916 to 278.700
     - 99 to 114
   * - east
     - ``out_valid``
     - M4
     - 109.836
     - 1
   * - east
     - ``out_stream`` (2)
     - M4
     - 109.932 to 110.028
     - 2 to 3
   * - east
     - ``out_ready``
     - M4
     - 110.124
     - 4
   * - east
     - ``out_last``
     - M4
     - 110.220
     - 5
   * - east
     - ``out_error``
     - M4
     - 110.316
     - 6
   * - east
     - ``out_data`` (64)
     - M4
     - 110.412 to 116.460
     - 7 to 70


The LLR port sits between the two staging macros on the west edge, and
the output port near the middle of the east edge. The north pins stand in
three groups, each in a stretch of the edge that no posterior macro's halo
reaches. The register port with ``cfg_clk`` and ``cfg_rst_n`` takes the
west stretch (0 to 27.752 um), beside the register block. ``clk`` and
``rst_n`` take the stretch nearest the core's centre (132.272 to
148.312 um), where the clock tree's root is fed from. Scan takes the east
stretch (260.416 to 279.504 um). The write data bits 2 to 31 of the
register port reach no register (CONTROL, the only writable register, holds
two bits).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 18 18

   * - clock
     - frequency
     - use
     - insertion delay at SS
     - insertion delay at FF
   * - ``clk``
     - 1.0 GHz
     - core, LLR port, output port
     - 229.8 ps
     - 148.0 ps
   * - ``cfg_clk``
     - 200 MHz
     - register port, asynchronous to ``clk``
     - 52.0 ps
     - 32.6 ps
   * - both
     - 100 MHz
     - scan shift
     - as above
     - as above

The insertion delay is the mean clock arrival at the block's rising-edge
registers, from the clock pin, with the routed parasitics of each corner
(the ``.arrival`` files beside the timing models). The table gives release
1.1.1's die, whose clock tree release 1.1.2 keeps (0.1 ps apart at most),
and section Speed grades gives each die's. The register files are
clocked about 40 ps ahead of the registers that feed them, inside the
block. The port registers of each clock lie within 5.8 ps of each other
at SS in the functional mode, and the scan port registers within 15.0 ps
in shift mode (sign-off's port skew). The top's clock
tree balances each copy's ``clk`` pin against the neighbours' registers with
these figures.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of
setup uncertainty and 10 ps of hold uncertainty on both clocks.

``rst_n`` and ``cfg_rst_n`` are active low and can be asserted and
released at any time. Each is synchronized inside the block, and both
clocks must run while either reset is low. ``rst_n`` must stay low for at
least 8 ``clk`` and 4 ``cfg_clk`` cycles, and ``cfg_rst_n`` for at least
8 ``clk`` and 5 ``cfg_clk`` cycles (the FEC decoder interface, section
Resets). During scan shift both resets must be inactive.

Constraints
-----------

The integration constraints are written from the block's own constraints
of each mode, one file for each mode and corner, and each is read on its
own in any STA session with that corner's libraries.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - file
     - mode
     - corner and use
   * - ``fec_decoder_func_slow.sdc``
     - functional
     - SS, with ``fec_decoder_slow.lib``
   * - ``fec_decoder_func_fast.sdc``
     - functional
     - FF, with ``fec_decoder_fast.lib``
   * - ``fec_decoder_shift_slow.sdc``
     - scan shift
     - SS, with ``fec_decoder_shift_slow.lib``
   * - ``fec_decoder_shift_fast.sdc``
     - scan shift
     - FF, with ``fec_decoder_shift_fast.lib``

Like the kit's Liberty, they give times in ps and loads in fF. They give
the clocks, the port budgets as plain numbers, the case analysis on
``scan_en`` and the exceptions, each with its reason. The budgets below
count from the neighbours' clock. The block's own constraints count them
from the clock arrival at one register of each clock, the one whose
arrival lies nearest the mean, and each integration file counts them from
the block's clock pin by adding that register's arrival at its own corner,
the late arrival to maximum input delays and the early one to minimum
input delays (the other way round for outputs). Each corner's port slacks
therefore read as the block's own, in setup and hold.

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
because it comes from the east neighbour over a long wire. Inputs are
registered next to their pins and outputs leave from registers, so the
budgets hold for any neighbour that meets them.

The resets and the paths between ``clk`` and ``cfg_clk`` pass through
synchronizers. Their setup is bounded by one core period (1.0 ns) and they
have no hold check. In shift mode the functional ports carry no data, and
they are not timed. ``scan_en`` is held at 0 in the functional mode and at
1 in shift mode, so neither mode times it (see Scan). Cells have a 5% derate for on-chip variation, and the
register files, whose timing view is typical only, have 10%.

Scan
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, of
1,844 and 1,845 flops, 29,512 in all, with the 231 spare flops on
none. The chains are
stitched after the clock tree in the order of a walk of the tree, so that
neighbours in a chain share a leaf buffer. The 66 ``cfg_clk`` registers
form one piece of chain 6, with a lockup latch at each change of clock
(two in all, ``scan_lockup_*``), so both clocks can shift together at
100 MHz. Every chain starts and ends on a ``clk`` register.

``scan_en`` is 1 in shift mode and 0 in functional mode, and it also opens
every clock gate of the block. It drives a buffer tree inside the block.
Sign-off and the integration constraints hold it constant in each mode,
so neither times it. The layout's own constraints leave it free and time it
as an input of ``clk`` with the scan port's functional budget of 0.4 ns,
so the tree settles within the ``clk`` period in which the SoC changes it.
``scan_out`` is driven only in the layout and reads 0 in RTL simulation.

Spare cells
-----------

The block carries 77 spare modules in its base layers for a later change
in metal only. Each is 21 RVT cells in two abutting rows: three scan flops
(``SDFHx1``), two each of ``NAND2x1``, ``NOR2x1``, ``AO22x1`` and
``INVx1``, one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``,
``AO32x1``, ``INVx2``, ``BUFx2`` and ``BUFx4``, and a ``TIELOx1`` and a
``TIEHIx1``. Their cells are named ``spare_mNN_kind_index`` and are fixed
in the DEF. Four modules stand in each of the register block, the layer
scheduler, the output packer and the LLR ingress, and the rest are spread
so that no standard-cell site is farther than 23.0 um from one. The
insertion stage writes a record of every spare cell with its module,
master, place and orientation (``spares.csv`` beside the placement
database in the build folder), and the placement picture by unit draws
the modules.

Every input of a spare cell is tied to its module's ``TIELOx1`` and every
output is open. Each flop hangs on the nearest leaf buffer of its clock
(``clk``, and in the register block's modules two flops of each on
``cfg_clk``), so its clock arrives with that of the registers on the same
leaf, and sign-off times it like theirs. They are on no scan chain.

A metal-only change uses spares as follows. It disconnects the spare's
inputs from the tie net and connects them, and its output, to the nets of
the change, on metal and vias only, and leaves every cell, well, implant
and base-layer shape where it is. A spare flop keeps its clock pin where
it is. A spare that the change does not use stays tied. The change must
keep the tie net of every module whose cells stay unused, and must be
timed, checked for equivalence with the changed RTL and signed off again
like the block itself. A spare flop that a change takes into its logic is
not scanned unless the change also joins it into a chain, and the test
coverage drops by the faults that only that flop observes.

Release 1.1.1
-------------

Release 1.1.1 is a metal-only change of release 1.1 for the register
interface. ID reads 0x0FEC0101, DROPPED and DECODED stop at 0xFFFF instead
of wrapping, and STATUS bit 3 (``drop_seen``) shows a drop since the
previous snapshot (the interface description, section Snapshots, counters
and drop_seen). Firmware that reads the counters at long intervals should
read STATUS first and DROPPED after it, since each read takes and clears
the flag.

The base layers are those of 1.1: every cell, its master and place, the
fill, the wells and implants, the pins, the pin order, the outline and
the clock tree, which sign-off's frozen check proves against 1.1's DEF.
The change uses 42 spare cells of the register block's four modules and
reroutes 87 nets on M2 to M4. The masks that change are M1 (the lower
enclosures of the new vias), M2, M3, M4 and the vias V1 to V3; V0, M5 to
M9, V4 to V9 and Pad are unchanged. A SoC that takes 1.1.1 in place of 1.1
needs new masks for those seven layers only.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - against release 1.1
   * - GDS, netlist, SPEF
     - rewritten from the changed layout
   * - LEF, pin order
     - unchanged: the abstract equals 1.1's pin by pin and obstruction by
       obstruction (the supply pins are written in the other order), and
       the pin order file is the same byte for byte (``make
       eco-views-diff``)
   * - Liberty, SDC, clock arrival
     - rewritten from the changed layout, one session a corner; the
       views check holds the models within 0.7 ps of the changed block
       in both modes and the integration constraints within 1.0 ps of
       its own (0.1 ps in 1.1, because the reference register of the
       arrival files changed)
   * - spare record
     - 1.1's ``spares.csv`` with the patch table ``eco/patch_table.csv``,
       which gives each spare that the change uses and its new nets

Commit 336f38b holds 1.1.1 as a change on the frozen design of 1.1 and is
the hand-off commit. No view changed. Each view of its release run was
compared with the same view of the release run of 185bd30 by ``cmp``:
LEF, netlist, Liberty, SPEF, clock arrival, integration SDC and pin order
are equal byte for byte, and the GDS differs only in its dates, with equal
digests once they are cleared.

The used spares are no longer free for a later change. Every site is still
within 23.0 um of a spare module, but the four modules of the register
block are in use, so the farthest site from a module with every cell free
is 43.6 um away, in the register block's corner of the core (module m59 the
nearest). The three spare flops that the change uses (``drop_seen``, its
snapshot and ``dropped_full``) are not on a scan chain, and the faults that
only they observe are not covered by scan (the specification, section
Spare cells).

Releases 1.1.2 and 1.5
----------------------

Releases 1.1.2 and 1.5 mend the register block (the interface
description, sections Register port, Snapshots, counters and drop_seen,
and Resets). ID reads 0x0FEC0102.

- A read takes ``drop_seen`` and clears it only if ``reg_req`` is still
  high at the first rising edge of ``cfg_clk`` at which ``reg_ack`` is
  high. The SoC's register master must hold ``reg_req`` over that edge.
  A master that lowers ``reg_req`` on the falling edge at which it sees
  ``reg_ack`` still gets the read data, but sees the flag again in its next
  read.
- A read that a register reset ends, or whose request falls before that
  edge, leaves the flag for the next snapshot. When ``cfg_rst_n`` falls,
  the master can withdraw the access or hold it.
- When ``cfg_rst_n`` falls before ``rst_n`` has risen, ``llr_ready``
  stays low until both resets have ended and the reset configuration has
  reached the core, so the first codeword takes shift 0. When it falls
  later, the interface description, section Resets, row both, gives the
  outcome.
- ``cfg_rst_n`` now also enters a two-flop synchronizer on ``clk``. The
  integration constraints bound it with the same maximum delay of one
  core period from the pin to every register, with no hold check, as
  before.

Release 1.1.2 is release 1.1.1's die with the mend in metal only. Its base
layers are 1.1's, and against 1.1.1 the masks of M1 (the lower enclosures
of the new vias), M2, M3, M4 and V1 to V3 change. The change uses 63
spare cells, 21 more than 1.1.1, and reroutes 124 nets. Its abstract
equals 1.1's pin by pin and obstruction by obstruction, and its pin order
file is the same byte for byte (``make eco-views-diff``). Its GDS,
netlist, SPEF, Liberty, clock arrivals and integration SDCs are written
again from the changed layout (``build/eco/views/``), and the views check
holds the models within 1 ps of the block. The change's path from
``reg_req`` runs through spare modules 21 and 33 um from the register
block, so the setup time of ``reg_req`` in 1.1.2's models is 433.8 ps at
SS and 188.0 ps at FF, where 1.1.1's was about 74 ps at SS. The
integration constraints leave it about 2.5 ns at SS (an input delay of
2,056.7 ps in the 5 ns ``cfg_clk`` period), but a SoC that budgeted
``reg_req`` by 1.1.1's model must time it again. The six flops that the mend
adds are spare flops on no scan chain, so the chains and test patterns of
1.1.1 apply unchanged. Sign-off gave setup +42.7 ps at SS and hold +7.3 ps
at FF, 244.0 mW on the workload at TT and a static drop of 1.74% on VDD
and 2.08% on VSS.

Release 1.5 is a new layout of the gated die, with the mend, from the
1.1 GHz grade's own copy. It replaces the die of releases 1.3 and 1.4 at
both grades, and all of its masks and views are new, on the same outline,
pins and pin order. A SoC that took the die of 1.3 or 1.4 takes all of
1.5's views, times hold again and generates its scan patterns again, as
for any new layout.

Speed grades
------------

The 1.1 GHz grade is release 1.1.1's function laid out anew on the same
outline and pins, first in release 1.2 and, with every register-file port
clocked through a gate of its own, in release 1.3, whose masks replace
1.2's. Release 1.4 shipped the same die also at 1.0 GHz. Release 1.5 lays
the gated die out again with the function of 1.1.2, and its masks replace
those of 1.3 and 1.4 at both grades (section The gated die at 1.0 GHz).
The SoC places one grade or the other in the same slot, and both read ID
0x0FEC0102 (the specification, section Speed grades). The views of release
1.1.2's die come from its changed layout (``build/eco/views/``), the
1.1 GHz grade's from the gated die's own layout (``build/fast/views/``),
with the same file names.

The abstract of the 1.1 GHz grade is the same file as release 1.1's,
byte for byte, and so is the pin order. Release 1.5 did not change either::

    $ cmp build/layout/views/fec_decoder.lef build/fast/views/fec_decoder.lef
    $ diff build/layout/views/fec_decoder_pins.csv build/fast/views/fec_decoder_pins.csv
    $ python3 eco/compare_abstract.py build/eco/views/fec_decoder.lef build/fast/views/fec_decoder.lef
    abstract: 279 pins and the obstructions compared, 0 differ

1.1.2's abstract holds the same pins and obstructions with the supply pins
in the other order, because its database was read from DEF. ``make
fast-views-diff`` holds the pins and the pin order to release 1.1's in
every release run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - view
     - 1.0 GHz grade (1.1.2)
     - 1.1 GHz grade (1.2)
     - 1.1 GHz grade (1.3)
     - 1.1 GHz grade (1.5)
   * - LEF, pin order
     - 1.1's
     - 1.1's
     - 1.1's
     - 1.1's
   * - GDS, netlist, SPEF
     - 1.1's base layers with 1.1.2's metal
     - a layout of its own
     - a layout of its own
     - a layout of its own
   * - integration SDC
     - ``clk`` at 1,000 ps, crossings and resets bounded at 1,000 ps
     - ``clk`` at 909 ps, crossings and resets bounded at 909 ps
     - as 1.2
     - as 1.2
   * - port budgets in the SDC
     - counted from this grade's arrival at the port registers
     - the same budgets in picoseconds, counted from this grade's arrival
     - as 1.2
     - as 1.2
   * - Liberty, minimum period of ``clk`` at SS
     - 964.4 ps
     - 896.4 ps
     - 890.1 ps
     - 904.7 ps
   * - ``clk`` insertion, SS (FF)
     - 229.8 ps (148.0 ps)
     - 232.4 ps (149.7 ps)
     - 232.9 ps (149.4 ps)
     - 235.8 ps (152.4 ps)
   * - ``cfg_clk`` insertion, SS (FF)
     - 52.1 ps (32.7 ps)
     - 60.6 ps (35.5 ps)
     - 55.7 ps (34.1 ps)
     - 59.4 ps (36.4 ps)

The columns of 1.1.2 and 1.5 are read from their views at a69def7, and
those of 1.2 and 1.3 come from their release runs. The gated die of 1.5
meets 909 ps at SS by 4.3 ps in its Liberty model, against 18.9 ps for the
die of 1.3.

The Liberty models have the same pins and arcs in every grade and release,
but the values differ, because the port registers, their buffers and the
scan chains' order are each layout's own. At SS and at the integration
loads (section Port timing, ``make gated-swap`` at a69def7), the late
clock-to-output delay of ``out_valid`` is 496.4 ps on release 1.1.2's die
and 464.7 ps on the gated die of 1.5, that of ``llr_ready`` 494.6 ps and
429.7 ps, and the setup time of ``llr_valid`` 121.4 ps and 139.9 ps. A SoC
that moves from one grade or release to another must take all of its views
together, never the LEF of one with the Liberty of the other, even though
the abstracts are equal. The integration trial routes and times each
grade's views in the small top at its own period.

Between releases 1.2 and 1.3 of the 1.1 GHz grade, ``fast/compare_liberty.py``
reduced every arc to the largest value of its tables and compared the
views written from the two layouts (release 1.2's release run and the
layout of release 1.3, then in ``build/fast/views/``). Both have 277
signal pins and the same 377 arcs. Apart from the scan ports, whose arcs
follow the chains' new order, the arcs that moved most at SS are the setup of
``out_ready`` (50.5 ps, now 112.2 ps), the clock-to-output of the
``reg_rdata`` bits (up to 467.4 ps, now 527.6 ps) and of ``llr_ready``
(694.5 ps, now 752.2 ps), all at the largest load and slew of their
tables. The register files' clock gates change no pin and no arc of the
views. The models of the release run of cf7a33a, which carry the
midpoints, gave the same comparison at SS, because the largest value of
each table stands at one of the written points. The models of release 1.5
were not compared with those of 1.3 in this way.

The gated die at 1.0 GHz
------------------------

From release 1.4 the die of the 1.1 GHz grade is also the 1.0 GHz
product, and release 1.5's layout of it can take the slot of release
1.1.2's die in the SoC with the same outline, pins and pin order. It is a
layout of its own, not a metal change of 1.1.2, so its masks, chains and
timing are its own. Its 1.0 GHz views are written by ``make signoff`` to
``build/gated/views/``. GDS, LEF, netlist, SPEF, clock arrivals, pin order
and the four timing models are the 1.1 GHz grade's files, equal byte for
byte. The models were written under the grade's 0.909 ns constraints,
whose loads, driving cell and derates are those at 1.0 GHz, and the views
check with the block timed under the frozen constraints holds them within
-0.6 to +0.2 ps of the block (own checks at a69def7, record
``runs/release_1_5.rst``). The integration SDCs are written from
``constraints/func.sdc`` and ``constraints/shift.sdc``, with ``clk`` at
1,000 ps and ``cfg_clk`` at 5,000 ps in the functional mode (909 ps and
5,000 ps in the grade's set) and both at 10,000 ps in shift mode. A SoC
that takes the die takes all of these views together, hold timing at the
top is done again in both modes at SS and FF, and its scan test patterns
are generated again from the die's netlist (Scan chains, below).

The figures below compare 1.1.2's views (``build/eco/views/``) with the
die's 1.0 GHz views, from ``make gated-swap`` (``build/gated/swap/``) in
the working tree at a69def7, where both dies were built and signed off.
Both sets equal the views of the release run of e7a52b1 byte for byte,
the GDS's dates aside.

Abstract
~~~~~~~~

The die's abstract holds the same 279 pins and the same obstructions as
1.1.2's, and its pin order file is the same byte for byte. Only the supply
pins are written in the other order, as in 1.1.2 against release 1.1
(section Speed grades)::

    $ python3 eco/compare_abstract.py build/eco/views/fec_decoder.lef build/gated/views/fec_decoder.lef
    abstract: 279 pins and the obstructions compared, 0 differ
    $ diff build/eco/views/fec_decoder_pins.csv build/gated/views/fec_decoder_pins.csv

The obstructions of the two abstracts are equal on every layer.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layer
     - rectangles
     - area (um2)
     - against 1.1.2
   * - M1, M2, M3, M6, M7, M8
     - 1 each
     - 49,052.952 (the die)
     - equal
   * - M4
     - 10
     - 49,050.432
     - equal
   * - M5
     - 15
     - 49,051.099
     - equal
   * - M9
     - 4
     - 584.001
     - equal
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - 1 each
     - 49,052.952 (the die)
     - equal

Clock insertion
~~~~~~~~~~~~~~~

The insertion delays come from the arrival files of each die's views
(``fec_decoder_slow.arrival`` and ``fec_decoder_fast.arrival``), which give
each clock's mean arrival at its registers and the early and late arrival
at the reference register of the integration constraints
(``build/gated/swap/timing/insertion.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 28 20

   * - clock
     - corner
     - 1.1.2, mean (early, late)
     - die, mean (early, late)
     - change of the mean
   * - ``clk``
     - SS
     - 229.8 ps (211.7, 247.9)
     - 235.8 ps (214.6, 257.1)
     - +6.0 ps
   * - ``clk``
     - FF
     - 148.0 ps (136.5, 159.5)
     - 152.4 ps (139.6, 165.2)
     - +4.4 ps
   * - ``cfg_clk``
     - SS
     - 52.1 ps (47.1, 56.7)
     - 59.4 ps (54.2, 64.3)
     - +7.3 ps
   * - ``cfg_clk``
     - FF
     - 32.7 ps (30.0, 35.4)
     - 36.4 ps (33.6, 39.2)
     - +3.7 ps

The means count 29,692 ``clk`` registers in 1.1.2 and 29,706 in the die,
which has six spare flops more and eight chained ``clk`` registers more
(Scan chains, below), and 74 ``cfg_clk`` registers in 1.1.2 and 76 in the
die, whose chains hold two more. The top's clock tree must balance each
copy's ``clk`` pin with the die's figures.

Port timing
~~~~~~~~~~~

Each die's functional models, and its shift models for the scan ports,
were timed in a wrapper by static timing, as the views check times a
model, under 1.1.2's integration constraints of each mode and corner
without their derate lines. The loads are the constraints' ``set_load``
values and the input slews those of their driving cell
(``BUFx4_ASAP7_75t_R``, with the kit's Liberty of that corner). The die's
models were written under the 0.909 ns constraints, whose loads, driving
cell and derates equal those at 1.0 GHz. An output gives its clock-to-
output delay from the clock pin, the least of its early arc over a rising
and a falling output (min) and the largest of its late arc (max). An input
gives its hold time (min) and setup time (max) against the clock pin, the
larger over a rising and a falling data edge. The SoC's derates (``-early
0.95 -late 1.05``) scale the output figures and their changes, and leave
the setup and hold figures as they are (section Timing models and
derates).

The tables give the die's figure and, in parentheses, its change from
1.1.2, over the bits of a port group. Each bit's figures are in
``build/gated/swap/timing/timing_1.1.2.tsv`` and ``timing_gated.tsv``, and
``timing_compare.tsv`` compares them, a group in one row where its bits
agree within 1 ps and port by port otherwise (``fast/swap_timing.py``, 8
sessions). ``reg_wdata[31:2]`` have no arc in either die's models, because
they reach no register, and ``scan_en`` is held constant in both modes.

.. list-table:: Clock-to-output delay of the outputs (ps), die (change from 1.1.2)
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - port
     - clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``llr_ready``
     - ``clk``
     - 393.8 (-67.2)
     - 429.7 (-64.8)
     - 245.0 (-13.3)
     - 264.1 (-7.7)
   * - ``out_data[63:0]``
     - ``clk``
     - 380.7 to 408.3 (-52.3 to +29.7)
     - 418.3 to 445.7 (-38.8 to +35.3)
     - 222.5 to 236.5 (-19.5 to +14.8)
     - 237.9 to 250.8 (-15.9 to +17.6)
   * - ``out_error``
     - ``clk``
     - 426.1 (-27.8)
     - 473.7 (-24.5)
     - 248.8 (-6.0)
     - 266.4 (-1.1)
   * - ``out_last``
     - ``clk``
     - 418.3 (-35.2)
     - 463.4 (-38.9)
     - 249.6 (-5.3)
     - 265.3 (-2.7)
   * - ``out_stream[1:0]``
     - ``clk``
     - 391.4 to 397.0 (-49.5 to -44.2)
     - 431.8 to 438.5 (-52.1 to -46.4)
     - 234.2 to 237.9 (-14.4 to -10.6)
     - 249.5 to 253.3 (-10.7 to -7.1)
   * - ``out_valid``
     - ``clk``
     - 418.6 (-35.2)
     - 464.7 (-31.7)
     - 248.5 (-8.8)
     - 265.5 (-5.0)
   * - ``reg_ack``
     - ``cfg_clk``
     - 170.5 (+12.7)
     - 182.3 (+11.4)
     - 94.1 (+7.0)
     - 97.5 (+7.0)
   * - ``reg_rdata[31:0]``
     - ``cfg_clk``
     - 164.7 to 196.6 (-24.8 to +18.3)
     - 181.1 to 222.4 (-29.4 to +21.1)
     - 91.5 to 109.4 (-8.1 to +10.8)
     - 95.4 to 114.6 (-9.4 to +11.4)
   * - ``scan_out[15:0]``
     - ``clk``
     - 390.6 to 557.1 (-155.8 to +121.8)
     - 413.4 to 589.1 (-163.5 to +133.9)
     - 228.3 to 335.4 (-94.9 to +60.8)
     - 239.5 to 354.5 (-96.9 to +71.0)

.. list-table:: Hold and setup time of the inputs (ps), die (change from 1.1.2)
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - port
     - clock
     - SS hold
     - SS setup
     - FF hold
     - FF setup
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - no check
     - 33.9 (-4.3)
     - no check
     - 11.2 (-2.3)
   * - ``llr_data[63:0]``
     - ``clk``
     - 120.4 to 135.3 (-20.0 to +1.6)
     - -33.1 to -14.4 (+6.1 to +29.9)
     - 110.8 to 117.6 (-5.2 to +4.2)
     - -59.6 to -50.3 (0.0 to +10.8)
   * - ``llr_desc[23:0]``
     - ``clk``
     - 105.5 to 138.1 (-38.8 to +8.1)
     - -38.8 to 2.7 (+0.0 to +53.3)
     - 109.5 to 121.8 (-8.2 to +9.5)
     - -62.7 to -44.6 (-5.8 to +18.9)
   * - ``llr_last``
     - ``clk``
     - 155.1 (+4.5)
     - -27.1 (+30.6)
     - 118.4 (+1.3)
     - -55.2 (+8.3)
   * - ``llr_stream[1:0]``
     - ``clk``
     - 120.1 to 129.8 (-18.2 to -11.1)
     - -25.3 to -15.8 (+21.7 to +28.0)
     - 109.3 to 120.1 (-5.6 to +4.6)
     - -57.2 to -48.5 (+2.8 to +12.0)
   * - ``llr_valid``
     - ``clk``
     - 133.5 (+25.5)
     - 139.9 (+18.6)
     - 112.6 (+20.3)
     - 32.0 (+6.7)
   * - ``out_ready``
     - ``clk``
     - 162.5 (+17.1)
     - 11.9 (-68.0)
     - 119.2 (+12.6)
     - -16.8 (-36.0)
   * - ``reg_addr[9:0]``
     - ``cfg_clk``
     - -21.9 to -11.7 (-0.6 to +11.9)
     - 54.2 to 64.1 (-18.5 to -7.0)
     - -1.4 to 3.7 (-1.3 to +5.6)
     - 20.0 to 25.9 (-6.6 to -0.6)
   * - ``reg_req``
     - ``cfg_clk``
     - 6.8 (+49.4)
     - 102.4 (-331.5)
     - 12.0 (+22.2)
     - 46.1 (-141.9)
   * - ``reg_wdata[1:0]``
     - ``cfg_clk``
     - -18.1 to -16.5 (+5.1 to +7.3)
     - 58.4 to 60.1 (-6.3 to -3.8)
     - 0.6 to 1.2 (+2.2 to +3.1)
     - 23.1 to 23.7 (-2.6 to -1.5)
   * - ``reg_write``
     - ``cfg_clk``
     - -13.2 (+9.5)
     - 54.6 (-17.8)
     - 2.9 (+3.9)
     - 21.1 (-6.0)
   * - ``rst_n``
     - ``clk``
     - no check
     - -169.1 (-22.4)
     - no check
     - -120.8 (-13.4)
   * - ``scan_in[15:0]``
     - ``clk``
     - 93.9 to 176.6 (-51.3 to +99.2)
     - -81.8 to 7.5 (-121.7 to +59.5)
     - 69.6 to 118.3 (-26.2 to +60.7)
     - -73.3 to -14.9 (-70.6 to +37.0)

The resets have no hold check and a setup bounded by one core period,
because they enter through synchronizers (section Constraints).

``out_valid`` leaves the die 35.2 ps earlier at SS than 1.1.2's (early
arc), and 31.7 ps earlier on its late arc. Of the single-bit outputs,
``llr_ready`` moves most, 67.2 ps at SS and 13.3 ps at FF. For this pair
the change of ``out_valid`` was not measured again on the routed
databases, and the launching registers of these ports were not traced.

Of the inputs, ``reg_req`` moves most. Its setup time falls from
433.8 ps on 1.1.2's die to 102.4 ps on the die at SS and from 188.0 ps to
46.1 ps at FF, and its hold time grows by 49.4 ps at SS. The setup time of
``out_ready`` is 68.0 ps shorter at SS, and that of the ``llr_desc`` bits
up to 53.3 ps longer. The scan ports move by up to 163.5 ps because the
chains are the die's own (Scan chains, below).

The neighbours' hold depends on the minimum arcs. An output whose early
arc got earlier, or an input whose hold time grew, takes the change off the
hold slack of its path at the top (times 0.95 for an output under the
SoC's early derate). In the die that is the case by more than 5 ps for 44
outputs and 30 inputs at SS or FF, listed with both figures in
``build/gated/swap/timing/hold_earlier.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - port
     - change at SS
     - change at FF
   * - ``llr_ready``
     - 67.2 ps earlier
     - 13.3 ps earlier
   * - ``out_data`` (3 bits)
     - up to 52.3 ps earlier
     - up to 19.5 ps earlier
   * - ``out_valid``, ``out_last``, ``out_error``, ``out_stream[1:0]``
     - 27.8 to 49.5 ps earlier
     - 5.3 to 14.4 ps earlier
   * - ``reg_rdata`` (21 bits)
     - up to 24.8 ps earlier
     - up to 8.1 ps earlier
   * - ``reg_req``
     - hold 49.4 ps longer
     - hold 22.2 ps longer
   * - ``llr_valid``
     - hold 25.5 ps longer
     - hold 20.3 ps longer
   * - ``out_ready``
     - hold 17.1 ps longer
     - hold 12.6 ps longer
   * - ``reg_addr`` (6 bits), ``reg_wdata[1:0]``, ``reg_write``
     - hold up to 11.9 ps longer
     - hold up to 5.6 ps longer
   * - ``llr_desc`` (6 bits)
     - hold up to 8.1 ps longer
     - hold up to 9.5 ps longer
   * - ``scan_out`` (14 bits)
     - up to 155.8 ps earlier
     - up to 94.9 ps earlier
   * - ``scan_in`` (12 bits)
     - hold up to 99.2 ps longer
     - hold up to 60.7 ps longer

The SoC must therefore time hold again at SS and FF with the die's models
and its integration constraints, in both modes, before it takes the die.

Scan chains
~~~~~~~~~~~

The die has 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted as
in 1.1.2 (section Scan). ``fast/scan_chains.py`` traced every chain of
both final netlists from its scan input to its scan output and followed
each register's clock pin back through buffers and clock gates to its
clock port (``build/gated/swap/scan.log``, with the order of every chain in
``build/gated/swap/scan/``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - 1.1.2
     - die
   * - registers on the chains
     - 29,512
     - 29,522
   * - chain lengths
     - 8 of 1,845 and 8 of 1,844
     - 2 of 1,846 and 14 of 1,845
   * - ``cfg_clk`` registers
     - 66, registers 1,705 to 1,770 of chain 6
     - 68, registers 906 to 973 of chain 8
   * - lockup latches
     - ``scan_lockup_6_0`` and ``scan_lockup_6_1``
     - ``scan_lockup_8_0`` and ``scan_lockup_8_1``
   * - ``gate_reset`` register (``gate_reset$_DFF_P_``)
     - none
     - register 207 of chain 7, on ``clk``
   * - ``drop_seen``, its snapshot (``status_hold[33]``) and ``dropped_full``
     - on spare flops, on no chain
     - registers 885, 887 and 997 of chain 8, on ``clk``
   * - the mend's ``u_pin_sync`` stages, ``config_request_late`` and
       ``config_blocked``
     - on spare flops, on no chain
     - registers 870, 981, 983 and 1,000 of chain 8, on ``clk``
   * - the mend's ``drop_pending`` and ``snapshot_sent``
     - on spare flops, on no chain
     - registers 920 and 926 of chain 8, on ``cfg_clk``
   * - spare flops, on no chain
     - 231
     - 237
   * - chains in 1.1.2's order
     - 16
     - 0

The die's chains are its own. No chain keeps 1.1.2's order, and only
1,167 of the die's 29,522 chained registers are on the chain of the same
number in 1.1.2. Test patterns written for 1.1.2 therefore do not apply to
the die, and the SoC's patterns must be generated again from the die's
netlist (``fec_decoder.v`` of its views). The ten registers that the die
adds to the chains are the ``gate_reset`` register of the register-file
clock gates, the three registers of 1.1.1's change and the six registers
of the mend, which 1.1.2 holds on spare flops off the chains (sections
Release 1.1.1 and Releases 1.1.2 and 1.5). Scan in the die therefore also
covers the faults that only those nine registers observe.

Spare cells
~~~~~~~~~~~

The die carries 79 spare modules of the same 21 cells, 1,659 cells in
all, against 77 modules and 1,617 cells in 1.1.2. The register block, the
layer scheduler, the output packer and the LLR ingress keep four modules
each, and the modules spread over the rest of the core are two more. No
spare of the die is used, so every cell of its modules is free, where
1.1.2's change uses 63: 48 of the register block's modules, three of the
layer scheduler's and 12 of the rest of the core. The die has 1,659 free
spare cells and 1.1.2 has 1,554. Every site of the die is within 23.17 um
of a module with every cell free (spare check of the die at a69def7). In
1.1.2 only 71 of the 77 modules have every cell free, and the farthest
site from one is 75.44 um away, in the register block's corner of the
core (module m34 the nearest, spare check of the change at a69def7),
against 43.6 um in 1.1.1 (section Release 1.1.1).

The counts are taken from each layout's spare record (``spares.csv`` of
the placement), which equals the spare cells of its final DEF cell by
cell. A spare counts as used when any input other than its clock is on a
net other than its module's tie net in the final netlist, which finds
exactly the 63 cells of 1.1.2's patch table (``fast/swap_spares.py``,
tables in ``build/gated/swap/spares/``).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - unit
     - 1.1.2 modules
     - 1.1.2 cells (free)
     - die modules
     - die cells (free)
     - change of cells
     - change of free cells
   * - register block
     - 4
     - 84 (36)
     - 4
     - 84 (84)
     - +0
     - +48
   * - layer scheduler
     - 4
     - 84 (81)
     - 4
     - 84 (84)
     - +0
     - +3
   * - output packer
     - 4
     - 84 (84)
     - 4
     - 84 (84)
     - +0
     - +0
   * - LLR ingress
     - 4
     - 84 (84)
     - 4
     - 84 (84)
     - +0
     - +0
   * - rest of the core
     - 61
     - 1,281 (1,269)
     - 63
     - 1,323 (1,323)
     - +42
     - +54
   * - all
     - 77
     - 1,617 (1,554)
     - 79
     - 1,659 (1,659)
     - +42
     - +105

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 13 13

   * - cell
     - 1.1.2 cells (free)
     - die cells (free)
     - change of cells
     - change of free cells
   * - ``AO22x1``
     - 154 (143)
     - 158 (158)
     - +4
     - +15
   * - ``AO32x1``
     - 77 (71)
     - 79 (79)
     - +2
     - +8
   * - ``AOI22x1``
     - 77 (72)
     - 79 (79)
     - +2
     - +7
   * - ``BUFx2``
     - 77 (77)
     - 79 (79)
     - +2
     - +2
   * - ``BUFx4``
     - 77 (77)
     - 79 (79)
     - +2
     - +2
   * - ``INVx1``
     - 154 (147)
     - 158 (158)
     - +4
     - +11
   * - ``INVx2``
     - 77 (77)
     - 79 (79)
     - +2
     - +2
   * - ``NAND2x1``
     - 154 (143)
     - 158 (158)
     - +4
     - +15
   * - ``NOR2x1``
     - 154 (144)
     - 158 (158)
     - +4
     - +14
   * - ``OAI22x1``
     - 77 (73)
     - 79 (79)
     - +2
     - +6
   * - ``SDFHx1``
     - 231 (222)
     - 237 (237)
     - +6
     - +15
   * - ``TIEHIx1``
     - 77 (77)
     - 79 (79)
     - +2
     - +2
   * - ``TIELOx1``
     - 77 (77)
     - 79 (79)
     - +2
     - +2
   * - ``XNOR2x2``
     - 77 (77)
     - 79 (79)
     - +2
     - +2
   * - ``XOR2x2``
     - 77 (77)
     - 79 (79)
     - +2
     - +2

Power in each mode
~~~~~~~~~~~~~~~~~~

Power and static drop were measured at TT by sign-off's own power and ir
checks, each over a window of its mode (``make power-modes`` at a69def7,
the run record of releases 1.1.2 and 1.5, section Power in each mode). The
LDPC window is the workload from its first input to its last output beat.
The BCC window is one rate-1/2 block of 4,000 bits from its first to its
last output beat. Idle is the stretch after the resets of a bench run that
reads and writes the registers before its first codeword, because no run
holds 1 us of idle between two codewords. Each figure holds the
specification's 81 mW at 1.0 GHz (89.1 mW at 1.1 GHz), which sign-off adds
to the register files whatever they do, and which is an assumption, so the
part that the Liberty and the parasitics give is shown beside it.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - mode
     - 1.0 GHz, 1.1.2's die
     - 1.0 GHz, gated die
     - change at 1.0 GHz
     - 1.1 GHz, gated die
   * - LDPC, power (Liberty part)
     - 244.9 mW (163.9)
     - 179.2 mW (98.2)
     - -65.8 mW
     - 196.7 mW (107.6)
   * - LDPC, drop VDD and VSS
     - 1.74%, 2.08%
     - 1.46%, 0.99%
     - -0.28, -1.10 points
     - 1.61%, 1.08%
   * - BCC, power (Liberty part)
     - 237.3 mW (156.3)
     - 125.6 mW (44.6)
     - -111.7 mW
     - 137.7 mW (48.6)
   * - BCC, drop VDD and VSS
     - 1.69%, 2.21%
     - 1.11%, 2.13%
     - -0.59, -0.08 points
     - 1.22%, 2.34%
   * - idle, power (Liberty part)
     - 220.9 mW (139.9)
     - 95.8 mW (14.8)
     - -125.1 mW
     - 105.0 mW (15.9)
   * - idle, drop VDD and VSS
     - 1.69%, 2.08%
     - 0.83%, 0.92%
     - -0.87, -1.17 points
     - 0.91%, 1.00%
   * - left to the SoC's grid in the worst mode, VDD and VSS
     - 1.26% (LDPC), 0.79% (BCC)
     - 1.54% (LDPC), 0.87% (BCC)
     - +0.28, +0.08 points
     - 1.39% (LDPC), 0.66% (BCC)

The LDPC workload is the worst mode for power on both dies. The worst drop
on VSS is in BCC mode on both dies, at the upper survivor memory near the
lower right corner: 2.21% on 1.1.2's die, and 2.13% at 1.0 GHz and 2.34%
at 1.1 GHz on the gated die. The SoC's grid must therefore be planned with
what BCC mode leaves of VSS, less than the whole-run figures of section
Power suggest. At 1.1 GHz the gated die leaves 0.66% of VSS, less than
1.1.2's die leaves at 1.0 GHz. The saving is in the register files' clock
pins, which 1.1.2 clocks in every cycle (123.7 mW at 1.0 GHz) and the
gated die only in the cycles in which a port reads or writes (58.7 mW in
the LDPC window, 12.7 mW in the BCC window, none in idle, at 1.0 GHz).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.7 um wide
at a 5.4 um pitch, on an M8 and M9 mesh that the core's M5 straps reach
through stacked vias. The static drop analysis assumed bumps of 16 um over
the block: each rail's bumps stand 43.2 um apart in rows 45 um apart, with
the VSS rows halfway between the VDD rows, and each bump feeds every M9
strap of its rail under it at three points. The SoC's bump plan must give
each copy the same or denser feeds. The drop of the SoC grid adds to that
of the block, so the SoC's grid above the M9 pins may take only what the
block leaves of each rail's 3%. At 1.1 GHz about 10% more current flows,
so the 1.1 GHz grade leaves the SoC less. Drops are given in percent of
the 0.7 V supply.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - 1.0 GHz, 1.1.2's die
     - 1.1 GHz grade (1.2)
     - 1.1 GHz, gated die (1.5)
     - 1.0 GHz, gated die (1.5)
   * - power on the workload, TT
     - 244.0 mW
     - 268.0 mW
     - 193.0 mW
     - 176.2 mW
   * - of it the register files
     - 208.5 mW
     - 228.9 mW
     - 154.9 mW
     - 141.3 mW
   * - static drop in the block, VDD
     - 1.74%
     - 1.92%
     - 1.57%
     - 1.43%
   * - static drop in the block, VSS
     - 2.08%
     - 2.29%
     - 1.06%
     - 0.97%
   * - left to the SoC's grid, VDD
     - 1.26%
     - 1.08%
     - 1.43%
     - 1.57%
   * - left to the SoC's grid, VSS
     - 0.92%
     - 0.71%
     - 1.94%
     - 2.03%

The register files' power is their Liberty power plus the specification's
figure for each macro, which sign-off adds on top: 3 mW for each of the 11
64x64 macros and 4 mW for each of the 12 128x64 macros at 1.0 GHz (81 mW),
and 3.3 mW and 4.4 mW at 1.1 GHz (89.1 mW). The standard cells draw the
rest. The figures of 1.1.2 and 1.5 come from their sign-off runs at
a69def7 (record ``runs/release_1_5.rst``), and those of 1.2 from its
release run (``runs/release_1_2.rst``). From release 1.3 each
register-file port is clocked only in the cycles in which it reads or
writes, which saved 73.7 mW of the macros' clock-pin power on the workload
in 1.3 (the specification, section Register-file clocks of the 1.1 GHz
grade). The register files of 1.5 draw 74.0 mW less than those of 1.2 at
1.1 GHz. The gated die of 1.5 draws 0.8 mW less than that of 1.3 at
1.1 GHz (193.8 mW) and 0.7 mW less than that of 1.4 at 1.0 GHz
(176.9 mW). Sign-off's workload is LDPC only, and the table gives its
average over the whole run. Power and drop in each mode are in section
The gated die at 1.0 GHz.

Hand-off views
--------------

The Makefile builds every view from a clean checkout and the installed
tools. For release 1.1.1, ``make signoff`` writes them from the changed
layout to ``build/eco/views/``, after it has rebuilt 1.1's base and
applied the change. For release 1.2 it writes the 1.1 GHz grade's views,
with the same file names, to ``build/fast/views/``. ``make layout-views`` builds the flow from the RTL,
from the cell list and synthesis through floorplan, placement, clock tree,
routing and the repair on extracted wires, and writes the views of that
layout to ``build/layout/views/``, for the next base-layer release.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - view
     - content
     - file
   * - GDS
     - routed layout merged with the cells' GDS; the register files stay
       empty cells, because the kit gives them no GDS
     - ``fec_decoder.gds``
   * - LEF
     - abstract: outline, signal pins on their edge and layer, ``VDD``
       and ``VSS`` on M9, obstructions on M1 to M9 cut open at the pins
     - ``fec_decoder.lef``
   * - Liberty
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF,
       each written in a session with only its corner loaded, with the
       arcs of every port against its clock and the clock pins
     - ``fec_decoder_slow.lib``, ``fec_decoder_fast.lib``
   * - Liberty
     - timing models of the scan-shift mode at SS and FF, written in the
       same way from the shift constraints
     - ``fec_decoder_shift_slow.lib``, ``fec_decoder_shift_fast.lib``
   * - netlist
     - routed Verilog netlist with supply pins, taps and decaps, fillers
       left out, scan chains stitched
     - ``fec_decoder.v``
   * - SPEF
     - parasitics of the routed layout at the slow and fast corners
     - ``fec_decoder_slow.spef``, ``fec_decoder_fast.spef``
   * - SDC
     - integration constraints of each mode and corner
     - ``fec_decoder_func_slow.sdc``, ``fec_decoder_func_fast.sdc``,
       ``fec_decoder_shift_slow.sdc``, ``fec_decoder_shift_fast.sdc``
   * - pin order
     - one row a pin: edge, layer, position and order along the edge
     - ``fec_decoder_pins.csv``

ASAP7 has one set of extraction rules, so the two SPEF files differ only
by rounding. The register files have a typical-only Liberty model, and
figures that rest on it, macro paths in the block's timing models among
them, are estimates.

Timing models and derates
-------------------------

The timing models are written under the block's own derates, 5% on cells
and wires and 10% on the register files. Their setup and hold arcs carry
these derates inside, and STA's cell and net delay derates leave such
check arcs alone. Their clock-to-output arcs are plain delays, which take
the top's derate like any cell. The SoC therefore applies its usual
derates (``set_timing_derate -early 0.95 -late 1.05``, without
``-cell_check``), and nothing inside the block is derated twice. Under
them the models' port slacks equal the routed block's own within
0.5 ps at SS and FF. A SoC derate other than 5% moves only the output
arcs, by the difference. A ``-cell_check`` derate at the top must exclude
the model cells, because their input arcs already hold the block's
variation.

The derate lines of the integration constraints are the block's sign-off
derates. With the models they cover the top's own cells and wires and the
models' output arcs. With the block's netlist and SPEF timed flat they
cover the block's inside as sign-off did.

The functional models are written from the block's functional constraints
and the shift models from its scan-shift constraints in their sign-off
mode, each mode and corner in a session of its own, so that the fast
models carry only the fast corner's delays. The shift models time
``scan_in`` and ``scan_out`` against ``clk`` at 100 MHz. Their functional
outputs keep clock-to-output arcs, which the shift constraints do not time.

The model writer tables each output at the pin's own wire capacitance and
at the load points of its driving cell (such as 11.0, 23.04, 46.08 and
92.16 fF), and equals the block at those points. Between them a top
interpolates linearly, where the block's delay bends. In release 1.3 this
put ``scan_out[9]``, an inverter into 11 fF of its own wire, 1.0 ps off
at the integration load of 5 fF. The models of the 1.1 GHz grade from
release 1.3 on therefore carry the midpoint of every load interval of their
clock-to-output delay and slew tables, timed on the routed block
(``flow/fast/model_points.tcl`` and ``flow/fast/model_points.py``). The
writer's early arcs equal the block without derates, and its late arcs
stand a constant 0.2 to 0.6 ps above it. Each midpoint is the block's
value plus that difference taken from its two neighbours. The models keep
every pin, arc and value of the written ones, and only the tables gain
columns. The 1.0 GHz grade's models are written as before.

Releases up to 1.0.1 had one integration file for each mode, with minimum
delays from the insertion delay at FF and maximum ones from that at SS,
which made port hold read 85.7 ps pessimistic at SS. The file of each
corner reads the block's own port hold at that corner.

Against sign-off, output ports read up to 12.3 ps pessimistic in the
functional mode at SS, 17.6 ps at FF, and up to 17.6 ps in shift mode at
SS (release run of 1.1.1; 12.3 and 21.9 ps at SS in 1.1). The block's own
constraints give an output path the clock reconvergence credit of its
reference register's common clock path, which no top can give, so the
views check compares the integration files with the block's constraints
without that credit and prints its size. Apart from that credit, ports
agree within 1.0 ps at FF and 0.0 ps at SS in 1.1.1.

``make views-check`` checks that the views agree: the same ports in the
netlist, LEF, all four models, DEF and pin order, every LEF pin shape equal
to the DEF's, every signal pin open on its own layer and the supply straps
open on M9, each model's port slacks within 1 ps of the flat routed block
in its mode and at its corner under the same integration constraints, and
each integration file, read on the final netlist at its corner, within
1 ps of the block's own constraints. It first runs on a copy with one pin
moved, one pin covered by the obstruction again, the fast functional and
shift models in place of the slow ones and the fast functional file in
place of the slow one, which must fail on all five.

Integration trial
-----------------

``make integration-trial`` places one copy of the block, as its abstract
and models, at R0 in a top of 331.344 x 227.340 um, with a top port
opposite every signal pin on the same layer. Pad straps over the block
feed its M9 straps through V9 vias, and the power grid check finds no
unconnected shape. The router connects every port on M2 to M7, and the
routed DEF is traced for opens. The top is then timed in each mode at
each corner, a session each, with that mode's models and that corner's
integration constraints, on the extracted top wires. In the release run
the router left no DRC marker and no unrouted or open net. The worst
functional port slacks were +126.2 ps setup and +47.7 ps hold at SS and
+290.3 ps setup and +7.0 ps hold at FF, and in shift mode +33.7 ps hold at
SS and +14.8 ps at FF. The trial fails if a scan port is untimed in shift
mode, and does so with the functional constraints in its place.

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
     - every scan chain of a netlist traced and shifted, with ``cfg_clk``
       3 ns late and 3 ns early, after damaged copies that must fail
   * - ``targets-check``
     - approved cells, floorplan check, outline, start utilization, signal
       layers and the bench figures against the limits, after damaged
       cases that must fail
   * - ``cell-count``
     - the approved cell list built from the kit's Liberty, then the
       off-list count and SLVT share of the final netlist, after damaged
       netlists that must fail
   * - ``hold-census``
     - hold buffers of the final netlist by the kind of pin they delay
   * - ``spare-check``
     - the spare modules of the final layout against the record of their
       insertion: count by type, area, reach from every site, tied inputs,
       open outputs, flop clocks and routed ties, after a damaged copy that
       must fail
   * - ``checks``
     - ``scan-check``, ``four-state`` and ``targets-check``
   * - ``layout-timing``
     - sign-off's timing checks of the routed layout
   * - ``views-check``
     - agreement of the hand-off views
   * - ``integration-trial``
     - one copy of the abstract routed and timed in a small top
   * - ``fast-checks``
     - the same checks on the 1.1 GHz grade, with its unit bench, the
       final netlist's equivalence, its views, ``views-check``, the diff of
       pins and pin order against release 1.1 (``fast-views-diff``) and
       ``integration-trial`` at 0.909 ns
   * - ``frozen-inputs``
     - the frozen design's build inputs against release 1.1's digests,
       after a copy with a changed hook that must fail
   * - ``signoff``
     - every stage to the GDS of the frozen design, 1.1.1's change and the
       1.1 GHz grade, the whole sign-off of each, then ``checks`` on each
       final netlist and DEF, ``cell-count``, ``hold-census``,
       ``spare-check``, the views, ``views-check`` and
       ``integration-trial`` of both grades
   * - ``ci``
     - the steps of continuous integration, from the model self-test to
       the grade's ``targets-check``

The equivalence checks, which prove the synthesized netlist equal to the
RTL and the placed netlist equal to the synthesized one, are run from
``tools/``, whose notes name their targets.
