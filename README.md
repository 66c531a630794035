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

Release 1.2 (tag `release-1.2`) is signed off: both levels give SIGNOFF PASS
with `signoff run --release`, and every project check passes. Its figures
come from one whole run, runs/make_signoff_20.rst: `make signoff`, `make
handoff` and `make flow-images`, with the `--release` runs of both levels, on
a clean clone of commit b5e06bc with an empty `build/`; `make signoff` ended
with status 0. The commits from b5e06bc to the tag change only records,
documents, the images and the lane table, so the tagged commit's flow has the
same inputs. Its layouts are the same, byte for byte, as those of
runs/make_signoff_18.rst and runs/make_signoff_19.rst. Release 1.1 (commit
9c40939, tag `release-1.1`) came from the whole run of b5188d7
(runs/make_signoff_9.rst) and carries none of release 1.2's mends of the RTL
(Status, below); release 1.0 (commit a5c22f9, tag `release-1.0`,
runs/make_signoff_5.rst) missed the clock check. Figures of other runs name
their record. The memories have typical-only timing views, so every path
through a memory is an estimate.

| target | specification | release 1.2 (b5e06bc, runs/make_signoff_20.rst) | release 1.1 (b5188d7, runs/make_signoff_9.rst) | also |
|---|---|---|---|---|
| channel sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (29 with `--release`) | SIGNOFF PASS, 28 checks passed |  |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (30 with `--release`) | SIGNOFF PASS, 29 checks passed |  |
| channel setup and hold, both modes | slack >= 0, every corner | setup +19.5 ps (slow), hold +2.1 ps (fast) | setup +15.6 ps (slow), hold +4.9 ps (fast) |  |
| top functional setup | slack >= 0 | +6.5 ps (slow), +249.6 ps (fast) | +8.7 ps (slow), +10.5 ps (fast) |  |
| top functional hold | slack >= 0 | +18.7 ps (slow), +6.3 ps (fast) | +14.1 ps (slow), +7.4 ps (fast) |  |
| top shift-mode hold | slack >= 0 | +18.7 ps (slow), +5.7 ps (fast) | +26.1 ps (slow), +7.4 ps (fast) | lane pins excepted with their proof, runs/top_shift_5.rst |
| lane window at the top's pins | -62 to +10 ps after uncertainty, both corners | every bit within -48.4 and -3.0 ps (slow), -23.5 and -1.1 ps (fast) | every bit within -47.9 and -1.7 ps (slow), -23.1 and -0.5 ps (fast) | sign-off's lane budgets met; doc/lane_skew.rst |
| fwd_clk spread | 150 ps (plan: about 20) | 29.8 ps slow, 14.4 ps fast | 27.8 ps slow, 14.4 ps fast | doc/lane_skew.rst |
| core_clk, top pin to each channel pin | plan: 200 ps, the four within 15 ps | 215.2 to 219.6 ps, 4.4 ps apart | 234.3 to 239.0 ps, 4.7 ps apart |  |
| core_clk, channel pin to registers | plan: 280 ps mean, 50 ps skew | 275.1 to 275.9 ps mean, 74.0 ps skew with OCV | 267.2 to 268.4 ps mean, 73.9 ps skew with OCV |  |
| core_clk insertion and skew, whole hierarchy | 600 ps, 100 ps (plan 500 and 90) | 516.1 ps and 88.0 ps (slow); 343.2 and 76.6 ps (fast) | 532.0 ps and 96.9 ps (slow); 359.4 and 75.4 ps (fast) |  |
| smp_clk insertion and skew | 600 ps, 80 ps in each channel | 369.3 ps; 48.3 to 48.4 ps (slow), 28.6 to 28.7 ps (fast) | 366.8 ps; 65.6 to 65.7 ps (slow), 39.0 to 39.2 ps (fast) |  |
| flat timing of the whole chip | slack >= 0 | setup +6.5 ps slow, +11.1 ps fast; hold +13.6 and +3.3 ps; shift hold +33.0 and +4.3 ps | setup +8.7 ps slow, +10.5 ps fast; hold +14.1 and +4.9 ps; shift hold +32.3 and +8.7 ps |  |
| clock pin slew | 60 ps at typical | top at most 30.2 ps; channel 30.9 ps | top at most 26.6 ps; channel passes |  |
| slew | 320 ps | both levels met | both levels met |  |
| static IR drop | 1.5% per level | channel 1.22%; top 1.10% | channel 1.22%; top 1.40% |  |
| routing | no violation | channel 0; top 0 after its ECO | channel 0; top 0 after its ECO |  |
| DRC, LVS | no error beyond a stock block's | both levels pass both (the top's DRC on 370 of 1,850 windows) | both levels pass both (the top's DRC on 360 of 1,800 windows) |  |
| die area | channel 29,100 um2, top 180,400 um2 | 29,086 and 179,389 um2 | 29,086 and 179,389 um2 |  |
| sustained lane rate | >= 491.5 Msps | 491.64 Msps | 491.64 Msps | bench `workload` |
| strobe to first prefix sample | 6 smp_clk cycles | 6 on every symbol | 6 on every symbol | bench `workload`, `strobes` |
| lowest core_clk to smp_clk ratio | (measured) | not read in this run | 1.123 for a channel, 1.75 with armed slots | bench `ratio`, doc/verification.rst |
| channel cells | planned 26,000, ceiling 52,000 | 51,859 synthesized | 51,742 synthesized |  |
| top cells | planned 16,000, ceiling 32,000 | 36,391 synthesized | 36,043 synthesized |  |
| utilization | 52% | channel 54.6%, top 54.3% | channel 54.3%, top 54.4% |  |
| aspect ratio | near 1.3:1 | channel 1.29, top 1.34 | channel 1.29, top 1.39 | the macro rows and the 2 x 2 channels fix the width; doc/floorplan.rst |
| SLVT share | <= 32% of cells | 0% | 0% |  |
| coverage | 90% of lines and branches | channel 100%; top 99.7% of lines, 99.5% of branches by its own bench | channel passes; top 99.7% of lines, 99.6% of branches by its own bench |  |
| mutants | 26 of 30, 14 of 20 | channel 27 of 30 and 19 of 20; top 27 of 30 and 20 of 20 | channel 28 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | doc/verification.rst |
| scan shift | every chain | every chain of both routed levels passes | every chain of both routed levels passes, every fwd_clk held low |  |
| channel timing view against flat timing | within each tree's tolerance | both modes pass at both corners; largest share of the tolerance 74% (func slow) | both modes pass at both corners; shift mode at most +47.0 ps against 109.4 ps (slow) and +33.6 ps against 65.4 ps (fast), at `scan_in[3]` | runs/model_view_1.rst |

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

Release 1.2 (tag `release-1.2`) is the signed-off design: its layouts are
those of the whole run of b5e06bc (runs/make_signoff_20.rst), both levels give
SIGNOFF PASS with `--release`, every project check passes, and the table
above gives its figures. Release 1.1 (tag `release-1.1`, commit 9c40939)
was the signed-off design before it.

Against release 1.1, release 1.2 adds spare cell groups at both levels (doc/floorplan.rst), the
`REVISION` register at 0x007 (doc/interface.rst), a metal-only ECO stage with
its base-layer check (doc/metal_eco.rst), the top outline of 490.698 x
365.58 um, 1.342:1 (runs/top_outline_1.rst), timing of spares once used
(runs/spare_timing_1.rst), and five mends of the RTL, each with runs of the
second bench that fail on the earlier RTL:

| mend | commit | runs |
|---|---|---|
| a `CTRL` write in the first cycles after a reset keeps symbol 0 | 3eee7b6 | `ctrl_restart` |
| no skip is lost beyond seven outstanding | 3eee7b6 | `skip_count` |
| a request held across a core reset performs no access | 3eee7b6 | `held_request` |
| an accepted symbol leaves whole after an early strobe | 3eee7b6 | `early_flush` |
| a strobe on either of the two edges after an early or empty strobe is empty | 9d46298 | `early_before_own`, `empty_then_ready`, `skip_then_ready` |

The records are runs/rtl_mend_1.rst and runs/bench_strobe_skip_1.rst. All
seven runs are in the second bench of both sign-off configurations.

Layouts on the way to release 1.2, each from a whole run (that of da23b96 on a copy of the one before, that of 97c7537 on the build of the one before, its ECO and final stages built again):

| commit | mends carried | result | record |
|---|---|---|---|
| 411645a | the four of 3eee7b6 | SIGNOFF PASS at both levels (`--release` not run); the clock check fails, `core_clk` skew 132.1 ps slow against 100 ps | runs/make_signoff_12.rst |
| 9c6783a | all five | channel SIGNOFF PASS; the top's flow reached GDS and its sign-off ended at 21 checks passed, with no verdict; flat timing passes; the clock check fails, `core_clk` skew 141.4 ps slow | runs/make_signoff_13.rst |
| 4a090ea | all five | channel SIGNOFF PASS, also with `--release`; top SIGNOFF FAIL on slack (hold -24.1 ps fast, setup -19.3 ps slow); the clock check fails, `core_clk` skew 122.6 ps slow | runs/make_signoff_14.rst |
| da23b96 | all five | `make signoff` on a copy of that build, the top's ECO and final stages rebuilt: channel SIGNOFF PASS; top SIGNOFF FAIL on drc (two M7.W.3 markers on the `smp_clk` trunk) and levels (the channel's run had not finished; `--only levels` passes after it); flat timing passes (setup +3.7 ps slow); the clock check fails, `core_clk` skew 106.4 ps slow, 79.6 ps fast | runs/make_signoff_15.rst |
| c9bc611 | all five | from an empty `build/` (stages through the top's route at e9f76db, with the same inputs): channel SIGNOFF PASS (28); the top's run fails slack (setup -9.3 ps slow, hold -1.3 ps fast) and had not reached its verdict or its DRC when recorded; flat timing fails the same; the clock check fails, `core_clk` skew 129.5 ps slow (92.9 ps fast), on the top's earliest registers at 371.4 ps | runs/make_signoff_16.rst |
| 767f6c2 | all five | from an empty `build/` (stages through the top's route at 406a236, with the same inputs): channel SIGNOFF PASS (28), also with `--release` (29); the top's run fails slack on hold alone (-1.05 ps fast, both modes, at `u_precoder/y[14]`) and had not reached its verdict or its DRC when recorded; flat setup passes (+9.8 ps slow, +11.1 ps fast), flat hold misses by 1.1 ps fast on two scan endpoints; the clock check fails, `core_clk` skew 121.0 ps slow, on `g_antenna[0].u_buffer/entry_data[1][6]` at 379.9 ps (fast corner not read) | runs/make_signoff_17.rst |
| 97c7537 | all five | on the build of make_signoff_17, the top's ECO reroute and final stages built again (the run at f274804 before it failed the top's LVS on five wire ends, its database written after the extraction): channel SIGNOFF PASS (28), also with `--release` (29); the top's record run and its `--release` run fail `levels` alone (28 and 29 passed, slack, LVS and DRC among them: setup +6.5 ps slow, hold +6.3 ps fast), since `make top-final` merged the channel's GDS again after the channel's first run and the `--release` run began as the channel's second run started; a second top `--release` run passes `levels` and fails `record` alone, on power (348.33 mW with the channels, 68.588 mW recorded without them); every project check passes, `core_clk` skew 88.0 ps slow and 76.6 ps fast; `make handoff` passes. On the same build, with the channel's run in place: top record run SIGNOFF PASS (29), then top `--release` run SIGNOFF PASS (30) | runs/make_signoff_18.rst, runs/make_signoff_19.rst |
| b5e06bc | all five | from an empty `build/`, in one run: `make signoff` with status 0, channel SIGNOFF PASS (28; 29 with `--release`), top SIGNOFF PASS (29; 30 with `--release`); every project check passes, `core_clk` skew 88.0 ps slow and 76.6 ps fast; `make handoff` passes; the layouts equal those of 97c7537 byte for byte. Release 1.2 | runs/make_signoff_20.rst |

The threshold step of the top's ECO stage (doc/integration.rst) swaps 66
cells of the top's `core_clk` tree and 7 cells on hold paths from LVT to RVT
after the reroute, and writes them into the routed database as it stood
before the extraction.

Open:

- the ECO sign-off of a used spare: the case eco/chan_spare_path_1 puts a
  spare buffer and a spare flop into timed `core_clk` paths with the function
  kept, and the edit session times both. Its route on the routed channel of
  3eee7b6 stopped at the stage's 90-minute limit with 38 violations (the limit
  is now 5 h), and no `signoff run` on an ECO database has run, so it is not
  shown that sign-off reports such a path. This stays a miss of the ECO
  sign-off;
- the metal-only ECO trials.

The scripts and cases of metal-only ECOs (eco/, flow/metal_eco.mk) run on a
routed build of commit 411645a or later and are outside the make chain and CI.

Closed, as release 1.2 shows them (runs/make_signoff_20.rst; release 1.1 in runs/make_signoff_9.rst):

- the specification, interface and integration manual (`doc/`), the design
  review table, and the bit-exact reference model (`model/`);
- the RTL of both levels at full size (`rtl/`) and the top-level bench with its
  runs, the restart run in CI and the gearbox probe (`tb/`,
  `scripts/run_bench.sh`), with coverage above 90% at both levels;
- the four-state reset check, both modes' constraints of both levels with the
  shift-mode exceptions and their proof (`make check-shift-exceptions`), and the
  scan chains with lockup latches wherever a chain changes tree;
- the lane port, whose bits meet the window at both corners with the four
  `fwd_clk` within 29.8 ps (27.8 ps in release 1.1);
- both levels routed from an empty `build/` in one run, the top repaired by
  the ECO stage of the make chain (`make top-eco`), with a kept final stage
  leaving its GDS alone (`make ci-stage-keep`);
- flat timing of the whole chip in both modes at both corners;
- `core_clk` skew through the hierarchy, 88.0 ps slow and 76.6 ps fast, and
  `smp_clk` skew in every channel, 48.4 ps slow, against 100 and 80 ps;
- the channel's timing views, written one corner a session with the scan arcs,
  which the model check finds within tolerance in both modes at both corners;
- the hand-off target (`make handoff`, doc/handoff.rst).

Open in release 1.1 and release 1.2 alike (listed misses and limits;
`signoff/pending` holds no row):

- Both levels are over their planned sizes (release 1.2: channel 51,859
  synthesized cells against 26,000, top 36,391 against 16,000 and above its
  32,000 ceiling; sign-off's size check counts 48,386 and 33,373 cells with
  buffers and ties aside, within its limits). The top's aspect ratio is
  1.342:1 in release 1.2 and 1.39:1 in release 1.1 (doc/floorplan.rst).
- The plan's tighter `core_clk` budgets are over: in release 1.2 the trunk
  reads 215.2 to 219.6 ps against 200 ps, each channel 74.0 ps skew against
  50 ps, and insertion 516.1 ps against 500 ps (skew 88.0 ps, within the plan's
  90 ps); in release 1.1 234.3 to 239.0 ps, 73.9 ps, 532.0 ps and 96.9 ps. The
  specification's limits are met.
- The channel's views carry no check at an input lockup latch's closing
  edge, which flat timing makes as the latch's borrow limit (380 ps left at the
  slow corner at the shift period; runs/model_view_1.rst).
- The model check counts the input budgets of its two sessions from
  different reference registers, about 15 ps apart at `scan_in[3]`
  (runs/model_check_3.rst). This is listed as a weakness of the check.

## Use

The project needs OpenROAD, ORFS (in `$FLOW_HOME`), Yosys, Verilator, Icarus,
KLayout, Python 3 with NumPy, and the sign-off tool `signoff`, which judges every
level. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff lock`, the design, bench and mutant checks of both levels, the
stage keeper's test (`ci-stage-keep`: a kept final stage leaves its GDS
alone), the bench's restart run (which forces nets inside the channels, so sign-off cannot
run it), the four-state reset check in Icarus with its selftest, the channel's flow through
global placement, the top's synthesis, `signoff run --early` on the placed
channel and the synthesized top (unconstrained endpoints, constraints that match
nothing, port budgets and exceptions), and the floorplan and scan check of both
levels with its selftest (utilization, macros, pins, supplies, chains, routing
layers), and the spare cell check of the placed channel with its selftest. It took 84.5 minutes through `.ci/run` on a clean clone of dbf5e06 with an empty `HOME`, alone on the machine; the mutant runs take most of it. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, with the top's ECO stage, and the channel's views, `signoff run` on the channel beside the top's flow and on the top, once the channel's run has ended, beside `make checks`, `make scan-shift` and `make xcheck`; fails at the end if any failed. `SIGNOFF_RUN_JOBS` and `TOP_SIGNOFF_RUN_JOBS` set each run's jobs; release runs (`signoff run --release`) come after, since these write the record |
| `make chan-cts`, `chan-grt`, `chan-route`, `chan-final` | the channel through clock tree, global route, detailed route, or to GDS |
| `make top-eco` | the ECO stage on the routed top: sizing for slew and setup on the extracted wires, then every wire routed again in a session of its own (in `make signoff`) |
| `make chan-orfs TARGET=do-ultx-eco` | the same stage on the routed channel, which needs none and does not run it |
| `make chan-views` | the channel's LEF and Liberty of each corner, each corner in a session of its own |
| `make top-cts`, `top-route`, `top-final` | the top likewise, on the channel's views |
| `make checks`, `make checks-selftest` | flat timing, clock trees, per-lane skew table, SLVT share, utilization, aspect and channels, spare cells where the floorplan put them |
| `make check-shift-exceptions` | the proof of the shift-mode exceptions on each level's netlist |
| `make check-model`, `make check-model-selftest` | the channel's Liberty views against flat timing at every crossing pin, both modes, slow and fast (also in `make checks`) |
| `make handoff`, `make handoff-selftest` | the hand-off folder `build/handoff` from the signed-off databases of both levels (doc/handoff.rst) |
| `make scan-shift`, `make scan-shift-selftest` | the scan shift simulation of every chain of both levels |
| `make xcheck` | the four-state reset check in Icarus |
| `bash scripts/run_bench.sh [RUN ...]` | builds the bench with Verilator and runs it |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

Each stage is rebuilt when the content of its inputs changes, not their dates
(`scripts/stage_stamp.py`), so a fresh checkout over an existing `build/` keeps
what is still valid. A kept final stage does not run ORFS's `finish`, whose
GDS merge runs whenever it is asked for and would give the file a new hash
with the same database. `FLOW_CORES` sets the thread count. Build output goes to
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
