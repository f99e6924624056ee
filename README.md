# Eosphorite-DDS line back end

`dds_line` is the digital back end of one drive line of a cryogenic qubit controller: a frequency-multiplexed direct digital synthesizer that plays timed gate pulses from a pool of four NCO slots and sends two complex 12-bit samples per cycle (266 MS/s) to the line's I/Q DAC. It is one flat hard macro in IHP SG13G2 at 133 MHz, with four SRAMs (request queue, qubit state table and two envelope banks), and it is instanced four times on the chip.

![Routed layout](runs/routed.png)

## Status

The whole sign-off passes: `SIGNOFF PASS` with 30 checks passed and four not applicable (frozen, rebuilt, levels, faults) on run 013, a single `make signoff THREADS=8` from an empty build folder on commit d4098f1. The RTL is complete at full size and frozen at commit 0513206, and the outline is frozen with it (die area at most 1,778,000 um2 in the specification's limits). `signoff/pending` is empty. The project's own target checks all pass on run 013's database. The figures below name the run that made them, and `runs/` describes each run. Later commits add the long runs across the timebase wrap, the integration notes, `make handoff` with typical-corner views (the final stage now also writes the typical SPEF) and the size breakdown; `make signoff` has not yet been run on them as a whole.

Since run 011 the clock tree's gated branches are balanced from timed arrivals, which took the register skew at the slow corner from 1.02 to 0.48 ns, and sign-off's power and IR drop are those of full load (the workload's load window) rather than the average over the whole workload run. The price is thin timing margins: setup +0.012 ns and fast-corner hold +0.0002 ns, because the ECO's repair times its changes with wire-load estimates and does not time the block again after routing (runs/012-balanced-clock-tree.rst).

What sign-off left out, from its own notes: IHP's extra DRC rules (`decks.extra_rules` is false over 10,000 cells, as at a release; a separate `--only drc` run with them on passed 862 rules on run 012's GDS, which equals run 013's), the kit's density rules (not enabled; the flow places fill cells but draws no metal fill), the SRAMs' insides (the kit's black boxes), 4 of 16,735 equivalence points that rest on 20,000 random cycles rather than a proof, and glitch power (the activity comes from a run without cell delays).

Known gaps (doc/verification.rst): sign-off's mutant check leaves four survivors, three argued unobservable by reasoning only and one (slot 1's `armed_valid`) that only a run of 2^24 cycles reaches; `make check-long-run` now runs two 16.8-million-cycle RTL cases across the timebase wrap against the model, and one of them fails on that mutant, but they are outside sign-off's bench and mutant checks, and no request is taken while the timebase is near 2^23; the IR-drop figure rests on an assumed chip grid; nested clock gates are not rebalanced, which leaves 0.45 ns inside slot 3's branch.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.5 ns | +0.012 ns | sign-off of run 013 |
| Hold at the slow, typical and fast corners | 0 ns | +0.0002 ns worst (fast) | sign-off of run 013 |
| Register clock-pin slew, typical corner | 150 ps | 133 ps | sign-off of run 013 |
| Register clock skew, slow / typical / fast | | 0.48 / 0.30 / 0.21 ns | `make check-clock-tree` on run 013 |
| Sustained request rate (16-sample pulses) | 1 per 2 cycles | 2.00 cycles | bench `+test=workload` |
| Immediate latency | at most 21, identical | 21 in every run, spread 0 | bench |
| Idle standard-cell power over full load | 15% | 12.29% (7.68 of 62.49 mW) | `make check-targets` on run 013 |
| Sample-path stage spread, SRAM reads aside | 1.5 ns | 1.349 ns | `make check-targets` on run 013 |
| Sinks per sample-path flop after cloning | 24 | 21 at worst | `make check-targets` on run 013 |
| No control output unknown after reset (Icarus) | none | none in 601 samples | `make check-targets` on run 013 |
| Scan shift through every chain | 8 chains | 8 chains, 5,161 flops | `make check-targets` on run 013 |
| Power at full load, typical corner | | 85.92 mW, 23.03 of it in the SRAMs | sign-off of run 013 |
| Static IR drop per rail, at full load | 2% | 0.118% VDD, 0.134% VSS, fed at 147 modelled TopMetal2 crossings a net | sign-off of run 013 |
| Die area (frozen outline) | 1,778,000 um2 | 1,777,791 um2 | sign-off of run 013 |
| DRC (kit deck, main rules), LVS, routing, antennas | clean | clean | sign-off of run 013 |
| Testbench coverage, lines and branches | 90% | 100%, 99.76% | sign-off of run 013 |
| Mutants caught, all and control | 85%, 70% | 90%, 95% | sign-off of run 013 |
| Placed cells | about 32,000 planned (an estimate; the specification's "Size" gives the breakdown) | 45,976 placed, 36,812 logic cells | run 013 |

Outline of run 013: die 1572.96 x 1130.22 um, core 1557.60 x 1115.10 um, 51.9% at the floorplan and 57.9% routed. The IR-drop feed points model a chip TopMetal2 grid of VDD and VSS straps every 150 um (doc/specification.rst, "Clock, power and timing"); the chip's real grid has to confirm that pitch. Clock insertion delays by corner, for balancing the chip's tree, are in the specification's "Clock tree" section.

## Using it

The tools are the ones installed on the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and must be on the PATH. The kit is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command that CI runs is

    make ci

It runs the model's unit tests, `signoff run signoff/dds_line.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its constraint and supply checks, `signoff run --early` on that database, the floorplan check with its self-test, and a comparison of the committed IR-drop feed points with the grid (with its self-test), and ends with a line of passed and failed counts.

`make signoff THREADS=8` rebuilds every stage from the RTL to GDS and the hand-off views (through `make handoff`, below), runs the whole sign-off and then the project's own target checks (`make check-targets`: idle power, stage spread, sample fanout, reset X, scan shift, the clock tree by branch and the long runs across the timebase wrap). It took 103 minutes for run 013. Sign-off's idle-window power comes from the same configuration with `-D power_from=idle_start_ns -D power_to=idle_end_ns --only power`. Single stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views`. `make handoff` collects the hand-off views in `build/flow/release/`: the GDS, the abstract LEF, the netlist with and without supply pins, SPEF at the slow, typical and fast corners, and Liberty and SDC for each mode at each of those corners (the Liberty views without drivers on the ports, since the chip times its own; `flow/timing_model.tcl`), with a `MANIFEST` of their checksums and the commit that built them. The views are not committed. After a change to the power grid, `make power-feeds` writes the IR-drop feed points again (`signoff/power_feeds.toml`, a generated file), and CI's `make check-power-feeds` fails until it is committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `tests/` | model unit tests, generated bench cases and the inputs of self-tests |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing and GDS stages |
| `scripts/` | the project's own target checks and CI |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run records and the table of runs |
