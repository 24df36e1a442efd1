# Gomel-FEC decoder block

`fec_decoder` is the unified LDPC and convolutional (BCC) decoder of a Wi-Fi 7
access-point SoC. It decodes IEEE 802.11 LDPC codewords (n = 648, 1296 and
1944, rates 1/2 to 5/6) by layered offset min-sum with eight fixed iterations,
and 802.11 BCC blocks (K = 7, rates 1/2 to 5/6) by a radix-4 Viterbi decoder.
One pool of 81 processing lanes does both. The block is one flat level in
ASAP7 at 1.0 GHz with 23 SRAM macros, built on the yield-approved cell list.

![placement by unit](doc/layout_units.png)

The placement above is coloured by unit, with the register files named and
the pin groups drawn beside the edges; the
routed layout is `doc/layout.png`. The specification is
`doc/specification.rst`, the port and register behaviour `doc/interface.rst`,
the review of the plan `doc/design_review.rst`, the notes for chip integration
`doc/integration.rst` and the release note `doc/release.rst`.

## Status

Release 1.0.1 is signed off. The release run, `make signoff` on a clean
checkout of commit 74dd178 into an empty build folder (`runs/release_1_0_1.rst`),
rebuilt every stage from the cell list to the GDS and gave SIGNOFF PASS (28
checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable). The project's own scan shift, four-state reset, target, cell
count and views checks passed in the same run, the hand-off views were built,
and the integration trial routed one copy of the abstract in a small top with
no DRC marker and timed it with the models. The figures below come from that
run. Later commits change documents, records and the pictures only; none of
them changes what `make signoff` builds.

Release 1.0.1 keeps the RTL and outline of 1.0 and corrects three faults of
its views. The north pins stand in three groups, each in a stretch of its own.
The abstract is cut open at every pin. The timing models agree with the block
within 0.5 ps once both are timed under the same constraints, derates
included; the 12 to 28 ps that 1.0's check read came from comparing a model
written under the derates with the block timed without them.

RTL freeze is declared at commit bcab5fe, with a core of 277.344 x 173.340 um
and a die of 279.504 x 175.500 um (the specification, section RTL freeze).

Open items of the project's own, in `signoff/pending`:

- the specification's LDPC limits (channel +-15, messages at most 9) cost
  about 0.2 dB at rate 1/2 against the first plan's limits, with an error
  floor that grows with the LLR scale (`runs/model_quantization.rst`);
- 96,909 cells after synthesis and 108,423 instances routed, under the
  specification's ceiling of 100,000 after synthesis but about twice the
  requirement's estimate of 50,000;
- two surviving mutants, one proved equivalent and one with identical port
  traces on every bench run, but no formal proof on the whole design.

Weaknesses found in the release run are listed in `runs/release_1_0_1.rst`:
the routers reach a pin under an obstruction without a marker, so only the
openings check catches such an abstract; the integration constraints read port
hold 85.7 ps pessimistic at SS, where one file carries FF's minimum delays; the
views check compares the functional mode only; the two SPEF corners share one
set of extraction rules. Figures that rest on the register files'
typical-only timing views and on their Liberty power are estimates, as
sign-off notes.

## Targets and measured results

Figures from the release run on commit 74dd178.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 ns, 30 ps setup uncertainty | setup slack +52.1 ps | sign-off slack, func SS |
| hold at SS and FF | 10 ps uncertainty | +6.9 ps (FF), +26.5 ps (SS) | sign-off slack |
| scan shift mode | 10 ns | setup +566 ps, hold +7.1 ps | sign-off slack, shift |
| 1944-bit rate-5/6 interval | 1,300 cycles | 866 | bench run test=workload |
| LDPC latency at z = 81, every rate | 1,500 cycles | 1,212 (identical per rate) | bench run test=latency |
| BCC throughput | 500 cycles per 1,000 bits | 485 | bench run test=bcc_long |
| instances | about 50,000 (ceiling 100,000) | 96,909 after synthesis, 108,400 cells placed and routed | sign-off size, placement |
| off-list instances | 0 | 0 | `make cell-count` on the final netlist |
| SLVT share | at most 32% | 7.5% | `make cell-count` on the final netlist |
| static IR drop | 3% a rail | 1.82% VDD, 2.08% VSS | sign-off ir |
| DRC | no marker beyond a stock block's | 0 | sign-off drc |
| LVS | clean | clean | sign-off lvs |
| outline | about 1.6:1, west to east | core 277.344 x 173.340 um (1.600:1), die 49,053 um2 | sign-off placement, goals |
| pins | LLR west, output east, the rest north | north groups each in a stretch of their own | `make layout-check` |
| scan | 16 chains | 1,844 and 1,845 flops, shifted through every chain | `make scan-check` |
| line and branch coverage | 90% | 99.9% and 99.9% | sign-off coverage |
| mutants caught | 85% and 70% | 96.7% and 95% | sign-off mutants |
| hold buffers | | 681, none before scan inputs | `make hold-census` |
| power on the workload | | 244.0 mW (208.5 mW of it the register files) | sign-off power |
| timing models against the block | | within 0.5 ps at SS and FF | `make views-check` |
| top-level trial | | 0 DRC markers, 0 unrouted, timed at SS and FF | `make integration-trial` |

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
project's own checks (32 minutes on 8 cores in the release run), and
`make layout-views` writes the hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC by mode and pin order) to `build/layout/views/`; the
integration notes list them. `make integration-trial` routes and times one
copy of the abstract in a small top. `make cell-count` gives the approved cell list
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
