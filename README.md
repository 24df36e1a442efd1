# Gomel-FEC decoder block

`fec_decoder` is the unified LDPC and convolutional (BCC) decoder of a Wi-Fi 7
access-point SoC. It decodes IEEE 802.11 LDPC codewords (n = 648, 1296 and
1944, rates 1/2 to 5/6) by layered offset min-sum and 802.11 BCC blocks by a
radix-4 Viterbi decoder, with one pool of 81 processing lanes for both. The
block is one flat level in ASAP7 with 23 register-file macros, and comes in
a 1.0 GHz and a 1.1 GHz grade with the same function, registers, outline
and pins.

![routed layout of the 1.1 GHz grade](doc/layout_fast.png)

The picture is the routed layout of the 1.1 GHz grade in release 1.3
(`doc/layout_fast.png`). The design is described in the specification
(`doc/specification.rst`), the ports and registers in the interface
(`doc/interface.rst`) and the views for chip integration in the integration
notes (`doc/integration.rst`).

## Status

- 1.0 GHz grade, release 1.1.1. This is the product: the frozen design of
  release 1.1 (commit 6e56cbb) with a metal-only change of the register
  block. Every release run rebuilds it and holds its masks to their
  digests.
- 1.1 GHz grade, release 1.3 (commit cf7a33a). It is release 1.2's grade
  (commit 78a6cc3, tag `v1.2`) with every register-file port clocked
  through a clock gate of its own, which takes its power on the workload
  from 268.0 mW to 193.8 mW. Its masks replace those of release 1.2. Its
  sign-off and every own check passed.

## Targets

The 1.0 GHz figures come from the release run of 78a6cc3
(`runs/release_1_2.rst`), which repeats those of 336f38b and 185bd30, as
both release runs of release 1.3 do. The
1.1 GHz figures come from the release run of release 1.3, commit cf7a33a
(`runs/release_1_3.rst`), which gave SIGNOFF PASS for all three designs
and passed every own check.

| target | limit | 1.0 GHz, release 1.1.1 | 1.1 GHz, release 1.3 | report |
|---|---|---|---|---|
| core period at SS | 1.0 ns and 0.909 ns | 1.0 ns | 0.909 ns | |
| setup at SS, functional | 30 ps uncertainty | +42.7 ps | +28.3 ps | sign-off slack |
| hold at FF, functional and shift | 10 ps uncertainty | +6.9 ps and +6.6 ps | +6.5 ps and +5.7 ps | sign-off slack |
| cells after synthesis | at most 100,000 | 97,419 | 98,422 | sign-off size |
| cells routed (spares) | | 109,814 (1,617) | 111,816 (1,533) | sign-off size |
| SLVT share | at most 32% | 6.6% | 9.2% | `make cell-count` |
| off-list cells | 0 | 0 | 0 | `make cell-count` |
| power on the workload at TT | at most 214 mW in the 1.1 GHz grade | 244.2 mW | 193.8 mW | sign-off power |
| static drop, VDD and VSS | 3% a rail | 1.74% and 2.08% | 1.57% and 1.06% | sign-off ir |
| DRC and LVS | no marker beyond a stock block's, clean | 0, clean | 0, clean | sign-off drc and lvs |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's self-test, the unit and top-level benches on
the patched copies of both grades, the frozen design's build inputs against
release 1.1's digests, the 1.1 GHz grade's synthesis and placement with the
checks of its placed netlist, and the sign-off command's lock, design,
bench, coverage and mutant checks. Its last line counts the steps that
passed and failed.

`make signoff` builds the frozen design from its RTL to the GDS, applies
1.1.1's change, builds the 1.1 GHz grade from its own copy, signs off all
three, runs the project's own checks on each and writes the hand-off views
to `build/eco/views/` (1.0 GHz) and `build/fast/views/` (1.1 GHz). `make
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
