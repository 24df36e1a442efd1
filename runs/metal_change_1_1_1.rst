Metal-only change of release 1.1.1
==================================

Release 1.1.1 changes the register block in metal only, on the routed
database of release 1.1 (commit 6e56cbb). The change is the one in the
interface description: ID 0x0FEC0101, DROPPED and DECODED stop at 0xFFFF,
and STATUS bit 3 (``drop_seen``) flags a drop since the previous snapshot.
The figures below come from the stage as ``make eco eco-timing`` runs it
(``tools/eco.mk``) in the release run of commit 185bd30. The tables are
written by ``flow/eco_record.py`` from a working build whose changed DEF,
list of rerouted nets and timing table are byte for byte those of the
release run. Sign-off's figures are in ``runs/release_1_1_1.rst``.

The names of files below are those of commit 185bd30. The change's files
have since moved to ``eco/`` (record ``runs/release_1_1_1_eco.rst``): the
patch table is ``eco/patch_table.csv``, and ``flow/eco_route.tcl``,
``eco_splice.py``, ``eco_load.tcl``, ``eco_timing.tcl``,
``eco_timing_table.py``, ``eco_record.py`` and ``base_1_1.sha256`` are
``eco/route.tcl``, ``splice.py``, ``load.tcl``, ``timing.tcl``,
``timing_table.py``, ``record.py`` and ``base_1_1.sha256``.

Start database
--------------

The start is 1.1's routed database, rebuilt from the committed files of
commit 6e56cbb at its pinned 8 threads by 1.1's own make (``make base``).
The release run of 1.1 was made in a folder that is no longer at hand, so
the rebuild was compared with a second one: the build of the same files in
the previous working folder and a rebuild from ``git archive 6e56cbb`` gave
the same DEF (sha256 ``af8da043...c11b4a``), netlist, database and spare
record; their GDS files differ in the time stamp of the library header
only. ``flow/base_1_1.sha256`` holds the DEF's and the spare record's
digests, and the base stage fails on any other rebuild; the release run of
1.1.1 passed it.

Deriving the patch
------------------

No tool computes a functional patch. The patch was derived by hand from
the new RTL and the base netlist, whose cones were read gate by gate.

* ID bit 0. ``read_data[0]``'s next value (net ``u_registers._198_``) is 0
  whenever the ID is loaded, and net ``u_registers._385_`` is the load of
  the ID (it drives the ID's other set bits). One AO22 with its inputs
  joined in pairs ORs the two.
* DECODED. The counter's carry chain takes the inverted pulse at its first
  gate (``_571_``, NOR2 of the pulse and bit 0) and at bit 0's own gate.
  The chain carries the pulse from its bottom, so it gives pulse and
  0xFFFF but never 0xFFFF alone, and gating the pulse with it would close
  a loop. The 16-bit decode is therefore built from the spares (13 gates
  and an AO32 from the counter's inverting outputs and the inverters that
  already give their true values), and ORed into ``_571_``'s bit-0 input,
  so that the chain carries nothing at 0xFFFF while bit 0 keeps its own
  gate. The inverted pulse itself (net ``net7742``) runs on M5 and M6 and
  is left alone.
* DROPPED. The same decode in front of the chain's first gate missed
  setup at SS by 71.0 ps (``u_registers.dropped[14]`` to ``dropped[15]``
  through the whole ripple, in the first routed trial), because the drop
  pulse leaves a register beside the counter and the chain was built for
  it. The RTL therefore stops DROPPED through a register set on the step
  to 0xFFFF (``dropped_full``), and the patch gates the pulse with that
  register's output in one NAND (an AOI22 with its second pair tied low),
  with the decode of 0xFFFE in front of the register's input, off the
  chain.
* ``drop_seen`` and its snapshot are two spare flops on ``clk``. The
  snapshot's next state uses the capture enable that the status snapshot
  already has (``u_registers._318_`` and its inverse ``net3622``), in one
  OAI22 as the other snapshot bits do, so the snapshot crosses into
  ``cfg_clk`` by the same scheme. Read-data bit 3 takes it through an AO32
  of the STATUS select (``_189_``) and the snapshot load (``_205_``).

The derivation was checked before routing: the patched netlist was proved
equal to the synthesis of the new RTL, and the netlist of 1.1 was seen to
fail the same proof.

Patch
-----

``flow/eco_1_1_1.csv`` lists each pin that the change moves, with the net
that it joins and the function. ``flow/eco_route.tcl`` applies it by
instance and pin name: each pin leaves its net (a spare input its module's
tie-low net) and joins the patch's net, created where it is new. The
script stops if a changed net has other than one driver, or if any cell
was added, removed, resized or moved. It then turns every other net's
wires into fixed shapes of special nets, destroys the changed nets' wires
and routes only those, on M2 to M4, so that nothing else is ripped up; the
router ended with no violation. ``flow/eco_splice.py`` writes the start
DEF with the changed nets' entries from the routing session, after
checking that the components, pins and outline sections are unchanged.
The final report then rebuilds the database, netlist and parasitics from
that DEF, and the GDS is merged from it.

No cell is added, removed, resized or moved. Where a gate needs a constant
one, its inputs are joined in pairs (AO22 as OR, OAI22 as NOR), so the
modules' TIEHI cells stay unconnected. A first version connected them,
and sign-off's frozen check counted the four tie cells, which had no
connection in 1.1, as added cells.

No hold, setup or antenna fix was needed: every new path meets setup at SS
by 90 ps or more and hold at FF by 39.9 ps or more, and the kit has no
antenna rules (sign-off's antenna check is not applicable).

The change uses 42 spares of the register block's four modules (m00 11,
m01 12, m02 10, m03 9): 8 AO22, 8 NOR2, 8 NAND2, 4 AO32, 4 AOI22, 4 OAI22,
3 INVx1 and 3 SDFHx1 (``spare_m01_sdfh_1`` ``drop_seen``,
``spare_m02_sdfh_1`` its snapshot, ``spare_m00_sdfh_1`` ``dropped_full``).
Five pins of the base logic move, 45 nets of the base are rewired and
rerouted and 42 nets are new: 87 nets rerouted, which is sign-off's
``nets_rerouted``.

Layers
------

The changed nets' old and new wires lie on M2 to M4 with the vias V1 to V3
(VIA12, VIA23, VIA34), and no changed net had wires above M4 in 1.1, so
none is rerouted from M5 to M7. Sign-off's frozen check holds V0, M5 to M9,
V4 to V9 and Pad unchanged against 1.1's DEF, with the base layers, pins,
pin order, outline, ports and clock tree. M1 changes because the lower
enclosures of the new VIA12 stand on it, so the masks of M1 to M4 and V1
to V3 change.

Tables
------

Written by ``flow/eco_record.py`` from the patch table, 1.1's DEF, the changed DEF, the
rerouted nets and the stage's timing table. The logic joined is the Manhattan distance from
the spare's centre to the centres of the design's own cells on its nets. Slack is in ps,
"none" where no timed path passes (the snapshot's path into ``cfg_clk`` is a crossing).

Spares used
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - logic joined (um)
   * - ``spare_m01_ao22_1``
     - AO22x1
     - read data bit 0: ID bit 0 ORed into the read mux
     - 4.6 to 10.7
   * - ``spare_m02_ao22_0``
     - AO22x1
     - DROPPED at 0xFFFE: bit 0 clear and bit 1 set
     - 10.3 to 13.3
   * - ``spare_m01_nor2_1``
     - NOR2x1
     - DROPPED at 0xFFFE: bits 3 and 15 set
     - 2.6 to 13.7
   * - ``spare_m02_nand2_0``
     - NAND2x1
     - DROPPED at 0xFFFE: bits 2 and 4 set inverted
     - 4.7 to 8.7
   * - ``spare_m02_nand2_1``
     - NAND2x1
     - DROPPED at 0xFFFE: bits 5 and 6 set inverted
     - 3.4 to 5.7
   * - ``spare_m02_nor2_0``
     - NOR2x1
     - DROPPED at 0xFFFE: bits 2 4 5 6 set
     - spares only
   * - ``spare_m02_ao32_0``
     - AO32x1
     - DROPPED at 0xFFFE: bits 0 to 6 and 15
     - spares only
   * - ``spare_m02_aoi22_0``
     - AOI22x1
     - DROPPED at 0xFFFE: bits 7 and 8 set inverted
     - 4.4 to 7.0
   * - ``spare_m00_nand2_0``
     - NAND2x1
     - DROPPED at 0xFFFE: bits 9 and 10 set inverted
     - 3.3 to 4.5
   * - ``spare_m02_nor2_1``
     - NOR2x1
     - DROPPED at 0xFFFE: bits 7 to 10 set
     - spares only
   * - ``spare_m00_nand2_1``
     - NAND2x1
     - DROPPED at 0xFFFE: bits 11 and 12 set inverted
     - 3.4 to 8.3
   * - ``spare_m00_aoi22_0``
     - AOI22x1
     - DROPPED at 0xFFFE: bits 13 and 14 set inverted
     - 9.3 to 11.1
   * - ``spare_m00_nor2_0``
     - NOR2x1
     - DROPPED at 0xFFFE: bits 11 to 14 set
     - spares only
   * - ``spare_m00_ao22_1``
     - AO22x1
     - DROPPED at 0xFFFE: bits 7 to 14 set
     - spares only
   * - ``spare_m03_ao22_1``
     - AO22x1
     - drop pulse out of core reset
     - 3.8 to 20.2
   * - ``spare_m00_ao32_0``
     - AO32x1
     - dropped_full next: out of core reset and full or a drop at 0xFFFE
     - 3.6 to 14.5
   * - ``spare_m00_sdfh_1``
     - SDFHx1
     - dropped_full register
     - spares only
   * - ``spare_m00_inv_0``
     - INVx1
     - dropped_full
     - spares only
   * - ``spare_m01_aoi22_0``
     - AOI22x1
     - DROPPED increment inverted: no drop or the count at 0xFFFF
     - 6.4 to 6.7
   * - ``spare_m02_oai22_0``
     - OAI22x1
     - DECODED all ones: bits 0 and 3
     - 7.0 to 14.0
   * - ``spare_m01_nand2_0``
     - NAND2x1
     - DECODED all ones: bits 1 and 2 inverted
     - 1.9 to 4.6
   * - ``spare_m01_nand2_1``
     - NAND2x1
     - DECODED all ones: bits 0 3 4 inverted
     - 1.0 to 1.8
   * - ``spare_m00_nor2_1``
     - NOR2x1
     - DECODED all ones: bits 0 to 4
     - spares only
   * - ``spare_m00_oai22_0``
     - OAI22x1
     - DECODED all ones: bits 5 and 6
     - 5.9 to 16.2
   * - ``spare_m03_nand2_0``
     - NAND2x1
     - DECODED all ones: bits 7 and 8 inverted
     - 7.8 to 9.6
   * - ``spare_m03_nand2_1``
     - NAND2x1
     - DECODED all ones: bits 9 and 10 inverted
     - 7.5 to 9.8
   * - ``spare_m03_nor2_1``
     - NOR2x1
     - DECODED all ones: bits 7 to 10
     - spares only
   * - ``spare_m03_ao22_0``
     - AO22x1
     - DECODED all ones: bits 5 to 10
     - spares only
   * - ``spare_m03_nor2_0``
     - NOR2x1
     - DECODED all ones: bits 11 and 12
     - 6.7 to 9.0
   * - ``spare_m00_ao22_0``
     - AO22x1
     - DECODED all ones: bits 13 and 14
     - 11.7 to 13.8
   * - ``spare_m03_aoi22_0``
     - AOI22x1
     - DECODED all ones: bits 11 to 14 inverted
     - spares only
   * - ``spare_m03_oai22_0``
     - OAI22x1
     - DECODED all ones: bits 11 to 15
     - 6.1 to 8.9
   * - ``spare_m03_ao32_0``
     - AO32x1
     - DECODED at 0xFFFF
     - spares only
   * - ``spare_m02_ao22_1``
     - AO22x1
     - DECODED bit 0 inverted
     - 10.7 to 13.5
   * - ``spare_m01_sdfh_1``
     - SDFHx1
     - drop_seen flag
     - spares only
   * - ``spare_m01_nor2_0``
     - NOR2x1
     - drop_seen kept: flag set and no capture
     - 1.1 to 13.0
   * - ``spare_m01_inv_0``
     - INVx1
     - drop pulse
     - 4.9 to 6.1
   * - ``spare_m01_ao22_0``
     - AO22x1
     - drop_seen next: out of core reset
     - 2.5 to 12.0
   * - ``spare_m02_sdfh_1``
     - SDFHx1
     - drop_seen snapshot (status_hold bit 33)
     - spares only
   * - ``spare_m01_oai22_0``
     - OAI22x1
     - drop_seen snapshot next: the flag at a capture
     - 0.9 to 13.7
   * - ``spare_m01_inv_1``
     - INVx1
     - drop_seen snapshot
     - spares only
   * - ``spare_m01_ao32_0``
     - AO32x1
     - read data bit 3: STATUS drop_seen from the snapshot
     - 1.4 to 9.7

Pins of the base logic moved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``u_registers.read_data[0]$_DFFE_PP_/D``: from ``u_registers._198_`` to ``u_registers.eco_read_data_0_next``
* ``u_registers._594_/A``: from ``_1450_`` to ``u_registers.eco_dropped_count_n``
* ``u_registers._681_/A1``: from ``_1450_`` to ``u_registers.eco_dropped_count_n``
* ``u_registers._571_/B``: from ``u_registers._041_`` to ``u_registers.eco_decoded_bit0_n_or_full``
* ``u_registers.read_data[3]$_DFFE_PP_/D``: from ``u_registers._213_`` to ``u_registers.eco_read_data_3_next``

Rerouted nets and their layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - net
     - before
     - after
   * - ``_1450_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``net13252``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``net3622``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``spare_m00_tie_lo``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``spare_m01_tie_lo``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``spare_m02_tie_lo``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``spare_m03_tie_lo``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._041_``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._044_``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._046_``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._047_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._052_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._053_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._056_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._057_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._060_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``u_registers._072_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._129_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._130_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``u_registers._131_``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 VIA12 VIA23
   * - ``u_registers._134_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._135_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._136_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``u_registers._137_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._140_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._141_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._142_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._143_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._144_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._145_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``u_registers._146_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._147_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._148_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._149_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._150_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``u_registers._151_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._152_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._153_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._189_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``u_registers._198_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._205_``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._213_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``u_registers._305_``
     - M2 M3 VIA12 VIA23
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._318_``
     - M2 M3 M4 VIA12 VIA23 VIA34
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers._385_``
     - M2 M3 VIA12 VIA23
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_decoded_bit0_n_or_full``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_decoded_full``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_decoded_ones_a``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_decoded_ones_b_n``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_decoded_ones_c_n``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_decoded_ones_d``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_decoded_ones_e``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_decoded_ones_f_n``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_decoded_ones_g_n``
     - (new)
     - M2 VIA12
   * - ``u_registers.eco_decoded_ones_h``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_decoded_ones_i``
     - (new)
     - M2 VIA12
   * - ``u_registers.eco_decoded_ones_j``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_decoded_ones_k``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_decoded_ones_l_n``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_decoded_ones_m``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_drop_pulse``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_drop_pulse_in_run``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_drop_seen_hold``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_drop_seen_hold_n``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_drop_seen_hold_next``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_drop_seen_kept``
     - (new)
     - M2 VIA12
   * - ``u_registers.eco_drop_seen_n``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_drop_seen_next``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_dropped_count_n``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_dropped_full``
     - (new)
     - M2 VIA12
   * - ``u_registers.eco_dropped_full_n``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_dropped_full_next``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_dropped_step_a``
     - (new)
     - M2 VIA12
   * - ``u_registers.eco_dropped_step_b``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_dropped_step_c_n``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_dropped_step_d_n``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_dropped_step_e``
     - (new)
     - M2 VIA12
   * - ``u_registers.eco_dropped_step_f_n``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_dropped_step_g_n``
     - (new)
     - M2 M3 M4 VIA12 VIA23 VIA34
   * - ``u_registers.eco_dropped_step_h``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_dropped_step_high``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_dropped_step_i_n``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_dropped_step_j_n``
     - (new)
     - M2 VIA12
   * - ``u_registers.eco_dropped_step_k``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_dropped_step_low``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_read_data_0_next``
     - (new)
     - M2 M3 VIA12 VIA23
   * - ``u_registers.eco_read_data_3_next``
     - (new)
     - M2 M3 VIA12 VIA23

Slack through each spare
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - setup func slow
     - hold func slow
     - setup func fast
     - hold func fast
     - setup shift slow
     - hold shift slow
     - setup shift fast
     - hold shift fast
   * - spare_m01_ao22_1/Y
     - 627.8
     - 140.2
     - 820.8
     - 62.3
     - 627.8
     - 140.2
     - 820.8
     - 62.3
   * - spare_m02_ao22_0/Y
     - 619.9
     - 200.4
     - 807.1
     - 85.8
     - 9619.9
     - 200.4
     - 9807.1
     - 85.8
   * - spare_m01_nor2_1/Y
     - 655.8
     - 192.2
     - 819.4
     - 84.9
     - 9655.8
     - 192.2
     - 9819.4
     - 84.9
   * - spare_m02_nand2_0/Y
     - 664.2
     - 196.1
     - 825.4
     - 88.1
     - 9664.2
     - 196.1
     - 9825.4
     - 88.1
   * - spare_m02_nand2_1/Y
     - 666.3
     - 190.2
     - 824.9
     - 85.0
     - 9666.3
     - 190.2
     - 9824.9
     - 85.0
   * - spare_m02_nor2_0/Y
     - 664.2
     - 190.2
     - 824.9
     - 85.0
     - 9664.2
     - 190.2
     - 9824.9
     - 85.0
   * - spare_m02_ao32_0/Y
     - 619.9
     - 190.2
     - 807.1
     - 84.9
     - 9619.9
     - 190.2
     - 9807.1
     - 84.9
   * - spare_m02_aoi22_0/Y
     - 672.3
     - 191.7
     - 825.8
     - 87.0
     - 9672.3
     - 191.7
     - 9825.8
     - 87.0
   * - spare_m00_nand2_0/Y
     - 680.8
     - 191.9
     - 833.3
     - 86.1
     - 9680.8
     - 191.9
     - 9833.3
     - 86.1
   * - spare_m02_nor2_1/Y
     - 672.3
     - 191.7
     - 825.8
     - 86.1
     - 9672.3
     - 191.7
     - 9825.8
     - 86.1
   * - spare_m00_nand2_1/Y
     - 669.5
     - 196.0
     - 828.7
     - 87.6
     - 9669.5
     - 196.0
     - 9828.7
     - 87.6
   * - spare_m00_aoi22_0/Y
     - 598.3
     - 196.5
     - 794.9
     - 88.0
     - 9598.3
     - 196.5
     - 9794.9
     - 88.0
   * - spare_m00_nor2_0/Y
     - 598.3
     - 196.0
     - 794.9
     - 87.6
     - 9598.3
     - 196.0
     - 9794.9
     - 87.6
   * - spare_m00_ao22_1/Y
     - 598.3
     - 191.7
     - 794.9
     - 86.1
     - 9598.3
     - 191.7
     - 9794.9
     - 86.1
   * - spare_m03_ao22_1/Y
     - 281.7
     - 189.0
     - 605.0
     - 82.7
     - 9281.7
     - 189.0
     - 9605.0
     - 82.7
   * - spare_m00_ao32_0/Y
     - 281.7
     - 126.8
     - 605.0
     - 53.6
     - 9281.7
     - 126.8
     - 9605.0
     - 53.6
   * - spare_m00_sdfh_1/QN
     - 136.1
     - 126.8
     - 566.4
     - 53.6
     - 9136.1
     - 126.8
     - 9566.4
     - 53.6
   * - spare_m00_inv_0/Y
     - 759.8
     - 126.8
     - 871.1
     - 53.6
     - 9759.8
     - 126.8
     - 9871.1
     - 53.6
   * - spare_m01_aoi22_0/Y
     - 90.1
     - 135.7
     - 551.5
     - 57.2
     - 9090.1
     - 135.7
     - 9551.5
     - 57.2
   * - spare_m02_oai22_0/Y
     - 122.1
     - 257.5
     - 548.8
     - 114.2
     - 9122.1
     - 257.5
     - 9548.8
     - 114.2
   * - spare_m01_nand2_0/Y
     - 196.3
     - 239.8
     - 582.6
     - 106.8
     - 9196.3
     - 239.8
     - 9582.6
     - 106.8
   * - spare_m01_nand2_1/Y
     - 122.1
     - 229.3
     - 548.8
     - 101.5
     - 9122.1
     - 229.3
     - 9548.8
     - 101.5
   * - spare_m00_nor2_1/Y
     - 122.1
     - 229.3
     - 548.8
     - 101.5
     - 9122.1
     - 229.3
     - 9548.8
     - 101.5
   * - spare_m00_oai22_0/Y
     - 171.7
     - 221.6
     - 571.4
     - 98.3
     - 9171.7
     - 221.6
     - 9571.4
     - 98.3
   * - spare_m03_nand2_0/Y
     - 170.4
     - 239.6
     - 568.5
     - 107.8
     - 9170.4
     - 239.6
     - 9568.5
     - 107.8
   * - spare_m03_nand2_1/Y
     - 169.4
     - 248.7
     - 568.4
     - 110.1
     - 9169.4
     - 248.7
     - 9568.4
     - 110.1
   * - spare_m03_nor2_1/Y
     - 169.4
     - 239.6
     - 568.4
     - 107.8
     - 9169.4
     - 239.6
     - 9568.4
     - 107.8
   * - spare_m03_ao22_0/Y
     - 169.4
     - 221.6
     - 568.4
     - 98.3
     - 9169.4
     - 221.6
     - 9568.4
     - 98.3
   * - spare_m03_nor2_0/Y
     - 174.0
     - 231.6
     - 571.9
     - 102.8
     - 9174.0
     - 231.6
     - 9571.9
     - 102.8
   * - spare_m00_ao22_0/Y
     - 130.5
     - 258.7
     - 549.0
     - 117.3
     - 9130.5
     - 258.7
     - 9549.0
     - 117.3
   * - spare_m03_aoi22_0/Y
     - 130.5
     - 231.6
     - 549.0
     - 102.8
     - 9130.5
     - 231.6
     - 9549.0
     - 102.8
   * - spare_m03_oai22_0/Y
     - 130.5
     - 201.0
     - 549.0
     - 89.0
     - 9130.5
     - 201.0
     - 9549.0
     - 89.0
   * - spare_m03_ao32_0/Y
     - 122.1
     - 201.0
     - 548.8
     - 89.0
     - 9122.1
     - 201.0
     - 9548.8
     - 89.0
   * - spare_m02_ao22_1/Y
     - 122.1
     - 163.9
     - 548.8
     - 70.7
     - 9122.1
     - 163.9
     - 9548.8
     - 70.7
   * - spare_m01_sdfh_1/QN
     - 764.5
     - 95.6
     - 872.6
     - 39.9
     - 9764.5
     - 95.6
     - 9872.6
     - 39.9
   * - spare_m01_nor2_0/Y
     - 296.8
     - 128.8
     - 609.8
     - 55.1
     - 9296.8
     - 128.8
     - 9609.8
     - 55.1
   * - spare_m01_inv_0/Y
     - 90.1
     - 146.5
     - 551.5
     - 60.6
     - 9090.1
     - 146.5
     - 9551.5
     - 60.6
   * - spare_m01_ao22_0/Y
     - 296.8
     - 128.8
     - 609.8
     - 55.1
     - 9296.8
     - 128.8
     - 9609.8
     - 55.1
   * - spare_m02_sdfh_1/QN
     - 781.8
     - 99.8
     - 884.1
     - 41.7
     - 781.8
     - 99.8
     - 895.2
     - 41.7
   * - spare_m01_oai22_0/Y
     - 292.0
     - 95.6
     - 596.8
     - 39.9
     - 9292.0
     - 95.6
     - 9596.8
     - 39.9
   * - spare_m01_inv_1/Y
     - 781.8
     - none
     - 895.2
     - none
     - 781.8
     - none
     - 895.2
     - none
   * - spare_m01_ao32_0/Y
     - 720.5
     - 127.0
     - 863.8
     - 55.7
     - 720.5
     - 127.0
     - 863.8
     - 55.7
