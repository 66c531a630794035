# Bioko-ULTX

Bioko-ULTX is the NR uplink shared-channel transmit chain of an FR2
fixed-wireless modem, for one 400 MHz CP-OFDM carrier at 120 kHz subcarrier
spacing. It takes codeword bits on a 64-bit AXI4-Stream, scrambles, maps, layers,
adds DMRS, precodes onto four antennas and writes a resource grid; each of four
hardened channel partitions then rotates, transforms (4,096-point IFFT), adds the
cyclic prefix and sends 491.52 Msps on a source-synchronous lane. It is built in
ASAP7 at 1.0625 GHz as the top level `ultx_top` with eight grid SRAMs and four
copies of `ultx_chan` with ten SRAMs each.

![placed top level, grid SRAMs west and the four channels east](doc/images/ultx_top_place.png)

## Targets and results

Figures come from the runs named in `runs/`, on the RTL of commit 5307520 (the
last RTL change) and the flow of commit fde20d3. "Not run" marks a target that no
run has measured yet.

| target | specification | measured | run |
|---|---|---|---|
| core_clk, slow corner, channel | 941 ps, WNS >= 0 | +23 ps at detailed placement (ideal clocks) | runs/chan_place_4.rst |
| core_clk, slow corner, top | 941 ps, WNS >= 0 | +23 ps at detailed placement (ideal clocks) | runs/top_place_3.rst |
| sustained lane rate | >= 491.5 Msps | 491.64 Msps | bench `workload` |
| strobe to first prefix sample | 6 smp_clk cycles | 6 on every symbol | bench `workload` |
| channel cells | planned 26,000, ceiling 52,000 | 51,652 synthesized, 55,862 placed | runs/chan_place_4.rst |
| top cells | planned 16,000, ceiling 32,000 | 35,725 synthesized, 47,939 placed | runs/top_place_3.rst |
| utilization | 52% | channel 52.0%, top 52.8% | runs/chan_place_4.rst, top_place_3.rst |
| aspect ratio | near 1.3:1 | channel 1.29, top 1.39 | doc/floorplan.rst |
| SLVT share | <= 32% of cells | 0% (LVT and RVT only) | flow settings |
| lane window at the pins | +-70 ps of fwd_clk falling | not run (needs the clock tree) | |
| fwd_clk spread | <= 150 ps | not run | |
| clock skew, insertion | 100 / 80 ps, 600 ps | not run; the stock tree gave 252 ps skew in the channel | runs/chan_cts_trial_1.rst |
| static IR drop | 1.5% per level | not run | |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (one survivor still needs a test) | sign-off mutants, doc/verification.rst |

## Status

Closed: the specification and interface (`doc/`), the design review table, the
bit-exact reference model (`model/`), the RTL of both levels at full size
(`rtl/`), the top-level bench with eleven runs (`tb/`), the four-state reset
check, both modes' constraints of both levels (`constraints/`), the sign-off
configurations (`signoff/`), and the flow through detailed placement of both
levels at the real clock (`flow/`).

Open:

- Both levels are over their planned sizes (channel 51,652 cells against 26,000,
  top 35,725 against 16,000 and above its 32,000 ceiling). The specification
  gives the reasons and the corrected figures.
- The top's aspect ratio is 1.39:1, because the grid macros and channels fix its
  width at 52% utilization.
- The clock trees, routing, GDS, the channel's views after its tree, whole
  sign-off runs, the per-lane skew table, the flat timing, clock, slew and IR
  scripts, the scan shift simulation and RTL freeze have not been done. A trial
  of the stock tree and route on the channel is recorded; its router stop at the
  64x64 register files, whose pins lay off the M4 tracks, is fixed in the
  floorplan.
- Across an `smp_clk` reset alone the strobe count restarts with the next whole
  symbol (design review R2).

The design is not signed off.

## Use

The project needs OpenROAD, ORFS (in `$FLOW_HOME`), Yosys, Verilator, Icarus,
KLayout, Python 3 with NumPy, and the sign-off tool `signoff`, which judges every
level. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff lock`, the design, bench and mutant checks of both levels, the
four-state reset check in Icarus with its selftest, the channel's flow through
detailed placement and its timing views, the top's synthesis, `signoff run
--early` on the placed channel and the synthesized top (unconstrained endpoints, constraints that match nothing, port
budgets and exceptions), and the floorplan and scan check of both levels with its
selftest (utilization, macros, pins, supplies, chains, routing layers). It takes
about 26 minutes on 15 cores. Other targets:

| target | what it does |
|---|---|
| `bash scripts/run_bench.sh [RUN ...]` | builds the bench with Verilator and runs it |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `python3 model/test_model.py` | the model's self-checks |
| `make chan-place`, `make chan-dplace` | the channel through global or detailed placement |
| `make top-place`, `make top-dplace` | the top through global or detailed placement |
| `make xcheck` | the four-state reset check in Icarus |

Build output goes to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `rtl/` | SystemVerilog of the top (`top/`), the channel (`chan/`), shared wrappers (`common/`) and the project's SRAM models (`models/`) |
| `model/` | the reference model and the case generator |
| `tb/` | the top-level testbench |
| `tests/cases/` | generated bench inputs and expected lane samples |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, scan and placement scripts by level |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | the table of runs and a record of each run that decided something |
