Release notes
=============

Releases 1.1.2 and 1.5, the register block mended
-------------------------------------------------

Releases 1.1.2 and 1.5 mend two faults of the register block that every
earlier die has. A register reset that met a STATUS read could lose
``drop_seen``, and a register reset that began shortly before a core
reset ended could let ``llr_ready`` rise while ``cfg_rst_n`` was still
low, with the first codeword decoded with the shift from before the
register reset. The interface description now states when a read takes
``drop_seen`` (section Snapshots, counters and drop_seen): only if
``reg_req`` is still high at the first rising edge of ``cfg_clk`` at which
``reg_ack`` is high. A master that lowers ``reg_req`` before that edge
still gets the read data, but sees the flag again in its next read. ID
reads 0x0FEC0102. The specification, section Configuration and status,
gives the mended logic, and the run record of releases 1.1.2 and 1.5 the
faults, the tests and the runs.

- Release 1.1.2 is release 1.1.1's die with the mend in metal only, on the
  base layers of release 1.1, for SoCs already built. It uses 21 more
  spare cells (63 in all) and reroutes 124 nets on M2 to M4. Against
  1.1.1 the masks of M1, M2, M3, M4 and V1 to V3 change, and the base
  layers, V0, M5 to M9, V4 to V9 and Pad do not. The abstract and the pin
  order are those of release 1.1.
- Release 1.5 is the gated die laid out anew from the grade's copy with
  the mend, for both grades. It replaces the die of releases 1.3 and 1.4,
  and all of its masks and views are new. The outline, pins and pin order
  are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mask
     - SHA-256
   * - 1.1.2, DEF
     - 22dbb07af368c409a24bc3e3bcb189dcbdf89a2f1ea73b5ddc5c99660d7ea807
   * - 1.1.2, GDS, dates cleared
     - 0fba3a9600e276ed32395fecd4292b21f71535dce99742611160f986924ac4a3
   * - 1.5, DEF
     - 1a73cd70f364ecd062efdac9442bbeb35cab89ee3c3c283b81b21eae55defaac
   * - 1.5, GDS, dates cleared
     - 16d88d94d2f6bd083bb5c0611b04e88781b79d842c1ee7ff320af14b73ad7a72

``eco/release_1_1_2.sha256`` and ``fast/die_1_5.sha256`` hold them, and
every build is held to them. The figures below come from commit a69def7:
the three sign-off runs in the working tree (each SIGNOFF PASS, with its
figures written to ``runs/signoff.csv``) and a sign-off of the unchanged
frozen design (SIGNOFF PASS, within 2% of its recorded figures), the own
checks of the three dies
on the same build (``make checks-1-1-1``, ``make fast-checks`` and ``make
gated-checks``, all passed; the frozen design's targets check in
``checks-1-1-1`` ran before its sign-off report existed and failed for
that alone, and passed when run again on the report), and a rebuild of ``git archive a69def7`` in
an empty folder, whose DEFs and GDS files equal the digests above. The
release run of e7a52b1 (``make signoff SIGNOFF_ARGS="--record -j 8"
LAYOUT_THREADS=8`` on ``git archive e7a52b1`` in an empty folder; the
commits after a69def7 hold records and documents only) then exited with
0 in 126 minutes: SIGNOFF PASS for the frozen design, 1.1.2's change and
the gated die at both grades, DIGESTS PASS for both dies, every own check
passed, and the figures it recorded equal those of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.1.2 at 1.0 GHz
     - gated die (1.5) at 1.0 GHz
     - gated die (1.5) at 1.1 GHz
   * - setup at SS, functional
     - +42.7 ps
     - +103.1 ps
     - +12.1 ps
   * - hold at FF, functional and shift
     - +7.3 ps, +7.3 ps
     - +6.4 ps, +6.4 ps
     - +6.4 ps, +6.4 ps
   * - cells after synthesis, routed (spares)
     - 97,783, 109,814 (1,617)
     - 98,132, 116,657 (1,659)
     - 98,132, 116,657 (1,659)
   * - SLVT share, off-list cells
     - 6.6%, 0
     - 10.2%, 0
     - 10.2%, 0
   * - power on the workload at TT, whole run (goal)
     - 244.0 mW
     - 176.2 mW (at most 195)
     - 193.0 mW (at most 214)
   * - static drop, VDD and VSS
     - 1.74%, 2.08%
     - 1.43%, 0.97%
     - 1.57%, 1.06%
   * - bench cycles (LDPC interval, latency, BCC a kbit)
     - 866, 1,212, 485
     - 866, 1,212, 485
     - 866, 1,212, 485
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Which die a SoC takes:

- A new SoC takes the gated die of release 1.5 with the views of its
  grade, and the die of releases 1.3 and 1.4 is no longer offered.
- A SoC already built with release 1.1.1's die takes release 1.1.2 as new
  masks for M1 to M4 and V1 to V3, with 1.1.2's views
  (``build/eco/views/``). Its register master must hold ``reg_req`` over
  the first rising edge at which ``reg_ack`` is high for each read to take
  ``drop_seen``.
- A SoC that takes release 1.5 in place of 1.3's or 1.4's die takes all of
  its views together, times hold at the top again in both modes at SS and
  FF and generates its scan patterns again, because the die's layout,
  timing and chains are new (the integration notes, section The gated die
  at 1.0 GHz).

Open in releases 1.1.2 and 1.5, and weaknesses found:

- ``signoff/pending`` rows ldpc_rate_half_loss, instance_count (with the
  new counts) and mutant_survivors (the same two survivors) stay open.
- The power in each mode and the swap analysis of the integration notes
  ran in the working tree at a69def7, outside ``make signoff``. The views
  of the release run equal those of the working tree byte for byte, the
  GDS's dates aside.
- The gated die of release 1.5 is larger and slower than release 1.3's:
  116,657 cells routed against 111,816, 1,013 hold buffers against 849,
  SLVT 10.2% against 9.2%, and setup at 0.909 ns +12.1 ps against
  +28.3 ps. Only the register block's RTL changed, so the difference comes
  from the layout run of a new netlist, and it was not traced.
- The metal change's path from ``reg_req`` to ``drop_pending`` runs through
  spare modules 21 and 33 um from the register block, so 1.1.2's model
  gives ``reg_req`` a setup time of 433.8 ps at SS, against about 74 ps in
  1.1.1's. The integration constraints still leave about 2.5 ns, but a SoC
  that budgeted ``reg_req`` by 1.1.1's model must time it again.
- The six flops that the mend adds to 1.1.2's die are spares on no scan
  chain, so their stuck-at faults and those of the eight gates that only
  they observe are not tested by scan (the specification, section Spare
  cells). In the gated die they are on the chains.
- The mend's rule moves a read's acknowledge by one rising edge of
  ``cfg_clk`` for the flag: a master that lowers ``reg_req`` on the
  falling edge at which it sees ``reg_ack``, as the project's own
  testbench did, sees ``drop_seen`` twice. The bench patch of 1.1.2 moves
  the testbench's masters to the rule.
- A configuration request raised within about one ``clk`` cycle after
  ``cfg_rst_n`` falls is refused only if the pin's synchronizer and the
  request's each resolve within one cycle, which the cycle of delay before
  a request is taken allows for, but no simulation shows.
- The four-state bench held ``cfg_rst_n`` for four ``cfg_clk`` cycles,
  under the interface's minimum of five, and so checked no register port
  output after the start from X in every earlier release. It now holds 25
  ns.
- 1.1.1's patch table, 1.1.1's mask digests and the digests of the die of
  releases 1.3 and 1.4 are no longer read by the build. They stay in the
  tree for a rebuild of release 1.4 at 53bb1d2 (tag v1.4).
- The specification's figures of the grade's layout, register-file clocks
  and power (sections Layout of the 1.1 GHz grade and Register-file clocks
  of the 1.1 GHz grade) are release 1.3's, from that die, unless a section
  says otherwise.

Release 1.4, one die for both grades
------------------------------------

Release 1.4 ships the die of release 1.3 also as the 1.0 GHz product, so
that one mask set serves both grades. No RTL, layout or mask changed. The
die is signed off again at the product's limits (1.0 ns, macros at 3.0 and
4.0 mW) under the frozen constraints, by ``signoff/fec_decoder_gated.toml``
with a design description of its own (the grade's copy at 1.0 ns) and a
goal of at most 195 mW on the workload at TT, 20% below release 1.1.1's
244.2 mW. The release commit is 53bb1d2.

The die's masks are held to full digests, which release 1.3 did not
record. A rebuild of ``git archive cf7a33a`` at 8 threads (synthesis and
the grade's layout, 9 minutes) gave the DEF digest c46ea6d5..., equal to
release 1.3's release run, and the same GDS with its dates cleared and the
same netlists as that run. ``fast/die_1_3.sha256`` holds both digests and
``make gated-digests`` holds every build of the die to them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mask
     - SHA-256
   * - DEF
     - c46ea6d5762cd2048cd9b4ef196dcaea7a8e31fdf005e99e2fadf4b39c5585dd
   * - GDS, dates cleared
     - 6a87e6a19182c0b0aa56fc65da74fecf172a71da201c6bf7ded090fc88ae1cbe

Which die a SoC takes:

- A new SoC at 1.0 GHz takes the gated die with its 1.0 GHz views
  (``build/gated/views/``). It saves about 65 mW a decoder on the LDPC
  workload and 111 mW in BCC mode against release 1.1.1.
- A SoC at 1.1 GHz takes the same die with the grade's views
  (``build/fast/views/``), as in release 1.3.
- SoCs already built keep release 1.1.1, whose masks every release run
  rebuilds and holds to their digests.
- A SoC that replaces 1.1.1's die by the gated die takes all of the die's
  views together, times hold again in both modes at SS and FF, because some
  outputs leave up to 54.8 ps earlier, and generates its scan patterns
  again from the die's netlist (the integration notes, section The gated
  die at 1.0 GHz).

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on
``git archive 53bb1d2`` in an empty folder with an empty build folder, in
242 minutes, and exited with 0. It gave SIGNOFF PASS for the frozen
design, 1.1.1's change, the 1.1 GHz grade and the gated die at 1.0 GHz
(with its power goal), DIGESTS PASS for 1.1.1's masks, the die's digests
above, and every own check passed, the views checks and integration trials
of 1.1.1's die and of the gated die at both periods among them. The die's
1.0 GHz views are the grade's files, byte for byte, with integration SDCs
at 1.0 GHz, and the views check at 1.0 ns held the grade's models true.
The record is ``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1.1 at 1.0 GHz
     - gated die at 1.0 GHz
   * - setup at SS, hold at FF (functional)
     - +42.7 ps, +6.9 ps
     - +119.3 ps, +6.5 ps
   * - shift hold at FF
     - +6.6 ps
     - +5.7 ps
   * - cells after synthesis, routed (spares)
     - 97,419, 109,814 (1,617)
     - 98,422, 111,816 (1,533)
   * - SLVT share, off-list cells
     - 6.6%, 0
     - 9.2%, 0
   * - power on the workload at TT, whole run
     - 244.2 mW
     - 176.9 mW
   * - static drop, VDD and VSS
     - 1.74%, 2.08%
     - 1.43%, 0.97%
   * - bench cycles (LDPC interval, latency, BCC a kbit)
     - 866, 1,212, 485
     - 866, 1,212, 485
   * - abstract and pin order against release 1.1's
     - equal
     - equal
   * - DRC, LVS
     - 0, clean
     - 0, clean

Power and static drop in each mode were measured beside sign-off
(``make power-modes``, the run record Power and static drop by mode),
each over its own steady window and split into what the Liberty and the
parasitics give and the specification's macro figure (81 mW at 1.0 GHz,
89.1 mW at 1.1 GHz), which is an assumption of the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode, at TT
     - 1.1.1 at 1.0 GHz
     - gated die at 1.0 GHz
     - gated die at 1.1 GHz
   * - LDPC workload, steady
     - 244.9 mW, 1.74% and 2.08%
     - 179.5 mW, 1.46% and 0.99%
     - 197.0 mW, 1.60% and 1.08%
   * - BCC block, steady
     - 237.3 mW, 1.69% and 2.21%
     - 126.1 mW, 1.11% and 2.14%
     - 138.3 mW, 1.22% and 2.35%
   * - idle
     - 220.9 mW, 1.69% and 2.08%
     - 96.3 mW, 0.66% and 0.92%
     - 105.6 mW, 0.73% and 1.00%

Each cell gives power and the static drop on VDD and VSS. The swap saves
65.4 mW on the LDPC workload, 111.2 mW in BCC mode and 124.6 mW in idle
at 1.0 GHz, nearly all of it in the register files' clock pins.

Open in release 1.4, and weaknesses found:

- Every item open in release 1.3 stays open, since the die is 1.3's.
- The die's timing models at 1.0 GHz are the grade's, written under its
  0.909 ns constraints. They are handed off only because the views check
  at 1.0 ns holds them within -0.6 to +0.1 ps of the block, and a later
  die would need the check again.
- The 1.0 GHz sign-off reuses the grade's own checks for what does not
  depend on the period (scan shift, four-state, cells, hold census,
  spares, unit benches, equivalence, clock pins, lint). They ran once, on
  the same netlist and RTL copy, in the grade's own checks.
- The BCC figure is for one rate-1/2 block, and the idle figure for the
  stretch before the first codeword of one bench run, because no run of
  the locked bench holds 1 us of idle between two codewords.
- The swap makes some of the die's outputs earlier than 1.1.1's, by up to
  54.8 ps at SS (``llr_ready``) and 114.3 ps on the scan outputs, so a
  neighbour's hold margin at the top shrinks by as much. ``out_valid``
  moves 14.4 ps, not the 54 ps of release 1.2's layout.
- The power in each mode and the swap tables were made in the working
  tree, on a build whose DEFs have the release run's digests, by targets
  outside ``make signoff`` (``make power-modes`` and ``make gated-swap``).
- Commits after 53bb1d2 add those two analyses, records and documents
  only.

Release 1.3, the 1.1 GHz grade with gated register-file clocks
---------------------------------------------------------------

Release 1.3 is the 1.1 GHz grade of release 1.2 with every register-file
port clocked through a clock gate of its own, to save the power of the
macros' clock edges in the cycles in which a port neither reads nor
writes. Function, registers, ID (0x0FEC0101), outline, pins and period
(0.909 ns) are those of release 1.2, and its masks replace 1.2's. The
1.0 GHz grade, release 1.1.1, does not change.

Four things changed, all in the grade's own files.

- The patch ``fast/register_file_clocks.patch``, which make applies to the
  grade's copy after 1.1.1's patches, gives each of the 46 ports of the 23
  register files a ``clock_gate`` in its wrapper. A gate is enabled by its
  port's read or write enable or by ``gate_reset``, a register copy of
  ``core_reset`` in the top level, and its test enable is ``scan_en``.
- The grade's clock-tree hooks (``flow/fast/cts_pre.tcl`` and
  ``flow/fast/cts_post.tcl``) take the gates off ``clk`` before the tree
  is built, size each gate up to ``ICGx8DC_ASAP7_75t_L`` and place it
  beside its macro's clock pin, and hang the gate on the branch that
  brings the pin nearest to 40 ps ahead of the registers that feed the
  port.
- A check of the grade's netlist (``fast/check_macro_clocks.py``) holds
  every ``rclk`` and ``wclk`` pin to a gate of its own, through at most one
  buffer, and fails on any of the 46 pins that is not.
- The grade's timing models carry the midpoint of every load interval of
  their clock-to-output tables, timed on the routed block
  (``flow/fast/model_points.tcl`` and ``flow/fast/model_points.py``),
  because the models as written were up to 1.0 ps off between their own
  points (the integration notes, section Timing models and derates).

The specification gives the rule and the expected saving (section
Register-file clocks of the 1.1 GHz grade), which is 74.3 mW of release
1.2's 268.0 mW, estimated from the duty of each port on the workload. The
grade's sign-off configuration sets a goal of at most 214 mW on the
workload at TT. The release commit is cf7a33a.

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on
``git archive cf7a33a`` in an empty folder with an empty build folder, in
178 minutes, and exited with 0. It gave SIGNOFF PASS for the frozen
design, 1.1.1's change and the grade (with its power goal), DIGESTS PASS,
so 1.1.1's masks did not move, and every own check passed, the views
checks and integration trials of both grades among them. A first release
run, of 150c202, had failed the grade's views check on one item
(``scan_out[9]``, shift hold model at SS 1.0 ps below the block) and led
to the models' midpoints. Both runs built the grade's DEF with the same
digest and gave the same sign-off figures. The record is ``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, hold at FF
     - +22.4 ps, +6.7 ps
     - +28.3 ps, +6.5 ps
   * - shift hold at FF
     - +7.0 ps
     - +5.7 ps
   * - cells after synthesis, routed
     - 98,240, 113,252
     - 98,422, 111,816
   * - SLVT share, off-list cells
     - 9.5%, 0
     - 9.2%, 0
   * - hold buffers, of them before macro inputs
     - 611, 44
     - 849, 54
   * - power on the workload at TT (register files)
     - 268.0 mW (228.9 mW)
     - 193.8 mW (155.2 mW)
   * - static drop, VDD and VSS
     - 1.92%, 2.29%
     - 1.57%, 1.06%
   * - register-file clock pins on a gate of their own
     - none
     - all 46, each on its own ICGx8DC
   * - abstract and pin order against release 1.1's
     - equal
     - equal
   * - DRC, LVS
     - 0, clean
     - 0, clean

Sign-off's workload is LDPC only, so the grade's power in BCC mode is not
measured.

Open in release 1.3, and weaknesses found:

- The routed grade has 849 hold buffers against 611 in release 1.2, 54 of
  them before register-file inputs (44), because the lead of some macro
  clock pins falls short of 40 ps (7.7 ps at least at SS, 1.8 ps at FF).
- The wrappers themselves are not proved against 1.1.1's. The proof
  outside them treats them as black boxes, and the late-enable bench run,
  the four-state check, the clock-pin check, the unit benches and the
  equivalence of the netlist with the grade's RTL stand for them.
- The proof outside the wrappers cuts every register, so it proves more
  than reachable equality and could fail after an unrelated change.
- The unit benches of the BCC engine and ingress run on the grade's copy
  with a patch that drives ``gate_reset`` and ``scan_en``, but they do not
  exercise ``gate_reset``, since the register-file models do nothing in
  core reset. Without the patch they had passed even with two write gates
  held off, because the clock gate's simulation model passes an x enable
  as clock edges, so an open test enable goes unseen in simulation.
- The timing models equal the block at their load points and midpoints,
  and a top still interpolates between them. At the integration loads the
  models read within 0.6 ps of the block in the release run, the largest
  gaps on setup, where the writer's late arcs stand 0.2 to 0.6 ps above
  the block.
- Commits after cf7a33a add records and documents only.

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 is a second implementation of release 1.1.1 for the SoC's
faster variant: the same function, registers and ID (0x0FEC0101), laid out
anew at 0.909 ns (1.1 GHz at SS) on the outline and pins of release 1.1.
Its abstract and pin order are release 1.1's, byte for byte, so the SoC
can place either grade in the same slot. The 1.0 GHz product stays
release 1.1's frozen design with the metal change of 1.1.1, and its masks
are unchanged.

The grade is built from a copy of its own (``build/fast/src``): the frozen
RTL with 1.1.1's patches, constraints at 909 ps (``constraints/fast/``),
flow settings of its own (``flow/fast/config.mk``) and the sign-off
configuration ``signoff/fec_decoder_fast.toml`` with the specification's
limits of the grade. No RTL changed. Synthesis maps at the grade's period,
every pin is placed from release 1.1's pin order view, and the repair
after the tree works to a 10 ps setup margin (the specification, section
Speed grades). The release commit is 78a6cc3, tagged ``v1.2``.

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on
``git archive 78a6cc3`` in an empty folder with an empty build folder, in
185 minutes. The frozen design, 1.1.1's change and the 1.1 GHz grade each
gave SIGNOFF PASS (28, 29 and 28 checks passed), the project's own checks
passed on all three, and the masks of 1.1.1 matched their digests. The
1.1 GHz grade reads setup +22.4 ps at SS and hold +6.7 ps at FF, draws
268.0 mW on the workload and drops 2.29% on VSS. The record is
``runs/release_1_2.rst``.

The grade's DEF and GDS written by the release run of 78a6cc3
(``build/fast/final.def`` and ``build/fast/final.gds``, the GDS equal to the
hand-off view ``fec_decoder.gds``) have the sha256 digests below, so that a
rebuild at 78a6cc3 (tag ``v1.2``) can be compared with them. The GDS holds
the date of its writing in its library and structure records, so a rebuild
is compared by the digest with those dates cleared, as the digest check of
1.1.1's masks clears them (``eco/digests.py``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - sha256
   * - DEF
     - ``76575516903fdeb98d041a0e71936d28933ce1c2977822e26af736dd2d0a4574``
   * - GDS
     - ``4a86caecc314e29df5ff69cc55d3dd97c56dc0b2d46270223e4c5bc409870251``
   * - GDS, dates cleared
     - ``d10a865bcf8907eec1db2fda241795ba442aa03dc2dc790d17d3bd6473849784``

Release 1.1.1, hand-off as a change on the frozen design
---------------------------------------------------------

The masks of release 1.1.1 are unchanged. Its hand-off commit is now
336f38b, which holds it as a change on a frozen design, where 185bd30 held
1.1.1's RTL in place of 1.1's and rebuilt 1.1's base layers from 1.1's
commit by git. The move follows the requirements for a change made as an
ECO (section Verification and sign-off). The frozen design is release 1.1: its RTL,
benches, constraints, design description and flow are again those of
commit 6e56cbb, so that make builds 1.1's routed database from the checkout
itself, and a copy of the release without its history can rebuild it. The
change lives in ``eco/``: the RTL and bench change as patches, which make
applies to a copy in ``build/eco/src``, the patch table of spare
connections and the change's scripts. The frozen design is signed off by
``signoff/fec_decoder.toml`` and the change by
``signoff/fec_decoder_eco.toml``.

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on
``git archive 336f38b`` in an empty folder with an empty build folder, in
115 minutes. The frozen design and the change each gave SIGNOFF PASS (28
and 29 checks passed), and the project's checks passed on both. The frozen
DEF, the changed DEF and the changed GDS (its dates cleared) equal those of
the release run of 185bd30, and so does every other hand-off view, byte for
byte. The record is ``runs/release_1_1_1_eco.rst``.

Release 1.1.1
-------------

Release 1.1.1 of ``fec_decoder`` is commit 185bd30, tagged ``v1.1.1``. It
is a metal-only change of release 1.1 (commit 6e56cbb) in the register
block, for SoC firmware that reads the counters at long intervals:

- ID reads 0x0FEC0101; bits [7:0] count the metal revisions.
- DROPPED and DECODED stop at 0xFFFF and hold there until a core reset,
  instead of wrapping.
- STATUS bit 3, ``drop_seen``, is 1 when a codeword was dropped since the
  previous snapshot; each snapshot takes and clears it.

The base layers, pins and outline are those of 1.1. The change uses 42
spare cells of the register block's four modules, three of them flops,
moves five pins of the base logic and reroutes 87 nets on M2 to M4; the
masks of M1 to M4 and V1 to V3 change (``runs/metal_change_1_1_1.rst``).
The RTL at the release commit is the RTL of 1.1.1; the base layers are
built from the RTL of 1.1, which stays at commit 6e56cbb.

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on a
clean checkout of 185bd30 into an empty build folder, in 66 minutes.
It rebuilt 1.1's routed database from 6e56cbb (its DEF and spare record
matched 1.1's digests), applied the change, synthesized the new RTL, and
ran the sign-off command on the changed layout and the project's checks.
The record is ``runs/release_1_1_1.rst``, with the figures against 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - sign-off
     - SIGNOFF PASS, 29 checks passed; antenna, rebuilt, levels, faults
       and record not applicable
   * - frozen, against 1.1's DEF
     - base layers, pins, pin order, outline, ports and clock tree
       unchanged; V0, M5 to M9, V4 to V9 and Pad unchanged
   * - goals of the change
     - cells added, removed, resized and moved 0; 87 nets rerouted
   * - equivalence of the changed netlist with the new RTL
     - proved (sign-off's equiv and rtl, and the project's proof)
   * - timing through every spare
     - setup +90.1 ps at SS, hold +39.9 ps at FF, both modes
   * - register block's unit bench
     - passed, five seeds, both counters past 0xFFFF
   * - scan shift, every chain
     - passed, 16 chains, the 231 spare flops (the three used ones among
       them) on none
   * - four-state reset, targets
     - passed
   * - cell count
     - 0 off-list instances, SLVT 6.6% of 109,814 cells
   * - hold census
     - 356 hold buffers, as in 1.1
   * - spare check against the patch
     - passed; 42 spares used and held to their nets, the rest tied as
       before; failed first on both damaged copies
   * - abstract and pin order against 1.1's
     - equal
   * - views check
     - passed; models within 0.7 ps of the changed block in both modes,
       integration files within 1.0 ps of its own constraints (0.1 ps in 1.1)
   * - integration trial
     - passed; 0 DRC markers, 0 unrouted and 0 open nets; port hold
       +47.7 ps at SS and +7.0 ps at FF in the functional mode, +33.7 and
       +14.8 ps in shift mode

Open and listed: the counters' stop at 0xFFFF is reached in the unit bench
only; the three used spare flops are not scanned; the farthest site from a
wholly free spare module is now 43.6 um; hold at FF is 0.4 to 0.5 ps below
1.1's on port paths away from the change. The open items of 1.1 stand.

Release 1.1
-----------

Release 1.1 of ``fec_decoder`` is commit 6e56cbb, tagged ``v1.1``. It keeps
the RTL of the freeze (commit bcab5fe), the frozen outline and the pin
placement of 1.0.1, and adds spare cells to the base layers and two views.
The layout was rebuilt.

- 77 spare modules of 21 RVT cells each (three scan flops, NAND2, NOR2,
  AOI22, OAI22, XOR2, XNOR2, AO22, AO32, inverters, buffers and ties),
  1,617 cells and 218.9 um2 in all, 1.12% of the design's standard-cell
  area. Four stand in each of the register block, the layer scheduler, the
  output packer and the LLR ingress, and no site is farther than 23.0 um
  from a module. Inputs are tied, outputs open, and the flops hang on the
  clock tree. ``make spare-check`` holds the layout to the record of their
  insertion.
- Integration constraints for each mode and corner, which read each
  corner's port hold as the block's own.
- Timing models of the scan-shift mode at SS and FF, beside the functional
  ones, compared with the block by the views check and timed in the
  integration trial.

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on a
clean checkout of 6e56cbb into an empty build folder, in 56 minutes. The
record is ``runs/release_1_1.rst``, with the figures against 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - sign-off
     - SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels,
       faults and record not applicable; no entry for the spares
   * - scan shift, every chain
     - passed, 16 chains of 1,844 and 1,845 flops, the 231 spare flops on
       none, ``cfg_clk`` 3 ns late and early
   * - four-state reset
     - passed
   * - targets, with the floorplan check
     - passed
   * - cell count
     - 0 off-list instances, SLVT 6.6% of 109,814 cells, spares included;
       108,197 of the design's own and 1,617 spares
   * - hold census
     - 356 hold buffers, none before scan inputs
   * - spare check
     - passed; failed first on the damaged copy
   * - views check
     - passed; models within 0.7 ps of the block in both modes, every
       integration file within 0.1 ps of the block's own constraints;
       failed first on the damaged copy, on all five faults
   * - integration trial
     - passed; 0 DRC markers, 0 unrouted and 0 open of 277 nets; port
       hold +47.5 ps at SS and +7.3 ps at FF in the functional mode,
       +33.5 and +15.1 ps in shift mode

The main figures are setup +42.7 ps at SS and hold +7.3 ps at FF (+7.1 ps
in shift mode), insertion delay 229.4 and 148.2 ps for ``clk`` and 52.1
and 32.7 ps for ``cfg_clk`` at SS and FF, IR drop 1.74% on VDD and 2.08% on
VSS, and 244.2 mW on the sustained workload. Setup at SS is 9.4 ps below
1.0.1's and shift setup 41.2 ps below, and both still meet their limits
with room. The views are listed in the integration notes, whose
constraint files replace the two of 1.0.1.

Release 1.0.1
-------------

Release 1.0.1 of ``fec_decoder`` is commit 74dd178, tagged ``v1.0.1``. It
keeps the RTL of the freeze (commit bcab5fe) and the frozen outline, and
corrects three faults of the 1.0 views. The layout was rebuilt, because the
north pins moved.

- The north pins stand in three groups, each in a free stretch of the edge:
  the register port with ``cfg_clk`` and ``cfg_rst_n`` at the west end,
  ``clk`` and ``rst_n`` nearest the core's centre, scan at the east end.
  The floorplan check holds each group to its stretch.
- The abstract is cut open at each signal pin on its own layer and around
  the M9 supply straps, so a top can reach every pin from outside the die.
- The timing models were right. The 1.0 check compared them, written under
  the block's derates, with the block timed without derates. Under the
  same constraints they agree within 0.5 ps, and the check allows 1 ps.
  The integration notes say where the derates live.
- ``make integration-trial`` routes one copy of the abstract in a small top
  and times it with the models at SS and FF.

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on a
clean checkout of 74dd178 into an empty build folder, in 32 minutes. The
record is ``runs/release_1_0_1.rst``, with the figures against 1.0.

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
   * - targets, with the floorplan check
     - passed
   * - cell count
     - 0 off-list instances, SLVT 7.5% of 108,400 cells
   * - hold census
     - 681 hold buffers, none before scan inputs
   * - views check
     - passed; models within 0.5 ps of the block; failed first on the
       damaged copy, on all three faults
   * - integration trial
     - passed; 0 DRC markers, 0 unrouted and 0 open of 277 nets; worst
       port setup +136.2 ps at SS, hold +17.7 ps at FF

The main figures are setup +52.1 ps at SS and hold +6.9 ps at FF (+7.1 ps
in shift mode), insertion delay 239.1 and 153.4 ps for ``clk`` and 55.0 and
34.6 ps for ``cfg_clk`` at SS and FF, IR drop 1.82% on VDD and 2.08% on VSS,
and 244.0 mW on the sustained workload. The views are those of 1.0, listed
below, and the integration notes describe them.

Open items of 1.0.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - LDPC quantisation
     - the specification's limits (channel +-15, messages at most 9) cost
       about 0.2 dB at rate 1/2, with an error floor
   * - instance count
     - 96,909 after synthesis and 108,423 routed, against the
       requirement's estimate of about 50,000
   * - surviving mutants
     - 2 of 30; one proved equivalent, one with identical port traces on
       every bench run and no proof on the whole design
   * - pin access
     - the routers reach a pin under an obstruction without a marker, so
       only the openings check catches such an abstract
   * - port hold at SS
     - the integration constraints carry FF's minimum delays and read
       port hold 85.7 ps pessimistic at SS
   * - views check
     - functional mode only; the models have no arc on the scan ports
   * - extraction corners
     - one set of rules, so both SPEF files carry the same parasitics

Release 1.0
-----------

Release 1.0 of ``fec_decoder`` is commit a690511, tagged ``v1.0``. The RTL
is that of the freeze (commit bcab5fe), and the outline is the frozen one:
a core of 277.344 x 173.340 um and a die of 279.504 x 175.500 um.

Release run
~~~~~~~~~~~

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
~~~~~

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
~~~~~~~~~~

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
