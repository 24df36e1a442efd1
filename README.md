# Gomel-FEC decoder block

`fec_decoder` is the unified LDPC and convolutional (BCC) decoder of a Wi-Fi 7
access-point SoC. It decodes IEEE 802.11 LDPC codewords (n = 648, 1296 and
1944, rates 1/2 to 5/6) by layered offset min-sum and 802.11 BCC blocks by a
radix-4 Viterbi decoder, with one pool of 81 processing lanes for both. The
block is one flat level in ASAP7 with 23 register-file macros, and comes in
a 1.0 GHz and a 1.1 GHz grade with the same function, registers, outline
and pins, both on one die from release 1.4.

![routed layout of the gated die](doc/layout_fast.png)

The picture is the routed layout of the gated die of releases 1.3 and 1.4,
which serves both grades (`doc/layout_fast.png`). The design is described in the specification
(`doc/specification.rst`), the ports and registers in the interface
(`doc/interface.rst`) and the views for chip integration in the integration
notes (`doc/integration.rst`).

## Status

- 1.0 GHz on the gated die, release 1.4 (commit 53bb1d2). The die of
  release 1.3, unchanged, signed off at the product's limits: 176.9 mW on
  the workload against 244.2 mW for release 1.1.1. New SoCs at 1.0 GHz take
  this die with the views in `build/gated/views/`.
- 1.1 GHz on the gated die, release 1.3 (commit cf7a33a), with every
  register-file port clocked through a clock gate of its own.
- 1.0 GHz on release 1.1.1's die: the frozen design of release 1.1 (commit
  6e56cbb) with a metal-only change of the register block, kept for SoCs
  already built. Every release run rebuilds both dies and holds their
  masks to their digests.

All four sign-offs and every own check passed in the release run of
53bb1d2. Open items are listed below.

## Targets

Every figure comes from the release run of release 1.4, commit
53bb1d2 (`runs/release_1_4.rst`), which gave SIGNOFF PASS for the
frozen design, 1.1.1's change, the 1.1 GHz grade and the gated die at
1.0 GHz. Power in each mode comes from `make power-modes`
(`runs/power_modes.rst`).

| target | limit | 1.0 GHz, 1.1.1's die | 1.0 GHz, gated die | 1.1 GHz, gated die | report |
|---|---|---|---|---|---|
| core period at SS | 1.0 ns, 0.909 ns in the 1.1 GHz grade | 1.0 ns | 1.0 ns | 0.909 ns | |
| setup at SS, functional | 30 ps uncertainty | +42.7 ps | +119.3 ps | +28.3 ps | sign-off slack |
| hold at FF, functional and shift | 10 ps uncertainty | +6.9 ps and +6.6 ps | +6.5 ps and +5.7 ps | +6.5 ps and +5.7 ps | sign-off slack |
| cells after synthesis | at most 100,000 | 97,419 | 98,422 | 98,422 | sign-off size |
| cells routed (spares) | | 109,814 (1,617) | 111,816 (1,533) | 111,816 (1,533) | sign-off size |
| SLVT share | at most 32% | 6.6% | 9.2% | 9.2% | `make cell-count` |
| off-list cells | 0 | 0 | 0 | 0 | `make cell-count` |
| power on the workload at TT, whole run | at most 195 mW on the gated die at 1.0 GHz, 214 mW at 1.1 GHz | 244.2 mW | 176.9 mW | 193.8 mW | sign-off power |
| power at TT, LDPC, BCC and idle windows | | 244.9, 237.3 and 220.9 mW | 179.5, 126.1 and 96.3 mW | 197.0, 138.3 and 105.6 mW | `make power-modes` |
| static drop on the workload, VDD and VSS | 3% a rail | 1.74% and 2.08% | 1.43% and 0.97% | 1.57% and 1.06% | sign-off ir |
| LDPC interval, latency, BCC cycles a kbit | at most 1,300, 1,500 and 500 | 866, 1,212, 485 | 866, 1,212, 485 | 866, 1,212, 485 | sign-off bench |
| die area | 49,040 to 49,060 um2 | 49,053 um2 | 49,053 um2 | 49,053 um2 | sign-off goals |
| DRC and LVS | no marker beyond a stock block's, clean | 0, clean | 0, clean | 0, clean | sign-off drc and lvs |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's self-test, the unit and top-level benches on
the patched copies of both grades, the frozen design's build inputs against
release 1.1's digests, the 1.1 GHz grade's synthesis and placement with the
checks of its placed netlist, the early checks of both the grade's and the
1.0 GHz constraints on that placement, the bench at 1.0 ns on the grade's
copy, and the sign-off command's lock, design, bench, coverage and mutant
checks. Its last line counts the steps that
passed and failed.

`make signoff` builds the frozen design from its RTL to the GDS, applies
1.1.1's change, builds the 1.1 GHz grade from its own copy, signs off all
three and the grade's die again at 1.0 GHz, runs the project's own checks
on each and writes the hand-off views to `build/eco/views/` (1.1.1's die),
`build/fast/views/` (the gated die at 1.1 GHz) and `build/gated/views/`
(the gated die at 1.0 GHz). `make
help` lists the other targets. Every result is rebuilt into `build/`, which
is never committed, so link `build` to a folder of your own before the
first run or let make create it.

The project needs the machine's sign-off tool, the command `signoff`. Both
`make ci` and `make signoff` call it, with the configurations and limits
in `signoff/`. It also needs Python 3 with NumPy, GNU patch, Verilator,
OpenROAD, OpenROAD-flow-scripts and KLayout. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the steps that each
runs are described in `tools/README.rst`.

## Open items

Open items and weaknesses are listed in the release notes
(`doc/release.rst`), in the release records of `runs/` and in
`signoff/pending`.
