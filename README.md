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

![placed top level](runs/rfd_top_small.png)

## Status

The design is not signed off. The partition `rfd_decode` gives SIGNOFF
PASS on its own; the top `rfd_top` gives SIGNOFF FAIL and stays open.
RTL freeze is declared at commit `5f3728f`; from there an RTL change needs
a reason from a report, a review or a failing test. The outlines are fixed
at 122.958 x 105.840 um for `rfd_decode` and 447.12 x 223.56 um for
`rfd_top`. LANES = 5.

Figures come from the whole sign-off runs named in the last column, whose
report excerpts are in `runs/signoff_rfd_decode.txt` and
`runs/signoff_rfd_top.txt`; bench figures from commit `5f3728f`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, partition | 0.9374 ns at SS, 5% OCV, 28 ps | +30.4 ps (SIGNOFF PASS) | partition whole run, layout of commit `5f3728f` |
| Hold, partition | SS and FF, 8 ps | +9.8 ps | same run |
| Setup, top | as above | -6.5 ps on 43 MC request inputs (open) | top whole run, commit `7991939` |
| Hold, top | as above | +10.5 ps at FF | same run |
| Sustained throughput | at least 15.5 samples a cycle | 19.99 (peak 4 x LANES = 20) | bench, test=workload |
| Latency | at most 83 cycles | 79 | bench, test=latency |
| Size | about 115,000 cells as placed | 4 x 18,940 + 64,647 = 140,407 placed cells without taps or fill, hold and repair buffers included; 4 x 11,723 + 40,256 = 87,148 at synthesis | whole runs |
| Macros | 16 | 16 (3 per partition, 4 at the top) | |
| Outline | 2:1, long edges north and south | 447.12 x 223.56 um | top floorplan |
| Partition start utilization | 52% | 52% by construction | floorplan step |
| Channels | at most 12 um | 11.856 um | top floorplan |
| Layers | M1-M5 partition, M1-M7 top, M8/M9 power | held by the routing check of both runs | whole runs |
| SLVT share | at most 28% per level | 3.3% partition, 3.7% top (placed) | `make check-targets` |
| Static IR drop | at most 2% per rail (0.3% + 1.7%) | partition 0.277% / 0.281% (run of `145636d`), top 1.55% / 1.22% (VDD / VSS) | whole runs |
| Coverage | 90% lines and branches | 99.9% lines, 99.7% branches | top whole run |
| Mutants | 26 of 30, 14 of 20 in control | 100% at the top; four equivalent survivors in the partition (doc/checks.rst) | CI |

## Closed and open

Closed: the specification, interface and review table; the protocol
models; the full RTL at LANES = 5; the self-checking bench with twelve runs,
coverage and mutation checks in CI; constraints of both levels and modes;
the flow of both levels to routed GDS, with the partition's four copies
merged; the scan shift simulation, the four-state check, the layout target
check and flat timing, each seen to refuse a bad input.

Open, each with its figure in `signoff/pending`:

- top setup at SS, -6.5 ps on the MC request capture inputs, where hold
  buffers for FF cost setup at SS;
- top DRC, 8 M4 spacing markers at a pin face of reconstruction bank 1
  inside `u_decode1`;
- top gate-level runs failed on partition RTL assertions from random start
  states; the assertions were removed at `5f3728f` and the check has not
  run again;
- the top's check of levels, which needs the partition's whole run on the
  same stream, and the top's record;
- the partition passes on its latest layout, whose ports the flow now
  buffers (`runs/signoff_rfd_decode.txt`), but the top was routed and
  merged against the route before it, so the top must be laid out again on
  the partition's signed-off views and stream.

Flat timing of the top with the partition it was routed against passes at
SS and FF on every boundary path of the four copies; the worst setup is
`ret_valid` at +16.0 ps at SS, 170.7 ps under its budgeted slack
(`runs/flat_timing_slow.txt`, `runs/flat_timing_fast.txt`). An earlier run
against a partition re-routed after the top's tree read -69 ps there.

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

Other targets: `make signoff` (both levels to GDS, the sign-off command on
each, then the project's own checks: `check-scan`, `check-xprop`,
`check-targets`, `flat-timing`), `make gds-rfd_top`, `make pictures`, `make model` (protocol models, outside CI, needs the
Debian package rumur), `make -f tools/sim.mk bench` (the twelve bench runs
in the simulator). Every run of the flow uses four threads.

## Tools

The project needs the installed sign-off command `signoff` (1.6d); only
its SIGNOFF PASS signs a level off. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed
in [tools/README.rst](tools/README.rst); everything that names them lives
in `tools/`. Pictures use OpenROAD, the protocol models Rumur. The ASAP7
platform is used in place from `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `sim/` | the project's own models of both SRAM macros and of the clock-gate cell |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | Python reference model and the golden-vector generator |
| `murphi/` | protocol and staging-pipeline models (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout's Tcl scripts, one per stage, and settings by level |
| `tools/` | tool-specific make include, synthesis script, equivalence job |
| `scripts/` | floorplan check and picture script |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, floorplan, partition budgets, protocol models, design review |
| `runs/` | table of runs, run records, layout pictures |
