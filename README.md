# Gomel-FEC decoder block

`fec_decoder` is the unified LDPC and convolutional (BCC) decoder of a Wi-Fi 7
access-point SoC. It decodes IEEE 802.11 LDPC codewords (n = 648, 1296 and
1944, rates 1/2 to 5/6) by layered offset min-sum and 802.11 BCC blocks by a
radix-4 Viterbi decoder, with one pool of 81 processing lanes for both. The
block is one flat level in ASAP7 with 23 register-file macros, and comes in
a 1.0 GHz and a 1.1 GHz grade with the same function, registers, outline
and pins, both on one die.

![routed layout of the gated die](doc/layout_fast.png)

The picture is the routed layout of the gated die of release 1.5, which
serves both grades (`doc/layout_fast.png`). The design is described in the
specification (`doc/specification.rst`), the ports and registers in the
interface (`doc/interface.rst`) and the views for chip integration in the
integration notes (`doc/integration.rst`).

## Status

- 1.0 GHz and 1.1 GHz on the gated die, release 1.5: the register block's
  mend (ID 0x0FEC0102) laid out anew, with every register-file port
  clocked through a clock gate of its own, and signed off at the product's
  limits and at the 1.1 GHz grade's. New SoCs take this die, with the
  views in `build/gated/views/` at 1.0 GHz and `build/fast/views/` at
  1.1 GHz. It replaces the die of releases 1.3 and 1.4.
- 1.0 GHz on release 1.1.1's die, release 1.1.2: the frozen design of
  release 1.1 (commit 6e56cbb) with the metal-only changes of 1.1.1 and of
  the register block's mend, for SoCs already built. Its base layers are
  1.1's, and M1 to M4 and V1 to V3 change against 1.1.1.

The sign-offs of both dies at their three limits, and of the unchanged
frozen design, passed at commit a69def7 in the working tree, with every
own check of each, and a rebuild of that commit in an
empty folder gave both dies' recorded mask digests. The release run of
e7a52b1, `make signoff` from an empty folder (records and documents only
after a69def7), then gave SIGNOFF PASS for all four designs, DIGESTS PASS
for both dies, every own check and the same figures in `runs/signoff.csv`
(exit 0, 126 minutes). Open items are listed below.

## Targets

The sign-off figures come from the sign-off runs of commit a69def7
(`runs/release_1_5.rst`), which gave SIGNOFF PASS for 1.1.2's change, the
gated die at 1.1 GHz and the gated die at 1.0 GHz. Power in each mode
comes from `make power-modes` on the same build (`runs/power_modes.rst`).

| target | limit | 1.0 GHz, 1.1.2's die | 1.0 GHz, gated die | 1.1 GHz, gated die | report |
|---|---|---|---|---|---|
| core period at SS | 1.0 ns, 0.909 ns in the 1.1 GHz grade | 1.0 ns | 1.0 ns | 0.909 ns | |
| setup at SS, functional | 30 ps uncertainty | +42.7 ps | +103.1 ps | +12.1 ps | sign-off slack |
| hold at FF, functional and shift | 10 ps uncertainty | +7.3 ps and +7.3 ps | +6.4 ps and +6.4 ps | +6.4 ps and +6.4 ps | sign-off slack |
| cells after synthesis | at most 100,000 | 97,783 | 98,132 | 98,132 | sign-off size |
| cells routed (spares) | | 109,814 (1,617) | 116,657 (1,659) | 116,657 (1,659) | `make cell-count` |
| SLVT share | at most 32% | 6.6% | 10.2% | 10.2% | `make cell-count` |
| off-list cells | 0 | 0 | 0 | 0 | `make cell-count` |
| power on the workload at TT, whole run | at most 195 mW on the gated die at 1.0 GHz, 214 mW at 1.1 GHz | 244.0 mW | 176.2 mW | 193.0 mW | sign-off power |
| power at TT, LDPC, BCC and idle windows | | 244.9, 237.3 and 220.9 mW | 179.2, 125.6 and 95.8 mW | 196.7, 137.8 and 105.0 mW | `make power-modes` |
| static drop on the workload, VDD and VSS | 3% a rail | 1.74% and 2.08% | 1.43% and 0.97% | 1.57% and 1.06% | sign-off ir |
| LDPC interval, latency, BCC cycles a kbit | at most 1,300, 1,500 and 500 | 866, 1,212, 485 | 866, 1,212, 485 | 866, 1,212, 485 | sign-off bench |
| die area | 49,040 to 49,060 um2 | 49,053 um2 | 49,053 um2 | 49,053 um2 | sign-off goals |
| DRC and LVS | no marker beyond a stock block's, clean | 0, clean | 0, clean | 0, clean | sign-off drc and lvs |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's self-test, the unit and top-level benches on
the patched copies of both grades, the register block's mend against its
tests on a copy without it, the frozen design's build inputs against
release 1.1's digests, the 1.1 GHz grade's synthesis and placement with the
checks of its placed netlist, the early checks of both the grade's and the
1.0 GHz constraints on that placement, the bench at 1.0 ns on the grade's
copy, and the sign-off command's lock, design, bench, coverage and mutant
checks. Its last line counts the steps that
passed and failed.

`make signoff` builds the frozen design from its RTL to the GDS, applies
the metal change of 1.1.2, builds the gated die from the 1.1 GHz grade's
own copy, signs off all three and the die again at 1.0 GHz, runs the
project's own checks on each and writes the hand-off views to
`build/eco/views/` (1.1.2's die),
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

Files that the build no longer reads stay in the tree for a rebuild of
release 1.4 at commit 53bb1d2 (tag v1.4): 1.1.1's patch table
(`eco/patch_table.csv`), the digests of 1.1.1's masks
(`eco/release_1_1_1.sha256`) and of the gated die of releases 1.3 and 1.4
(`fast/die_1_3.sha256`).
