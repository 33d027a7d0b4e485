# The shift constraints with the clock gates of one slice held open by a
# case value on their enables. The timer then passes no clock edge through
# them, and flat timing must fail on the registers behind them.
source constraints/isu_top_shift.sdc
set_case_analysis 1 [get_pins u_slice0/*u_icg*/ENA]
