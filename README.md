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

Release 2.0 adds a 1.2 GHz speed grade, signed off with the 1.0667 GHz
grade on one layout of each level. It is in progress, and main's layouts
are its candidate. Release 1.2 (tag `v1.2`) remains the signed-off
release. The new grade has sign-off configurations of its own,
`rfd_decode_1200` and `rfd_top_1200`, with the specification's 1.2 GHz
limits (period 0.8333 ns, each SRAM at 6.75 mW). Both grades read the same
constraint files, in which the period and the partition's port budgets
follow the grade that each configuration sets (`constraints/rfd_grade.sdc`),
and the layouts are built for 1.2 GHz (`LAYOUT_GRADE`, 1200 by default).

The release 1.2 layouts were timed at 1.2 GHz first
(`runs/grade_1200_diagnosis.rst`): they missed setup at SS by 30.2 ps in
the partition and 68.9 ps at the top, and a trial of the unchanged RTL
laid out at 0.8333 ns showed that thresholds and sizing close every class
without a new pipeline stage. The plan of the grade is section 11 of the
design specification and section 4 of the partition budget document, and
was reviewed before the RTL changed (`doc/design_review.rst`, section 2.7,
findings R7-1 to R7-9). The one RTL change gives each bit of
`mc_req_ready` a register of its own with the south port's reset block
folded into its input (commit `168f834`), which keeps the port's cycle
behaviour. **RTL freeze of release 2.0: commit `168f834`**, on placed
timing at 0.8333 ns of +41.1 ps in the partition and +8.8 ps at the top
(within 5% of the period, scan flops, clock gates, OCV and uncertainty in).
The locked bench passes in both simulators, `make bench-probe` ran 440
runs with no failure and no difference (`runs/bench_probe.txt`), and the
top's mutants are 30 of 30 and 20 of 20. The layouts were settled in eight
trials (`runs/grade_1200_layouts.rst`): hold cells are recovered on the
global routes, and the MC request inputs stay on the tree with their hold
buffers traded against setup in the ECO stage.

The fabric response capture registers are held to their clock window
after routing (commit `dde694c`): the route stage sets the thresholds of
the cells that clock only those registers on the global routes, and the
ECO stage once more on the extracted routed database, where the routed
figure is judged against the window (design specification, section
6.5.5; `runs/capture_offset_2.0.rst`).

On the candidate, whole sign-off runs with `--record` gave SIGNOFF PASS
for all four configurations: `rfd_decode` (29 checks), `rfd_decode_1200`
(29), `rfd_top` (30) and `rfd_top_1200` (30) (`runs/signoff_2.0.txt`).
These are runs of the main build, not the release run. Open items of
the candidate are listed under Closed and open, and the two own targets
that it misses stand in `signoff/pending`.

The table below gives the targets with release 1.2's figures and those of
the 2.0 candidate at each grade. The 1.2 figures are those of its release
(`runs/signoff_1.2.txt`, `runs/clock_hold_1.2.rst`); the candidate's come
from the whole runs named above on the layouts of commit `dde694c` (top
DEF `64843c4f...`, partition DEF `10a60f21...`), `make clock-table`
(`runs/clock_hold_2.0.txt`) and the project's checks.

| Target | Specification | Release 1.2 | 2.0 candidate, 1.0667 GHz | 2.0 candidate, 1.2 GHz | Source |
|---|---|---|---|---|---|
| Setup, partition | SS, 5% OCV, 28 ps uncertainty | +43.1 ps | +68.2 ps | +26.0 ps | whole runs |
| Hold, partition | SS and FF, 8 ps | +13.3 ps at FF | +12.6 ps at FF | +12.6 ps at FF | whole runs |
| Setup, top | as above | +35.2 ps | +109.6 ps | +5.5 ps (MC request inputs; `rst_n` +5.9 ps) | whole runs |
| Hold, top | as above | +4.6 ps at FF | +4.3 ps at FF (MC request inputs); by port group in `runs/hold_ports_2.0.txt` | as at 1.0667 GHz | whole runs |
| Power at TT, workload | (2.0 goal at 1.0667 GHz: within 5% of 1.2) | 32.52 mW a partition, 186.88 mW in all | 32.18 mW, 185.52 mW | 36.14 mW a partition, 208.39 mW in all (SRAMs at 6.75 mW) | whole runs |
| Flat timing | flat slack at or above budgeted, SS and FF, both modes | passes | fails: 6 partition inputs 0.1 to 0.5 ps under their budgeted hold at FF (`signoff/pending`) | the same 6 holds; every setup passes, `ret_valid` +112.0 ps flat against +66.2 ps budgeted | `make flat-timing-grades`, `runs/flat_timing_2.0_*` |
| Hold cells in the chip | (goal: at most 5,865) | 4,627 (4 x 733 + 1,695) | 4,269 (4 x 781 + 1,145) | the same layout | `make clock-table` |
| Clock insertion at SS, means | (goal: 260 ps, 420 ps) | 220.0 ps, 344.3 ps | 214.6 ps, 352.2 ps | the same | `make clock-table` |
| Register skew at SS | (goal: 37.7 ps, 33.5 ps) | 30.1 ps, 24.6 ps | 32.6 ps, 32.7 ps (FF 23.9, 19.7) | the same | `make clock-table` |
| Partition clock pins | (goal: balance +/- 5 ps at SS, 10 ps at FF) | within 1.8 ps, 5.4 ps | west within 0.8 ps, east 5.8 and 10.7 ps ahead at SS (`signoff/pending`); within 8.5 ps at FF | the same | `make clock-table` |
| Capture register offset (`fab_rsp_data`, `fab_rsp_tag`) | (goal: 12 to 35 ps ahead at SS, 5 to 25 ps at FF) | 22.6 to 28.0 ps, 6.1 to 10.9 ps | 22.3 to 26.1 ps at SS, 13.6 to 17.7 ps at FF | the same | `make clock-table` |
| Sustained throughput | at least 19.4 samples a cycle for 64-aligned windows of at least eight segments, where the lanes set the rate | 20.01 | 20.01 | 20.01 (23.3 Gsamples/s at least) | bench, test=workload |
| Latency | at most 83 cycles (windows of one row; a taller window adds the wait for its own earlier segments) | 79 | 79 | 79 | bench, test=latency |
| Size | about 115,000 cells, 16 SRAMs | 113,023 routed | 4 x 14,183 + 55,686 = 112,418 routed | the same | `make clock-table` |
| Outline, pins | 2:1, pins unchanged | 447.12 x 223.56 um | the same, 765 signal pins identical to 1.2 (floorplan DEF `dfbe0851...` unchanged) | the same | `runs/top_pins_1.2_2.0.txt` |
| SLVT share | at most 28% per level | 10.1%, 3.9% | 11.2%, 12.1% | the same | `make check-targets` |
| Static IR drop | 0.3% partition + 1.7% top per rail | sums 1.606% / 1.222% | partition 0.231% / 0.243%, top 1.362% / 0.989% | partition 0.259% / 0.273%, top 1.530% / 1.111% | whole runs, `make check-targets` |
| Coverage | 99.8% lines, 99.6% branches at the top | 99.86%, 99.68% | 99.86%, 99.68% | the same RTL | top whole run |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | the same RTL | top whole run |
| Scan, four-state, reset paths, idle cells | own checks | pass | pass (top chains 7 x 1,610, 1,607) | the same layout | `make check-scan`, `check-xprop`, `check-reset-paths`, `check-loads` |

Release 1.2 was a new implementation of the 1.1 function at both levels
with shorter clock trees, far less hold padding and partition port budgets
that carry the derates of the flat path; its plan, reviews and trials are
in `runs/clock_hold_1.1.rst`, `runs/clock_trials_1.2.rst` and
`runs/clock_hold_1.2.rst`. `rtl/` holds the 1.0 RTL with the 1.1 reset
change folded in and the 2.0 ready register; `tb/` is the locked bench.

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
| 1.2 | `v1.2` (`653695d`) | `make signoff SIGNOFF_FLAGS=--release && make handoff HANDOFF_RELEASE=1` | `8ab20689f9c343de528d688d6c3cf4bf2f91f2fe09caedf2642e539f640e90f6` (`runs/rfd_top_1.2.gds.gz.sha256`) | `runs/release_1.2.txt`, clean clone of `653695d`, 3,708 s |

Both streams were rebuilt byte-identical once more in a clean clone of
commit `6e9f865`, with the corrected bench (`runs/make_signoff_bench.txt`).
The 1.2 clone's streams are byte-identical to those of the main build.

## Closed and open

Closed: the specification, interface and review table (findings DR-1 to
DR-17, R2-1, R2-2, R2-3, R2-6, the reset review R11-1 to R11-7, R3-1,
R3-2, the request port review R4-1 to R4-11, the clock and budget plan
review R5-1 to R5-8, the clock amendment review R6-1 to R6-6 and the
1.2 GHz grade review R7-1 to R7-9); the protocol models; the full RTL at
LANES = 5;
the self-checking bench, which prints the same lines in both simulators
and checks the request bounds of the interface specification in every
run, with coverage and mutation checks in CI and the partition's four
mutation survivors proved unreachable (`formal/`, `doc/checks.rst`,
section 5); constraints of both levels and modes; the flow of both levels
to routed GDS with the partition's four copies merged and the top's ECO
stage; releases 1.0, 1.1 and 1.2, kept as tags; the fold of 1.1 into the
sources; the diagnosis of the 1.1 layouts (`runs/clock_hold_1.1.rst`); the
1.2 clock trees, taps and partition budgets, signed off in whole runs of
both levels, with flat timing judging every port against its budget and
`make check-loads` finding no idle cell; the top's outline, pins, layers
and positions unchanged from 1.1 (`runs/top_pins_1.1_1.2.txt`); the
partition's views committed under `views/` and compared at every
sign-off; the hand-off targets (`doc/handoff.rst`), integration notes
(`doc/integration.rst`), release notes (`doc/release_notes.rst`) and the
size account (`doc/specification.rst`, section 8.9).

Open:

- release 2.0 is a candidate. The release run at both
  grades (`make signoff SIGNOFF_FLAGS=--release` in a clean clone), DRC
  draws of both streams with `--seed` 1 to 4, `make handoff` with an SDC
  for each grade, and the 2.0 release, hand-off and integration notes
  (the chip's clock arrival and partition budgets at each grade) are not
  done, and there is no `v2.0` tag.
- flat timing fails at both grades on hold alone: six partition inputs
  keep a positive flat hold slack 0.1 to 0.5 ps under their budgeted hold
  slack at FF (`signoff/pending`, `runs/flat_timing_2.0_*`). No fix has
  been tried.
- the east partitions' clock pins come 5.8 and 10.7 ps ahead of the
  balance at SS against 5 ps, after three attempts
  (`runs/grade_1200_layouts.rst`, `signoff/pending`).
- the top's worst hold at FF is +4.3 ps on `mc_req_data`, with the fabric
  and configuration inputs at +5.7 and +7.7 ps (`runs/hold_ports_2.0.txt`);
  the MC request inputs keep +5.5 ps of setup at SS at 1.2 GHz.
- the DRC deck of each sign-off samples windows; the release 1.2 streams
  were covered in 425 of the top's 1,035 windows and 71 of the
  partition's 143 (`runs/drc_draws_rfd_top.txt`,
  `runs/drc_draws_rfd_decode.txt`), and no stream has been checked whole.
- the six buffers and inverters of the old reset tree stay in the 1.1
  layout, which remains as released.
- the bench cannot see the room in the request front end, so a start later
  than section 4.2 of the interface specification allows is caught only by
  the stall limit and the cycles in which a ready bit must be high; the
  span of section 5.3 in which old or new base values may apply is never
  reached; and the protocol models start a request only while no other is
  issuing (`doc/checks.rst`, section 3.1; `doc/protocol.rst`, section 6).
- every SRAM figure rests on typical-only models, and the power and drop
  at 1.2 GHz take each SRAM at the specification's 6.75 mW.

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
On a clean clone of commit `6669227`, with an empty build folder and
HOME, it passed its 11 steps in 993 s (17 min).

Other targets: `make signoff` (both levels to GDS with the top's ECO
stage, the sign-off command on both levels at both grades, then the
project's own checks: `bench`, `check-scan`, `check-xprop`,
`check-targets`, `flat-timing-grades` (flat timing at each grade), both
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
