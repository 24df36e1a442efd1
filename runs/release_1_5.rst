Releases 1.1.2 and 1.5, the register block mended
==================================================

Two faults of the register block were found in every delivered die after
release 1.4: release 1.1.1's die and the gated die of releases 1.3 and
1.4, at both grades. Release 1.1.2 mends release 1.1.1's die in metal
only, and release 1.5 lays the gated die out anew with the same mend. The
frozen design of release 1.1 is unchanged. The figures below come from
commit a69def7 (RTL, benches, patch table, configurations and make files
as released), built and signed off in the working tree, and from a
rebuild of ``git archive a69def7`` in an empty folder.

The faults
----------

``drop_seen`` was lost when a register reset met a STATUS read. The core
clears the flag in the capture cycle, and the captured flag lived only in
the snapshot. A register reset returned the bus sequencer to idle and
lowered the status request, so a snapshot that the core had taken was
never read, and a held request was served by a new capture that found the
flag cleared. A request withdrawn as ``cfg_rst_n`` fell was still
answered in the cycles before the sequencer's own reset, and the flag
left with an acknowledge that no master took.

``llr_ready`` rose while ``cfg_rst_n`` was low when ``cfg_rst_n`` fell
shortly before ``rst_n`` rose. The register block sends the configuration
once it sees the core leave reset, two or three ``cfg_clk`` edges after
``rst_n`` rises, but its own logic enters reset only at the fourth
``cfg_clk`` edge after ``cfg_rst_n`` falls. In between it sent the value
from before the register reset, the core took it and raised
``config_valid``, and the first codeword took the old shift.

The mend
--------

``eco/rtl_1_1_2.patch`` changes the register block and its port list only.

- The core sees the ``cfg_rst_n`` pin through a two-flop synchronizer of
  its own on ``clk`` (``u_pin_sync``). It takes a configuration request
  one cycle after it is seen (``config_request_late``), only with the pin
  seen high, and after a register reset only once it has seen the request
  low with the pin high (``config_blocked``). The cycle of delay refuses a
  request raised just after the pin fell also when the pin's synchronizer
  resolves a cycle late.
- The status request is no longer lowered by the register reset. It stays
  up until the core's acknowledge or the core's reset is seen, so the flag
  of every snapshot reaches the register side, where ``drop_pending``
  keeps it until a read that carries it is taken. A read is taken when
  ``reg_req`` is still high at the first rising edge of ``cfg_clk`` at
  which ``reg_ack`` is high (``snapshot_sent`` marks that edge). Only a
  core reset clears ``drop_pending``.
- ID reads 0x0FEC0102.

The mend adds six registers: the pin's two synchronizer flops,
``config_request_late`` and ``config_blocked`` on ``clk``, and
``snapshot_sent`` and ``drop_pending`` on ``cfg_clk``. The sign-off
configurations list the new crossing (``cfg_rst_n`` into the new
synchronizer, scheme reset) and ``drop_pending`` as a second destination
of the qualified snapshot crossing.

The tests
---------

The bench files are locked, so ``eco/tests_1_1_2.patch`` carries the
tests, applied after 1.1.1's bench patches on every copy.

- The top-level bench's ``registers`` run drops a reserved block (BCC,
  B = 0) after a core reset and meets the STATUS read that reports it with
  ``cfg_rst_n`` falling at each ``clk`` cycle from the request's sampling
  to past its acknowledge, 110 cases with the request held and withdrawn.
  Exactly one read must report the drop, and DROPPED must read 1.
- The ``resets`` run lets ``cfg_rst_n`` fall 0 to 12 ``clk`` cycles before
  ``rst_n`` rises, and 1 and 3 cycles ahead of it. ``llr_ready`` must stay
  low while ``cfg_rst_n`` is low, the first codeword must decode with
  shift 0, and CONTROL must read 0.
- The register block's unit bench connects ``cfg_rst_n`` and adds 96 cut
  STATUS reads and 16 cases of overlapping resets.

The first bench patch failed on the mended RTL in the ``framing`` run,
with drop_seen reported by two reads in a row::

    BENCH FAIL test framing: STATUS 00000008: drop_seen should be 0 (cycles 11461 to 11486, previous snapshot 11421 to 11446)

The bench's masters lowered ``reg_req`` at the falling edge at which they
saw ``reg_ack``, half a cycle before the rising edge that the mend's rule
names, so under the rule every read of theirs left the flag. The patch
therefore also moves both masters to lower ``reg_req`` after that rising
edge, as the rule asks of a master, which adds one ``cfg_clk`` cycle to
each access. The bench's figures did not change (866, 1,212 and 485
cycles).

``make eco-mend-tests`` runs the new tests on a copy of the RTL without
the mend, with 1.1.2's ID and an unused ``cfg_rst_n`` port on the register
block, and on the mended copy::

    unmended copy, registers: failed, exit 1
        BENCH FAIL test registers: STATUS 00000002: drop_seen should be 1 (cycles 11681 to 11716, previous snapshot 11481 to 11506), after a STATUS read withdrawn, cfg_rst_n low 0 clk cycles after its request
    mended copy, registers: BENCH PASS
    unmended copy, resets: failed, exit 1
        BENCH FAIL test resets: llr_ready high at cycle 27442 while cfg_rst_n is low, before it first rose after a core reset
    mended copy, resets: BENCH PASS
    unmended copy, unit bench seed 1: 20 errors 'drop_seen after a withdrawn read'
    unmended copy, unit bench seed 1: 5 errors 'held read across a register reset'
    unmended copy, unit bench seed 1: 7 errors 'config_valid high while cfg_rst_n is low'

On the unmended copy, withdrawn reads lost the drop for ``cfg_rst_n``
falling 0 to 21 ``clk`` cycles after the request was sampled, held reads
took it with drop_seen 0 at 0 to 4, and ``llr_ready`` rose while
``cfg_rst_n`` was low for ``cfg_rst_n`` leading ``rst_n``'s rise by 0 to
5 cycles, at a ``cfg_clk`` period of 5.0 ns and of 5.018 ns. These spans
come from a copy of the bench that goes on after a failure, which was run
by hand and is not in the tree.

The four-state check
--------------------

The four-state bench held ``cfg_rst_n`` for 20 ns, four ``cfg_clk``
cycles, under the interface's minimum of five, so it never armed its
checks of the register port after the start from X. A copy of the mended
RTL whose ``drop_pending`` lost its clear in core reset passed it, with
unknown read data in the first phase. The bench now holds ``cfg_rst_n``
for 25 ns and reads STATUS at every other access, and ``make four-state``
with ``FOUR_STATE_PENDING`` set (both copies of 1.1.2's RTL) must fail on
that damaged copy::

    four-state, damaged copy (pending):
        MISS 65 ns: reg_rdata is x010 (last reset: both from X)
        FOUR-STATE FAIL: 3 unknown outputs, 0 clock gates not forced on

The mended RTL passes with 1,195 ``cfg_clk`` cycles and 388 read values
checked, against 599 and 207 before, and the frozen RTL of release 1.1
still passes.

Metal change of release 1.1.2
-----------------------------

``eco/patch_table_1_1_2.csv`` holds every pin that the change moves from
the frozen design's routed database: 1.1.1's rows, with its ID term moved
from bit 0 to bit 1, and 21 more spare cells. The register block's four
modules had only inverters, buffers, XOR and XNOR cells and one ``clk``
flop free, so the other three ``clk`` flops and ten gates come from module
59, 21 um south of the block, and three gates from module 7, 33 um east.
``make eco`` routed the 124 changed nets on M2 to M4 at 8
threads, with no violation, and the equivalence checker proved the changed
netlist equal to the synthesis of 1.1.2's RTL.

The first sign-off run failed its frozen check on two items::

    fail layer/M5: 1 changes: u_registers._166_ (VIA45 gone from 25.308 160.38)
    fail layer/V4: 1 changes: u_registers._166_ (VIA45 gone from 25.308 160.38)

The patch had taken ``config_ack`` from ``u_registers._166_``, an inverter's
output that the base layers route partly on M5, and the change reroutes
every net that it touches on M2 to M4. An own spare inverter now takes
``config_ack`` from the flop's output (``u_registers._095_``, routed on M1
to M3). No other changed net has a wire above M4 in the base layers, and
the second run passed the frozen check (19 of 19).

Rebuild from an empty folder
----------------------------

``git archive a69def7`` was unpacked into an empty folder with an empty
build folder, and ``make base``, the change of 1.1.2 and the gated die were
built at 8 threads in 16 minutes. Both dies equal their recorded digests
(``eco/release_1_1_2.sha256`` and ``fast/die_1_5.sha256``)::

    frozen.def: af8da043c07780297cecba5c1397ef7638a2dc558767bfdd7bc2554fa3c11b4a
    changed.def: 22dbb07af368c409a24bc3e3bcb189dcbdf89a2f1ea73b5ddc5c99660d7ea807
    changed.gds: 0fba3a9600e276ed32395fecd4292b21f71535dce99742611160f986924ac4a3
    DIGESTS PASS
    die.def: 1a73cd70f364ecd062efdac9442bbeb35cab89ee3c3c283b81b21eae55defaac
    die.gds: 16d88d94d2f6bd083bb5c0611b04e88781b79d842c1ee7ff320af14b73ad7a72
    DIGESTS PASS

The gated die of release 1.5
----------------------------

The grade's copy takes the mend's patches with 1.1.1's, so ``make
fast-final`` synthesized the mended RTL at 0.909 ns (98,132 cells, against
98,422 for release 1.3) and laid the die out anew with the grade's flow,
unchanged, at 8 threads (7.6 minutes with the synthesis of 1.1.2 in the
same make). ``fast/die_1_5.sha256`` holds its
digests. The layout came out larger and slower than release 1.3's, which
was not traced:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (release run of cf7a33a)
     - release 1.5 (a69def7)
   * - cells after synthesis
     - 98,422
     - 98,132
   * - cells routed (spares)
     - 111,816 (1,533)
     - 116,657 (1,659)
   * - hold buffers
     - 849
     - 1,013
   * - standard-cell area
     - 19,654 um2
     - 19,953 um2
   * - SLVT share
     - 9.2%
     - 10.2%
   * - setup at SS, 0.909 ns
     - +28.3 ps
     - +12.1 ps
   * - hold at FF, functional and shift
     - +6.5 ps, +5.7 ps
     - +6.4 ps, +6.4 ps
   * - power on the workload at TT, 0.909 ns
     - 193.8 mW
     - 193.0 mW

Sign-off
--------

Each sign-off ran in the working tree at a69def7 with ``--record -j 4``,
the three side by side (``build/signoff/eco/fec_decoder_eco``,
``build/signoff/fast/fec_decoder_fast`` and
``build/signoff/gated/fec_decoder_gated``). The first run of 1.1.2's
change was killed by the kernel for want of memory while a rebuild ran
beside the three runs, and was started again on its own::

    SIGNOFF PASS fec_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_gated: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.1.2 at 1.0 GHz
     - 1.5 at 1.0 GHz
     - 1.5 at 1.1 GHz
   * - setup at SS, functional and shift
     - +42.7 ps, +515.4 ps
     - +103.1 ps, +566.4 ps
     - +12.1 ps, +475.4 ps
   * - hold at FF, functional and shift
     - +7.3 ps, +7.3 ps
     - +6.4 ps, +6.4 ps
     - +6.4 ps, +6.4 ps
   * - power on the workload at TT, whole run (of it register files)
     - 244.0 mW (208.5)
     - 176.2 mW (141.3)
     - 193.0 mW (154.9)
   * - static drop, VDD and VSS
     - 1.74%, 2.08%
     - 1.43%, 0.97%
     - 1.57%, 1.06%
   * - frozen layers (1.1.2 against 1.1)
     - 19 of 19, 124 nets rerouted
     - not applicable
     - not applicable
   * - crossings
     - 45
     - 45
     - 45
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines and branches covered
     - 99.9%, 99.9%
     - 99.9%, 99.9%
     - 99.9%, 99.9%

The two surviving mutants are those of ``signoff/pending``
(mutant_survivors). One mutant fell into the mend's logic (the core's
``config_take``) and was caught by the ``bcc_rates`` run.

Own checks
----------

``make checks-1-1-1``, ``make fast-checks`` and ``make gated-checks`` ran
on the same build after the sign-off runs. Every check of 1.1.2's change,
of the grade and of the die at 1.0 GHz passed: digests, equivalence
(EQUIVALENT), timing through the 63 used spares at SS and FF in both
modes, the unit bench, the mend's tests, scan shift, four-state with the
new damaged copy, targets, cells, hold census, spares (63 used by the
patch), views with the views check (models within -0.7 to +0.2 ps of the
block for 1.1.2, -0.6 to +0.2 ps for the gated die), the abstract and pin
order against release 1.1's, the integration trials, the register-file
clock pins, the late-enable copy and the proof outside the wrappers. The
frozen design's own checks passed but its targets check, which needs the
frozen design's sign-off report, and that was not in this build when the
checks ran. The frozen design was then signed off on the same build
(``signoff run signoff/fec_decoder.toml``, without ``--record``), whose
figures lie within 2% of its recorded row, and its targets check passed
on that report::

    SIGNOFF PASS fec_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    TARGETS CHECK PASS

Power in each mode
------------------

``make power-modes`` ran on the same build, nine runs of sign-off's power
and ir checks, each over its window (``build/power_modes/summary.txt``).
The idle window is again the stretch before the first codeword of the
``registers`` run, now 1,873 cycles at 1.0 GHz, because the run's new
cases come after it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode, at TT
     - 1.1.2 at 1.0 GHz
     - 1.5 at 1.0 GHz
     - 1.5 at 1.1 GHz
   * - LDPC workload
     - 244.9 mW, 1.74% and 2.08%
     - 179.2 mW, 1.46% and 0.99%
     - 196.7 mW, 1.61% and 1.08%
   * - BCC block
     - 237.3 mW, 1.69% and 2.21%
     - 125.6 mW, 1.11% and 2.13%
     - 137.8 mW, 1.22% and 2.34%
   * - idle
     - 220.9 mW, 1.69% and 2.08%
     - 95.8 mW, 0.83% and 0.92%
     - 105.0 mW, 0.91% and 1.00%

Each cell gives power and the static drop on VDD and VSS. The figures of
1.1.2 equal those of 1.1.1 within 0.1 mW.

Release run
-----------

``make signoff SIGNOFF_ARGS="--record -j 8" LAYOUT_THREADS=8`` ran on
``git archive e7a52b1`` unpacked into an empty folder with an empty build
folder, and exited with 0 in 126 minutes. The commits after a69def7 hold
records and documents only::

    SIGNOFF PASS fec_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fec_decoder_gated: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    changed.def: 22dbb07af368c409a24bc3e3bcb189dcbdf89a2f1ea73b5ddc5c99660d7ea807
    changed.gds: 0fba3a9600e276ed32395fecd4292b21f71535dce99742611160f986924ac4a3
    DIGESTS PASS
    die.def: 1a73cd70f364ecd062efdac9442bbeb35cab89ee3c3c283b81b21eae55defaac
    die.gds: 16d88d94d2f6bd083bb5c0611b04e88781b79d842c1ee7ff320af14b73ad7a72
    DIGESTS PASS

Every own check passed, the frozen design's targets check with its own
report this time. The ``runs/signoff.csv`` that the run wrote with
``--record`` equals the committed file, and the hand-off views of the
three builds equal those of the working tree byte for byte, the GDS's
dates aside.

Not run
-------

- ``make power-modes`` and ``make gated-swap`` ran in the working tree
  only, since ``make signoff`` does not run them.
- The spans of failing offsets on the unmended copy come from a copy of
  the bench that goes on after a failure, run by hand, which is not in the
  tree.
