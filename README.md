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

![Placed base revision](runs/img/base_place.png)

The placed base revision (run P3 in `runs/`): working banks (WB), record buffer (REC),
phasor (PH), correction (CORR) and twiddle (TW) SRAMs in four rows around two streets,
the northeast keep-out for the chip's fuse bank, and the standard cells coloured by unit.

## Status

**Not signed off.** The design is placed, not routed: no clock tree, routing, GDS or
whole `signoff run` exists yet, so every layout, timing-with-parasitics and deck check
is open and listed in `signoff/pending`. The RTL is not frozen. Figures below come from
commit `0c71608` (RTL, flow and constraints) unless a row says otherwise; the bench and mutant figures come from `e769834`, which adds test cases only.

| target (specification) | measured | run |
|---|---|---|
| core clock 115 MHz at the slow corner, 0.26 ns setup uncertainty, 5% OCV | placed base: WNS +0.03 ns, TNS 0; placed final: WNS +0.03 ns, TNS 0 (ideal clocks, no tree yet) | P3, P4 |
| hold 50 ps | not judged yet: needs the clock tree | open |
| AXI clock 57.5 MHz, generated from clk; scan shift 25 MHz | constraints pass `signoff run --early` in both modes | P3 (early run) |
| port budgets (samples 3.5 ns, peaks 3.9 ns, AXI 9.6 ns) | constraints pass `--early`; placed slack: input ports +3.6 ns, output ports +6.7 ns | P3 |
| record time 9,216 cycles | engine 8,818 cycles (8,878 with ten refusals a first stage); bench `record_cycles` 8,848 | schedule model, B2 |
| latency at most record time + 768 | bench `latency_cycles` 8,905 (57 over `record_cycles`) | B2 |
| outline 1.6:1 with the northeast keep-out (one fifth by one quarter) | 2,427 x 1,517 um, keep-out 486 x 379 um, empty of cells, rows, pins and supply | P3, floorplan check |
| utilization 51% (base, routed), near 55% (final) | placed base 42.2%, placed final 44.2%; routed figures open | P3, P4 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | flow settings and floorplan check pass | P3 |
| static IR drop 3% per rail | not measured yet | open |
| about 30,000 placed instances (base), 32,500 (final) | placed base 60,079, placed final 62,658 (7,970 and 8,290 of them tie cells); the plan's size figure is corrected to these | P3, P4 |
| self-checking bench on the RTL, mutants, coverage 90% | nine runs pass on both revisions; mutants 27 and 29 of 30 (bar 26), 18 of 20 in control logic (bar 14); lines 99.86%, branches 99.80% (coverage not in CI yet) | B2 |
| full scan, eight chains, clock gating | scan flops in every register; eight chains stitched, 0-6 on clk, 7 on aclk (127 flops) | P3 |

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
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

The test command, which CI runs:

    make test

It runs the reference model's tests, the schedule model (and its planted bad map, which
must fail), and `signoff run --only lock,design,bench,mutants` on both revisions. CI
(`.ci/run`) then places the base revision, runs `signoff run --early` on it and on the
final revision's synthesized netlist, and holds the placed base to the floorplan and scan
targets with `make check-floorplan`, which is also shown failing on a planted bad floorplan.

The flow, for `REV=base` (default) or `REV=final`, into `build/REV`:

    make REV=base synth | floorplan | place | cts | route | final
    make REV=base units timing image check-floorplan

`make place` is about 15 to 20 minutes on 8 threads, and a whole CI run took 18 minutes on this machine (1,077 s at 3c5fade). Routing and the whole sign-off run
are the next work (see `signoff/pending`).
