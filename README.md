# Eosphorite-DDS line back end

`dds_line` is the digital back end of one drive line of a cryogenic qubit controller: a frequency-multiplexed direct digital synthesizer that plays timed gate pulses from a pool of four NCO slots and sends two complex 12-bit samples per cycle (266 MS/s) to the line's I/Q DAC. It is one flat hard macro in IHP SG13G2 at 133 MHz, with four SRAMs (request queue, qubit state table and two envelope banks), and it is instanced four times on the chip.

![Routed layout](runs/routed.png)

## Status

**Release 1.0** is commit 5377d7d, signed off by run 014: one `make signoff THREADS=8` in a fresh clone of that commit with an empty build folder. It passed the whole sign-off (`SIGNOFF PASS`, 30 checks passed and four not applicable: frozen, rebuilt, levels, faults), every one of the project's own target checks, with the long RTL runs across the timebase wrap and the clock tree by branch, and it wrote the hand-off views, in 110 minutes. IHP's extra DRC rules, which sign-off leaves out above 10,000 cells as at a release, passed 862 rules on the release GDS itself in a separate `signoff run --only drc` with `decks.extra_rules` set (`runs/014-release-1-0.rst`). The RTL is frozen at commit 0513206, and the outline with it (die area at most 1,778,000 um2 in the specification's limits). `signoff/pending` is empty. Every figure below is run 014's, and `runs/014-release-1-0.rst` records the run.

Closed with this release: two RTL runs of 16.8 million cycles across the timebase wrap, checked cycle by cycle against the model (`make check-long-run`, part of `make check-targets`); the specification's size, corrected from the plan's estimate of 32,000 cells with a breakdown by unit and by origin; the integration notes for the chip (`doc/integration.rst`); and the hand-off views with typical-corner Liberty and a manifest (`make handoff`). Since run 013 the ECO on the routed database times the nets that it changes on placement estimates rather than wire-load models, and repairs with margins of 0.25 ns for setup and 0.06 ns for hold, which took sign-off's setup slack from +0.012 to +0.192 ns and its hold slack from +0.0002 to +0.057 ns (runs 013 and 014).

What stays open:

* Mutants: sign-off's mutant check leaves four survivors (doc/verification.rst). Three are argued unobservable by reasoning only; sign-off's proof left them undecided. The fourth, slot 1's `armed_valid` stuck at 1, shows only about 2^24 cycles after a slot's last start: the long run `slot_replay` fails on it, but the long runs are outside sign-off's bench and mutant checks, so sign-off still lists it.
* The chip's power grid: the IR-drop figure assumes chip TopMetal2 straps of VDD and VSS every 150 um. The chip has to confirm that pitch; a coarser grid raises the drop.
* Nested clock gates are not rebalanced, which leaves 0.45 ns of spread inside slot 3's branch at the slow corner.
* Left out by sign-off, from its own notes: the kit's density rules (the flow places filler cells but draws no metal or active fill), the SRAMs' insides (the kit's black boxes in DRC and LVS), 4 of 16,735 equivalence points that rest on 20,000 random cycles rather than a proof, and glitch power (the activity comes from a run without cell delays).
* The long runs take no request while the timebase is near 2^23; it passes 2^23 only inside their quiet stretch. `LATE_COUNT` saturation is not reached in any run.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.5 ns | +0.192 ns | sign-off of run 014 |
| Hold at the slow, typical and fast corners | 0 ns | +0.057 ns worst (fast); +0.099 typical, +0.156 slow | sign-off of run 014 |
| Register clock-pin slew, typical corner | 150 ps | 129 ps | sign-off of run 014 |
| Register clock skew, slow / typical / fast | | 0.48 / 0.30 / 0.21 ns | `make check-clock-tree` on run 014 |
| Sustained request rate (16-sample pulses) | 1 per 2 cycles | 2.00 cycles | bench `+test=workload`, sign-off of run 014 |
| Immediate latency | at most 21, identical | 21 in every run, spread 0 | bench, sign-off of run 014 |
| Idle standard-cell power over full load | 15% | 12.29% (7.69 of 62.53 mW) | `make check-targets` on run 014 |
| Sample-path stage spread, SRAM reads aside | 1.5 ns | 1.349 ns | `make check-targets` on run 014 |
| Sinks per sample-path flop after cloning | 24 | 21 at worst | `make check-targets` on run 014 |
| No control output unknown after reset (Icarus) | none | none in 601 samples | `make check-targets` on run 014 |
| Scan shift through every chain | 8 chains | 8 chains, 5,161 flops | `make check-targets` on run 014 |
| Power at full load, typical corner | | 85.96 mW, 23.03 of it in the SRAMs | sign-off of run 014 |
| Static IR drop per rail, at full load | 2% | 0.118% VDD, 0.134% VSS, fed at 147 modelled TopMetal2 crossings a net | sign-off of run 014 |
| Die area (frozen outline) | 1,778,000 um2 | 1,777,791 um2 | sign-off of run 014 |
| DRC (kit deck, main rules), LVS, routing, antennas | clean | clean | sign-off of run 014 |
| DRC, IHP's extra rules | clean | clean, 862 rules | `signoff run --only drc` with `decks.extra_rules` on run 014's GDS |
| Testbench coverage, lines and branches | 90% | 100%, 99.76% | sign-off of run 014 |
| Mutants caught, all and control | 85%, 70% | 90%, 95% | sign-off of run 014 |
| Placed cells | about 32,000 planned (an estimate; the specification's "Size" gives the breakdown) | 46,080 placed, 36,812 logic cells | sign-off of run 014 |

Outline of run 014: die 1572.96 x 1130.22 um, core 1557.60 x 1115.10 um, 51.9% at the floorplan and 58.0% routed. The IR-drop feed points model a chip TopMetal2 grid of VDD and VSS straps every 150 um (doc/specification.rst, "Clock, power and timing"); the chip's real grid has to confirm that pitch. Clock insertion delays by corner, for balancing the chip's tree, are in the specification's "Clock tree" section.

## Using it

The tools are the ones installed on the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and must be on the PATH. The kit is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command that CI runs is

    make ci

It runs the model's unit tests, `signoff run signoff/dds_line.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its constraint and supply checks, `signoff run --early` on that database, the floorplan check with its self-test, and a comparison of the committed IR-drop feed points with the grid (with its self-test), and ends with a line of passed and failed counts.

`make signoff THREADS=8` rebuilds every stage from the RTL to GDS and the hand-off views (through `make handoff`, below), runs the whole sign-off and then the project's own target checks (`make check-targets`: idle power, stage spread, sample fanout, reset X, scan shift, the clock tree by branch and the long runs across the timebase wrap). It took 110 minutes for run 014. Sign-off's idle-window power comes from the same configuration with `-D power_from=idle_start_ns -D power_to=idle_end_ns --only power`. Single stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views`. `make handoff` collects the hand-off views in `build/flow/release/`: the GDS, the abstract LEF, the netlist with and without supply pins, SPEF at the slow, typical and fast corners, and Liberty and SDC for each mode at each of those corners (the Liberty views without drivers on the ports, since the chip times its own; `flow/timing_model.tcl`), with a `MANIFEST` of their checksums and the commit that built them. The views are not committed. After a change to the power grid, `make power-feeds` writes the IR-drop feed points again (`signoff/power_feeds.toml`, a generated file), and CI's `make check-power-feeds` fails until it is committed.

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
