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

The routed base revision (run R10 in `runs/`): working banks (WB), record buffer (REC),
phasor (PH), correction (CORR) and twiddle (TW) SRAMs in four rows around two streets,
the northeast keep-out for the chip's fuse bank, and the standard cells coloured by unit.

## Status

**Not signed off.** Run R10 (commit `ebeb99c`) ran the two-round ECO step, the project's
checks and `signoff run` on both revisions, from the routed layouts of run R9, a
`make signoff` from a clean clone at `640c974` that had stopped in the ECO step. Both
revisions pass DRC, LVS, routing, the register comparison (`rtl`), equivalence, gate
simulation, crossings, electrical, clock, port-skew, power, IR and goal checks, and
setup and hold at every corner in both modes. The scan shift, four-state and views
checks pass with their planted faults found. What R10 left open:

- one net in each revision over the antenna ratio on Metal2 (415 and 412 against 200).
  The routing stage leaves it, after five rounds of its own antenna repair. Since
  `8a0c464` the ECO step stops while the checker names a net, so `make signoff` now
  stops in the ECO step of such a revision. Repair rounds in the ECO step (run R11) and
  a diode beside each gate of the net did not clear it (runs/r10_two_round_eco.rst);
- the views: `views/` holds R10's LEF and Liberty models, which passed the views check,
  and a layout changed by the antenna fix must be followed by new ones before a run can
  pass the sign-off's comparison of rebuilt views;
- the base's routed utilization, 49.4% against 51% (`signoff/pending`): the outline was
  fixed at RTL freeze from 51% of run R4's routed base, and the routed base now holds
  0.903 mm2 of cells against the 0.934 mm2 that set it.

No `make signoff` from a clean checkout has yet passed, so release 1.0 waits. The outline
is a 2,346 x 1,459 um core in a 2,366.40 x 1,479.24 um die (`CORE_HEIGHT` 1460 in
`flow/config.mk`).

Figures below come from run R10 at `ebeb99c` unless another run is named. Sign-off
figures are the `signoff` command's.

| target (specification) | base | final | run |
|---|---|---|---|
| core clock 115 MHz at the slow corner, 0.26 ns setup uncertainty, 5% OCV | setup +0.533 ns, met at every corner | +0.328 ns, met | R10 |
| hold 50 ps | +0.048 ns at the fast corner, met | +0.050 ns, met | R10 |
| AXI clock 57.5 MHz, generated from clk, synchronous | aclk +0.023 ns (slow) and +0.050 ns (fast) after clk at the crossing registers | +0.004 and +0.052 ns | R10, `make clock-report` |
| scan shift 25 MHz | shift-mode setup and hold met; the shift simulation passes on all eight chains | same | R10 |
| port budgets (samples 3.5 ns, peaks 3.9 ns, AXI 9.6 ns) | met; port registers within 0.13 ns of the mean, scan chain ends within 0.39 ns (limit 0.5) | within 0.18 ns, scan chain ends 0.43 ns | R10 |
| record time 9,216 cycles | bench `record_cycles` 8,848 | 8,848 | R10 (bench) |
| latency at most record time + 768 | bench `latency_cycles` 8,905 | 8,905 | R10 (bench) |
| outline 1.6:1 with the northeast keep-out | 2,366.40 x 1,479.24 um die (3,500,473 um2 against the goal's 3,500,474), keep-out 473 x 372 um, empty | same outline and pins | R10 |
| utilization 51% (base), near 55% (final) | 49.4% routed (miss, see Status) | 52.1% routed: the pairing unit adds 5.4% of cell area, not 8% | R10, `make check-routed` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | R10 |
| static IR drop, 1.5% per rail for the block (its share of the chip's 3%) | met | met | R10 |
| DRC and LVS | clean, matched; antenna: 1 net (miss, see Status) | clean, matched; antenna: 1 net (miss) | R10 |
| about 30,000 placed instances (base), 32,500 (final) | 53,150 cells at detailed placement, 56,126 after the clock tree; the size is corrected in the plan | 55,451 and 59,024 | R9 |
| self-checking bench, mutants, coverage | the 10 bench runs pass on the RTL and gate simulation on the netlist; mutants 27 of 30; lines 99.86%, branches 99.80% | mutants 29 of 30; lines 99.87%, branches 99.82% | R10 |
| full scan, eight chains, clock gating | eight chains; shift and four-state simulations pass | same | R10 |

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
`make -j2 signoff NUM_CORES=6` to build the two revisions side by side. In runs R9 and
R10 placement took about 5 minutes, the clock tree 3, global routing 6, detailed routing
and finishing about 37 at 6 threads, the two ECO rounds about 35, the project's checks
about 10, and a whole `signoff run` about 25, most of it DRC.

The hand-off views are built by `make REV=base views` into `build/base/views` (GDS, LEF,
Liberty at the slow, typical and fast corners, netlists with and without supplies, SPEF
per corner, SDC per mode). The LEF and Liberty files of both revisions are kept under
`views/` and compared by the sign-off with the ones just built. The integration notes
(`doc/integration.rst`) describe them.
