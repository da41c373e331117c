Run 08: full pass from a clean checkout, timing ECO and the full sign-off run
============================================================================

``make signoff`` was started on a clean clone with an empty build folder, 6 threads a tool. Synthesis, floorplan and
placement repeated run 04 (94,361 standard cells, 53.11% utilization, the frozen outline). The back end ran the
present scripts: scan, the tree builder's own clock tree (run 07), repair after the tree, routing, the timing ECO on
the routed database, views, then the sign-off command beside the project's checks. The ECO stage was run three times
before it finished, after fixes to its script (below); the stages before it were not redone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Scan
     - 17,328 flops swapped to scan twins, 16 chains (15 in ``clk``, one in ``apb_pclk``), 4 flops with an
       asynchronous reset kept out, no chain ending on a synchronizer's first stage
   * - Clock tree
     - 220 buffers taken off clock nets, 62 gates copied per 50 um tile (105 copies); estimate at SS: insertion
       418.8 ps, skew 91.6 ps
   * - Repair after the tree
     - 6,201 hold buffers; estimate: setup WNS 0.0 ps at SS, hold WNS +1.6 ps at FF
   * - Global route
     - 0 overflow (28.25% of the resources used); on global-route parasitics setup WNS -114.6 ps, TNS -3.54 ns at
       SS, hold WNS -22.5 ps at FF; 149 cells added by the electrical repair
   * - Detailed route
     - 0 router violations, 0 antenna violations, 55 minutes
   * - Extracted, before the ECO
     - setup WNS -206.2 ps, TNS -11.01 ns at SS; hold WNS -19.4 ps at SS and -27.0 ps, TNS -2.06 ns at FF; clock
       insertion 405.4 ps, earliest register 297.3 ps, skew 108.1 ps at SS
   * - ECO
     - 207 clock buffers for the 1,770 registers more than 75 ps before the latest (earliest 297.3 to 311.8 ps);
       setup by sizing and threshold swaps only: 372 cells, WNS -206.2 to -63.8 ps, TNS -0.28 ns, 14 endpoints;
       794 hold buffers, hold WNS +3.0 ps at FF
   * - ECO detailed route
     - the incremental route of the 14,142 touched nets stopped with ``DRT-1231`` (``Pin
       u_lane2.operand_b\[122\]_reg/D does not have access point``), an untouched register with no changed cell within
       3 um; the stage then took the wires off all 90,878 signal nets and routed them again on the global routes:
       0 violations, about 60 minutes
   * - Final database
     - 102,738 logic cells (99,272 LVT, 3,466 SLVT, 3.37%), 58.42% utilization; GDS, DEF, netlist, LEF, SPEF and
       Liberty at SS and FF, each Liberty view in its own session

The ECO stage's earlier attempts, each stopped by the script's own fault: the incremental global route overflowed
(``GRT-0116``) because the session had not set the routing layers and adjustment; a missing bracket; and the first
``DRT-1231``, after which the neighbours' nets were added and the full reroute kept as a fallback.

A second clean clone started at the same time with run 06's clock script reached detailed routing and was ended by
the kernel for lack of memory (two detailed routes and an ECO trial side by side, about 23 GB each); nothing of it
is reported here.

Project checks
--------------

Run beside the sign-off command (``build/flow/logs/checks.log``):

::

    COUNT FAIL: more than 10.0% from the plan
    RESET PASS: every control output known in all 400 cycles after reset
    SHARE PASS
    SHARE PASS
    CLOCK FAIL: clk insertion 418.8 ps over 350.0
    CLOCK FAIL: clk skew 91.6 ps over 80.0
    CLOCK FAIL: u_wbuf0.u_macro insertion 363.5 ps
    CLOCK FAIL: u_wbuf1.u_macro insertion 362.7 ps
    CLOCK PASS: insertion at most 350.0 ps, skew at most 80.0 ps at TT
    CLOCK PASS: insertion at most 350.0 ps, skew at most 80.0 ps at FF
    CLOCK FAIL: clk insertion 406.6 ps over 350.0
    CLOCK FAIL: clk skew 92.1 ps over 80.0
    CLOCK PASS: insertion at most 350.0 ps, skew at most 80.0 ps at TT
    CLOCK PASS: insertion at most 350.0 ps, skew at most 80.0 ps at FF
    PLACEMENT PASS
    SCAN PASS: every chain shifted its pattern through

The first four clock lines are after the tree (estimate), the next four after routing (extracted, read back as
SPEF); each set is SS, TT, FF. The register placement check read a worst offset of 0.108 um over the scripted
registers. The utilization check on the floorplan read 53.11% from the netlist.

Sign-off run
------------

``signoff run signoff/sousse_ard.toml`` on run 08's final database, GDS and netlists, 148 minutes. The tool's lines
(16 repeated notes of the crossings check, one for each scan port, are left out):

::

    signoff 1.6d: sousse_ard (block, asap7); logs in /var/cache/sousse_ard_rel2/build/signoff/sousse_ard
    N/A   lock         (the tool found no lock folder beside the clone, so nothing was compared; its path is left out here)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 40 s
    FAIL  structure    6 of 7 items passed, 49 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
            note: constant outputs that are listed: 14
    PASS  bench        11 of 11 items passed, 84 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 135 s
    PASS  placement    4 of 4 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 199 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  crossings    10 of 10 items passed, 214 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 215 s
            note: 3 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1976 s
            note: survivor 8 (all): rtl/ard_regs.sv:123: '!req_sync' inverted, in the logic of u_regs.armed_q
            note: survivor 18 (all): rtl/sousse_ard.sv:490: wbuf_abort stuck at 0
            note: survivor 27 (all): rtl/ard_topk.sv:173: u_topk.g_list[1].prepare_delta[4] stuck at 1 in 'end else if (prepare_load) begin', in the logic of u_topk.g_list[1].prepare_delta (Yosys's $mux, pin A, bit 4 of 25)
            note: survivor 102 (control): rtl/ard_lane.sv:558: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_lane2.t2_valid
            note: survivor 104 (control): rtl/ard_topk.sv:156: u_topk.g_list[0].beam_valid[2] stuck at 1 in 'beam_valid <= {beam_valid[2:0], 1'b1};', in the logic of u_topk.g_list[0].beam_valid (Yosys's $mux, pin A, bit 2 of 4)
            note: survivor 106 (control): rtl/ard_lane.sv:558: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_lane3.acc_done
    PASS  lvs          7 of 7 items passed, 2099 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  macros       11 of 11 items passed, 2128 s
    FAIL  drc          3 of 5 items passed, 2155 s
            fail rule/M6.W.2: 221 of 'Max. vertical width of M6 : 640nm' at (191.65, 10.76) in sousse_ard, (197.05, 10.76) in sousse_ard, (191.46, 180.36) in sousse_ard and 218 more; stock blocks have none
            fail rule/V7.M7.EN.1: 28 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (45.85, 225.98) in sousse_ard, (40.45, 225.98) in sousse_ard, (45.66, 29.94) in sousse_ard and 25 more; stock blocks have none
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
            note: the deck ran on 130 of the die's 648 windows; --seed draws others
            note: 66742 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 2360 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    FAIL  gatesim      13 of 14 items passed, 2402 s
            fail final/test=full_utterance: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes; see /var/cache/sousse_ard_rel2/build/signoff/sousse_ard/gatesim/final/run.test=full_utterance.seed1.log
    FAIL  electrical   5 of 13 items passed, 2414 s
            fail slew/func/SS: 1011 pins over; worst u_lane3.u_pack_gate.u_icg_split_0/SE 0.8388 ns (at most 0.32), u_lane3.u_rx_emb_gate.u_icg_split_0/SE 0.8372 ns (at most 0.32)
            fail slew/func/TT: 149 pins over; worst u_lane3.u_pack_gate.u_icg_split_0/SE 0.8392 ns (at most 0.32), u_lane3.u_rx_emb_gate.u_icg_split_0/SE 0.8376 ns (at most 0.32)
            fail slew/func/FF: 177 pins over; worst u_lane3.u_pack_gate.u_icg_split_0/SE 0.8534 ns (at most 0.32), u_lane3.u_rx_emb_gate.u_icg_split_0/SE 0.8517 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst _119500_/Y 23.7 fF (at most 23.04)
            fail slew/shift/SS: 1011 pins over; worst u_lane3.u_pack_gate.u_icg_split_0/SE 0.8388 ns (at most 0.32), u_lane3.u_rx_emb_gate.u_icg_split_0/SE 0.8372 ns (at most 0.32)
            fail slew/shift/TT: 149 pins over; worst u_lane3.u_pack_gate.u_icg_split_0/SE 0.8392 ns (at most 0.32), u_lane3.u_rx_emb_gate.u_icg_split_0/SE 0.8376 ns (at most 0.32)
            fail slew/shift/FF: 177 pins over; worst u_lane3.u_pack_gate.u_icg_split_0/SE 0.8534 ns (at most 0.32), u_lane3.u_rx_emb_gate.u_icg_split_0/SE 0.8517 ns (at most 0.32)
            fail capacitance/shift/FF: 1 pins over; worst _119500_/Y 23.7 fF (at most 23.04)
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 2416 s
    FAIL  slack        38 of 45 items passed, 2420 s
            fail setup/func/SS: -0.095352 ns (at least 0), u_seq.copy_parent[3]_reg/QN to u_copy.copy_word1[25]_reg/D; 85 of 36799 endpoints miss, by 2.417 ns in all
            fail hold/func/FF: -0.000838 ns (at least 0), u_regs.cfg_wbase[16]_reg/QN to u_regs.rdata[16]_reg/SI; 6 of 36792 endpoints miss, by 0.002831 ns in all
            fail setup/shift/SS: -4.6585 ns (at least 0), scan_en to u_bridge.u_irq_sync.first_stage_reg/SE; 3 of 54362 endpoints miss, by 13.83 ns in all
            fail setup/shift/TT: -4.2827 ns (at least 0), scan_en to u_bridge.u_irq_sync.first_stage_reg/SE; 3 of 54362 endpoints miss, by 12.75 ns in all
            fail removal/shift/TT: -0.000748 ns (at least 0), rst_n to u_rst_core.release_first_reg/RESETN; 2 of 4 endpoints miss, by 0.001457 ns in all
            fail setup/shift/FF: -4.0771 ns (at least 0), scan_en to u_bridge.u_irq_sync.first_stage_reg/SE; 3 of 54362 endpoints miss, by 12.15 ns in all
            fail hold/shift/FF: -0.000838 ns (at least 0), u_regs.cfg_wbase[16]_reg/QN to u_regs.rdata[16]_reg/SI; 6 of 54354 endpoints miss, by 0.002831 ns in all
            note: paths that touch fakeram7_256x256, fakeram_256x128 are estimates: the timing views are typical only
            note: the worst paths are in /var/cache/sousse_ard_rel2/build/signoff/sousse_ard/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      11 of 11 items passed, 2420 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  rtl          7 of 7 items passed, 2559 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 1 of 54196 compare points rest on 20000 random cycles (u_seq.offset[0])
    PASS  ir           2 of 2 items passed, 3181 s
            note: static, with ideal supplies: VSS over its 11 pin shapes on M9; VDD over its 11 pin shapes on M9
    PASS  exceptions   3 of 3 items passed, 3206 s
    PASS  constrained  19 of 19 items passed, 3206 s
    FAIL  clocks       14 of 16 items passed, 3206 s
            fail slew/func/TT: 96.349 ps (at most 60), u_axi.axi_rready_reg/CLK; 1 of 17364 pins over
            fail slew/shift/TT: 96.349 ps (at most 60), u_axi.axi_rready_reg/CLK; 1 of 17364 pins over
    FAIL  sdc          19 of 21 items passed, 3207 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.47] ns against the mean clock arrival at SS); scan_in[15]: no [[timing.port]] gives input_ns (the SDC has 
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 12 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.47] ns against the mean clock arrival at SS); scan_out[15]: no [[timing.port]] gives output_ns (the S
    PASS  routing      6 of 6 items passed, 3715 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sousse_ard: run once with --record, and commit it
    figures: bench_step_cycles=58054 bench_lane_mults=6 bench_merge_cycles=8 synth_cells=94361 die_area_um2=62896 core_area_um2=60744 cell_area_um2=15716 wire_length_um=1.2084e+06 power_mw=97.785 period_ns=0.943 setup_slack_ns=-4.6585 hold_slac
    SIGNOFF FAIL sousse_ard (not signed off): 20 passed; failed: gatesim, structure, drc, slack, clocks, electrical, sdc, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run was made in a clone outside the workspace, where the lock check had nothing to compare (N/A); the lock
check passes from the workspace (``signoff run ... --only lock``) and in CI. After the run, ``apb_paddr[1:0]`` were
listed as unread inputs (the interface document states that they are ignored), the scan ports got their own func
budget entries, and ``patience`` was set to 3; those checks were run again alone: structure passes; the sdc check passes
(``signoff run signoff/sousse_ard.toml --only structure,sdc`` on the same build):

::

    PASS  structure    7 of 7 items passed, 62 s
            note: constant outputs that are listed: 14
            note: unread inputs that are listed: 2
    PASS  sdc          21 of 21 items passed, 1365 s

What the misses come from
-------------------------

- Setup at SS: the worst paths run from the free branch of the tree to gated registers, whose clock comes up to
  100 ps earlier; the ECO repaired by sizing only.
- Clock insertion and skew at SS: the tree builder's balancing delays the free registers with six buffers from the
  root; with wires the tree is about 400 ps deep.
- ``scan_en``: its fan-out to the clock gates' copies, added at the tree, was not buffered, since the repair after the
  tree held it constant. ``flow/cts.tcl`` now frees it for the electrical repair; not yet run.
- DRC: the power grid joins M5 to the 1.6 um M8 straps by via stacks whose M6 and M7 pads are as wide as the strap.
