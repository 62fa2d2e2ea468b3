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

The routed base revision (run R7 in `runs/`): working banks (WB), record buffer (REC),
phasor (PH), correction (CORR) and twiddle (TW) SRAMs in four rows around two streets,
the northeast keep-out for the chip's fuse bank, and the standard cells coloured by unit.

## Status

**Not signed off.** Both revisions are routed to GDS in the 51% outline, repaired by the
routed ECO step and taken through whole `signoff run`s (run R7, flow at `360588d`). Setup
and hold are met at every corner in both modes, DRC is clean, LVS matches, equivalence
between the synthesized and routed netlists holds, and slew, capacitance, fanout, antenna,
clock and IR checks pass. What is open, each item with its figure in `signoff/pending`:

- the RTL-to-netlist register comparison (`rtl`) in both revisions: the synthesized
  netlist names the peak unit's unpacked array `entry [8]` as two 256-bit words, so the
  command pairs those registers with the wrong RTL bits;
- the final revision's routed utilization, 53.3% against near 55%: its pairing unit adds
  4.7% of cell area to the base, not the 8% that the specification expects, and the
  outline is fixed by the base at 50.9%.

One item passes by a thin margin and is listed as a weakness: in the base, scan chain 0
starts on `u_engine/u_xbar/bank_write_data[4]`, whose clock arrives 0.495 ns after the
mean at the slow corner against the 0.5 ns that port registers are held to. The ECO step
moves chain ends to registers near the mean, not chain starts.

The RTL is frozen at `0c71608`: no RTL change has been made since. The register
comparison may call for one, since its cause is the synthesized names of one unpacked
array. From here on an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit. The outline that gives 51% for the routed base is
fixed: a 2,346 x 1,459 um core in a 2,366 x 1,479 um die (`CORE_HEIGHT` 1460 in
`flow/config.mk`), where the routed base comes to 50.9%.

Figures below come from run R7 at `360588d`. Sign-off figures are the `signoff` command's.

| target (specification) | base | final | run |
|---|---|---|---|
| core clock 115 MHz at the slow corner, 0.26 ns setup uncertainty, 5% OCV | setup +0.101 ns, met at every corner | +0.259 ns, met at every corner | R7 |
| hold 50 ps | +0.020 ns at the fast corner, met | +0.009 ns, met | R7 |
| AXI clock 57.5 MHz, generated from clk, synchronous | aclk +0.349 ns (slow) and +0.091 ns (fast) after clk at the crossing registers | +0.178 and +0.007 ns | R7, `make clock-report` |
| scan shift 25 MHz | shift-mode setup and hold met; the shift simulation passes on all eight chains | same | R7 |
| port budgets (samples 3.5 ns, peaks 3.9 ns, AXI 9.6 ns) | setup and hold met on every port path; port registers within the skew limit, worst 0.495 ns against 0.5 ns | worst 0.379 ns | R7 |
| record time 9,216 cycles | bench `record_cycles` 8,848 | 8,848 | R7 (bench) |
| latency at most record time + 768 | bench `latency_cycles` 8,905 | 8,905 | R7 (bench) |
| outline 1.6:1 with the northeast keep-out | 2,366 x 1,479 um die, keep-out 473 x 372 um, empty | same outline and pins | R7, `make check-routed` |
| utilization 51% (base), near 55% (final) | 50.9% routed | 53.3% routed (miss, see above) | R7, `make check-routed` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | R7 |
| static IR drop 3% per rail | 0.25% (3.0 mV), within the block's 1.5% share | 0.28% (3.3 mV) | R7 |
| DRC and LVS | clean, matched | clean, matched | R7 |
| about 30,000 placed instances (base), 32,500 (final) | 58,666 placed cells; the size is corrected in the plan | 60,987 | R7 |
| self-checking bench, mutants, coverage 90% | nine runs pass on RTL and netlist; mutants 27 of 30; lines 99.86%, branches 99.80% (in CI) | nine runs pass; mutants 29 of 30 | R7 |
| full scan, eight chains, clock gating | 5,934 scan flops in eight chains; shift and four-state simulations pass | 6,270 scan flops | R7 |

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
planted bad floorplan. A whole CI run took 702 s on this machine at `4f2ca0d`.

The flow, for `REV=base` (default) or `REV=final`, into `build/REV`:

    make REV=base synth | floorplan | place | cts | grt | route | final | eco
    make REV=base units timing image check-floorplan check-routed clock-report

`make eco` repairs the finished layout on its extracted parasitics and writes the signed
layout, netlist, parasitics and GDS into the variant `REV_eco` (for example
`build/base/results/ihp-sg13g2/katahdin_bsp/base_eco`), which the sign-off
configurations, the routed checks and the views read.

Checks of the routed design and the hand-off views:

    make REV=final scan-shift scan-shift-bad     # shift through every chain at 25 MHz
    make REV=final four-state four-state-bad     # no unknown control output after each reset
    make REV=final views views-bad               # GDS, LEF, Liberty per corner, netlists, SPEF, SDC
    make correlate-rc                            # fit flow/set_rc.tcl to the routed base's extraction

Each `-bad` target plants a fault in a copy and expects its check to fail.

`make signoff` rebuilds both revisions from a clean checkout to GDS and runs the
project's own checks and `signoff run` on each, and then the block's IR share
(`scripts/ir_share.py`, 1.5% of the 3%). It has not yet been run as one command: for R3
to R7 its steps were run one by one, the two revisions side by side. On this machine placement
takes about 5 minutes, global routing 6 to 8, detailed routing 30 to 45 at 5 to 7 threads,
the ECO step about 20 and a whole `signoff run` about 25, most of it DRC.
