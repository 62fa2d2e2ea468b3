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

![Routed base revision with the EMPTY fix](runs/img/base_empty_irq_route.png)

The routed base revision of release 1.3 (runs R23 and R24 in `runs/`): working banks (WB),
record buffer (REC), phasor (PH), correction (CORR) and twiddle (TW) SRAMs in four rows
around two streets, the northeast keep-out for the chip's fuse bank, the standard cells
coloured by unit, each spare cluster as a black square, and the spares that the EMPTY
fix took into use ringed in red.

## Status

Release 1.3 is commit `ad5a8ec`, and it is signed off in the requirements' sense. Run R24
(runs/r24_release.rst), one `make signoff` of a clean checkout with the locked limits
beside it, gave SIGNOFF PASS for all seven configurations, every project script passed,
and `signoff run --release` then passed on each. The chip takes the layouts with the
EMPTY interrupt made in metal alone (`eco/empty_irq/README.rst`), from
`views/base_empty_irq/` and `views/final_velocity_empty_irq/`.

Release 2.0, the next mask set's layouts of both revisions with the clock power recovered
(specification, sections Clock trees and Power), is laid out and checked but not released.
Its flow is in the tree (`make REV=base V2=1 v2-layout`, `make REV=final V2=1 v2-layout`,
and both in `make signoff`), with the configurations `signoff/bsp_base_v2.toml` and
`signoff/bsp_final_v2.toml`. In run R28 (runs/r28_v2_layouts.rst, flow of `98455ae`) both
layouts passed every sign-off check but the kit's global TopMetal2 density (TM2.c), which
stands in `signoff/pending` as a `tool:` row because TopMetal2 is the chip's layer, so
`signoff run` gives SIGNOFF OPEN, not PASS. Every project check passed on both. The
clock network draws 16.56 and 16.44 mW against 30.56 and 30.68 mW in release 1.3, and
the block 89.94 and 89.87 mW against 104.75 and 104.93 mW, so both power goals are met.
R28 was built stage by stage over commits `f366895` to `98455ae`; the release run (one
`make signoff` of a clean checkout for all nine configurations, then `signoff run
--release`) has not been run. Until it is, the chip takes release 1.3's views.

## Targets and results

Release 1.3 ships the base revision and the final revision with the velocity ECO, each
with 152 clusters of spare cells (specification, section Spare cells) and the EMPTY
interrupt wired from 34 and 31 of those spares in metal alone (specification, section
EMPTY interrupt). The outline is a 2,346.24 x 1,455.30 um core in a 2,366.40 x 1,479.24 um
die (`CORE_HEIGHT` 1460 in `flow/config.mk`), frozen at RTL freeze.

The figures come from run R24 at `ad5a8ec` (`make signoff`, its `signoff run --record`
and its project checks) unless another run is named, and sign-off figures are the
`signoff` command's. R24 rebuilt the layouts of runs R20 and R23 byte for byte, so its
figures equal theirs. The same figures for release 1.2, before the fix, are compared in
runs/r24_release.rst.

| target (specification) | base with the EMPTY fix | final with the velocity ECO and the EMPTY fix | run |
|---|---|---|---|
| core clock 115 MHz at the slow corner, 0.26 ns setup uncertainty, 5% OCV | setup +0.503 ns, met at every corner | +0.249 ns, met | R24 |
| hold 50 ps | +0.042 ns at the fast corner, met | +0.043 ns, met | R24 |
| AXI clock 57.5 MHz, generated from clk, synchronous | aclk +0.028 ns (slow) and +0.055 ns (fast) after clk at the crossing registers | +0.000 and +0.051 ns | R24, `make clock-report` |
| scan shift 25 MHz | shift-mode setup and hold met; the shift simulation passes on all eight chains, chain 6 with the fix's two spare flops (829 flops) | same, chain 5 with the two spare flops (880 flops) | R24 |
| port budgets (samples 3.5 ns, peaks 3.9 ns, AXI 9.6 ns) | met; port registers within 0.13 ns of the mean, scan chain ends within 0.39 ns (limit 0.5) | within 0.18 ns, scan chain ends 0.43 ns | R24 |
| record time 9,216 cycles | bench `record_cycles` 8,848 | 8,848 | bench |
| latency at most record time + 768 | bench `latency_cycles` 8,905 | 8,905 | bench |
| outline 1.6:1 with the northeast keep-out | 2,366.40 x 1,479.24 um die (3,500,473 um2 against the goal's 3,500,474), keep-out 473.28 x 371.70 um, empty | same outline and pins; the frozen check passes | R24 |
| utilization 51% with the base netlist, which fixes the outline at RTL freeze; the final near 55% | 50.9% routed at freeze (R5); 51.4% with spares (49.4% without) | 54.2% with spares (52.1% without), under the 56% ceiling | R5, R24, `make check-routed` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | met | R24 |
| static IR drop, 1.5% per rail for the block (its share of the chip's 3%) | 0.23%, met | 0.24%, met | R24 |
| DRC, LVS and antenna | clean, matched, no antenna net | clean, matched, no antenna net | R24 |
| about 30,000 placed instances (base), 32,500 (final) | 53,150 cells at detailed placement, 56,126 after the clock tree; the size is corrected in the plan. 60,273 placed cells with the 3,040 spare and tie cells | 63,039 placed cells with the spares | R9, R24 |
| self-checking bench, mutants, coverage | the 12 bench runs pass on the patched RTL (with the `empty_irq` and `counters` runs) and gate simulation on the netlist; mutants 27 of 30; lines 99.86%, branches 99.80%; the register file's own mutant draw passes in `make test` | the 12 bench runs pass on the RTL with both patches and gate simulation on the netlist; mutants 29 of 30; lines 99.87%, branches 99.82% | R24 |
| full scan, eight chains, clock gating | eight chains; shift and four-state simulations pass | eight chains; both simulations pass | R24 |

Release 2.0 (run R28, `signoff run` on both configurations and the project's checks,
figures against release 1.3's in runs/r28_v2_layouts.rst):

| target | base of release 2.0 | final of release 2.0 | run |
|---|---|---|---|
| clock power at most 75% of release 1.3's | 16.555 mW (goal 22.922) | 16.444 mW (goal 23.007) | R28 |
| block power at least 7.5 mW below release 1.3's | 89.942 mW (goal 97.245) | 89.870 mW (goal 97.427) | R28 |
| setup at every corner, both modes | +0.066 ns at the slow corner, met | +0.801 ns, met | R28 |
| hold 50 ps | +0.005 ns at the fast corner, met | +0.052 ns, met | R28 |
| clk/aclk crossing balance | aclk +0.035 ns (slow) and +0.026 ns (fast) after clk | +0.024 and +0.018 ns | R28, `make clock-report` |
| port registers and scan chain ends | within 0.153 ns of the mean, chain ends 0.372 ns (limit 0.5) | 0.226 ns, chain ends 0.361 ns | R28 |
| scan shift 25 MHz, eight chains | six chains of 830, one of 829, aclk 127; passes | six of 878, one of 876, aclk 127; passes | R28 |
| outline, pins, pin order | release 1.3's; LEF equal byte for byte; frozen check passes | same | R28 |
| utilization under the 56% ceiling | 48.4% | 50.6% | R28, `make check-routed` |
| static IR drop 1.5% | 0.18% | 0.22% | R28 |
| DRC (density rules on), LVS, antenna | TM2.c open (tool:), the rest clean; matched; no antenna net | same | R28 |
| bench, mutants, coverage, gate simulation, equiv, rtl | pass | pass | R28 |

The integration notes give what release 1.3 changes for the chip (section Changes in
release 1.3) and the history of releases 1.0 to 1.2 (section Release history).

## What stays open

Release 2.0 stands in `signoff/pending` with TopMetal2 density (TM2.c) alone, which the
block can't meet because TopMetal2 is the chip's; the project's own fill passes every
other density rule (run R28). Its release run has not been run. The base's setup margin
is +0.066 ns at the slow corner against +0.503 ns in release 1.3, on the core reset's
path to a lane's clock-gate enable through weak fanout buffers, and its hold margin in
`func` mode at the fast corner +0.005 ns against +0.042 ns (runs/r28_v2_layouts.rst,
section Margins against release 1.3). 615 and 582 of the 2,280 free spares still have no
free Metal2 track into a pin (release 1.3: 631 and 642). The kit's density rules fail on
the GDS of release 1.3, which carries no fill (run R25).

None of the items below is a miss of a target. They are what a chip integrator needs to know: gaps
in the timing models, limits of the pairing fields and checks that were not run. Notes on
the flow scripts and the tests are kept with the runs (runs/runs.rst, section Open notes
on the flow and the tests).

- The Liberty clock to output of `scan_out[0]` lies up to 39.5 ps below the routed
  netlist (integration notes, section What the timing models leave out).
- Scan chain ends stay up to 0.433 ns from their clock's mean, against the sign-off's
  0.5 ns.
- The timing models carry no on-chip variation or uncertainty (integration notes, section
  What the timing models leave out).
- The pairing fields describe a target only while its up-chirp peak lies below bin 512
  and its down-chirp peak at or above it (interface, section Peak stream, and review
  case V1).
- The sign-off's DRC does not check metal density or the inside of the kit's SRAMs (black
  boxes), as it notes.
- The release runs left out the kit's extra DRC rules, which the `make signoff` runs ran.
- The spare flops are clocked, so power rises by about 0.9 mW rather than by their
  leakage alone (specification, section Spare cells).
- 8 of the base's and 53 of the ECO's register inputs in the peak unit have less slack than
  a fix at the spare clusters' reach needs (run R19, `make spare-budget`), so a fix there
  is timed on its extracted layout before it is accepted.
- In release 1.3's timing models the AXI ready outputs' clock to output is up to 0.154 ns
  later than in release 1.2, because the fix taps the AXI side's registered reset
  (integration notes, section Changes in release 1.3).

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
| `designs/`, `signoff/` | the design descriptions and sign-off configurations of both revisions, of the velocity ECO and of the two spare layouts; `signoff/*.limits.toml` are the specification's locked limits |
| `eco/` | functional ECOs on a signed layout: each one's patch of the sources and a short README |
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
must fail), `signoff run --only lock,design,bench,mutants,coverage` on both
revisions, on the velocity ECO's patched copy (`make REV=final ECO=velocity
eco-source` makes it) and on the EMPTY ECO's two patched copies, the mutants of the EMPTY
ECO's register file on both copies (`eco/empty_irq/mutants_base.toml` and
`mutants_final.toml`), and `--only lock,design` on the two spare configurations and the
two of release 2.0, whose design descriptions are those of configurations tested before.
CI (`.ci/run`) then places the base of release 2.0 (`make REV=base V2=1 place`), runs
`signoff run --early` on it and on the final's synthesized netlist of release 2.0, and
holds the placed base to the floorplan, spare and scan targets with `make REV=base V2=1
check-floorplan`, which is also shown failing on a planted bad floorplan. A whole CI run
took 1,930 s on this machine at `6f9f1b3`, beside other runs.

The flow, for `REV=base` (default) or `REV=final`, into `build/REV` (add `V2=1` for the
layouts of release 2.0, variant `REV_v2`, whose checks write to `build/REV/v2`):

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

The velocity ECO of the final revision, from its signed layout in `final_eco` into
`final_velocity_eco` (`eco/velocity/README.rst`):

    make REV=final ECO=velocity eco-source       # patched copy in build/velocity, cases and model tests
    make REV=final ECO=velocity eco-layout       # synthesis, netlist patch, route, two repair rounds

Spare cells on the two shipped layouts, `base_eco` and `final_velocity_eco`, into the
variants `base_spares` and `final_velocity_spares` (specification, section Spare cells):

    make REV=base spares                         # 152 clusters placed in fill, ties and clock leaves routed
    make REV=final ECO=velocity spares
    make REV=base SPARES=1 spare-budget          # slack that a fix at the clusters' reach needs, inputs below it

The EMPTY interrupt made in metal alone on the two spare layouts, into the variants
`base_empty_irq` and `final_velocity_empty_irq` (`eco/empty_irq/README.rst`):

    make REV=base ECO=empty_irq eco-source       # patched copy in build/base_empty_irq
    make REV=final ECO=empty_irq eco-source      # velocity and EMPTY patches in build/final_velocity_empty_irq
    make REV=base ECO=empty_irq metal-eco        # synthesis, patch on spares, held route, report, slack before and after
    make REV=final ECO=empty_irq metal-eco

The layouts of release 2.0, from the RTL of release 1.3 patched in a copy, with spares
placed before the clock tree and the project's fill (specification, sections Clock trees
and Power):

    make REV=base V2=1 v2-layout                 # patched copy in build/base_v2, whole flow, ECO rounds, fill
    make REV=base V2=1 eco-converge              # sizing-only ECO rounds until one changes no cell (in v2-layout)
    make REV=final V2=1 v2-layout
    make REV=base V2=1 density-fill              # the fill alone, into the layout's 6_final.gds
    make REV=base V2=1 density-fill-bad          # a copy under one Metal2 slab must fail the fill's own check
    make density-check DENSITY=bsp_base_empty_irq  # the kit's density rules on a layout of release 1.3
    make clock-power CLOCK_SIGNOFF=build/signoff/bsp_base_v2   # clock power breakdown from a sign-off folder
    make clock-image                             # the clk trees of two breakdowns side by side

Checks of the routed design and the hand-off views (add `ECO=velocity` to run them on the
ECO's layout, into `build/final/velocity`, `SPARES=1` to run them on a spare layout, into
a `spares` folder beside the layout's own, and `ECO=empty_irq` to run them on a layout with
the EMPTY fix, into `build/REV/empty_irq`):

    make REV=final check-routed check-routed-bad # frozen outline, overflow, 56% ceiling; a grown outline must fail
    make REV=final scan-shift scan-shift-bad     # shift through every chain at 25 MHz
    make REV=final four-state four-state-bad     # no unknown control output after each reset
    make REV=final views views-bad               # GDS, LEF, Liberty per corner, netlists, SPEF, SDC
    make REV=base SPARES=1 check-spares-bad      # a removed cluster, a floating spare input and, with ECO=empty_irq, a used spare's input on another cluster's tie must fail
    make correlate-rc                            # fit flow/set_rc.tcl to the routed base's extraction

Each `-bad` target plants a fault in a copy and expects its check to fail.

`make signoff` rebuilds both revisions from a clean checkout to GDS, then the velocity
ECO from the final revision's layout, the spare layouts from the base's and the ECO's and
the EMPTY fix from both spare layouts, and the two layouts of release 2.0 beside them,
runs the project's own checks (routed check with its planted outline change, and on the
spare layouts its planted spare faults, clock report, scan shift and four-state with their
planted faults, views and views-bad, and on release 2.0 the density fill's planted slab)
and `signoff run --record` on each of the nine configurations. Once a layout is built, every check runs even when one before it fails,
and the target then fails. Run it as `make -j4 signoff NUM_CORES=6` to build the two
revisions side by side and the ECO and the spare stages beside the other checks. At most
two sign-off runs go at a time. In run R24, on 15 cores, the seven configurations of
release 1.3 took 4 hours 24 minutes, with their release runs beside the later stages (the
five of release 1.2 took 3 hours 39 minutes in run R20 with nothing else on the machine).
The run records give the time of each stage.

The hand-off views are built by `make REV=base views` into `build/base/views` (GDS, LEF,
Liberty at the slow, typical and fast corners, netlists with and without supplies, SPEF
per corner, SDC per mode). The LEF and Liberty files of both revisions, of the
velocity ECO, of the two spare layouts and of the two layouts with the EMPTY fix are kept
under `views/` and compared by the sign-off with the ones just built, with those of release
2.0 under `views/base_v2/` and `views/final_v2/` (run R28). The integration
notes (`doc/integration.rst`) describe them.
