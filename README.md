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

The design is being revised (revision 1 of the plan): each lane's output register
and forwarded-clock gate now sit in a lane port at the top, beside the lane pins,
and both levels' `core_clk` trees are rebuilt to a budget. The figures come from
the fourth routed pass, the first of the revised RTL (commit 14db552): the channel
built with the flow of commit f46aedc (`runs/chan_route_4.rst`, judged in
`runs/chan_signoff_4.rst`), the top with the flow of commit 6786ab9 on that
channel's views (`runs/top_route_4.rst`, judged in `runs/top_signoff_4.rst`), and
the project's flat checks of both (`runs/checks_4.rst`). The top's sign-off run
left out DRC and the RTL-level checks, which CI ran. The memories have
typical-only timing views, so every path through a memory is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| lane window at the top's pins | -62 to +10 ps after uncertainty, both corners | every bit of all four lanes within -48.4 and -1.1 ps (slow), -23.3 and +0.5 ps (fast); sign-off's lane budgets met at every corner (third pass: -59 ps) | runs/checks_4.rst, doc/lane_skew.rst, top_signoff_4.rst |
| fwd_clk spread | 150 ps (plan: about 20) | 28.5 ps slow, 14.0 ps fast (was 191 ps) | runs/checks_4.rst |
| channel, functional setup and hold | slack >= 0, every corner | met | runs/chan_signoff_4.rst |
| channel, shift-mode hold | slack >= 0 | met at the scan inputs (was -62 ps); the lane pins, -5.4 ps in that run, carry a shift-mode exception with its proof since (commit e063983) | runs/chan_signoff_4.rst |
| top, functional setup | slack >= 0 | -74 ps at 7 gearbox endpoints (slow) | runs/top_signoff_4.rst |
| top, functional hold | slack >= 0 | -8.9 ps at 21 grid memory inputs (fast) | runs/top_signoff_4.rst |
| top, shift-mode hold | slack >= 0 | -158 ps at the lane pins, which nothing captures in shift mode | runs/top_signoff_4.rst |
| flat timing of the whole chip | slack >= 0 | setup -74.0 ps; hold -16.9 ps (slow), -42.2 ps (fast, stream registers); shift hold -107.1 ps (lane pins) | runs/checks_4.rst |
| core_clk, top pin to each channel pin | 200 ps, the four within 15 ps | 238.9 to 242.3 ps, 3.4 ps apart | runs/checks_4.rst |
| core_clk, channel pin to registers | 280 ps mean, 50 ps skew | 255.0 ps mean, 146.9 ps skew with OCV | runs/checks_4.rst |
| core_clk insertion and skew | 600 ps, 100 ps flat (plan 500 and 90) | 677.8 ps and 269.7 ps (slow), 462.8 and 191.1 ps (fast); third pass 814 and 268 ps | runs/checks_4.rst |
| smp_clk insertion and skew | 600 ps, 80 ps per channel | 421.4 ps; 112 to 116 ps (slow), 66 to 71 ps (fast) | runs/checks_4.rst |
| static IR drop | 1.5% per level | channel passes; top 1.41% | runs/chan_signoff_4.rst, top_signoff_4.rst |
| clock pin slew | 60 ps at typical | channel 73 of 5,692 pins over (129.5 ps); top 20 pins (355 ps, one new synchronizer) | runs/chan_signoff_4.rst, top_signoff_4.rst |
| slew | 320 ps | channel met (was 378 ps); top 12 pins, 358 ps | runs/chan_signoff_4.rst, top_signoff_4.rst |
| routing | no violation | channel 0; top 30 rectangle-only violations on the trunks' M5 | runs/chan_route_4.rst, top_route_4.rst |
| DRC, LVS | no error beyond a stock block's | channel passes both; top LVS passes, DRC not run | runs/chan_signoff_4.rst, top_signoff_4.rst |
| die area | channel 29,100 um2, top 180,400 um2 | 29,086 and 179,389 um2 | runs/chan_signoff_4.rst, top_signoff_4.rst |
| sustained lane rate | >= 491.5 Msps | 491.64 Msps | bench `workload` |
| strobe to first prefix sample | 6 smp_clk cycles | 6 on every symbol, with the lane port | bench `workload`, `strobes` |
| lowest core_clk to smp_clk ratio | (measured) | 1.123 for a channel, 1.75 with armed slots | bench `ratio`, doc/verification.rst |
| channel cells | planned 26,000, ceiling 52,000 | 51,742 synthesized | runs/chan_signoff_4.rst |
| top cells | planned 16,000, ceiling 32,000 | 36,043 synthesized, 47,323 placed | runs/top_signoff_4.rst |
| utilization | 52% | channel 54.8%, top 54.6% | runs/checks_4.rst |
| aspect ratio | near 1.3:1 | channel 1.29, top 1.39 (the macro rows and the 2 x 2 channels fix the width) | runs/checks_4.rst, doc/floorplan.rst |
| SLVT share | <= 32% of cells | 0% | runs/checks_4.rst |
| coverage | 90% of lines and branches | top 99.7% / 99.6%, channel 100% / 100% | doc/verification.rst |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 (top), 28 of 30 and 19 of 20 (channel) | doc/verification.rst |
| scan shift | every chain | all 4 channel chains and all 20 top chains pass, with lockup latches, on the placed levels; not yet run on the routed fourth pass | make scan-shift |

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

Closed: the specification and interface (`doc/`), the design review table with
revision 1's rows, the bit-exact reference model (`model/`), the RTL of both
levels at full size (`rtl/`), revised; the top-level bench with fifteen runs, all
passing, and the restart run in CI (`tb/`, `scripts/run_bench.sh`); coverage
above 90% at both levels; the four-state reset check; both modes' constraints of
both levels, with written shift-mode exceptions for the synchronizers' first
stages and their proof (`make check-shift-exceptions`); scan chains with lockup
latches wherever a chain changes tree; the sign-off configurations
(`signoff/`); the lane port, whose bits meet the window at both corners with the
four `fwd_clk` within 28.5 ps; the channel of revision 1 routed to GDS with no
router violation and signed off but for its clock pin slew; the top of revision 1
routed to GDS; `make signoff` from a clean checkout
of the frozen RTL's flow (`runs/make_signoff_1.rst`, `runs/make_signoff_2.rst`).

Open, each with its figures in `signoff/pending` and the records in `runs/`:

- `core_clk` budgets: the trunk reaches the channel pins at 240 ps (budget 200),
  the channel's registers at 255 ps mean but with 147 ps of skew (budget 50), and
  the whole tree at 677.8 ps with 269.7 ps of flat skew (specification 600 and
  100 ps). The top's own registers spread 120 ps behind the trunk, which gives the
  gearbox's setup miss of 74 ps.
- The channel's new tree leaves 73 clock pins over the 60 ps slew limit (worst
  129.5 ps); the top's new `u_halt_sync` synchronizer sees 355 ps.
- The top's detailed route left 30 rectangle-only violations on M5 at the
  double-width trunks; the trunk rule gives M5 its own width for the next pass.
- The top's lane pins in shift mode (-158 ps of hold, which nothing captures
  while `fwd_clk` is held low) need the exception and proof that the channel's
  lane outputs have; the shift-mode port skew of the lane ports' leaf is 292 ps
  against 250 ps.
- `smp_clk` skew inside each channel is 112 to 116 ps at the slow corner, with
  the chain's input lockup latch late against the FIFO's read clock.
- Hold at 21 grid memory inputs (-8.9 ps, fast) and flat hold at the stream
  registers (-42.2 ps fast), judged against the mean arrival of all registers.
- The ECO stage (`flow/common/eco.tcl`) repairs in minutes, but its detailed
  route still takes the whole block up again (runs/chan_eco_3.rst), so it is not
  in the make chain.
- One surviving mutant of the top (`ultx_stall`, costing at most one core cycle
  after each pause of the readers) has no test that catches it yet.
- Both levels are over their planned sizes (channel 51,742 cells against
  26,000, top 36,043 against 16,000 and above its 32,000 ceiling), and the top's
  aspect ratio is 1.39:1.
- `make signoff` has not yet run from a clean checkout of the revised design.

The design is not signed off.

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
layers). It took 30 minutes on 15 cores shared with a detailed route (clean clone of 3891c27). Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, the channel's views, `signoff run` on each level, `make checks`, `make scan-shift` and `make xcheck`; fails at the end if any failed |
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
