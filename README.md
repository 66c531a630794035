# Bioko-ULTX

Bioko-ULTX is the NR uplink shared-channel transmit chain of an FR2
fixed-wireless modem, for one 400 MHz CP-OFDM carrier at 120 kHz subcarrier
spacing. It takes codeword bits on a 64-bit AXI4-Stream, scrambles, maps, layers,
adds DMRS, precodes onto four antennas and writes a resource grid; each of four
hardened channel partitions then rotates, transforms (4,096-point IFFT), adds the
cyclic prefix and sends 491.52 Msps on a source-synchronous lane. It is built in
ASAP7 at 1.0625 GHz as the top level `ultx_top` with eight grid SRAMs and four
copies of `ultx_chan` with ten SRAMs each.

![placed channel](doc/images/ultx_chan_place.png)

## Targets and results

Figures come from the runs named, on the commit given in the status section.
"Not run" marks a target that no run has measured yet.

| target | specification | measured | run |
|---|---|---|---|
| core_clk period, slow corner | 941 ps, WNS >= 0 | channel placed: +30 ps (ideal clocks) | runs/chan_place_2.rst |
| smp_clk period | 2,034 ps | channel placed: met | runs/chan_place_2.rst |
| sustained lane rate | >= 491.5 Msps | 491.64 Msps | bench `workload` |
| strobe to first prefix sample | 6 smp_clk cycles | 6 on every symbol | bench `workload` |
| channel cells | planned 26,000, ceiling 52,000 | 51,579 synthesized, 55,961 placed | runs/chan_synth_1.rst, chan_place_2.rst |
| top cells | planned 16,000, ceiling 32,000 | 79,104 before the precoder change | runs/top_synth_1.rst |
| utilization | 52% | channel 47.4% | runs/chan_place_2.rst |
| aspect ratio | near 1.3:1 | channel 1.30 | doc/floorplan.rst |
| SLVT share | <= 32% of cells | 0% (LVT and RVT only) | flow settings |
| lane window at the pins | +-70 ps of fwd_clk falling | not run (needs the clock tree) | |
| fwd_clk spread | <= 150 ps | not run | |
| clock skew, insertion | 100 / 80 ps, 600 ps | not run | |
| static IR drop | 1.5% per level | not run | |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff mutants |

## Status

Closed: the specification and interface (`doc/`), the design review table, the
bit-exact reference model (`model/`), the RTL of both levels (`rtl/`), the
top-level bench with eleven runs (`tb/`), both modes' constraints of both levels
(`constraints/`), the sign-off configurations (`signoff/`), and the flow through
detailed placement of the channel (`flow/`).

Open: the top's placement, the clock trees, routing, GDS and a whole sign-off
run of either level, the per-lane skew table, the flat timing, clock and IR
scripts, and the RTL freeze. The design is not signed off. Open items stand in
`signoff/pending` and `tb/pending` with their figures.

## Use

The project needs OpenROAD, ORFS (in `$FLOW_HOME`), Yosys, Verilator, Icarus,
KLayout, Python 3 with NumPy, and the sign-off tool `signoff`, which judges every
level. The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff lock`, the design, bench and mutant checks of both levels, the
channel's flow through placement, `signoff run --early` on both levels, and the
floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `bash scripts/run_bench.sh [RUN ...]` | builds the bench with Verilator and runs it |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `python3 model/test_model.py` | the model's self-checks |
| `make chan-place`, `make chan-dplace` | the channel through global or detailed placement |
| `make top-place` | the top through placement |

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
