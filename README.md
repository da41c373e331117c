# Sousse-ARD

Sousse-ARD is the attention rescoring beam decoder of a smart-speaker speech recognition SoC. Each time software
starts it, the block runs one step of a joint CTC and attention beam search for four beams: four INT8 lanes run a
one-layer transformer decoder for their beams, a shared softmax, requantize and top-k unit turn the lane results into
sixteen candidates for the CTC prefix scorer, and the scored candidates are merged into four survivors. It is a flat
ASAP7 block at 1.06 GHz with eight SRAM macros, taken from RTL to layout with the project's own Yosys and OpenROAD Tcl
driven by make.

![Routed design, one colour per unit: lanes 0 to 3 at the corners beside their cache macros (grey), the shared units in the middle band, clock and repair buffers light grey](runs/routed.png)

The picture is drawn by `scripts/layout_picture.py` from the final DEF of run 22 (`runs/22-leaf-split.rst`).

## Status

**The block is not signed off.** Run 22 (`runs/22-leaf-split.rst`) is one `make signoff SIGNOFF_ARGS=--record` from
an empty build folder in a fresh clone: 2 hours 38 minutes of flow and 52 minutes of sign-off command. The clone was
moved from `956366b` to `78924dd` during the scan stage, before the routing stage read its script, so the run is that
of `78924dd`. It is the first build whose routing stage splits each clock leaf that its global route lays as a chain.
Setup at SS (+17.2 ps), hold at FF (+0.4 ps), the clock-pin slew (48.28 ps at TT against 60 ps; run 21: 65.39 ps),
the port registers' spread (32.7 ps against 47.15 ps), `clocks`, `rtl` and 25 checks in all pass, and so do the
project's clock report (345.3 ps and 72.2 ps at SS after routing) and the clock-wire comparison (931 of 931 clock nets
kept from the router to the final views). The sign-off command ended `SIGNOFF FAIL` on two checks, each at a clock
net's wiring; both are in `signoff/pending` with their figures.

- `routing`: 2 corner-spacing faults on M3, each between a signal wire and a clock net's wire, left by the touch-up's
  route with the clock wiring held; the router read 0 markers. The cause is not found.
- `drc`: 1 V1 corner marker. Its cause is found: the router put a `VIA12` on the M1 part of an ICGx6p67DC's clock pin,
  20.6 nm corner to corner from the cell's own V1 in that pin, under the deck's 23 nm, a rule that the router does not
  hold. Run 21's marker was the same case. The fix is not in the flow yet.

With those two rows, a whole `signoff run signoff/sousse_ard.toml` on run 22's build ends `SIGNOFF OPEN` (26 passed,
open `routing` and `drc`). Every project check passes on run 22's build (`make -k checks`, run again after the clone's moved script
made the first one start the routing stage over; see the record), and `make handoff` on it passes its read-back.

Release 1.0 (run 16, below) is unchanged.

## Targets and results

Every figure names the run that made it. Run 22 is one `make signoff SIGNOFF_ARGS=--record` from an empty build
(`runs/22-leaf-split.rst`), as are run 21 (`runs/21-clean-run.rst`) and run 19 (`runs/19-clean-run.rst`); run 18
is the first build with the designed clock tree (`runs/18-designed-tree-flow.rst`); run 16 is release 1.0's build
from an empty folder (`runs/16-release-build.rst`); run 17 is the clock budget and the trials of the tree
(`runs/17-designed-tree.rst`).
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup WNS >= 0 | met: +17.2 ps (sign-off, extracted; worst path in lane 1's write packer); run 21: +15.5 ps | 22 |
| Hold at FF | WNS >= 0 | met: +0.4 ps, both modes (sign-off; a scan input port to its first register; the swap stage read +4.5 ps); 10,290 hold buffers (7,186 after the tree, 375 at global route, 2,729 in the touch-up; run 21: 10,419) | 22 |
| Clock insertion and skew | at most 350 ps and 80 ps at SS, TT and FF | met: 345.3 ps and 72.2 ps at SS after routing, 300.2 ps and 67.5 ps at TT, 281.3 ps and 69.0 ps at FF; 335.1 ps and 64.0 ps at SS after the tree (run 16: 403.4 ps and 110.5 ps at SS) | 22 |
| Port registers' spread | within 5% of the period (47.15 ps) of the mean | 32.7 ps (sign-off, functional mode, worst corner) | 22 |
| Slew and capacitance | 320 ps (Liberty and SDC); clock pins 60 ps at TT (sign-off) | met: 0 pins over (`electrical`); clock-pin slew 48.28 ps at TT (run 21: 65.39 ps on 8 pins) | 22 |
| Step cycles x multipliers per lane | at most 416,000 | 58,054 x 6 = 348,324; 43,256 at M = 8, 31,183 at M = 12 | 22; M = 8 and 12 by `scripts/bench_lane_mults.sh` (run 16) |
| Beam merge | at most 9 cycles | 8 cycles | 22 |
| Cell count | about 49,000 first estimated, corrected at freeze to 94,361 | 94,463 synthesized standard cells and 8 macros (+0.1% from the corrected plan, +92.8% from the first estimate; the sign-off command counts 94,455) | 22 |
| Outline | 53% starting utilization, aspect at most 1.3 | die 236.736 x 265.680 um (62,896 um2), core aspect 1.125; utilization 53.17% at the floorplan, 59.04% at sign-off (run 21: 59.05%) | 22 |
| SLVT share | at most 32% of cells | 2.16% of cells (project check on the swap stage's database) | 22 |
| Routing on M1 to M7 | no overflow, no DRC marker | not met: 0 overflow, 0 router markers in the flow, 0 antenna violations, but the sign-off's routing check reads 2 corner-spacing faults on M3 against clock wires and its DRC 1 V1 corner marker at a clock gate's pin (run 21: 104 and 9; run 19: all passing) | 22 |
| Register placement after routing | at most 0.27 um from its site | sign-off placement passes; project check: worst 0.108 um | 22 |
| IR drop | at most 3% | 2.48% (17.4 mV; macro power an estimate) | 22 |
| Power | reported | 95.6 mW (an estimate: the macros' power rests on their typical-only views) | 22 |
| LVS, equivalence, crossings, `rtl` | met | pass; `rtl` rests 1 of 55,257 compare points (`u_seq.offset[0]`) on random cycles | 22 |
| Bench, coverage, mutants, gate-level simulation | every run passes; coverage and mutant bars | pass: bench 11 of 11, coverage 3 of 3 (99.7% of lines, 99.2% of branches), mutants 27 of 30 and 17 of 20, gate-level simulation 14 of 14 | 22 |

## Using it

You need the tools of this machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module and the
sign-off command `signoff`, which is the project's sign-off and is required. Only `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command, run by CI: the lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, early sign-off, and the bad inputs of the utilization, cell-count, reset, scan, clock-wire and clock-stage checks and of the touch-up's SPEF filter and clock patch reader |
| `signoff run signoff/sousse_ard.toml --only lock,design,bench` | the bench on the RTL (7 runs, about 90 s) |
| `make place` | synthesis, floorplan, power grid, scripted registers, global placement, repair, placed timing |
| `make signoff` | everything from a clean checkout to GDS (scan, clock tree, routing, touch-up, swap stage, views), then the sign-off command and after it the project's checks (run 22: 2 hours 38 minutes of flow, 52 minutes of sign-off command, on 6 threads) |
| `make signoff ECO=1` | the same with the timing ECO on the routed database, which routes every signal net again (the default in runs 10 to 17) |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing the run's figures to `runs/signoff.csv` |
| `make handoff` | the hand-off views for chip integration in `build/handoff`: routed GDS, LEF abstract, netlist, SDC of each mode, SPEF, Liberty at SS and FF, register placement report, and their read-back under an SoC-side top with every port timed (`doc/integration.rst`) |
| `make clock-stages` | the clock stage delays at SS, TT and FF behind the clock budget (`doc/specification.rst`, Clock tree) |
| `make check-clock-wires` | the clock nets' wiring of each routed stage compared with the router's |
| `make checks`, `make checks-bad` | the project's own checks on the built design, and each one on its recorded bad input |
| `python3 model/ard_model.py --case tests/cases/workload` | the reference model against a vector case |
| `python3 model/gen_cases.py`, `python3 model/gen_rtl_tables.py` | regenerate the vectors and the ROM modules |

The documents are in `doc/`: the specification, the interface (ports, registers, protocols and concurrent
requests), the integration notes and the design review. Run records are in `runs/`.

## Releases

Release 1.0 is the commit that adds this section. Its flow inputs equal those of `0b19e5f`, and run 16
built it from an empty folder and ended `SIGNOFF OPEN` (23 checks passed; bench, coverage, mutants and gate-level
simulation open on the START case); `make handoff` then built every view and its read-back passed
(`runs/16-release-build.rst`). `signoff run signoff/sousse_ard.toml --release` on the same build ended
`SIGNOFF FAIL` (24 passed, `record` among them with its 20 figures equal to run 16's; failed: bench, with coverage and mutants unable to run and gate-level simulation failing on the same START case). Open in release 1.0, each in `signoff/pending` with its figure:

- the START case of the bench (`doc/interface.rst`, Concurrent requests), and with it coverage, mutants and gate-level
  simulation;
- the clock insertion and skew at SS (403.4 ps and 110.5 ps after routing, 89.4 ps of skew at TT);
- the clock wiring, rewritten after routing by the ECO and the touch-up.

## Known tool issues

- The sign-off command's `rtl` check has given two verdicts on one build. On run 15's build it failed (outputs
  `axi_arlen[0]` to `[2]` and 2,466 registers' next states reported as different, with notes of 351 RTL and 79
  netlist registers without a partner) while a release build's detailed route shared the machine, and passed with
  the same inputs when the command ran alone; run 11 showed the same. The check's own hashes of its 36 inputs were
  equal in the two runs. In the failing run, the folder of its second read of the RTL (`rtl/read_slang-optimised`),
  the step that pairs merged, recoded and constant registers, was last changed 130 s after that read began instead
  of about 15 s, and its log was written again and left empty; the final comparison then treated those registers as
  unpartnered. Run 18's build failed it in the sign-off and again alone. Every register left without a partner there
  was one that synthesis had removed, moved or merged: constant ARLEN bits, product bits that are never read, a
  table index that synthesis moved to the table's output, and a duplicate of a lane's valid flop. With the RTL
  holding those registers as synthesis builds them (`runs/19-clean-run.rst`), run 19's sign-off passed `rtl` with
  all but one compare point proved. A sign-off run is still made with nothing else on the machine, and a failing
  `rtl` with notes of unpartnered registers is run again alone with `--only rtl --out` a folder of its own, both
  results recorded.
- Verilator returns 0 for a whole part-select whose start is negative (verilator/verilator issue 1027). Yosys writes a
  variable part-select that way, so the RTL as Yosys reads it failed the mutant flow. The lane's write packer uses
  shifts instead, which was proved equal by a SAT miter.
- OpenROAD's `write_abstract_lef -bloat_occupied_layers` (26Q2) writes one obstruction over the whole die on every
  layer, covering all 648 pin shapes. The hand-off abstract (`flow/handoff_lef.tcl`) cuts each pin, grown by one
  track pitch, out of the obstructions.
- The kit's extraction rules hold one RC corner and the installed OpenRCX has no derived corners, so the slow and fast
  SPEF files carry the same extraction, as the sign-off command's own do.

## Known weaknesses

- The timing margins are thin: setup +17.2 ps at SS and hold +0.4 ps at FF at sign-off (run 22), where the swap
  stage read +4.5 ps at FF on its own extraction; the 4.1 ps between them, on a scan input port's path to its first
  register, was not traced. The routing stage derates the late delay of nets with five loads or more for its setup
  repair, by what routing added to such nets in run 19 (`runs/20-leaf-slew.rst`); the derates rest on one build's
  routing. Hold moves after routing (-13.3 ps at FF on run 22's extraction), and the touch-up closes it with about
  2,700 buffers.
- The leaf split (`flow/route.tcl`) splits each leaf over 56 ps at SS on the global route. The limit rests on one
  build's ratio of routed slew at TT to that figure (at most 0.99 over run 21's 15 slowest leaves). The split clocks
  the moved registers a little earlier: run 22's routed extraction read +4.7 ps at SS before the touch-up, against
  +21.1 ps in run 21, and the touch-up's reroute brought it to +17.2 ps. Leaves of 8 lane copies spread over 80 um
  stay the slowest (49.6 ps at TT routed).
- The clock insertion at SS has 4.7 ps of margin after routing (345.3 ps, run 22), and the skew 7.8 ps (72.2 ps).
- Two router-rule faults and one DRC marker stand at clock wiring in run 22 (`signoff/pending`). The M3
  corner-spacing faults lie between signal wires routed by the touch-up and clock wires it held; the touch-up's own
  route reports 0 markers with the clock nets held, and the cause is not found. A rule check of the whole design by
  the router (`drt::check_drc`), read once on run 21's trial database, gave 646 markers where the route and the
  sign-off gave 0 and 1, so it is no gate as it stands. The V1 marker is a router via beside an ICGx6p67DC's own pin
  cut (cause in the record); the flow does not yet keep the router off those M1 pin parts. The touch-up's pin test
  for cells under a clock wire is geometric, not the router's access points.
- The hold buffers did not fall with the skew: 10,290 in run 22 (10,419 in run 21) against 8,753 in run 16. On the
  tree before its repair, 1,645 scan-chain SI pins and 746 SRAM input pins were under the 5 ps margin at FF (run
  18); the macros are clocked 7.5 to 55.4 ps before the register mean at SS after routing (run 22), where run 16's
  tree clocked them up to 85 ps before it.
- `duplicates` finds two pairs in the leaf split of `flow/route.tcl`: its point centre repeats `centroid` of
  `flow/cts.tcl`, and its cut across the longer side has the shape of `split_loads` in `flow/touchup.tcl`. They are
  left as run 22 ran them; a shared file for the three stages would change the scripts that the run recorded.
- `report_clock_latency` stops with `invalid command name "1f"` once the tree script's procedures are defined; the
  tree's script reports its own arrivals instead, and the cause was not found.
- The repair's own log counts fewer hold buffers than the stage adds (run 12: 329 against 1,918 `BUFx2` cells named
  `hold*`). In a stored copy of OpenROAD's `src/rsz/src/RepairHold.cc` (`repairEndHold`), a hold buffer that is
  taken back sets the count to zero, so `RSZ-0032` counts only the buffers after the last one taken back; that
  copy's version was not matched against the installed 26Q2 build. The stages' own counts are differences in cells.
- With `ECO=1`, the ECO's cell counts include the filler cells, which it takes out after its snapshot and puts back at the end
  (`eco.txt`: 785,898 cells removed and -239 added, for 163 cells new, resized or moved).
- The fitted wire RC rests on one routed database (run 09's), with little wire mainly on M2 (60 nets).
- Six mutant survivors have no port-level test (run 19's sign-off passed the bars at 27 of 30 and 17 of 20, the
  survivors numbered 8, 18, 27, 101, 103 and 105; the seventh, a weight-buffer half flagged full only
  after the next half, is caught since commit `80a9371` by the held weight beats of `axi_faults` step 4). A held valid bit of a top-4 list is set before it is ever read, because every beam inserts all 1,024 scores.
  The core's request arming after reset differs only if a request is still high when the core leaves reset, which the
  minimum reset length prevents. The weight buffer's flush on abort is repeated by START in the cycle the step begins.
  The reset values of two lane valid bits are overwritten by the first element of every row. A rotation register in
  top-k holds a stale value that the next rotation overwrites; this last one was not analysed in full.
- The hand-off abstract's pin access was not tried in a parent design's detailed route, and the Liberty models leave
  out power and the shift mode (`doc/integration.rst`).
