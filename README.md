# Sousse-ARD

Sousse-ARD is the attention rescoring beam decoder of a smart-speaker speech recognition SoC. Each time software
starts it, the block runs one step of a joint CTC and attention beam search for four beams: four INT8 lanes run a
one-layer transformer decoder for their beams, a shared softmax, requantize and top-k unit turn the lane results into
sixteen candidates for the CTC prefix scorer, and the scored candidates are merged into four survivors. It is a flat
ASAP7 block at 1.06 GHz with eight SRAM macros, taken from RTL to layout with the project's own Yosys and OpenROAD Tcl
driven by make.

![Routed design, one colour per unit: lanes 0 to 3 at the corners beside their cache macros (grey), the shared units in the middle band, clock and repair buffers light grey](runs/routed.png)

The picture is drawn by `scripts/layout_picture.py` from the final DEF of run 23 (`runs/23-ctrl-edge.rst`).

## Status

**The block is not signed off.** Run 23 (`runs/23-ctrl-edge.rst`) is the first build of the RTL in which every
`CTRL` command acts on the edge that performs its write (`doc/interface.rst`, Concurrent requests): one `make final`
from an empty build folder in a fresh clone at `b66e26e` (3 hours 11 minutes of flow on 6 threads), then
`make handoff` (`HANDOFF PASS`) and `make signoff SIGNOFF_ARGS=--record`. The sign-off command ended
`SIGNOFF FAIL` with 24 checks passed, among them `slack` (setup +13.5 ps at SS, hold +1.5 ps at FF), `clocks`,
`bench` (11 of 11, with a step for each edge case of the commands), `rtl`, `equiv`, `crossings`, `lvs` and
`gatesim`. Three checks failed, each now a row in `signoff/pending`:

- `routing`: 14 router-rule faults on M3 and M4 (corner spacing, end-of-line spacing and keep-out), each between a
  signal wire and a clock leaf net's wire held by the touch-up, where the router read 0 markers. The cause is not
  found.
- `drc`: 1 M3 corner-to-corner marker, at one of those faults.
- `electrical`: 1 pin at 325.6 ps of slew at SS against 320 ps, at the far end of a 90 um net from a scan flop's QN.

Every project check passes on run 23's build (`make -k checks`: `project checks: pass`). The sign-off was not run
again with the new pending rows, so no whole run with them has shown `SIGNOFF OPEN`. Release 1.0 (run 16, below) is
unchanged.

## Targets and results

Every figure names the run that made it. Run 23 is one `make final` from an empty build, then `make handoff` and
`make signoff SIGNOFF_ARGS=--record` (`runs/23-ctrl-edge.rst`). Run 22 is one `make signoff SIGNOFF_ARGS=--record`
from an empty build (`runs/22-leaf-split.rst`), as are run 21 (`runs/21-clean-run.rst`) and run 19
(`runs/19-clean-run.rst`); run 18
is the first build with the designed clock tree (`runs/18-designed-tree-flow.rst`); run 16 is release 1.0's build
from an empty folder (`runs/16-release-build.rst`); run 17 is the clock budget and the trials of the tree
(`runs/17-designed-tree.rst`).
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup WNS >= 0 | met: +13.5 ps (sign-off, extracted; worst path in lane 0's write packer) | 23 |
| Hold at FF | WNS >= 0 | met: +1.5 ps, both modes (sign-off; a top-k list register's scan input; the swap stage read the same); 9,663 hold buffers (6,784 after the tree, 392 at global route, 2,487 in the touch-up) | 23 |
| Clock insertion and skew | at most 350 ps and 80 ps at SS, TT and FF | met: 336.7 ps and 67.0 ps at SS after routing, 290.4 ps and 61.9 ps at TT, 270.9 ps and 62.1 ps at FF (project clock report on the swap stage's database); 342.0 ps and 65.2 ps at SS after the tree (estimate) | 23 |
| Port registers' spread | within 5% of the period (47.15 ps) of the mean | 36.6 ps (sign-off, functional mode, worst corner) | 23 |
| Slew and capacitance | 320 ps (Liberty and SDC); clock pins 60 ps at TT (sign-off) | not met: 1 pin at 325.6 ps at SS (`_129450_/A2`, 90 um from its scan-flop driver); clock-pin slew 53.45 ps | 23 |
| Step cycles x multipliers per lane | at most 416,000 | 58,054 x 6 = 348,324; 43,256 at M = 8 and 31,183 at M = 12 on the RTL before the command repair | 23; M = 8 and 12 by `scripts/bench_lane_mults.sh` (run 16) |
| Beam merge | at most 9 cycles | 8 cycles | 23 |
| Cell count | about 49,000 first estimated, corrected at freeze to 94,361 | 94,468 synthesized standard cells and 8 macros (+0.1% from the corrected plan, +92.8% from the first estimate; the sign-off command counts 94,460) | 23 |
| Outline | 53% starting utilization, aspect at most 1.3 | die 236.736 x 265.680 um (62,896 um2), core aspect 1.125; utilization 53.16% at the floorplan, 59.00% at sign-off | 23 |
| SLVT share | at most 32% of cells | 1.55% of cells (project check on the swap stage's database) | 23 |
| Routing on M1 to M7 | no overflow, no DRC marker | not met: 0 overflow, 0 router markers in the flow, 0 antenna violations, but the sign-off's routing check reads 14 spacing faults on M3 and M4 between signal wires and clock leaf wires and its DRC 1 M3 corner marker | 23 |
| Register placement after routing | at most 0.27 um from its site | sign-off placement passes; project check (`make handoff`): worst 0.108 um | 23 |
| IR drop | at most 3% | 2.50% (17.5 mV; macro power an estimate) | 23 |
| Power | reported | 95.5 mW (an estimate: the macros' power rests on their typical-only views) | 23 |
| LVS, equivalence, crossings, `rtl` | met | pass (sign-off) | 23 |
| Bench, coverage, mutants, gate-level simulation | every run passes; coverage and mutant bars | pass: bench 11 of 11, coverage 3 of 3 (99.7% of lines, 99.2% of branches), mutants 28 of 30 and 17 of 20, gate-level simulation 14 of 14 | 23 |

## Using it

You need the tools of this machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module and the
sign-off command `signoff`, which is the project's sign-off and is required. Only `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command, run by CI: the lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, early sign-off, and the bad inputs of the utilization, cell-count, reset, scan, clock-wire and clock-stage checks and of the touch-up's SPEF filter and clock patch reader |
| `signoff run signoff/sousse_ard.toml --only lock,design,bench` | the bench on the RTL (7 runs, about 90 s) |
| `make place` | synthesis, floorplan, power grid, scripted registers, global placement, repair, placed timing |
| `make signoff` | everything from a clean checkout to GDS (scan, clock tree, routing, touch-up, swap stage, views), then the sign-off command and after it the project's checks (run 23: 3 hours 11 minutes of flow and about 80 minutes of sign-off command, on 6 threads) |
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

- The timing margins are thin: setup +13.5 ps at SS and hold +1.5 ps at FF at sign-off (run 23), equal to the swap
  stage's own reading. The routing stage derates the late delay of nets with five loads or more for its setup
  repair, by what routing added to such nets in run 19 (`runs/20-leaf-slew.rst`); the derates rest on one build's
  routing. Hold moves after routing, and the touch-up closes it with about 2,500 buffers.
- The leaf split (`flow/route.tcl`) splits each leaf over 56 ps at SS on the global route. The limit rests on one
  build's ratio of routed slew at TT to that figure (at most 0.99 over run 21's 15 slowest leaves). The split clocks
  the moved registers a little earlier, which costs setup before the touch-up (`runs/22-leaf-split.rst`). Leaves of
  8 lane copies spread over 80 um stay the slowest (49.6 ps at TT routed, run 22).
- The clock insertion at SS after routing is 13.3 ps under the specification's 350 ps, and the skew 13.0 ps under
  its 80 ps (run 23).
- Fourteen router-rule faults and one DRC marker stand at clock leaf wiring in run 23 (`signoff/pending`). Each
  lies between a signal wire routed by the touch-up and a clock wire it held; the touch-up's own route reports 0
  markers with the clock nets held, and the cause is not found. A rule check of the whole design by the router
  (`drt::check_drc`), read once on run 21's trial database, gave 646 markers where the route and the sign-off gave 0
  and 1, so it is no gate as it stands. The touch-up's pin test for cells under a clock wire is geometric, not the
  router's access points.
- One data pin at 325.6 ps of slew at SS (run 23): the net from `u_lane3.rx_copy_word[80]_reg` reaches a scan SI pin
  beside it and an AO21x1 90 um away. No stage of the flow buffers such a net once routed.
- The clock gates' CLK pins are reduced to their M2 bar for the router (`flow/clock_pin_lef.py`), so the router's
  view of those cells differs from the kit's LEF. Only one build has been routed with it.
- The hold buffers did not fall with the skew: 9,663 in run 23 against 8,753 in run 16. On the tree before its
  repair, 1,645 scan-chain SI pins and 746 SRAM input pins were under the 5 ps margin at FF (run 18); the macros are
  clocked 7.5 to 55.4 ps before the register mean at SS after routing (run 22), where run 16's tree clocked them up
  to 85 ps before it.
- `duplicates` finds two pairs in the leaf split of `flow/route.tcl`: its point centre repeats `centroid` of
  `flow/cts.tcl`, and its cut across the longer side has the shape of `split_loads` in `flow/touchup.tcl`. They are
  left as runs 22 and 23 ran them; a shared file for the three stages would change the scripts that the runs recorded.
- `report_clock_latency` stops with `invalid command name "1f"` once the tree script's procedures are defined; the
  tree's script reports its own arrivals instead, and the cause was not found.
- The repair's own log counts fewer hold buffers than the stage adds (run 12: 329 against 1,918 `BUFx2` cells named
  `hold*`). In a stored copy of OpenROAD's `src/rsz/src/RepairHold.cc` (`repairEndHold`), a hold buffer that is
  taken back sets the count to zero, so `RSZ-0032` counts only the buffers after the last one taken back; that
  copy's version was not matched against the installed 26Q2 build. The stages' own counts are differences in cells.
- With `ECO=1`, the ECO's cell counts include the filler cells, which it takes out after its snapshot and puts back at the end
  (`eco.txt`: 785,898 cells removed and -239 added, for 163 cells new, resized or moved).
- The fitted wire RC rests on one routed database (run 09's), with little wire mainly on M2 (60 nets).
- Mutant survivors without a port-level test (run 23's sign-off passed the bars at 28 of 30 and 17 of 20; the
  survivors are numbered 18, 27, 100, 102 and 105). The weight buffer's flush on abort (18, `wbuf_abort` stuck at 0)
  is repeated by START in the cycle the step begins. A rotation register in top-k (27, `prepare_delta`) holds a stale
  value that the next rotation overwrites; this one was not analysed in full. A held valid bit of a top-4 list (102)
  is set before it is ever read, because every beam inserts all 1,024 scores. The reset values of two lane valid
  bits (100 and 105) are overwritten by the first element of every row.
- The hand-off abstract's pin access was not tried in a parent design's detailed route, and the Liberty models leave
  out power and the shift mode (`doc/integration.rst`).
