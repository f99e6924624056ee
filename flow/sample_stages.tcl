# Sample-path stages by the registers that they load, as regular expressions on full register names
# (escapes removed). Phase takes the accumulator and the four phase-address copies, table the
# sine_table outputs, multiply the carry-save words, product the carry-propagate result. The
# combiner's first register stage is the sum, its second the DAC output. scripts/stage_spread.tcl
# measures the stages' worst setup slacks; flow/stage_balance.tcl gives them the flow's setup margin.
set ::sample_stages {
  phase    {^g_slot\[[0-9]+\]\.u_slot\.(accumulator|table_index|table_negative)\[[0-9]+\]_reg$}
  table    {^g_slot\[[0-9]+\]\.u_slot\.lookup\[[0-9]+\]\.u_sine_table\.value\[[0-9]+\]_reg$}
  multiply {^g_slot\[[0-9]+\]\.u_slot\.(sum_word|carry_word|top_negative)\[[0-9]+\]_reg$}
  product  {^g_slot\[[0-9]+\]\.u_slot\.product\[[0-9]+\]_reg$}
  sum      {^u_combiner\.output_channel\[[0-9]+\]\.(sum_high|carry_high|low_carry)(\[[0-9]+\])?_reg$}
  output   {^u_combiner\.dac\[[0-9]+\]_reg$}
}
