# Gomel-FEC decoder block

`fec_decoder` is the unified LDPC and convolutional (BCC) decoder of a Wi-Fi 7
access-point SoC. It decodes IEEE 802.11 LDPC codewords (n = 648, 1296 and
1944, rates 1/2 to 5/6) by layered offset min-sum with eight fixed iterations,
and 802.11 BCC blocks (K = 7, rates 1/2 to 5/6) by a radix-4 Viterbi decoder.
One pool of 81 processing lanes does both. The block is one flat level in
ASAP7 with 23 SRAM macros, built on the yield-approved cell list, in two
speed grades: 1.0 GHz and 1.1 GHz.

![placement by unit](doc/layout_units.png)

The placement above, from the release layout of 1.1, whose cells 1.1.1 keeps, is coloured by unit,
with the register files named, the pin groups drawn beside the edges and
each spare module framed in black; the routed layout of 1.1.1 is `doc/layout.png`, and
`doc/eco_1_1_1.png` draws the wires of its metal-only change over the register block.
The 1.1 GHz grade's routed layout and placement by unit are
`doc/layout_fast.png` and `doc/layout_units_fast.png`. The specification is
`doc/specification.rst`, the port and register behaviour `doc/interface.rst`,
the review of the plan `doc/design_review.rst`, the notes for chip integration
`doc/integration.rst` and the release note `doc/release.rst`.

## Status

The block comes in two speed grades with the same function, registers,
ID (0x0FEC0101), outline and pins (the specification, section Speed grades):

- the 1.0 GHz grade, release 1.1.1: the frozen design of release 1.1 with
  a metal-only change of the register block (DROPPED and DECODED stop at
  0xFFFF, STATUS bit 3 `drop_seen`), 42 spare cells used and 87 nets
  rerouted on M2 to M4 (`runs/metal_change_1_1_1.rst`);
- the 1.1 GHz grade, release 1.2: 1.1.1's RTL laid out anew at 0.909 ns
  on 1.1's outline and pins, whose abstract and pin order are release
  1.1's byte for byte (`runs/release_1_2.rst`).

The release run of 1.2, `make signoff` on `git archive 78a6cc3` in an
empty folder with an empty build folder (`runs/release_1_2.rst`,
185 minutes), built the frozen design from its RTL to the GDS, applied
1.1.1's change and built the 1.1 GHz grade from its own copy, and gave
SIGNOFF PASS on all three: `fec_decoder` (the frozen design, release 1.1),
`fec_decoder_eco` (1.1.1, with the frozen check holding 1.1's base layers,
pins, pin order, outline, ports and clock tree and the goals holding cells
added, removed, resized and moved at 0) and `fec_decoder_fast` (1.2 at
0.909 ns). The project's own checks passed in the same run on all three:
scan shift, four-state reset, targets, cell count, hold census, spare
check and the register block's unit bench (with its capture check on a
copy that loses a drop); for 1.1.1 also the digests of its masks, which
are unchanged, the changed netlist's equivalence, the timing through every
spare, the abstract and pin order against the frozen design's; for 1.2 the
final netlist's equivalence with its synthesis and the pins and pin order
against 1.1's; and for both grades the hand-off views, the views check
and the integration trial at each grade's period. The figures below come
from the run of 78a6cc3. Later commits change documents, records,
pictures, the picture rules and the order of the CI steps only.

The repository holds 1.1.1 as a change on a frozen design, and 1.2 as a
build of its own. The frozen design is release 1.1: its RTL, benches,
constraints, design description and flow stand in `rtl/`, `tb/`,
`constraints/`, `design.json` and `flow/` as at commit 6e56cbb, and
`signoff/fec_decoder.toml` signs it off. The change stands in `eco/`: the
RTL and bench change as patches (`eco/rtl.patch`, `eco/tests.patch`, and
`eco/tests_capture.patch`, which makes the register block's unit bench
take the capture window from the interface description), the patch table
of spare connections, the change's scripts and the digests of 1.1's routed
database and of 1.1.1's masks; `signoff/fec_decoder_eco.toml` signs it off
with a frozen table and goals of no cell added, removed, resized or moved.
The 1.1 GHz grade applies the same patches to a copy of its own
(`build/fast/src`), with its constraints in `constraints/fast/`, its flow
settings and hooks in `flow/fast/`, release 1.1's pin table and the
frozen-input digests in `fast/`, and `signoff/fec_decoder_fast.toml` with
the grade's limits (`signoff/fec_decoder_fast.limits.toml`).

`make signoff` builds and signs off all three. `make layout-final` builds
the frozen design from its RTL to the GDS in `build/layout/`, and `make
base` holds its DEF and spare record to 1.1's digests. `make eco-copy`
and `make eco` make 1.1.1's copy and its metal-only change in
`build/eco/`; `make fast-copy`, `make fast-synth` and `make fast-final`
make the 1.1 GHz grade in `build/fast/`, and `make fast-checks` runs its
own checks and views.

Open items of the project's own, in `signoff/pending`:

- the specification's LDPC limits (channel +-15, messages at most 9) cost
  about 0.2 dB at rate 1/2 against the first plan's limits, with an error
  floor that grows with the LLR scale (`runs/model_quantization.rst`);
- 97,419 cells after synthesis of 1.1.1's RTL at 1.0 ns (98,240 at
  0.909 ns) and 109,814 cells routed in 1.1.1 (113,252 in 1.2), under the
  specification's ceiling of 100,000 after synthesis but about twice the
  requirement's estimate of 50,000;
- two surviving mutants, one proved equivalent and one with identical port
  traces on every bench run, but no formal proof on the whole design.

Weaknesses are listed in `runs/release_1_2.rst`, `runs/release_1_1_1_eco.rst`,
`runs/release_1_1_1.rst`, `runs/release_1_1.rst` and `runs/release_1_0_1.rst`.
From 1.2: the port budgets of both grades count from the register nearest
the mean clock arrival, and a sub-femtosecond move of that mean moves
every port budget by up to about 1 ps (the cause of 1.1.1's 0.5 ps of
hold at FF on far port paths); the register block's unit bench accepts a
capture anywhere in the 24 to 26 cycles between request and acknowledge,
so it checks the snapshots' consistency, not the exact capture cycle; the
frozen design's placement left CI, where the frozen-input digests stand
in for it. From 1.1.1: the digest check of the masks names the release
run of 185bd30; the change's sign-off names its RTL by the real path of the
build folder; the counters' stop at 0xFFFF is reached only in the unit
bench; the three spare flops of the change are on no scan chain; the
farthest site from a wholly free spare module is 43.6 um. From earlier
releases: the routers reach a pin under an obstruction without a marker;
output ports read up to 12.3 ps (functional) and 21.9 ps (shift)
pessimistic in the integration constraints; no file times `scan_en`; the
two SPEF corners share one set of extraction rules. Figures that rest on
the register files' typical-only timing views and on their Liberty power
are estimates, as sign-off notes.

## Targets and measured results

Figures from the release run on commit 78a6cc3: the 1.0 GHz grade is release 1.1.1 (the metal-only change on the frozen design), whose figures equal those of the runs of 336f38b and 185bd30, and the 1.1 GHz grade is release 1.2.

| target | limit (1.0 / 1.1 GHz) | 1.0 GHz grade (1.1.1) | 1.1 GHz grade (1.2) | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 / 0.909 ns, 30 ps setup uncertainty | setup +42.7 ps | setup +22.4 ps | sign-off slack, func SS |
| hold at SS and FF | 10 ps uncertainty | +6.9 ps (FF), +26.8 ps (SS) | +6.7 ps (FF), +30.3 ps (SS) | sign-off slack |
| scan shift mode | 10 ns | setup +525 ps, hold +6.6 ps | setup +552 ps, hold +7.0 ps | sign-off slack, shift |
| 1944-bit rate-5/6 interval | 1,300 cycles | 866 | 866 | bench run test=workload |
| LDPC latency at z = 81, every rate | 1,500 cycles | 1,212 | 1,212 | bench run test=latency |
| BCC throughput | 500 cycles per 1,000 bits | 485 | 485 | bench run test=bcc_long |
| instances | about 50,000 (ceiling 100,000 after synthesis) | 97,419 after synthesis, 109,814 routed (1,617 spares, 42 used) | 98,240 after synthesis, 113,252 routed (1,491 spares) | sign-off size, placement |
| off-list instances | 0 | 0 | 0 | `make cell-count` |
| SLVT share | at most 32% | 6.6% | 9.5% | `make cell-count` |
| static IR drop | 3% a rail | 1.74% VDD, 2.08% VSS | 1.92% VDD, 2.29% VSS | sign-off ir |
| share of the 3% left to the SoC's grid | | 1.26% VDD, 0.92% VSS | 1.08% VDD, 0.71% VSS | 3% less the block's drop |
| power on the workload, TT | | 244.2 mW (208.5 mW register files) | 268.0 mW (228.9 mW register files) | sign-off power |
| DRC | no marker beyond a stock block's | 0 | 0 | sign-off drc |
| LVS | clean | clean | clean | sign-off lvs |
| outline | about 1.6:1, west to east | core 277.344 x 173.340 um, die 49,053 um2 | the same | sign-off placement, goals |
| pins | LLR west, output east, the rest north; 1.2 as 1.1 | 1.1's | 1.1's, abstract and pin order equal byte for byte | `make layout-check`, `make fast-views-diff` |
| scan | 16 chains | shifted through every chain | shifted through every chain | `make scan-check` |
| line and branch coverage | 90% | 99.9% and 99.9% | 99.9% and 99.9% | sign-off coverage |
| mutants caught | 85% and 70% | 96.7% and 95% | 96.7% and 95% | sign-off mutants |
| hold buffers | | 356 | 611 (by kind: 275 data input, 290 logic, 44 macro input, 2 scan input) | `make hold-census` |
| clock insertion delay, SS / FF | | `clk` 229.4 / 148.2 ps, `cfg_clk` 52.2 / 32.7 ps | `clk` 233.8 / 151.4 ps, `cfg_clk` 60.7 / 35.6 ps | sign-off clocks |
| timing models and integration constraints against the block | | within 0.7 ps and 1.0 ps | within 0.6 ps and 0.1 ps | `make views-check` |
| spare cells | about 1%, at most 2% of the cell area; every site within 25 um | 77 modules, 1.12%, 23.0 um | 71 modules, 1.03%, 23.2 um | `make spare-check` |
| top-level trial | | 0 DRC markers, 0 unrouted, port hold +47.7 ps at SS | 0 DRC markers, 0 unrouted, setup +91.4 ps at SS, hold +6.5 ps at FF | `make integration-trial` |
| metal-only change | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; 87 nets rerouted | not a change | sign-off frozen, goals |
| new paths of the change | setup SS +25 ps, hold FF +5 ps | +90.1 ps, +39.9 ps | not a change | `make eco-timing` |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's self-test, the register block's unit bench,
the patched copy of 1.1.1 with its top-level bench and unit bench (the
patches must first fail on a damaged copy, the unit bench on a copy that
loses a drop), the frozen design's build inputs against release 1.1's
digests, the 1.1 GHz grade's copy with 1.1.1's bench at 0.909 ns, the
approved cell list and its checker, the grade's synthesis, its layout
through global and detailed placement, the floorplan check, the spare
check of the placement, sign-off's early checks on the placed design, the
equivalence of the placed netlist with the RTL of the copy, the scan check
of the placed netlist, the four-state reset, and the sign-off command's
lock, design, bench, coverage and mutant checks on the frozen RTL. The
frozen design's own placement left CI with release 1.2, where the grade's
flow took its place: CI passed 21 steps in 981 s on a clean clone of
bcb88e6, run beside the release run, and the frozen-input check
(`make frozen-inputs`, which fails on a copy with a changed clock-tree
hook) stands in for it, while every `make signoff` rebuilds it and holds
its DEF to 1.1's digest. Its last line counts the steps that passed and
failed. Other targets are listed by `make help`.

`make signoff` builds the frozen design from its RTL to the GDS and signs
it off, applies the change and signs off 1.1.1, builds and signs off the
1.1 GHz grade, then runs the project's own checks on all three and writes
the hand-off views of each grade (GDS, LEF, Liberty of the functional and
scan-shift modes at SS and FF, netlist, SPEF, SDC by mode and corner, and
pin order) to `build/eco/views/` (1.0 GHz) and `build/fast/views/`
(1.1 GHz); the integration notes list them. `make
integration-trial` routes and times one copy of the abstract in a small
top. `make cell-count` gives the approved cell list and the off-list and
SLVT count of the final netlist, with the spares apart, and `make
spare-check` holds the spare modules of the final layout to the record of
their insertion. Make variables select the changed layout for these
(`tools/README.rst`).

Every result is rebuilt from the committed files into `build/`, which is
never committed. Make a link from `build` to a folder of your own (for
example under /var/cache) before the first run, or let make create the
folder.

## Tools

The project needs the machine's sign-off command `signoff` (configured in
`signoff/fec_decoder.toml` for the frozen design,
`signoff/fec_decoder_eco.toml` for the change and
`signoff/fec_decoder_fast.toml` for the 1.1 GHz grade, with the
specification's limits in `signoff/fec_decoder.limits.toml` and
`signoff/fec_decoder_fast.limits.toml` and the open items in
`signoff/pending`),
Python 3 with NumPy, GNU patch, Verilator, OpenROAD, OpenROAD-flow-scripts and KLayout.
The synthesis, place-and-route, simulation and equivalence tools, their
versions and which of them runs each step are described in `tools/README.rst`.

## Repository

| folder | content |
|---|---|
| `rtl/` | Verilog RTL, one module a file, and the macros' own simulation models |
| `model/` | bit-exact Python reference model, base matrices, column-order and case generators |
| `tests/cases/` | test inputs and expected outputs made by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench and unit benches |
| `constraints/` | SDC by mode (`func`, `shift`); the 1.1 GHz grade's in `constraints/fast/` |
| `flow/` | layout settings and scripts, the cell-list script and checks; the 1.1 GHz grade's settings and hooks in `flow/fast/` |
| `eco/` | release 1.1.1's change: patches of the RTL and benches, patch table, the change's scripts and digests |
| `fast/` | release 1.2: the grade's design description script, release 1.1's pin table, the frozen-input digests and their allowances |
| `tools/` | make includes and scripts that name the tools |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
