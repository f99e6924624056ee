# Bit 16 of LATE_COUNT as a read/write flag: a spare flip-flop, its region's spare clock gate opened,
# and five spare gates
clear = eco.register("u_config_regs.late_count_clear_reg")
read_data = eco.register("u_config_regs.core_read_data[16]_reg")
write_bit = eco.pin(eco.register("u_bus_bridge.core_write_data[16]_reg"), "Q").getNet()
core_write = eco.pin(eco.register("u_bus_bridge.core_write_reg"), "Q").getNet()

# late_count_clear's next state is start & LATE_COUNT selected & write, a NOR of the inverted
# core_write and two decode terms. The flag is read when both terms are low, whatever core_write is.
clear_next = eco.pin(clear, "D").getNet()
decode = eco.driver(clear_next)
if decode is None or not decode.getInst().getMaster().getName().startswith("sg13g2_nor3"):
    eco.fail("late_count_clear's next state does not come from the NOR3 that this script expects")
terms = []
for iterm in decode.getInst().getITerms():
    if not iterm.isInputSignal():
        continue
    driver = eco.source(iterm.getNet())[1]
    if driver is not None and driver.getInst().getMaster().getName().startswith("sg13g2_inv") \
            and eco.source(eco.pin(driver.getInst(), "A").getNet())[0].getName() == core_write.getName():
        continue
    terms.append(iterm.getNet())
if len(terms) != 2 or any(core_write.getName() in eco.cone(term) for term in terms):
    eco.fail("the LATE_COUNT decode is not the inverted core_write and two terms without it")

# Flag register on the core clock and reset, next to the configuration registers. Its region's spare
# clock gate is opened by tying its enable high, so the flag keeps its place on the balanced spare
# branch and on the scan chain, and the clock tree is left as it is. The region's other spare
# flip-flops are then clocked too; their D inputs are tied, so they hold their reset value.
def gate_of(flop):
    driver = eco.source(eco.pin(flop, "CLK").getNet())[1]
    if driver is None or driver.getInst().getMaster().getName() != "sg13g2_slgcp_1":
        return None
    return driver.getInst()


def on_core_clock(flop):
    gate = gate_of(flop)
    if gate is None:
        return False
    root = eco.source(eco.pin(gate, "CLK").getNet())[0]
    return any(bterm.getName() == "clk" for bterm in root.getBTerms())


reset = eco.source(eco.pin(clear, "RESET_B").getNet())[0].getName()
flag = eco.spare("sg13g2_sdfrbpq_1", near=clear, where=lambda flop: on_core_clock(flop)
                 and eco.source(eco.pin(flop, "RESET_B").getNet())[0].getName() == reset)
region_gate = gate_of(flag)
eco.connect(eco.pin(region_gate, "GATE"), eco.tie(near=region_gate, level=1))

# Its output may already carry the scan chain. The net takes the register's RTL name, by which the
# equivalence checks can match it.
flag_q = eco.named_output(flag, "Q", "u_config_regs.late_count_flag")

# Written by every LATE_COUNT write
select = eco.spare("sg13g2_mux2_1", near=flag)
eco.connect(eco.pin(select, "A0"), flag_q)
eco.connect(eco.pin(select, "A1"), write_bit)
eco.connect(eco.pin(select, "S"), clear_next)
eco.connect(eco.pin(flag, "D"), eco.output_net(select, "X", "eco_late_count_flag_next"))

# Read back on bit 16: read_next | (!term0 & !term1 & flag)
read_select = eco.spare("sg13g2_nor2_1", near=read_data)
eco.connect(eco.pin(read_select, "A"), terms[0])
eco.connect(eco.pin(read_select, "B"), terms[1])
late_count_read = eco.output_net(read_select, "Y", "eco_late_count_read")
flag_read = eco.spare("sg13g2_nand2_1", near=read_data)
eco.connect(eco.pin(flag_read, "A"), late_count_read)
eco.connect(eco.pin(flag_read, "B"), flag_q)
flag_read_n = eco.output_net(flag_read, "Y", "eco_late_count_flag_read_n")
read_next = eco.pin(read_data, "D").getNet()
inverter = eco.spare("sg13g2_inv_1", near=read_data)
eco.connect(eco.pin(inverter, "A"), read_next)
read_next_n = eco.output_net(inverter, "Y", "eco_core_read_data_16_n")
gate = eco.spare("sg13g2_nand2_1", near=read_data)
eco.connect(eco.pin(gate, "A"), read_next_n)
eco.connect(eco.pin(gate, "B"), flag_read_n)
eco.connect(eco.pin(read_data, "D"), eco.output_net(gate, "Y", "eco_core_read_data_16"))
