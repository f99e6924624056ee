# Eosphorite-DDS line back end

`dds_line` is the digital back end of one drive line of a cryogenic qubit controller: a frequency-multiplexed direct digital synthesizer that plays timed gate pulses from a pool of four NCO slots and sends two complex 12-bit samples per cycle (266 MS/s) to the line's I/Q DAC. It is one flat hard macro in IHP SG13G2 at 133 MHz, with four SRAMs (request queue, qubit state table and two envelope banks), and it is instanced four times on the chip.

![Routed layout](runs/routed.png)

## Status

**Since release 1.2** the registers that drive the SRAM pins have no asynchronous clear, because a core reset asserted within an SRAM's setup and hold window could write a wrong state-table row or envelope word. They take the reset on `clk` edges from `sram_rst_n`, which also gates every SRAM enable from the first edge after the assertion (doc/specification.rst, "Clocks, resets and modes"). `make check-memory-reset-rtl` in CI and `make check-memory-reset` on the routed netlist fail on any asynchronously cleared register in an SRAM pin's fan-in, and `make reset-race` times the race that the repair rests on (0.667 ns of lead at the fast corner). The interface specification also closes fourteen gaps and corrects its density rule. Run 023 (`runs/023-memory-reset.rst`) built the change with every stage redone and signed it off: `SIGNOFF OPEN` with one open item, release 1.1's power goal (78.89 mW; the 1.2 bound of 80.2 passed), and 28 checks passed, with a new record in `runs/signoff.csv`. Two of the project's own targets that release 1.2 met are missed and listed in `signoff/pending`: idle power 7.036 mW against 6.9, and the sample-path stage spread 1.939 ns against 1.5. Register skew rose to 0.498 ns (slow corner, func), over release 1.0's 0.48. The head is not a release. It was not rebuilt in a fresh clone, and IHP's extra DRC rules were not run on it. Both ECO drills ran on run 023's layout and passed every check they ran (28 each). The figures in the table below are run 023's unless the table names another run.

**Release 1.2** is commit e9aeb76, built and judged by run 022 (`runs/022-release-1-2.rst`): one `make signoff THREADS=8` in a fresh clone of that commit with an empty build folder, in 107 minutes. Sign-off ended `SIGNOFF OPEN` with one open item, release 1.1's full-load power goal, which `signoff/pending` lists; the release 1.2 bound passed, and so did the record check and every other check (28). Every one of the project's own target checks passed, with the four long RTL runs, the clock tree by branch, idle power and the spare cells, and the hand-off views and the spare list were written. Its record (`runs/signoff.csv`) comes from `signoff run --record` on a clean build of the candidate, commit 7f91b6a, and e9aeb76 adds only that file, which no stage reads. IHP's extra DRC rules, which sign-off leaves out above 10,000 cells, passed 862 rules in a separate `signoff run --only drc` with `decks.extra_rules` set, on the record build's GDS, whose DEF and netlist are byte-identical to the release run's (the GDS files differ in their header bytes). Release 1.2 adds spare cells to the layout and a scripted metal-only ECO path, with the function, the RTL, the outline and the targets of release 1.1, and every figure below is run 022's unless the table names another run.

The block carries 60 clusters of spare cells, 1,153 cells and 16,948 um2, 2.4% of release 1.1's cell area (at least 1.5% asked), placed after global placement so that every logic cell lies within 150 um of one (123.4 um at most), with a cluster of its own in each unit's region (doc/specification.rst, "Spare cells"). Each cluster holds two scan flip-flops with reset, two NAND2, two NOR2, an XOR2, an XNOR2, two inverters, a 2:1 mux, an AOI21, an OAI21, a buffer and its own tie cells. The 120 spare flip-flops are on the scan chains behind one spare clock gate for each of the 13 regions, whose enable is tied low. `make check-spares` holds the final database to these rules and writes the spare list (`dds_line_spares.tsv`) that `make handoff` releases. Reaching the release took five builds with spares: runs 018 and 019 made the spare branches timeable and constrained, run 020 brought idle power back under 6.9 mW, and run 021 traced the register skew to an early register on an upper node of the tree and to slow-pin buffers added after the balance (doc/specification.rst, "Clock tree").

Margin given up against release 1.1 (run 017), by sign-off: 0.093 ns of setup, +0.123 against +0.216 ns at the slow corner, on `u_timebase.allocator_count[2]` to `u_allocator.free_fresh[2]`, the timebase-to-allocator path that bound release 1.0 too; and 0.009 ns of hold, +0.046 against +0.055 ns at the fast corner, now on the scan input path from `u_phase_restore.stage_2[52]` to `u_allocator.grant[51]`. Register skew fell to 0.325 / 0.197 / 0.136 ns (func) and 0.341 / 0.197 / 0.136 ns (shift) at the slow, typical and fast corners, against 0.40 / 0.25 / 0.18 in release 1.1. Full-load power rose by 0.45 mW to 79.87 mW (1.2 bound 80.2), and idle standard-cell power is 6.785 mW by `make check-idle-power` (limit 6.9 mW, 12.01% of full load; sign-off's idle window read 6.71 mW outside the SRAMs).

The metal-only ECO path is below ("Metal-only ECOs"). Both drills ran on this release's layout (run 022), each with its own sign-off and record: both passed every check that they ran (27 each), with the base layers, the clock tree and the layers from TopVia1 up as released, at the cost of the Metal1 to Metal5 masks. The gate drill left power as it was, and the state drill, whose open region gate clocks twelve spare flip-flops, added 0.16 mW (80.03 mW, under the 1.2 bound).

**Release 1.1** is commit ee30cf2, built and judged by run 017: one `make signoff THREADS=8` in a fresh clone of that commit with an empty build folder, in 86 minutes. Sign-off ended `SIGNOFF OPEN` with one open item, the release's own full-load power goal, which `signoff/pending` lists. Every other sign-off check passed (29), and so did every one of the project's own target checks, with the long RTL runs across the timebase wrap, the clock tree by branch and idle power, and the hand-off views were written. IHP's extra DRC rules, which sign-off leaves out above 10,000 cells as at a release, passed 862 rules on the release GDS itself (the manifest's checksum) in a separate `signoff run --only drc` with `decks.extra_rules` set. The function, the RTL and the outline are those of release 1.0. `runs/017-release-1-1.rst` records the run. The record (`runs/signoff.csv`) was renewed by `signoff run --record` on a build of commit 5a2d29c, which differs from ee30cf2 only in the ECO's clock correction and in `signoff/pending`. Run 017's record check passed against it.

Release 1.1 does not reach its full-load power target. A line takes 79.42 mW at full load against 85.96 mW in release 1.0 (-7.6%), where the target is 77.4 mW (-10%). Idle standard-cell power fell from 7.69 to 6.57 mW (limit 6.9 mW, 11.72% of full load) by the project's idle-power check, and sign-off's idle-window run read 6.58 mW in all. The whole gain is in the clock network, which fell from 16.90 to 10.50 mW: the tree is built from `sg13g2_buf_2` and `sg13g2_buf_4` instead of mostly `sg13g2_buf_8`, small gated branches are rebuilt with a third of the buffers, and the tree builder's dummy loads are gone (design review P1 to P5, `runs/015-power-split.rst` and `runs/016-clock-tree-trials.rst`). The SRAMs' 23.0 mW are one access per cycle in each of them, which the workload needs, and the registers' 28.2 mW come from pipeline stages that are clocked every cycle at full load.

Margin given up against release 1.0 (sign-off, slow corner for setup, fast for hold): none on setup, which rose from +0.192 to +0.216 ns (`u_allocator.time_fresh[1]` to `u_allocator.free_fresh[3]`), and 0.002 ns of hold, +0.055 against +0.057 ns, on the input path from `hwdata[12]` into `u_ahb_slave`. Register skew fell from 0.48 / 0.30 / 0.21 to 0.40 / 0.25 / 0.18 ns at the slow, typical and fast corners. The clock tree is deeper, though: the registers' mean insertion delay at the slow corner rose from 2.89 to 3.18 ns, which the chip's tree has to balance.

**Release 1.0** is commit 5377d7d, signed off by run 014 (`runs/014-release-1-0.rst`) with `SIGNOFF PASS`, and stays buildable from its commit.

What stays open:

* Full-load power misses release 1.1's target of 77.4 mW (above): 78.89 mW in run 023 and 79.87 mW in release 1.2, both under release 1.2's own bound of 80.2 mW. `signoff/pending` lists the 1.1 target.
* Run 023 misses two of the project's own targets that release 1.2 met, both listed in `signoff/pending`: idle power (7.036 mW against 6.9; the queue's two ungated pointers explain about 0.1 mW, the rest is not traced) and the sample-path stage spread (1.939 ns against 1.5, from a sum stage that gained slack for a reason not traced). Register skew at the slow corner in func is 0.498 ns, over release 1.0's 0.48, from one allocator register placed 140 um from its leaf buffer; `make check-clock-tree` does not compare against that bound (`runs/023-memory-reset.rst`).
* The memory reset rests on the core reset's clear reaching the registers in front of the SRAMs later than it reaches `u_reset_sync.memory_run`. Sign-off's timing does not time clear arcs; `make reset-race` does, as a report with no limit, and is not part of `make signoff`. The kit's SRAM models flag a setup or hold violation without corrupting the array, so no simulation shows the original fault.
* Power recovery by downsizing on positive slack was tried after the tree and in the routed ECO and is not in the flow. After the tree it bought about 0.1 mW, cost 0.15 ns of setup at global route and left SRAM input slews over their limit after routing. In the ECO, `repair_design` after the recovery stopped with RSZ-0074 on a resized driver's stale global route. It stopped the same way without the recovery, after the setup repair had resized cells, so the electrical repair now runs first; the recovery was not tried again in that order (`runs/016-clock-tree-trials.rst`, `runs/017-release-1-1.rst`).
* Mutants: sign-off's mutant check leaves five survivors on run 023's RTL (doc/verification.rst). Four are argued unobservable by reasoning only; sign-off's proof left them undecided. The fourth, slot 1's `armed_valid` stuck at 1, shows only about 2^24 cycles after a slot's last start: the long run `slot_replay` fails on it, but the long runs are outside sign-off's bench and mutant checks, so sign-off still lists it.
* The chip's power grid: the IR-drop figure assumes chip TopMetal2 straps of VDD and VSS every 150 um. The chip has to confirm that pitch; a coarser grid raises the drop.
* Left out by sign-off, from its own notes: the kit's density rules (the flow places filler cells but draws no metal or active fill), the SRAMs' insides (the kit's black boxes in DRC and LVS), 4 of 16,735 equivalence points that rest on 20,000 random cycles rather than a proof, and glitch power (the activity comes from a run without cell delays).
* The long runs `timebase_half` and `late_saturation` (since release 1.2) take requests across 2^23 and drive `LATE_COUNT` to 65535 and past it. They run on a copy of the bench with room for more requests and cycles, since the locked bench is sized for the sign-off runs, and the cycle of the clear beside a late pulse rests on the bench's fixed clock phases (doc/verification.rst).
* Release 1.1's hand-off LEF carries gate and diffusion areas on its pins but no metal areas of the block's own wiring. From release 1.2 on, `make handoff` adds the metal and cut areas of each port's net by layer. They count the whole net, so the `clk` pin reads over the kit's antenna ratio on paper ("Integrating dds_line", Outline and pins).
* Metal-only ECOs: a spare output under another net's Metal2 cannot be reached without rerouting that net, so the change scripts pass such spares over, and a changed net that the release had routed up to Metal5 costs the masks from Via3 up, since the ECO routes changed nets on Metal2 and Metal3 only (doc/specification.rst, "Metal-only ECOs"). On run 023's layout the gate drill costs Metal1 to Metal4 and Via1 to Via3, and the state drill Metal1 to Metal5 and Via1 to Via4. Sign-off's `nets_rerouted` counts one net more than the change stage lists for the state drill, whose change renames a net; the cause is not traced.
* Opening a region's spare clock gate for a fix clocks all of that region's spare flip-flops, up to twelve, which costs a little clock power; their D inputs are tied low.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.5 ns | +0.255 ns (+0.123 in release 1.2) | sign-off of run 023 |
| Hold at the slow, typical and fast corners | 0 ns | +0.055 ns worst (fast); +0.160 slow | sign-off of run 023 |
| Register clock-pin slew, typical corner | 150 ps | 131 ps | sign-off of run 023 |
| Register clock skew, slow / typical / fast | no worse than release 1.0's 0.48 / 0.30 / 0.21 ns | 0.498 / 0.303 / 0.192 ns (func and shift), missed at slow and typical (0.325 / 0.197 / 0.136 in release 1.2) | `make check-clock-tree` on run 023 |
| Sustained request rate (16-sample pulses) | 1 per 2 cycles | 2.00 cycles | bench `+test=workload`, sign-off of run 023 |
| Immediate latency | at most 21, identical | 21 in every run, spread 0 | bench, sign-off of run 023 |
| Power at full load, typical corner (release 1.1) | 77.4 mW | 78.89 mW, missed (79.87 in release 1.2, 79.42 in release 1.1, 85.96 in release 1.0); 21.96 of it in the SRAMs, 10.88 in the clock network | sign-off of run 023 |
| Power at full load, typical corner (release 1.2) | 80.2 mW | 78.89 mW | sign-off of run 023 |
| Spare cells: area, reach, a cluster in each region | at least 10,518 um2, 150 um | 16,948 um2 in 60 clusters, 130.4 um at most, every region | `make check-spares` on run 023 |
| Idle standard-cell power | 6.9 mW | 7.036 mW, missed (6.785 in release 1.2, 6.57 in release 1.1, 7.69 in release 1.0) | `make check-idle-power` on run 023 |
| Idle standard-cell power over full load | 15% | 12.44% (7.036 of 56.585 mW) | `make check-idle-power` on run 023 |
| Sample-path stage spread, SRAM reads aside | 1.5 ns | 1.939 ns, missed (1.313 in release 1.2) | `make check-targets` on run 023 |
| Sinks per sample-path flop after cloning | 24 | 21 at worst | `make check-targets` on run 023 |
| No control output unknown after reset (Icarus) | none | none in 601 samples | `make check-targets` on run 023 |
| Scan shift through every chain | 8 chains | 8 chains, 5,279 flops | `make check-targets` on run 023 |
| Static IR drop per rail, at full load | 2% | 0.095% VDD, 0.108% VSS, fed at 147 modelled TopMetal2 crossings a net | sign-off of run 023 |
| Die area (frozen outline) | 1,778,000 um2 | 1,777,791 um2 | sign-off of run 023 |
| DRC (kit deck, main rules), LVS, routing, antennas | clean | clean | sign-off of run 023 |
| DRC, IHP's extra rules | clean | clean, 862 rules, on release 1.2's layout; not run on run 023 | `signoff run --only drc` with `decks.extra_rules` on the GDS of run 022's record build |
| Testbench coverage, lines and branches | 90% | 100%, 99.53% (the two test-mode arms of `reset_sync` are not reached) | sign-off of run 023 |
| Mutants caught, all and control | 85%, 70% | 93%, 85% | sign-off of run 023 |
| Placed cells | about 32,000 planned (an estimate; the specification's "Size" gives the breakdown) | 46,767 placed (1,153 spares), 36,812 logic cells | sign-off of run 022 |

Outline (frozen, and since run 023 set in `flow/settings.mk` rather than derived from synthesis): die 1572.96 x 1130.22 um, core 1557.60 x 1115.10 um, 52.1% at the floorplan in run 023, 58.1% routed in run 022 (56.8% in run 017). The IR-drop feed points model a chip TopMetal2 grid of VDD and VSS straps every 150 um (doc/specification.rst, "Clock, power and timing"); the chip's real grid has to confirm that pitch. Clock insertion delays by corner, for balancing the chip's tree, are in the specification's "Clock tree" section.

## Using it

The tools are the ones installed on the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and must be on the PATH. The kit is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command that CI runs is

    make ci

It runs the model's unit tests, the check that no asynchronously cleared register drives an SRAM pin (`make check-memory-reset-rtl`, with its self-test), `signoff run signoff/dds_line.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its constraint and supply checks, `signoff run --early` on that database, the floorplan check with its self-test, and a comparison of the committed IR-drop feed points with the grid (with its self-test), and ends with a line of passed and failed counts.

`make signoff THREADS=8` rebuilds every stage from the RTL to GDS and the hand-off views (through `make handoff`, below), runs the whole sign-off and then the project's own target checks (`make check-targets`: idle power, stage spread, sample fanout, reset X, scan shift, the clock tree by branch, the long runs, the spare cells and the SRAM pins' reset on the routed netlist). It took 86 minutes for run 017. Sign-off's idle-window power comes from the same configuration with `-D power_from=idle_start_ns -D power_to=idle_end_ns --only power`. Single stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views`. `make handoff` collects the hand-off views in `build/flow/release/`: the GDS, the abstract LEF with antenna figures on its signal pins, which are the gate and diffusion areas of the cells on each port's net and the metal and cut areas of the net's wiring on each layer (`scripts/lef_antenna.py`, self-test `make check-lef-antenna-selftest`), the netlist with and without supply pins, SPEF at the slow, typical and fast corners, and Liberty and SDC for each mode at each of those corners (the Liberty views without drivers on the ports, since the chip times its own; `flow/timing_model.tcl`), with a `MANIFEST` of their checksums and the commit that built them. The views are not committed. `make power-split`, after `make check-idle-power`, splits the typical-corner power of the idle and load windows by group, unit and kind (`scripts/power_split.tcl`, self-test `make selftest-power-split`). After a change to the power grid, `make power-feeds` writes the IR-drop feed points again (`signoff/power_feeds.toml`, a generated file), and CI's `make check-power-feeds` fails until it is committed.

## Metal-only ECOs

A metal-only ECO rewires cells that the release already places, spare cells included, and leaves the base layers as they are (the specification, "Metal-only ECOs"). Each ECO is a folder:

| File | Contents |
|---|---|
| `rtl.patch` | the RTL change, applied with `patch -p1` to copies of `rtl/` and `design.json` |
| `change.py` | the change script, pin moves only, run on a copy of the release's `final.odb` |
| `signoff.toml` | its `[frozen]` table and its own goals, included by `signoff/dds_line_eco.toml` |
| `test.sv` | its own RTL test, which passes on the patched copy and fails on the released RTL |

A release's ECOs go in `eco/`. The two drills in `tests/cases/eco_drill_gates/` (five spare gates) and `tests/cases/eco_drill_state/` (a spare flip-flop, its region's spare clock gate opened, and five gates) are deliberate changes that no release carries. An ECO's sign-off reads its own copy of the spare constraints, which the change stage writes without the spare flip-flops that the change uses.

    make eco-test ECO_DIR=tests/cases/eco_drill_gates
    make eco-metal ECO_DIR=tests/cases/eco_drill_gates RELEASE_BUILD=build/flow
    make eco-signoff ECO_DIR=tests/cases/eco_drill_gates RELEASE_BUILD=build/flow
    make eco-record ECO_DIR=tests/cases/eco_drill_gates RELEASE_BUILD=build/flow

Every target of one ECO needs the same `RELEASE_BUILD` (by default `build/flow`, which `make` rebuilds from the frozen RTL when it is missing or stale). `eco-metal` writes `build/eco/NAME/` (or `ECO_BUILD`): the patched RTL and its netlist `synth.v`, `final.odb`, `final.def`, `handoff/` with the netlists and SPEF, `final_*.spef` and `final.gds`. It never writes into the release build. `eco-signoff` runs sign-off under the ECO's own name with every check but coverage and mutants, which judge the RTL's tests rather than the change, and records its figures in `runs/signoff.csv`. `eco-record` then writes `eco_record.txt` with the masks that changed, the nets routed again, the spares used and the sign-off figures against `build/signoff/dds_line/report.json` (`RELEASE_REPORT`). `make eco-metal-selftest` shows the change stage refusing a resized, an added and a moved cell (`tests/cases/eco_bad_*`), and `make eco-layers-selftest` shows the mask comparison finding one Metal4 rectangle added to the release GDS.

Both drills were tried on run 018's database, on the candidate of run 019, where both failed (run 019 gives the causes), on release 1.2's layout (run 022) and on run 023's layout with the memory reset, each signed off with every check but coverage and mutants and recorded under its own name. Their RTL patches apply to the present RTL; release 1.2's layout needs them as they stand at commit e9aeb76.

| Drill | Spares used | Nets routed again | Masks changed | Sign-off on run 023's layout |
|---|---|---|---|---|
| `eco_drill_gates` | 5 gates | 13 | Metal1 to Metal4, Via1 to Via3 | PARTIAL (coverage, mutants left out): 28 checks passed; power +0.000 mW |
| `eco_drill_state` | 1 flip-flop with its region's spare gate opened, 5 gates | 19 (18 by the change stage) | Metal1 to Metal5, Via1 to Via4 | PARTIAL (coverage, mutants left out): 28 checks passed; power +0.065 mW, 78.95 mW |

Base layers, placement, the clock tree, ports, pins, pin order, outline and TopVia1 to TopMetal2 are unchanged in both drills (sign-off's `frozen`), on release 1.2 in run 022 and on run 023's layout.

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
