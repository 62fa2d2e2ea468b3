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

The routed base revision (run R15 in `runs/`): working banks (WB), record buffer (REC),
phasor (PH), correction (CORR) and twiddle (TW) SRAMs in four rows around two streets,
the northeast keep-out for the chip's fuse bank, and the standard cells coloured by unit.

## Status

**Release 1.0 is commit `b105813`. Both revisions are signed off: `signoff run`
gives SIGNOFF PASS for `bsp_base` and `bsp_final`.** Run R15 is `make -j2 signoff
NUM_CORES=6` from a fresh clone at `b7c7888` with an empty build folder, on a machine
with no earlier build. It rebuilt both revisions from RTL to GDS, ran the two-round ECO
step, the project's checks and `signoff run --record` on each. The clone was pulled to
`fb85f9c` during the ECO step; that commit changed only the kept Liberty models in
`views/`, `signoff/pending` and the run records, which no build step reads, and the
sign-off read them. `signoff run --release` then passed on both configurations at the
release commit, which holds R15's `runs/signoff.csv` (runs/r15_release.rst).

Both revisions pass DRC, LVS, antenna, routing, the register comparison (`rtl`),
equivalence, gate simulation, crossings, electrical, clock, port-skew, power, IR and goal
checks, setup and hold at every corner in both modes, and the comparison of the rebuilt
LEF and Liberty views with the kept ones. The project's scan shift, four-state, views and
clock-report checks pass, each with its planted faults found, and the routed check passes
for the final.

What stays open:

- the base's routed utilization, 49.4% against the 50 to 52% window around 51%
  (`signoff/pending`, the project's own row; the sign-off does not judge it). The outline
  was fixed at RTL freeze from 51% of run R4's routed base, 0.934 mm2 of cells, and the
  routed base now holds 0.903 mm2. Reaching 51% would take a smaller outline, which the
  freeze rules out for both revisions, or added logic, which the requirements rule out.
  So `make signoff` ends with an error for the base: its routed check fails on this item
  alone;
- weaknesses that are listed, not misses: the scan outputs' buffers stand 173 to 179 um
  from their pins, so the Liberty clock to output of `scan_out[0]` lies up to 39.5 ps
  below the routed netlist (integration notes, section What the timing models leave
  out); scan chain ends stay up to 0.433 ns from their clock's mean against the
  sign-off's 0.5 ns; the timing models carry no on-chip variation or uncertainty; the
  ECO step's second route of a net with a router violation has rarely cleared one; the
  final's worst setup path (+0.256 ns) runs through a net whose driver, a
  `sg13g2_buf_1`, now also drives an antenna buffer, and the step does not size it;
  `flow/pins.tcl` walks the pin order with a loop of its own instead of the shared proc,
  and `scripts/views_pins.tcl` has a second copy of a report proc;
- not checked by the sign-off's DRC, as it notes: metal density, and the inside of the
  kit's SRAMs (black boxes); the release runs also left out the kit's extra DRC rules,
  which the `make signoff` runs of R15 ran.

The outline is a 2,346 x 1,459 um core in a 2,366.40 x 1,479.24 um die (`CORE_HEIGHT`
1460 in `flow/config.mk`).

Figures below come from run R15 at `b7c7888` (sign-off at `fb85f9c`) unless another run
is named. Sign-off figures are the `signoff` command's.

| target (specification) | base | final | run |
|---|---|---|---|
| core clock 115 MHz at the slow corner, 0.26 ns setup uncertainty, 5% OCV | setup +0.533 ns, met at every corner | +0.256 ns, met | R15 |
| hold 50 ps | +0.048 ns at the fast corner, met | +0.050 ns, met | R15 |
| AXI clock 57.5 MHz, generated from clk, synchronous | aclk +0.023 ns (slow) and +0.050 ns (fast) after clk at the crossing registers | +0.004 and +0.052 ns | R15, `make clock-report` |
| scan shift 25 MHz | shift-mode setup and hold met; the shift simulation passes on all eight chains | same | R15 |
| port budgets (samples 3.5 ns, peaks 3.9 ns, AXI 9.6 ns) | met; port registers within 0.13 ns of the mean, scan chain ends within 0.39 ns (limit 0.5) | within 0.18 ns, scan chain ends 0.43 ns | R15 |
| record time 9,216 cycles | bench `record_cycles` 8,848 | 8,848 | R15 (bench) |
| latency at most record time + 768 | bench `latency_cycles` 8,905 | 8,905 | R15 (bench) |
| outline 1.6:1 with the northeast keep-out | 2,366.40 x 1,479.24 um die (3,500,473 um2 against the goal's 3,500,474), keep-out 473 x 372 um, empty | same outline and pins | R15 |
| utilization 51% (base), near 55% (final) | 49.4% routed (open, see Status) | 52.1% routed: the pairing unit adds 5.4% of cell area, not 8% | R15, `make check-routed` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | R15 |
| static IR drop, 1.5% per rail for the block (its share of the chip's 3%) | 0.23%, met | 0.24%, met | R15 |
| DRC, LVS and antenna | clean, matched, no antenna net | clean, matched, no antenna net | R15 |
| about 30,000 placed instances (base), 32,500 (final) | 53,150 cells at detailed placement, 56,126 after the clock tree; the size is corrected in the plan | 55,451 and 59,024 | R9 |
| self-checking bench, mutants, coverage | the 10 bench runs pass on the RTL and gate simulation on the netlist; mutants 27 of 30; lines 99.86%, branches 99.80% | mutants 29 of 30; lines 99.87%, branches 99.82% | R15 |
| full scan, eight chains, clock gating | eight chains; shift and four-state simulations pass | same | R15 |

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
planted bad floorplan. A whole CI run took 922 s on this machine at `fb85f9c`, beside the sign-off runs of run R15.

The flow, for `REV=base` (default) or `REV=final`, into `build/REV`:

    make REV=base synth | floorplan | place | cts | grt | route | final | eco
    make REV=base units timing image check-floorplan check-routed clock-report

`make eco` repairs the finished layout on its extracted parasitics and writes the signed
layout, netlist, parasitics and GDS into the variant `REV_eco` (for example
`build/base/results/ihp-sg13g2/katahdin_bsp/base_eco`), which the sign-off
configurations, the routed checks and the views read. It runs in two rounds, the second
on the extraction of the first one's result, and stops with an error when its detailed
route leaves a violation that a second route of the named nets does not clear. A gate
pin that the antenna checker names gets an 8x buffer beside it, and the step stops with
an error if any net still breaks an antenna rule.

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
`make -j2 signoff NUM_CORES=6` to build the two revisions side by side. In run R15, on a
machine shared with another run, synthesis and placement took about 10 minutes, the
clock tree 3, global routing 10, detailed routing and finishing about 55 at 6 threads,
the two ECO rounds about 35, the project's checks about 12, and a whole `signoff run`
about 30, most of it DRC; the whole command took about 3 hours. The base's run ends with
an error, because its routed check fails on utilization (see Status).

The hand-off views are built by `make REV=base views` into `build/base/views` (GDS, LEF,
Liberty at the slow, typical and fast corners, netlists with and without supplies, SPEF
per corner, SDC per mode). The LEF and Liberty files of both revisions are kept under
`views/` and compared by the sign-off with the ones just built. The integration notes
(`doc/integration.rst`) describe them.
