# Gomel-FEC decoder block

`fec_decoder` is the unified LDPC and convolutional (BCC) decoder of a Wi-Fi 7
access-point SoC. It decodes IEEE 802.11 LDPC codewords (n = 648, 1296 and
1944, rates 1/2 to 5/6) by layered offset min-sum with eight fixed iterations,
and 802.11 BCC blocks (K = 7, rates 1/2 to 5/6) by a radix-4 Viterbi decoder.
One pool of 81 processing lanes does both. The block is one flat level in
ASAP7 at 1.0 GHz with 23 SRAM macros, built on the yield-approved cell list.

![placement by unit](doc/layout_units.png)

The placement above, from the release layout of 1.1, whose cells 1.1.1 keeps, is coloured by unit,
with the register files named, the pin groups drawn beside the edges and
each spare module framed in black; the routed layout of 1.1.1 is `doc/layout.png`, and
`doc/eco_1_1_1.png` draws the wires of its metal-only change over the register block. The specification is
`doc/specification.rst`, the port and register behaviour `doc/interface.rst`,
the review of the plan `doc/design_review.rst`, the notes for chip integration
`doc/integration.rst` and the release note `doc/release.rst`.

## Status

Release 1.1.1 is signed off. It is a metal-only change of release 1.1 in
the register block: ID reads 0x0FEC0101, DROPPED and DECODED stop at
0xFFFF, and STATUS bit 3 (`drop_seen`) shows a drop since the previous
snapshot (`doc/interface.rst`). The base layers, pins and outline are
those of 1.1, and the change uses 42 spare cells and reroutes 87 nets on
M2 to M4 (`runs/metal_change_1_1_1.rst`, `doc/eco_1_1_1.png`).

The release run, `make signoff` on `git archive 336f38b` in an empty
folder with an empty build folder (`runs/release_1_1_1_eco.rst`, 115
minutes), built the frozen design from its RTL to the GDS (its DEF matched
1.1's digest) and gave SIGNOFF PASS on it (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable). It applied
the change and gave SIGNOFF PASS on the changed layout by the change's
configuration (29 checks passed; antenna, rebuilt, levels, faults and
record not applicable), with the frozen check holding the frozen design's
base layers, pins, pin order, outline, ports, clock tree and the layers
V0, M5 to M9, V4 to V9 and Pad, and the goals holding cells added,
removed, resized and moved at 0. The project's own checks passed in the
same run on both designs: scan shift, four-state reset, targets, cell
count, hold census, spare check and the register block's unit bench, and
for the change also the digests of its masks, the changed netlist's
equivalence with the synthesis of 1.1.1's RTL, the timing through every
spare, the hand-off views, the abstract and pin order against the frozen
design's, the views check and the integration trial. Both DEFs, the
changed GDS (dates cleared) and every other view equal those of the
release run of 185bd30 (`runs/release_1_1_1.rst`), so the masks are those
of 1.1.1. The figures below come from the run of 336f38b. Later commits
change documents and records only.

The repository holds 1.1.1 as a change on a frozen design. The frozen
design is release 1.1: its RTL, benches, constraints, design description
and flow stand in `rtl/`, `tb/`, `constraints/`, `design.json` and `flow/`
as at commit 6e56cbb, and `signoff/fec_decoder.toml` signs it off. The
change stands in `eco/`: the RTL and bench change as patches
(`eco/rtl.patch`, `eco/tests.patch`), the patch table of spare connections
(`eco/patch_table.csv`), the change's scripts, the digests of 1.1's routed
database (`eco/base_1_1.sha256`) and of 1.1.1's masks
(`eco/release_1_1_1.sha256`). `signoff/fec_decoder_eco.toml` signs the
change off, with the same limits, a frozen table against the frozen
design's DEF and goals of no cell added, removed, resized or moved.

`make signoff` builds and signs off both. `make layout-final` builds the
frozen design from its RTL to the GDS in `build/layout/`, and `make base`
holds its DEF and spare record to 1.1's digests. `make eco-copy` copies
the frozen RTL and benches to `build/eco/src` and applies the patches
there, never to the checkout; `make eco-synth`, `make eco-bench` and `make
eco-unit-registers` synthesize and simulate 1.1.1 from that copy, and `make
eco` applies the metal-only change to the frozen routed database in
`build/eco/`.

Open items of the project's own, in `signoff/pending`:

- the specification's LDPC limits (channel +-15, messages at most 9) cost
  about 0.2 dB at rate 1/2 against the first plan's limits, with an error
  floor that grows with the LLR scale (`runs/model_quantization.rst`);
- 97,419 cells after synthesis of the RTL of 1.1.1 and 109,814 cells
  routed (108,197 of the design's own and 1,617 spares, 42 of them now in
  use), under the specification's ceiling of 100,000 after synthesis but
  about twice the requirement's estimate of 50,000;
- two surviving mutants, one proved equivalent and one with identical port
  traces on every bench run, but no formal proof on the whole design.

Weaknesses are listed in `runs/release_1_1_1_eco.rst`, `runs/release_1_1_1.rst`,
`runs/release_1_1.rst` and `runs/release_1_0_1.rst`. From the move to the
frozen design: the digest check of the masks names the release run of
185bd30, so a later change to the masks needs a new digest file, and the
change's sign-off names its RTL by the real path of the build folder. From 1.1.1: the counters' stop at 0xFFFF is
reached only in the unit bench, not at top level (65,536 drops take 4.9 s
of simulation); the three spare flops of the change are on no scan chain;
the four register-block modules are used, so the farthest site from a
module with every cell free is 43.6 um; hold at FF is 0.4 to 0.5 ps below
1.1's on port paths far from the change, not traced to a wire. From
earlier releases: the routers reach a pin under an obstruction without a
marker; output ports read up to 12.3 ps (functional) and 21.9 ps (shift)
pessimistic in the integration constraints; no file times `scan_en`; the
two SPEF corners share one set of extraction rules. Figures that rest on
the register files' typical-only timing views and on their Liberty power
are estimates, as sign-off notes.

## Targets and measured results

Figures from the release run on commit 336f38b (release 1.1.1, the metal-only change on the frozen design's base layers); the change's sign-off figures equal those of the run of 185bd30.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns, 30 ps setup uncertainty | setup slack +42.7 ps | sign-off slack, func SS |
| hold at SS and FF | 10 ps uncertainty | +6.9 ps (FF), +26.8 ps (SS) | sign-off slack |
| scan shift mode | 10 ns | setup +525 ps, hold +6.6 ps | sign-off slack, shift |
| 1944-bit rate-5/6 interval | 1,300 cycles | 866 | bench run test=workload |
| LDPC latency at z = 81, every rate | 1,500 cycles | 1,212 (identical per rate) | bench run test=latency |
| BCC throughput | 500 cycles per 1,000 bits | 485 | bench run test=bcc_long |
| instances | about 50,000 (ceiling 100,000) | 97,419 after synthesis of the RTL of 1.1.1, 109,814 cells placed and routed (1,617 of them spares, 42 used) | sign-off size, placement |
| off-list instances | 0 | 0 | `make cell-count` on the final netlist |
| SLVT share | at most 32% | 6.6%, spares included | `make cell-count` on the final netlist |
| static IR drop | 3% a rail | 1.74% VDD, 2.08% VSS | sign-off ir |
| DRC | no marker beyond a stock block's | 0 | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| outline | about 1.6:1, west to east | core 277.344 x 173.340 um (1.600:1), die 49,053 um2 | sign-off placement, goals |
| pins | LLR west, output east, the rest north | north groups each in a stretch of their own | `make layout-check` |
| scan | 16 chains | 1,844 and 1,845 flops, shifted through every chain | `make scan-check` |
| line and branch coverage | 90% | 99.9% and 99.9% | sign-off coverage |
| mutants caught | 85% and 70% | 96.7% and 95% | sign-off mutants |
| hold buffers | | 356, none before scan inputs | `make hold-census` |
| power on the workload | | 244.2 mW (208.5 mW of it the register files) | sign-off power |
| timing models against the block | | within 0.7 ps at SS and FF, functional and shift | `make views-check` |
| integration constraints against the block | | within 1.0 ps, each mode and corner | `make views-check` |
| spare cells | about 1%, at most 2% of the cell area; every site within 25 um | 77 modules, 218.9 um2 (1.12%), farthest site 23.0 um; 42 cells used by 1.1.1, farthest site from a wholly free module 43.6 um | `make spare-check` |
| clock insertion delay | within 2 ps of 1.1 | `clk` 229.4 / 148.2 ps, `cfg_clk` 52.2 / 32.7 ps at SS / FF | sign-off clocks |
| top-level trial | | 0 DRC markers, 0 unrouted, timed in both modes at SS and FF, port hold +47.7 ps at SS | `make integration-trial` |
| metal-only change | cells added, removed, resized, moved 0; base layers kept | 0, 0, 0, 0; 87 nets rerouted; masks M1 to M4 and V1 to V3 changed | sign-off frozen, goals |
| new paths of the change | setup SS +25 ps, hold FF +5 ps | +90.1 ps, +39.9 ps, both modes | `make eco-timing` |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's self-test, the register block's unit bench,
the patched copy of 1.1.1 with its top-level bench and unit bench (the
patches must first fail on a damaged copy), the approved cell list and its
checker, synthesis, the layout through global and detailed placement, the
floorplan check, the spare check of the placement, sign-off's early checks
on the placed design, the
equivalence of the placed netlist with the RTL, and the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL. Its last line
counts the steps that passed and failed. Other targets are listed by
`make help`.

`make signoff` builds the frozen design from its RTL to the GDS and signs
it off, applies the change and signs off 1.1.1, then runs the project's
own checks on both and writes the hand-off views of the changed layout
(GDS, LEF, Liberty of the functional and scan-shift modes at SS and FF,
netlist, SPEF, SDC by mode and corner, and pin order) to
`build/eco/views/`; the integration notes list them. `make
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
`signoff/fec_decoder.toml` for the frozen design and
`signoff/fec_decoder_eco.toml` for the change, with the specification's limits in
`signoff/fec_decoder.limits.toml` and the open items in `signoff/pending`),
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
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout settings and scripts, the cell-list script and checks |
| `eco/` | release 1.1.1's change: patches of the RTL and benches, patch table, the change's scripts and digests |
| `tools/` | make includes and scripts that name the tools |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
