Integrating dds_line
====================

``dds_line`` is one drive line's digital back end, hardened as a flat macro in IHP SG13G2, and the chip places four of them beside the sequencer. The hand-off views are the GDS (with the kit's cell and SRAM layouts merged in), the abstract LEF, Liberty views per mode at the slow, typical and fast corners, the netlist with and without supply pins, SPEF and the SDC of each mode and corner. The power, clock, timing, chain and sign-off figures below are run 024's, the build of commit 44ce5e6, which is not a release (release 1.2 is commit e9aeb76, run 022). The antenna figures of the pins are from run 017, the release 1.1 build of commit ee30cf2, as the text says; they were not taken again. The outline, the pins and the function are those of release 1.0 (run 014, commit 5377d7d), whose DEF and LEF give the geometry below. What the ports do cycle by cycle is stated in the interface specification ("Interface of dds_line"), and how the block works in the specification.

Outline and pins
----------------

The die is 1572.96 x 1130.22 um (1,777,791 um2) with its origin at the south-west corner. The core runs from (7.68, 7.56) to (1565.28, 1122.66) um, which is 1557.60 x 1115.10 um (run 014's final DEF). The LEF carries only the die and not the core. It obstructs Metal1 to TopMetal1 over the whole width from y = 6.93 to 1123.29 um, which is the extent of the block's own shapes, and it does not obstruct TopMetal2.

Every signal pin is a 0.8 x 0.2 um Metal3 rectangle on the die edge, centred on the 0.42 um Metal3 track grid. The west pins are nominally 2.52 um apart and the DAC pins 5.04 um, so a neighbouring pair can sit one track closer or further after rounding. Positions below are the pin centres along the edge, counted from the south-west corner (y on the west and east edges). The request pins take the upper part of the west edge, the clock, reset and test pins sit near its middle, the AHB pins below them, and the DAC pins are centred on the east edge. The fabric chain's scan pins sit with the AHB pins because chain 7 shifts on ``hclk``. The north and south edges carry no pins.

The tables are generated from run 014's hand-off LEF by ``scripts/lef_pins.py`` (``python3 scripts/lef_pins.py build/flow/handoff/dds_line.lef doc/pins_table.rst``). The script fails when the LEF is missing, when a pin does not touch exactly one edge of the outline, or when it meets a statement that it does not parse.

.. include:: pins_table.rst

Sign-off drove every input from ``sg13g2_buf_4`` and loaded every output with 10 fF. The chip must buffer near the pins where its drivers are weaker or its wires heavier, in particular on the DAC outputs to the converter at the die edge, or time the block again with its own drivers and loads. The Liberty views are written without those drivers (``flow/timing_model.tcl``), since the chip times its own drivers into the pins' capacitance: a driver on a port would be counted into every arc from it, and on the clock ports into every clock-to-output and setup arc. The hand-off SDC keeps the drivers as sign-off read them.

The signal pins of the release LEF carry antenna figures, so the chip's router can judge the antenna ratio of its own wires at the block's pins. Every figure is taken from the final database. An input carries the summed gate area of the cell inputs on its net (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``), and an output the diffusion area of its driver (``ANTENNADIFFAREA``). Where antenna diodes sit on an input's net, the input carries their diffusion area as well. These areas are the kit's cell LEF figures for the cells on the port's net, given on the pin's Metal3 layer.

Each pin also carries the metal of its net inside the block, as ``ANTENNAPARTIALMETALAREA`` on every routing layer that the net uses and ``ANTENNAPARTIALCUTAREA`` on every via layer. The areas cover the whole net on each layer (wires, patches, via enclosures and cuts, with each overlap counted once) and leave out the pin's own shape, which the chip's checker adds itself. We count the whole net rather than the wiring up to the first gate, because the abstract cannot show which gate a piece of wire reaches, so the figures can only overstate the wiring that the chip's wire at the pin connects to. The kit's antenna rules are area ratios, cumulative on the metal layers and per layer on the vias, so the pins carry no side areas. Some examples:

.. list-table::
   :header-rows: 1

   * - Pin
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Cuts, Via1 to Via4
     - Gate or diffusion
   * - ``clk``
     - 0.1218
     - 0.5418
     - 131.4004
     - 3.8326
     - 6.248
     - 0.5054
     - gate 0.6292
   * - ``hclk``
     - 0.1218
     - 4.4947
     - 20.9188
     - 17.626
     -
     - 0.2527
     - gate 0.6292
   * - ``req_data[0]``
     - 0.0609
     - 1.0059
     - 1.597
     -
     -
     - 0.0722
     - gate 0.1092
   * - ``dac_i0[0]``
     - 0.0609
     - 0.1459
     - 1.594
     -
     -
     - 0.0722
     - diffusion 0.7086

All areas are in um2. Because the figures count the whole net, the ``clk`` pin reads a cumulative ratio of about 210 on Metal3 ((0.1218 + 0.5418 + 131.4004) / 0.6292) against the kit's limit of 200 for a net without diffusion, before any chip wire is added. Inside the block, the pin's Metal3 reaches the two gates of the net only through a Metal5 jumper, and the block's own antenna check passed. A chip checker that adds up these figures will report the ``clk`` pin, so the chip must either protect its ``clk`` wire with a diode near the pin or check that net on the merged layout. No other input without diffusion comes above a ratio of 79 (``req_data[20]``, whole net).

``scripts/lef_antenna.py`` adds the figures to the abstract as ``build/flow/handoff/dds_line_antenna.lef``, and ``make handoff`` copies that file into the release as ``dds_line.lef``. The script decodes each port net's wiring from the database, compares it with OpenDB's own wire iterator and wire length, and reads the new LEF back with OpenROAD's LEF reader. It stops the hand-off when a LEF pin has no terminal in the database, a terminal has no net, a cell on a port's net has no antenna data in the kit, a port's net reaches a cell but has no wiring, or the kit's technology LEF holds side-area rules. The inputs that the block does not use (``htrans[0]`` and ``hwdata[31:28]``) reach no cell, have no wiring and carry no figures.

Run 014's release was built before this step, so its LEF carries no antenna figures. Run 017's release LEF carries gate and diffusion areas on 217 of its 222 signal pins, but no metal or cut areas, which were added to the script later. For that LEF, the chip's antenna check on the merged layout must still cover the port nets. The figures above come from the script run on run 017's final database, where the same 217 pins carry metal areas of 1.71 to 164.56 um2 each.

Supplies and the chip's grid
----------------------------

The block's supply pins are its TopMetal1 straps, listed in the last table above (21 straps per net, 2.2 um wide, 75.6 um pitch, each VDD strap 6.2 um east of a VSS strap). Below them the block has Metal5 straps across the core and Metal1 rails. Signals route on Metal2 to Metal5, and TopMetal2 over the block belongs to the chip.

The chip feeds the block through its own TopMetal2 straps, which must cross the TopMetal1 straps with a TopVia2 at every crossing of the same net. The block's IR-drop figure assumes east-west TopMetal2 straps in VDD and VSS pairs with one of each net every 150 um, counted from the block's south edge:

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 strap at y (um)
     - Crossings
   * - VDD
     - 75, 225, 375, 525, 675, 825, 975
     - 147 (7 straps x 21)
   * - VSS
     - 150, 300, 450, 600, 750, 900, 1050
     - 147 (7 straps x 21)

The chip's grid has not been drawn yet, so this pitch is an assumption that the chip has to confirm. A coarser grid, or straps that miss some of the block's straps, raises the block's drop above the figure below, which holds for these positions only.

At full load (the workload's load window) a line takes 78.95 mW at the typical corner, 21.94 mW of it in the SRAMs (run 024 sign-off). That is about 66 mA per line at 1.20 V, or 316 mW for the four lines. At idle a line takes 6.86 mW, SRAMs included (sign-off's idle-window run on run 024's build).

Clocks and port timing
----------------------

``clk`` (7.5 ns) and ``hclk`` (20 ns) are asynchronous to each other, and both run at 40 ns in the shift mode. The insertion delays below are nominal, without OCV derates, and come from the final database with sign-off's extracted parasitics (the specification, "Clock tree", and ``make check-clock-tree`` on run 024's build). The table gives the ``func`` mode. In the shift mode the spare flip-flops are clocked too, and the fast corner's latest ``clk`` register then arrives at 1.382 ns (skew 0.177 ns); the other figures are the same. The SRAM clock pins are placed 0.75 ns early on purpose and are left out of the register figures. The figures count from an ideal edge at sign-off's ``sg13g2_buf_4`` driver on the clock port, so they include that driver's delay into the port's net: about 0.12 ns for ``clk`` and 0.04 ns for ``hclk`` at the slow corner, 0.06 and 0.02 ns at the typical one and 0.03 and 0.01 ns at the fast one (arrival at the first clock buffers with and without the driver, on run 013's final database with the typical-corner SPEF of the later final stage). The chip's own driver takes its place, and the Liberty views leave it out.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers min / mean / max (ns)
     - ``clk`` skew (ns)
     - SRAM clock pins (ns)
     - ``hclk`` registers min / mean / max (ns)
     - ``hclk`` skew (ns)
   * - slow (1.08 V, 125 C)
     - 3.036 / 3.175 / 3.411
     - 0.375
     - 1.975 to 2.912
     - 0.787 / 0.849 / 0.896
     - 0.109
   * - typical (1.20 V, 25 C)
     - 1.852 / 1.944 / 2.094
     - 0.242
     - 1.208 to 1.767
     - 0.489 / 0.527 / 0.551
     - 0.063
   * - fast (1.32 V, -40 C)
     - 1.207 / 1.262 / 1.353
     - 0.145
     - 0.786 to 1.141
     - 0.324 / 0.348 / 0.367
     - 0.043

The port budgets of the interface specification ("Ports") count from the mean clock arrival at the block's registers, not from the clock pin. For example, at the slow corner a ``clk`` edge reaches the block's registers on average 3.175 ns after it reaches the ``clk`` pin. A request input may change from that mean arrival until 3.0 ns after it and must then hold until the next edge's mean arrival. The minimum budget of every port is 0 ns, so no input may change before the mean arrival. The chip's tree must therefore deliver the sequencer's and the DAC's clocks aligned with the mean arrival at every corner. The four lines have the same insertion delay because they are the same macro.

Resets
------

``rst_n`` is asserted asynchronously and released by the sequencer on one ``clk`` edge that all four lines share. Its release is timed like a request input, with the 3.0 ns budget at each line's pin. The chip must route it from the sequencer to the four lines within that budget, because the block's two reset flip-flops only add a fixed delay and every line's timebase starts a fixed number of edges after the release. One stamp then means the same cycle on every line. ``test_mode`` bypasses the two flip-flops.

``hresetn`` is the AHB reset, released on an ``hclk`` edge and timed as an AHB input (9.0 ns). The block has no synchronizer on it, so the chip must release it synchronously to ``hclk``, for example from the fabric's own reset synchronizer. Each reset acts alone as stated in the interface specification ("Resets"). Both resets are held high during scan shift.

Scan
----

In the shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz (40 ns), and each chain shifts one bit per rising edge of its clock from ``scan_in[c]`` to ``scan_out[c]``. No chain inverts its data. In the functional mode both controls are 0. The lengths below are the chains traced in the hand-off netlist by the scan shift simulation of run 024, in which 64 bits passed through every chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0 to 2, 4 and 5
     - ``clk``
     - 732 each
     - ``scan_in[c]``
     - ``scan_out[c]``
   * - 3 and 6
     - ``clk``
     - 733 each
     - ``scan_in[3]``, ``scan_in[6]``
     - ``scan_out[3]``, ``scan_out[6]``
   * - 7
     - ``hclk``
     - 152
     - ``scan_in[7]``
     - ``scan_out[7]``

The chains hold 5,278 flops, which is every flop of the block, 116 of them spare flip-flops. The scan ports are timed from the mean arrival of their chain's clock, at 16 ns on both sides in the shift mode and at 3.0 ns in the functional mode, where the chains hold still.

Spare cells
-----------

The block carries 58 clusters of spare cells for late fixes, placed over the whole core so that every logic cell lies within 150 um of one (``doc/specification.rst``, Spare cells). The hand-off gives them in ``dds_line_spares.tsv``, one row for each cell: its instance, cell type, place (the lower left corner in um, with its orientation), cluster and region. The spares are ordinary cells of the netlist, so the chip's LVS and equivalence see them as they are. Their logic inputs are tied and their outputs float, the spare flip-flops sit on the scan chains, and their clock gates have the enable tied low, so they draw only leakage and the clock of 13 gate pins. The chip must leave them as they are.

A fault that is found in the block after the chip's base masks are made is fixed in the block's own repository, as a metal-only change on the released routed database. The fix is written as an RTL patch and a script that connects spare pins and disconnects others. The block's ECO path routes the changed nets in metal, proves the changed netlist equal to the patched RTL and signs it off with the release's limits. It delivers a new GDS, netlist, SPEF and views, and lists the metal and via layers that changed, which are the masks that the fix costs. The outline, pins, base layers and every layer that the fix does not touch stay as released, so the chip takes the new views in place of the old ones and checks the changed masks again. A fix that needs a state bit uses a spare flip-flop of its region, which is already on a scan chain and on the region's reset, and opens the region's spare clock gate by tying its enable high; that clocks the region's other spare flip-flops too, which hold their reset value. The two drills show the path (run 023, on that run's layout): a few gates of the configuration registers, and a new read/write flag on a spare flip-flop.

What the chip adds and checks
-----------------------------

Run 024's sign-off passed DRC with the kit's main rules, LVS, antennas and static IR drop. These items are left to the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - State in the block
     - What the chip must do
   * - Metal and active fill, density rules
     - The block places filler cells but draws no fill, and the kit's density rules were not run.
     - Fill the block's area with the chip and check density over the whole die. Fill adds coupling capacitance that the block's SPEF does not contain, and the block keeps +0.209 ns of setup and +0.046 ns of fast-corner hold, so it must be timed again with parasitics extracted after fill.
   * - IHP's extra DRC rules
     - Left out of run 024's sign-off, as above 10,000 cells. A separate DRC run with them passed 862 KLayout rules on run 024's GDS.
     - Run them on the chip.
   * - SRAM macros
     - The four kit SRAMs are black boxes in the block's DRC and LVS. The GDS contains the kit's SRAM layouts.
     - Check the SRAMs as the kit prescribes. A chip DRC on the merged layout sees their insides for the first time.
   * - Static IR drop
     - 0.088% on VDD and 0.089% on VSS at full load, fed at the 147 modelled crossings per net (run 024 sign-off).
     - The drops of the two levels add. The block uses about 0.09% of the specification's 2% per rail, so the chip's grid may use the remaining 1.91% on each rail, provided it feeds the block at the assumed crossings or denser.
   * - Clock balance
     - Insertion delays as in the table above.
     - Balance the four lines against the sequencer and the DAC so that the port budgets hold at every corner.
