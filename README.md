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

![Routed base revision of release 2.0](runs/img/base_v2_r30_route.png)

The routed base revision of release 2.0 (run R30 in `runs/`): working banks (WB), record
buffer (REC), phasor (PH), correction (CORR) and twiddle (TW) SRAMs in four rows around
two streets, the northeast keep-out for the chip's fuse bank, the standard cells coloured
by unit, and each spare cluster as a black square.

## Status

Release 2.0 is the next mask set's layouts of both revisions: the RTL of release 1.3 with
the pairing and AXI reset fixes (`eco/pairing_axi_reset/README.rst`) and `scan_in[7]`
timed on `aclk` in the functional constraints, laid out again through the whole flow with
the clock power recovered (specification, sections Clock trees and Power), and with an
antenna diode at every SRAM input and every gate on an SRAM output (specification,
section Antenna protection at the SRAMs). In run R30 (runs/r30_sram_antennas.rst, layouts
from the flow of `f0daf72`, sign-off at `cc81e89` and `52952c7`) both layouts passed every
sign-off check but the kit's global TopMetal2 density (TM2.c), which stands in
`signoff/pending` as a `tool:` row because TopMetal2 is the chip's layer and the block
draws none. `signoff run` therefore gives SIGNOFF OPEN for `bsp_base_v2` and
`bsp_final_v2`, not SIGNOFF PASS, so release 2.0 is not signed off in the requirements'
sense. Every project check passed on both, `make antenna-strict` among them. The chip's
next mask set takes `views/base_v2/` and `views/final_v2/`, whose LEF files are release
1.3's byte for byte. R30 ran the layouts and the checks in the working tree in stages,
and `make -j2 layout-base-v2 layout-final-v2 NUM_CORES=6` of a clean checkout at
`f3bfe31` then rebuilt both layouts byte for byte in 1 hour 40 minutes
(runs/r30_sram_antennas.rst, section Clean checkout). No `make signoff` of a clean
checkout has run end to end at R30's commits. The last one, at `cd3473f` before the
diodes, took 2 hours 54 minutes (runs/r29_fixes.rst, section Clean checkout).
`signoff run --release` has not been run, because it fails while an item is open.

The sign-off's antenna check passed run R29's layouts, yet a copy of the kit's deck that
credits a diode or a driver to a gate only from the metal that joins them finds six SRAM
inputs of R29's base over the antenna ratio, up to 234.4 against 200. `check_antennas`
does not count an SRAM's own wire, and the kit's deck credits a driver that only a higher
metal joins. `make antenna-strict`, the project's run of that copy, stands in for the
sign-off there and passes both layouts of R30.

Release 1.3 (commit `ad5a8ec`, run R24, SIGNOFF PASS for all seven configurations) stays
the current mask set's fix, from `views/base_empty_irq/` and
`views/final_velocity_empty_irq/`. It carries the two RTL faults that release 2.0 mends
(integration notes, section Release 2.0).

## Targets and results

The figures come from run R30 (`signoff run --record` and the project's checks) unless
another run is named, and sign-off figures are the `signoff` command's. Release 1.3's
figures (run R24) are compared in runs/r29_fixes.rst, and R29's with R30's in
runs/r30_sram_antennas.rst. The outline is a 2,346.24 x 1,455.30
um core in a 2,366.40 x 1,479.24 um die (`CORE_HEIGHT` 1460 in `flow/config.mk`), frozen
at RTL freeze.

| target (specification) | base | final | run |
|---|---|---|---|
| core clock 115 MHz at the slow corner, 0.26 ns setup uncertainty, 5% OCV | setup +0.643 ns, met at every corner in both modes (1.3: +0.503) | +0.497 ns, met (1.3: +0.249) | R30 |
| hold 50 ps | +0.052 ns at the fast corner, met (1.3: +0.042) | +0.023 ns, met (1.3: +0.043), on the idle `scan_in[5]` input | R30 |
| AXI clock 57.5 MHz, generated from clk, synchronous | aclk 0.013 ns (slow) and 0.013 ns (fast) before clk at the crossing registers, within one balance buffer | 0.042 and 0.010 ns before clk | R30, `make clock-report` |
| scan shift 25 MHz | shift-mode setup and hold met; the shift simulation passes on all eight chains (six of 830, one of 829, `aclk` 127) | six of 877, one of 876, `aclk` 127 | R30 |
| port budgets (samples 3.5 ns, peaks 3.9 ns, AXI 9.6 ns; idle scan ports on their chain's clock) | met; port registers within 0.26 ns of the mean, scan chain ends within 0.28 ns (limit 0.5) | within 0.20 ns, chain ends 0.34 ns | R30 |
| record time 9,216 cycles | bench `record_cycles` 8,848 | 8,848 | R30 |
| latency at most record time + 768 | bench `latency_cycles` 8,905 | 8,905 | R30 |
| outline 1.6:1 with the northeast keep-out | 2,366.40 x 1,479.24 um die (3,500,473 um2 against the goal's 3,500,474), keep-out 473.28 x 371.70 um, empty; LEF equal to release 1.3's | same | R30 |
| utilization 51% with the base netlist, which fixes the outline at RTL freeze; the final near 55% | 50.9% routed at freeze (R5); 49.3% now, with spares and SRAM diodes | 51.5%, under the 56% ceiling | R5, R30, `make check-routed` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | R30 |
| static IR drop, 1.5% per rail for the block (its share of the chip's 3%) | 0.25%, met | 0.26%, met | R30 |
| DRC, LVS and antenna | clean but TM2.c with the kit's density rules on (`tool:` row); matched; no antenna net by the sign-off or by `make antenna-strict` | same | R30 |
| about 30,000 placed instances (base), 32,500 (final) | 53,150 cells at detailed placement in release 1.0 (R9), the size corrected in the plan; 62,139 placed cells with the 3,040 spare and tie cells and 3,641 antenna diodes | 64,233 | R9, R30 |
| self-checking bench, mutants, coverage | the 12 bench runs pass on the patched RTL and gate simulation on the netlist; mutants 27 of 30; lines 99.86%, branches 99.80% | the same; mutants 29 of 30; lines 99.87%, branches 99.82% | R30 |
| full scan, eight chains, clock gating | eight chains; shift and four-state simulations pass | the same | R30 |
| clock power at most 75% of release 1.3's, block power 7.5 mW below it | clock 16.497 mW (goal 22.922), block 89.826 mW (goal 97.245) | 16.605 mW (goal 23.007), 90.183 mW (goal 97.427) | R30 |

The integration notes give what release 2.0 changes for the chip (section Release 2.0)
and the history of releases 1.0 to 1.3 (section Release history).

## What stays open

Both layouts of release 2.0 stand in `signoff/pending` with TopMetal2 density (TM2.c)
alone, which the block can't meet because TopMetal2 is the chip's; the project's own fill
passes every other density rule (run R30). `signoff run --release`, which fails while an
item is open, has not been run. 600 and 623 of the 2,280 free spares have no free
Metal2 track into a pin (release 1.3: 631 and 642). The kit's density rules fail on the GDS of release
1.3, which carries no fill (run R25). The sign-off's antenna check can't see an SRAM's own
wire, so `make antenna-strict` stands in for it (run R30).

None of the items below is a miss of a target. They are what a chip integrator needs to
know: gaps in the timing models, limits of the pairing fields and checks that were not
run. Notes on the flow scripts and the tests are kept with the runs (runs/runs.rst,
section Open notes on the flow and the tests).

- The Liberty clock to output of `scan_out[0]` lies up to 39.5 ps below the routed
  netlist in release 1.0 (integration notes, section What the timing models leave out).
- The timing models carry no on-chip variation or uncertainty (integration notes, section
  What the timing models leave out).
- The pairing fields describe a target only while its up-chirp peak lies below bin 512
  and its down-chirp peak at or above it (interface, section Peak stream, and review
  case V1).
- The sign-off's DRC does not check the inside of the kit's SRAMs (black boxes), as it
  notes.
- The spare flops are clocked, so power rises by about 0.9 mW rather than by their
  leakage alone (specification, section Spare cells).
- The IDs of release 2.0 are release 1.3's, so software can't tell the two apart by the
  ID register.
- The layouts of release 1.3 have no SRAM diodes and were not checked with
  `make antenna-strict`. They were made with the same SRAM placement and a similar route
  as run R29's, whose base has six SRAM inputs over the antenna ratio, so the same fault
  is likely in them (run R30).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `katahdin_bsp` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model, the test-case generator and the engine's cycle-accurate schedule model |
| `tests/` | the model's tests; `tests/cases/` holds the generated test cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks (floorplan, macros, pins, grid, scan, repair, spare cells) |
| `scripts/` | the project's own checks and reports (floorplan and scan targets, cell counts, timing by class, layout picture), and the ECO's netlist comparison |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations of both layouts of release 2.0 (`*_v2`) and of the earlier releases' layouts; `signoff/*.limits.toml` are the specification's locked limits |
| `eco/` | the patches of the sources that the frozen RTL takes in a copy (the velocity format, the EMPTY interrupt, the pairing and AXI reset fixes), each with a short README |
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools of this machine image: Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Z3 (for
the ECO's netlist comparison), GNU patch, Python 3 with NumPy and pytest, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

The test command, which CI runs:

    make test

It runs the reference model's tests, the schedule model (and its planted bad map, which
must fail), then makes the patched copies of both revisions of release 2.0 (`make REV=base
V2=1 eco-source`, `make REV=final V2=1 eco-source`) and runs `signoff run --only
lock,design,bench,mutants,coverage` on each. CI (`.ci/run`) then places the base of
release 2.0 (`make REV=base V2=1 place`), runs `signoff run --early` on it and on the
final's synthesized netlist, and holds the placed base to the floorplan, spare and scan
targets with `make REV=base V2=1 check-floorplan`, which is also shown failing on a
planted bad floorplan. A whole CI run took 1,177 s on this machine at `83e2608`, beside
two layout runs.

The layouts of release 2.0, from the RTL of release 1.3 with the pairing and AXI reset
fixes patched in a copy (`eco/pairing_axi_reset/README.rst`), with spares placed before
the clock tree and the project's fill (specification, sections Clock trees and Power):

    make REV=base V2=1 eco-source                # patched copy in build/base_v2, cases and model tests
    make REV=base V2=1 v2-layout                 # whole flow into base_v2, ECO rounds into base_v2_eco, fill
    make REV=final V2=1 v2-layout                # the same for the final revision, copy in build/final_v2
    make REV=base V2=1 eco-converge              # sizing-only ECO rounds until one changes no cell (in v2-layout)
    make REV=base V2=1 density-fill              # the fill alone, into the layout's 6_final.gds

Single stages run with `make REV=base V2=1 synth | floorplan | place | cts | grt | route
| final`, and the placed design's reports with `make REV=base V2=1 units timing image
check-floorplan`. The ECO rounds repair the finished layout on its extracted parasitics
and stop with an error when a detailed route leaves a violation that a second route of
the named nets does not clear. A gate pin that the antenna checker names gets an 8x
buffer beside it, and an SRAM pin or a gate on an SRAM output whose net a repair split
gets a diode.

Checks of the routed layout and the hand-off views, into `build/REV/v2`:

    make REV=final V2=1 check-routed check-routed-bad   # frozen outline, overflow, 56% ceiling, spares; a grown outline must fail
    make REV=final V2=1 check-spares-bad         # a removed cluster and a floating spare input must fail
    make REV=final V2=1 clock-report CLOCK_STAGE=6_final   # insertion delay, skew, crossing balance, SRAM offsets, port registers
    make REV=final V2=1 scan-shift scan-shift-bad   # shift through every chain at 25 MHz
    make REV=final V2=1 four-state four-state-bad   # no unknown control output after each reset
    make REV=final V2=1 views views-bad          # GDS, LEF, Liberty per corner, netlists, SPEF, SDC
    make REV=final V2=1 density-fill-bad         # a copy under one Metal2 slab must fail the fill's own check
    make REV=final V2=1 antenna-strict antenna-strict-bad   # antennas on the GDS by a strict copy of the kit's deck; a planted gate must fail
    make clock-power CLOCK_SIGNOFF=build/signoff/bsp_base_v2   # clock power breakdown from a sign-off folder

Each `-bad` target plants a fault in a copy and expects its check to fail.

`make signoff` rebuilds both layouts of release 2.0 from a clean checkout to GDS, runs
the project's own checks above on each and `signoff run --record` on
`signoff/bsp_base_v2.toml` and `signoff/bsp_final_v2.toml`. Once a layout is built, every
check runs even when one before it fails, and the target then fails. Run it as `make -j2
signoff NUM_CORES=6` to build the two side by side. It took 2 hours 54 minutes from a
clean checkout at `cd3473f`, beside a CI run (run R29), before the SRAM diodes and the
strict antenna run, which adds about 15 minutes a layout (run R30).

The layouts of releases 1.0 to 1.3 (both revisions, the velocity ECO, the spare layouts
and the EMPTY fix in metal) are no longer built by `make signoff` or CI. Their make rules,
scripts, patches and configurations stay in the tree as they were. They run at release
1.3's commit `ad5a8ec`, where `make -j4 signoff NUM_CORES=6` built all seven in run R24,
and `27429d3` is the last commit whose `make signoff` builds them. At later commits the
functional constraints time `scan_in[7]` on `aclk`, so their sign-off figures would
differ.

The hand-off views are built by `make REV=base V2=1 views` into `build/base/v2/views`
(GDS, LEF, Liberty at the slow, typical and fast corners, netlists with and without
supplies, SPEF per corner, SDC per mode). The LEF and Liberty files of each release's
layouts are kept under `views/`, release 2.0's under `views/base_v2/` and
`views/final_v2/`, and the sign-off compares them with the ones just built, and each LEF of
release 2.0 with release 1.3's. The integration notes (`doc/integration.rst`) describe
them.
