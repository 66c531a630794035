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

The channel's figures come from its second pass (`runs/chan_route_2.rst`, the
ECO of `runs/chan_eco_2.rst`, flow of commit e28ccfa, RTL of the freeze) and
its sign-off run `runs/chan_signoff_2.rst`. The top's and the flat figures come
from the first routed pass (`runs/top_route_1.rst`, RTL of commit 5307520,
before the freeze), judged by `runs/top_signoff_1.rst` and the project's checks
in `runs/checks_1.rst`. The memories have typical-only timing views, so every
path through a memory is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| channel, functional setup and hold | slack >= 0, every corner | core paths met; hold met (+2.7 ps fast) | runs/chan_signoff_2.rst |
| lane window at the channel's pins | -60 to +60 ps (port budget) | setup -0.4 ps (slow), -2.4 ps (fast); hold met | runs/chan_signoff_2.rst |
| channel, shift-mode hold | slack >= 0 | -189 ps at synchronizer inputs, -80 ps at the lane pins | runs/chan_signoff_2.rst |
| channel IR drop | 1.5% of the 3% per rail | 1.22% (8.5 mV) | runs/chan_signoff_2.rst |
| channel DRC, LVS, grid | no error beyond a stock block's | pass | runs/chan_signoff_2.rst |
| channel clock pin slew | 60 ps at typical | 67 ps at 2 of 5,672 pins | runs/chan_signoff_2.rst |
| top, functional timing | slack >= 0 | setup -38 ps (one grid reader path), hold -27 ps (55 scan inputs, fast) | runs/top_signoff_1.rst |
| top, shift-mode hold | slack >= 0 | -172 ps at one synchronizer (now padded) | runs/top_signoff_1.rst |
| flat timing of the whole chip | slack >= 0 | setup -140 ps, hold -48 ps (slow), lanes and scan inputs | runs/checks_1.rst |
| lane window at the top's pins | -70 to +70 ps, both corners | slow: -98 to +150 ps; fast: lanes 1 and 3 pass, 0 and 2 reach +122 ps | runs/checks_1.rst |
| fwd_clk spread | 150 ps | 212 ps slow, 122 ps fast | runs/checks_1.rst |
| core_clk insertion and skew | 600 ps, 100 ps flat | 826 ps and 270 ps (slow), 479 ps and 148 ps (fast) | runs/checks_1.rst |
| smp_clk insertion and skew | 600 ps, 80 ps per channel | 587 ps, 58 to 61 ps | runs/checks_1.rst |
| routing | no violation | 0 in both levels, no global route overflow | runs/chan_route_2.rst, top_route_1.rst |
| top DRC, LVS | no error beyond a stock block's | pass | runs/top_signoff_1.rst |
| sustained lane rate | >= 491.5 Msps | 491.64 Msps | bench `workload` |
| strobe to first prefix sample | 6 smp_clk cycles | 6 on every symbol | bench `workload` |
| channel cells | planned 26,000, ceiling 52,000 | 51,642 synthesized | runs/chan_signoff_2.rst |
| top cells | planned 16,000, ceiling 32,000 | 35,713 synthesized, 41,673 routed | runs/top_signoff_1.rst, checks_1.rst |
| utilization | 52% | channel 54.8%, top 53.7% routed | runs/checks_1.rst |
| aspect ratio | near 1.3:1 | channel 1.29, top 1.39 | runs/checks_1.rst |
| plain channels between macros | 12 um | 2.0 um at most | runs/checks_1.rst |
| SLVT share | <= 32% of cells | 0% | runs/checks_1.rst |
| coverage | 90% of lines and branches | top 99.2% / 99.2%, channel 100% / 100% | doc/verification.rst, runs/chan_signoff_2.rst |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 (top), 28 of 30 and 18 of 20 (channel) | doc/verification.rst |
| scan shift | every chain | all 4 channel chains (second pass) and all 20 top chains (first pass) pass on the routed netlists | make scan-shift |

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

- The top's second pass (frozen RTL, the routed channel's LEF and views,
  buffered `test_mode` and `scan_in`, supplies of kept cells, padded synchronizer
  inputs) is being routed; the top's figures above are still the first pass's.
- The lanes at the top's pins miss the ±70 ps window at the slow corner (-98 to
  +150 ps) and the forwarded clocks spread 212 ps: the lane nets carry identical
  repeaters but routes of their own length, and one bit's early and late changes
  lie 120 ps apart over paths of about 600 ps. At the channel's own pins the
  window is missed by 0.4 to 2.4 ps.
- `core_clk` insertion is 826 ps against 600 ps and its flat skew 270 ps against
  100 ps (slow corner), because the channel's 76 clock gates add a level and its
  gated branches spread by about 190 ps.
- Shift-mode hold misses where the two trees meet under one clock: the channel's
  synchronizer inputs (-189 ps; the top's now carry a fixed delay, the
  channel's not yet) and its lane pins (-80 ps).
- The repairing ECO round (`flow/common/eco.tcl`) has not completed; the swap
  ECO (`eco_swap.tcl`) runs in the flow.
- `make signoff` from a clean checkout (commit e0c49ac) was started at 14:59 and
  had built the channel to GDS with its views and the top to global route when
  this README was written.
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
