# DATA SLEW LIMIT
# Liberty allows 2.5 ns on every pin and 300 fF on a unit output, which repair met with unit
# gates and with unit buffers about a millimetre apart. Nets that cross an SRAM row detour to
# its centre gap, and after extraction they reached 1.2 to 2.4 ns at the slow corner. Repair
# therefore holds data pins to a tenth of the sample period. The limit is the flow's own, and
# sign-off keeps the Liberty limits.
set_max_transition 0.75 -data_path [all_clocks]
