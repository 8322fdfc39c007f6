# Gwalior-RFD

Gwalior-RFD is the reference-frame decompressor of a four-core 8K video
decoder, in ASAP7 at 1.0667 GHz (0.9374 ns). It takes window requests from
the motion-compensation arbiter, holds each until the frame's writer has
finished the rows it covers, reads the 2.5:1 compressed 64-sample row
segments from the memory fabric, decodes them in 4 x LANES serial lanes and
returns the window as 25-sample beats. The top level `rfd_top` holds the
spine logic (request front end, staging buffer, dispatcher, block
assembler, packet decoder) and four placements of the hardened decode
partition `rfd_decode`; there are 16 SRAM macros.

![routed top level](runs/rfd_top_small.png)

## Status

Main builds release 1.2, a new implementation of the 1.1 function at both
levels, and is a candidate: no 1.2 layout has been signed off yet, and the
figures below are those of release 1.1. The 1.1 reset change is folded
into the sources: `rtl/` is the 1.0 RTL with the reset-port patch applied,
and `tb/` is the corrected bench with the 1.1 bench and four-state changes
applied. `rfd_decode` and `rfd_top` are built from them, so the ECO stage
of release 1.1, its patches, its constraints and its sign-off
configuration have left main. The 1.1 port budgets, with `rst_n` under the
south edge's 610 ps, are now the top's own (`constraints/rfd_top.ports.sdc`),
and `make check-reset-paths` runs on the top built from `rtl/`, with a kept
netlist in which `rst_n` gates an output to show it refusing
(`tests/cases/reset_paths_bad.v`).

Release 1.1 was signed off with its clock and hold figures as they stand
in `runs/clock_hold_1.1.rst`: 11,730 hold cells in the chip, register
insertion of 325.8 ps in the partition and 507.8 ps at the top at SS, and
the top's clock at the partition pins 8 to 11 ps later than its own
target. Release 1.2 aims to halve the hold padding and shorten both trees
without giving up setup slack or power.

The figures below are those of release 1.1 (the make targets named `-eco`
are those of its tag): the partition built with the
flow of `730f2bd`, rebuilt byte-identical since, and the 1.1 top built by
the ECO on the 1.0 top of flow `3498de1`. Where 1.0 differs, its figure
follows in parentheses (`runs/signoff_rfd_top.txt`,
`doc/release_notes.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition | 0.9374 ns at SS, 5% OCV, 28 ps uncertainty | +14.3 ps | partition whole run |
| Hold, partition | SS and FF, 8 ps | +12.7 ps | same run |
| Setup, top | as above | +15.6 ps on the MC request inputs (1.0: +10.3 ps, `rst_n` to `mc_req_ready[0]`) | 1.1 top whole run |
| Hold, top | as above | +5.3 ps at FF, `mc_req_data[13]` (1.0: +5.7 ps) | same run |
| `rst_n` to outputs (1.1) | no timing path, SS and FF, both modes | none; `rst_n` reaches `u_reset.stage1_n` alone (1.0: 9 outputs and 195 registers) | `make check-reset-paths`, refused on 1.0 |
| `rst_n` budget (1.1) | 610 ps, setup at SS and hold at FF | +20.1 ps setup at SS, +26.4 ps hold at FF | `runs/port_slacks_1.1.txt` |
| Power | (SRAMs at 6 mW each, typical models) | 33.2 mW a partition, 191.0 mW in all at TT | whole runs |
| Flat timing, boundary paths of all four copies | setup and hold at SS and FF | setup +67.5 ps (`ret_valid`), hold +100.9 ps at SS; setup +487.9 ps, hold +48.0 ps at FF; shift mode at least +85.4 ps (1.0: +85.5 ps) | `make flat-timing-eco`, `runs/flat_timing_1.1_*.txt` |
| Sustained throughput | at least 19.4 samples a cycle (4 x LANES = 20 peak) | 20.01 on the corrected bench (19.99 before), measured over the middle 80% of windows | bench, test=workload |
| Latency | at most 83 cycles | 79 | bench, test=latency |
| Size | about 115,000 cells as placed, 16 SRAMs | 4 x 15,707 + 57,714 = 120,542 routed cells without taps or fill (97,418 at placement, 86,796 at synthesis); 16 SRAMs, 3 per partition and 4 at the top | `doc/specification.rst`, section 8.9 |
| Outline | 2:1, long edges north and south | 447.12 x 223.56 um (goal passes) | top whole run |
| Channels | at most 12 um | 11.856 um | top floorplan |
| Layers | M1-M5 partition, M1-M7 top, M8/M9 power | held by the routing check of both runs | whole runs |
| SLVT share | at most 28% per level | 7.7% partition, 6.8% top | `make check-targets-eco` |
| Static IR drop | at most 2% per rail (0.3% partition + 1.7% top) | partition 0.230% / 0.242% (VDD / VSS), top 1.404% / 0.985%; sums 1.634% / 1.227% | whole runs |
| Clock insertion at SS | targets in `doc/partition_budget.rst`, section 3 | partition 325.8 ps, top 507.8 ps (means, unchanged by the ECO) | `runs/clock_hold_after.txt` |
| Coverage | 90% lines and branches | 99.9% lines, 99.7% branches | 1.1 top whole run |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at the 1.1 top; partition survivors in `doc/checks.rst`, section 5 | whole runs |
| Scan shift, every chain | shift through at 100 MHz | 3 x 1,459 flops a partition, 7 x 1,610 + 1 x 1,603 at the top, on the routed netlists | `make check-scan`, `make check-scan-eco` |
| Four-state | no control output unknown after reset | passes on the 1.1 netlist, with every ready and valid known from F + 2 of the power-up reset | `make check-xprop-eco` |

## Releases

Each release is a tag. A clone of the tag rebuilds it with the commands
below, in an empty build folder, and its hand-off stream must match the
SHA-256 kept in `runs/`. The lock of such a clone's time is not the
current one, so `signoff lock` and the lock item of its sign-off fail
against the current lock, while every layout rebuilds unchanged.

| Release | Tag (commit) | Rebuild in a clone of the tag | Stream SHA-256 (`rfd_top.gds.gz`) | Release run |
|---|---|---|---|---|
| 1.0 | `v1.0` (`1c00916`) | `make signoff SIGNOFF_FLAGS=--release && make handoff HANDOFF_RELEASE=1` | `7864c4a7782508446dc5041022554b8cdc07a8aab022b91ec101c1441d9555af` (`runs/rfd_top.gds.gz.sha256`) | `runs/release_1.0.txt`, clean clone of `1c00916` |
| 1.1 | `v1.1` (`3828b32`) | `make signoff SIGNOFF_FLAGS=--release && make handoff-eco HANDOFF_RELEASE=1` | `7c5f087898f2ad7359e6131ff72fb33ad401155ad88340398dd50af398d0503b` (`runs/rfd_top_1.1.gds.gz.sha256`) | `runs/release_1.1.txt`, clean clone of `3828b32`, 8,452 s |

Both streams were rebuilt byte-identical once more in a clean clone of
commit `6e9f865`, with the corrected bench (`runs/make_signoff_bench.txt`).

## Closed and open

Closed: the specification, interface and review table (findings DR-1 to
DR-17, R2-1, R2-2, R2-3, R2-6, the reset review R11-1 to R11-7, and R3-1,
R3-2, and the request port review R4-1 to R4-11); the protocol models; the
full RTL at LANES = 5; the self-checking bench, which prints the same lines
in both simulators and checks the request bounds of the interface
specification in every run, with coverage and mutation checks in CI and the partition's four
mutation survivors proved unreachable (`formal/`, `doc/checks.rst`,
section 5); constraints of both levels and modes; the flow of both levels
to routed GDS with the partition's four copies merged and the top's ECO
stage; the clock trees of both levels rebuilt to insertion targets
(`runs/closure_clock.rst`); the top's static drop, brought from 2.59% to
1.40% (`runs/rfd_top_closure.rst`); the partition's views committed under
`views/` and compared at every sign-off; release 1.1's reset ECO
(`runs/rfd_top_eco.rst`), now folded into the sources; the hand-off targets of both releases
(`doc/handoff.rst`), integration notes (`doc/integration.rst`), release
notes (`doc/release_notes.rst`) and the size account
(`doc/specification.rst`, section 8.9).

Open:

- the `ret_valid` output budget, which the flat path reads 65.8 ps under
  its budgeted slack in both releases, mostly through the OCV that an
  output budget leaves out (`doc/partition_budget.rst`, section 2;
  `signoff/pending`). The budgets stay as they are.
- the top's clock reaches the partition clock pins 8 to 11 ps later than
  the project's own target at SS (`doc/partition_budget.rst`, section 3.1);
  the top's registers meet theirs, and sign-off and flat timing pass.
- the DRC deck of each sign-off samples windows. Five draws of the 1.1
  top, the whole run's and four more with `--seed` 1 to 4, covered about
  423 of its 1,035 windows, and five of the partition 71 of its 143, with
  no judged marker in any (`runs/drc_draws_*.txt`); neither stream has been
  checked whole.
- the six buffers and inverters of the old reset tree stay in the 1.1
  layout with no load, since the frozen placement keeps every 1.0 cell.
  The 1.2 layouts are built anew and must have none.
- release 1.2 (hold padding, clock trees, partition port budgets): the
  1.1 layouts are diagnosed (`runs/clock_hold_1.1.rst`); the plan, its
  review and the new layouts are still to come.
- the bench cannot see the room in the request front end, so a start later
  than section 4.2 of the interface specification allows is caught only by
  the stall limit and the cycles in which a ready bit must be high; the
  span of section 5.3 in which old or new base values may apply is never
  reached; and the protocol models start a request only while no other is
  issuing (`doc/checks.rst`, section 3.1; `doc/protocol.rst`, section 6).
- every SRAM figure rests on typical-only models.

## Running

The test command, also run by CI, is

    bash .ci/run

It checks the lock, runs the reference model's self-test, runs the sign-off
command's design, bench, coverage and mutant checks on both levels, runs
the twelve bench runs in the team's simulator (`make bench`), takes the
partition through global placement and scan stitching with the flow's log
gates and the equivalence proof, holds the placed partition to the
floorplan and scan targets (and shows that check refusing a bad
floorplan), synthesizes the top, and runs the sign-off command's early
constraint check on both levels. It ends with a line `N passed, N failed`.
On a clean clone of commit `d73079f`, the fold of release 1.1 into the
sources, with an empty build folder and HOME, it passed its 11 steps in
832 s (14 min).

Other targets: `make signoff` (both levels to GDS with the top's ECO
stage, the sign-off command on both, then the project's own checks:
`bench`, `check-scan`, `check-xprop`, `check-targets`, `flat-timing`, both
floorplan checks, and `check-reset-paths` with its refusal of a kept bad
netlist; `SIGNOFF_FLAGS=--release` applies the release bars), `make
gds-rfd_decode` and `make gds-rfd_top`, `make bump-sources` (the top's
supply sources for sign-off, from its grid), `make clock-table`
(insertion, clock tree stages, hold buffers by class and power by group),
`make handoff` (hand-off views, `doc/handoff.rst`), `make model` (protocol
models, outside CI, needs the Debian package rumur), `make bench` (the
twelve bench runs in the team's simulator), `make bench-probe` (every test
at seeds 1 to 20 in both simulators, outside CI, `runs/bench_probe.txt`).
Every run of the flow uses four threads and
repeats exactly: a partition rebuilt from synthesis in an empty folder gave
a byte-identical DEF, netlist and stream.

## Tools

The project needs the installed sign-off command `signoff` (1.6d); only
its SIGNOFF PASS signs a level off. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed
in [tools/README.rst](tools/README.rst); everything that names them lives
in `tools/`, including the hooks for steps that only the layout tool has.
Pictures use OpenROAD and KLayout, the protocol models Rumur. The ASAP7
platform is used in place from `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order, with the 1.1 reset change |
| `sim/` | the project's own models of both SRAM macros and of the clock-gate cell |
| `tb/` | self-checking top-level testbench, scan and four-state benches |
| `model/` | Python reference model and the golden-vector generator |
| `murphi/` | protocol and staging-pipeline models (`make model`) |
| `formal/` | equivalence runs of mutated against original partition RTL |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout's Tcl scripts, one per stage, the top's ECO stage, and settings by level |
| `tools/` | tool-specific make includes, synthesis script, hooks, equivalence job |
| `scripts/` | floorplan, target, scan, clock-table, flat-timing and hand-off scripts |
| `views/` | the partition's LEF and Liberty views, compared at every sign-off |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, floorplan, partition budgets, integration, hand-off, checks, protocol models, design review |
| `runs/` | table of runs, run records, sign-off excerpts, layout pictures |
