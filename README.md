# Sousse-ARD

Sousse-ARD is the attention rescoring beam decoder of a smart-speaker speech recognition SoC. Each time software
starts it, the block runs one step of a joint CTC and attention beam search for four beams: four INT8 lanes run a
one-layer transformer decoder for their beams, a shared softmax, requantize and top-k unit turn the lane results into
sixteen candidates for the CTC prefix scorer, and the scored candidates are merged into four survivors. It is a flat
ASAP7 block at 1.06 GHz with eight SRAM macros, taken from RTL to layout with the project's own Yosys and OpenROAD Tcl
driven by make.

**Status: not signed off.** The design meets placed timing within 5% of the period. A first pass of scan, clock tree
and routing (run 06, on an earlier placement) reached GDS and the hand-off views with no router marker, but misses the
clock, setup and hold budgets; no full sign-off run has been made, and the RTL is not frozen. Open items stand in `signoff/pending` and in the table
below.

![Placed design, one colour per unit: lanes 0 to 3 at the corners beside their cache macros (grey), the shared units in the middle band](runs/placed.png)

The picture is drawn by `scripts/layout_picture.py` from the placed database of the run named in `runs/README.rst`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup WNS >= 0 | placed WNS -22.4 ps, TNS -0.094 ns (estimated wires, ideal clock) | flow run 04, `runs/04-placed-timing-closed.rst` |
| Scan shift mode | 10 ns | placed WNS +215 ps | flow run 04 |
| Step cycles x multipliers per lane | at most 416,000 (52,000 at M = 8) | 58,054 x 6 = 348,324 | bench `test=workload` (`FIGURE step_cycles`) |
| Beam merge | at most 9 cycles | 8 cycles | bench, every run (`FIGURE merge_cycles`) |
| Cell count | about 49,000 planned | 94,369 synthesized (see `runs/01-cell-count.rst`) | flow run 04 |
| Outline aspect ratio | 1.0 to 1.3 | 1.12 (core 232.4 x 261.4 um) | flow run 04 floorplan |
| Starting utilization | 53% | 53.11% | flow run 04 floorplan |
| SLVT share | at most 32% of cells | 0.3% | flow run 04 repair |
| Clock insertion and skew | at most 350 ps and 80 ps | 362 ps and 245 ps at SS after routing, gated branches not balanced | `runs/06-first-routed-pass.rst` |
| Routing on M1 to M7 | no overflow, no DRC marker | 0 overflow, 0 router markers, 0 antenna violations | run 06 |
| Routed setup and hold | met at SS and FF | setup -257 ps at SS, hold -175 ps at FF | run 06 |
| Hold at FF, IR drop, DRC, LVS, full sign-off | met | not run yet | |

## Using it

You need the tools of this machine: Yosys with read_slang, OpenROAD, Verilator, KLayout's Python module and the
sign-off command `signoff`, which is the project's sign-off and is required. Only `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command, run by CI: lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check, early sign-off |
| `signoff run signoff/sousse_ard.toml --only lock,design,bench` | the bench on the RTL (7 runs, about 30 s) |
| `make place` | synthesis, floorplan, power grid, scripted registers, global placement, repair, placed timing |
| `python3 model/ard_model.py --case tests/cases/workload` | the reference model against a vector case |
| `python3 model/gen_cases.py`, `python3 model/gen_rtl_tables.py` | regenerate the vectors and the ROM modules |

The documents are in `doc/`: the specification, the interface (ports, registers and protocols), the integration notes
and the design review. Run records are in `runs/`.

## Known tool issues

- Verilator returns 0 for a whole part-select whose start is negative (verilator/verilator issue 1027). Yosys writes a
  variable part-select that way, so the RTL as Yosys reads it failed the mutant flow. The lane's write packer uses
  shifts instead, which was proved equal by a SAT miter.

## Known weaknesses

- Six mutant survivors have no port-level test (the sign-off mutant check passes its bars at 26 of 30 and 17 of
  20). A held valid bit of a top-4 list is set before it is ever read, because every beam inserts all 1,024 scores.
  The core's request arming after reset differs only if a request is still high when the core leaves reset, which the
  minimum reset length prevents. The weight buffer's flush on abort is repeated by START in the cycle the step begins.
  The reset values of two lane valid bits are overwritten by the first element of every row. A rotation register in
  top-k holds a stale value that the next rotation overwrites; this last one was not analysed in full.
- The bench's seven runs take about 33 s on an idle machine and up to 45 s when a routing job shares the cores.
