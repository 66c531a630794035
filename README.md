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

The figures come from the second routed pass of both levels, on the frozen RTL:
the channel of `runs/chan_route_2.rst` with the ECO of `runs/chan_eco_2.rst`
(flow of commit e28ccfa) and the top of `runs/top_route_2.rst` (flow of commit
89e66cf), judged by the sign-off runs `runs/chan_signoff_2.rst` and
`runs/top_signoff_2.rst` and by the project's checks in `runs/checks_2.rst`.
The memories have typical-only timing views, so every path through a memory is
an estimate.

| target | specification | measured | run |
|---|---|---|---|
| channel, functional setup and hold | slack >= 0, every corner | core paths met; hold met (+2.7 ps fast) | runs/chan_signoff_2.rst |
| lane window at the channel's pins | -60 to +60 ps (port budget) | setup -0.4 ps (slow), -2.4 ps (fast); hold met | runs/chan_signoff_2.rst |
| top, functional setup | slack >= 0 | core paths met; west lanes -122 ps at the pins | runs/top_signoff_2.rst |
| top, functional hold | slack >= 0 | -1.5 ps (2 scan inputs, slow), -7 ps (9 grid memory inputs, fast), lanes -8 ps | runs/top_signoff_2.rst |
| shift-mode hold | slack >= 0 | channel -189 ps (synchronizer inputs), -80 ps (lane pins); top -113 ps (scan_in[16]) | runs/chan_signoff_2.rst, top_signoff_2.rst |
| flat timing of the whole chip | slack >= 0 | setup -119.5 ps (lanes), hold -19.0 ps (slow) | runs/checks_2.rst |
| lane window at the top's pins | -70 to +70 ps, both corners | lanes 1 and 3 pass (-50 to +21 ps); lanes 0 and 2 reach +130 ps (slow) | runs/checks_2.rst, doc/lane_skew.rst |
| fwd_clk spread | 150 ps | 146 ps slow, 82 ps fast | runs/checks_2.rst |
| core_clk insertion and skew | 600 ps, 100 ps flat | 828 ps and 240 ps (slow), 477 ps and 128 ps (fast) | runs/checks_2.rst |
| smp_clk insertion and skew | 600 ps, 80 ps per channel | 559 ps, 66 to 69 ps | runs/checks_2.rst |
| static IR drop | 1.5% per level | channel 1.22%; top 4.68% (VSS), 3.28% (VDD) | runs/chan_signoff_2.rst, top_signoff_2.rst |
| clock pin slew | 60 ps at typical | channel 67 ps at 2 of 5,672 pins; top met | runs/chan_signoff_2.rst, top_signoff_2.rst |
| routing | no violation | 0 in both levels, no global route overflow | runs/chan_route_2.rst, top_route_2.rst |
| DRC, LVS | no error beyond a stock block's | both pass at both levels | runs/chan_signoff_2.rst, top_signoff_2.rst |
| sustained lane rate | >= 491.5 Msps | 491.64 Msps | bench `workload` |
| strobe to first prefix sample | 6 smp_clk cycles | 6 on every symbol | bench `workload` |
| channel cells | planned 26,000, ceiling 52,000 | 51,642 synthesized, 58,411 routed | runs/chan_signoff_2.rst, checks_2.rst |
| top cells | planned 16,000, ceiling 32,000 | 35,713 synthesized, 41,267 routed | runs/checks_2.rst |
| utilization | 52% | channel 54.9%, top 53.7% routed | runs/checks_2.rst |
| aspect ratio | near 1.3:1 | channel 1.29, top 1.39 | runs/checks_2.rst |
| plain channels between macros | 12 um | 2.0 um at most | runs/checks_2.rst |
| SLVT share | <= 32% of cells | 0% | runs/checks_2.rst |
| coverage | 90% of lines and branches | top 99.2% / 99.2%, channel 100% / 100% | doc/verification.rst, runs/chan_signoff_2.rst |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 (top), 28 of 30 and 18 of 20 (channel) | doc/verification.rst |
| scan shift | every chain | all 4 channel chains and all 20 top chains pass on the routed netlists | make scan-shift |

## RTL freeze

The RTL is frozen at commit f343691, the read control's correction that the
bench run `stalls` called for. The outlines of both levels are fixed in the
specification (section Outlines). From this commit on CI also runs coverage, and
any later RTL change needs a reason from a report, a review or a failing test.
The routed layouts of the first pass (commit 296fb62 for the channel, 5307520's
RTL for both) predate the freeze; the channel's RTL is unchanged by it, the
top's read control, sequencer and top module are not.

## Status

Closed: the specification and interface (`doc/`), the design review table, the
bit-exact reference model (`model/`), the RTL of both levels at full size
(`rtl/`), frozen; the top-level bench with twelve runs, all passing (`tb/`);
coverage above 90% at both levels; the four-state reset check; both modes'
constraints of both levels (`constraints/`); the sign-off configurations
(`signoff/`); the clock trees of both levels; both levels routed to GDS with no
router violation; the channel's views from its routed layout; a whole sign-off
run of each level; the scan shift simulation through every chain of both
routed levels; and the project's layout checks (`make checks`), each with a
selftest.

Open, each with its figures in `signoff/pending` and the records in `runs/`:

- The west lanes (0 and 2) at the top's pins change up to 130 ps late against
  their forwarded clock: their 34 nets carry identical repeaters across 175 um
  of corridor, but the router gives each its own length. The lanes need one
  route pattern, a bundle on one layer. At the channel's own pins the window is
  missed by 0.4 to 2.4 ps.
- `core_clk` insertion is 828 ps against 600 ps and its flat skew 240 ps against
  100 ps (slow corner), because the channel's 76 clock gates add a level, its
  gated branches spread by about 190 ps, and the top's registers are delayed to
  the channel's latency.
- The top's static drop is 4.68% (VSS) and 3.28% (VDD) against 1.5%: its M7
  straps at 10.8 um carry the channels' 280 mW.
- Shift-mode hold misses where the two trees meet under one clock: the channel's
  synchronizer inputs (-189 ps; the top's already carry a fixed delay), its lane
  pins (-80 ps) and one top scan input (-113 ps).
- A few pins over the slew limits (one channel scan input, two channel clock
  pins, nine top pins) and hold misses of a few picoseconds at scan and memory
  inputs after routing.
- The top's database reads the channel's LEF back with other obstructions on the
  implant layers and M1 to M6 than the view file has; the cause is not known.
- The repairing ECO round (`flow/common/eco.tcl`) has not completed; the swap
  ECO (`flow/common/eco_swap.tcl`) runs in the flow.
- `make signoff` from a clean checkout of commit e0c49ac (the frozen RTL and the
  second-pass settings, before the synchronizer delay and the ECO stage) had
  built both levels to their final databases when this was written; its
  sign-off runs had not ended.
- Across an `smp_clk` reset alone the strobe count restarts with the next whole
  symbol (design review R2).
- Both levels are over their planned sizes (channel 51,642 cells against
  26,000, top 35,713 against 16,000 and above its 32,000 ceiling), and the top's
  aspect ratio is 1.39:1, because the grid macros and channels fix its width.

The design is not signed off.

## Use

The project needs OpenROAD, ORFS (in `$FLOW_HOME`), Yosys, Verilator, Icarus,
KLayout, Python 3 with NumPy, and the sign-off tool `signoff`, which judges every
level. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff lock`, the design, bench and mutant checks of both levels, the
four-state reset check in Icarus with its selftest, the channel's flow through
global placement, the top's synthesis, `signoff run --early` on the placed
channel and the synthesized top (unconstrained endpoints, constraints that match
nothing, port budgets and exceptions), and the floorplan and scan check of both
levels with its selftest (utilization, macros, pins, supplies, chains, routing
layers). It takes about 27 minutes on 15 cores. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, the channel's views, `signoff run` on each level, `make checks`, `make scan-shift` and `make xcheck`; fails at the end if any failed |
| `make chan-cts`, `chan-grt`, `chan-route`, `chan-final` | the channel through clock tree, global route, detailed route, or to GDS |
| `make chan-views` | the channel's LEF and Liberty of each corner, each corner in a session of its own |
| `make top-cts`, `top-route`, `top-final` | the top likewise, on the channel's views |
| `make checks`, `make checks-selftest` | flat timing, clock trees, per-lane skew table, SLVT share, utilization, aspect and channels |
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
| `doc/` | specification, interface, floorplan, integration notes, design review, verification |
| `rtl/` | SystemVerilog of the top (`top/`), the channel (`chan/`), shared wrappers (`common/`) and the project's SRAM models (`models/`) |
| `model/` | the reference model and the case generator |
| `tb/` | the top-level testbench, the four-state check and the scan shift benches |
| `tests/cases/` | generated bench inputs and expected lane samples |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, scan, clock tree, ECO and view scripts by level |
| `scripts/` | the project's checks, the scan shift simulation and the stage keeper |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | the table of runs and a record of each run that decided something |
