Gated register-file clocks in the 1.1 GHz grade, release 1.3
============================================================

Release 1.3 clocks each of the 46 register-file ports of the 1.1 GHz grade
through a clock gate of its own (``fast/register_file_clocks.patch``). This
record keeps the runs that decided how, from synthesis to the routed
layout, with the failed ones. Every run used the grade's flow at 8 threads
on the copy that ``make fast-copy`` builds, in the build folder of the
working tree, and its figures come from the flow's own reports
(``4_cts_summary.txt``, ``5_4_eco.txt``, ``make fast-classes``). Sign-off of
the result is in section Sign-off below.

Synthesis and the reset term
----------------------------

The first patch put ``core_reset`` itself into the 46 gate enables. The
bench passed with the cycle counts of release 1.2, but synthesis gave
100,187 cells, above the specification's ceiling of 100,000 (release 1.2:
98,263 by the same count, which includes the 23 macros). The growth was
not in the memories. The lane pool grew by 1,844 cells, with fewer
full adders and AO32 cells and more simple gates in the ACS logic, and
synthesis estimated the worst ACS path 3.7 ps slower than for release
1.2. Three syntheses of variants of the copy, each at 8 threads or 4 in a
scratch folder, found the cause.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - variant
     - cells
     - result
   * - enables with ``core_reset`` (first patch)
     - 100,187
     - over the ceiling
   * - enables without ``core_reset``
     - 98,559
     - under, breaks the reset rule
   * - ``core_reset`` ORed once per memory unit instead of per wrapper
     - 100,187
     - same netlist as the first, byte for byte
   * - test enable tied low instead of ``scan_en``
     - 100,187
     - ``scan_en`` plays no part
   * - enables with ``gate_reset``, a register copy of ``core_reset``
     - 98,445
     - kept

The extra loads on ``core_reset``, with the early required time of a
clock gate's enable, changed the estimate that synthesis works to, and it
rebuilt the lane pool for speed. ``gate_reset`` is loaded from
``port_reset`` on ``clk`` as the reset synchronizer's own logic stage is,
so it equals ``core_reset`` in every cycle, and ``core_reset`` keeps the
loads of release 1.2. The four-state check holds every gate on in each
cycle of core reset, which it could not do if the copy lagged.

Drive of the macro clock pin
----------------------------

A macro clock pin loads 25 fF. The kit's ICGx1 of the project's
``clock_gate`` rises in about 330 ps at SS into that (Liberty, 10 ps
input slew), against the 60 ps that sign-off allows at a clock pin.

The first layout put a ``BUFx6f_ASAP7_75t_SL`` clock buffer between each
gate and its pin, both beside the pin, and hung the gate on one of the
four branches within 80 um whose arrival came nearest the target (the pin
40 ps ahead of the mean arrival of the registers that feed the port).
Gate and buffer took about 80 ps, where the frozen hook's single buffer
takes about 38 ps, and the branches near some macros were too late. After
the tree the leads at SS ran from -2.7 to 42.5 ps. Posterior banks 2 to 5
had none (bank 2's read clock at 244.1 ps, its feeders at 242.6 ps), and
the repair placed 500 hold buffers at the tree stage.

The second layout, on the ``gate_reset`` netlist, let the hook look at the
six nearest branches within 160 um. It found earlier branches, but they
lay far from the gates. A gate hung on a trunk net of 11 loads saw 137 ps
of slew at its clock pin and an 82.7 ps setup time on its enables, and the
leads at SS spread from -15.2 to 54.2 ps. After the repair of the tree
stage the functional paths missed by up to 49.9 ps (update loop), 45.6 ps
(ACS loop) and 27.2 ps (other). It was stopped there.

The third layout sizes each gate up to ``ICGx8DC_ASAP7_75t_L``, on the
approved list, which drives 23 fF with a rise of 37 ps and a delay of
30 ps at SS, so no buffer is needed, and keeps the frozen hook's reach of
80 um and four tries. That is the layout of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - after the tree, SS
     - buffer, 80 um
     - buffer, 160 um
     - sized gate, 80 um
   * - least lead of a port
     - -2.7 ps
     - -15.2 ps
     - +9.3 ps
   * - setup WNS, functional classes
     - not classified
     - -49.9 ps
     - met (scan ports only)
   * - hold buffers placed at the tree
     - 500
     - not counted
     - 837

The flow times the scan enable at the core period, because the functional
constraints leave it free so that the repair also covers the shift
paths. Those paths fail in every run (-17.6 ps in the third, 140
endpoints) and are left out of the classes, as in release 1.2. Sign-off's
functional mode holds ``scan_en`` low and its shift mode times it at
10 ns.

Routed
------

The third layout, routed and repaired on extracted wires, read setup
+10.1 ps at SS and hold +7.0 ps at FF in the flow, with 8 hold buffers
added by the repair. Every ``rclk`` and ``wclk`` pin of the routed netlist
is driven by a gate of its own (``make fast-macro-clocks``), all 46 of
them ``ICGx8DC_ASAP7_75t_L``.

Sign-off
--------

A whole sign-off of the third layout (``signoff run
signoff/fec_decoder_fast.toml -j 8``) was stopped after 50 minutes, once
every check but drc, routing, mutants, goals and record had answered. All
passed except crossings::

    FAIL  crossings    7 of 8 items passed, 418 s
            fail synchroniser/u_registers.config_ack: ... stage 1 of 2
            (u_registers.u_cfg_sync.first_stage[0]) must feed one flip-flop of
            its own clock and nothing else, and feeds scan_lockup_15_1,
            u_registers.u_cfg_sync.second_stage[0]

The chains are stitched again after the tree in the order of a walk of the
clock tree, and the ``cfg_clk`` registers go into that order in one piece.
With the new tree that piece ended on the synchronizer's first stage, and
the lockup latch at the change of clock became a second load on it. The
frozen hook has no rule against that, and in release 1.2 the order missed
it by chance. The grade now has its own chain order
(``flow/fast/scan_reorder.tcl``), which moves a first stage off the end of
such a piece and never starts a piece right after one. The tree stage then
gave setup -16.4 ps at SS (the scan enable only, as above), and the routed
layout +18.9 ps at SS and +7.2 ps at FF after the repair. Sign-off's
crossings, structure and design checks passed on it (``--only
crossings,structure,design``, 8 of 8 crossing items).

The stopped run's power on the workload at TT was 193.9 mW against 268.0 mW
in release 1.2, 66.1 mW of it the register files' Liberty power against
139.8 mW, and the ICGx8DC gates drew 0.86 mW. Its static drop was 1.57% on
VDD and 1.06% on VSS. The release run repeats these on the final layout
(``runs/release_1_3.rst``).

``make fast-gate-report`` reported each pin of the routed layout with the
flow's parasitics (``runs/fast_gate_report.tsv``, written by that target
from ``build/fast/results``, the layout that the release run rebuilt).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - at the 46 macro clock pins
     - least
     - mean
     - largest
   * - gate's distance from the pin
     - 2.3 um
     - 4.6 um
     - 11.7 um
   * - slew at SS
     - 32.9 ps
     - 34.1 ps
     - 37.9 ps
   * - slew at FF
     - 16.2 ps
     - 17.3 ps
     - 20.9 ps
   * - lead over the feeding registers at SS
     - 7.7 ps
     - 35.9 ps
     - 70.5 ps
   * - lead at FF
     - 1.8 ps
     - 22.4 ps
     - 42.6 ps

The routed netlist holds 849 hold buffers against 611 in release 1.2
(``flow/hold_census.py``): 336 before flop data inputs (275), 54 before
register-file inputs (44), 454 before logic (290) and 5 before scan
inputs (2). The lead falls short of 40 ps at some ports, so their inputs
took hold buffers, and the extra buffers elsewhere come with the new
tree. They draw little power (0.05 mW for 611 in release 1.2).

Not checked
-----------

The leads and slews above are the flow's, with its parasitics, not
sign-off's. Power in BCC mode is not measured, since the sign-off workload
is LDPC only.
