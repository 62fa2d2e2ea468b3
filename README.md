# KATAHDIN-BSP

KATAHDIN-BSP is the dispersion-compensating beat processor of one fiber channel of an
FMCW lidar receiver. It takes 1,024-sample chirp records of 12-bit I/Q beat samples,
removes the residual sweep phase, corrects fiber dispersion by overlap-save filtering
with a block-floating-point FFT engine of two radix-2 lanes, takes the 1,024-point range
transform and sends up to eight refined peaks a record on a 64-bit valid/ready stream.
A 32-bit AXI4-Lite port loads the tables and controls. It is one flat hard block in IHP
SG13G2 at 115 MHz with 15 SRAMs, built by OpenROAD-flow-scripts and the project's own
hooks. Two revisions come from one tree: `base`, and `final`, which adds up/down-chirp
pairing (define `BSP_FINAL`) in the same outline and pin placement.

![Routed base revision](runs/img/base_route.png)

The routed base revision (run R4 in `runs/`): working banks (WB), record buffer (REC),
phasor (PH), correction (CORR) and twiddle (TW) SRAMs in four rows around two streets,
the northeast keep-out for the chip's fuse bank, and the standard cells coloured by unit.

## Status

**Not signed off.** Both revisions are routed to GDS and have had whole `signoff run`s
(run R4, RTL and flow at `cb5fb20`). DRC is clean, LVS matches, equivalence between the
synthesized and routed netlists holds, and setup is met at every corner in both. What is
open, each item with its figure in `signoff/pending`:

- hold at the `clk`/`aclk` crossing, about -0.21 ns at the fast corner (90 endpoints in
  the base, 67 in the final), because `aclk` arrives 0.15 to 0.17 ns (fast) and 0.43 to
  0.45 ns (slow) after `clk` at the crossing registers once routed;
- a few pins over the slew or capacitance limit (10 in the base, 4 in the final), and one
  net over the antenna ratio in the final;
- the RTL-to-netlist register comparison (`rtl`) leaves registers of the peak unit unproved;
- utilization: the timing margins took the routed base to 53.5% against 51%; the final is
  at 55.9%.

The RTL is frozen at `0c71608`: no RTL change has been made since, and none of the runs
called for one. From here on an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit. The outline that gives 51% for the routed base is
open: with the 0.934 mm2 of R4 it needs 1.83 mm2 of free core, about a 2,340 x 1,460 um
core, against 1.745 mm2 (2,316 x 1,436 um) now.

Figures below come from run R4 at `cb5fb20`. Sign-off figures are the `signoff` command's.

| target (specification) | base | final | run |
|---|---|---|---|
| core clock 115 MHz at the slow corner, 0.26 ns setup uncertainty, 5% OCV | setup +0.254 ns, met at every corner | +0.157 ns, met at every corner | R4 |
| hold 50 ps | -0.208 ns at the fast corner, 90 endpoints (open) | -0.210 ns, 67 endpoints (open) | R4 |
| AXI clock 57.5 MHz, generated from clk, synchronous | aclk 0.426 ns (slow) and 0.171 ns (fast) after clk at the crossing registers (open) | 0.450 and 0.150 ns | R4, `make clock-report` |
| scan shift 25 MHz | shift-mode setup met, hold open as above; the shift simulation passes on all eight chains | same | R4 |
| port budgets (samples 3.5 ns, peaks 3.9 ns, AXI 9.6 ns) | setup met on every port path; port registers within the skew limit | same | R4 |
| record time 9,216 cycles | bench `record_cycles` 8,848 | 8,848 | R4 (bench) |
| latency at most record time + 768 | bench `latency_cycles` 8,905 | 8,905 | R4 (bench) |
| outline 1.6:1 with the northeast keep-out | 2,336 x 1,460 um die, keep-out 468 x 368 um, empty | same outline and pins | R4, `make check-routed` |
| utilization 51% (base), near 55% (final) | 53.5% routed (miss) | 55.9% routed | R4, `make check-routed` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | R4 |
| static IR drop 3% per rail | 0.28% (3.4 mV), within the block's 1.5% share | 0.45% (5.4 mV) | R4 |
| DRC and LVS | clean, matched | clean, matched | R4 |
| about 30,000 placed instances (base), 32,500 (final) | 58,833 placed cells; the size is corrected in the plan | 61,183 | R4 |
| self-checking bench, mutants, coverage 90% | nine runs pass on RTL and netlist; mutants 27 of 30; lines 99.86%, branches 99.80% (in CI) | nine runs pass; mutants 29 of 30 | R4 |
| full scan, eight chains, clock gating | 5,934 scan flops in eight chains; shift and four-state simulations pass | 6,270 scan flops | R4 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `katahdin_bsp` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model, the test-case generator and the engine's cycle-accurate schedule model |
| `tests/` | the model's tests; `tests/cases/` holds the generated test cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks (floorplan, macros, pins, grid, scan, repair) |
| `scripts/` | the project's own checks and reports (floorplan and scan targets, cell counts, timing by class, layout picture) |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations of both revisions; `signoff/*.limits.toml` are the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools of this machine image: Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13,
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

The test command, which CI runs:

    make test

It runs the reference model's tests, the schedule model (and its planted bad map, which
must fail), and `signoff run --only lock,design,bench,mutants,coverage` on both
revisions. CI (`.ci/run`) then places the base revision, runs `signoff run --early` on it
and on the final revision's synthesized netlist, and holds the placed base to the
floorplan and scan targets with `make check-floorplan`, which is also shown failing on a
planted bad floorplan. A whole CI run took 940 s on this machine at `03460bd`.

The flow, for `REV=base` (default) or `REV=final`, into `build/REV`:

    make REV=base synth | floorplan | place | cts | grt | route | final
    make REV=base units timing image check-floorplan check-routed clock-report

Checks of the routed design and the hand-off views:

    make REV=final scan-shift scan-shift-bad     # shift through every chain at 25 MHz
    make REV=final four-state four-state-bad     # no unknown control output after each reset
    make REV=final views views-bad               # GDS, LEF, Liberty per corner, netlists, SPEF, SDC
    make correlate-rc                            # fit flow/set_rc.tcl to the routed base's extraction

Each `-bad` target plants a fault in a copy and expects its check to fail.

`make signoff` rebuilds both revisions from a clean checkout to GDS and runs the
project's own checks and `signoff run` on each, and then the block's IR share
(`scripts/ir_share.py`, 1.5% of the 3%). It has not yet been run as one command: for R3
and R4 its steps were run one by one, the two revisions side by side. On this machine placement
takes about 5 minutes, global routing 6 to 8, detailed routing 30 to 45 at 5 to 7 threads
and a whole `signoff run` about 25, most of it DRC.
