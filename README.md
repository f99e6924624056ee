# Eosphorite-DDS line back end

`dds_line` is the digital back end of one drive line of a cryogenic qubit controller: a frequency-multiplexed direct digital synthesizer that plays timed gate pulses from a pool of four NCO slots and sends two complex 12-bit samples per cycle (266 MS/s) to the line's I/Q DAC. It is one flat hard macro in IHP SG13G2 at 133 MHz, with four SRAMs (request queue, qubit state table and two envelope banks), and it is instanced four times on the chip.

![Routed layout](runs/routed.png)

## Status

The head adds the record of run 024 and the documents to commit 44ce5e6, which run 024 (`runs/024-targets-restored.rst`) built and judged with one `make signoff THREADS=8` in a fresh clone with an empty build folder, in 41 minutes. Sign-off ended `SIGNOFF OPEN` with one open item, release 1.1's full-load power goal, which `signoff/pending` lists; the release 1.2 bound passed, and so did the record check and every other check (28). Every one of the project's own target checks passed, the three that run 023 had missed among them: the sample-path stage spread, idle power and register skew. IHP's extra DRC rules, which sign-off leaves out above 10,000 cells, passed 862 rules in a separate `signoff run --only drc` with `decks.extra_rules` set, on that run's GDS. The head is not a release. Every figure below is run 024's.

Since release 1.2:

* The registers that drive the SRAM pins have no asynchronous clear, because a core reset asserted within an SRAM's setup and hold window could write a wrong state-table row or envelope word. They take the reset on `clk` edges from `sram_rst_n`, which also gates every SRAM enable from the first edge after the assertion (doc/specification.rst, "Clocks, resets and modes"). `make check-memory-reset-rtl` in CI and `make check-memory-reset` on the routed netlist fail on any asynchronously cleared register in an SRAM pin's fan-in, and `make reset-race` times the race that the repair rests on.
* The interface specification closes fourteen gaps, corrects its density rule and says that a core reset clears the DAC outputs and `req_ready` from its assertion.
* The flow repairs every sample-path stage to 2.0 ns of setup slack once more after placement and after the tree (`flow/stage_balance.tcl`), cuts a rebuilt gated branch's pins at gaps over 60 um before it halves them, delays the early registers of gated branches in the routed ECO, and buffers at the pin an SRAM output net that is near its capacitance limit. The outline is set in `flow/settings.mk`, the spare clusters are fixed a row apart, the core reset tree stays out of the routed ECO's setup repair, and a clock net wider than eight loads gets one more buffer level.
* `make check-clock-tree` fails where register skew is over release 1.0's 0.48 / 0.30 / 0.21 ns at the slow, typical and fast corner, in either mode.

Release 1.2 is commit e9aeb76 (run 022, `runs/022-release-1-2.rst`), release 1.1 is commit ee30cf2 (run 017, `runs/017-release-1-1.rst`) and release 1.0 is commit 5377d7d (run 014, `runs/014-release-1-0.rst`, `SIGNOFF PASS`). Each was built and judged by one `make signoff THREADS=8` in a fresh clone, and its run record holds its figures. Releases 1.1 and 1.2 ended `SIGNOFF OPEN` on release 1.1's power goal alone. Release 1.1 rebuilt the clock tree for power, and release 1.2 added the spare cells and the metal-only ECO path. Each release stays buildable from its commit.

The block carries clusters of spare cells placed after global placement so that every logic cell lies within 150 um of one, with a cluster of its own in each unit's region (doc/specification.rst, "Spare cells"). Each cluster holds two scan flip-flops with reset, two NAND2, two NOR2, an XOR2, an XNOR2, two inverters, a 2:1 mux, an AOI21, an OAI21, a buffer and its own tie cells. The spare flip-flops are on the scan chains behind one spare clock gate for each of the 13 regions, whose enable is tied low. `make check-spares` holds the final database to these rules and writes the spare list (`dds_line_spares.tsv`) that `make handoff` releases.

What stays open:

* Full-load power misses release 1.1's target of 77.4 mW (table below), though it stays under release 1.2's own bound of 80.2 mW. `signoff/pending` lists the 1.1 target.
* The idle-power margin rests on the tree builder's latency balancing. Its delay buffers run at idle, and their count follows the depth that the builder gives the deepest slot branch: in run 023 one slot branch came out a level deeper, and the builder's 101 delay buffers, against 76 in run 024, took about 0.15 mW more at idle. Neither the builder's `-delay_buffer_derate` nor taking the buffers out after the rebuild served (`runs/024-targets-restored.rst`), so a placement that deepens a slot branch can take idle power back over 6.9 mW.
* The memory reset rests on the core reset's clear reaching the registers in front of the SRAMs later than it reaches `u_reset_sync.memory_run`. Sign-off's timing does not time clear arcs; `make reset-race` does, as a report with no limit, and is not part of `make signoff`. The kit's SRAM models flag a setup or hold violation without corrupting the array, so no simulation shows the original fault.
* Power recovery by downsizing on positive slack was tried after the tree and in the routed ECO and is not in the flow. After the tree it bought about 0.1 mW, cost 0.15 ns of setup at global route and left SRAM input slews over their limit after routing. In the ECO, `repair_design` after the recovery stopped with RSZ-0074 on a resized driver's stale global route; the recovery was not tried again since the electrical repair runs first (`runs/016-clock-tree-trials.rst`, `runs/017-release-1-1.rst`).
* Mutants: sign-off's mutant check leaves five survivors (doc/verification.rst). Four are argued unobservable by reasoning only; sign-off's proof left them undecided. The fifth, slot 1's `armed_valid` stuck at 1, shows only about 2^24 cycles after a slot's last start: the long run `slot_replay` fails on it, but the long runs are outside sign-off's bench and mutant checks, so sign-off still lists it.
* The chip's power grid: the IR-drop figure assumes chip TopMetal2 straps of VDD and VSS every 150 um. The chip has to confirm that pitch; a coarser grid raises the drop.
* Left out by sign-off, from its own notes: the kit's density rules (the flow places filler cells but draws no metal or active fill), the SRAMs' insides (the kit's black boxes in DRC and LVS), 4 of 16,738 equivalence points that rest on 20,000 random cycles rather than a proof, and glitch power (the activity comes from a run without cell delays).
* The long runs `timebase_half` and `late_saturation` take requests across 2^23 and drive `LATE_COUNT` to 65535 and past it. They run on a copy of the bench with room for more requests and cycles, since the locked bench is sized for the sign-off runs, and the cycle of the clear beside a late pulse rests on the bench's fixed clock phases (doc/verification.rst).
* The hand-off LEF's antenna figures count each port's whole net, so the `clk` pin reads over the kit's antenna ratio on paper ("Integrating dds_line", Outline and pins).
* Metal-only ECOs: a spare output under another net's Metal2 cannot be reached without rerouting that net, so the change scripts pass such spares over, and a changed net that the release had routed up to Metal5 costs the masks from Via3 up, since the ECO routes changed nets on Metal2 and Metal3 only (doc/specification.rst, "Metal-only ECOs"). The two drills were last run at commit 5c370a1, on run 023's layout, where the gate drill cost Metal1 to Metal4 and Via1 to Via3 and the state drill Metal1 to Metal5 and Via1 to Via4; they have not been run on run 024's layout. Sign-off's `nets_rerouted` counted one net more than the change stage lists for the state drill, whose change renames a net; the cause is not traced.
* Opening a region's spare clock gate for a fix clocks all of that region's spare flip-flops, up to twelve, which costs a little clock power; their D inputs are tied low.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with 5% OCV | 7.5 ns | +0.209 ns, on `u_allocator.time_late[0]` to `u_allocator.free_fresh[3]` | sign-off of run 024 |
| Hold at the slow, typical and fast corners | 0 ns | +0.046 ns worst (fast corner, a scan input of `u_allocator.fresh_upper_next[12]`); +0.173 ns slow | sign-off of run 024 |
| Register clock-pin slew, typical corner | 150 ps | 109 ps | sign-off of run 024 |
| Register clock skew, slow / typical / fast | no worse than release 1.0's 0.48 / 0.30 / 0.21 ns | 0.375 / 0.242 / 0.145 ns in func, 0.375 / 0.242 / 0.177 ns in shift (the spare flip-flops clocked) | `make check-clock-tree` on run 024 |
| Sustained request rate (16-sample pulses) | 1 per 2 cycles | 2.00 cycles | bench `+test=workload`, sign-off of run 024 |
| Immediate latency | at most 21, identical | 21 in every run, spread 0 | bench, sign-off of run 024 |
| Power at full load, typical corner (release 1.1) | 77.4 mW | 78.95 mW, missed; 21.94 of it in the SRAMs, 10.69 in the clock network | sign-off of run 024 |
| Power at full load, typical corner (release 1.2) | 80.2 mW | the same 78.95 mW | sign-off of run 024 |
| Spare cells: area, reach, a cluster in each region | at least 10,518 um2, 150 um | 16,397 um2 in 58 clusters of 1,115 cells, 130.4 um at most, every region | `make check-spares` on run 024 |
| Idle standard-cell power | 6.9 mW | 6.850 mW | `make check-idle-power` on run 024 |
| Idle standard-cell power over full load | 15% | 12.09% (6.850 of 56.648 mW) | `make check-idle-power` on run 024 |
| Sample-path stage spread, SRAM reads aside | 1.5 ns | 1.114 ns: phase 2.063, table 2.464, multiply 1.998, product 2.499, sum 3.112, output 2.717 ns of slack | `make check-targets` on run 024 |
| Sinks per sample-path flop after cloning | 24 | 21 at worst | `make check-targets` on run 024 |
| No control output unknown after reset (Icarus) | none | none in 601 samples | `make check-targets` on run 024 |
| Scan shift through every chain | 8 chains | 8 chains, 5,278 flops | `make check-targets` on run 024 |
| Static IR drop per rail, at full load | 2% | 0.088% VDD, 0.089% VSS, fed at 147 modelled TopMetal2 crossings a net | sign-off of run 024 |
| Die area (frozen outline) | 1,778,000 um2 | 1,777,791 um2 | sign-off of run 024 |
| DRC (kit deck, main rules), LVS, routing, antennas | clean | clean | sign-off of run 024 |
| DRC, IHP's extra rules | clean | clean, 862 rules | `signoff run --only drc` with `decks.extra_rules` on run 024's GDS |
| Testbench coverage, lines and branches | 90% | 100%, 99.53% (the two test-mode arms of `reset_sync` are not reached) | sign-off of run 024 |
| Mutants caught, all and control | 85%, 70% | 93% (28 of 30), 85% (17 of 20) | sign-off of run 024 |
| Placed cells | about 32,000 planned (an estimate; the specification's "Size" gives the breakdown) | 47,008 placed (1,115 spares), 36,908 logic cells | `make check-spares` and sign-off of run 024 |

Outline (frozen, and set in `flow/settings.mk` rather than derived from synthesis): die 1572.96 x 1130.22 um, core 1557.60 x 1115.10 um. The IR-drop feed points model a chip TopMetal2 grid of VDD and VSS straps every 150 um (doc/specification.rst, "Clock, power and timing"); the chip's real grid has to confirm that pitch. Clock insertion delays by corner, for balancing the chip's tree, are in "Integrating dds_line" (`doc/integration.rst`, Clocks and port timing).

## Using it

The tools are the ones installed on the machine: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off and must be on the PATH. The kit is IHP SG13G2 in `$PDK_ROOT/ihp-sg13g2`, with the ORFS platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.

The test command that CI runs is

    make ci

It runs the model's unit tests, the check that no asynchronously cleared register drives an SRAM pin (`make check-memory-reset-rtl`, with its self-test), `signoff run signoff/dds_line.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with its constraint and supply checks, `signoff run --early` on that database, the floorplan check with its self-test, and a comparison of the committed IR-drop feed points with the grid (with its self-test), and ends with a line of passed and failed counts.

`make signoff THREADS=8` rebuilds every stage from the RTL to GDS and the hand-off views (through `make handoff`, below), runs the whole sign-off and then the project's own target checks (`make check-targets`: idle power, stage spread, sample fanout, reset X, scan shift, the clock tree by branch, the long runs, the spare cells and the SRAM pins' reset on the routed netlist). Sign-off's idle-window power comes from the same configuration with `-D power_from=idle_start_ns -D power_to=idle_end_ns --only power`. Single stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views`. `make handoff` collects the hand-off views in `build/flow/release/`: the GDS, the abstract LEF with antenna figures on its signal pins, which are the gate and diffusion areas of the cells on each port's net and the metal and cut areas of the net's wiring on each layer (`scripts/lef_antenna.py`, self-test `make check-lef-antenna-selftest`), the netlist with and without supply pins, SPEF at the slow, typical and fast corners, and Liberty and SDC for each mode at each of those corners (the Liberty views without drivers on the ports, since the chip times its own; `flow/timing_model.tcl`), with a `MANIFEST` of their checksums and the commit that built them. The views are not committed. `make power-split`, after `make check-idle-power`, splits the typical-corner power of the idle and load windows by group, unit and kind (`scripts/power_split.tcl`, self-test `make selftest-power-split`). After a change to the power grid, `make power-feeds` writes the IR-drop feed points again (`signoff/power_feeds.toml`, a generated file), and CI's `make check-power-feeds` fails until it is committed.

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

Both drills were tried on run 018's database, on the candidate of run 019, where both failed (run 019 gives the causes), on release 1.2's layout (run 022) and on run 023's layout with the memory reset, each signed off with every check but coverage and mutants and recorded under its own name. They were last run at commit 5c370a1 and have not been run on run 024's layout; their RTL patches apply to the present RTL (`git apply --check`), and release 1.2's layout needs them as they stand at commit e9aeb76.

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
