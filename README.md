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

Figures below come from commit `0029992` (layout, runs/runs.csv) and
commit `d1524e9` (bench), at LANES = 5. Layout figures are at placement,
SS corner, with scan flops, clock gates, 5% OCV (10% on the SRAMs) and
28 ps uncertainty, but ideal clocks and placement parasitics: no level is
routed or signed off yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, partition | 0.9374 ns at SS | WNS +62.0 ps, TNS 0, placed | `rfd_decode` place run 6 |
| Clock, top | 0.9374 ns at SS | WNS +19.2 ps, TNS 0, placed | `rfd_top` place run 4 |
| Hold at SS and FF | 8 ps uncertainty | not judged: no clock tree yet | |
| Sustained throughput | at least 15.5 samples a cycle | 19.99 (peak 4 x LANES = 20) | bench, test=workload |
| Latency | at most 83 cycles | 79 | bench, test=latency |
| Size | about 115,000 cells as placed | 97,102 cells (4 x 13,082 + 44,774), 111,752 with taps | place runs above |
| Macros | 16 | 16 (3 per partition, 4 at the top) | |
| Outline | 2:1, long edges north and south | 447.12 x 223.56 um | `rfd_top` floorplan |
| Partition start utilization | 52% | 52% by construction, 53% placed | `rfd_decode` place run 6 |
| Channels | at most 12 um | 11.88 um | `rfd_top` floorplan |
| Layers | M1-M5 partition, M1-M7 top | set in the flow; not routed | |
| SLVT share | at most 28% per level | not yet measured at LANES = 5 | |
| Static IR drop | at most 2% per rail | not analysed | |
| Sign-off | SIGNOFF PASS at every level | early and function checks only (SIGNOFF PARTIAL) | CI |

## Closed and open

Closed: the specification and interface, the design review table, the
protocol models, the full RTL at LANES = 5, the self-checking bench with
twelve runs (mutation check passing on both levels, every top-level
survivor answered by a test), the constraints of both levels and modes,
and the flow of both levels through placement on designed floorplans,
with the partition's stitched netlist proved equal to its RTL.

Open: clock trees, routing, GDS and the whole sign-off at both levels;
flat timing across the levels; the scan shift and four-state simulations;
the target script for SLVT share and IR drop; coverage in CI; RTL freeze.
The decode partition's mutation check still reports survivors that need
better tests. The explicit hold of request issue while a configuration
write is on its way has no test that fails without it, because at this
RTL's timing the front end's own pipeline delay already covers it.

## Running

The test command, also run by CI, is

    bash .ci/run

It checks the lock, runs the reference model's self-test, runs the sign-off
command's design, bench and mutant checks on both levels, takes the
partition through global placement and scan stitching with the flow's log
gates and the equivalence proof, holds the placed partition to the
floorplan and scan targets (and shows that check refusing a bad
floorplan), synthesizes the top, and runs the sign-off command's early
constraint check on both levels. It ends with a line `N passed, N failed`.

Other targets: `make place-rfd_decode`, `make place-rfd_top`,
`make pictures`, `make model` (protocol models, outside CI, needs the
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
