# ------------------------------------------------------------------------
# tile_budgets.sdc    Release 1.3 top's budgets for the new tile
# ------------------------------------------------------------------------
# Appended to the tile's functional constraints for its implementation
# alone. Sign-off and the hand-off keep the tile's own budgets.

# The frozen top was closed on release 1.3's tile, whose drain outputs came
# sooner and whose readback and scan inputs held longer than the tile's
# budgets ask. A tile built to its budgets alone missed the top's setup at
# SS on the drain data by 46 ps and its hold at FF on the readback by
# 8.7 ps, so these budgets are tighter. With the faster drain outputs the
# top then missed hold at FF on them by 0.3 ps, so they keep 10 ps more.
set_output_delay {*}$outside -max 220 [get_ports {drain_valid drain_data* drain_last busy reg_rdata*}]
set_output_delay {*}$outside -min -20 [get_ports {drain_valid drain_data* drain_last busy reg_rdata*}]
set_input_delay  {*}$outside -min -5  [get_ports frame_rdata*]
set_input_delay  {*}$outside -min -5  [get_ports {scan_en scan_in*}]
