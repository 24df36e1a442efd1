FEC decoder design review
=========================

The plan was reviewed before design work by reviewers who had no part in
it and who worked concrete cases through it. Rows O (ordinary operation),
L (limits, errors and mode changes) and B (budgets) come from that review.
A second review of the fixed plan added rows S1 to S6, and where one of them
changed an earlier fix the earlier row says so. The fixes are part of the FEC
decoder specification or the FEC decoder interface. Rows R1 to R6 come from
a review of the release 1.3 plan for the 1.1 GHz grade, which clocks each
register-file port through a clock gate of its own, and row R7 from the
first synthesis of that plan. Their fixes apply to that grade only. Rows
R8 to R12 come from a review of the release 1.4 plan, which signs the same
die off at 1.0 GHz as the product and hands its views to the SoC.

Each row names what covers it: bench runs of the testbench (test=NAME), run
records, and the checks beside sign-off. The four-state check
(``make four-state``) runs the RTL from X through both resets, each alone
and both together, and fails on an unknown port output or on a clock gate
whose enable is not forced on in core reset. The scan shift check
(``make scan-check``) traces every chain of a netlist and shifts 128 bits
through each, once with ``cfg_clk`` 3 ns late and once 3 ns early, so that
a missing lockup latch fails.

Serious faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - row
     - failing case
     - fix
     - covered by
   * - O1
     - Eight-bit posteriors saturate. A column of 11 edges at rate 1/2
       with a channel LLR of +100 and messages of +110 sticks at +127 after
       one layer, and a later message of -30 flips the bit.
     - LLRs are scaled by a register-set shift and saturated to +-31 at
       ingress, messages are sign and magnitude, and saturation is
       symmetric. S2 tightened the LDPC limits.
     - run record Model quantization study (``model/quantization.py``),
       bench run test=rail
   * - O2
     - Back-to-back BCC blocks overrun the survivor memory. A block of 150
       steps still has 42 words of its first window to trace when the next
       block starts, and the next block's step 42 overwrites the last
       window, so 44 bits are traced through the wrong decisions.
     - A new block's ACS starts only when the previous block's tracebacks
       have finished, and traceback starts from the trace-forward tag of
       state 0. S1 extended the rule to every window boundary.
     - bench run test=bcc_b2b (stage counts of every even residue modulo
       128)
   * - L1
     - A beat is accepted on the first edge of a core reset, because
       ``llr_ready`` is a register with synchronous reset. ``out_valid``
       alike.
     - Replaced by S4. The plan's fix (ready and valid forced low by the
       asynchronous reset) moved the fault into the neighbours' timing.
     - bench run test=resets
   * - L2
     - Flops behind a closed clock gate never see the synchronous reset,
       and the BCC traceback controls leave reset unknown.
     - Each clock gate's enable is forced on during reset.
     - four-state check (``make four-state``)
   * - L3
     - A change from BCC to LDPC gates the BCC clock off under an
       unfinished traceback, and the block loses its last bits and
       ``out_last``.
     - BCC clocks stay on while any BCC work is outstanding, and the mode
       change waits for the BCC engine to go idle.
     - bench run test=mixed
   * - L4
     - A reset of one domain breaks the crossings. A status read during a
       core reset hangs, the core loses its configuration while the
       register still reads back, and ``cfg_rst_n`` in mid-transfer can
       deliver a torn word.
     - Reset state crosses both ways, status reads during a core reset
       return a defined value, configuration is sent again after a core
       reset, held data has no reset, and configuration applies at
       codeword starts.
     - bench run test=resets
   * - L5
     - One reserved descriptor shifts the framing of all later codewords
       until reset.
     - ``llr_last`` was added. A reserved code or a wrong count drops the
       codeword up to ``llr_last``, sends an error beat and counts it.
     - bench run test=framing
   * - B1
     - The lane band between the macro rows holds about 12,400 um2 of
       cells (about 60% before repair), and about 2,440 nets cross a cut
       of about 2,400 tracks.
     - Lane cells spread into the channels between row macros, M6 over the
       macros carries lane-bus wires, and the shift network and ACS wiring
       is globally routed before the outline freezes.
     - run record First full placement (lane pool at 0.54 over its box
       and at most 0.64 in a 10 um bin, 25 gcell edges over by one track)
   * - B2
     - The one-cycle shift network does not fit. The worst rotation hops
       160 lanes (400 to 485 um), needs 7 to 10 gate levels and one select
       drives 648 muxes, for 0.85 to 1.05 ns.
     - Three copies of the z = 27 lanes, replicated selects, and long
       stages on M6 and M7 with fast Vt. The lane pool and shift network
       were placed and timed alone in the straight and the folded lane
       order, and the straight order is kept.
     - run record Lane pool with the shift network alone (+102.9 ps
       straight and -8.3 ps folded after global route)
   * - B3
     - The size estimate left out hold buffers for about 3,000 macro
       inputs, and choosing the lane count by instance count alone picks
       64 lanes, which doubles the z = 81 latency and interval past their
       limits.
     - The macros' clocks run about 40 ps early instead of delay chains,
       81 lanes are kept, and the planned size is corrected from the first
       synthesis.
     - first synthesis count by unit (the FEC decoder specification,
       section Planned size). The hold buffer count of a routed run has
       no run record yet.
   * - S1
     - A long ``out_ready`` stall inside a BCC block lets the ACS overwrite
       survivors that have not been traced back, because the only hold was
       at block start.
     - The ACS holds at every window boundary until the traceback of the
       window to be overwritten can start and has room for its 128 bits.
     - bench run test=bcc_b2b (a 300-cycle ``out_ready`` stall in the
       middle of its longest block)
   * - S2
     - The eight-bit posterior cannot hold 31 + 12 x 31, and its saturation
       can reverse a correct bit. A degree-12 bit stored at 127 falls by 21
       a layer when its checks return +10.
     - Fixed as suggested. LDPC channel values are saturated to +-15 and
       message magnitudes to 9, so the largest posterior is 123. The
       measured cost is listed under Open weaknesses.
     - run record Model quantization study (``model/quantization.py``),
       bench run test=rail
   * - S3
     - A BCC block with a framing error cannot be dropped whole, because
       some of its beats have already left.
     - Error beats leave in input order. For BCC the error beat ends the
       partly sent block, and the receiver discards every beat since the
       previous ``out_last``.
     - bench run test=framing
   * - S4
     - The asynchronous ``rst_n`` forced ``llr_ready`` and ``out_valid``
       low at any moment, inside the neighbours' setup windows.
     - ``rst_n`` is synchronized first, and the port registers are reset
       one clock before the logic behind them.
     - bench run test=resets, four-state check, clock-domain crossing
       check at sign-off
   * - S5
     - After ``cfg_rst_n`` alone the registers and the core can hold
       different configurations.
     - After a register reset the register block sends its reset values to
       the core, which applies them at the next codeword's start.
     - bench run test=resets with a nonzero ``llr_shift``
   * - R2
     - An ICGx1 gate driving a macro clock pin (about 25 fF) gives a rise
       time of about 200 ps at TT and 330 ps at SS. That is beyond the
       60 ps allowed at a clock pin and beyond the 227 ps maximum of the
       macros' Liberty, so the macros' timing would be read off the end of
       their tables.
     - After the tree each gate is sized up to ICGx8DC (LVT, on the
       approved list), which drives the pin alone with a rise of about
       40 ps at SS, and is placed beside the pin. A buffer after an ICGx1
       was tried first and dropped, because the gate and buffer took about
       80 ps, no branch near some macros was early enough to keep the
       lead, and the far branches gave the gates' clock pins 137 ps of
       slew.
     - transition check at sign-off on the grade's routed layout, clock
       report of the tree stage
   * - R3
     - The frozen clock-tree hooks undo the gating. Before the tree they
       disconnect every ``rclk`` and ``wclk`` pin, and after it they hang
       both pins of a macro on one ungated buffer, so the 46 gates drive
       nothing and every port is clocked every cycle. Only the power of the
       release run would show it.
     - The grade has its own hooks. They take each gate's ``CLK`` off
       before the tree and hang it on a branch after, and leave the path
       from gate to pin whole.
     - check of the grade's netlist that each ``rclk`` and ``wclk`` pin is
       driven by a gate of its own through at most one buffer, power on
       the workload at sign-off
   * - R4
     - The planned equivalence treats the wrappers, where the whole change
       lies, as black boxes and leaves their new inputs unmatched. A
       wrapper with the read and write enables swapped, a gate whose enable
       is tied on, or the floating test enable of R5 would all pass.
     - The proof outside the wrappers stays as planned, and what it leaves
       to the wrappers is held by tests. The locked bench must fail on a
       copy whose gate enable is one cycle late on one port, the four-state
       check holds every gate on during core reset, the synthesized netlist
       is proved equal to the grade's RTL with the wrappers in, and a check
       of the netlist holds each clock pin to a gate of its own.
     - equivalence outside the wrappers (``make fast-equivalence-wrappers``),
       late-enable run (``make fast-late-enable``), four-state check,
       equivalence of the synthesized netlist (``make
       fast-equivalence-synth``), clock-pin check (``make fast-macro-clocks``)
   * - R8
     - The grade's design description states ``clk`` at 0.909 ns, so a
       sign-off of the die at 1.0 GHz would run the bench and the power
       workload at 0.909 ns against a 1.0 ns SDC, and the frozen
       description names the frozen RTL and bench, whose ID register and
       clock gates are not the die's.
     - A third description, the grade's copy at 1.0 ns with the frozen
       constraints, written to ``build/gated/design.json`` by the same
       script as the grade's, and named only by
       ``signoff/fec_decoder_gated.toml``.
     - design, SDC and power checks of ``fec_decoder_gated``, bench of
       that configuration in CI (``make gated-bench``), with the cycle
       counts 866, 1,212 and 485
   * - R9
     - The die's 1.0 GHz views written into the grade's views folder would
       overwrite the 1.1 GHz set of the same names or inherit it, and the
       grade's functional models were timed under the database's 0.909 ns
       SDC.
     - The 1.0 GHz set has a folder of its own (``build/gated/views``).
       LEF, GDS, netlist, SPEF, clock arrivals and pin order are the
       grade's and are held equal to them byte for byte. The Liberty
       models are the grade's only because the views check with the block
       at 1.0 ns holds them true. The integration SDCs are written from
       the frozen constraints.
     - ``make gated-views`` (byte comparison and ``create_clock`` periods),
       ``make gated-views-check``, ``make gated-trial``
   * - R10
     - The die's masks were recorded only as the first digits of the
       DEF's digest and its GDS was never compared, so a rebuild that
       moved the die could ship as release 1.3's masks under either grade.
     - Full digests of the DEF and of the GDS with its dates cleared,
       from a rebuild of the release 1.3 commit, in
       ``fast/die_1_3.sha256``, and ``make signoff`` holds the die to them.
     - ``make gated-digests`` (a GDS copy with one byte changed must
       fail), rebuild of cf7a33a at 8 threads

Minor faults
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - row
     - failing case
     - fix
     - covered by
   * - O3
     - A check memory with one sign word per edge needs 134 words at rate
       1/2 and cannot give R_old for 11 lanes from 64 bits.
     - Three state words a layer and five edges' signs a word (at most 60
       words), with the state read a layer ahead into a second register
       set.
     - bench run test=ldpc_rates
   * - O4
     - With a registered ``llr_ready``, a simple last-beat hold admits the
       last beat one cycle late.
     - Ready is decided one beat early.
     - bench run test=latency, with beats offered back to back
   * - O5
     - Fixed latency cannot hold for BCC, whose latency follows the
       staging backlog.
     - The fixed latency is an LDPC property. BCC latency is a bound.
     - FEC decoder interface, section Latency, and bench run test=latency
       for the LDPC part
   * - O6
     - The kit's Verilog model of the macros is single-port with other
       ports, and it ORs writes.
     - The project has its own 1R1W model with masked writes and unknown
       data on a same-cycle read of a written word.
     - all bench runs
   * - L6
     - ``out_ready`` through a pin register loses a beat on the first
       refused cycle.
     - A two-entry skid buffer with ``out_ready`` on its hold enable.
     - bench run test=stalls
   * - L7
     - A level request seen for two cycles after the acknowledge is served
       twice.
     - Four-phase handshake on the register port.
     - bench run test=registers
   * - L8
     - An LLR of -128 gives a magnitude that wraps to 0 and clears a row's
       messages.
     - Symmetric saturation at ingress.
     - bench run test=rail
   * - L9
     - Unbounded ACS metrics overflow on a long block.
     - Modulo metrics compared by the sign of the difference, 12 bits
       wide, because compared candidates differ by at most 1,768.
     - bench run test=bcc_long (longer than the wrap period)
   * - L11
     - The BCC throughput figure had no defined window, so one bubble a
       window would read as a miss.
     - The window runs from the first to the last output beat of a long
       rate-1/2 block, and the limit stays at 500 cycles per 1,000 bits.
     - bench run test=bcc_long
   * - B4
     - M6 and M8 are both horizontal, so a grid on M5, M6, M8 and M9 has
       no crossing between M6 and M8.
     - M5 joined to M8 by stacked vias, with no straps on M6.
     - power grid and IR drop checks at sign-off
   * - S6
     - The LLR polarity was not defined.
     - A positive LLR means bit 0 is more likely, stated in the port table.
     - all bench runs (the model uses the same convention)
   * - R1
     - A register-file gate enabled by ``read_enable`` or ``write_enable``
       alone is off during core reset whenever its port has no access
       pending. That breaks the rule that every gate is on while
       ``core_reset`` is high. The macros hold no reset state, so nothing
       is lost, but the four-state check fails it.
     - Each gate's enable is its port's enable ORed with ``core_reset``.
     - four-state check (``make four-state``) on the grade's copy
   * - R5
     - The plan's port list is wrong. ``survivor_memory`` and
       ``llr_staging`` already have ``core_reset``, and ``bcc_engine`` has
       no ``scan_en`` to pass on. Connected as listed,
       ``.scan_en(scan_en)`` inside ``bcc_engine`` becomes an implicit
       undriven net, and both survivor gates get a floating test enable.
       The simulator takes this without a warning, the four-state check
       passes on such a copy and R4's equivalence does not compare the pin.
     - ``bcc_engine`` gets a ``scan_en`` input from ``fec_decoder``. No
       lint for implicit nets is run on the grade's copy, which is listed
       as a weakness.
     - clock-pin check of the synthesized and routed netlists, equivalence
       of the synthesized netlist with the grade's RTL
   * - R6
     - The 40 ps lead cannot be had at every macro. A gate and a buffer
       now lie between branch and pin, about 80 ps at SS against 38 ps for
       the frozen hooks' one buffer, so each gate needs a branch about
       120 ps ahead of the registers that feed the port, and branches that
       early are few and far from some macros. A trial of the grade's
       hooks got leads of -2.7 to 42.5 ps at SS, and none at posterior
       banks 2 and 3 (clock pins at 244.1 ps against their feeders at
       242.6 ps). Those macros' inputs then need the hold buffers that B3
       avoided.
     - Each gate is sized up to ICGx8DC (row R2), so that gate and pin
       take about 30 ps and the branches within 80 um give the lead, as
       the frozen hook's buffer does. No floor fails the hook. The lead of
       every pin is reported, and the hold buffers before macro inputs
       are counted against release 1.2's 44.
     - tree stage summary and ``make fast-gate-report`` (lead of each pin
       at SS and FF), hold census of the routed netlist (``make
       hold-census``)
   * - R7
     - With ``core_reset`` itself in the 46 gate enables, synthesis of the
       grade gave 100,187 cells, over the specification's ceiling of
       100,000. The gate enables' early required time on ``core_reset``
       made synthesis rebuild the lane pool's ACS logic for speed (1,844
       cells more there), where the same RTL without ``core_reset`` in the
       enables gave 98,559.
     - The gates take ``gate_reset``, a register in the top level loaded
       from ``port_reset`` as ``core_reset`` is, so it equals ``core_reset``
       in every cycle and ``core_reset`` keeps its loads of release 1.2.
       Synthesis then gave 98,445 cells.
     - cell count of the grade's synthesis, four-state check (each gate on
       in every cycle in which ``core_reset`` is high)
   * - R11
     - The power figures of the three modes came from runs of different
       lengths, whose whole-run averages mix reset, loading and idle
       cycles, and each held the specification's fixed per-macro figure,
       which does not follow what a macro does.
     - Each mode is measured over its own steady window (LDPC between the
       workload's first input and last output, BCC between its first and
       last output beats, idle over a window with no codeword in the
       decoder), and each figure is split into what the Liberty and the
       parasitics give and the specification's macro figure, which is
       marked as an assumption.
     - ``make power-modes``, run record Power in each mode
   * - R12
     - The table of what the swap changes for the SoC compared only the
       largest value of each timing table, which hides the minimum arcs
       that the neighbours' hold depends on, and left out the scan chains,
       whose test patterns the SoC must generate again.
     - The table gives each port's minimum and maximum at the integration
       loads and slews at SS and FF, and the chains' lengths, order,
       ``cfg_clk`` part and the added ``gate_reset`` register.
     - FEC decoder integration notes, section The gated die at 1.0 GHz

Open weaknesses
---------------

The LDPC limits of S2 cost decoding performance. At rate 1/2 the decoder
needs about 0.2 dB more than with the limits of the first plan (a frame
error rate of 1e-2 at 2.23 dB against 2.01 dB), and it has an error floor
that rises with the LLR scale. The message limit of 9 causes both. The
saturating posterior of the first plan, the case of S2, cost nothing
measurable in the same run. With the present limits the ``llr_shift``
register can keep the LLR scale near 1.5 at rate 1/2, the scale with the
lowest floor of those measured. The run record Model quantization study gives the figures.

Not a fault
-----------

L10 reported that one shift delta per edge cannot serve both the first
iteration and the later ones. The design keeps one offset register per
column, reset to zero for each codeword, and computes the delta from it at
each read, so the first iteration is correct.

The release 1.3 review found no fault in the cases below. Gating changes no
edge at which a macro acts, because the model reads only when ``ren_in`` is
1 and writes only when ``wen_in`` is 1, and exactly those edges pass the
gates. A read and a write of one address in the same cycle therefore still
return unknown data, and only then. No user relies on read data beyond the
cycle after its read (``read_done`` in the posterior memory, ``capture`` in
the loader, ``in_flight`` in the branch metric unit, ``data_valid`` in the
traceback unit, the load controls of the lane groups), and the model holds
``rdata_out`` without an edge anyway. Every enable comes from registers
through logic, never from a port or a clock. The deepest is the traceback
unit's ``read_enable`` into the survivor memory, with 266 ps of setup slack
at SS at the macro pin in the routed layout of release 1.2. The least slack
of any ``ren_in`` or ``wen_in`` pin there is 242 ps (posterior write), which
leaves room for the gate and buffer delay, the gate's setup and the OR with
``core_reset``. While ``scan_en`` is 1 every gate is open, so the macros
see every shift edge as in release 1.1.1.
