# Flow settings of dds_line, by stage

# Kit
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_MASTERS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export SRAM_LEF ?= $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export SRAM_SLOW_LIBERTY ?= $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBERTY ?= $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export SITE ?= CoreSite

# Synthesis
export SYNTH_LIBERTY ?= $(SLOW_LIBERTY)
export MACRO_LIBERTY ?= $(SRAM_SLOW_LIBERTY)
export SYNTH_DONT_USE ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ABC_DRIVER ?= sg13g2_buf_4
export ABC_LOAD_FF ?= 6.0
export CLOCK_GATE_MIN_FLOPS ?= 4

# Floorplan
export CORE_UTILIZATION ?= 0.52
export UTILIZATION_TOLERANCE ?= 0.01
export CORE_ASPECT ?= 1.4
export CORE_MARGIN ?= 7.56
# Core of the outline frozen with the RTL (die 1572.96 x 1130.22 um), which the two settings
# above derived from release 1.0's synthesis
export CORE_WIDTH ?= 1557.60
export CORE_HEIGHT ?= 1115.10
export TRACK_PITCH_X ?= 0.48
export TRACK_PITCH_Y ?= 0.42

# Macros: request queue north-west, state table south-west, envelope banks east (bank 0 north)
export QUEUE_MACRO ?= RM_IHPSG13_1P_256x64_c2_bm_bist
export STATE_MACRO ?= RM_IHPSG13_1P_64x64_c2_bm_bist
export ENVELOPE_MACRO ?= RM_IHPSG13_1P_256x48_c2_bm_bist
export NORTH_ORIENT ?= R0
export SOUTH_ORIENT ?= MX
export MACRO_HALO ?= 10.0
export MACRO_CHANNEL ?= 40.0

# Pins
export PIN_LAYER ?= Metal3
export PIN_SPACING ?= 2.52
export DAC_PIN_SPACING ?= 5.04

# Power grid
export PDN_STRAP_PITCH ?= 75.6
export PDN_MACRO_STRAP_PITCH ?= 12.0

# Routing layers
export MIN_SIGNAL_LAYER ?= Metal2
export MAX_SIGNAL_LAYER ?= Metal5
export TOP_SUPPLY_LAYER ?= TopMetal1
export CHIP_LAYER ?= TopMetal2

# Placement
export PLACE_DENSITY ?= 0.60
export TIMING_DRIVEN ?= 1
export SCAN_CHAINS_CORE ?= 7
export SCAN_CHAINS_FABRIC ?= 1
# Spare clusters, each within SPARE_REACH of the logic around it, away from the pin edges and the macro
# halos. Their inputs share tie cells of a few loads each, below the kit's fanout limit of 8.
export SPARE_CLUSTER ?= flop0=sg13g2_sdfrbpq_1 flop1=sg13g2_sdfrbpq_1 \
  nand0=sg13g2_nand2_1 nand1=sg13g2_nand2_1 nor0=sg13g2_nor2_1 nor1=sg13g2_nor2_1 xor=sg13g2_xor2_1 \
  xnor=sg13g2_xnor2_1 inv0=sg13g2_inv_1 inv1=sg13g2_inv_1 mux=sg13g2_mux2_1 aoi=sg13g2_a21oi_1 \
  oai=sg13g2_o21ai_1 buf=sg13g2_buf_1 tie_high=sg13g2_tiehi tie_low0=sg13g2_tielo tie_low1=sg13g2_tielo \
  tie_low2=sg13g2_tielo tie_low3=sg13g2_tielo
export SPARE_REGION_GATE ?= sg13g2_slgcp_1
export SPARE_TIED_HIGH ?= nand0.B nand1.B oai.B1
export SPARE_TIE_LOADS ?= 7
export SPARE_REACH ?= 145
export SPARE_EDGE_KEEPOUT ?= 40
export SPARE_REGIONS ?= timebase req_buffer allocator phase_restore slot0 slot1 slot2 slot3 combiner bus bus_hclk

# Sample-path flops with more loads are cloned before stitching. The specification allows 24 sinks,
# and each flop gains one more from its scan chain.
export CLONE_FANOUT_LIMIT ?= 20

# Constraints by mode, in reading order
export FUNC_SDC ?= constraints/func_clocks.sdc constraints/func_case.sdc constraints/electrical.sdc constraints/core_ports.sdc \
  constraints/fabric_ports.sdc constraints/crossings.sdc constraints/scan_ports.sdc
export SHIFT_SDC ?= constraints/shift_clocks.sdc constraints/shift_case.sdc constraints/electrical.sdc constraints/core_ports.sdc \
  constraints/fabric_ports.sdc constraints/crossings.sdc constraints/scan_ports.sdc
# The flow leaves test_mode and scan_en free, so that repair sees the scan enable net and the shift paths
export FLOW_SDC ?= $(filter-out constraints/func_case.sdc,$(FUNC_SDC))
# Setup slack (ns) that the stage balance pass of placement and tree repair aims for at every
# sample-path stage register (flow/stage_balance.tcl)
export STAGE_SETUP_MARGIN ?= 2.0

# Clock tree, with the SRAM clocks ahead of their registers, then repair at both corners
# The tree builder balances latency with chains of the root buffer, so a small one saves area and power
export CTS_ROOT_BUFFER ?= sg13g2_buf_4
export CTS_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 80
export CTS_SINK_BUFFER ?= sg13g2_buf_4
# Gated branches up to this many pins are built again as a driver and leaf buffers (flow/clock_rebuild.tcl)
export CLOCK_REBUILD_LIMIT ?= 64
# Half perimeter (um) within which a rebuilt gated branch's leaf keeps its pins; 0 splits by count alone
export CLOCK_REBUILD_SPAN ?= 160
# Gap (um) along x or y across which a rebuilt gated branch's pins are cut into separate leaves first
export CLOCK_REBUILD_GAP ?= 60
export CTS_BUFFER_DISTANCE ?= 150
export SRAM_CLOCK_ADVANCE ?= 0.75
# Branch balancing after the tree: chain buffers, and a stronger one where a chain starts far from its gate
export CLOCK_BALANCE_BUFFER ?= sg13g2_buf_2
export CLOCK_BALANCE_DRIVER ?= sg13g2_buf_8
# A spare gate's chain starts from the tree's own buffer: an 8x one, with 8 fF of input on a trunk
# node, slowed the registers behind five such nodes by 0.12 ns and took 10 uW at idle
export CLOCK_BALANCE_SPARE_DRIVER ?= sg13g2_buf_4
export CLOCK_BALANCE_STEP ?= 0.1
# A chain buffer adds about 0.11 ns at the slow corner, so the tolerance is half of that
export CLOCK_BALANCE_TOLERANCE ?= 0.06
export CLOCK_BALANCE_REACH ?= 50
export CLOCK_BALANCE_PASSES ?= 3
# Sign-off allows 150 ps of clock slew at the typical corner, about 0.2 ns at the slow one once routed
export CLOCK_SLEW_LIMIT ?= 0.15
# From the tree on, hold repair may use the delay cells. The diode is left to antenna repair.
export REPAIR_DONT_USE ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
export HOLD_MARGIN ?= 0.05
TREE_CORNERS ?= slow fast

# Routing
export ROUTE_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Percent of capacitance left free at global route for the detailed wires and sign-off's slow-corner RC
export REPAIR_CAP_MARGIN ?= 20
# Setup slack kept at global route, for the detailed wires and the slow corner's RC
export REPAIR_SETUP_MARGIN ?= 0.1
export ANTENNA_DIODE ?= sg13g2_antennanp
export ANTENNA_ITERATIONS ?= 5
export ANTENNA_MARGIN ?= 10
export ANTENNA_ROUNDS ?= 3

# ECO on the routed database
# The nets that the repair changes are timed on placement estimates until they are routed again
# (flow/eco.tcl), and routing them adds to that. On run 013's routed database the repair left its
# setup paths at +0.256 ns by the estimate, which the final extraction read as +0.192, and hold at
# +0.060 where it read +0.057. The margins leave about 0.1 ns of setup and 0.05 ns of hold after
# that gap. With the old margins (0.1 and 0.03) and wire-load models on the changed nets, run 013
# signed off at +0.012 and +0.0002.
export ECO_SETUP_MARGIN ?= 0.25
export ECO_HOLD_MARGIN ?= 0.06
# Percent of slew and capacitance kept free by the routed ECO's electrical repair
export ECO_SLEW_MARGIN ?= 5
export ECO_CAP_MARGIN ?= 10
# Macro output nets over ECO_CAP_MARGIN below this limit (pF; constraints/electrical.sdc) get a buffer
export ECO_MACRO_CAP_LIMIT ?= 0.064
export ECO_MACRO_BUFFER ?= sg13g2_buf_4
# At the slow corner with the routed wires, about 140 ps at the typical one
export ECO_CLOCK_SLEW_LIMIT ?= 0.2

# Fill
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Extraction for the ECO, the final timing and the hand-off SPEF. The kit's rules are nominal, and
# sign-off takes its slow and fast corners' capacitance as 1.12 and 0.88 times theirs.
export RCX_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export CORNER_CAPACITANCE ?= slow 1.12 fast 0.88

# The chip's TopMetal2 straps, which feed the block where they cross its TopMetal1 straps
export CHIP_STRAP_PITCH ?= 150.0
