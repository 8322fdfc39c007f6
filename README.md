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

After release 1.1 the bench was corrected, and both releases were checked
again with it; no RTL, constraint, script or layout changed, so releases
1.0 and 1.1 stand as tagged. The team's simulator had failed
`test=watermark` because the bench took a started window and released
windows for held ones, and the two simulators had given different stimulus
because the bench's processes shared one random generator. The interface
specification now defines from the ports when a request starts and when
its core's ready bit is high (`doc/interface.rst`, section 4.2, reviewed in
`doc/design_review.rst`, section 2.4). Each bench process has its own
generator, so every run prints the same lines in both simulators, and
`make signoff` and CI run the twelve runs in the team's simulator as well
(`runs/bench_simulators.rst`, `doc/checks.rst`, section 3.1).

With the corrected bench, the sign-off command's function checks kept
every coverage figure and mutant verdict of the release run
(`runs/signoff_bench.txt`), and `make signoff` in a clean clone of commit
`6e9f865`, with an empty build folder and HOME, gave SIGNOFF PASS for
`rfd_decode` (30 checks), `rfd_top` (31) and `rfd_top_eco` (32) and passed
every own check in 5,921 s (`runs/make_signoff_bench.txt`). The streams it
built are byte-identical to the released ones, and the hand-off streams
written from them in the same clone pass `sha256sum -c` against
`runs/rfd_top.gds.gz.sha256` and `runs/rfd_top_1.1.gds.gz.sha256`. The seed probe ran every
test at seeds 1 to 20 in both simulators on both releases, 880 runs, with
no failure and no difference (`runs/bench_probe.txt`).

Release 1.1 is release 1.0 with one functional ECO: `rst_n` no longer
reaches any output. The ready and valid outputs are cut by registers alone
from the second cycle of a reset, so `rst_n` meets one register beside its
pin and takes the south edge's request budget of 610 ps instead of 200 ps
(`doc/interface.rst`, section 6). The frozen 1.0 sources `rtl/` and
`model/` stay as released, and `tb/` holds the corrected bench; the RTL,
bench and four-state changes of 1.1 stand as patches in `eco/`, and the ECO is a stage of the flow on the routed 1.0
top that moves 11 gate pins off the reset tree and sets 3 hold buffers to a
lower threshold, with no cell added, moved or removed
(`runs/rfd_top_eco.rst`).

Release 1.1 is commit `3828b32`, tagged `v1.1`; later commits add records
and documents only. A clean clone of it, with an empty build folder and an
empty HOME, rebuilt both 1.0 levels and the 1.1 top with `make signoff
SIGNOFF_FLAGS=--release` in 141 minutes (8,452 s), gave SIGNOFF PASS for
`rfd_decode` (30 checks), `rfd_top` (31) and `rfd_top_eco` (32) under the
release bars, and passed every own check of both releases
(`runs/release_1.1.txt`). Its layouts are byte-identical to those of the
main build. In the same clone `make handoff` rebuilt the 1.0 stream with
exactly the SHA-256 of `runs/rfd_top.gds.gz.sha256` (`7864c4a7...`), and
`make handoff-eco` wrote the 1.1 hand-off: the compressed 1.1 stream is
22,695,008 bytes with SHA-256
`7c5f087898f2ad7359e6131ff72fb33ad401155ad88340398dd50af398d0503b`
(`runs/rfd_top_1.1.gds.gz.sha256`, `runs/handoff_1.1_MANIFEST.txt`).
Release 1.0 is commit `1c00916`, tagged `v1.0` (`runs/release_1.0.txt`).

Outside the release run, all three configurations gave SIGNOFF PASS on
their final layouts in whole runs with `--record`: the partition
`rfd_decode` with 30 checks and the 1.0 top `rfd_top` with 30 in release
1.0 (`runs/signoff_rfd_decode.txt`, `runs/signoff_rfd_top.txt`), and the
1.1 top `rfd_top_eco` with 31 in the ECO flow of commit `ea68a74`
(`runs/signoff_rfd_top_eco.txt`), on a partition that passed a whole run
again in the same build folder. The figures are in `runs/signoff.csv`. Flat timing of the 1.1 top with the 1.0 partitions
passes at SS and FF in both modes on every boundary path of the four
copies. One row of the project's own budget comparison stays pending
(`ret_valid`, below).

RTL freeze is at commit `5f3728f`. The only RTL change since is the 1.1
patch, whose reason is the 1.0 sign-off report, where the reset
feedthrough was the top's worst setup path (+10.3 ps), and which was
reviewed before it was written (`doc/design_review.rst`, section 2.2). The
outlines are fixed at 122.958 x 105.840 um for `rfd_decode` and
447.12 x 223.56 um for `rfd_top`. LANES = 5.

The figures below are those of release 1.1: the partition built with the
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
`views/` and compared at every sign-off; release 1.1's reset ECO with its
patches, ECO stage, constraints, sign-off configuration with a frozen
table, bench checks of the new reset timing and own checks
(`runs/rfd_top_eco.rst`); the hand-off targets of both releases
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
the twelve bench runs in the team's simulator on the 1.0 sources and on the
1.1 patches (`make bench`, `make bench-eco`), applies the 1.1 patches (`make
eco-src`) and runs the design and bench checks of the 1.1 configuration on
them, takes the partition through global placement and
scan stitching with the flow's log gates and the equivalence proof, holds
the placed partition to the floorplan and scan targets (and shows that
check refusing a bad floorplan), synthesizes the top, and runs the sign-off
command's early constraint check on both levels. It ends with a line
`N passed, N failed`. On a clean clone of commit `6e9f865`, with an empty
build folder and HOME, it passed its 14 steps in 917 s (15 min), of which
the two bench steps in the team's simulator took 12 s and 13 s.

Other targets: `make signoff` (both 1.0 levels to GDS with the top's ECO
stage, then the 1.1 reset ECO on the final top, the sign-off command on all
three, then the project's own checks: `bench`, `check-scan`, `check-xprop`,
`check-targets`, `flat-timing`, and for 1.1 `bench-eco`, `check-reset-paths`
with its refusal of the 1.0 top, `check-scan-eco`, `check-xprop-eco`,
`check-targets-eco`, `flat-timing-eco`; `SIGNOFF_FLAGS=--release` applies
the release bars, `ECO_SIGNOFF_FLAGS` adds flags to the 1.1 sign-off
alone), `make gds-rfd_top_eco` (the 1.1 top), `make handoff-eco` (the 1.1
hand-off), `make bump-sources` (the top's supply sources
for sign-off, from its grid), `make gds-rfd_top`,
`make clock-table` (insertion and hold buffers by class), `make handoff`
(hand-off views, `doc/handoff.rst`), `make model` (protocol models, outside
CI, needs the Debian package rumur), `make bench` and `make bench-eco` (the
twelve bench runs in the team's simulator on 1.0 and on the patched 1.1
sources), `make bench-probe` (every test at seeds 1 to 20 in both
simulators on both releases, outside CI, `runs/bench_probe.txt`). Every run of the flow uses four threads and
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
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order, as released in 1.0 |
| `eco/` | the 1.1 changes as patches: RTL, bench and four-state bench |
| `sim/` | the project's own models of both SRAM macros and of the clock-gate cell |
| `tb/` | self-checking top-level testbench, scan and four-state benches |
| `model/` | Python reference model and the golden-vector generator |
| `murphi/` | protocol and staging-pipeline models (`make model`) |
| `formal/` | equivalence runs of mutated against original partition RTL |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout's Tcl scripts, one per stage, the ECO stage, the 1.1 reset ECO, and settings by level |
| `tools/` | tool-specific make includes, synthesis script, hooks, equivalence job |
| `scripts/` | floorplan, target, scan, clock-table, flat-timing and hand-off scripts |
| `views/` | the partition's LEF and Liberty views, compared at every sign-off |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, floorplan, partition budgets, integration, hand-off, checks, protocol models, design review |
| `runs/` | table of runs, run records, sign-off excerpts, layout pictures |
