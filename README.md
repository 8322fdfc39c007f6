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

Release 1.0 is commit `1c00916`, tagged `v1.0`. A clean clone of it rebuilt
both levels with `make signoff SIGNOFF_FLAGS=--release` in 131 minutes and
gave SIGNOFF PASS at both levels under the release bars, with every own
check passing (`runs/release_1.0.txt`); later commits add records and
documents only. Both levels give SIGNOFF PASS on their final
layouts: the partition `rfd_decode` with 30 checks and the top `rfd_top`
with 30 checks, the top merging exactly the partition stream that
the partition's passing run judged. Flat timing of both levels passes at SS
and FF on every boundary path of the four partition copies. One row of the
project's own budget comparison stays pending (`ret_valid`, below).

RTL freeze is at commit `5f3728f`; from there an RTL change needs a reason
from a report, a review or a failing test, and none has been made. The
outlines are fixed at 122.958 x 105.840 um for `rfd_decode` and
447.12 x 223.56 um for `rfd_top`. LANES = 5.

The figures below come from the whole sign-off runs of the final layouts:
the top built with the flow of commit `3498de1`, the partition with the
flow of `730f2bd`, whose stream every later flow commit rebuilds
byte-identical. Report excerpts are in `runs/signoff_rfd_decode.txt` and
`runs/signoff_rfd_top.txt`, the recorded figures in `runs/signoff.csv`, and
the release run from a clean clone in `runs/release_1.0.txt`. The
compressed top-level stream (`make handoff`) is 22,696,950 bytes with
SHA-256 `7864c4a7782508446dc5041022554b8cdc07a8aab022b91ec101c1441d9555af`
(`runs/rfd_top.gds.gz.sha256`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition | 0.9374 ns at SS, 5% OCV, 28 ps uncertainty | +14.3 ps | partition whole run |
| Hold, partition | SS and FF, 8 ps | +12.7 ps | same run |
| Setup, top | as above | +10.3 ps (`rst_n` to `mc_req_ready[0]`), +15.6 ps on the MC request inputs | top whole run |
| Hold, top | as above | +5.7 ps at FF (`mc_req_data[13]`) | same run |
| Power | (SRAMs at 6 mW each, typical models) | 33.2 mW a partition, 191.0 mW in all at TT | whole runs |
| Flat timing, boundary paths of all four copies | setup and hold at SS and FF | setup +67.5 ps (`ret_valid`), hold +100.9 ps at SS; setup +487.9 ps, hold +48.0 ps at FF; shift mode at least +85.5 ps | `make flat-timing`, `runs/flat_timing_*.txt` |
| Sustained throughput | at least 19.4 samples a cycle (4 x LANES = 20 peak) | 19.99 | bench, test=workload |
| Latency | at most 83 cycles | 79 | bench, test=latency |
| Size | about 115,000 cells as placed, 16 SRAMs | 4 x 15,707 + 57,714 = 120,542 routed cells without taps or fill (97,418 at placement, 86,796 at synthesis); 16 SRAMs, 3 per partition and 4 at the top | `doc/specification.rst`, section 8.9 |
| Outline | 2:1, long edges north and south | 447.12 x 223.56 um (goal passes) | top whole run |
| Channels | at most 12 um | 11.856 um | top floorplan |
| Layers | M1-M5 partition, M1-M7 top, M8/M9 power | held by the routing check of both runs | whole runs |
| SLVT share | at most 28% per level | 7.7% partition, 6.8% top (final layouts) | `scripts/check_targets.py --only slvt` |
| Static IR drop | at most 2% per rail (0.3% partition + 1.7% top) | partition 0.230% / 0.242% (VDD / VSS), top 1.404% / 0.986%; sums 1.634% / 1.228% | whole runs |
| Clock insertion at SS | targets in `doc/partition_budget.rst`, section 3 | partition 325.8 ps, top 507.8 ps (means) | `runs/clock_hold_after.txt` |
| Coverage | 90% lines and branches | 99.9% lines, 99.7% branches | top whole run |
| Mutants | 26 of 30, 14 of 20 in control | all killed at the top; partition survivors in `doc/checks.rst`, section 5 | whole runs |
| Scan shift, every chain | shift through at 100 MHz | 3 x 1,459 flops a partition, 7 x 1,610 + 1 x 1,603 at the top, on the routed netlists | `make check-scan` |
| Four-state | no control output unknown after reset | passes | `make check-xprop` |

## Closed and open

Closed: the specification, interface and review table (findings DR-1 to
DR-17 and R2-1, R2-2, R2-3, R2-6); the protocol models; the full RTL at
LANES = 5; the self-checking bench, with coverage and mutation checks in CI
and the partition's four mutation survivors proved unreachable
(`formal/`, `doc/checks.rst`, section 5); constraints of both levels and
modes; the flow of both levels to routed GDS with the partition's four
copies merged and the top's ECO stage; the clock trees of both levels
rebuilt to insertion targets (`runs/closure_clock.rst`); the M4 spacing
markers at reconstruction bank 1; the top's static drop, brought from
2.59% to 1.40% by strap pairs on M6 and M8 across each partition's middle
and a 6 um M9 pitch; setup at the MC request inputs, where the ECO stage
now trims and sets hold buffers on the routed database's own extraction
(`runs/rfd_top_closure.rst`); the partition's views committed under
`views/` and compared at every sign-off; the hand-off targets
(`doc/handoff.rst`), integration notes (`doc/integration.rst`), release
notes (`doc/release_notes.rst`) and the size account
(`doc/specification.rst`, section 8.9).

Open:

- the `ret_valid` output budget, which the flat path reads 65.8 ps under
  its budgeted slack, mostly through the OCV that an output budget leaves
  out (`doc/partition_budget.rst`, section 2; `signoff/pending`). The
  budgets stay as they are.
- the top's clock reaches the partition clock pins 8 to 11 ps later than
  the project's own target at SS (`doc/partition_budget.rst`, section 3.1);
  the top's registers meet theirs, and sign-off and flat timing pass.
- the DRC deck of each sign-off samples windows (207 of the top's 1,035),
  so neither stream has been checked whole; every SRAM figure rests on
  typical-only models.

## Running

The test command, also run by CI, is

    bash .ci/run

It checks the lock, runs the reference model's self-test, runs the sign-off
command's design, bench, coverage and mutant checks on both levels, takes the
partition through global placement and scan stitching with the flow's log
gates and the equivalence proof, holds the placed partition to the
floorplan and scan targets (and shows that check refusing a bad
floorplan), synthesizes the top, and runs the sign-off command's early
constraint check on both levels. It ends with a line `N passed, N failed`.

Other targets: `make signoff` (both levels to GDS with the top's ECO stage,
the sign-off command on each, then the project's own checks: `check-scan`,
`check-xprop`, `check-targets`, `flat-timing`; `SIGNOFF_FLAGS=--release`
applies the release bars), `make bump-sources` (the top's supply sources
for sign-off, from its grid), `make gds-rfd_top`,
`make clock-table` (insertion and hold buffers by class), `make handoff`
(hand-off views, `doc/handoff.rst`), `make model` (protocol models, outside
CI, needs the Debian package rumur), `make -f tools/sim.mk bench` (the bench
runs in the simulator). Every run of the flow uses four threads and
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
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `sim/` | the project's own models of both SRAM macros and of the clock-gate cell |
| `tb/` | self-checking top-level testbench, scan and four-state benches |
| `model/` | Python reference model and the golden-vector generator |
| `murphi/` | protocol and staging-pipeline models (`make model`) |
| `formal/` | equivalence runs of mutated against original partition RTL |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout's Tcl scripts, one per stage, the ECO stage, and settings by level |
| `tools/` | tool-specific make includes, synthesis script, hooks, equivalence job |
| `scripts/` | floorplan, target, scan, clock-table, flat-timing and hand-off scripts |
| `views/` | the partition's LEF and Liberty views, compared at every sign-off |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, floorplan, partition budgets, integration, hand-off, checks, protocol models, design review |
| `runs/` | table of runs, run records, sign-off excerpts, layout pictures |
