# Bioko-ULTX

Bioko-ULTX is the NR uplink shared-channel transmit chain of an FR2
fixed-wireless modem, for one 400 MHz CP-OFDM carrier at 120 kHz subcarrier
spacing. It takes codeword bits on a 64-bit AXI4-Stream, scrambles, maps, layers,
adds DMRS, precodes onto four antennas and writes a resource grid; each of four
hardened channel partitions then rotates, transforms (4,096-point IFFT), adds the
cyclic prefix and sends 491.52 Msps on a source-synchronous lane. It is built in
ASAP7 at 1.0625 GHz as the top level `ultx_top` with eight grid SRAMs and four
copies of `ultx_chan` with ten SRAMs each.

![routed top level: grid SRAMs at the west, the four channels at the east, the top logic in the corridor between them](doc/images/ultx_top.png)

## Targets and results

Release 1.0 is commit a5c22f9 (tag `release-1.0`). The figures come from its
run, runs/make_signoff_5.rst: `make signoff` and `make handoff` once, on a
clean clone of exactly that commit with an empty `build/`, with both levels
signed off and the project's checks in the same run. Figures of earlier runs
name their record. The memories have typical-only timing views, so every path
through a memory is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| channel sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | runs/make_signoff_5.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, DRC on 360 of 1,800 windows as the tool draws them | runs/make_signoff_5.rst |
| channel setup and hold, both modes | slack >= 0, every corner | setup +33.5 ps (slow), hold +1.2 ps (fast) | runs/make_signoff_5.rst |
| top functional setup | slack >= 0 | +3.6 ps (slow), +9.5 ps (fast); fifth pass before its ECO -11.1 ps at 14 precoder endpoints | runs/make_signoff_5.rst, runs/top_eco_1.rst |
| top functional hold | slack >= 0 | +14.6 ps (slow), +5.4 ps (fast) | runs/make_signoff_5.rst |
| top shift-mode hold | slack >= 0 | +32.3 ps (slow), +5.4 ps (fast); lane pins excepted with their proof | runs/make_signoff_5.rst, runs/top_shift_5.rst |
| lane window at the top's pins | -62 to +10 ps after uncertainty, both corners | every bit within -47.4 and -0.9 ps (slow), -22.2 and +0.5 ps (fast); sign-off's lane budgets met | runs/make_signoff_5.rst, doc/lane_skew.rst |
| fwd_clk spread | 150 ps (plan: about 20) | 28.0 ps slow, 14.1 ps fast | runs/make_signoff_5.rst, doc/lane_skew.rst |
| core_clk, top pin to each channel pin | plan: 200 ps, the four within 15 ps | 232.0 to 234.7 ps, 2.7 ps apart | runs/make_signoff_5.rst |
| core_clk, channel pin to registers | plan: 280 ps mean, 50 ps skew | 265.3 to 265.5 ps mean, 107.7 to 107.8 ps skew with OCV; 97.0 ps with the tree step of d4a1f1d (runs/tree_chan_24.rst) | runs/make_signoff_5.rst |
| core_clk insertion and skew, whole hierarchy | 600 ps, 100 ps (plan 500 and 90) | 541.9 ps and 142.3 ps (slow), 358.1 and 102.6 ps (fast): skew missed | runs/make_signoff_5.rst |
| smp_clk insertion and skew | 600 ps, 80 ps in each channel | 366.2 ps; 66.4 to 66.6 ps (slow), 39.6 to 39.8 ps (fast) | runs/make_signoff_5.rst, runs/clock_check_1.rst |
| flat timing of the whole chip | slack >= 0 | setup +3.6 ps slow, +9.5 ps fast; hold +8.5 and +1.2 ps; shift hold +32.3 and +5.9 ps | runs/make_signoff_5.rst, runs/top_eco_2.rst |
| clock pin slew | 60 ps at typical | channel at most 39.9 ps; top at most 32.6 ps | runs/make_signoff_5.rst |
| slew | 320 ps | both levels met; top worst 314.3 ps (fifth pass before its ECO 2 pins, 396.5 ps) | runs/make_signoff_5.rst |
| static IR drop | 1.5% per level | channel 1.22%; top 1.40% | runs/make_signoff_5.rst |
| routing | no violation | channel 0; top 0 after its ECO | runs/make_signoff_5.rst |
| DRC, LVS | no error beyond a stock block's | both levels pass both | runs/make_signoff_5.rst |
| die area | channel 29,100 um2, top 180,400 um2 | 29,086 and 179,389 um2 | runs/make_signoff_5.rst |
| sustained lane rate | >= 491.5 Msps | 491.64 Msps | bench `workload` (runs/make_signoff_5.rst) |
| strobe to first prefix sample | 6 smp_clk cycles | 6 on every symbol | bench `workload`, `strobes` |
| lowest core_clk to smp_clk ratio | (measured) | 1.123 for a channel, 1.75 with armed slots | bench `ratio`, doc/verification.rst |
| channel cells | planned 26,000, ceiling 52,000 | 51,742 synthesized | runs/make_signoff_5.rst |
| top cells | planned 16,000, ceiling 32,000 | 36,043 synthesized | runs/make_signoff_5.rst |
| utilization | 52% | channel 54.2%, top 54.4% | runs/make_signoff_5.rst |
| aspect ratio | near 1.3:1 | channel 1.29, top 1.39 (the macro rows and the 2 x 2 channels fix the width) | doc/floorplan.rst |
| SLVT share | <= 32% of cells | 0% | runs/make_signoff_5.rst |
| coverage | 90% of lines and branches | channel passes; top 99.7% / 99.6% | runs/chan_signoff_5.rst, runs/top_signoff_5.rst |
| mutants | 26 of 30, 14 of 20 | channel 28 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | runs/make_signoff_5.rst, doc/verification.rst |
| scan shift | every chain | every chain of both routed levels passes, every fwd_clk held low | runs/make_signoff_5.rst |
| channel timing view against flat timing | within each tree's tolerance | all 616 functional and 392 shift figures a corner within it, largest +97.1 ps against 110.6 ps | runs/make_signoff_5.rst, runs/model_check_2.rst |

## RTL freeze and revision 1

The RTL was frozen at commit f343691. Revision 1 (commits b113bf9, 14db552 and
718cd10) changes it for reasons from the third pass's reports, each with its row
in the design review (doc/design_review.rst, rows P1, P2, R2 and RV1 to RV4):

- the lane port (`ultx_lane_port`, `u_lane_port0` to `u_lane_port3`), because the
  lanes missed their window at the top's pins by 59 ps and the forwarded clocks
  spread 191 ps (runs/top_signoff_3.rst, runs/checks_3.rst);
- restart marks on `gin_first`, so that every channel restarts on the same
  symbol after any reset (review RV3);
- `STATUS.smp_reset`, which stops the lanes after an `smp_clk` reset alone until
  a core reset, so that the strobes never fall out of step with the long
  prefixes (review R2).

The specification and the bench were changed first; the bench's fifteen runs
pass on the revised RTL.

## Status

Release 1.0 is commit a5c22f9. Both levels give SIGNOFF PASS on the layout of
its run from a clean checkout (runs/make_signoff_5.rst), and `make handoff`
builds the hand-off views from it. **The design is not signed off:** the
project's clock check misses the specification's `core_clk` skew, 142.3 ps at
the slow corner and 102.6 ps at the fast corner against 100 ps, so neither level
was run with `--release`. Every other project check passes in the same run.

Closed:

- the specification, interface and integration manual (`doc/`), the design
  review table with revision 1's rows, and the bit-exact reference model
  (`model/`);
- the RTL of both levels at full size (`rtl/`), revised, and the top-level bench
  with its runs, the restart run in CI and the gearbox probe (`tb/`,
  `scripts/run_bench.sh`), with coverage above 90% at both levels;
- the four-state reset check, both modes' constraints of both levels with the
  shift-mode exceptions and their proof (`make check-shift-exceptions`), and the
  scan chains with lockup latches wherever a chain changes tree;
- the lane port, whose bits meet the window at both corners with the four
  `fwd_clk` within 28.0 ps;
- both levels routed and signed off from an empty `build/`, the top repaired by
  the ECO stage of the make chain (`make top-eco`, runs/top_eco_1.rst,
  runs/top_eco_2.rst);
- flat timing of the whole chip in both modes at both corners: the shift-mode
  hold at `u_gearbox/push` (-0.8 ps in runs/checks_6.rst) is +5.9 ps after one
  delay cell in the ECO stage;
- `smp_clk` skew in every channel: 66.6 ps at the slow corner against 80 ps, with
  the clock check now removing the shared tree's pessimism by pin, as timing
  does (runs/clock_check_1.rst);
- the channel's timing views, written one corner a session with the scan arcs,
  and their check against flat timing (`make check-model`);
- the hand-off target (`make handoff`, doc/handoff.rst) and release 1.0.

Open, each with its figures in `signoff/pending` and the records in `runs/`:

- `core_clk` skew across the hierarchy (above). Inside each channel the gated
  branches spread 107.8 ps with OCV against the plan's 50 ps, since the tree
  step's delay pass leaves branches up to one delay cell (32 to 40 ps) early.
  Its reads between edits were wrong, and with that fixed after the release
  (d4a1f1d) the routed channel spreads 97.0 ps and the flat skew falls to
  132.5 ps around the top of runs/make_signoff_4.rst (runs/tree_chan_24.rst).
  At the top, four precoder registers come 40 ps before the rest on a lightly
  loaded branch (runs/clock_check_1.rst). Insertion is 541.9 ps, within the
  specification's 600 ps but over the plan's 500, and the trunk reaches the
  channel pins at 232 to 235 ps against the plan's 200.
- The bench's `drain` run, which catches the top's mutant in `ultx_stall` that
  survived the fifth pass's draw, and `reset_core`, which now also takes both
  resets together, have not yet run on the netlists (runs/top_drain_5.rst).
- Both levels are over their planned sizes (channel 51,742 cells against 26,000,
  top 36,043 against 16,000 and above its 32,000 ceiling), and the top's aspect
  ratio is 1.39:1 (doc/floorplan.rst).

Commit d4a1f1d and later change the channel's tree step, which the release's
databases were not built with: `make signoff` at those commits rebuilds both
levels, and their sign-off figures are not yet measured.

## Use

The project needs OpenROAD, ORFS (in `$FLOW_HOME`), Yosys, Verilator, Icarus,
KLayout, Python 3 with NumPy, and the sign-off tool `signoff`, which judges every
level. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff lock`, the design, bench and mutant checks of both levels, the
bench's restart run (which forces nets inside the channels, so sign-off cannot
run it), the four-state reset check in Icarus with its selftest, the channel's flow through
global placement, the top's synthesis, `signoff run --early` on the placed
channel and the synthesized top (unconstrained endpoints, constraints that match
nothing, port budgets and exceptions), and the floorplan and scan check of both
levels with its selftest (utilization, macros, pins, supplies, chains, routing
layers). It took 34 minutes on a clean clone of a5c22f9, at the lowest priority beside the release run. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, with the top's ECO stage, and the channel's views, `signoff run` on the channel beside the top's flow and on the top beside `make checks`, `make scan-shift` and `make xcheck`; fails at the end if any failed. `SIGNOFF_RUN_JOBS` and `TOP_SIGNOFF_RUN_JOBS` set each run's jobs |
| `make chan-cts`, `chan-grt`, `chan-route`, `chan-final` | the channel through clock tree, global route, detailed route, or to GDS |
| `make top-eco` | the ECO stage on the routed top: sizing for slew and setup on the extracted wires, then every wire routed again in a session of its own (in `make signoff`) |
| `make chan-orfs TARGET=do-ultx-eco` | the same stage on the routed channel, which needs none and does not run it |
| `make chan-views` | the channel's LEF and Liberty of each corner, each corner in a session of its own |
| `make top-cts`, `top-route`, `top-final` | the top likewise, on the channel's views |
| `make checks`, `make checks-selftest` | flat timing, clock trees, per-lane skew table, SLVT share, utilization, aspect and channels |
| `make check-shift-exceptions` | the proof of the shift-mode exceptions on each level's netlist |
| `make check-model`, `make check-model-selftest` | the channel's Liberty views against flat timing at every crossing pin, both modes, slow and fast (also in `make checks`) |
| `make handoff`, `make handoff-selftest` | the hand-off folder `build/handoff` from the signed-off databases of both levels (doc/handoff.rst) |
| `make scan-shift`, `make scan-shift-selftest` | the scan shift simulation of every chain of both levels |
| `make xcheck` | the four-state reset check in Icarus |
| `bash scripts/run_bench.sh [RUN ...]` | builds the bench with Verilator and runs it |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Each stage is rebuilt when the content of its inputs changes, not their dates
(`scripts/stage_stamp.py`), so a fresh checkout over an existing `build/` keeps
what is still valid. `FLOW_CORES` sets the thread count. Build output goes to
`build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, hand-off views, per-lane skew table, design review, verification |
| `rtl/` | SystemVerilog of the top (`top/`), the channel (`chan/`), shared wrappers (`common/`) and the project's SRAM models (`models/`) |
| `model/` | the reference model and the case generator |
| `tb/` | the top-level testbench, the four-state check and the scan shift benches |
| `tests/cases/` | generated bench inputs and expected lane samples |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, scan, clock tree, ECO and view scripts by level |
| `scripts/` | the project's checks, the scan shift simulation and the stage keeper |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | the table of runs and a record of each run that decided something |
