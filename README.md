# Sousse-ARD

Sousse-ARD is the attention rescoring beam decoder of a smart-speaker speech recognition SoC. Each time software
starts it, the block runs one step of a joint CTC and attention beam search for four beams: four INT8 lanes run a
one-layer transformer decoder for their beams, a shared softmax, requantize and top-k unit turn the lane results into
sixteen candidates for the CTC prefix scorer, and the scored candidates are merged into four survivors. It is a flat
ASAP7 block at 1.06 GHz with eight SRAM macros, taken from RTL to layout with the project's own Yosys and OpenROAD Tcl
driven by make.

**Status: `SIGNOFF PASS` in run 15, with the project's clock and cell-count targets missed.** The RTL is frozen and
the outline fixed from it (`doc/specification.rst`, Outline and RTL freeze). Run 12 built everything from an empty
build with `make signoff SIGNOFF_ARGS=--record` (`runs/12-clean-build-signoff.rst`): synthesis, scan, clock tree,
routing, the timing ECO, the touch-up (leaf buffers for registers on branch nets, a split of nets near the slew
limit, slew and hold repair on the ECO's extraction with a 10 ps hold margin, an incremental route) and the swap
stage (SLVT swaps for setup and slew that spare cells on near-critical hold paths). Runs 13 to 15 changed the
touch-up's split and the swap stage (`runs/13-slew-split.rst`, `runs/14-weak-driver-buffers.rst`,
`runs/15-second-level-split.rst`). Run 15 added a second level of split buffers for loads far from their driver.
On its build the sign-off command ran twice (`runs/signoff.csv` from run 15). The first run shared the machine with
a release build and ended `SIGNOFF FAIL` on `rtl` alone (3 outputs and 2,466 registers reported different, as in
run 11). The second ran with nothing beside it and ended `SIGNOFF PASS`: 28 checks passed, among them setup (+3.5
ps at SS), hold (+4.8 ps at FF), slew, the port registers' spread, `rtl`, DRC, LVS, equivalence, crossings, routing,
IR drop, power, the bench, gate-level simulation, coverage and mutants. Why `rtl` gave a different result in the
two runs was not found (Known weaknesses). The release build from an empty folder reproduced this build's
databases byte for byte through routing; it was ended during its ECO. The project's own checks still miss the
clock insertion and skew limits (403.4 ps and 110.5 ps after routing at SS), and the cell count stands against the
plan's 49,000. Both misses stand in `signoff/pending` with their figures, and in the table below.

![Routed design, one colour per unit: lanes 0 to 3 at the corners beside their cache macros (grey), the shared units in the middle band, clock and repair buffers light grey](runs/routed.png)

The picture is drawn by `scripts/layout_picture.py` from the final DEF of run 15, after the ECO, the touch-up and
the swap stage (`runs/15-second-level-split.rst`).
`runs/placed.png` is run 04's placement.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup WNS >= 0 | +3.5 ps at SS (sign-off, extracted, after the touch-up and the swap stage); run 14: +7.7 ps | run 15 sign-off `slack` |
| Hold at FF | WNS >= 0 | +4.8 ps at FF, both modes (run 14: +5.5 ps); 5,947 hold buffers after the tree, 743 at global route, 150 in the ECO, 1,913 added by the touch-up's hold repair | run 15 sign-off `slack` |
| Scan shift mode | 10 ns | setup +99.7 ps at SS (run 12); removal +28.2 ps at FF (run 10); hold as in functional mode | runs 10 and 12 sign-off `slack` |
| Clock insertion and skew at SS | at most 350 ps and 80 ps | 412.5 ps and 105.0 ps after the tree (estimate), 403.4 ps and 110.5 ps after routing; skew at TT 80.2 and 89.4 ps, at FF 71.9 and 79.7 ps (tree, routed); sign-off port skew passes, 46.5 ps against 47.15 ps | run 15 project clock report and sign-off `clocks` |
| Step cycles x multipliers per lane | at most 416,000 (52,000 at M = 8) | 58,054 x 6 = 348,324 | bench `test=workload` (`FIGURE step_cycles`) |
| Beam merge | at most 9 cycles | 8 cycles | bench, every run (`FIGURE merge_cycles`) |
| Cell count | about 49,000 planned, corrected to 94,361 at freeze | 94,361 synthesized standard cells and 8 macros (the plan's check fails) | run 08 synthesis, repeated in runs 09 to 12 |
| Outline | 53% starting utilization, longer side at most 1.3 times the shorter | core 232.416 x 261.360 um, aspect 1.125, 53.11% | frozen outline, `doc/specification.rst` |
| SLVT share | at most 32% of cells | 3.18% (3,387 cells), utilization 59.20% | run 15 project share check |
| Routing on M1 to M7 | no overflow, no DRC marker | 0 overflow, 0 router markers, 0 antenna violations, after the ECO and the touch-up too; sign-off DRC: no judged marker | runs 10 to 15 |
| Register placement after routing | at most 0.27 um from its site | passes | run 15 project check |
| IR drop | at most 3% | 1.84% (sign-off `ir`, macro power an estimate) | run 12 sign-off; passed in runs 13 to 15 |
| LVS, equivalence, crossings | met | pass | run 15 sign-off |
| RTL match | met | pass, 7 of 7 items (run 15's second sign-off run, and runs 12 to 14); failed within run 15's first sign-off run and run 11's, each with other jobs on the machine | run 15 sign-off `rtl` |
| Gate-level simulation | every run on both netlists | 14 of 14 | run 15 sign-off `gatesim` |

## Using it

You need the tools of this machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module and the
sign-off command `signoff`, which is the project's sign-off and is required. Only `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command, run by CI: lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, early sign-off, the bad inputs of the utilization, cell-count, reset and scan checks, and the touch-up's SPEF filter on its good and bad cases |
| `signoff run signoff/sousse_ard.toml --only lock,design,bench` | the bench on the RTL (7 runs, about 30 s) |
| `make place` | synthesis, floorplan, power grid, scripted registers, global placement, repair, placed timing |
| `make signoff` | everything from a clean checkout to GDS (scan, clock tree, routing, timing ECO, touch-up, swap stage, views), then the sign-off command and after it the project's checks (about 4.75 hours on 6 threads in run 12; from the touch-up on, about 2.5 hours in run 14) |
| `make signoff ECO=0` | the same without the timing ECO's repair and routing on the routed database (the swap stage still runs; what run 09 signed off had neither) |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing the run's figures to `runs/signoff.csv` |
| `make checks`, `make checks-bad` | the project's own checks on the built design, and each one on its recorded bad input |
| `python3 model/ard_model.py --case tests/cases/workload` | the reference model against a vector case |
| `python3 model/gen_cases.py`, `python3 model/gen_rtl_tables.py` | regenerate the vectors and the ROM modules |

The documents are in `doc/`: the specification, the interface (ports, registers and protocols), the integration notes
and the design review. Run records are in `runs/`.

## Known tool issues

- Verilator returns 0 for a whole part-select whose start is negative (verilator/verilator issue 1027). Yosys writes a
  variable part-select that way, so the RTL as Yosys reads it failed the mutant flow. The lane's write packer uses
  shifts instead, which was proved equal by a SAT miter.

## Known weaknesses

- The clock tree is the tree builder's own H-tree from the pin, not the plan's scripted trunk: on the same database
  the scripted plan could not balance the gated branches (run 07). Three plans (runs 07, 08, 09) have missed the
  350 ps insertion at SS: the trunk from the southwest pin to the root takes about 120 ps and a gated register sits
  about 330 ps deep. With the fitted wire RC of run 10 the same script's tree read 412.5 ps and 105.0 ps of skew
  (run 09: 390.1 ps and 77.1 ps), and 126.3 ps after routing, failing skew at TT and FF too: the delay-buffer trim's
  thresholds are fixed in picoseconds, chosen on the platform's RC (`runs/10-rc-fit-eco-signoff.rst`). Scaled
  thresholds read 90.4 ps in a trial of the tree alone; the flow was not run with them.
- The `rtl` check has given two results on the same build. Within run 11's full sign-off run and run 15's first
  one, it failed: 3 outputs (`axi_arlen[0]` to `[2]`, which the netlist ties high) and about 2,465 registers'
  next states were reported different. In run 15 its notes also listed 351 RTL and 79 netlist registers with no
  partner. It passed all seven items when run again on the same build: alone after run 11, and within run 15's
  second full run. In runs 12 to 14 it passed within the full run. Each failing run had other jobs on the machine
  (run 11: the project's checks beside the command; run 15: a release build's route and ECO). Beside the passing
  runs, no other build is recorded. Why the result differs was not found, so a sign-off run is made with nothing
  else running.
- Hold at FF passes by 4.8 ps (run 15): the touch-up's 10 ps margin added 1,913 buffers where 5 ps added 405 (run
  11); a margin between the two was not tried. The repair's own log counts fewer hold buffers than the stage adds
  (run 12: 329 against 1,918 `BUFx2` cells named `hold*`; run 14: 511 and 1 against 1,914). In a stored copy of
  OpenROAD's `src/rsz/src/RepairHold.cc` (`repairEndHold`), a hold buffer that is taken back because it slowed the
  driver's slew or the setup slack sets the count to zero, so `RSZ-0032` counts only the buffers after the last one
  taken back; that copy's version was not matched against the installed 26Q2 build. The stage's own count
  (`touchup.txt`, `hold_buffers`) is the difference in cells. The same reset restarts the count that
  `-max_buffer_percent` is checked against.
- Slew passes with little margin: the worst pin is 317.1 ps at SS against 320 ps (run 15). The split's second level
  (77 buffers on 75 nets in run 15) cleared run 14's FF pin on the scan-enable net `net5542`. Earlier misses came
  from one-level splits: run 14, 1 pin at FF; run 13, 8 pins at SS, on x1 drivers' nets split at the far load.
- The touch-up's router changes wires that the stage keeps, clock wires among them: `net921` in run 12 and a leaf
  buffer's input in run 13 (port skew 47.4 ps against 47.15 ps). The port skew passed in runs 12, 14 and 15, in run
  15 by 0.6 ps (46.5 ps). Nothing holds those wires. Making the kept nets special in a scratch session from the
  DEF and splicing only the changed nets' wiring back would hold them; this was not tried.
- The touch-up's detailed route took 48 minutes in run 12, its pass counts (41,175 markers after the first) like a
  full route's; how many kept wires its later passes ripped up was not checked.
- DRT-1231 in an ECO's route: with pin access stored before the incremental global route (`flow/touchup.tcl`) the
  touch-up routed clean, where its first trial stopped in the first pass. The ECO (`flow/eco.tcl`) still routes
  every net afresh and was not tried with it.
- The ECO's cell counts include the filler cells, which it takes out after its snapshot and puts back at the end:
  its log line and `eco.txt` give 785,898 cells removed in run 12, the log -785,736 added and `eco.txt` -239 (the
  new fill), for 163 cells new, resized or moved; the other figures are not affected.
- The fitted wire RC rests on one routed database (run 09's), with little wire mainly on M2 (60 nets).
- Until run 08, the clock report on a routed database timed the tree without wires (an extraction is not seen by the
  timer until it is read back as SPEF); run 06's routed clock figures are therefore too low.
- The sign-off runs of runs 08 and 09 were made in clones outside this workspace, where the lock check had nothing to
  compare (N/A); run 10's was made from the workspace, and its lock check passed.

- Six mutant survivors have no port-level test (the sign-off mutant check passes its bars at 26 of 30 and 17 of
  20). A held valid bit of a top-4 list is set before it is ever read, because every beam inserts all 1,024 scores.
  The core's request arming after reset differs only if a request is still high when the core leaves reset, which the
  minimum reset length prevents. The weight buffer's flush on abort is repeated by START in the cycle the step begins.
  The reset values of two lane valid bits are overwritten by the first element of every row. A rotation register in
  top-k holds a stale value that the next rotation overwrites; this last one was not analysed in full.
- The bench's seven runs take about 33 s on an idle machine and up to 45 s when a routing job shares the cores.
