# Gomel-FEC decoder block

`fec_decoder` is the unified LDPC and convolutional (BCC) decoder of a Wi-Fi 7
access-point SoC. It decodes IEEE 802.11 LDPC codewords (n = 648, 1296 and
1944, rates 1/2 to 5/6) by layered offset min-sum with eight fixed iterations,
and 802.11 BCC blocks (K = 7, rates 1/2 to 5/6) by a radix-4 Viterbi decoder.
One pool of 81 processing lanes does both. The block is one flat level in
ASAP7 at 1.0 GHz with 23 SRAM macros, built on the yield-approved cell list.

![placement by unit](doc/layout_units.png)

The placement above is coloured by unit, with the register files named; the
routed layout is `doc/layout.png`. The specification is
`doc/specification.rst`, the port and register behaviour `doc/interface.rst`,
the review of the plan `doc/design_review.rst`, the notes for chip integration
`doc/integration.rst` and the release note `doc/release.rst`.

## Status

Release 1.0 is signed off. The release run, `make signoff` on a clean checkout
of commit a690511 into an empty build folder (`runs/release_1_0.rst`), rebuilt
every stage from the cell list to the GDS and gave SIGNOFF PASS (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable).
The project's own scan shift, four-state reset, target, cell count and views
checks passed in the same run, and the hand-off views were built. The figures
below come from that run. Later commits add the placement picture by unit
and change documents and records only; none of them changes what `make
signoff` builds.

RTL freeze is declared at commit bcab5fe, with a core of 277.344 x 173.340 um
and a die of 279.504 x 175.500 um (the specification, section RTL freeze).

Open items of the project's own, in `signoff/pending`:

- the specification's LDPC limits (channel +-15, messages at most 9) cost
  about 0.2 dB at rate 1/2 against the first plan's limits, with an error
  floor that grows with the LLR scale (`runs/model_quantization.rst`);
- 96,909 cells after synthesis and 107,749 instances routed, under the
  specification's ceiling of 100,000 after synthesis but about twice the
  requirement's estimate of 50,000;
- two surviving mutants, one proved equivalent and one with identical port
  traces on every bench run, but no formal proof on the whole design.

Weaknesses found in the release run are listed in `runs/release_1_0.rst`: the
timing models' input arcs are 12 to 28 ps more pessimistic than the block,
the two SPEF corners share one set of extraction rules, and the north pin
groups are interleaved along the edge. Figures that rest on the register
files' typical-only timing views and on their Liberty power are estimates, as
sign-off notes.

## Targets and measured results

Figures from the release run on commit a690511.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns, 30 ps setup uncertainty | setup slack +44.7 ps | sign-off slack, func SS |
| hold at SS and FF | 10 ps uncertainty | +6.6 ps (FF), +31.1 ps (SS) | sign-off slack |
| scan shift mode | 10 ns | setup +582 ps, hold +6.6 ps | sign-off slack, shift |
| 1944-bit rate-5/6 interval | 1,300 cycles | 866 | bench run test=workload |
| LDPC latency at z = 81, every rate | 1,500 cycles | 1,212 (identical per rate) | bench run test=latency |
| BCC throughput | 500 cycles per 1,000 bits | 485 | bench run test=bcc_long |
| instances | about 50,000 (ceiling 100,000) | 96,909 after synthesis, 107,726 cells placed and routed | sign-off size, placement |
| off-list instances | 0 | 0 | `make cell-count` on the final netlist |
| SLVT share | at most 32% | 7.2% | `make cell-count` on the final netlist |
| static IR drop | 3% a rail | 1.78% VDD, 2.08% VSS | sign-off ir |
| DRC | no marker beyond a stock block's | 0 | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| outline | about 1.6:1, west to east | core 277.344 x 173.340 um (1.600:1), die 49,053 um2 | sign-off placement, goals |
| scan | 16 chains | 1,844 and 1,845 flops, shifted through every chain | `make scan-check` |
| line and branch coverage | 90% | 99.9% and 99.9% | sign-off coverage |
| mutants caught | 85% and 70% | 96.7% and 95% | sign-off mutants |
| hold buffers | | 654, 4 of them before scan inputs | `make hold-census` |
| power on the workload | | 243.8 mW (208.5 mW of it the register files) | sign-off power |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's self-test, the approved cell list and its
checker, synthesis, the layout through global and detailed placement, the
floorplan check, sign-off's early checks on the placed design, the
equivalence of the placed netlist with the RTL, and the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL. Its last line
counts the steps that passed and failed. Other targets are listed by
`make help`.

`make signoff` rebuilds everything and runs the whole sign-off and the
project's own checks (29 minutes on 8 cores in the release run), and
`make layout-views` writes the hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC by mode and pin order) to `build/layout/views/`; the
integration notes list them. `make cell-count` gives the approved cell list
and the off-list and SLVT count of the final netlist.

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
