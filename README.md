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

Release 2.0, a 1.2 GHz speed grade signed off together with the 1.0667
GHz grade on one layout of each level, is in progress, and main's layouts
are its candidate. Release 1.2 (tag `v1.2`) remains the signed-off
release, and the figures below are release 1.2's unless they are marked
as the candidate's. The new grade has sign-off configurations of its own,
`rfd_decode_1200` and `rfd_top_1200`, with the specification's 1.2 GHz
limits (period 0.8333 ns, each SRAM at 6.75 mW). Both grades read the same
constraint files, in which the period and the partition's port budgets
follow the grade that each configuration sets (`constraints/rfd_grade.sdc`).
The layouts are built for 1.2 GHz (`LAYOUT_GRADE`, 1200 by default); the
release 1.2 layouts rebuild from the tag. The diagnosis of the release 1.2
layouts at 1.2 GHz is `runs/grade_1200_diagnosis.rst`, and the plan of the
grade, reviewed before the RTL changed (`doc/design_review.rst`, section
2.7), is section 11 of the design specification and section 4 of the
partition budget document. No whole sign-off run of the candidate has
been made yet.

Main builds release 1.2, a new implementation of the 1.1 function at both
levels with shorter clock trees, far less hold padding and partition port
budgets that carry the derates of the flat path. In whole runs with
`--record`, `rfd_decode` gave SIGNOFF PASS with 29 checks (commit
`5a29ff5`, its layout unchanged since) and `rfd_top` with 30 checks on
the layout of commit `e4609a8` (`runs/signoff_1.2.txt`). Every own target
of release 1.2 is met on those layouts (table below). Release 1.2 is
tagged `v1.2` on commit `653695d`: `make signoff SIGNOFF_FLAGS=--release`
passed there in a clean clone with an empty build folder and HOME in
3,708 s (`runs/release_1.2.txt`), and `make handoff HANDOFF_RELEASE=1` in
the same clone wrote the stream whose SHA-256 is in the Releases table.

The 1.1 reset change is folded into the sources: `rtl/` is the 1.0 RTL
with the reset-port patch applied, and `tb/` is the corrected bench with
the 1.1 bench and four-state changes applied. `rfd_decode` and `rfd_top`
are built from them, so the ECO stage of release 1.1, its patches, its
constraints and its sign-off configuration have left main. The 1.1 port
budgets, with `rst_n` under the south edge's 610 ps, are the top's own.

Release 1.1's clock and hold figures were diagnosed first
(`runs/clock_hold_1.1.rst`). The plan of release 1.2 was written into the
design specification (section 6.5) and the partition budget document
(sections 1 and 3), reviewed before it was built (`doc/design_review.rst`,
section 2.5, findings R5-1 to R5-8), tried in layouts of both levels
(`runs/clock_trials_1.2.rst`) and built. The tree buffers and clock gates
are SLVT at both levels, each partition's clock pin has an entry buffer
sized to put the partition's registers on the top's, the SRAMs are tapped
by arrival, scan chains follow the tree depth first, and the partition's
outputs hold 45 ps past its mean on their own paths. The first layout of
the top missed two of the plan's own targets, its register skew and the
offset of the fabric response capture registers. The plan was amended
(the top's tree buffers sized to the register mean at SS and FF, the
capture registers' clock gate and the staging macros on taps chosen by
arrival), reviewed again (section 2.6, findings R6-1 to R6-6), and met both
after seven attempts (`runs/clock_trials_1.2.rst`, section 3). The
results against release 1.1 are in `runs/clock_hold_1.2.rst`:

- hold cells in the chip 4,627 (4 x 733 + 1,695) against 11,730;
- register insertion at SS 220.0 ps in the partition and 344.3 ps at the
  top, against 325.8 and 507.8 ps; register skew 30.1 and 24.6 ps at SS,
  against 37.7 and 33.5 ps;
- the fabric response capture registers 22.6 to 28.0 ps ahead of the mean
  at SS and 6.1 to 10.9 ps at FF, as planned;
- the top's clock at each partition pin within 1.8 ps of the balance of
  the two levels at SS and 5.4 ps at FF, against 8 to 11 ps off target in
  1.1;
- setup slack at SS +43.1 ps in the partition and +35.2 ps at the top,
  against +14.3 and +15.6 ps; hold at FF +13.3 and +4.6 ps;
- power 32.52 mW a partition and 186.88 mW in all, against 33.18 and
  191.03 mW, with the clock network and the hold padding lower at both
  levels;
- flat timing passes at SS and FF in both modes, and every partition
  port's flat slack reaches its budgeted slack, so the `ret_valid` budget
  row has left `signoff/pending`, which holds no row.

The table below gives the targets with the figures of release 1.1 and of
release 1.2. The 1.1 figures are those of its release (the partition
built with the flow of `730f2bd`, the 1.1 top by its ECO on the 1.0 top of
`3498de1`; make targets named `-eco` are those of its tag), the 1.2
figures those of the whole runs named above (`runs/signoff_1.2.txt`,
`runs/clock_hold_1.2.rst`).

| Target | Specification | Release 1.1 | Release 1.2 | Source of 1.2 |
|---|---|---|---|---|
| Setup, partition | 0.9374 ns at SS, 5% OCV, 28 ps uncertainty | +14.3 ps | +43.1 ps | partition whole run |
| Hold, partition | SS and FF, 8 ps | +12.7 ps | +13.3 ps at FF | same run |
| Setup, top | as above | +15.6 ps | +35.2 ps | top whole run |
| Hold, top | as above | +5.3 ps at FF | +4.6 ps at FF | same run |
| `rst_n` to outputs | no timing path, SS and FF, both modes | none | none; `rst_n` reaches `u_reset.stage1_n` alone | `make check-reset-paths` |
| Power | (SRAMs at 6 mW each, typical models) | 33.18 mW a partition, 191.03 mW in all at TT | 32.52 mW, 186.88 mW | whole runs |
| Flat timing, boundary paths of all four copies | setup and hold at SS and FF, flat slack at or above budgeted | passes; `ret_valid` 65.8 ps under its budget | passes, every bit at or above its budget; `ret_valid` setup +233.0 ps against +92.2 ps budgeted | `make flat-timing`, `runs/flat_timing_1.2_*.txt` |
| Hold cells in the chip | (release goal: at most 5,865) | 11,730 | 4,627 | `make clock-table` |
| Clock insertion at SS, means | (release goal: 260 ps partition, 420 ps top) | 325.8 ps, 507.8 ps | 220.0 ps, 344.3 ps | `make clock-table` |
| Register skew at SS | (release goal: no larger than 1.1's) | 37.7 ps, 33.5 ps | 30.1 ps, 24.6 ps | `make clock-table` |
| Capture register offset | (release goal: 12 to 35 ps ahead at SS, 5 to 25 ps at FF) | none | 22.6 to 28.0 ps, 6.1 to 10.9 ps | `make clock-table` |
| Top clock at the partition pins | (release goal: within 5 ps of the plan at SS, 10 ps at FF) | 208.0 to 210.8 ps against 200 ps | within 1.8 ps of the balance at SS, 5.4 ps at FF | `make clock-table` |
| Sustained throughput | at least 19.4 samples a cycle (4 x LANES = 20 peak) | 20.01 | 20.01 | bench, test=workload |
| Latency | at most 83 cycles | 79 | 79 | bench, test=latency |
| Size | about 115,000 cells as placed, 16 SRAMs | 4 x 15,707 + 57,714 = 120,542 routed | 4 x 14,422 + 55,335 = 113,023 routed, without taps and fill | `make clock-table` |
| Outline | 2:1, long edges north and south | 447.12 x 223.56 um | the same, and the same pins | top whole run, `runs/top_pins_1.1_1.2.txt` |
| Channels | at most 12 um | 11.856 um | 11.856 um | top floorplan |
| Layers | M1-M5 partition, M1-M7 top, M8/M9 power | held | held | whole runs |
| SLVT share | at most 28% per level | 7.7%, 6.8% | 10.1% partition, 3.9% top | `make check-targets` |
| Static IR drop | at most 2% per rail (0.3% partition + 1.7% top) | sums 1.634% / 1.227% | partition 0.230% / 0.242% (VDD / VSS), top 1.376% / 0.980%; sums 1.606% / 1.222% | whole runs |
| Coverage | 90% lines and branches | 99.9%, 99.7% | 99.86% lines, 99.68% branches | top whole run |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 at the top | 30 of 30 and 20 of 20 at the top; the partition as in 1.1 | whole runs |
| Scan shift, every chain | shift through at 100 MHz | 3 x 1,459, 7 x 1,610 + 1 x 1,603 | the same chains, passing | `make check-scan` |
| Four-state | no control output unknown after reset | passes | passes on RTL and on both routed netlists | `make check-xprop` |
| Idle cells | no buffer or logic cell without a load | six in the 1.1 top | none | `make check-loads` |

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
review R5-1 to R5-8 and the clock amendment review R6-1 to R6-6); the protocol models; the full RTL at LANES = 5;
the self-checking bench, which prints the same lines in both simulators
and checks the request bounds of the interface specification in every
run, with coverage and mutation checks in CI and the partition's four
mutation survivors proved unreachable (`formal/`, `doc/checks.rst`,
section 5); constraints of both levels and modes; the flow of both levels
to routed GDS with the partition's four copies merged and the top's ECO
stage; releases 1.0 and 1.1, kept as tags; the fold of 1.1 into the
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

- the top's hold at FF is +4.6 ps in sign-off, under release 1.1's +5.3 ps,
  on an input from `cfg_in_data` whose capture register takes no offset.
- the DRC deck of each sign-off samples windows. Five draws of each 1.2
  stream, the whole run's of the release run and four more with `--seed`
  1 to 4, covered 425 of the top's 1,035 windows and 71 of the partition's 143, with no judged
  marker in any (`runs/drc_draws_rfd_top.txt`,
  `runs/drc_draws_rfd_decode.txt`); neither stream has been checked whole.
- the six buffers and inverters of the old reset tree stay in the 1.1
  layout, which remains as released.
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
