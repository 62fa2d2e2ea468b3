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

The routed base revision (run R8 in `runs/`): working banks (WB), record buffer (REC),
phasor (PH), correction (CORR) and twiddle (TW) SRAMs in four rows around two streets,
the northeast keep-out for the chip's fuse bank, and the standard cells coloured by unit.

## Status

**Not signed off.** Run R8 was the first `make signoff` of both revisions from a clean
checkout, at `9bcd35e`. Both revisions reach GDS in the fixed outline and pass DRC,
antenna, the register comparison (`rtl`), equivalence, gate simulation, electrical,
clock, port-skew, power and IR checks, and setup at every corner in both modes. What is
open, each item with its figure in `signoff/pending`:

- hold at the fast corner, -0.036 ns (base) and -0.041 ns (final), on a few paths from
  a lane's registers to the bank crossbar, which the routed ECO step's repair did not
  see on its stale parasitics;
- in the base, a Metal5 short between `u_peak/u_select/weaker[20]` and the supply straps,
  left by the ECO step's route (sign-off `routing` and `lvs`);
- the base's routed utilization, 49.2% against 51%: with timing-driven placement the
  routed base holds 0.900 mm2 of cells, against the 0.931 mm2 from which the outline was
  fixed;
- the base's slow Liberty model, whose clock to output on `s_axi_rresp[0]` lies 114.6 ps
  below the routed netlist's, beyond the views check's 100 ps.

The base's `make signoff` stopped at its failing routed check; its remaining steps ran
by hand with the same commands (run R8). The bench runs added after `9bcd35e` for the AXI
reset's first edge were run on the RTL (CI), not yet in a sign-off run. The RTL changed
twice after R7, each for a failing check: the peak unit's candidate list is a packed
array, so that the register comparison pairs its bits, and the AXI readies drop in the
cycle that the AXI reset asserts. The outline is a 2,346 x 1,459 um core in a
2,366.40 x 1,479.24 um die (`CORE_HEIGHT` 1460 in `flow/config.mk`).

Figures below come from run R8 at `9bcd35e`. Sign-off figures are the `signoff` command's.

| target (specification) | base | final | run |
|---|---|---|---|
| core clock 115 MHz at the slow corner, 0.26 ns setup uncertainty, 5% OCV | setup +0.899 ns, met at every corner | +0.359 ns, met | R8 |
| hold 50 ps | -0.036 ns at the fast corner on 3 endpoints (miss) | -0.041 ns on 2 endpoints (miss) | R8 |
| AXI clock 57.5 MHz, generated from clk, synchronous | aclk +0.018 ns (slow) and +0.041 ns (fast) after clk at the crossing registers | +0.010 and +0.053 ns | R8, `make clock-report` |
| scan shift 25 MHz | shift-mode setup met, hold as above; the shift simulation passes on all eight chains | same | R8 |
| port budgets (samples 3.5 ns, peaks 3.9 ns, AXI 9.6 ns) | met; port registers within 0.14 ns of the mean, scan chain ends within 0.40 ns (limit 0.5) | within 0.17 ns, scan chain ends 0.42 ns | R8 |
| record time 9,216 cycles | bench `record_cycles` 8,848 | 8,848 | R8 (bench) |
| latency at most record time + 768 | bench `latency_cycles` 8,905 | 8,905 | R8 (bench) |
| outline 1.6:1 with the northeast keep-out | 2,366.40 x 1,479.24 um die (3,500,473 um2 against the goal's 3,500,474), keep-out 473 x 372 um, empty | same outline and pins | R8 |
| utilization 51% (base), near 55% (final) | 49.2% routed (miss) | 52.0% routed: the pairing unit adds 5.7% of cell area, not 8% | R8, `make check-routed` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | R8 |
| static IR drop, 1.5% per rail for the block (its share of the chip's 3%) | met | met | R8 |
| DRC and LVS | DRC clean; LVS fails on one short (miss) | clean, matched | R8 |
| about 30,000 placed instances (base), 32,500 (final) | 58,666 placed cells; the size is corrected in the plan | 60,987 | R7 (not read for R8) |
| self-checking bench, mutants, coverage | 13 runs pass on RTL and netlist; mutants 27 of 30; lines 99.86%, branches 99.80% | mutants 29 of 30 | R8 |
| full scan, eight chains, clock gating | eight chains; shift and four-state simulations pass | same | R8 |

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
planted bad floorplan. A whole CI run took 658 s on this machine at `640c974`, beside a `make signoff`.

The flow, for `REV=base` (default) or `REV=final`, into `build/REV`:

    make REV=base synth | floorplan | place | cts | grt | route | final | eco
    make REV=base units timing image check-floorplan check-routed clock-report

`make eco` repairs the finished layout on its extracted parasitics and writes the signed
layout, netlist, parasitics and GDS into the variant `REV_eco` (for example
`build/base/results/ihp-sg13g2/katahdin_bsp/base_eco`), which the sign-off
configurations, the routed checks and the views read. It runs in two rounds, the second
on the extraction of the first one's result, and stops with an error when its detailed
route leaves a violation that a second route of the named nets does not clear.

Checks of the routed design and the hand-off views:

    make REV=final scan-shift scan-shift-bad     # shift through every chain at 25 MHz
    make REV=final four-state four-state-bad     # no unknown control output after each reset
    make REV=final views views-bad               # GDS, LEF, Liberty per corner, netlists, SPEF, SDC
    make correlate-rc                            # fit flow/set_rc.tcl to the routed base's extraction

Each `-bad` target plants a fault in a copy and expects its check to fail.

`make signoff` rebuilds both revisions from a clean checkout to GDS, runs the project's
own checks (routed check, clock report, scan shift and four-state with their planted
faults, views and views-bad) and `signoff run --record` on each. Once a revision's layout
is built, every check runs even when one before it fails, and the target then fails. Run it as
`make -j2 signoff NUM_CORES=6` to build the two revisions side by side; R8 took 1 hour
47 minutes to its first failure. On this machine placement takes about 5 minutes, global
routing 7 to 9, detailed routing about 40 at 6 threads, the ECO step about 20, `make
views` about 5 and a whole `signoff run` about 25 to 45, most of it DRC.

The hand-off views are built by `make REV=base views` into `build/base/views` (GDS, LEF,
Liberty at the slow, typical and fast corners, netlists with and without supplies, SPEF
per corner, SDC per mode). The LEF and Liberty files of both revisions are kept under
`views/` and compared by the sign-off with the ones just built. The integration notes
(`doc/integration.rst`) describe them.
