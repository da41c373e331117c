# Sousse-ARD

Sousse-ARD is the attention rescoring beam decoder of a smart-speaker speech recognition SoC. Each time software
starts it, the block runs one step of a joint CTC and attention beam search for four beams: four INT8 lanes run a
one-layer transformer decoder for their beams, a shared softmax, requantize and top-k unit turn the lane results into
sixteen candidates for the CTC prefix scorer, and the scored candidates are merged into four survivors. It is a flat
ASAP7 block at 1.06 GHz with eight SRAM macros, taken from RTL to layout with the project's own Yosys and OpenROAD Tcl
driven by make.

![Routed design, one colour per unit: lanes 0 to 3 at the corners beside their cache macros (grey), the shared units in the middle band, clock and repair buffers light grey](runs/routed.png)

The picture is drawn by `scripts/layout_picture.py` from the final DEF of run 21 (`runs/21-clean-run.rst`).

## Status

**The block is not signed off.** Run 21 (`runs/21-clean-run.rst`) is one `make signoff SIGNOFF_ARGS=--record` from
an empty build folder, in a fresh clone at `e24d44e` (3 hours 28 minutes: 2 hours 24 minutes of flow, 56 minutes of
sign-off command, 7 minutes of project checks). The flow ran alone; short probes ran beside the sign-off's last
checks. It is the first whole build with run 20's leaf slew rule, net derates and held clock wiring. Setup at SS
(+15.5 ps), hold at FF (+3.7 ps), the port registers' spread (32.1 ps against 47.15 ps), the `rtl` check and every
project check pass, the clock report (346.0 ps and 73.3 ps at SS after routing) and the clock-wire comparison (921
of 921 clock nets kept from the router to the final views) among them. The sign-off command ended `SIGNOFF FAIL` (24
passed) on two checks and left one open. What stays open is in `signoff/pending` with its figure.

- `routing` and `drc`: 104 router-rule faults and 9 DRC markers, each between a signal wire and a clock net's patch.
  The touch-up held the clock wiring without the router's patches, which its shape reader skips, so the signal nets
  were routed over them. The touch-up now reads the patches from a DEF and holds them too. On run 21's routed
  database it then left 1 routing fault and 1 DRC marker (trial in the record, with `--only routing,drc`), at M2
  and V1 beside two clock nets. The M2 fault's shapes stood in the routing stage's database already. The cause of
  either is not found.
- clock-pin slew at TT: 8 of 17,584 clock pins at up to 65.39 ps against 60 ps, all on one gate copy of 25
  registers whose routed slew read 1.36 times the tree's estimate. The tree's slew rule on the placement estimate
  did not hold for that leaf; this is not changed yet.

Release 1.0 (run 16, below) is unchanged.

## Targets and results

Every figure names the run that made it. Run 21 is one `make signoff SIGNOFF_ARGS=--record` from an empty build
(`runs/21-clean-run.rst`), as is run 19 (`runs/19-clean-run.rst`); run 18 is the first build with the designed clock
tree (`runs/18-designed-tree-flow.rst`); run 16 is release 1.0's build from an empty folder
(`runs/16-release-build.rst`); run 17 is the clock budget and the trials of the tree (`runs/17-designed-tree.rst`).
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup WNS >= 0 | met: +15.5 ps (sign-off, extracted; worst path in lane 1's write packer); run 19: +1.8 ps | 21 |
| Hold at FF | WNS >= 0 | +3.7 ps, both modes (sign-off); 10,419 hold buffers (7,186 after the tree, 375 at global route, 2,858 in the touch-up; run 19: 9,906) | 21 |
| Clock insertion and skew | at most 350 ps and 80 ps at SS, TT and FF | met: 346.0 ps and 73.3 ps at SS after routing, 301.0 ps and 68.6 ps at TT, 282.3 ps and 70.4 ps at FF; 335.1 ps and 64.0 ps at SS after the tree (run 16: 403.4 ps and 110.5 ps at SS) | 21 |
| Port registers' spread | within 5% of the period (47.15 ps) of the mean | 32.1 ps (sign-off, functional mode, worst corner) | 21 |
| Slew and capacitance | 320 ps (Liberty and SDC); clock pins 60 ps at TT (sign-off) | 0 pins over (worst 310.1 ps at SS); clock-pin slew 65.39 ps at TT on 8 of 17,584 pins, over the sign-off's 60 ps | 21 |
| Step cycles x multipliers per lane | at most 416,000 | 58,054 x 6 = 348,324; 43,256 at M = 8, 31,183 at M = 12 | 21; M = 8 and 12 by `scripts/bench_lane_mults.sh` (run 16) |
| Beam merge | at most 9 cycles | 8 cycles | 21 |
| Cell count | about 49,000 first estimated, corrected at freeze to 94,361 | 94,463 synthesized standard cells and 8 macros (+0.1% from the corrected plan, +92.8% from the first estimate; the sign-off command counts 94,455) | 21 |
| Outline | 53% starting utilization, aspect at most 1.3 | die 236.736 x 265.680 um (62,896 um2), core aspect 1.125; utilization 53.17% at the floorplan, 59.05% at sign-off (run 19: 58.88%) | 21 |
| SLVT share | at most 32% of cells | not read for runs 19 and 21 (run 21's swap stage moved none; run 19's 45); run 16: 3.18% | 16 |
| Routing on M1 to M7 | no overflow, no DRC marker | not met: 0 overflow, 0 router markers in the flow, 0 antenna violations, but the sign-off's routing check reads 104 faults and its DRC 9 markers, each at a clock net's patch that the touch-up did not hold (run 19: all passing) | 21 |
| Register placement after routing | at most 0.27 um from its site | sign-off placement passes; project check: worst 0.108 um | 21 |
| IR drop | at most 3% | 2.48% (17.4 mV; macro power an estimate) | 21 |
| Power | reported | 95.5 mW (an estimate: the macros' power rests on their typical-only views) | 21 |
| LVS, equivalence, crossings, `rtl` | met | pass; `rtl` rests 1 of 55,257 compare points (`u_seq.offset[0]`) on random cycles | 21 |
| Bench, coverage, mutants, gate-level simulation | every run passes; coverage and mutant bars | pass: bench 11 of 11, coverage 3 of 3 (99.7% of lines, 99.2% of branches), mutants 27 of 30 and 17 of 20, gate-level simulation 14 of 14 | 21 |

## Using it

You need the tools of this machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module and the
sign-off command `signoff`, which is the project's sign-off and is required. Only `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command, run by CI: the lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, early sign-off, and the bad inputs of the utilization, cell-count, reset, scan, clock-wire and clock-stage checks and of the touch-up's SPEF filter and clock patch reader |
| `signoff run signoff/sousse_ard.toml --only lock,design,bench` | the bench on the RTL (7 runs, about 90 s) |
| `make place` | synthesis, floorplan, power grid, scripted registers, global placement, repair, placed timing |
| `make signoff` | everything from a clean checkout to GDS (scan, clock tree, routing, touch-up, swap stage, views), then the sign-off command and after it the project's checks (run 21: 2 hours 24 minutes of flow, 56 minutes of sign-off command, 7 minutes of checks, on 6 threads) |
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

- The timing margins are thin: setup +15.5 ps at SS and hold +3.7 ps at FF at sign-off (run 21). The routing
  stage derates the late delay of nets with five loads or more for its setup repair, by what routing added to such
  nets in run 19 (`runs/20-leaf-slew.rst`); in run 21 the repair ended at +25.9 ps on the derated parasitics and the
  routed extraction read +21.1 ps (run 19: +29.1 ps, then -67.0 ps). The derates rest on one build's routing. Hold
  moves after routing (-18.7 ps at FF on run 21's extraction), and the touch-up closes it with about 2,900 buffers.
- Clock pins over the sign-off's slew limit: 8 of 17,584 at up to 65.39 ps at TT against 60 ps (run 21), all on one
  gate copy of 25 registers (`u_softmax.g_beam[3].u_gate.u_icg_leaf_162`). The tree sizes each leaf to 48 ps at SS
  on the placement estimate; the router lays leaf nets on M2 and M3, and that leaf's 74 um of wire read at least
  1.36 times its estimate routed, where run 20's upsized gates read 1.16 to 1.30 times. There is no slew check of
  the clock leaves on routed parasitics before sign-off.
- The clock insertion at SS has 4.0 ps of margin after routing (346.0 ps, run 21), and the skew 6.7 ps (73.3 ps).
- The held clock wiring left out the router's patches in run 21, and the sign-off's routing check (104 faults) and
  DRC (9 markers) failed at them. The touch-up now holds the patches too (`runs/21-clean-run.rst`), and a trial on
  run 21's database left one M2 corner-spacing fault and one V1 marker beside clock nets, of unknown cause; no full
  build has run the fixed touch-up.
  The touch-up's own route reports 0 markers with the clock nets held, and it has no rule check of the whole design
  once the clock wires are back. Its pin test for cells under a clock wire is geometric, not the router's access
  points.
- The hold buffers did not fall with the skew: 10,419 in run 21 (9,906 in run 19) against 8,753 in run 16. On the
  tree before its repair, 1,645 scan-chain SI pins and 746 SRAM input pins were under the 5 ps margin at FF (run
  18); the macros are clocked 7.5 to 55.6 ps before the register mean at SS after routing (run 21), where run 16's
  tree clocked them up to 85 ps before it.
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
- END_UTT is judged by the sequencer one edge after its write, as START was before the register block judged it
  on its own edge. An END_UTT performed on the edge on which BUSY falls may therefore be taken although a read on
  that edge returns BUSY 1, where the interface document ignores END_UTT while BUSY. This follows from reading the
  RTL; no bench step places END_UTT on that edge.
- The hand-off abstract's pin access was not tried in a parent design's detailed route, and the Liberty models leave
  out power and the shift mode (`doc/integration.rst`).
