# Gomel-FEC decoder block

`fec_decoder` is the unified LDPC and convolutional (BCC) decoder of a Wi-Fi 7
access-point SoC. It decodes IEEE 802.11 LDPC codewords (n = 648, 1296 and
1944, rates 1/2 to 5/6) by layered offset min-sum with eight fixed iterations,
and 802.11 BCC blocks (K = 7, rates 1/2 to 5/6) by a radix-4 Viterbi decoder.
One pool of 81 processing lanes does both. The block is one flat level in
ASAP7 at 1.0 GHz with 23 SRAM macros, built on the yield-approved cell list.

![placement by unit](doc/layout_units.png)

The placement above, from the release layout of 1.1, is coloured by unit,
with the register files named, the pin groups drawn beside the edges and
each spare module framed in black; the routed layout is `doc/layout.png`. The specification is
`doc/specification.rst`, the port and register behaviour `doc/interface.rst`,
the review of the plan `doc/design_review.rst`, the notes for chip integration
`doc/integration.rst` and the release note `doc/release.rst`.

## Status

Release 1.1 is signed off. The release run, `make signoff` on a clean
checkout of commit 6e56cbb into an empty build folder (`runs/release_1_1.rst`),
rebuilt every stage from the cell list to the GDS and gave SIGNOFF PASS (28
checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). The project's own scan shift, four-state reset, target, cell
count, spare and views checks passed in the same run, the hand-off views
were built, and the integration trial routed one copy of the abstract in a
small top with no DRC marker and timed it in both modes at SS and FF. The
figures below come from that run. Later commits change documents, records
and the pictures only; none of them changes what `make signoff` builds.

Release 1.1 keeps the RTL, outline and pins of 1.0.1. It lays 77 spare
modules (1,617 cells, 1.12% of the standard-cell area) into the base
layers for later changes in metal only, writes the integration constraints
for each mode and corner, so that each corner's port hold reads the
block's own figure, and adds timing models of scan shift at SS and FF. The
specification's section Spare cells and the integration notes describe the
spares.

RTL freeze is declared at commit bcab5fe, with a core of 277.344 x 173.340 um
and a die of 279.504 x 175.500 um (the specification, section RTL freeze).

Open items of the project's own, in `signoff/pending`:

- the specification's LDPC limits (channel +-15, messages at most 9) cost
  about 0.2 dB at rate 1/2 against the first plan's limits, with an error
  floor that grows with the LLR scale (`runs/model_quantization.rst`);
- 96,909 cells after synthesis and 109,814 cells routed (108,197 of the
  design's own and 1,617 spares), under the specification's ceiling of
  100,000 after synthesis but about twice the requirement's estimate of
  50,000;
- two surviving mutants, one proved equivalent and one with identical port
  traces on every bench run, but no formal proof on the whole design.

Weaknesses are listed in `runs/release_1_1.rst` and `runs/release_1_0_1.rst`:
the routers reach a pin under an obstruction without a marker, so only the
openings check catches such an abstract; output ports read up to 12.3 ps
(functional) and 21.9 ps (shift) pessimistic in the integration constraints,
which cannot give the block's clock reconvergence credit; no file times
`scan_en`; no metal-only change has yet been tried on the spares; setup at SS
(+42.7 ps) and shift setup are below 1.0.1's; the two SPEF corners share one
set of extraction rules. Figures that rest on the register files'
typical-only timing views and on their Liberty power are estimates, as
sign-off notes.

## Targets and measured results

Figures from the release run on commit 6e56cbb (release 1.1).

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns, 30 ps setup uncertainty | setup slack +42.7 ps | sign-off slack, func SS |
| hold at SS and FF | 10 ps uncertainty | +7.3 ps (FF), +26.8 ps (SS) | sign-off slack |
| scan shift mode | 10 ns | setup +525 ps, hold +7.1 ps | sign-off slack, shift |
| 1944-bit rate-5/6 interval | 1,300 cycles | 866 | bench run test=workload |
| LDPC latency at z = 81, every rate | 1,500 cycles | 1,212 (identical per rate) | bench run test=latency |
| BCC throughput | 500 cycles per 1,000 bits | 485 | bench run test=bcc_long |
| instances | about 50,000 (ceiling 100,000) | 96,909 after synthesis, 109,814 cells placed and routed (1,617 of them spares) | sign-off size, placement |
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
| integration constraints against the block | | within 0.1 ps, each mode and corner | `make views-check` |
| spare cells | about 1%, at most 2% of the cell area; every site within 25 um | 77 modules, 218.9 um2 (1.12%), farthest site 23.0 um | `make spare-check` |
| clock insertion delay | at most 5 ps above 1.0.1 | `clk` 229.4 / 148.2 ps, `cfg_clk` 52.1 / 32.7 ps at SS / FF | sign-off clocks |
| top-level trial | | 0 DRC markers, 0 unrouted, timed in both modes at SS and FF, port hold +47.5 ps at SS | `make integration-trial` |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's self-test, the approved cell list and its
checker, synthesis, the layout through global and detailed placement, the
floorplan check, the spare check of the placement, sign-off's early checks
on the placed design, the
equivalence of the placed netlist with the RTL, and the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL. Its last line
counts the steps that passed and failed. Other targets are listed by
`make help`.

`make signoff` rebuilds everything and runs the whole sign-off and the
project's own checks (56 minutes on 8 cores in the release run), and
`make layout-views` writes the hand-off views (GDS, LEF, Liberty of the
functional and scan-shift modes at SS and FF, netlist, SPEF, SDC by mode and
corner, and pin order) to `build/layout/views/`; the
integration notes list them. `make integration-trial` routes and times one
copy of the abstract in a small top. `make cell-count` gives the approved cell list
and the off-list and SLVT count of the final netlist, with the spares apart,
and `make spare-check` holds the spare modules of the final layout to the
record of their insertion.

Every result is rebuilt from the committed files into `build/`, which is
never committed. Make a link from `build` to a folder of your own (for
example under /var/cache) before the first run, or let make create the
folder.

## Tools

The project needs the machine's sign-off command `signoff` (configured in
`signoff/fec_decoder.toml`, with the specification's limits in
`signoff/fec_decoder.limits.toml` and the open items in `signoff/pending`),
Python 3 with NumPy, Verilator, OpenROAD, OpenROAD-flow-scripts and KLayout.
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
| `tools/` | make includes and scripts that name the tools |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
