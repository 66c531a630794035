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

The figures come from the fifth pass, built from a clean clone by `make
signoff`, which had to be continued by hand after two stops in the top's flow
(runs/make_signoff_3.rst): the channel at commit cabc19d (runs/chan_route_5.rst,
runs/chan_signoff_5.rst), the top at commit 8070d32 (runs/top_route_5.rst,
runs/top_signoff_5.rst), and the project's flat checks of both
(runs/checks_5.rst). Figures of the fourth pass, marked as such, come from
runs/top_signoff_4.rst and runs/checks_4.rst. The memories
have typical-only timing views, so every path through a memory is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| channel sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, commit cabc19d | runs/chan_signoff_5.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on setup (-11.1 ps at 14 precoder endpoints) and slew (2 pins); every other check passes but for a stale pending row and the unrecorded figures; DRC, run apart, passes | runs/top_signoff_5.rst |
| channel setup and hold, both modes | slack >= 0, every corner | setup +33.5 ps (slow), hold +1.2 ps (fast) | runs/chan_signoff_5.rst |
| top functional setup | slack >= 0 | -11.1 ps at 14 precoder endpoints (slow); fast +10.6 ps (fourth pass -74.0 ps at the gearbox) | runs/top_signoff_5.rst |
| top functional hold | slack >= 0 | met, +9.7 ps (fast) (fourth pass -8.9 ps at 21 grid memory inputs) | runs/top_signoff_5.rst |
| top shift-mode hold | slack >= 0 | met, +5.0 ps (fast); lane pins excepted with their proof (fourth pass -158 ps) | runs/top_signoff_5.rst, runs/top_shift_5.rst |
| lane window at the top's pins | -62 to +10 ps after uncertainty, both corners | every bit within -48.1 and -1.9 ps (slow), -23.2 and -0.6 ps (fast); sign-off's lane budgets met | runs/checks_5.rst, doc/lane_skew.rst |
| fwd_clk spread | 150 ps (plan: about 20) | 28.0 ps slow, 14.6 ps fast | runs/checks_5.rst, doc/lane_skew.rst |
| core_clk, top pin to each channel pin | 200 ps, the four within 15 ps | 232.3 to 235.0 ps, 2.7 ps apart (fourth pass 238.9 to 242.3) | runs/checks_5.rst |
| core_clk, channel pin to registers | 280 ps mean, 50 ps skew | 266.8 ps mean, 126.5 ps skew (sign-off, slow) | runs/chan_signoff_5.rst |
| core_clk insertion and skew, whole hierarchy | 600 ps, 100 ps (plan 500 and 90) | 541.2 ps and 158.5 ps (slow), 358.7 and 112.3 ps (fast); fourth pass 677.8 and 269.7 ps | runs/checks_5.rst |
| smp_clk insertion and skew | 600 ps, 80 ps in each channel | 366.0 ps; 89.5 to 89.7 ps (slow), 52.4 to 52.7 ps (fast); fourth pass 112 to 116 ps | runs/checks_5.rst |
| flat timing of the whole chip | slack >= 0 | setup -11.1 ps (precoder, slow); hold +8.5 ps slow, +1.2 ps fast; shift hold +32.0 and +3.4 ps | runs/checks_5.rst |
| clock pin slew | 60 ps at typical | channel at most 39.9 ps; top at most 32.4 ps (fourth pass 355 ps at u_halt_sync) | runs/chan_signoff_5.rst, runs/top_signoff_5.rst |
| slew | 320 ps | channel met; top 2 pins, 396.5 ps (fourth pass 12 pins, 358 ps) | runs/chan_signoff_5.rst, runs/top_signoff_5.rst |
| static IR drop | 1.5% per level | channel 1.22%; top 1.40% | runs/chan_signoff_5.rst, runs/top_signoff_5.rst |
| routing | no violation | channel 0; top 0 (fourth pass 30 on the trunks' M5) | runs/chan_route_5.rst, runs/top_route_5.rst |
| DRC, LVS | no error beyond a stock block's | both levels pass both | runs/chan_signoff_5.rst, runs/top_signoff_5.rst |
| die area | channel 29,100 um2, top 180,400 um2 | 29,086 and 179,390 um2 | runs/chan_signoff_5.rst, runs/top_signoff_5.rst |
| sustained lane rate | >= 491.5 Msps | 491.64 Msps | bench `workload` (runs/chan_signoff_5.rst) |
| strobe to first prefix sample | 6 smp_clk cycles | 6 on every symbol | bench `workload`, `strobes` |
| lowest core_clk to smp_clk ratio | (measured) | 1.123 for a channel, 1.75 with armed slots | bench `ratio`, doc/verification.rst |
| channel cells | planned 26,000, ceiling 52,000 | 51,742 synthesized, 56,067 placed | runs/chan_signoff_5.rst |
| top cells | planned 16,000, ceiling 32,000 | 36,043 synthesized, 45,765 placed | runs/top_signoff_5.rst |
| utilization | 52% | channel 54.2%, top 54.4% | runs/checks_5.rst |
| aspect ratio | near 1.3:1 | channel 1.29, top 1.39 (the macro rows and the 2 x 2 channels fix the width) | doc/floorplan.rst |
| SLVT share | <= 32% of cells | 0% | runs/checks_5.rst |
| coverage | 90% of lines and branches | channel 100% / 100%, top 99.7% / 99.6% | runs/chan_signoff_5.rst, doc/verification.rst |
| mutants | 26 of 30, 14 of 20 | channel 28 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | runs/chan_signoff_5.rst, doc/verification.rst |
| scan shift | every chain | all 4 channel chains and all 20 chains through the top pass on the routed fifth pass, every fwd_clk held low | runs/checks_5.rst |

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

The design is not signed off. The channel gives SIGNOFF PASS; the top misses
setup by 11.1 ps at 14 precoder endpoints and the slew limit at 2 precoder
pins, and the project's clock check misses the specification's skew.

Closed: the specification and interface (`doc/`), the design review table with
revision 1's rows, the bit-exact reference model (`model/`), the RTL of both
levels at full size (`rtl/`), revised; the top-level bench with sixteen runs, all
passing, the restart run in CI, and a probe of the gearbox's settle time
(`tb/`, `scripts/run_bench.sh`); coverage above 90% at both levels; the
four-state reset check; both modes' constraints of both levels, with written
shift-mode exceptions for the synchronizers' first stages and for the lane
outputs of both levels, and their proof (`make check-shift-exceptions`); the
gearbox's two-cycle path with its bench probe; scan chains with lockup latches
wherever a chain changes tree; the sign-off configurations (`signoff/`); the lane
port, whose bits meet the window at both corners with the four `fwd_clk` within
28.0 ps; the channel routed and signed off (SIGNOFF PASS); the top routed with
no violation, its lane, hold, shift, clock slew, port skew, IR drop, LVS and
routing checks passing; the channel's views timed on the routed wires; the
hand-off target and the channel's timing-model check (`make handoff`,
`make check-model`, doc/handoff.rst); the integration manual
(doc/integration.rst).

Open, each with its figures in `signoff/pending` and the records in `runs/`:

- Top setup: 14 precoder endpoints miss by up to 11.1 ps at the slow corner,
  because the balancing rounds left three delay buffers on the launching branch,
  which is clocked 96 ps after the capturing one (runs/top_signoff_5.rst).
- Top slew: 2 precoder pins at 396.5 and 370.3 ps after routing, against 320 ps.
- `core_clk` skew across the hierarchy is 158.5 ps at the slow corner (112.3 ps
  fast) against 100 ps; inside each channel it is 140 ps with OCV against the
  plan's 50 ps. Insertion is 541.2 ps, within the specification's 600 ps but over
  the plan's 500, and the trunk reaches the channel pins at 232 to 235 ps against
  the plan's 200.
- `smp_clk` skew inside each channel is 89.6 ps at the slow corner against 80 ps,
  between the chain's input lockup latch and the crossing FIFO's head register.
- The ECO stage (`flow/common/eco.tcl`) repairs in minutes but its detailed route
  takes the whole block up again (runs/chan_eco_3.rst), so it is not in the
  make chain and no ECO round was run on the fifth pass.
- One surviving mutant of the top (`ultx_stall`): the `drain` run catches it in
  the RTL but not in the sign-off draw's flattened copy (doc/verification.rst).
- `make check-model`: the channel's routed-wire views are within tolerance at
  all 616 functional figures (largest +79.6 ps against 190.7 ps), but they are
  written from the functional constraints and carry no arcs from the scan
  inputs, so the top's shift-mode timing through them does not see those pins;
  the flat checks time them and pass (runs/checks_5.rst).
- Both levels are over their planned sizes (channel 51,742 cells against 26,000,
  top 36,043 against 16,000 and above its 32,000 ceiling), and the top's aspect
  ratio is 1.39:1 (doc/floorplan.rst).
- `make signoff` from the clean clone ran in parts after two stops in the top's
  flow (runs/make_signoff_3.rst), and its `make handoff` passed (32 views).
  Release 1.0 has not been made, since it needs one uninterrupted `make signoff`
  and `make handoff` of a single commit.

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
layers). It took 35 minutes on a clean clone of 9d45feb, at the lowest priority beside a DRC run. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from the sources to GDS and the channel's views, `signoff run` on the channel beside the top's flow and on the top beside `make checks`, `make scan-shift` and `make xcheck`; fails at the end if any failed |
| `make chan-cts`, `chan-grt`, `chan-route`, `chan-final` | the channel through clock tree, global route, detailed route, or to GDS |
| `make chan-orfs TARGET=do-ultx-eco` | the ECO stage on the routed channel (not in the chain yet) |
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
