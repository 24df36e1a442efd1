First whole sign-off run
========================

The RTL of commit bcab5fe was synthesized and taken through the whole layout
flow (`make layout-final`, 8 threads, about 4 minutes from the cell list to
the GDS), with the port-buffer and net-name fix and the crossing list of
commits 1b70ae5 and 191e0e1, and the sign-off command ran every check on it
(`signoff run signoff/fec_decoder.toml`, 18 minutes, 181 CPU minutes, about
38 GB at its peak). The hold repair on extracted wires of commit c4c9107 was
not in this layout.

Result
------

26 checks passed, three failed, five were not applicable (frozen, antenna,
rebuilt, levels, faults)::

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 204 of 'Max. vertical width of M6 : 640nm'
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.194 % (at most 3), 71.4 mV at u_ldpc.u_posterior.bank[7].u_ram.u_macro
            fail drop/VSS: 13.269 % (at most 3), 92.9 mV at u_ldpc.u_posterior.bank[10].u_ram.u_macro
    ERROR record       runs/signoff.csv has no row for fec_decoder

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +36.3 / +244.8 / +291.7 ps
   * - hold slack, func FF / SS
     - +4.4 / +22.3 ps
   * - setup slack, shift SS
     - +685.9 ps
   * - clock latency, skew, slew at TT
     - 236 ps (SS), 27.9 ps, 33.5 ps
   * - synthesized cells, placed cells
     - 96,909, 115,026
   * - SLVT share, off-list cells
     - 7.1%, 0
   * - die
     - 279.5 x 175.5 um
   * - utilisation
     - 53.8%
   * - router violations, DRC markers (judged)
     - 0, 204
   * - power on the workload
     - 243.4 mW, 208.5 mW of it in the register files
   * - bench figures
     - interval 866, latency 1,212, BCC 485
   * - coverage, lines and branches
     - 99.9%, 99.9%
   * - mutants caught, all and control
     - 93%, 95%

Diagnosis
---------

The IR drop is in the register files. Standard cells see at most 5.5% on
VDD (median 1.0%), while every posterior register file of the north row sees
9 to 10%. Each register file reaches the mesh only through four 0.12 um M5
straps over its M4 supply stripes. The power that sign-off charges to the
register files is their Liberty power (about 127 mW) with the
specification's 3 and 4 mW a macro added, 208 mW of the 243 mW in all, so
the register-file grid carries most of the current.

The DRC markers are M6 shapes 1.57 um tall where the M5 core straps meet the
1.6 um M8 straps through stacked vias. The via stack leaves an M6 landing
shape as tall as the M8 strap, and the deck allows 640 nm.

Not run here: the project's own scan shift check on the routed netlist.
