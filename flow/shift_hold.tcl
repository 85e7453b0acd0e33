# Hold in scan shift, where the scan ports count from apb_clk too. The functional constraints go with the
# mode switch, so this comes after every functional repair of the stage.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
