Power of the 1.1 GHz grade, release 1.2
=======================================

The 1.1 GHz grade (fec_decoder_fast) signed off at 268.0 mW in the release
run of 78a6cc3. This record splits that figure by kind of cell and by unit,
and measures how often each register-file port is enabled on the sign-off
workload. Both come from that run's sign-off output
(``signoff/fast/fec_decoder_fast`` of the release build): the power table
``power/instances.tsv``, the activity script that the power run read, the
macros' Liberty as the power run loaded it and ``report.json``. The port
duty comes from a run of the workload on the grade's copy of the RTL at
bb84be9, whose RTL, benches and patches are those of 78a6cc3.

Sign-off counts activity over the whole bench run, 0 to 6,825.7 ns
(``workload_ns``), because the configuration sets no power window. The
bench's own window, 126 to 6,664 ns (``bench_workload_start_ns`` and
``bench_workload_end_ns``), is used below for the duty, and the whole run
for the saving, so that the saving is on the same footing as 268.0 mW.

Split by kind
-------------

Each register file is charged twice. The power run's Liberty gives rclk and
wclk 1.345 pJ on every rising and every falling edge, both sizes alike, and
the table holds one internal figure per macro. The clock pins' share is the
toggle rate of rclk and wclk in the activity script times 1.345 pJ, and the
rest of the macro's internal and switching power is put to its other pins.
On the survivor memories, whose other pins never toggle, the two agree to
the last digit (5.9119 mW). Sign-off then adds the specification's figure,
3.3 mW for each 64x64 and 4.4 mW for each 128x64 (``power.macro_mw``), to
every copy: 89.1 mW for 11 and 12 copies. The clock tree is every
``clkbuf*`` and ``macro_clock*`` buffer and every ICG cell. Registers are
the SDF, DFF and latch cells outside the spares. Hold buffers are
``hold*`` and ``hold_eco*``. Leakage of every cell is one row.

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - share
   * - register-file clock pins (rclk, wclk)
     - 135.97
     - 50.7%
   * - register-file other pins
     - 0.90
     - 0.3%
   * - register-file figure of the specification
     - 89.10
     - 33.2%
   * - clock tree
     - 9.08
     - 3.4%
   * - registers
     - 17.75
     - 6.6%
   * - hold buffers
     - 0.05
     - 0.0%
   * - spares
     - 0.27
     - 0.1%
   * - other logic
     - 11.68
     - 4.4%
   * - leakage
     - 3.19
     - 1.2%
   * - total
     - 268.01
     - sign-off: 268.007

Sign-off's own groups, which include leakage, agree: clock 9.15 mW and
sequential 18.04 mW. The register files take 225.97 mW, 84% of the grade,
and of that 136 mW is clock edges alone.

Split by unit
-------------

A unit is the instance name's prefix. Cells that the layout added at the
top level (clock tree, repair buffers, hold buffers, spares, scan enable
tree) carry no unit and are one row. The macro column holds the three
register-file kinds.

.. list-table::
   :header-rows: 1

   * - unit
     - mW
     - register files
     - clock tree
     - registers
     - logic
     - leakage
   * - u_ldpc.u_posterior
     - 105.82
     - 102.10
     - 0
     - 1.20
     - 1.11
     - 1.42
   * - u_ldpc.u_check
     - 83.94
     - 82.60
     - 0
     - 0
     - 0.31
     - 1.03
   * - u_ldpc.u_lanes
     - 13.73
     - 0
     - 0.34
     - 9.52
     - 3.81
     - 0.06
   * - u_ldpc.u_shift
     - 3.91
     - 0
     - 0.06
     - 1.58
     - 2.27
     - 0
   * - u_ldpc.u_scheduler
     - 2.07
     - 0
     - 0
     - 1.63
     - 0.44
     - 0
   * - u_ldpc.u_loader
     - 0.55
     - 0
     - 0
     - 0.48
     - 0.07
     - 0
   * - u_ldpc, own cells
     - 0.32
     - 0
     - 0
     - 0
     - 0.32
     - 0
   * - u_staging
     - 21.26
     - 20.66
     - 0
     - 0.25
     - 0.10
     - 0.26
   * - u_ingress
     - 1.17
     - 0
     - 0
     - 1.11
     - 0.07
     - 0
   * - u_bcc
     - 22.34
     - 20.62
     - 0
     - 1.46
     - 0
     - 0.26
   * - u_packer
     - 0.42
     - 0
     - 0
     - 0.40
     - 0.02
     - 0
   * - u_registers
     - 0.13
     - 0
     - 0
     - 0.13
     - 0
     - 0
   * - top level, added by the layout
     - 12.32
     - 0
     - 8.69
     - 0
     - 3.48
     - 0.15
   * - other (u_core_reset, u_cfg_reset)
     - 0.01
     - 0
     - 0
     - 0.01
     - 0
     - 0

Port duty
---------

A small top-level module (``fast/port_probe.v``) dumps the core clock, the
core reset and the read and write enables of all 23 register-file wrappers
while the locked bench runs ``+test=workload`` at 0.909 ns. The clock edges
then fall every 0.910 ns, as in sign-off's run, because the half period is
rounded to the bench's 1 ps precision. The bench printed the same window
figures as sign-off's run. A port's duty is the share of rising clock
edges in the window at which its enable was 1 before the edge. The window
holds 7,185 edges and the run 7,501, none of the window's and 26 of the
run's in core reset, and no port was enabled during reset. Every port of
one group had exactly the same count. In the dump the read enables of a
group are one net, as are the write enables, except the two staging write
enables, which are separate nets with equal counts, so each group shares a
row.

.. list-table::
   :header-rows: 1

   * - memory
     - ports
     - enabled edges in the window
     - duty in the window
     - duty over the run
     - estimate from reading
   * - posterior (11 x 64x64), read
     - 11
     - 5,216 each
     - 72.6%
     - 69.5%
     - 77%
   * - posterior, write
     - 11
     - 6,208 each
     - 86.4%
     - 82.8%
     - 87%
   * - check (8 x 128x64), read
     - 8
     - 1,592 each
     - 22.2%
     - 21.2%
     - 23%
   * - check, write
     - 8
     - 1,792 each
     - 24.9%
     - 23.9%
     - 26%
   * - staging (2 x 128x64), read
     - 2
     - 976 each
     - 13.6%
     - 13.0%
     - 14%
   * - staging, write
     - 2
     - 976 each
     - 13.6%
     - 13.0%
     - 14%
   * - survivor (2 x 128x64), read and write
     - 4
     - 0
     - 0%
     - 0%
     - 0%

The estimates from reading hold for the check memory, the staging and the
survivor memory. The posterior reads are enabled about 4 points less than
read from the RTL.

Expected saving
---------------

If each port's clock pin got its two edges only in cycles where its enable
is 1, every disabled cycle would save 2 x 1.345 pJ. Over the run that
sign-off averages (7,501 cycles, 6,825.7 ns) the 46 clock pins take
136.0 mW, and the disabled cycles come to 74.3 mW.

.. list-table::
   :header-rows: 1

   * - memory
     - saving (mW)
   * - check, read and write
     - 36.6
   * - posterior, read and write
     - 15.5
   * - survivor, read and write
     - 11.8
   * - staging, read and write
     - 10.3
   * - all 46 ports
     - 74.3

This is an estimate from the measured duty, not a measurement of a gated
design: 268.0 mW would become about 193.8 mW. It leaves out the clock gates
that such a change adds, any change to the tree, and the specification's
89.1 mW, which sign-off adds whatever the activity.

Commands
--------

The split and the duty were made from the repository by these commands,
with ``R`` the release run's ``signoff/fast/fec_decoder_fast`` folder::

   python3 fast/power_split.py $R/power --report $R/report.json \
       --activity $R/activity/activity.tcl --limits signoff/fec_decoder_fast.limits.toml
   make fast-port-duty FAST_POWER_RUN=$R

The second builds the grade's copy and the cell models, runs the workload
with the probe and reads the dump (``build/fast/port_duty/duty.txt``). It
ran in a ``git archive`` of bb84be9 with its own build folder.

Both readers were seen to fail. The split exits 1 on a copy of the table
without the row of ``u_ldpc.u_posterior.bank[3].u_ram.u_macro`` (parts add
up to 258.629 mW against 268.007 mW). The duty reader exits 1 on a dump cut
at 3,000 ns (it stops before the window's end) and on a dump with a change
of an undeclared signal.

Not checked
-----------

The split assigns a macro's clock power from toggle rates and the Liberty,
not from a per-pin report of the power tool. Cells added at the top level
are not traced to the unit they serve. The duty run used the RTL, not the
final netlist that sign-off's activity came from, and only the workload
test with seed 1. No gated design was built or measured.
